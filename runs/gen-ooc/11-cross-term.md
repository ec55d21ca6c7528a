# Cross term

The generators with the cross term (`basis_select[7:0]`, 13 multipliers a
branch, neighbour paths between the branches) were placed and routed out of
context with `ROUTER=router2 OUT=build/ooc/cross-X flow/ooc/gen.sh
basis_generators SEED static`, seeds 1 to 3 side by side on one thread each,
one synthesis per netlist. The netlist letters are those of run 01 in
`runs/cross_term/`, which gives their cell counts. Every version kept the
latency of `im_products` (13 cycles), so the generator latency and the
settings guard rule are unchanged, and every version gave the same outputs
in simulation.

Netlist a merged the neighbour paths in synthesis (run 01 in
`runs/cross_term/`). Its placement was stopped, and b was not placed.

## Attempt A: netlist c

No seed met 164 MHz, and each seed ended at a different new path.

Seed 1 (162.63 MHz) ended at `p18`. The rounded power fed `p18` and both
operands of the third multiplier, which takes `mi` and `mq` in cross mode,
and the saturation comparator behind the rounding adder drove 51 LUTs:

    clk-to-q 0.40  0.40  branch[2] u_products power_sum .Q
    routing  1.03  1.42  power_sum[16] (52,57) -> (52,56)
    routing  2.68  5.85  p18_next (55,56) -> (52,55)
    setup    0.00  6.15  u_products p18
    1.83 ns logic, 4.32 ns routing

Seed 2 (161.71 MHz) ended at the write of the second delay buffer, which
took the partner's sample through a multiplexer straight from the first
buffer's asynchronous read:

    clk-to-q 0.40  0.40  branch[3] u_products mixed_pointer .Q
    routing  3.00  3.39  mixed_pointer[0] (26,44) -> (58,44)
    routing  0.61  4.18  i_line (58,44) -> (59,44)
    routing  1.75  6.12  partner_i (59,44) -> (38,44)
    setup    0.00  6.18  u_products mixed_delay[1] RAM write
    0.75 ns logic, 5.43 ns routing

Seed 3 (159.90 MHz) ended at the mixer's barrel shifter, from its shift copy
through three LUTs spread over 21 columns (2.92 ns for the first route, 5.14
ns routing in all). The mixer was not changed, and this path was the worst
of run 10 on seed 1 at 188.25 MHz.

## Attempt B: netlist e

`p18` saturates only at `mi = mq = -32,768`. That case is now decided from
the mixed sample and carried beside the squares, one copy for `p18` and one
for the third multiplier's operands, so the rounding adder reaches each
register through one LUT. `q18` cannot exceed 131,070 and lost its
saturation. A middle register now sits between the two delay buffers and
takes the multiplexer, and the second buffer is three deep so that the IM5
delay stays 9 cycles.

Seeds 1 and 3 met 164 MHz (172.65 and 170.56 MHz). Seed 2 reached
150.11 MHz. Its path ran from the second buffer's pointer through the
asynchronous read to the A input of the new multiplier `u_cross_i`, because
that read now fed two multipliers that placement put 25 columns from the
buffer, and seed 3's worst path was the same read into `u_im5_i`:

    seed 2
    clk-to-q 0.40  0.40  branch[3] u_products middle_pointer .Q
    routing  3.41  3.81  middle_pointer[1] (66,57) -> (43,57)
    routing  2.63  6.62  i_line (43,57) -> (18,58)
    setup    0.04  6.66  u_cross_i MULT18X18D A4
    0.62 ns logic, 6.05 ns routing

A netlist d with only the first change was placed on three seeds but
stopped before routing when e was ready, so it has no figures here.

## Attempt C: netlist f

The second buffer is now two deep and its read goes into a tail register,
whose I and Q halves each drive two multipliers, so the pointer, the read
and the route to a distant multiplier no longer share a cycle.

