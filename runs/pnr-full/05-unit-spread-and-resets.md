# Where the units land, and why every domain is slow

The netlist of commit f05ebc7 (`make synth`, same cell counts as run 04)
was placed on seed 1 with the static placer and written out before routing
(`PNR_ARGS="--no-route" flow/pnr.sh 1`). The same netlist was placed with
the heap placer on seeds 1 and 2, and with the static placer was routed with
router2's congestion maps turned on (`--router2-heatmap`). Two questions
were open after run 04: why router2 stalls, and why every domain's placed
estimate sits far below what each unit reaches alone.

## Placement by unit

`flow/unit_spread.py` on the placed design gives the 10th, 50th and 90th
percentile tile of each unit's cells:

| Unit | Cells | x10 | x50 | x90 | y10 | y50 | y90 |
|---|---|---|---|---|---|---|---|
| u_tx_link | 1,098 | 2 | 3 | 25 | 5 | 41 | 51 |
| u_generators | 56,204 | 24 | 62 | 108 | 30 | 63 | 88 |
| u_capture | 3,337 | 27 | 74 | 110 | 44 | 68 | 85 |
| u_correlator | 20,226 | 6 | 19 | 48 | 6 | 32 | 63 |
| u_peak | 7,889 | 95 | 107 | 122 | 6 | 16 | 30 |
| u_rx_link | 1,229 | 6 | 41 | 121 | 52 | 61 | 73 |
| u_host | 8,556 | 53 | 73 | 88 | 4 | 15 | 25 |

The static placer put the correlator in the top left corner, beside the TX
link pins, and pushed the generators to the middle and right, so every TX
sample crosses the correlator. The RX link's logic is spread from column 6
to column 121.

## Congestion

After router2's second iteration the congestion map is densest along the
DSP rows (10, 34 and 58) in the left half, under the correlator. The
overused wires by type:

| Wire type | Wires | Used by 2 | Used by 3 | Used by 4 |
|---|---|---|---|---|
| H06 | 55,318 | 6,808 | 926 | 98 |
| V02 | 92,779 | 7,394 | 527 | 25 |
| H01 | 44,798 | 2,757 | 426 | 41 |
| H02 | 102,582 | 2,132 | 13 | 1 |

Summed over nets, the correlator lanes' accumulators and products take 22%
of the overuse (`acc_i` 4,134, `acc_q` 3,242, the three products 8,128),
and the taps and trees of the second decimators another 14%.

## Reset fan-out

The longest nets of each domain in the placed design are its resets:

| Net | Sinks | LSR sinks | Longest driver-to-sink distance (tiles) |
|---|---|---|---|
| rst_tx | 1,139 | 1,138 | 175 |
| rst_corr | 3,293 | 3,290 | 136 |
| rst_host | 3,961 | 3,960 | 167 |
| rst_rx | 188 | 187 | not among the longest |

None was promoted to a global net, so each is routed in the fabric from one
flip-flop of its reset synchronizer to every corner of the die. nextpnr
times LSR like a data input: a test design with a LUT chain in front of an
asynchronous reset reports the path ending in `setup 0.42 ... LSR`. The
same test with the reset behind a DCCA is promoted to a global net and
routed on it (`routing clock net rst using global 1`), and a LUT input on
that net still routes.

## Fixes that followed

- Each of the four domain resets now leaves its reset synchronizer through a
  DCCA onto a global net (`rtl/top/pim_top.sv`). This uses 4 more of the 16
  global nets. nextpnr counts no delay on a global net, for the reset as
  for the clock. Both reach the flip-flops through the same kind of global
  tree, so the real delays largely cancel, but that skew is not checked.
- `flow/floorplan.py`, run by nextpnr before placement, holds the TX link
  and generators to columns 2 to 64 and the correlator, peak unit and RX
  link to columns 65 to 124. It counts the sites of each region and stops
  the run when a region is over its fill limit. The earlier attempts of run
  04 were over capacity: the correlator and peak unit need 76 multipliers
  and their region held 72. The peak unit's four multipliers are now left
  free.

The first run with the floorplan alone is run 06.
