# Image with the generators' reset pulse flags, and the clk_host path through the loss counter

`make pnr-seeds` placed and routed the full image of commit a729121 (the
generators' pulse flags reset, `runs/four_state/04-slot-pulse-reset.md`)
with the floorplan of release 1.2, on four seeds side by side. The
synthesis gave 20,103 LUT4, 12,544 CCU2C and 56,390 flip-flops, 56 LUT4 and
4 flip-flops more than release 1.2.

| Seed | Place, route s | sclk_tx | sclk_rx | clk_host | clk_corr | rgmii_rxc | Hold | Margin bar |
|---|---|---|---|---|---|---|---|---|
| 1 | 871, 2,479 | 192.05 | 175.35 | 139.90 | 110.07 | 166.33 | 59 ps | met |
| 2 | 1,033, 1,076 | 199.80 | 170.47 | 129.02 | 119.19 | 189.57 | -42 ps (clk_host) | not met |
| 3 | 972, 1,799 | 179.76 | 180.60 | 126.55 | 108.92 | 176.06 | 59 ps | not met: clk_host +1.24% |
| 4 | 984, 1,210 | 186.19 | 165.34 | 142.17 | 112.85 | 176.06 | 17 ps (clk_corr) | met |

    committed seed meets the margin bar, 1 of 3 others meet it
    margin bar: PASS

All four seeds finished routing. The packer's constant-zero LUT sat at X81
to X87, rows 55 to 59, on every seed, some 40 columns from the median of its
sinks (`runs/pnr-full/23-router-tail.md` gives the cause of the slow tail),
and the route times still spread by a factor of 2.3.

## clk_host through the TX clock loss counter

On seeds 1 to 3 the worst clk_host path ran from the TX link monitor's
start-up state through its `blind` term and the presence verdict into the
carry chain of `clock_losses` (`link_monitor.sv`, the counter's adder), 7.15
to 7.90 ns:

    Info:   clk-to-q  0.40  0.40 Source u_tx_monitor.eclk_stop_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_CE.Q
    Info:    routing  1.91  3.12 Net u_tx_monitor.blind_TRELLIS_FF_CE_DI_TRELLIS_FF_DI_Q[1] (79,64) -> (38,64)
    Info:    routing  1.68  4.97 Net u_tx_monitor.blind (38,64) -> (38,93)
    Info:    routing  1.60  7.90 Net u_host.u_regs.control_..._LUT4_D_Z (52,93) -> (79,93)
    Info:      setup  0.00  7.90 Source u_host.u_regs.group_pick_..._CCU2C_S1
    Info: 1.12 ns logic, 6.79 ns routing

The counter's cells take their names from the register file's read
multiplexer (`u_host.u_regs.group_pick_...`, source `link_monitor.sv:135`)
and were placed with the register file at X77 to X79, row 86, while the
verdict logic sat at X38, so the path crossed 40 columns three times. Seed 4's
worst path was the framer's late source select (7.03 ns).

Commit 7fabcbf registers the loss event (`loss_seen`) and counts it a cycle
later, so that the counter's adder starts at one flip-flop. A host reads
the counter over the register bus, so the cycle is not visible.
`tb_link_monitor` checked the count in the cycle that `clock_present`
fell; it now checks it one cycle later and again 20 cycles later, to show
the loss is counted once. `tests/unit/link/run.sh` gave 21 passed, 0
failed. The effect on timing is measured in the next full run.

## Hold on seed 2

Seed 2 had four clk_host paths at -42 ps after the 300 ps allowance, all from
one write-address register of the host receive descriptors into the
distributed RAM's write port in the same slice:

    -42  u_host.u_eth_rx.descriptor_quarter[3].slot_TRELLIS_FF_Q_1 (TRELLIS_FF) -> u_host.u_eth_rx.descriptor_quarter[3].entries.0.11$DPRAM_COMB3/WAD0 (TRELLIS_COMB), net u_host.u_eth_rx.descriptor_quarter[3].slot[0], into a distributed RAM write port

Without the allowance the path has 258 ps. The same RAM had 91 ps on the
image of `runs/pnr-full/20-hold-paths.md`. It is a placement of the address
register and the RAM in one slice, and the allowance for clock skew is an
assumption (README, known issue 4). No fix was made.

## Trials of split constant drivers

Two runs of the same netlist with the constant nets split by
`flow/floorplan.py` into one driver per floorplan zone (the fix first tried
in run 23) were stopped: with the drivers held to their zones (four seeds,
commit 452a38b) and with them left free (four seeds), every seed was still
in strict legalization of 45,695 cells 13 minutes after entering it, where
the whole placement took 871 to 1,033 s above. Run 23 found the same on the
release 1.2 netlist. The next image holds the packer's single
constant-zero LUT where the generator quarters meet (commit 998e9e4).

## Not checked

The -42 ps path was not routed again. The clk_host gain of the loss
counter register was not measured here, and no seed was routed twice.
