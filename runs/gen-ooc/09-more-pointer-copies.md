# More copies of the history pointer and of the line select

The RTL of run 08 with one change in the second decimator. The history
segments are now cut into 16 groups of two segments instead of 8 groups of
four, and each group has its own copies of the shift enables and of the two
write pointers. The line select has 8 copies instead of 4, one per two taps.
A copy of a pointer bit now addresses 10 TRELLIS_DPR16X4 instead of 20. This
costs 208 FF and 132 LUT4 over the four branches. Every output word is
unchanged (`tests/unit/gen/run.sh`, 21 passed, 0 failed).

    ROUTER=router2 flow/ooc/gen.sh basis_generators 1 static
    ROUTER=router2 flow/ooc/gen.sh basis_generators 2 static

The two seeds ran side by side on one thread each.

## Figures

| Figure | Run 08, seed 1 | Run 08, seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C counted as two) | 20,394 | 20,394 | 20,526 | 20,526 |
| TRELLIS_DPR16X4 | 1,460 | 1,460 | 1,460 | 1,460 |
| FF | 25,401 | 25,401 | 25,609 | 25,609 |
| MULT18X18D | 44 | 44 | 44 | 44 |
| EBR | 1 | 1 | 1 | 1 |
| fmax `clk`, placed estimate | 178.67 MHz | 183.89 MHz | 193.87 MHz | 159.77 MHz (FAIL) |
| fmax `clk`, routed (router2) | 158.15 MHz (FAIL) | 159.74 MHz (FAIL) | 162.28 MHz (FAIL) | 150.88 MHz (FAIL) |
| Sinks later than 6.098 ns | 11 | 2 | 4 | 38 |

Against run 07 the FF count is up by 264 (1.0%) and the LUT4 count is down
by 49.

## Worst paths

Seed 1:

    Info: clk-to-q 0.40 0.40 Source branch[3].u_generator.u_second.group[5].address5_TRELLIS_FF_Q.Q
    Info: routing 1.23 1.62 Net branch[3].u_generator.u_second.pointer5[21] (90,52) -> (90,54)
    Info: logic 0.18 1.80 Source branch[3].u_generator.u_second.segment[10].memory5.0.3$DPRAM_COMB3.F
    Info: routing 2.55 4.35 Net branch[3].u_generator.u_second.newest5[87] (90,54) -> (93,52)
    Info: routing 0.89 5.95 Net branch[3].u_generator.u_second.step_LUT4_D_Z_..._S1[1] (93,52) -> (88,52)
    Info: setup 0.00 6.16 Source branch[3].u_generator.u_second.taps_TRELLIS_FF_Q_148.DI
    Info: 1.46 ns logic, 4.70 ns routing

Seed 2:

    Info: clk-to-q 0.58 0.58 Source branch[3].u_generator.u_mixer.u_ic.u_mult.P10
    Info: routing 4.63 5.21 Net branch[3].u_generator.u_mixer.ic[10] (27,58) -> (57,59)
    Info: logic 0.33 6.51 Source branch[3].u_generator.u_mixer.qs_CCU2C_B1_S1_CCU2C_S1_16$CCU2_COMB0.F
    Info: setup 0.00 6.63 Source branch[3].u_generator.u_mixer.sum_i_TRELLIS_FF_Q_34.DI
    Info: 1.88 ns logic, 4.75 ns routing

On seed 1 the pointer nets now take 1.2 ns where they took 1.8 to 2.3 ns,
and seed 1 comes within 1% of 164 MHz. Its four late sinks are still tap
registers of the second decimator, now limited by the route from a RAM
segment's read output to the pair adder (2.55 ns for three columns).

Seed 2 placed worse than any earlier run (its placed estimate already fails
at 159.77 MHz). The placer put one product multiplier of branch 3's mixer
30 columns from the adder that subtracts the products, and that single DSP
output route (4.63 ns) is the worst path. Its 38 late sinks are 26 in that
mixer, 6 at a leaf adder of branch 0's interpolator, 4 at the IM3 rounding
of branch 0's `im_products` behind its multipliers, and 2 tap registers of
the second decimator. The change of this run does not touch those units, so
the spread between the seeds comes from the placer, not from the change.
Nothing after the DSP output register absorbs a long route to the fabric.

## What failed or went unchecked

Both seeds miss 164 MHz. No third seed and no router1 run were made on this
netlist. The heap placer was not run.

## What changes next

Two causes are left. The pair adders of the second decimator add an
asynchronous RAM read, a route and a carry chain into the tap register,
which could be split by forming the line select ahead of the adder or by a
register after the RAM read, with the latency taken out of the rounding
stages to keep the output timing. The mixer's products cross from the DSP
rows to the fabric with no register in between. A fabric register after
each product would cost 144 FF per branch unless the rounding and shift
stages are merged to keep the latency. Neither was tried.
