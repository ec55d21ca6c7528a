# Neighbour vote and RX engine box, four seeds

The RTL of commit 4c83843 (the TX capture engine also treats the first
slot pulse after a settings update as a bad event) was synthesized (17,001
LUT4, 12,323 CCU2C, 48,265 FF, the rest as in run 12) and placed and routed
on seeds 1 to 4 with the floorplan of commit 75c878e. That floorplan moves
27 misnamed cells to the region of their neighbours, the TX engine's valid
and pulse input registers among them, and holds the RX capture engine in
columns 98 to 121, rows 42 to 65.

| Seed | Placement | Routing | sclk_tx | sclk_rx | clk_host | clk_corr | rgmii_rxc | clk25 | Hold (300 ps skew) | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,841 s | 1,789 s | 137.06 | 131.49 | 135.28 | 103.07 | 165.23 | 436.68 | met, worst 59 ps | 0 over, longest 4,649 ps |
| 2 | stalled in strict legalization (39,074 cells) for 17 minutes, stopped | | | | | | | | | |
| 3 | stalled in strict legalization (39,074 cells) for 17 minutes, stopped | | | | | | | | | |
| 4 | 1,786 s | 2,226 s | 116.89 (missed) | 132.77 | 138.62 | 111.22 | 177.05 | 407.00 | met, worst 59 ps | 0 over, longest 4,529 ps |

MHz against 122.88, 122.88, 125, 90, 125 and 25 MHz. Seed 1 meets every
clock with nextpnr status 0 and no allow-fail option, and its bitstream
packs. The sclk_tx figure of seed 1 rose from 108.06 (run 12) to 137.06 MHz,
and its longest sclk_tx path is now 7,296 ps, from the TX link's slot lock
to the TX engine.

## Seed 4

The longest sclk_tx path of seed 4 runs from the arm handshake into the TX
settings crossing's update decision and on to its enables:

    Info:    routing  1.89  2.28 Net u_capture.arm_valid (65,48) -> (64,81)
    Info:    routing  2.75  5.75 Net u_tx_settings.req_seen_LUT4_B_Z[3] (64,83) -> (47,47)
    Info:    routing  2.62  8.56 Net u_tx_settings.dst_take (47,47) -> (64,75)

The update decision of `settings_sync` (`dst_take`, from the TX engine's
idle flag) fans out to the enables of every held setting, and those
registers are pulled towards the generators, the NCO and the engine, so the
decision logic sits 36 rows from its own enables. This run did not change
it.

## Strict legalization

Two of four seeds stalled in the static placer's strict legalization, as
seed 2 of run 10 did. The cause is not known; the same netlist with the
RX engine box placed on seeds 1 and 4, and the netlist of run 14 placed on
all four seeds.
