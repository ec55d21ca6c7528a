# Basis Generators

`basis_generators` turns the four TX branches at 61.44 Msps into the eight
IM3 and IM5 basis streams at 30.72 Msps, in `sclk_tx`. It holds one
`basis_generator` per branch and the NCO that all four share. The arithmetic
is that of the table "Basis generator arithmetic" in the interface
specification, bit for bit. Every filter is a tree of shift-and-add terms
derived at elaboration from `pim_coeffs_pkg`, so the filters use no
multiplier. Each branch uses 11 MULT18X18D (four in the mixer, seven for the
power and the bases), and the NCO table fills one EBR.

## Stages

| Module | Work | Latency in cycles |
|---|---|---|
| `halfband_interpolator` | input register, 14-tap even phase in one tree shared by I and Q, centre tap as the odd phase | 12 to the even sample |
| `nco` | phase accumulator, sine table in one EBR with two read ports and their output registers, cosine a quarter turn on | 3, plus 1 in the branch |
| `mixer` | four products, rounding at the normalized position, saturation | 6 |
| `im_products` | p, IM3, p squared, IM5, each rounded and saturated, sample delays in distributed RAM | 13 |
| `first_decimator` | input register, one tree per basis over the even samples, I and Q on alternate cycles, odd samples in distributed RAM | 8 to I |
| `second_decimator` | input register, history in distributed RAM, one tree for IM3 I, IM3 Q, IM5 I and IM5 Q on four cycles | 11 to IM3 I |
| `csd_sum` | canonical signed digit terms sorted by weight (in the second decimator, pairs of one tap's neighbouring digits sorted by weight), a register after every level but the last, and one on the output | levels, at least 1 |

`dsp_multiply` instantiates MULT18X18D with its input and output registers in
synthesis, because nextpnr times only those register modes, and falls back to
a behavioural pipeline of the same latency in simulation. Synthesis takes the
primitive from the Yosys ECP5 cell library (`cells_bb.v`, read by
`read_slang` before the design).

`nco` instantiates DP16KD in synthesis, because Yosys maps a registered read
to the EBR's address register only and would leave the table's 4.26 ns
clock-to-output time in front of the fabric. The EBR's output register takes
the place of the second fabric register, so the latency is unchanged.
`cells_bb.v` does not declare DP16KD, so `nco.sv` carries a declaration of
its ports under `SYNTHESIS`, which `synth_ecp5` replaces with the library's
own. Simulation reads the same table through two plain registers.

## Control fan-out

Every filter registers its input and decodes the shift enables of its delay
lines from the unregistered controls, so each enable comes straight from a
register. Each enable has one copy per group of about 150 to 300 flip-flops
or RAM segments, and the second decimator's line select has one copy per
two taps. The copies are written in their own `always_ff` with
`(* keep *)`, because Yosys merges identical flip-flops otherwise. You must
keep that attribute on any copy that you add. The NCO output is copied once
per branch in the same way, inside the branch's generate block, so that the
full-image floorplan can place each copy in its generator's quarter. The
branch also registers its normalization shift there, so the shift acts one
cycle after the settings crossing updates it.

## Delay lines in distributed RAM

The second decimator keeps 125 elements of 18 bits per basis (63 samples, I
and Q interleaved), because a pulse can move its grid. The newest element is
a register. The rest is cut into 32 segments that end at the taps, 30 of
four elements and two of two around the centre tap. Each segment is a
circular buffer in TRELLIS_DPR16X4 (five per segment for 18 bits), written at
its pointer on every shift and read asynchronously at the same address, which
gives the element that is about to be overwritten. Each of 16 groups of two
segments has its own copies of the shift enable and of the 2-bit pointer.

The same kind of buffer holds the first decimator's odd samples (four deep,
73 bits with the pulse) and the fixed delays of `im_products` (the mixed
sample for 5 and 9 cycles, IM3 for 4 cycles). All of them together use 365
TRELLIS_DPR16X4 per branch in place of about 5,100 flip-flops. No EBR is
used for them, so the generators still use only the NCO's EBR.

Note that such a buffer gives the same output as a shift register only
because it is written on exactly the cycles on which the register would
shift. The unit tests run the synthesized second decimator on the Yosys ECP5
cell models to show that the mapping keeps this order.

## Timing of the ports

You must never assert `in_valid` on two consecutive cycles. The interpolator
shifts I and Q through one delay line on the two cycles after `in_valid`.
The link gives one sample every second cycle, and gaps are allowed. Every
stage works per sample, so gaps change only when outputs appear, never what
they are.

`out_valid` is high for one cycle per output sample, normally every fourth
cycle. `out_sample[2t]` is IM3 and `out_sample[2t + 1]` is IM5 of TX branch
`t`. `basis_select` is not used yet.

## Decimation grid

The interpolator's even samples always feed the first decimator's taps, so a
pulse never moves its grid. The second decimator keeps its whole input
history for both bases, so a pulse that lies an odd number of input samples
after the previous one moves its grid by one sample and the following
outputs are still exact filter outputs.

Such a pulse would make two kept samples adjacent. The tree can only form
one output every fourth cycle, so the kept sample just before the pulse
sample is dropped (a kept sample whose successor carries a pulse is not
output). The model follows the same rule. This rule is an addition to the
interface specification.

## Tests

