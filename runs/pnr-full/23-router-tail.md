# Router1 tail on release 1.2: one constant-zero tree across the die

Router1 took 1,462 to 2,850 s on the release 1.2 netlist against 740 to
1,383 s on release 1.1, and seeds 2 and 4 of the release run stopped at the
3,600 s limit with 633 and 635 arcs left. The placed designs of the release
run (`runs/release/03-release-1.2-first-run.md`, commit 970809d) were read with
`flow/congestion.py`, routed again with router2 on one thread for up to
1,500 s to get its heatmaps (seeds 1, 2 and 4), and seed 2 was routed again
with router1 and `--debug-router`, its output cut down to the arc, sink,
rip-up and visited-node lines by `grep`.

## The tail in the route logs

Every seed has the slow tail. It starts when fewer than about 2,000 arcs
are left, and from then on a batch of 1,000 arcs takes 35 to 350 s, with
200 to 350 of them routed with rip-up:

| Seed | Arcs below 2,000 after | Batches after that | Time after that | Batch time, median and worst | End |
|---|---|---|---|---|---|
| 1 | 1,897 s | 4 | 148 s | 35 s, 94 s | routed, 2,046 s |
| 2 | 1,509 s | 20 | 2,074 s | 91 s, 347 s | stopped, 633 arcs left |
| 3 | 1,257 s | 5 | 846 s | 113 s, 349 s | routed, 2,103 s |
| 4 | 2,714 s | 8 | 701 s | 115 s, 193 s | stopped, 635 arcs left |

Seeds 2 and 4 differ from seeds 1 and 3 in how long the tail lasts, not in
whether it comes.

## What router1 routes in the tail

The second router1 run of seed 2 did not repeat the first one exactly (it
had 167,004 arcs left at iteration 141,000 where the release run had
166,215), but it reached the tail at the same point, after about 1,130 s:

    Info:     378000 |    64332     298941 |  216   783 |      2719|       5.19    1123.42|
    Info:     380000 |    64817     300438 |  258   724 |      1469|      28.96    1161.50|
    Info:     381000 |    65013     301195 |  196   757 |       760|      70.48    1231.98|
    Info:     382000 |    65266     301919 |  253   724 |       794|     148.96    1380.94|

It was stopped at iteration 382,786. By iteration range, from the debug
lines:

| Iterations | Arcs routed | Nodes visited | Arcs of `$PACKER_GND_NET` | Their nodes | Share | Median per GND arc | Worst GND arc |
|---|---|---|---|---|---|---|---|
| 1 to 300,000 | 288,054 | 203,976,435 | 0 | 0 | 0% | | |
| 300,001 to 370,000 | 67,518 | 55,829,335 | 19,489 | 18,810,629 | 33.7% | 209 | 303,921 |
| 370,001 to 380,000 | 9,684 | 18,894,981 | 5,267 | 15,625,287 | 82.7% | 239 | 472,671 |
| 380,001 to 382,786 | 2,715 | 77,165,134 | 1,765 | 76,746,429 | 99.5% | 313 | 1,649,363 |

The tail is the constant-zero net that the packer builds, `$PACKER_GND_NET`,
with 17,030 sinks. Its first arc is routed at iteration 319,847, because
router1 orders its queue by estimated delay times criticality and a
constant has none, so all of its arcs wait until the rest of the design is
routed. In the tail, an arc of it visits up to 1.6 million nodes, where an
ordinary arc visits a median of 13. Of the 451 wires that its arcs ripped
up after iteration 380,000, 284 are general horizontal and vertical wires
and 155 are LUT inputs, and 369 lie in generator 0's quarter:

    Routing arc 1557 on net $PACKER_GND_NET (17030 arcs total):
      sink ..... X13/Y10/JRST0_MULT18
      total number of visited nodes: 618457
        ripup wire X18/Y16/V06N0303

Of the tail's GND sinks, 421 are in columns 10 to 19 and rows 10 to 19, the
multipliers and carry chains of generator 0 around DSP row 10. Most other
arcs after iteration 380,000 are generator 0's own nets in the same tiles
(508 arcs and 205,979 nodes, its CE and pointer nets first), and
`$PACKER_VCC_NET` has 46.

## Where the constant driver sits

The packer gives the constant one LUT, `$PACKER_GND`, and the placer puts
it in the slice of the one flip-flop that takes the constant on DI, where
it shares the slice cluster. That flip-flop is the first stage of a reset
synchronizer:

| Netlist, seed | `$PACKER_GND` | Flip-flop in its slice | Sinks, median column and row |
|---|---|---|---|
| release 1.2, seed 1 | X116/Y76 | `u_peak.u_wr_reset.chain` | 44, 52 |
| release 1.2, seed 2 | X121/Y78 | `u_peak.u_wr_reset.chain` | 44, 52 |
| release 1.2, seed 3 | X124/Y73 | `u_peak.u_wr_reset.chain` | 44, 52 |
| release 1.2, seed 4 | X118/Y76 | `u_peak.u_wr_reset.chain` | 44, 52 |
| release 1.1 (bd1eae1), seed 1 | X90/Y66 | `u_host.u_phy_rx_reset.chain` | 45, 50 |

