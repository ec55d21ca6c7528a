# First routed image: floorplan halves and global resets

The netlist came from the RTL of commit 26d6ac8 with the top level of
commit 1a39db8, which puts the resets on global nets (the generator and host
port changes of e5c090d and ff51755 were not in it). It was placed with
the floorplan of run 06 (two halves, peak unit's multipliers free, no lane
boxes) and routed with router2, seed 1, in one nextpnr run of 2,214 s: SA
refinement 931 s, router2 680 s. This is the first image that routed to
completion. Its placement picture (`flow/placement_png.py`, each tile
coloured by the unit with the most cells in it) showed the generators in the
left half, the host port in the middle of the right half and the correlator
beyond it. It was replaced by the picture of run 09, since only the current
placement is kept.

## Use

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4, CCU2C halves, RAM) | 55,865 | 83,640 (66%) |
| TRELLIS_FF | 47,322 | 83,640 (56%) |
| TRELLIS_RAMW (DPR16X4 write ports) | 1,592 | 10,455 |
| DP16KD | 143 | 208 (68%) |
| MULT18X18D | 120 | 156 (76%) |
| EHXPLLL | 2 | 4 |
| DCCA | 11 | 56 |
| TRELLIS_IO | 44 | 365 |
| IOLOGIC, SIOLOGIC | 26, 11 | 224, 141 |

Router2 overuse fell without a stall: 78,932 at iteration 1, 1,611 at 10,
236 at 20, 31 at 40 and 0 at 68. Moving the resets to global nets removed
about 9,300 fabric sinks, and the lowest overuse went from 2,218 (run 06)
to 0.

## Timing

| Clock | Target | Routed fmax | Result |
|---|---|---|---|
| sclk_tx | 122.88 | 84.92 | missed |
| sclk_rx | 122.88 | 92.58 | missed |
| clk_host | 125 | 103.87 | missed |
| clk_corr | 90 | 100.60 | met |
| rgmii_rxc | 125 | 145.35 | met |
| clk25 | 25 | 406.83 | met |

All figures in MHz, setup only. nextpnr 0.11 reports no hold analysis for
the ECP5, so hold is not checked by this run.

## Worst paths and their causes

- sclk_tx, 11.78 ns, 9.94 ns of it routing: the TX deframer's `aligned` at
  (4,63) runs 3.98 ns to the settings crossing and the TX capture engine at
  columns 65 to 85, then through seven LUTs between them. The floorplan left
  the TX capture engine and the TX settings crossing free, and the placer put
  them in the right half, 60 columns from the link.
- sclk_rx, 10.80 ns, 8.79 ns routing: the RX deframer's slot lock at
  (121,54) feeds the RX capture engine's sample decision (bank, write and
  index) through eight LUTs, spread over 16 columns.
- clk_host, 9.63 ns, 8.69 ns routing: the read side of the peak unit's
  record FIFO, held in the right region with the peak unit, reads the
  distributed RAM and decides the read enable over 20 rows.
- clk_corr, 9.94 ns (met): the peak unit's threshold compare.
- A path "sclk_tx to clk_corr" from a peak unit multiplier is an artefact:
  the multiplier shares a DSP block with a generator multiplier, nextpnr
  remapped the block's clock inputs (`CLK0` is sclk_tx, the multiplier's
  registers use `CLK2`, clk_corr), and the timer takes the block's first
  clock.

No generator, correlator lane or host port path is among the worst of its
domain.

## Fixes that followed

- The TX capture engine and TX settings crossing are held to the left
  region, the RX capture engine to the right, and the peak unit's FIFO is
  left free, so that its clk_host side can sit near the host port.
- The RX capture engine registers every link output it uses in one stage,
  so the deframer's registers no longer stand in front of its eight LUTs.
  Positions and error windows move with the samples.
- The peak unit's multipliers get a DSP block of their own (columns 58 to
  63, row 34), and the generators' multipliers are held to columns 2 to 57.
- Lane boxes (one box per correlator lane around its three multipliers)
  were tried on seeds 1 and 2 and stalled in strict legalization twice, for
  more than 10 minutes each, so they were dropped.
