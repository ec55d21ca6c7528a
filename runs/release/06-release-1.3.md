# Release run of commit e5eb94f

`make release` ran once on a clean clone of e5eb94f with an empty build
folder, starting at 08:20 UTC on 2026-12-24, with the flow's limits
(placement 4,500 s, routing 6,300 s). e5eb94f is 13f2917
(`runs/release/05-release-run-13f2917.md`) with the TX engine's marker level
held while the engine is cleared and its link event lines cleared to lost
status (Design Review D36), the fix of that run's four-state failure.

The run finished at 10:54 UTC with no step failed, so e5eb94f is release 1.3.

| Step | Result | Wall time |
|---|---|---|
| Full-size synthesis | 20,531 LUT4, 12,546 CCU2C, 57,481 flip-flops, 1,552 TRELLIS_DPR16X4, 143 DP16KD, 128 MULT18X18D; `check_synth` 0 problems | 250 s |
| Crossing structure and resets of another domain, EBR and multiplier modes | pass (no reset of another domain in the netlist), pass | 28 s |
| CI set (`flow/run_tests.sh`) | pass, 11 of 11 stages: model and checker tests 333, unit benches 8 of 8 (capture 2,088, lib 610, host 242, gen 54, link 21, peak 17, corr 14, ecp5 12 checks), top-level testbench 35 of 35, planted faults 9 of 9 | 1,890 s |
| Accuracy run | pass, 7 of 7: 295 of 300 and 251 of 256 cross-term delays within 0.1 sample | 168 s |
| Netlist smoke test, reduced size | pass, 2 of 2 | 1,326 s |
| Full-size snapshots (`make fullsim`) | pass, 2 of 2, 7,864.2 and 7,864.0 us between map sets (127.2 a second against 120) | 2,112 s |
| Place and route, seeds 1 to 4 | every seed met every clock, hold and every crossing bound, and the 5% margin bar | 4,030 s |
| Four-state run | pass, 6 of 6 | 2,449 s |
| Line coverage (`make coverage`) | 3,446 of 3,662 lines (94.1%), target 90% | 2,934 s |
| Resume, full size (`make resume`) | pass, 12 of 12 | 967 s |
| Cross term at full size (`make cross-full`) | pass, 3 of 3 | 1,134 s |
| Netlist smoke test, full size | pass, 1 of 1 | 3,130 s |
| Planted faults (`make mutants`) | pass, 55 of 55 active rows caught, M056 to M060 among them | 7,100 s |
| Bitstream of seed 1 | packs (1,603,914 bytes, not committed) | 3 s |

## Place and route

MHz from nextpnr's routed reports; hold is the worst slack after the 300 ps
skew allowance. Every crossing path was below its bound on every seed
(0 of 16 clock pairs over).

| Clock | Target | 13f2917 seed 1 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| sclk_tx | 122.88 | 173.76 | 158.81 (+29.2%) | 179.63 (+46.2%) | 143.51 (+16.8%) | 173.61 (+41.3%) |
| sclk_rx | 122.88 | 140.59 | 131.29 (+6.8%) | 141.44 (+15.1%) | 139.57 (+13.6%) | 133.49 (+8.6%) |
| clk_host | 125 | 144.63 | 144.26 (+15.4%) | 152.84 (+22.3%) | 147.47 (+18.0%) | 145.37 (+16.3%) |
| clk_corr | 90 | 112.47 | 118.69 (+31.9%) | 109.06 (+21.2%) | 116.31 (+29.2%) | 123.55 (+37.3%) |
| rgmii_rxc | 125 | 168.10 | 165.59 (+32.5%) | 179.69 (+43.8%) | 171.44 (+37.2%) | 160.33 (+28.3%) |
| Worst hold | | 59 ps | 59 ps | 59 ps | 59 ps | 59 ps |
| Place, route s | | 1,311, 1,961 | 1,105, 2,282 | 1,022, 2,509 | 928, 2,025 | 1,134, 2,874 |

sclk_rx has the least margin on every seed, 6.8% on the committed seed. The
RX engine misses its out-of-context goal on that clock as well
(`runs/capture-ooc/03-abort-clear-and-flag-line.md`). Routing took 2,025 to
2,874 s, against 4,999 to 6,130 s in the run of 29c6d4c
(`runs/release/04-release-run-29c6d4c.md`). Utilization of seed 1: 59,494
TRELLIS_COMB (71%), 57,481 TRELLIS_FF (69%), 143 DP16KD, 128 MULT18X18D, 11
DCCA. `06-placement-seed1.png` shows the committed seed's placement,
coloured by unit (`flow/placement_png.py` on the routed design).

## Worst paths of the committed seed

    sclk_tx    6.29 ns: u_capture.u_tx.pulse_in -> u_capture.u_tx.complete_held (M)
    sclk_rx    7.62 ns, 5.32 of routing: u_capture.u_rx.skip -> u_capture.u_rx.state (LSR, the synchronous clear)
    clk_host   6.93 ns, 4.54 of routing: u_host.u_rx_fifo read pointer increment
    clk_corr   8.42 ns, 6.03 of routing: u_peak.u_map.below_threshold -> u_peak.u_map.offset
    rgmii_rxc  6.04 ns: u_host.u_rgmii_rx.state

The MDIO master is off the clk_host list, as in the run of 13f2917.
