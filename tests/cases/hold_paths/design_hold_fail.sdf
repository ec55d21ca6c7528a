(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "probe")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "probe")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$clk_a/CLKO sr0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO sr1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO sr2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO count/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO sum/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO ram/CLKA (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO ram/CLKB (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO ram_q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO phase/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO write_address/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_a/CLKO fifo\$DPRAM_COMB0/WCK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO flag/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO flag_q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_b/CLKO flag_sync/CLK (0:0:0) (0:0:0))
        (INTERCONNECT sr0/Q sr1/M (150:155:160) (150:155:160))
        (INTERCONNECT sr1/Q sr2/M (280:290:300) (280:290:300))
        (INTERCONNECT count/Q adder/A (210:225:240) (210:225:240))
        (INTERCONNECT carry_in/FCO adder/FCI (0:0:0) (0:0:0))
        (INTERCONNECT adder/F sum/DI (20:25:30) (20:25:30))
        (INTERCONNECT ram/DOA0 ram_q/M (190:205:220) (190:205:220))
        (INTERCONNECT phase/Q ram/ADB4 (74:79:84) (74:79:84))
        (INTERCONNECT write_address/Q fifo\$RAMW_SLICE/C0 (308:415:523) (308:415:523))
        (INTERCONNECT fifo\$RAMW_SLICE/WADO2 fifo\$DPRAM_COMB0/WAD2 (48:58:68) (48:58:68))
        (INTERCONNECT flag/Q gate/A (230:245:260) (230:245:260))
        (INTERCONNECT gate/F flag_q/DI (20:25:30) (20:25:30))
        (INTERCONNECT sr2/Q flag_sync/M (900:1000:1100) (900:1000:1100))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sr0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sr1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sr2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE ram_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE flag_sync)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE flag)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE phase)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE write_address)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sum)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (116:116:116) (231:231:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (116:116:116) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE flag_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (116:116:116) (231:231:231))
      (SETUPHOLD (negedge DI) (posedge CLK) (116:116:116) (231:231:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE carry_in)
    (DELAY
      (ABSOLUTE
        (IOPATH A FCO (144:249:355) (144:249:355))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE adder)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
        (IOPATH A FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (179:253:328) (179:253:328))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE gate)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (141:156:171) (141:156:171))
      )
    )
    )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE ram)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKA DOA0 (4074:4086:4099) (4074:4086:4099))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge ADB4) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (negedge ADB4) (posedge CLKB) (174:174:174) (86:86:86))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_RAMW")
    (INSTANCE fifo\$RAMW_SLICE)
    (DELAY
      (ABSOLUTE
        (IOPATH C0 WADO2 (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE fifo\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (141:156:171) (141:156:171))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WAD2) (posedge WCK) (0:0:0) (267:267:267))
      (SETUPHOLD (negedge WAD2) (posedge WCK) (0:0:0) (267:267:267))
    )
    )
)
