# ECP5 Primitive Simulation Models

These are behavioural models of the ECP5 primitives that the card instantiates, written from the primitives' documented behaviour for Verilator (`--binary --timing`) and Icarus (`-g2012`). Each file holds one module with the primitive's own name, so `verilator -y sim/ecp5` finds them. Pads feed the primitives directly, so no input buffer model is needed.

The models carry no `timescale` directive. EHXPLLL derives its delays from the measured CLKI period, so it works in whatever time unit the testbench sets, and the IDDRX2F reset skew is written in picoseconds. Give Verilator `--timescale 1ns/1ps` when some sources have no `timescale`, and list a testbench with a `timescale` first for Icarus.

## Edge relations

| Model | Behaviour |
|---|---|
| ECLKSYNCB | STOP is taken through two falling-edge stages of ECLKI and gates ECLKO only while ECLKI is low, so no runt pulse is produced. ECLKI keeps being sampled while stopped. |
| CLKDIVF | DIV "2.0" only. RST clears the divider asynchronously and holds CDIVX low. The first ECLK rising edge with RST low raises CDIVX. A rising edge of ALIGNWD holds CDIVX for one extra CLKI period. |
| IDDRX2F | D is sampled on both ECLK edges. With ECLK rising edges e0, e1, ... counted from RST release, the bits of e2m, its falling edge, e2m+1 and its falling edge appear on Q0, Q1, Q2, Q3 from the SCLK rising edge at e2m+2. Q0 is the earliest bit, and the first bit of a group is presented one SCLK period after it was sampled. |
| IDDRX1F | On each SCLK rising edge, Q0 takes D from the previous rising edge and Q1 takes D from the falling edge between them. |
| ODDRX1F | D0 and D1 are sampled on an SCLK rising edge. Q carries D0 in the following high phase and D1 in the low phase after it. Q is one register that each SCLK edge loads from D0 or the held D1, so an unknown input bit stays on Q for its own half period only. |
| EHXPLLL | The FEEDBK_PATH output is aligned to CLKI and runs at CLKI x CLKFB_DIV / CLKI_DIV. Each output is the VCO divided by its own divider, with a phase of CPHASE - (DIV - 1) + FPHASE / 8 VCO periods against the feedback output. LOCK rises after 32 stable CLKI periods (parameter LOCK_CYCLES) and drops when CLKI stops for four periods or RST or STDBY is high. |
| DCCA | CE is taken on a falling edge of CLKI and gates CLKO while CLKI is low. |
| DP16KD | Both ports have one width: 1, 2, 9 or 18 bits as a true dual port, or 36 bits as a pseudo dual port in which port A writes {DIB, DIA} and port B reads {DOB, DOA}. The word address is AD[13:0], AD[13:1], AD[13:3], AD[13:4] or AD[13:5] by width, and AD[1:0] (18 bits) or ADA[3:0] (36 bits) enable the 9-bit bytes of a write. On a rising clock edge with CE high and CS equal to CSDECODE a port writes while WE is high and reads otherwise. During a write the output latch holds in NORMAL mode, takes the word as written in WRITETHROUGH mode and takes the old word in READBEFOREWRITE mode. OUTREG adds a register clocked while OCE is high. INITVAL row r holds the 18-bit words 16r to 16r + 15, 20 bits apart. |
| MULT18X18D | P is the product of A and B, each signed while its SIGNED pin is high. The A and B input registers and the output register are either left out or clocked by CLK0 with CE0. |

The IDDRX2F and CLKDIVF models start on the first ECLK edge after their own RST release. The plusarg `+IDDRX2F_RESET_SKEW_PS=<ps>` delays the RST release of each IDDRX2F by its own random amount up to that value, to stand for the routing skew of the reset net, and is 0 unless given. A gearbox whose RST is released while ECLK runs can therefore start one ECLK period off the divider and group its bits two bit times away from the other lanes, which is the hazard that the gearing start-up (stop ECLKSYNCB, reset, release, then start) avoids.

## Limits

EHXPLLL ignores CLKFB, the dynamic phase ports and the trim settings, and takes the feedback path as wired to the output that FEEDBK_PATH names. An output whose ENABLE parameter is "DISABLED", or whose ENCLK pin is driven low, stays low. CLKDIVF divisions other than "2.0" stop the simulation with a message.

DP16KD and MULT18X18D cover the modes that the synthesized netlist of the card uses and stop the simulation on any other. DP16KD refuses ports of different widths, a width of 4 bits, inverted clocks, a CSDECODE other than "0b000", initial contents at a width other than 18 bits, a high RST, and two writes to one word at one instant. For a read of the word that the other port writes at the same instant the model returns the old word and reports the first such read of each memory, so that a design that relies on either outcome shows up. MULT18X18D refuses the pipeline and C registers, clocks other than CLK0, the shift cascade (a high SOURCEA or SOURCEB), the bypass, the high-speed clock and a high RST0.

## Tests

`tests/unit/link/tb_ecp5_models.sv` checks every model except DP16KD and MULT18X18D: runt-free gating under random STOP timing, the divider's first edge, the IDDRX2F grouping against 2,000 random words, the regrouping of a gearbox released off phase, the single data rate pair, and the 90 MHz and 125 MHz PLL settings of the card with a 90-degree CLKOS. It runs from `tests/unit/link/run.sh`.

DP16KD and MULT18X18D have their own testbenches in `tests/unit/ecp5`, run by `tests/unit/ecp5/run.sh` in Icarus and in Verilator. Each mode is checked against a reference of its own, written from the documented behaviour of the primitives and not from the model: the write modes, output register, clock enable and chip select of the EBR (ECP5 and ECP5-5G Memory Usage Guide, the True Dual-Port RAM and Pseudo Dual-Port RAM sections and Appendix A, Attribute Definitions) and the signed and unsigned products and register stages of the multiplier (ECP5 and ECP5-5G sysDSP Usage Guide, the MULT18X18D primitive and its attributes). The text of the two guides was not at hand when the testbenches were written, so the references were not checked against that text and should be read against the guides once. The pin roles at 36 bits, the byte enables on the low address bits and the INITVAL layout are those of the Yosys mapping for the device, so a mistake shared by that mapping and the model would not show. The outcome of a read and a write of one word by the two ports at one edge is not checked, since the guides leave it undefined.

| Model | Modes checked |
|---|---|
| DP16KD | 1, 2, 9 and 18 bits in READBEFOREWRITE, 18 bits in NORMAL and WRITETHROUGH, 18 bits in NORMAL with OUTREG, 36 bits as a pseudo dual port in NORMAL, and initial contents at 18 bits with OUTREG. Every word of each memory is written and read back with random bits below the word address, then 6,000 cycles of random traffic run on both ports with random clock enables, chip selects and output enables, the two ports never on one word at one edge |
| MULT18X18D | A, B and output registers on CLK0 with CE0 low one cycle in 16, and no registers, each over 8,000 products with both operands signed, unsigned or mixed, including both ends of each range |

`tests/unit/ecp5/netlist_modes.py` lists the modes that a synthesized netlist uses and fails on any that has no test, or on a tie-off that the models do not cover (a driven RST or CS, a CSDECODE other than "0b000", a clock enable or reset other than CE0 and RST0). Run it on `build/synth/pim_top.json` after `make synth`.
