# Four seeds of the release 1.1 netlist with the resized floorplan

`make synth` and `make pnr-seeds` ran on commit dc65c7c (RTL and floorplan
of 3a42180) with an empty build folder. Synthesis gave 19,373 LUT4, 12,296
CCU2C, 54,786 flip-flops and 128 MULT18X18D. All four seeds placed and
routed, and every clock was met on every seed, hold included:

    committed seed met, 3 of 3 others met
    release rule on timing: met

| Seed | Place s | Route s | sclk_tx | sclk_rx | clk_host | clk_corr | rgmii_rxc | clk25 | Worst hold |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 707 | 893 | 196.93 | 154.99 | 125.80 | 100.02 | 184.81 | 451.06 | 17 ps |
| 2 | 744 | 1043 | 177.37 | 161.32 | 125.68 | 105.80 | 182.92 | 431.78 | 59 ps |
| 3 | 668 | 740 | 192.49 | 176.83 | 136.71 | 105.14 | 187.93 | 397.14 | 17 ps |
| 4 | 748 | 1383 | 170.68 | 176.43 | 127.16 | 103.96 | 183.22 | 434.22 | 59 ps |

The resized generator quarters (meeting at column 39 and row 48) and the
larger TX control box of run 18 removed the legalization stall: every seed
legalized, and placement took 11 to 12.5 minutes, against 24 to 30 minutes
for release 1.0. The floorplan's neighbour vote moved 19 cells on seed 1.

Worst paths, every seed:

    clk_host  7.32 to 7.96 ns  u_host.u_report.count_sent -> u_host.u_report.records (CE) or u_host.u_eth_tx.data_length
    clk_corr  9.45 to 10.00 ns u_peak.stream or u_peak.u_map.bank -> u_peak.u_map accepted_count, below_threshold, mask_near_of
    sclk_rx   5.66 to 6.45 ns  u_capture.u_rx.near_valid or past_next -> complete_held or complete_pending
    sclk_tx   5.08 to 5.86 ns  tx_link deframer, and on seed 4 u_tx_settings.dst_settings -> a mixer limit register

clk_host is met by 0.6% on seed 1 and 0.5% on seed 2. The report builder's
record counter feeds its clock enables through six LUT levels with 6.5 ns of
routing; registering that decision is the next fix. The release run at
452a013 (`runs/release/02-release-1.1.md`) reproduced these figures.
