# Release 1.2: commit f19b93a

`make release` (`flow/release.sh`) ran once on a clean clone of commit
f19b93a with an empty build folder, starting at 07:06 UTC on 2026-12-23,
with the flow's own limits (placement 4,500 s, routing 5,400 s). It
finished at 08:45 UTC, after 1 hour 39 minutes, with no step failed:

    release: finished 2026-12-23 08:45 UTC, 0 steps failed

The first release run of 1.2, on commit 970809d, failed its four-state run
and stopped two seeds at a routing limit of 3,600 s
(`runs/release/03-release-1.2-first-run.md`). Since then:

* The generators' slot pulse flags are cleared at reset, and a pulse read
  from the first decimator's odd buffer counts only once the buffer has
  been written through (`runs/four_state/04-slot-pulse-reset.md`,
  `runs/gen-unit/01-pulse-through-reset.md`).
* The link monitor counts a clock loss a cycle after its verdict, which
  took the longest clk_host path of three seeds off the loss counter's
  adder (`runs/pnr-full/24-reset-pulse-image.md`).
* The floorplan holds the packer's constant-zero LUT where the generator
  quarters meet, because router1's slow tail was that net's arcs routed
  last from the lower right (`runs/pnr-full/23-router-tail.md`).

| Step | Result | Wall time |
|---|---|---|
| Full-size synthesis | 19,973 LUT4, 12,556 CCU2C, 56,392 flip-flops, 1,600 TRELLIS_DPR16X4, 143 DP16KD, 128 MULT18X18D; `check_synth` 0 problems | 252 s |
| Crossing structure, EBR and multiplier modes | pass, pass | 11 s |
| CI set (`flow/run_tests.sh`) | 10 of 10 stages: unit testbenches (peak 17, capture 2,080, generators 54, correlator 14, crossing library 610, host 218, ECP5 models 12, link 21), top-level testbench 31 of 31, planted faults 9 of 9 caught, model and checker tests 325, synthesis and packing, lint, pin plan 760 | 1,572 s |
| Accuracy run | 295 of 300 delays within 0.1 sample, 251 of 256 cross-term delays, all eight partner choices | 147 s |
| Full-size snapshots (`make fullsim`) | `full_basic` and `full_cross` equal to the model, 7,864.2 and 7,864.0 us between map sets (127.2 snapshots a second), every report header and snapshot offset judged | 1,230 s |
| Resume, full size (`make resume`) | 12 of 12, first bank full 742.8 to 993.4 us after the first returning edge, 945.1 us with the RX pulse 123.3 us ahead at `S + L` = 5,618, 729.9 us after the legal write of the refuse case | 797 s |
| Cross term at full size (`make cross-full`) | `full_cross_records`, `full_cross_select_race` and `full_cross_tx_reset` pass | 881 s |
| Line coverage (`make coverage`) | 3,399 of 3,603 lines of `rtl/` with every point hit (94.3%), target 90% | 1,880 s |
| Four-state run (`make four-state`) | 6 of 6: `traffic` passes with every STATUS read known, each of the five planted runs caught by its own checks | 1,755 s |
| Planted faults (`make mutants`) | 45 of 45 active rows caught, M047 to M050 on the generators' reset among them; 4 equivalent and 1 not built not judged | 4,077 s |
| Netlist smoke test, reduced size | `basic` and `spoiled_model` pass | 1,122 s |
| Netlist smoke test, full size | `basic` to the first map set, equal to `full_basic` at 11,934.4 us | 2,399 s |
| Place and route, seeds 1 to 4 | every seed routed; seeds 1 (committed) and 2 meet the 5% bar on every clock, hold included (`margin bar: PASS`); seed 3 misses clk_host, seed 4 misses hold | 5,498 s |
| Bitstream of seed 1 (`make pack-bit`) | packs (`ecppack --compress`, 1,596,258 bytes, not committed) | 2 s |

## Place and route, before and after

MHz from nextpnr's routed reports, hold slack from `flow/sdf_timing.py`
after a 300 ps skew allowance, margin above the target in parentheses.
Every crossing path was below its bound on every seed, and the slot marker
and token request routes were 0.91 to 1.34 ns and 0.97 to 1.13 ns against
3.0 ns.

| Clock | Target | 1.1 seed 1 | 1.1 seeds 2 to 4 | 1.2 seed 1 (committed) | 1.2 seed 2 | 1.2 seed 3 | 1.2 seed 4 |
|---|---|---|---|---|---|---|---|
| sclk_tx | 122.88 | 196.93 | 170.68 to 192.49 | 189.93 (+54.6%) | 186.15 (+51.5%) | 174.55 (+42.1%) | 172.03 (+40.0%) |
| sclk_rx | 122.88 | 154.99 | 161.32 to 176.83 | 163.05 (+32.7%) | 171.32 (+39.4%) | 170.88 (+39.1%) | 157.21 (+27.9%) |
| clk_host | 125 | 125.80 | 125.68 to 136.71 | 132.00 (+5.6%) | 144.59 (+15.7%) | **121.40 (-2.9%)** | 145.05 (+16.0%) |
| clk_corr | 90 | 100.02 | 103.96 to 105.80 | 95.10 (+5.7%) | 101.93 (+13.3%) | 106.01 (+17.8%) | 107.18 (+19.1%) |
| rgmii_rxc | 125 | 184.81 | 182.92 to 187.93 | 162.26 (+29.8%) | 155.67 (+24.5%) | 165.29 (+32.2%) | 162.79 (+30.2%) |
| clk25 | 25 | 451.06 | 397.14 to 434.22 | 450.25 | 448.23 | 321.34 | 451.06 |
| Worst hold slack | | 17 ps | 17 to 59 ps | 17 ps | 59 ps | 59 ps | **-42 ps** |
| Placement, routing | | 781 s, 843 s | 719 to 803 s, 799 to 1,380 s | 1,137 s, 2,146 s | 1,301 s, 1,793 s | 1,356 s, 4,124 s | 1,250 s, 1,473 s |

    committed seed meets the margin bar, 1 of 3 others meet it
    margin bar: PASS

