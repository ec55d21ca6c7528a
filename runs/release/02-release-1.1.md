# Release 1.1: commit 452a013

`make release` (`flow/release.sh`) ran once on a clean clone of commit
452a013 with an empty build folder, starting at 14:27 UTC on 2026-12-22, on
a machine that had just been replaced. It finished at 15:33 UTC, after 1
hour 6 minutes, with one step failed:

    release: finished 2026-12-22 15:33 UTC, 1 steps failed

The failed step is the model and checker tests inside the CI set: the new
machine had no pytest, and `flow/release.sh` does not install it (`.ci/run`
does). Every other stage of the CI set passed. After `pip install numpy
pytest` the same tests were run by hand in the same clone: 288 passed, 0
failed, in 44 s. The release script still does not install what it uses;
that is listed in README.

| Step | Result | Wall time |
|---|---|---|
| Full-size synthesis | 19,373 LUT4, 12,296 CCU2C, 54,786 flip-flops, 1,596 TRELLIS_DPR16X4, 143 DP16KD, 128 MULT18X18D; `check_synth` 0 problems | 182 s |
| Crossing structure, EBR and multiplier modes | pass, pass | 10 s |
| CI set (`flow/run_tests.sh`) | 9 of 10 stages passed: unit testbenches (peak 12, capture 1,314, generators 49, correlator 13, crossing library 610, host 184, ECP5 models 12, link 18), top-level testbench 22 of 22, planted faults 5 of 5 caught, synthesis and packing, lint, pin plan. Model and checker tests FAIL (no pytest, above) | 478 s |
| Accuracy run | 295 of 300 delays within 0.1 sample, 251 of 256 cross-term delays, all eight partner choices, every cross term at B_rms of 6.8 MHz or more | 96 s |
| Full-size snapshot (`make fullsim`, `full_basic`, no cross term selected) | both map sets equal to the model, at 11,927.4 and 19,794.7 us: 7,867.3 us apart, 127.1 snapshots a second | 480 s |
| Resume, full size (`make resume`) | 6 of 6 cases, first bank full 742.9 to 743.8 us after the first returning edge | 364 s |
| Line coverage (`make coverage`) | 3,115 of 3,324 lines of `rtl/` with every point hit (93.7%), target 90% | 648 s |
| Four-state run (`make four-state`) | traffic run and five probe runs pass, every planted unknown caught, the host transmit probe included | 1,583 s |
| Netlist smoke test, reduced size | `basic` and `spoiled_model` pass | 995 s |
| Netlist smoke test, full size | `basic` to the first map set equal to `full_basic` at 11,928.9 us | 2,308 s |
| Place and route, seeds 1 to 4 | every clock met, hold included, on every seed; release rule met | 2,192 s |
| Bitstream of seed 1 (`make pack-bit`) | packs, 1,572,134 bytes (not committed) | 2 s |

## Place and route, before and after

MHz from nextpnr's routed reports, hold slack from `flow/sdf_timing.py`
after a 300 ps skew allowance. Every crossing path was below its bound on
every seed. The same netlist placed and routed on the machine before
(`runs/pnr-full/19-release-1.1-seeds.md`) gave the same figures.

| Clock | Target | 1.0 seed 1 | 1.0 seeds 2 to 4 | 1.1 seed 1 (committed) | 1.1 seed 2 | 1.1 seed 3 | 1.1 seed 4 |
|---|---|---|---|---|---|---|---|
| sclk_tx | 122.88 | 146.93 | 145.22 to 153.75 | 196.93 | 177.37 | 192.49 | 170.68 |
| sclk_rx | 122.88 | 188.25 | 180.02 to 190.19 | 154.99 | 161.32 | 176.83 | 176.43 |
| clk_host | 125 | 127.52 | 139.04 to 146.24 | 125.80 | 125.68 | 136.71 | 127.16 |
| clk_corr | 90 | 126.87 | 117.72 to 126.15 | 100.02 | 105.80 | 105.14 | 103.96 |
| rgmii_rxc | 125 | 182.32 | 171.41 to 194.48 | 184.81 | 182.92 | 187.93 | 183.22 |
| clk25 | 25 | 392.77 | 406.50 to 429.92 | 451.06 | 431.78 | 397.14 | 434.22 |
| Worst hold slack | | 59 ps | 59 ps | 17 ps | 59 ps | 17 ps | 59 ps |
| Placement, routing | | 1,591 s, 1,929 s | | 781 s, 843 s | 803 s, 1,050 s | 719 s, 799 s | 799 s, 1,380 s |

Worst path of each clock on the committed seed 1:

| Clock | Delay | From, to |
|---|---|---|
| clk_host | 7.95 ns, 6.47 ns of it routing | `u_host.u_report.count_sent` to the clock enable of `u_host.u_report.records` |
| clk_corr | 10.00 ns, 8.34 ns routing | `u_peak.stream` to `u_peak.u_map.accepted_count` |
| sclk_rx | 6.45 ns, 4.98 ns routing | `u_capture.u_rx.near_valid` to `u_capture.u_rx.complete_held` |
| sclk_tx | 5.08 ns, 4.14 ns routing | `u_tx_link.u_receiver.u_deframer.found_bit` to `word_error` |

clk_host has 0.6% of margin on seed 1 and 0.5% on seed 2, against the 5%
aimed at. The settings crossing's compare is gone from its worst paths; the
path now lies in the report builder's record counter on every seed, and
clk_corr lost a fifth of its margin to the peak unit's record count logic.
Both are listed in README.

## Generators' logic, before and after

From `runs/cross_term/01-generator-logic.md` (out of context, same script):

| Figure | 1.0 (106b5b4) | 1.1 | Change | Bar |
|---|---|---|---|---|
| LUT4 equivalent (CCU2C as two, muxes counted) | 20,520 | 22,052 | +7.5% | 10% |
| Flip-flops | 28,561 | 31,297 | +9.6% | 10% |
| MULT18X18D | 120 in the image | 128 in the image | +8 | |

Seed 1 used 58,016 of 83,640 logic cells (69%), 54,786 flip-flops (66%),
1,596 of 10,455 RAM write ports, 143 of 208 EBR, 128 of 156 multipliers, 2
of 4 PLLs, 11 of 56 DCCA and 44 of 365 I/O. `02-placement-seed1.png` beside
this record colours each tile of seed 1 by the unit with the most cells in
it, as in release 1.0's picture.

## Not run in this release

The full-size snapshot ran `full_basic`, which selects no cross term. No
full-size snapshot with cross terms selected, no top-level scenario with a
mixed selection, with a BASIS_SELECT write during a correlation or with a
TX reset while cross terms are selected, and no settings-guard test of a
BASIS_SELECT change were run. The resume cases are those of release 1.0 and
do not include an RX pulse later than the TX pulse.
