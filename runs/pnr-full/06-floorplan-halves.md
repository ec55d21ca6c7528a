# Floorplan in two halves, before the reset fix

The netlist of commit f05ebc7 was placed with the first version of
`flow/floorplan.py`: the TX link and generators in columns 2 to 64, the
correlator, peak unit and RX link in columns 65 to 124, capture and host
port free, no lane boxes. Seed 1 was placed with the static placer and with
the heap placer, and both were routed with router2. The capacity check
printed, for the static run:

    floorplan: left   TRELLIS_COMB   29819 of  41480 ( 71.9%)
    floorplan: left   TRELLIS_FF     25975 of  41480 ( 62.6%)
    floorplan: left   MULT18X18D        44 of     81 ( 54.3%)
    floorplan: right  TRELLIS_COMB   14655 of  40120 ( 36.5%)
    floorplan: right  MULT18X18D        76 of     72 (105.6%)

and the script stopped the run with `floorplan over capacity: right
MULT18X18D 76 of 72`, so the peak unit's four multipliers were taken out of
the right region before the run.

## Figures

| Figure | Run 04, seed 1 (no floorplan) | Static, seed 1 | Heap, seed 1 |
|---|---|---|---|
| sclk_tx, placed estimate | 73.08 | 71.78 | 85.76 |
| sclk_rx, placed estimate | 66.84 | 98.10 | 114.29 |
| clk_host, placed estimate | 83.14 | 98.36 | 80.65 |
| clk_corr, placed estimate | 89.61 | 83.23 | 75.72 |
| Router2 overuse, iteration 8 | 7,100 | 5,941 | 9,330 |
| Lowest router2 overuse | 4,341 (iteration 15) | 2,218 (iteration 19) | not reached |

Clock figures are in MHz. The static run's overuse rose again after
iteration 24 and reached 3,550 at iteration 31, when both runs were stopped.
The heap runs without a floorplan (seeds 1 and 2) were also routed for a few
iterations: 11,055 and 10,946 overused wires at iterations 8 and 7, so the
heap placer was dropped.

## Cause

The floorplan halved the lowest overuse but did not let router2 finish.
Its congestion map at iteration 26 puts the remaining overuse in the middle
of the right region, where the static placer packed the correlator lanes
into one block although the region is three times their size. By net, the
products of the lanes (`product_imag`, `product_common`, `product_real`,
975 overuses together), their copies and their accumulators (`acc_q` 263,
`acc_i` 146) lead. sclk_tx stays near 72 MHz because of its reset net,
which spans the whole left half (run 05).

## Fixes that followed

Each lane now has a box around its own three multipliers, so the lanes
spread over the DSP rows of the right half, and the resets are on global
nets (run 05). A first try with lane boxes stalled in strict legalization:
the peak unit's free multipliers could take a site in a box that holds
exactly three. The peak unit's multipliers now go to the left region.
