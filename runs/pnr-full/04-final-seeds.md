# Image of commit 54fdebc on five seeds: placed, not routed

The netlist of commit 54fdebc (`make synth`) was placed with the static
placer on seeds 1 to 5 side by side and routed with router2 (seeds 1, 2, 5)
or router1 (seeds 3, 4). No route finished in the time available. Seeds 2
and 4 were stopped early to free cores, seed 5 was stopped as its routing
began, and seeds 1 and 3 were stopped when the work was handed over.

## Figures

Synthesis: 16,963 LUT4, 12,407 CCU2C, 1,592 TRELLIS_DPR16X4, 47,322 FF,
143 DP16KD, 120 MULT18X18D, 2 EHXPLLL, 44 ports. SA refinement took 764 to
1,201 s per seed.

| Seed | Router | sclk_tx | sclk_rx | clk_corr | clk_host | rgmii_rxc | Routing when stopped |
|---|---|---|---|---|---|---|---|
| 1 | router2 | 73.08 | 66.84 | 89.61 | 83.14 | 203.79 | overuse 71,446 at iteration 1, lowest 4,325 at 15, 5,362 at 21 |
| 2 | router2 | 70.53 | 73.61 | 98.36 | 73.53 | 178.92 | stopped at iteration 2 |
| 3 | router1 | 73.45 | 93.68 | 97.16 | 96.96 | 192.68 | 141,342 of 223,000 arcs left after 2,010 s, 52 s per 1,000 arcs and rising |
| 4 | router1 | 70.53 | 79.38 | 97.97 | 86.55 | 218.82 | stalled near 252,000 arcs left |
| 5 | router2 | 68.43 | 110.27 | 84.89 | 82.29 | 203.79 | stopped before its first iteration |
| Target | | 122.88 | 122.88 | 90 | 125 | 125 | |

All clock figures are nextpnr's estimates after placement, in MHz; none
comes from a routed design. Hold is not reported before routing.

A picture of the placement of seed 1, with each tile shaded by the number of
cells that the static placer put in it (`flow/place_picture.sh`), filled the
whole die at nearly even density. It was replaced by the picture of run 07,
since only the current placement is kept.

## Cause

Every unit is spread over the whole die, so each clock domain's paths cross
it: the placed estimates of the link clocks sit near 70 MHz on every seed,
while each unit alone closes above its goal out of context. The even spread
also gives router2 no free channels, and its overuse stops falling near
4,300 wires. The plan puts the generators and the basis-buffer writes on the
left beside the TX link, the RX buffer writes on the right, and the
correlator lanes along the DSP rows in the middle; nothing in the flow asks
the placer for that yet.

## Next

Constrain each unit to its region with a nextpnr pre-place script, route
with router2 again, and read the critical paths of the routed image before
any other change.

## First floorplan attempt

One run of the same netlist on seed 1 held the generators and the TX link
to columns 1 to 44, the correlator and the peak unit to columns 38 to 100,
the RX link to columns 96 to 125 and the host port to rows 1 to 24, with a
nextpnr pre-place script that was not kept. The static placer could not
spread the constrained cells: after about 1,000 iterations the overlap was
still 39.7% of the logic cells and the wire length estimate 3.7 million
against about 0.6 million unconstrained, and the run was stopped before
legalization. The regions must be sized from each unit's cell counts, in
particular the distributed RAM of the generators, before the next attempt.

A second attempt sized the regions from the synthesized cell counts (the
generators hold 26,400 LUT4 equivalents and 25,379 flip-flops, the
correlator and peak unit 13,872 and 13,861, the host port 4,679 and 3,709):
generators and TX link in columns 1 to 66, correlator and peak unit in 56 to
112, RX link in 100 to 125, host port in rows 1 to 30 of columns 30 to 100,
capture free. The spreading phase ended with 32.5% overlap of the logic
cells, and strict legalization of 359 cells had not finished after 15
minutes, when the run was stopped. Neither attempt gave placed timing
estimates. The script is not kept in the flow until a floorplan legalizes.