Seeds 2 and 3 met 164 MHz (182.75 and 191.75 MHz). Seed 2 ended at a leaf
adder of a first decimator and seed 3 at the mixer's shifter, both paths of
release 1.0. Seed 1 reached 159.13 MHz. Its path ran from the mixer's sum
to the saturation comparator, with the first route 3.57 ns long, because
the sum register also drives the barrel shifter and placement put the two
loads apart:

    seed 1
    clk-to-q 0.40  0.40  branch[0] u_mixer sum_i .Q
    routing  3.57  3.97  sum_i[26] (47,32) -> (55,33)
    logic    0.35  4.32  high_i comparator
    routing  1.09  5.99  (56,33) -> (57,30)
    setup    0.00  6.28  u_mixer high_i
    1.50 ns logic, 4.78 ns routing

## Attempt D: netlist g

The mixer keeps a second copy of each sum, marked keep, for the limit
comparators, so that one copy can sit beside the shifter and one beside the
comparators.

Seeds 2 and 3 met 164 MHz (186.08 and 174.06 MHz), both ending at the
mixer's shifter. Seed 1 reached 143.70 MHz. Its path is one of release
1.0, from a tap register of a second decimator to a leaf adder of its tree,
placed 32 columns apart, and it has no part in the cross term or in the
mixer change:

    seed 1
    clk-to-q 0.40  0.40  branch[3] u_second taps .Q
    routing  5.17  5.57  taps[85] (84,90) -> (116,90)
    setup    0.00  6.96  u_second u_sum tree[1] node[14]
    1.47 ns logic, 5.49 ns routing

The same kind of path was the worst of run 10 on seed 3 (3.73 ns of
routing) and of attempt B on seed 1 (4.32 ns). It was not fixed in this
run, so seed 1 misses the 164 MHz goal.

## Figures

`ROUTER=router2 OUT=build/ooc/cross-X flow/ooc/gen.sh basis_generators SEED
static`. LUT4 counts a CCU2C as two (Yosys `stat`), the other cells are
those that nextpnr reports.

| Figure | Run 10 D, seeds 1, 2, 3 | A (c), seeds 1, 2, 3 | B (e), seeds 1, 2, 3 | C (f), seeds 1, 2, 3 | D (g), seeds 1, 2, 3 |
|---|---|---|---|---|---|
| LUT4 | 20,520 | 22,062 | 22,056 | 22,045 | 22,052 |
| FF | 28,561 | 30,657 | 30,797 | 30,921 | 31,297 |
| TRELLIS_COMB (nextpnr) | | 33,948 | 33,942 | 33,931 | 33,938 |
| TRELLIS_DPR16X4, MULT18X18D, EBR | 1,460, 44, 1 | 1,460, 52, 1 | 1,460, 52, 1 | 1,460, 52, 1 | 1,460, 52, 1 |
| fmax, placed estimate (MHz) | 202.80, 204.67, 196.27 | 181.13, 156.32, 159.77 | 196.04, 144.07, 194.44 | 189.36, 199.60, 195.81 | 206.06, 191.61, 194.14 |
| fmax, routed (MHz) | 188.25, 180.51, 178.51 | 162.63, 161.71, 159.90 | 172.65, 150.11, 170.56 | 159.13, 182.75, 191.75 | 143.70, 186.08, 174.06 |

Per generator, for the floorplan, netlist g holds about 1,295 LUT4 and
2,101 CCU2C (5,495 to 5,499 LUT4 with a CCU2C counted as two), 7,685 to
7,696 FF, 365 TRELLIS_DPR16X4 and 13 MULT18X18D, and each branch sends
128 FF of neighbour stages that sit outside its generator block. The NCO
and the shared control add 67 LUT4, 34 FF and the EBR.

## What failed or went unchecked

Attempts A, B and C each missed 164 MHz on at least one seed, and each
worst path was fixed in the next attempt. `tests/unit/gen/run.sh`, which
runs the generators with `basis_select` 0, gave 31 passed, 0 failed in
three runs, the first before attempt A and the last on the RTL of attempt
D. On every version cross mode was also compared in simulation with a
reference built from the interface table, outside the committed tests.

The neighbour stages are timed here only out of context, where placement
is free and the generators are packed together. The routes between the
quarters of the full-image floorplan, for which the stage count was chosen,
were not placed. The full image with the cross term was not synthesized or
placed, and router1 and the heap placer were not run on these netlists.
The sinks later than the clock period were not counted, as run 10 did.
