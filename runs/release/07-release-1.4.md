# Release run of commit b63b667

`make release` ran once on a clean clone of b63b667 with an empty build
folder, starting at 16:34 UTC on 2026-12-24, with the flow's limits
(placement 4,500 s, routing 6,300 s). b63b667 is release 1.3 (e5eb94f) with
the capture engines changed for `sclk_rx` timing (Design Review D37,
`runs/capture-ooc/04-compare-chains-and-clear.md`): the guard's negated
tolerance is registered, the RX engine keeps registered flags for the zero
of its skip count and its last index, and the clk_corr abort clears only the
registers that are read before they are loaded. The image was placed and
routed anew from the synthesized netlist; no ECO was made.

The run finished at 19:27 UTC with no step failed, so b63b667 is release 1.4.

| Step | Result | Wall time |
|---|---|---|
| Full-size synthesis | 20,665 LUT4, 12,559 CCU2C, 57,534 flip-flops, 1,552 TRELLIS_DPR16X4, 143 DP16KD, 128 MULT18X18D; `check_synth` 0 problems | 278 s |
| Crossing structure and resets of another domain, EBR and multiplier modes | pass (no reset of another domain in the netlist), pass | 31 s |
| CI set (`flow/run_tests.sh`) | pass, 11 of 11 stages: model and checker tests 333, pin checks 760, unit benches 8 of 8 (capture 2,088, lib 610, host 242, gen 54, link 21, peak 17, corr 14, ecp5 12 checks), top-level testbench 35 of 35, planted faults 9 of 9 | 2,502 s |
| Accuracy run | pass, 7 of 7: 295 of 300 and 251 of 256 cross-term delays within 0.1 sample | 198 s |
| Netlist smoke test, reduced size | pass, 2 of 2 | 1,414 s |
| Full-size snapshots (`make fullsim`) | pass, 2 of 2, 7,864.2 and 7,864.0 us between map sets (127.2 a second against 120) | 2,059 s |
| Place and route, seeds 1 to 4 | every seed met every clock, hold and every crossing bound, and the 5% margin bar | 5,475 s |
| Four-state run | pass, 6 of 6 | 2,657 s |
| Line coverage (`make coverage`) | 3,412 of 3,628 lines (94.0%), target 90% | 3,126 s |
| Resume, full size (`make resume`) | pass, 12 of 12 | 1,081 s |
| Cross term at full size (`make cross-full`) | pass, 3 of 3 | 1,257 s |
| Netlist smoke test, full size | pass, 1 of 1 | 3,336 s |
| Planted faults (`make mutants`) | pass, 55 of 55 active rows caught | 7,536 s |
| Bitstream of seed 1 | packs (1,607,057 bytes, not committed) | 3 s |

## Place and route

MHz from nextpnr's routed reports; hold is the worst slack after the 300 ps
skew allowance. Every crossing path was below its bound on every seed
(0 of 16 clock pairs over).

| Clock | Target | e5eb94f seed 1 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| sclk_tx | 122.88 | 158.81 | 176.18 (+43.4%) | 174.31 (+41.9%) | 169.06 (+37.6%) | 162.79 (+32.5%) |
| sclk_rx | 122.88 | 131.29 | 136.82 (+11.3%) | 136.82 (+11.3%) | 163.59 (+33.1%) | 151.01 (+22.9%) |
| clk_host | 125 | 144.26 | 138.10 (+10.5%) | 141.56 (+13.2%) | 140.92 (+12.7%) | 134.43 (+7.5%) |
| clk_corr | 90 | 118.69 | 108.57 (+20.6%) | 103.50 (+15.0%) | 115.82 (+28.7%) | 118.41 (+31.6%) |
| rgmii_rxc | 125 | 165.59 | 168.21 (+34.6%) | 166.20 (+33.0%) | 159.90 (+27.9%) | 164.39 (+31.5%) |
| Worst hold | | 59 ps | 59 ps | 59 ps | 59 ps | 17 ps |
| Place, route s | | 1,105, 2,282 | 1,595, 3,237 | 1,591, 3,851 | 1,663, 2,155 | 1,875, 2,521 |

The committed seed's `sclk_rx` margin rose from 6.8% to 11.3%, and the
RX engine's path from `skip` into the LSR function of `state` is gone from
the list. Seeds 1 and 2 report the same `sclk_rx` path to the picosecond,
inside the RX capture region of the floorplan. clk_host now has the least
margin on the committed seed (10.5%) and on seed 4 (7.5%), on a path inside
the MDIO master from its MDC phase logic to the clock enable of its read
shift register. Those flip-flops were placed 71 rows away from the rest of
the master, so one route takes 4.30 ns and routing 6.31 ns of the 7.24. The
host port did not change since release 1.3, where seed 1 reached 144.26 MHz.
Seed 4's worst hold slack, 17 ps, is a clk_corr path from a read address
register of the correlator's map store into an EBR address input. Utilization of seed 1:
59,670 TRELLIS_COMB (71%), 57,534 TRELLIS_FF (69%), 143 DP16KD, 128
MULT18X18D, 11 DCCA. `07-placement-seed1.png` shows the committed seed's
placement, coloured by unit (`flow/placement_png.py` on the routed design).

## Worst paths of the committed seed

    sclk_tx    5.68 ns: u_generators.branch[0].u_generator.u_mixer.shift_q -> shifted_q (DI)
    sclk_rx    7.31 ns, 5.47 of routing: u_capture.u_rx.since_recent -> u_capture.u_rx.complete_held (CE)
    clk_host   7.24 ns, 6.31 of routing: u_host.u_mdio MDC phase logic -> u_host.u_mdio.read_data (CE)
    clk_corr   9.21 ns, 6.89 of routing: u_peak.u_map.below_threshold compare chain
    rgmii_rxc  5.95 ns: u_host.u_rgmii_rx.state

## Not checked here

The lockstep comparison and the capture unit's out-of-context script are
not part of `make release`; their runs are in `runs/capture-ooc/05` and
`runs/capture-ooc/04`. Hold still rests on the assumed 300 ps skew
allowance.
