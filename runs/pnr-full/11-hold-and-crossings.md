# Hold and crossing delays of run 10

nextpnr 0.11 gives no hold figure for the ECP5, so the routed designs of run
10 (RTL of 81a8c2e, seeds 1 and 3) were loaded again with `--no-pack
--no-place`, which found every net routed and changed nothing, and written
out with `--sdf`. `flow/sdf_timing.py` rebuilt the timing graph from each SDF
(105,607 cells, 336,039 net arcs, 289,787 cell arcs, 118,275 timing checks)
and found the earliest and latest arrival at every check from every
launching clock.

As a check of the graph itself, the setup figure that it gives for every
clock equals the figure in nextpnr's routing log to 0.01%:

| Clock | Seed 1, log | Seed 1, SDF graph | Seed 3, log | Seed 3, SDF graph |
|---|---|---|---|---|
| sclk_tx | 121.07 | 121.07 | 125.79 | 125.79 |
| sclk_rx | 133.26 | 133.26 | 138.01 | 138.01 |
| clk_host | 132.22 | 132.22 | 132.94 | 132.94 |
| clk_corr | 110.38 | 110.38 | 100.96 | 100.96 |
| rgmii_rxc | 165.56 | 165.56 | 169.75 | 169.75 |
| clk25 | 436.87 | 436.87 | 416.32 | 416.32 |

## Hold

Hold uses the minimum of every delay triple and the maximum of every hold
time. The SDF gives every global clock net zero delay, so an allowance for
clock tree skew is subtracted from every hold slack: 300 ps, assumed for the
primary clock skew within the device and not found in the tools' database.
With it, hold is met on both seeds:

| Clock | Checks | Below 0 | Below 100 ps | Worst slack, seed 1 | Worst slack, seed 3 |
|---|---|---|---|---|---|
| sclk_tx | 60,182 | 0 | 1,498 (seed 1) | 59 ps | 17 ps |
| sclk_rx | 2,514 | 0 | 160 | 59 ps | 59 ps |
| clk_host | 12,349 | 0 | 63 | 59 ps | 59 ps |
| clk_corr | 28,557 | 0 | 303 | 59 ps | 59 ps |
| rgmii_rxc | 253 | 0 | 0 | 102 ps | 59 ps |
| clk25 | 17 | 0 | 0 | 169 ps | 169 ps |

The 59 ps paths are flip-flop to flip-flop with one short wire: 329 ps of
clock-to-output and about 261 ps of wire against a 231 ps hold time, less
the 300 ps allowance. The 17 ps path of seed 3 runs from the NCO phase
register to the address of the sine table EBR, whose hold time is 154 ps.
Hold is therefore structural on this device and router. A skew above about
360 ps would fail every short register-to-register path, which only a clock
tree delay per flip-flop, not a flat allowance, can settle. 13,941 checks
have no launching path (constant inputs).

## Crossings

Every path between two clocks (661 pins in 16 clock pairs) was bounded by
the shorter of its two periods, which is at or below every bound of the
Card Specification, section "Clock crossings". The longest were 4,511 ps
(power-on reset into the clk_host reset synchronizer) and 4,308 ps (the
clk_corr reply of the register bridge into clk_host), both against 8,000 ps.
No crossing exceeded its bound. The samples that cross through the
dual-clock EBR have no path in the SDF, because the EBR has no arc from its
write port to its read port; their rule is the completion handshake.

## What it showed about sclk_tx

The 20 longest sclk_tx paths of seed 1 are of two kinds: the normalization
shift held in the settings crossing to the mixer rounding of generator 0
(8,260 ps), and the basis valid flag of generator 0's second decimator to
the control of the TX capture engine (8,131 ps, 7 ps inside the period).
On seed 3 the same flag leads the list at 7,950 ps. The fix that followed:

- Each generator branch registers its own normalization shift
  (`shift_near` in `basis_generators`), so the route from the crossing ends
  at a flip-flop in the generator's quarter.
- The TX capture engine registers the basis stream, the link flags and the
  settings update flag once on entry, all with the same clock of delay.

A new shift now acts one clock after the update flag reaches the engine,
within the 48-sample guard ahead of every window. The configuration race of
the top-level testbench was extended to write the shift during traffic.

## Not checked

The skew allowance is an assumption; nextpnr has no clock tree delays for
the ECP5. The pins of the DDR inputs and outputs are outside the SDF graph
and rest on the I/O budgets of the Card Specification. Whether every
crossing ends in a synchronizer or a held-data register is not checked by
this script.
