# Current RTL on four seeds

The RTL of commit 5458455 (the TX capture engine waits for a slot pulse that
anchored the NCO after a settings update) was synthesized (17,027 LUT4,
12,322 CCU2C, 1,592 TRELLIS_DPR16X4, 48,273 FF, 143 DP16KD, 120
MULT18X18D, in 453 s) and placed and routed on seeds 1 to 4 with the
floorplan of commit 75c878e. Every seed placed this time.

| Seed | Placement | Routing | sclk_tx | sclk_rx | clk_host | clk_corr | rgmii_rxc | clk25 | Hold (300 ps skew) | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,853 s | 3,668 s | 129.87 | 134.43 | 100.93 (missed) | 105.55 | 162.28 | 447.83 | met, worst 17 ps | 0 over, longest 6,399 ps |
| 2 | 1,602 s | 2,249 s | 133.16 | 128.58 | 135.21 | 106.38 | 162.00 | 420.70 | met, worst 17 ps | 0 over, longest 5,968 ps |
| 3 | 1,987 s | 1,365 s | 89.41 (missed) | 132.38 | 101.74 (missed) | 103.17 | 158.35 | 387.75 | met, worst 59 ps | 0 over, longest 5,938 ps |
| 4 | 1,706 s | stopped after 4,262 s with about 150,000 overused wires | | | | | | | | |

MHz against 122.88, 122.88, 125, 90, 125 and 25 MHz. Seed 2 meets every
clock with nextpnr status 0. The longest crossing path of seed 1 is the
power-on reset into the clk_host reset synchronizer, 6,399 ps against
8,000 ps.

## Causes

On seeds 1 and 3, clk_host missed in the source side of the TX settings
crossing. Its compare of the held copy with the live settings and its load
enable ran from row 14 to row 77 (seed 1) and from row 5 to row 71 (seed 3):

    Info:    routing  2.35  3.82 Net u_tx_settings.req_level_LUT4_C_Z_..._D[2] (63,55) -> (61,14)
    Info:    routing  2.11  6.61 Net u_tx_settings.req_level_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D[3] (61,14) -> (63,49)
    Info:    routing  1.96  9.91 Net u_tx_settings.req_level_LUT4_C_Z_LUT4_D_Z (63,49) -> (64,77)

The crossing was held to the left half, and its held copy is pulled
towards the generators, the NCO and the capture engine that read the
destination copy. On seed 3, sclk_tx also missed in the TX capture engine,
whose decision logic ran from row 11 to row 83 (11.19 ns).

## Fix that followed

The TX settings crossing and the TX capture engine share one box, columns
62 to 72 and rows 40 to 58, where the halves meet (floorplan of commit
09be704, run 15).

## Not done

Seed 4 routed slowly (151,791 overused wires after 4,167 s) and was stopped,
so it has no result.
