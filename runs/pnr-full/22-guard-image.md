# Release 1.2 images before the release run: the guard and the registered decisions

Two rounds of `make pnr-seeds` placed and routed the full image with the
pulse-offset guard, the discard counters, the peak unit's registered stream
decisions and mask stages, and the host port's registered decisions. The
first round (integration commit 3df23b3) had the host port of commit
b6e8c37; the second (integration commit a0e273e) had its final RTL of commit
c9cb8f4, which is the RTL of the release run. Both ran with the floorplan's
new quarter check, which passed on every seed:

    floorplan: every generator quarter within its flip-flop limit

## Figures

MHz from nextpnr's routed reports; hold slack from `flow/sdf_timing.py`
after 300 ps of skew. The route bound is the latest arrival from the slot
marker's launching register and from the token's request level at their
first `sclk_rx` stage, against 3.0 ns.

| Round, seed | Place, route s | sclk_tx | sclk_rx | clk_host | clk_corr | rgmii_rxc | Hold | Marker, token route |
|---|---|---|---|---|---|---|---|---|
| 1, seed 1 | 926, 2,850 | 176.12 | 171.35 | 135.43 | 119.50 | 173.34 | 59 ps | 1.11, 1.18 ns |
| 1, seed 2 | 937, stopped at 5,400 | | | | | | | |
| 1, seed 3 | 1,088, 2,131 | 182.15 | 160.18 | 140.81 | 113.11 | 182.75 | 59 ps | 1.41, 1.86 ns |
| 1, seed 4 | 1,035, 1,462 | 185.08 | 163.51 | 143.58 | 113.26 | 180.34 | 17 ps | 2.10, 1.18 ns |
| 2, seed 1 | 869, 1,653 | 186.22 | 158.53 | 136.84 | 115.15 | 165.23 | 59 ps | 1.25, 1.46 ns |
| 2, seed 3 | 951, 1,602 | 168.55 | 170.39 | 146.22 | 110.63 | 172.03 | 59 ps | 0.94, 1.27 ns |

Against release 1.1 (clk_host 125.68 to 136.71 MHz, clk_corr 100.02 to
105.80 MHz) every clock now clears the 5% bar on every routed seed: clk_host
by 8.3 to 17.0% and clk_corr by 22.9 to 32.8%. The margin bar of
`flow/seeds_report.py` passes on round 1 with seeds 1, 3 and 4.

## Worst paths

| Clock | Round 2, seed 1 | Round 2, seed 3 |
|---|---|---|
| clk_host | 7.31 ns, `u_host.u_regs.access` into its own next state | 6.84 ns, inside `u_host.u_eth_tx` (the late source select) |
| clk_corr | 8.68 ns, `u_peak.u_map.below_threshold` | 9.04 ns, `u_peak.u_map.below_threshold` to the clock enable of `mac_point` |
| sclk_rx | 6.31 ns, `u_capture.u_rx.at_next` | 5.87 ns, `u_capture.u_rx.token_window_zero` to the clock enable of `complete_held` |
| sclk_tx | 5.37 ns, `u_capture.u_tx.pulse_in` to `error_next` | 5.93 ns, TX deframer `frame_good` to `slot_lock` |

The report builder's record counter, the worst clk_host path of release 1.1,
no longer appears among the worst paths of any seed. The peak unit's
threshold compare is now the worst clk_corr path, with 2.0 to 2.4 ns of
margin.

## Routing time

Router1 took 1,462 to 2,850 s where release 1.1 took 800 to 1,380 s, and
its last few hundred arcs slowed to ten minutes per thousand iterations.
Seed 2 of round 1 was stopped at the 5,400 s limit with 131 arcs left.
Seeds 2 and 4 of round 2 were stopped by hand at 3,688 and 4,597 s of
routing, with 276 and 108 arcs left, to free their cores for the release
run, which places the same netlist. The cause of the slow tail was not
found; the netlist grew by about 1,600 flip-flops (guard, counters and the
host port's header register) and the host port is placed freely in the
middle of the correlator.

## What was not checked

Only nextpnr's setup figures and the SDF check were read. No seed was
routed twice, and runs of the same placement can differ by 1 to 3%
(`runs/pnr-full/20-hold-paths.md`).
