# Current RTL on the quarters floorplan

The netlist of commit 81a8c2e (one kept NCO copy per generator, RX capture
inputs registered twice) was synthesized (`make synth`: 16,994 LUT4, 12,322
CCU2C, 1,592 TRELLIS_DPR16X4, 47,990 FF, 143 DP16KD, 120 MULT18X18D) and
placed by `make pnr-seeds SEEDS="1 2"` with the floorplan of commit ac2eedc,
then seed 3 by `flow/pnr.sh 3`. The placements were routed with router2 as
the flow then did, and again with router1 from the same placed design (the
router setting of the placed design changed by hand).

## Placement

| Seed | sclk_tx | sclk_rx | clk_host | clk_corr | SA refinement |
|---|---|---|---|---|---|
| 1 | 95.56 | 125.83 | 132.01 | 83.70 | 1,648 s |
| 2 | stalled in strict legalization for 20 minutes, stopped | | | | |
| 3 | 107.75 | 142.45 | 124.27 | 83.23 | |

Placed estimates in MHz. Seed 2 stalled although the distributed RAMs were
free (run 08), so the legalizer stall is not only a matter of RAM regions.

## Routing

Router2 on seed 1 stood at 2,954 overused wires at iteration 15 and was
stopped. Router1 routed seed 1 to completion in 2,173 s:

| Clock | Target | Routed fmax | Run 09 (RTL of 315bb57) | Result |
|---|---|---|---|---|
| sclk_tx | 122.88 | 121.07 | 135.12 | missed |
| sclk_rx | 122.88 | 133.26 | 119.45 | met |
| clk_host | 125 | 132.22 | 137.84 | met |
| clk_corr | 90 | 110.38 | 111.77 | met |
| rgmii_rxc | 125 | 165.56 | 157.53 | met |
| clk25 | 25 | 436.87 | 398.41 | met |

MHz, setup only, no hold analysis from nextpnr. `flow/route_clocks.py
--compare`: 6 clocks compared, 0 differ. Use: 55,661 of 83,640 logic cells,
47,990 flip-flops, 3,184 LUTs as distributed RAM, 143 of 208 EBR, 120 of 156
multipliers, 2 of 4 PLLs, 11 of 56 DCCA, 44 of 365 I/O, 26 IOLOGIC and 11
SIOLOGIC.

## Worst paths

| Clock | Delay | Routing | From | To |
|---|---|---|---|---|
| sclk_tx | 8.26 ns | 4.97 ns | TX settings crossing output `dst_take` register (62,48) | generator 0 mixer rounding register (28,8), through a 3.42 ns route and a 22-cell carry chain |
| clk_corr | 9.06 ns | 7.41 ns | capture control's discard decision (75,92) | the correlator's bank-ready register (89,32) |
| sclk_rx | 7.50 ns | 5.11 ns | RX capture engine lock register (83,59) | RX capture engine index register (84,63) |
| clk_host | 7.56 ns | 5.55 ns | framer group index (101,44) | framer header byte (105,44) |

The second RX register stage moved the RX capture engine's worst path into
the engine itself, 7.50 ns, and sclk_rx is now met. sclk_tx misses by 1.5%:
the settings held in the sclk_tx crossing (the normalization shift) sit at
the boundary of the halves and reach the mixer rounding of every generator
quarter. A copy of the settings per generator, or the crossing's output
register placed with the generators, is the next fix; it changes when a
setting reaches the generators relative to the capture engine, so it needs
the configuration-race tests first.

## Seed 3: every clock met

Router1 routed the placement of seed 3 in 1,245 s (SA refinement 1,155 s),
and nextpnr finished with status 0, without any allow-fail option:

| Clock | Target | Routed fmax | Worst path |
|---|---|---|---|
| sclk_tx | 122.88 | 125.79 | 7.95 ns, TX settings crossing (33,30) to (61,72) |
| sclk_rx | 122.88 | 138.01 | 7.25 ns, inside the RX capture engine |
| clk_host | 125 | 132.94 | 7.52 ns, framer stage source (90,59) to lane select (89,27) |
| clk_corr | 90 | 100.96 | 9.91 ns, peak unit threshold mask to compare |
| rgmii_rxc | 125 | 169.75 | 5.89 ns, RGMII receive damage flag |
| clk25 | 25 | 416.32 | |

`flow/route_clocks.py --compare`: 6 clocks compared, 0 differ. The
bitstream packs (`ecppack --compress`, 1,529,826 bytes, not kept). The
margins are thin: sclk_tx has 2.4%, and on seed 1 the same netlist misses
it. Hold is not analysed.

## Not done

Seed 2 did not place. The release rule asks for the committed seed and one
of three others with every clock met, hold included; seed 3 meets setup
alone, and seed 1 misses sclk_tx.

A placement picture of seed 3 was kept beside this record until run 15,
whose picture replaced it, since only the current placement is kept.
