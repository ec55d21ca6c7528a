# Registered decisions: four seeds on commit 7cee7cb

`runs/pnr-full/25-release-seed-misses.md` traced the thin or missed clocks
of release 1.2 (f19b93a) to three structures. Commit 7cee7cb changes all
three, and this run placed and routed the result on four seeds with
`make synth` and `make pnr-seeds` (static placer, router1, routing limit
5,400 s), side by side with the unit and top-level testbenches on the same
machine.

- Capture control marks a bank full and writes its 85-bit metadata a
  clk_corr cycle after the completion decision, from registers alone
  (the worst clk_corr path of every release 1.2 seed ended in those
  enables).
- The settings crossing registers its copy decision (`load`), which alone
  enables the held copy and the request level, and keeps a third copy of
  the live settings (`decided`) so that the held word is the one that was
  compared (seed 3's clk_host miss).
- The four host receive descriptors are flip-flops in place of a
  distributed RAM (seed 4's -42 ps hold at a write address).

## Synthesis

| Cell | Release 1.2 (f19b93a) | 7cee7cb | Change |
|---|---|---|---|
| LUT4 | 19,973 | 20,686 | +713 |
| CCU2C | 12,556 | 12,551 | -5 |
| TRELLIS_FF | 56,392 | 57,340 | +948 |
| TRELLIS_DPR16X4 | 1,600 | 1,552 | -48 |
| DP16KD | 143 | 143 | 0 |
| MULT18X18D | 128 | 128 | 0 |

## Seeds

MHz, from each seed's `report.json`; hold is the worst slack after the
300 ps skew allowance, from `flow/sdf_timing.py`.

| Seed | Place, route s | sclk_tx | sclk_rx | clk_host | clk_corr | rgmii_rxc | Hold | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,464 / 4,204 | 173.70 | 162.63 | 150.72 | 111.16 | 187.20 | 59 ps | met, every clock 20% or more above |
| 2 | 1,554 / 3,501 | 167.08 | 172.89 | 139.92 | 113.61 | 156.94 | 59 ps | met, clk_host +11.9% |
| 3 | 1,377 / stopped | - | - | - | - | - | - | routing stopped at 5,400 s, 437 arcs left |
| 4 | 1,554 / 2,451 | 145.54 | 171.23 | **124.05** | 114.68 | 176.18 | 59 ps | clk_host missed by 0.76% |

Against release 1.2 (seeds 1 to 4: clk_host 132.00, 144.59, 121.40,
145.05 MHz; clk_corr 95.10, 101.93, 106.01, 107.18 MHz; hold 17, 59, 59,
-42 ps), clk_corr rose on every routed seed by 7 to 17%, the committed
seed's clk_host by 14%, and every routed seed's hold reached the 59 ps
floor of a direct flip-flop pair in one tile. Every crossing path was below
its bound on seeds 1, 2 and 4, and `seeds_report.py` gave the margin bar as
passed (seeds 1 and 2).

## Worst paths

    seed  clock     ns    path
    1     clk_corr  9.00  u_peak.u_map.u_square.out_power -> u_peak.u_map.below_threshold compare
    2     clk_corr  8.80  the same structure
    4     clk_corr  8.72  the same structure
    1     clk_host  6.64  register file -> MDIO frame logic by the pads -> u_host.u_mdio.read_data CE
    2     clk_host  7.15  u_host.u_rx_fifo read pointer into itself
    4     clk_host  8.06  register file (host_regs.sv line 327) at X107/Y66 -> two LUTs at X107/Y23
                          and X103/Y16, by the MDIO pads -> mdio_master flip-flop CE at X93/Y75

Capture control and the settings crossing left the lists of worst paths.
The worst clk_corr path of every seed is now the peak unit's threshold
compare of a squared power, 1.65 to 1.84 ns of logic.

On seeds 1 and 4 the worst clk_host path runs through the MDIO master. Its
pin levels MDC, MDIO and the enable were flip-flops with logic ahead of
them, and that logic sat beside the pads at the top edge (rows 16 to 23),
while the host port lies in rows 67 to 92 (`flow/unit_spread.py`). An
enable computed by the pads went back down 50 to 60 rows. The fix, in
29c6d4c, registers the three pin levels once more with no logic between,
so only those three flip-flops are pulled to the pads; MDC, MDIO and the
enable move together one clk_host cycle later, and a read bit is taken
24 ns ahead of the rising MDC edge at the pin where it was 16 ns. The
`mdio`, `basic`, `power_up` and `calibrated` top-level scenarios pass with it.
It was not placed and routed alone; the release run that follows is its
first full image.

## Routing time

Routing took 2,451 to 4,204 s on the three seeds that finished, against
1,473 to 4,124 s in the release 1.2 run, and seed 3 reached the 5,400 s
limit in router1's tail (its last 1,000 iterations took 746 s). The tail was
not traced on this run; on release 1.2 it was the constant nets
(`runs/pnr-full/23-router-tail.md`). The routing limit of `flow/pnr.sh`
follows its stated rule, 1.5 times the longest routing that finished, which
is now seed 1's 4,204 s: 6,300 s.

## Not checked

Seed 3 has no routed figures. The placed and routed designs are in the
build folder only. The settings crossing's reload bound in its testbench
went from 14 destination and 4 source cycles to 14 and 5 with the
registered decision; the library benches pass with either bound (610 of
610).
