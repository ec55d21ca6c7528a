# Release run of commit 13f2917: the four-state run failed

`make release` ran on a clean clone of 13f2917 with an empty build folder,
starting at 06:56 UTC on 2026-12-24, with the flow's limits (placement
4,500 s, routing 6,300 s). 13f2917 holds the fixes of Design Review D28 to
D35: the TX error flag's link events delayed to the samples they reach, the
report sender's drop of a report cut by a clk_corr reset, the clk_corr
abort taken by the capture engines through a synchronizer and a clear on a
clock edge, STATUS [10] cleared out of slot lock, the receive length and
RX_ER rules, the detection FIFO held on clock edges from each domain's own
reset, the capture write address kept through a clear, and the MDIO status
read through registers of the register file.

The four-state run failed, so this run is not a release. The run was
stopped at 08:19 UTC, after the cause was found, to free the machine for a
run of the fix; its cross-term, full-size netlist smoke, planted-fault and
bitstream steps were stopped by hand and their FAIL lines in the summary
mean only that (38 planted-fault rows had been caught and none missed when
it stopped).

| Step | Result | Wall time |
|---|---|---|
| Full-size synthesis | 20,495 LUT4, 12,555 CCU2C, 57,481 flip-flops, 1,552 TRELLIS_DPR16X4, 143 DP16KD, 128 MULT18X18D; `check_synth` 0 problems | 254 s |
| Crossing structure and resets of another domain, EBR and multiplier modes | pass (no reset of another domain in the netlist), pass | 28 s |
| CI set (`flow/run_tests.sh`) | pass, 11 of 11 stages; top-level testbench 35 of 35, `corr_reset_report`, `tx_flag_word`, `tx_flag_sweep` and `excursion_lock_loss` among them | 1,955 s |
| Accuracy run | pass, 295 of 300 and 251 of 256 cross-term delays within 0.1 sample | 167 s |
| Full-size snapshots (`make fullsim`) | pass, 2 of 2, 7,864.2 and 7,864.0 us between map sets (127.2 a second) | 1,781 s |
| Resume, full size (`make resume`) | pass, 12 of 12 | 696 s |
| Line coverage (`make coverage`) | 3,442 of 3,658 lines (94.0%), target 90% | 2,472 s |
| Netlist smoke test, reduced size | pass, 2 of 2 | 1,198 s |
| Four-state run | **FAIL**, 1 of 6 (`probe_registers` passed) | 1,751 s |
| Place and route, seeds 1 to 4 | every seed met every clock, hold and every crossing bound; margin bar met on all four | 3,554 s |
| Cross term at full size, netlist smoke at full size, planted faults, bitstream | stopped by hand | |

## Four-state failure

Every run with traffic read STATUS with bit 12 (PULSE_OFFSET valid)
unknown from 39.0 us on, and the register response that carried it put
unknowns on TXD:

    traffic: [  38896.0 ns] ERROR unknown output: txc 1 tx_ctl 1 txd 000x mdc 0 mdio 1 phy_reset_n 1
    traffic: [  39046.0 ns] ERROR read of 0000000c answered unknown bits 0000X233

A watch on the pulse-offset handshake in the same simulation showed its
`src_send` (the RX engine's `marker_valid`) unknown at 22,225 ns, two
cycles after the RX domain's release, then the request level, the
destination's valid bit and `offset_valid` at 34,412 ns. The cause is in
the TX engine: since the clk_corr abort became a synchronous clear, the
engine's input registers have no asynchronous reset and are unknown before
the first clock edge of the clear. The slot marker level, which has no
reset, toggles on `pulse_in && link_ok_in` and took that unknown on the
first edge and kept it for good. Markers then carried it into the RX
engine's measurement and STATUS [12]. The link event delay lines had no
reset either, so an unknown could also stay in the TX engine's clean count.

Fix (e5eb94f): the marker level holds while the engine is cleared, and a
clear fills the delay lines with lost link status. A real device starts
every flip-flop at a known value, so the fault is one of simulation, but the
release asks for no unknown control output after reset and the fix makes the
design independent of power-on values.

## Place and route

MHz from nextpnr's routed reports; hold is the worst slack after the 300 ps
skew allowance. Every crossing path was below its bound on every seed.

| Clock | Target | 29c6d4c seed 1 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| sclk_tx | 122.88 | 171.50 | 173.76 (+41.4%) | 153.42 (+24.9%) | 165.84 (+35.0%) | 162.23 (+32.0%) |
| sclk_rx | 122.88 | 162.36 | 140.59 (+14.4%) | 138.22 (+12.5%) | 142.17 (+15.7%) | 153.02 (+24.5%) |
| clk_host | 125 | 129.30 | 144.63 (+15.7%) | 153.82 (+23.1%) | 147.41 (+17.9%) | 148.90 (+19.1%) |
| clk_corr | 90 | 116.20 | 112.47 (+25.0%) | 109.67 (+21.9%) | 106.76 (+18.6%) | 116.01 (+28.9%) |
| rgmii_rxc | 125 | 167.56 | 168.10 (+34.5%) | 180.47 (+44.4%) | 172.32 (+37.9%) | 176.46 (+41.2%) |
| Worst hold | | 59 ps | 59 ps | 59 ps | 59 ps | 59 ps |
| Place, route s | | 1,384, 6,130 | 1,311, 1,961 | 1,123, 1,757 | 1,026, 2,501 | 1,041, 2,378 |

The MDIO master left the clk_host worst list: the committed seed rose from
129.30 to 144.63 MHz. sclk_rx fell on every seed, to 138.22 to 153.02 MHz,
the lowest margin of the image; its worst path on the committed seed runs
inside the RX engine, which also misses its out-of-context goal on sclk_rx
(`runs/capture-ooc/03-abort-clear-and-flag-line.md`). Routing took 1,757 to 2,501 s against 4,999 to 6,130 s in the run of
29c6d4c. Utilization of seed 1: 59,484 TRELLIS_COMB (71%), 57,481
TRELLIS_FF (69%), 143 DP16KD, 128 MULT18X18D, 11 DCCA.

## Worst paths of the committed seed

    sclk_tx    5.76 ns: u_capture.u_tx.pulse_in -> u_capture.u_tx.complete_held (M)
    sclk_rx    7.12 ns, 5.10 of routing: u_capture.u_rx.skip -> u_capture.u_rx.complete_held (CE)
    clk_host   6.92 ns, 4.58 of routing: u_host.u_report.ready -> u_host.u_report take register
    clk_corr   8.89 ns, 6.55 of routing: u_peak.u_map.below_threshold compare
    rgmii_rxc  5.95 ns: u_host.u_rgmii_rx.state

The placement of this run is not kept; `06-placement-seed1.png` shows that
of the run that followed.