Every seed finished routing, where two of four stopped in the first run.
The placements ran beside the simulations on a loaded machine and took 1,137
to 1,356 s against 755 to 1,026 s in the first run. Seed 3 still spent more
than half of its routing in the tail: its last 1,000 arcs took 743 s, and
its route was not read with the router's debug lines, so it is not known
whether the constant net is again the cause.

Seed 3 misses clk_host by 2.9%. Its worst path (8.24 ns) runs in the
clk_corr settings crossing's source, from the `differs` compare to the
clock enable of the request level (`u_corr_settings`). Seed 4 has four
hold paths at -42 ps, from a write-address register of the host receive
descriptors into the distributed RAM in its own slice, as on seed 2 of
`runs/pnr-full/24-reset-pulse-image.md`; the path has 258 ps without the
skew allowance.

clk_corr is lower than in the first run on every seed, 95.10 to 107.18
MHz against 115.15 and 110.63 MHz on seeds 1 and 3 of that run. Its worst path on every seed is now capture control's discard decision,
from `u_capture.u_control.armed` to the clock enables of the correlator's
`ready_meta` (9.33 to 10.52 ns), with six LUT levels and routes across
about 30 columns.

Resources against release 1.1 (full-size synthesis, `synth_ecp5
-nowidelut`):

| Resource | 1.1 | 1.2 | Change |
|---|---|---|---|
| LUT4 | 19,373 | 19,973 | +600 |
| CCU2C | 12,296 | 12,556 | +260 |
| Flip-flops | 54,786 | 56,392 | +1,606 |
| TRELLIS_DPR16X4 | 1,596 | 1,600 | +4 |
| DP16KD | 143 | 143 | 0 |
| MULT18X18D | 128 | 128 | 0 |

## Worst paths

| Clock | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_host | 7.58 ns, `u_host.u_rx_fifo.rd_bin_next` | 6.92 ns, `u_host.u_eth_tx.late_source` | 8.24 ns, `u_corr_settings.differs` to `req_level` | 6.89 ns, `u_tx_monitor` start-up state to `blind` |
| clk_corr | 10.52 ns, `u_capture.u_control.armed` to `u_correlator.ready_meta` | 9.81 ns, same | 9.43 ns, same | 9.33 ns, same |
| sclk_rx | 6.13 ns, `u_capture.u_rx.at_next` to `complete_held` | 5.84 ns, RX deframer `check_phase` to `aligned` | 5.85 ns, `u_capture.u_rx.recent_next` to `at_next` | 6.36 ns, `u_capture.u_rx.at_next` to `complete_held` |
| sclk_tx | 5.26 ns, generator 0 NCO pulse to `u_nco.phase` | 5.37 ns, generator 1 mixer shift | 5.73 ns, `u_capture.u_tx.pulse_in` to `error_next` | 5.81 ns, TX deframer `found_bit` to `word_error` |
| rgmii_rxc | 6.16 ns, `u_host.u_rgmii_rx.state` | 6.42 ns, same | 6.05 ns, same | 6.14 ns, same |

The TX loss counter path of `runs/pnr-full/24-reset-pulse-image.md` is
gone from every seed.

## Hold

The ten worst hold paths of every clock on seed 1 are in
`03-hold-paths-seed1.txt` beside this record, cut from the SDF check's
report by `sed -n '/^Worst hold paths of clk25/,/^Setup from/p'`. The worst
is 17 ps, a correlator map bank's read address register into its EBR
address input, the kind of path that gave 17 ps on release 1.1. Of the 60
paths of the link, host and correlator clocks, 43 are flip-flop to
flip-flop in one tile or slice at 59 to 61 ps.

## Placement

Seed 1 used 56,392 flip-flops (67%), 59,252 of 83,640 logic cells, 143 of
208 EBR, 128 of 156 multipliers, 2 of 4 PLLs, 11 of 56 DCCA and 44 of 365
I/O. `03-placement-seed1.png` beside this record colours each tile of seed
1 by the unit with the most cells in it (`flow/placement_png.py` on the
routed design): the generators fill the left half, the correlator and the
peak unit the right, the host port the lower right, and the capture engines
lie along the middle rows beside the links.

## Not run or not met in this release

- Seed 3 misses clk_host (121.40 MHz) and seed 4 misses hold (-42 ps); the
  release rule and the margin bar are met by seeds 1 and 2.
- The committed seed clears the bar by 5.6% on clk_host and 5.7% on
  clk_corr, less than seed 2.
- Routing still has a slow tail on some seeds (seed 3, 4,124 s).
- The full-size resume, fullsim, cross-full and netlist smoke runs used
  seed 1 only. No image was loaded on a board.