`tests/unit/gen/run.sh` lints the generators, runs each filter and the NCO
against references computed from `pim_coeffs_pkg` and from the model's NCO
table, runs the synthesized second decimator on the Yosys ECP5 cell models
against the same reference as the RTL, runs the synthesized NCO against the
model's table, and runs the whole generator against
every case in `tests/cases/generator`, with random input gaps for the
`traffic` and `reanchor` cases. Each testbench is also run once on a corrupted
reference, where it must fail. The script prints one line per test and
`N passed, N failed`.

The cell library has no behaviour for DP16KD, so the NCO netlist test renames
the EBR cell to `ebr_read_model` (`tests/unit/gen/ebr_read_model.sv`), which
reads an 18-bit word from bits 20w to 20w + 17 of INITVAL row a / 16 (w = a
mod 16) at word address AD13 to AD4 and honours REGMODE. That layout is the
one of the Yosys EBR mapping for this device. The test also fails when either
port of the netlist's EBR lacks its output register.

## Out-of-context timing

`flow/ooc/gen.sh TOP SEED [PLACER]` synthesizes `basis_generator` or
`basis_generators` with `synth_ecp5 -nowidelut`, reading the device cells as
the full-image synthesis does, and places and routes it alone at 164 MHz on
one thread with router1 (set `ROUTER=router2` for the full flow's router).
Its report holds the timing of every net. It exits nonzero when nextpnr
fails or misses the clock. The 164 MHz target
is a third above `sclk_tx`, to leave room for the full image.

The four generators with the NCO give these figures on the current RTL (run
`09-more-pointer-copies`), on the RTL before the second decimator's pointer
copies were doubled (run `08-paired-digits-and-ebr-register`), and on the
RTL before the digits were paired and the NCO took its EBR output register
(run `07-control-per-branch-router2`). Every run used the static placer and
router2.

| Figure | Run 09, seed 1 | Run 09, seed 2 | Run 08, seed 1 | Run 08, seed 2 | Run 07, seed 1 | Run 07, seed 2 |
|---|---|---|---|---|---|---|
| LUT4 (CCU2C counted as two) | 20,526 | 20,526 | 20,394 | 20,394 | 20,575 | 20,575 |
| TRELLIS_DPR16X4 | 1,460 | 1,460 | 1,460 | 1,460 | 1,460 | 1,460 |
| FF | 25,609 | 25,609 | 25,401 | 25,401 | 25,345 | 25,345 |
| MULT18X18D | 44 | 44 | 44 | 44 | 44 | 44 |
| EBR | 1 | 1 | 1 | 1 | 1 | 1 |
| fmax, placed estimate | 193.87 MHz | 159.77 MHz | 178.67 MHz | 183.89 MHz | 173.88 MHz | 180.93 MHz |
| fmax, routed | 162.28 MHz | 150.88 MHz | 158.15 MHz | 159.74 MHz | 150.78 MHz | 153.92 MHz |

With router1, run 07 reached 182.05 MHz on seed 1, and run 06 (before the
control pipelines were kept apart per branch) 184.30 and 186.64 MHz. Before
the enables were registered and the delay lines moved into RAM, the same
four generators took 45,016 FF and reached 130.77 MHz (run
`03-four-generators-static`).

## Known issues

- 164 MHz with router2 is not met. The best figures are 162.28 MHz (run 09,
  seed 1) and 159.74 MHz (run 08, seed 2), after three attempts that each
  fixed the worst path of the one before (runs 07, 08 and 09). The tap
  fan-out of the second decimator and the NCO table read are off the worst
  paths. Two causes are left: the path into the second decimator's tap
  registers (pointer copy, asynchronous RAM read, pair adder, line select),
  where router2 takes 1.2 to 2.6 ns for hops of a few tiles, and the
  mixer's DSP outputs, which reach the fabric with no register in between,
  so one badly placed multiplier (run 09, seed 2, 4.63 ns) sets the clock.
  Run 09 lists what could be tried next.
- Run 09's seed 2 placed worse than every earlier run (placed estimate
  159.77 MHz), so the two seeds differ by 11 MHz on the same netlist.
- The timing covers the generators alone, not their place in the full image
  next to the TX link. The heap placer was run on the netlist of run 04 only
  (176.68 MHz), and router1 last on the netlist of run 07.
- Leaving the first level of every adder tree without registers would save
  about 6,200 more FF, but it missed 164 MHz on two seeds (161.45 and
  156.47 MHz, run `05-trees-without-leaf-registers`), so the trees keep one
  register per level but the last.
- The interpolator and the first decimator still sort their digits by
  weight, because pairs would cost them 68 and 58 FF per branch. One
  interpolator leaf adder is among the late sinks of run 09, seed 2.
- Only the second decimator and the NCO are simulated as synthesized
  netlists. The RAM buffers of `im_products` and the first decimator use the
  same pattern as the second decimator's but are checked in RTL simulation
  only. The NCO netlist test reads the EBR through the project's own model
  of the INITVAL layout, so a layout that both the model and `nco.sv` got
  wrong would pass it.
- The filter trees share no subexpressions between coefficients.
- `ecp5_mult18x18d.sv` is no longer needed by the generators or the full
  flow, but the peak unit's out-of-context script
  (`tests/unit/peak/synth_ooc.sh`) still reads it, so it stays until that
  script reads the Yosys cell library instead.