On release 1.2 the synchronizer that takes the constant is the peak unit's
FIFO write reset, which the placer puts in the lower right beside the host
port, so the driver sits 72 to 80 columns from the median of its sinks. Of
the 17,030 sinks, 15,368 are in the generators (3,842 each: carry-chain and
distributed RAM write-port inputs, and the multipliers' unused source,
reset and clock pins), 486 in the host port, 290 in the correlator and 131
in the peak unit. By quadrant of the die, 13,527 are in the left half.
Every one of the generators' arcs crosses the die from the lower right, and
every trunk wire of that tree is shared by thousands of arcs, so a rip-up
near the driver puts many of them back in the queue at once. On release 1.1
the driver was 45 columns from the median. `$PACKER_VCC_NET` has 1,317
sinks, and its driver sat at X104/Y86 to X105/Y87 on every seed.

## Congestion estimate and router2

The estimate of `flow/congestion.py` does not separate the seeds. Its 99th
percentile demand is 103.07, 102.47, 99.04 and 100.83 on seeds 1 to 4, the
band around DSP row 34 (columns 80 to 105, rows 23 to 45) has a mean of 64.0
to 65.8 on every seed, and the host port lies in the lower right on every
seed (columns 82 to 118 and rows 67 to 92 for 80% of its cells), not among
the multiplier rows. Router2 left its late overuse in the same band on all
three seeds it routed, on the nets of correlator chains 0 to 2 and the peak
unit. The host port's nets carried 16 and 29 of it on seeds 2 and 4 and
less than 10 on seed 1:

| Seed | Overused wires, router2 iteration 18 | Iteration 24 | End |
|---|---|---|---|
| 1 | 853 | 539 | stopped at 1,500 s, iteration 40, 173 overused |
| 2 | 478 | 207 | routed, 918 s (iteration 69) |
| 4 | 919 | 616 | stopped at 1,500 s, iteration 26, 536 overused |

Router2 puts seed 2, a seed on which router1 stopped, ahead of seed 1, so
the congestion of the correlator is not what makes router1's seeds differ.
Router2's route of seed 2 does not meet timing (clk_corr 83.17 MHz, clk_host
124.78 MHz), so router2 is no way around the tail.

## Cause

The constant-zero net is routed last and from one LUT that the placer puts
wherever the one flip-flop with a constant D goes. On release 1.2 that is
the peak unit's write reset at the lower right, so the 15,368 generator
sinks of the net, most of them in the densest quarter of the die, hang on a
tree that crosses the die. Router1 then spends the tail ripping up and
re-routing arcs of that tree, each visiting hundreds of thousands of nodes,
and on seeds 2 and 4 it did not converge in time. The 1,600 new flip-flops
of release 1.2 are not the cause by themselves. What changed is which reset
synchronizer took the constant, which moved the driver about 30 columns
further from its sinks.

## Fix

Two fixes were tried on the release 1.2 netlist
(`release-1.2/build/synth/pim_top.json` of the release run), with
`JSON=... OUT=build/pnr/seedN PLACE_ARGS="--threads T" bash flow/pnr.sh N`,
two placer threads for seeds 2 and 4 and one for seed 1.

The first split each constant net in `flow/floorplan.py` before placement:
one new constant LUT for every floorplan zone of the sinks (22 zones for
the zero, 19 for the one), created with nextpnr's Python bindings and held
to the zone's region, with the flip-flop's DI left on the packer's LUT. The
pre-place step ran and printed its zones (`$PACKER_GND_NET drives 17670
pins, split into 22 zones, 1 kept on $PACKER_GND`, generator quarters 4,023
to 4,024 pins each), but strict legalization of the 45,765 cells did not end
on any of the three seeds: they entered it 6 to 8 minutes after the start
and were stopped after 25 to 27 minutes in it, where the whole release
placement took 755 to 1,026 s. On small test designs, the created cells
stopped strict legalization also when they were left free, and placed on a
site before the placer started they failed its validity check (`ERROR:
post-placement validity check failed for Bel 'X20/Y71/SLICEA.K0'`), while
the same designs placed with the unchanged floorplan. The cells that the
bindings create lack something that the packer gives its own, and the split
was taken out again.

The fix kept holds the packer's constant-zero LUT and the flip-flop in its
slice to a new box `constant` (columns 40 to 47, rows 45 to 52), where the
four generator quarters meet and next to the median of the sinks (column 44,
row 52). The box counts against no quarter and no half:

    floorplan: $PACKER_GND held to constant with 1 flip-flops on its output
    floorplan: constant       TRELLIS_COMB       1 of    448 (  0.2%)
    floorplan: constant       TRELLIS_FF         1 of    448 (  0.2%)

