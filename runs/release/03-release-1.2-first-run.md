# Release 1.2, first run: commit 970809d

This run failed one step. The release was run again on a later commit
(`runs/release/03-release-1.2.md`).

`make release` (`flow/release.sh`) ran once on a clean clone of commit
970809d with an empty build folder, starting at 03:04 UTC on 2026-12-23,
with `ROUTE_LIMIT=3600`: routing of a seed was stopped after 3,600 s rather
than the flow's 5,400 s, so that the run would end within the working
session. It finished at 04:44 UTC, after 1 hour 40 minutes, with one step failed, the four-state run:

    release: finished 2026-12-23 04:44 UTC, 1 steps failed

Two earlier starts of the run were stopped by hand. The first (commit
5ee4830) was stopped after its synthesis because two newly drawn planted
faults would have ended it as missed: M039, which no bench reached, got the
discard priority bench of the capture unit, and M044 proved equivalent. The
second (commit 000a1de) was stopped 20 minutes in, when its CI set failed on
a Design Review row that named this record before it existed.

| Step | Result | Wall time |
|---|---|---|
| Full-size synthesis | 20,047 LUT4, 12,555 CCU2C, 56,386 flip-flops, 1,600 TRELLIS_DPR16X4, 143 DP16KD, 128 MULT18X18D; `check_synth` 0 problems | 206 s |
| Crossing structure, EBR and multiplier modes | pass, pass | 10 s |
| CI set (`flow/run_tests.sh`) | 10 of 10 stages: unit testbenches (peak 17, capture 2,080, generators 49, correlator 14, crossing library 610, host 218, ECP5 models 12, link 21), top-level testbench 31 of 31, planted faults 9 of 9 caught, model and checker tests 323, synthesis and packing, lint, pin plan 760 | 1,286 s |
| Accuracy run | 295 of 300 delays within 0.1 sample, 251 of 256 cross-term delays, all eight partner choices | 148 s |
| Full-size snapshots (`make fullsim`) | `full_basic` and `full_cross` equal to the model, 7,864.2 and 7,864.0 us between map sets (127.2 snapshots a second), every report header carrying its snapshot's pulse offset | 1,349 s |
| Resume, full size (`make resume`) | 12 of 12, first bank full 742.8 to 993.4 us after the first returning edge, 945.1 us with the RX pulse 123.3 us ahead at `S + L` = 5,618, 729.9 us after the legal write of the refuse case | 905 s |
| Cross term at full size (`make cross-full`) | `full_cross_records`, `full_cross_select_race` and `full_cross_tx_reset` pass, every map set, MAP_SELECTION and datagram equal to the model | 1,029 s |
| Line coverage (`make coverage`) | 3,389 of 3,593 lines of `rtl/` with every point hit (94.3%), target 90% | 2,067 s |
| Four-state run (`make four-state`) | FAIL: 1 of 6 runs as expected. STATUS [12] reads unknown in every run that reads STATUS (below) | 1,842 s |
| Planted faults (`make mutants`) | 41 of 41 active rows caught, 4 equivalent and 1 not built not judged | 4,468 s |
| Netlist smoke test, reduced size | `basic` and `spoiled_model` pass | 1,246 s |
| Netlist smoke test, full size | `basic` to the first map set, equal to `full_basic` at 11,934.4 us | 2,788 s |
| Place and route, seeds 1 to 4 | seeds 1 and 3 meet the 5% bar on every clock, hold included (`margin bar: PASS`); seeds 2 and 4 stopped at the 3,600 s routing limit | 4,511 s |
| Bitstream of seed 1 (`make pack-bit`) | packs (`ecppack --compress`, 1,600,498 bytes, not committed) | 2 s |

## Four-state failure

The traffic run and every probe run that reads STATUS answered
`0x0000X277`: STATUS [12], the valid bit of PULSE_OFFSET, is unknown from
the first read on, and the reply frames carry the unknown to the RGMII
pins. A probe of the same elaborated design (Icarus, outside the
repository) traced it back. The TX capture engine's slot marker level
(`u_capture.u_tx.marker`) has no reset, because it is a toggle level that
must keep its value through a reset, and it toggles on `pulse_in` whenever
the TX link is in slot lock. When the TX link first reaches slot lock at
about 52 us, the generators' output pulse is still unknown, since their
pulse pipeline has no reset, and the marker level takes the unknown. A
toggle of an unknown stays unknown, so the marker, the PULSE_OFFSET
crossing and the valid bit stay unknown for the rest of the run.

On the device every flip-flop leaves configuration at a known value, and
the pipeline is flushed by valid samples long before slot lock, so the
image itself is not affected. But the run shows that the marker depends on
the power-on value of flip-flops without reset, which the four-state run
exists to catch. The fix, not made in this release, is to toggle the marker
only from a pulse that a reset clears, or to reset the marker level with
its receiver so that no reset shows a marker; either changes RTL, so it
needs a new release run.

## Place and route, before and after

