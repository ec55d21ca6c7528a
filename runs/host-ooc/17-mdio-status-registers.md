# MDIO status through registers of the register file

In the release run of 29c6d4c (`runs/release/04-release-run-29c6d4c.md`)
seed 1 placed clk_host at 129.30 MHz against the bar of 131.25 MHz. Its
worst path ran from the MDIO master into the register file's read pick,
7.73 ns with 6.98 ns of routing. The source flop is named after the
master's enable state, but in the netlist of this run the master's busy
flop carries the name of a net of `mdc_level`, so the name does not
identify the flop. The pick reads only the busy flag and the read data of
the master, both directly, and the busy flag also fed the hold of a second
MDIO command. A long route from the master therefore ended in the LUTs of
the pick.

In 53a01bc `host_regs` shows MDIO_COMMAND [31] and MDIO_DATA [31:16] from
its own registers. The busy copy is loaded from the command's acceptance,
the pending write, the start strobe and the master's flag, so it reads busy
from the cycle after the write's access, two cycles before the master's
flag, and falls a cycle after it. The read data copy lags by a cycle, which
no read can see, because the master never changes its read data on the
edge that ends a frame. The hold of a second command uses the busy copy.
The master now drives only these registers. The RTL of the run also holds
the two receive mends of 0e5c517 and df79aa9 (`eth_rx` and `rgmii_rx`).

    SEEDS=1 sh tests/unit/host/synth.sh    # static placer, router2, one thread

| Figure | 47c95c9, seed 1 | 53a01bc, seed 1 |
|---|---|---|
| LUT4, CCU2C, DPR16X4 | 4,497, 630, 6 | 4,478, 630, 6 |
| LUT in all (CCU2C and DPR16X4 counted as two) | 5,769 | 5,750 |
| FF | 5,573 | 5,591 |
| EBR | 6 | 6 |
| fmax `clk`, routed | 171.79 MHz | 173.34 MHz |
| fmax `rgmii_rxc`, routed | 213.90 MHz | 197.01 MHz |
| fmax `clk_corr`, routed | 202.55 MHz | 209.86 MHz |
| Longest path from the MDIO master into the read pick | 2.82 ns | none |
| Longest path from the MDIO master into a register file flop | 4.01 ns (MDIO command hold) | 3.30 ns (busy copy) |
| Longest path from the MDIO master into the engine | 2.56 ns (`local_busy`) | none |

The script passed 7 of 7 checks on both trees. The 18 added flip-flops are
the 17 copies and the parser's registered header verdict of 0e5c517.

    before  Info: Max frequency for clock       'clk': 171.79 MHz (PASS at 166.72 MHz)
    after   Info: Max frequency for clock       'clk': 173.34 MHz (PASS at 166.72 MHz)
    before  clk 5.82 ns, 4.89 ns routing: report_sender ready -> reply memory write data
    after   clk 5.77 ns, 4.68 ns routing: engine request copy -> engine state
    after   rgmii_rxc 5.08 ns, 4.13 ns routing: rgmii_rx pin register -> frame logic

Out of context the MDIO master sits beside the register file, so neither
worst clk path touches it. The MDIO figures of the table were read from the
routed SDF of each seed with a script that takes every clock pin as one
clock and picks start and end flops by their source file in
`build/host/synth/host_port_ooc.json`, as in run 15. The script is not kept
in the project. The fall of `rgmii_rxc` comes with the receive error logic
of df79aa9 on a path that is mostly routing, and it stays above the
166.7 MHz goal.

`tests/unit/host/run.sh` passed 219 of 219 after the change. Its new check
fails when MDIO_COMMAND would read idle while the master is busy or a
command waits to start, or when MDIO_DATA would then differ from the
master's read data. A plain one-cycle copy of the busy flag failed it on 6
cycles, a copy without the cycle after the access on 2 cycles, and read
data held while the copy shows busy on 1 cycle.

## Not checked

Only seed 1 was run, out of context. The full image was not placed and
routed with this change, so the clk_host figure of seed 1 against the
131.25 MHz bar is not known.