The constant one stays free. The flip-flop in its slice is a host-port
register (`u_host.u_eth_tx.stage_source`), which would be pulled 60 columns
from its loads, and its net took only 46 arcs of the tail.

The flip-flop that moves with the constant is the first stage of the peak
unit's write reset synchronizer, so its second stage stays in the right
half and the route between the two stages grows.

`tests/flow/test_flow_checks.py` gains a planted netlist (32 generator carry
chains and two others that start from the constant, and a synchronizer
stage that takes it on DI). Its check-only run must print the held driver
and the box's fill, which the floorplan before this change does not, and a
second test checks that the box touches every generator quarter and counts
against none. `python3 -m pytest -q tests/flow` passes, 115 tests.

## Trial

Seeds 2, 4 and 1 of the release 1.2 netlist were placed and routed with the
held constant-zero LUT by `flow/pnr.sh` at its usual limits (4,500 s of
placement, 5,400 s of routing), without any allow-fail or
allow-unconstrained option, and read with `flow/seeds_report.py
build/pnr/seed1 build/pnr/seed2 build/pnr/seed4`. The driver landed at
X47/Y52 (seed 2) and X47/Y51 (seed 4). Every seed routed, met every clock
by 17.8% or more and met hold after 300 ps of skew, and `flow/sdf_timing.py`
passed on every crossing bound:

| Seed | Place s | Route s | sclk_tx | sclk_rx | clk_host | clk_corr | rgmii_rxc | Worst hold |
|---|---|---|---|---|---|---|---|---|
| 1, release | 973 | 2,079 | 186.22 | 158.53 | 136.84 | 115.15 | 165.23 | 59 ps |
| 1, held driver | 1,062 | 1,541 | 176.24 (+43.4%) | 165.13 (+34.4%) | 149.39 (+19.5%) | 107.02 (+18.9%) | 178.51 | 17 ps |
| 2, release | 910 | stopped at 3,600 | | | | | | |
| 2, held driver | 764 | 1,308 | 191.90 (+56.2%) | 171.09 (+39.2%) | 147.25 (+17.8%) | 106.46 (+18.3%) | 167.20 | 59 ps |
| 4, release | 755 | stopped at 3,600 | | | | | | |
| 4, held driver | 853 | 1,974 | 177.34 (+44.3%) | 172.18 (+40.1%) | 148.08 (+18.5%) | 114.63 (+27.4%) | 197.04 | 59 ps |

Route seconds are those of the routing stage of `flow/pnr.sh`. The seed 1
placement used one thread and seeds 2 and 4 two, where the release used
nextpnr's default. The tail in router1's log, as in the first table:

| Seed | Arcs below 2,000 after | Batches after that | Time after that | Batch time, median and worst | Router1 |
|---|---|---|---|---|---|
| 1 | 1,344 s | 4 | 165 s | 41 s, 72 s | 1,510 s |
| 2 | 933 s | 6 | 341 s | 89 s, 99 s | 1,273 s |
| 4 | 1,348 s | 6 | 597 s | 58 s, 360 s | 1,946 s |

The tail is shorter on every seed, but it is still there: batches of 30 to
360 s come once fewer than 2,000 arcs are left, because the constant is
still one net of 17,030 sinks routed last, now from the middle of the
generators rather than from the far side of the die. Seed 4 spent 597 s in
it.

The route from the first stage of the peak unit's write reset synchronizer
to its second stage grew from 0.39 ns (release seeds 1 and 3) to 1.66, 1.92
and 2.29 ns (seeds 2, 1 and 4 of the trial), because the second stage stays
with the peak unit. It is a `clk_corr` path of 11.1 ns, so about 8.8 ns is
left for the first stage to settle.

## Not checked

- Seed 3 was not placed or routed with the held driver, so
  `flow/seeds_report.py` ends with `margin bar: FAIL (3 seeds given, 4
  needed)`. Every seed was routed once, and a second route of one placement
  can differ by 1 to 3%.
- Hold and the crossing bounds were read from `flow/sdf_timing.py` only.
  No bitstream was packed, and no netlist simulation ran on the trial
  images.
- The split constant drivers were not tried with nextpnr's own packer
  making the cells (before packing), which might avoid the legalization
  stall.
- Only seed 2 was routed with router1's debug lines, and only to iteration
  382,786. Seeds 1, 3 and 4 are judged from their route logs.
- The release 1.1 placements other than bd1eae1 seed 1 were not kept, so
  the driver's place on the other release 1.1 seeds is not known.
- The router2 runs were one each and stopped at 1,500 s on seeds 1 and 4.