MHz from nextpnr's routed reports, hold slack from `flow/sdf_timing.py`
after a 300 ps skew allowance, margin above the target in parentheses.
Every crossing path was below its bound on every routed seed, and the slot
marker and token request routes were 1.25 and 1.46 ns on seed 1 and 0.94
and 1.27 ns on seed 3 against 3.0 ns.

| Clock | Target | 1.1 seed 1 | 1.1 seeds 2 to 4 | 1.2 seed 1 (committed) | 1.2 seed 2 | 1.2 seed 3 | 1.2 seed 4 |
|---|---|---|---|---|---|---|---|
| sclk_tx | 122.88 | 196.93 | 170.68 to 192.49 | 186.22 (+51.5%) | stopped | 168.55 (+37.2%) | stopped |
| sclk_rx | 122.88 | 154.99 | 161.32 to 176.83 | 158.53 (+29.0%) | | 170.39 (+38.7%) | |
| clk_host | 125 | 125.80 | 125.68 to 136.71 | 136.84 (+9.5%) | | 146.22 (+17.0%) | |
| clk_corr | 90 | 100.02 | 103.96 to 105.80 | 115.15 (+27.9%) | | 110.63 (+22.9%) | |
| rgmii_rxc | 125 | 184.81 | 182.92 to 187.93 | 165.23 (+32.2%) | | 172.03 (+37.6%) | |
| clk25 | 25 | 451.06 | 397.14 to 434.22 | 372.02 | | 384.76 | |
| Worst hold slack | | 17 ps | 17 to 59 ps | 59 ps | | 59 ps | |
| Placement, routing | | 781 s, 843 s | 719 to 803 s, 799 to 1,380 s | 973 s, 2,079 s | 910 s, stopped at 3,600 s | 1,026 s, 2,138 s | 755 s, stopped at 3,600 s |

The margin bar (every clock 5% or more above its target, hold included,
on the committed seed and on one other) is met by seeds 1 and 3. Seeds 2
and 4 were stopped in the tail of routing with 633 and 635 arcs left, as
in the rounds before the release (`runs/pnr-full/22-guard-image.md`), where
seed 2 also stopped at 5,400 s. Their margins are unknown.

Resources against release 1.1 (full-size synthesis, `synth_ecp5
-nowidelut`):

| Resource | 1.1 | 1.2 | Change |
|---|---|---|---|
| LUT4 | 19,373 | 20,047 | +674 |
| CCU2C | 12,296 | 12,555 | +259 |
| Flip-flops | 54,786 | 56,386 | +1,600 |
| TRELLIS_DPR16X4 | 1,596 | 1,600 | +4 |
| DP16KD | 143 | 143 | 0 |
| MULT18X18D | 128 | 128 | 0 |

The guard and the discard counters account for about 1,000 of the new
flip-flops and the host port's header register and copies for about 470.

## Worst paths on the committed seed 1

| Clock | Delay | From, to |
|---|---|---|
| clk_host | 7.31 ns | `u_host.u_regs.access` into its own next state |
| clk_corr | 8.68 ns | `u_peak.u_map.below_threshold` compare |
| sclk_rx | 6.31 ns | `u_capture.u_rx.at_next` window compare |
| sclk_tx | 5.37 ns | `u_capture.u_tx.pulse_in` to `error_next` |
| rgmii_rxc | 6.05 ns | `u_host.u_rgmii_rx.state` to `damaged` |

The report builder's record counter, release 1.1's worst clk_host path, and
the peak unit's record count, its worst clk_corr path, are gone from the
worst paths.

## Hold

The ten worst hold paths of every clock on seed 1 are in
`03-first-run-hold-paths-seed1.txt` beside this record, cut from the SDF check's
report by `sed -n '/^Worst hold paths of clk25/,/^Setup from/p'`. Of the
60 paths of the link, host and correlator clocks, 43 are flip-flop to
flip-flop in one tile or slice at 59 to 61 ps (synchronizer and shift
register stages, the settings crossing's `candidate` into `held`, the
deframer's word into its sample register, the peak unit's pending record
into its work register), 4 are distributed RAM write ports, and the rest
are counters through one carry cell or one or two LUTs. The 17 ps path of
release 1.1 (a register into an EBR address) did not appear on seeds 1 and
3.

## Placement

Seed 1 used 56,386 flip-flops (67%), 143 of 208 EBR, 128 of 156
multipliers, 2 of 4 PLLs, 11 of 56 DCCA and 44 of 365 I/O.
The placement picture of this run, replaced by that of the second run,
coloured each tile of seed 1 by the unit with the most cells in it, as in the earlier pictures: the
generators fill the left half, the correlator and the peak unit the right,
the host port the lower right, and the capture engines lie along the middle
rows beside the links.

## Not run or not met in this release

- The four-state run fails (above).
- Seeds 2 and 4 did not finish routing within 3,600 s.
- The full-size resume and fullsim runs used seed 1 only.
