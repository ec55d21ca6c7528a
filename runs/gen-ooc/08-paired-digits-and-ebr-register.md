# Paired digits in the second decimator, and the NCO's EBR output register

The RTL of run 07 with two changes.

The second decimator's tree (`csd_sum` with `PAIR_DIGITS`) no longer sorts
its canonical signed digit terms by weight alone. Neighbouring digits of one
tap are first paired in one leaf adder, and the pairs are then sorted by
weight. A tap register now drives half as many leaf adders as before, and
each of them reads that tap and nothing else, so the placer can keep them
next to the register. A node takes its weight and sign from its lightest
term, so a pair can sit on either side of its neighbour. The interpolator and
the first decimator keep the plain weight order, which is cheaper for them
(58 and 68 FF more per branch with pairs, from Yosys on each module alone).

The NCO instantiates its EBR (DP16KD) with the output register on both
ports. Yosys maps a registered read only to the EBR's address register, so
the table's 4.26 ns clock-to-output time used to stand in front of the first
fabric register. The output register takes the place of that fabric
register, so the NCO's latency stays at three cycles and 36 FF go away. A
new unit test runs the synthesized NCO against the model's table, with the
EBR replaced by a read model of its INITVAL layout.

Every output word is unchanged (`tests/unit/gen/run.sh`, 21 passed, 0
failed, with the two new NCO netlist tests).

    ROUTER=router2 flow/ooc/gen.sh basis_generators 1 static
    ROUTER=router2 flow/ooc/gen.sh basis_generators 2 static

The two seeds ran side by side on one thread each.

## Figures

| Figure | Run 07, seed 1 | Run 07, seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C counted as two) | 20,575 | 20,575 | 20,394 | 20,394 |
| TRELLIS_DPR16X4 | 1,460 | 1,460 | 1,460 | 1,460 |
| FF | 25,345 | 25,345 | 25,401 | 25,401 |
| MULT18X18D | 44 | 44 | 44 | 44 |
| EBR | 1 | 1 | 1 | 1 |
| fmax `clk`, placed estimate | 173.88 MHz | 180.93 MHz | 178.67 MHz | 183.89 MHz |
| fmax `clk`, routed (router2) | 150.78 MHz (FAIL) | 153.92 MHz (FAIL) | 158.15 MHz (FAIL) | 159.74 MHz (FAIL) |
| Sinks later than 6.098 ns | not recorded | not recorded | 11 | 2 |

The last row counts the sinks in the detailed net timing of the report
(`--detailed-timing-report`, now on in `flow/ooc/gen.sh`) whose arrival
is later than the 164 MHz period. All of them are tap registers of the
second decimator.

## Worst paths

Seed 1:

    Info: clk-to-q 0.40 0.40 Source branch[0].u_generator.u_second.group[5].address3_TRELLIS_FF_Q.Q
    Info: routing 2.30 2.70 Net branch[0].u_generator.u_second.pointer3[5] (102,6) -> (103,3)
    Info: logic 0.18 2.88 Source branch[0].u_generator.u_second.segment[22].memory3.0.0$DPRAM_COMB0.F
    Info: routing 1.26 4.13 Net branch[0].u_generator.u_second.oldest3[108] (103,3) -> (104,6)
    Info: routing 0.76 6.03 Net branch[0].u_generator.u_second.taps_TRELLIS_FF_Q_11_DI_LUT4_Z_D_...
    Info: 1.89 ns logic, 4.44 ns routing

Seed 2:

    Info: clk-to-q 0.40 0.40 Source branch[3].u_generator.u_second.group[1].address5_TRELLIS_FF_Q.Q
    Info: routing 1.77 2.16 Net branch[3].u_generator.u_second.pointer5[13] (105,52) -> (106,51)
    Info: logic 0.18 2.34 Source branch[3].u_generator.u_second.segment[6].memory5.0.0$DPRAM_COMB1.F
    Info: routing 1.43 3.78 Net branch[3].u_generator.u_second.newest5[145] (106,51) -> (107,51)
    Info: routing 1.11 5.96 Net branch[3].u_generator.u_second.taps_TRELLIS_FF_Q_19_DI_LUT4_Z_D_...
    Info: 1.83 ns logic, 4.43 ns routing

No path from a tap register into the tree is among the late sinks any more,
and the NCO is off the list. Both seeds still fail, now on the path into the
tap registers: a copy of the history write pointer addresses the RAM
segments of its group, the asynchronous read feeds the pair adder, and the
line select picks IM3 or IM5 after it. The pointer nets take 1.8 to 2.3 ns
for a hop of one to three tiles. Each copy of a pointer bit drives the read
and write addresses of four segments (20 TRELLIS_DPR16X4), and router2
reaches the late sink only at the end of that tree.

## What changes next

Twice as many copies of the write pointer and the shift enable (16 groups
of two segments) and of the line select (8), for 52 FF per branch. Run 09
tries this.
