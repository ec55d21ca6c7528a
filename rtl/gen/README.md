# Basis Generators

`basis_generators` turns the four TX branches at 61.44 Msps into the eight
basis streams at 30.72 Msps, in `sclk_tx`: IM3 of every branch, and IM5 or
the cross term with a neighbouring branch as `basis_select` chooses. It holds
one `basis_generator` per branch, the NCO that all four share and the
registers that carry each branch's mixed sample to its neighbours. The
arithmetic is that of the table "Basis generator arithmetic" in the
interface specification, bit for bit. Every filter is a tree of
shift-and-add terms derived at elaboration from `pim_coeffs_pkg`, so the
filters use no multiplier. Each branch uses 13 MULT18X18D (four in the
mixer, nine for the power, the bases and the cross term), and the NCO table
fills one EBR.

## Stages

| Module | Work | Latency in cycles |
|---|---|---|
| `halfband_interpolator` | input register, 14-tap even phase in one tree shared by I and Q, centre tap as the odd phase | 12 to the even sample |
| `nco` | phase accumulator, sine table in one EBR with two read ports and their output registers, cosine a quarter turn on | 3, plus 1 in the branch |
| `mixer` | four products, a fabric register behind each, shift to the normalized position, rounding and saturation | 6 |
| `im_products` | p, IM3, p squared, IM5, or in cross mode the square and the cross term, each product registered in the fabric, sample delays in distributed RAM | 13 |
| `first_decimator` | input register, one tree per basis over the even samples, I and Q on alternate cycles, odd samples in distributed RAM | 8 to I |
| `second_decimator` | input register, history in distributed RAM, pair ends of the selected line registered, one tree for IM3 I, IM3 Q, IM5 I and IM5 Q on four cycles, rounding and saturation in one stage | 11 to IM3 I |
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
mixer registers its normalization shift, one copy for I and one for Q, and
the two saturation limits decoded from it, so the shift acts one cycle after
the settings crossing updates it. In the same way `im_products` registers its
two bits of `basis_select` beside their loads, four copies of the cross bit
and one of the partner bit, all marked keep.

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

The second decimator registers both ends of every tap pair, taken from the
line that the tree reads in that cycle, right after the RAM read, and adds
them in the next cycle. The asynchronous read and the pair adder therefore
never share a cycle. The extra cycle is taken back by rounding and
saturating the sum in one stage, so the decimator's latency is unchanged.

## Multiplier outputs

Every MULT18X18D product goes into a fabric register before its first
adder. The route from a DSP block to the fabric can take 4 to 5 ns when the
placer puts the multiplier far from its adder, and the adder leaves no room
for such a route in its own cycle. To keep each stage's latency, the mixer shifts the
product sum to the normalized position before it rounds, decides the
saturation on the sum beside the shift, and rounds in the last stage, and
`im_products` rounds and saturates each product in one stage. The mixer
keeps a second copy of each sum, marked keep, for its limit comparators,
because the shifter and the comparators are otherwise placed apart from
the one register that feeds both.

In `im_products` the rounded power feeds `p18` and both operands of the
third multiplier. Only `mi = mq = -32,768` saturates `p18`, so that case is
decided from the mixed sample and carried beside the squares, and the
rounding adder reaches each register through one LUT instead of a
comparator whose result fans out to 51 LUTs. `q18` cannot exceed 131,070
and is not saturated. Both keep the results of the interface table exactly.

## Timing of the ports

You must never assert `in_valid` on two consecutive cycles. The interpolator
shifts I and Q through one delay line on the two cycles after `in_valid`.
The link gives one sample every second cycle, and gaps are allowed. Every
stage works per sample, so gaps change only when outputs appear, never what
they are.

`out_valid` is high for one cycle per output sample, normally every fourth
cycle. `out_sample[2t]` is IM3 of TX branch `t`, and `out_sample[2t + 1]` is
its IM5, or its cross term when `basis_select[t]` is set. `basis_select` must
be held stable between settings updates like the other settings.

## Cross term

In cross mode `im_products` forms `s = m^2` and `c = s conj(n)` with the
partner's mixed sample `n`, and `c` leaves on the IM5 output at cycle 13,
so the generator latency and everything behind the products unit stay as
they are. Cycles below count from the mixed sample at the products unit's
input.

| Cycle | Own sample | Partner sample |
|---|---|---|
| 0 | `m_i`, `m_q` into the two power multipliers | leaves its own mixer |
| 1 | into the third multiplier, in place of `p18`, for `mi mq` | first neighbour stage |
| 2 |  | second neighbour stage, at the receiving branch |
| 3 | squares registered | partner register, selected by `basis_select[4 + b]` |
| 4 | `mi^2 - mq^2`, `mi mq` registered | middle register in place of the own sample, into the second delay buffer (two deep) |
| 5, 6 | rounding, then `si` saturated and `sr` held | |
| 7 | `sr` and `si` into the operand registers that hold `q18` in IM5 mode | tail register behind the buffer |
| 9 | four products (`sr ni`, `si nq` on the IM5 multipliers, `si ni`, `sr nq` on two more) | |
| 10 to 13 | products registered, summed, rounded, held | |

The two neighbour stages of every path sit in `basis_generators` outside the
branch blocks, so that placement can spread them between the generator
quarters, and carry keep because the two paths from one mixer would be
merged otherwise. Every path has the same four stages up to the second
delay buffer, which is what lets one local delay serve both partners. The
middle register, the buffer and the tail register delay the own sample by
four cycles for IM5 in the same way. A path one stage longer pairs `s` with
the partner's previous sample, and every cross-term output of that branch
then differs from the model.

`sr` and the sums of the cross term need no saturation, because their range
is bounded by the 16-bit inputs (the interface specification gives the
table and the card specification the bounds). `si` saturates only at
`mi = mq = -32,768`.

A change of `basis_select` acts on its registered copies one cycle after the
port changes, and the schedule above then gives the cycles until the first
decimator sees the new selection alone: 14 cycles after the port change when
the cross term is switched on (the operands of `mi mq` enter at cycle 1),
12 cycles for a new partner (the partner register feeds cycle 3) and 10
cycles when the cross term is switched off (`p18` enters the third
multiplier at cycle 5). A sample of the old shift leaves the mixer up to two
cycles after a shift update and takes 13 more through `im_products`, so it
reaches the first decimator as late as 15 cycles after the update, and the
capture engine's guard measured for the shift covers the selection as
well.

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
`traffic` and `reanchor` cases. It then measures the guard after a settings
update (below), resets the generators 188 times in running traffic with
slot pulses in the interpolator line and the first decimator's odd buffer
(`tb_reset_in_flight`), and runs them from power-on in Icarus on the design
as Yosys elaborates it, with every register and RAM without reset unknown
(`tb_power_on`). Each testbench is also run once on a corrupted reference,
where it must fail, and the guard test on the four bad inputs given below.
The script prints one line per test and `N passed, N failed`.

The cell library has no behaviour for DP16KD, so the NCO netlist test renames
the EBR cell to `ebr_read_model` (`tests/unit/gen/ebr_read_model.sv`), which
reads an 18-bit word from bits 20w to 20w + 17 of INITVAL row a / 16 (w = a
mod 16) at word address AD13 to AD4 and honours REGMODE. That layout is the
one of the Yosys EBR mapping for this device. The test also fails when either
port of the netlist's EBR lacks its output register.

## Guard after a settings update

The capture engine treats a settings update as a bad event, and every basis
sample after it as well, until a slot pulse reaches the engine more than 255
cycles after the engine's registered update flag (`ANCHOR_CYCLES` in
`capture_tx.sv`). The clean count restarts at that pulse, so a window on it
needs a start offset of 42 or more, and a window on an earlier pulse is
flagged. The wait is needed because the NCO keeps the phase of the old
increment until a pulse anchors it, and a pulse takes about 120 cycles from
the NCO to the engine. A pulse that has already passed the NCO when the
update arrives was anchored with the old increment, so the whole slot after
it carries the old phase.

`tb_settings_guard` measures how many output samples after an update still
depend on the old setting. It runs two copies of `basis_generators` on one
stimulus, each behind its own `settings_sync`. The switched copy changes one
setting while the stream runs, and the reference copy has the new setting
from the start. The switched stream and its update flag go into a
`capture_tx`, wired as in `pim_top`. The test compares every output and also
the second decimator's full-precision sums ahead of their rounding. This is
needed because the oldest sample of a window enters through the end taps,
whose share of an output is below one LSB, so the rounded outputs can hide
it.

The test counts clean samples itself by the rule above and fails on any
sample where the engine's `clean` count or its bad-event flag differs, so it
checks the anchor delay to the cycle. A sample is accepted when either count
has reached the guard and the sample is not a bad event. The test fails when
an accepted sample or its sum still differs, when the change does not show,
or when no pulse ends the wait. Each run goes on until 148 samples have
followed the anchoring pulse, so a change late in a slot runs into the next
one.

Each branch's normalization shift goes from its case value to 7 minus it and
back. The NCO increment moves by 333 x 2^22 and back. Every change is made on
eight consecutive cycles, which covers each phase of the 4-cycle output grid
and of the 2-cycle input grid. Without input gaps the two phases are tied, so
these are all the combinations that occur, and a run with random gaps takes
others. The `reanchor` case runs its changes after its odd pulse spacing, so
that the other decimation grid is covered as well. The pulse run
(`settings-guard-pulse`, on `traffic`) makes the changes on every cycle from
160 cycles before to 144 cycles after a slot pulse input. The first pulse
after the flag then reaches the engine 0 to 2,047 cycles after it, on both
sides of the 255-cycle limit, and the update meets the pulse on either side
of the NCO.

The NCO increment has two references. The guard runs (`nco`) give the
reference the new increment 1,024 cycles early, when 1,024 steps of
333 x 2^22 make whole turns, so both phases agree from the change on and only
the filters' memory of the old increment is left. The test checks that
agreement on every cycle. The match cannot span a slot pulse, so the pulse
run makes these changes only up to the pulse input. The anchor runs
(`nco-anchor`) compare against a reference with the new increment from the
start, whose phase differs until a pulse anchors the switched NCO. They are
judged from the first slot pulse at or after the update flag, because the
engine takes an update only while it is idle and a window opens only on a
pulse.

### Results

The settings-guard checks of `tests/unit/gen/run.sh` give these figures on
the `traffic`, `random_moderate`, `full_scale` and `reanchor` cases and in
the pulse run. The flag rises in the same cycle as the new settings. Samples
are numbered from 1 after the update flag, and from 0 at the anchoring
pulse, where a negative number lies ahead of the pulse. The margin is the
number of samples between the last dependent sample and the first sample
that a window on the anchoring pulse can hold (number 42).

| Setting | Last dependent sample after the flag | Cycles after the flag | Last dependent sample from the anchoring pulse | Margin against 41 |
|---|---|---|---|---|
| Normalization shift, each branch | 45 | 177 to 179 | -20 | 61 |
| NCO increment (`nco`) | 47 | 185 | -18 | 59 |
| NCO phase (`nco-anchor`) | 558 | 2,232 | 17 (68 cycles after it) | 24 |

The worst shift and increment figures from the anchoring pulse come from the
pulse run, where that pulse can reach the engine 256 cycles after the flag.
In the other runs it comes 666 cycles or more after the flag. The phase
lasts 558 samples after the flag in the pulse run, when an update reaches
the NCO just after a pulse and the next pulse anchors the NCO. In 2,802 of
the pulse run's 3,372 runs the first pulse came within the 255 cycles and
the next pulse ended the wait. The rounded outputs reach sample 45 for the
shift, 47 for the increment (`full_scale` and `reanchor`) and 17 for the
phase. With random input gaps the shift reaches 44 or 45 after the flag and
the phase 17, 81 cycles after the anchoring pulse.

Four runs must fail, and the script checks that each misses exactly the
kinds listed. Each changes only the test's own count for acceptance, never
the engine.

| Run | Count for acceptance | Accepted samples that still differ |
|---|---|---|
| `settings-guard-short-span` | guard of 40, no wait after the update | shift and selection up to 5, increment up to 7, phase up to 18 |
| `settings-guard-no-anchor` | no wait after the update | shift and selection up to 4, increment up to 6, phase up to 18 |
| `settings-guard-phase-span` | guard of 16 | phase up to 1 |
| `settings-guard-no-delay` | wait ends at the first pulse after the update (`+anchor_cycles=0`), pulse run on every third cycle from the pulse input | phase up to 488, in 78 runs changed 2 to 116 cycles after the pulse at the NCO, shift up to 3 and selection up to 2, in 8 runs changed 107 to 116 cycles after it |

The first two show that the guard of 41 samples alone covers neither the
shift (45 samples after the flag) nor the increment (47), so every setting
relies on the wait, which ends no earlier than the 64th sample after the
flag. The third shows that the phase needs 17 samples of the guard. The last
one is the earlier rule's hole. In a run by hand with changes
on every cycle, the same count missed in 232 runs changed 2 to 117 cycles
after the pulse at the NCO.

Three scratch copies of `capture_tx.sv` were run by hand on `traffic` and
are not kept. The engine with the earlier rule (the update and the first
pulse after it as the only bad events) and one with `ANCHOR_CYCLES` set to 0
failed every run with a count unlike the rule. In the pulse run's range on
every third cycle, both also accepted up to 481 samples of the old phase in
78 runs changed 3 to 117 cycles after the pulse at the NCO. With changes on
every cycle from 124 to 116 cycles before the pulse input, one with
`ANCHOR_CYCLES` set to 254 failed only the 12 runs whose first pulse reached
the engine exactly 255 cycles after the flag. Under the earlier rule, a scratch copy of
`basis_generators.sv` that delayed the shift by 16 more cycles gave 49
samples after the flag, where the test failed.

## Out-of-context timing

`flow/ooc/gen.sh TOP SEED [PLACER]` synthesizes `basis_generator` or
`basis_generators` with `synth_ecp5 -nowidelut`, reading the device cells as
the full-image synthesis does, and places and routes it alone at 164 MHz on
one thread with router1 (set `ROUTER=router2` for the full flow's router, and
`OUT` for a results folder other than `build/gen/ooc`). Its report holds the
timing of every net. It exits nonzero when nextpnr fails or misses the
clock. The 164 MHz target is a third above `sclk_tx`, to leave room for the
full image.

The four generators with the NCO and the cross term give these figures on
the current RTL (run `11-cross-term`, attempt D), beside those of release
1.0 (run `10-registered-products-and-pair-ends`, attempt D). Every run used
the static placer and router2.

| Figure | Cross term, seed 1 | Cross term, seed 2 | Cross term, seed 3 | Release 1.0, seeds 1, 2, 3 |
|---|---|---|---|---|
| LUT4 (CCU2C counted as two) | 22,052 | 22,052 | 22,052 | 20,520 |
| TRELLIS_DPR16X4 | 1,460 | 1,460 | 1,460 | 1,460 |
| FF | 31,297 | 31,297 | 31,297 | 28,561 |
| MULT18X18D | 52 | 52 | 52 | 44 |
| EBR | 1 | 1 | 1 | 1 |
| fmax, placed estimate | 206.06 MHz | 191.61 MHz | 194.14 MHz | 202.80, 204.67, 196.27 MHz |
| fmax, routed | 143.70 MHz | 186.08 MHz | 174.06 MHz | 188.25, 180.51, 178.51 MHz |

Run 09 recorded 162.28 and 150.88 MHz for the RTL before run 10. With
router1, run 07 reached 182.05 MHz on seed 1, and run 06 (before the control
pipelines were kept apart per branch) 184.30 and 186.64 MHz. Before the
enables were registered and the delay lines moved into RAM, the same four
generators took 45,016 FF and reached 130.77 MHz (run
`03-four-generators-static`).

## Known issues

- 164 MHz is not met out of context on seed 1 with the cross term
  (143.70 MHz, run 11, attempt D), and is met on seeds 2 and 3 (186.08 and
  174.06 MHz). The seed 1 path runs from a tap register of a second
  decimator to its tree's leaf adder with a 5.17 ns route across 32
  columns, a path of release 1.0 that no change of the cross term touched.
  The previous attempt reached 159.13 MHz on seed 1 at the mixer's limit
  comparator, which the second copy of the sums removed.
- The cross term adds 2,736 FF (9.6%) and 1,532 LUT4 (7.5%) to the
  generators of release 1.0, against a bar of 10% each (run 01 in
  `runs/cross_term/`). Only 120 FF are left under the bar, and 72 FF a
  branch of the increase are the second copy of the mixer's sums, added
  for timing.
- The full image with the cross term was neither synthesized nor placed.
  Each generator now holds 13 multipliers instead of 11 and about 7,690 FF
  instead of 7,130, and the neighbour stages (128 FF a branch) are held only
  to the left half, so the generator regions of the floorplan and their
  multiplier columns must be sized again. The neighbour paths between the
  quarters are timed only out of context.
- The settling time of a `basis_select` change (14 cycles to the first
  decimator) is derived from the schedule and was compared with simulation
  outside the committed tests. The settings-guard test does not change
  `basis_select`.
- The timing covers the generators alone, not their place in the full image
  next to the TX link. The heap placer was run on the netlist of run 04 only
  (176.68 MHz), and router1 last on the netlist of run 07.
- Only seeds 1 to 3 were run on the current RTL. Earlier netlists differed
  by up to 11 MHz between seeds (run 09).
- Leaving the first level of every adder tree without registers would save
  about 6,200 more FF, but it missed 164 MHz on two seeds (161.45 and
  156.47 MHz, run `05-trees-without-leaf-registers`), so the trees keep one
  register per level but the last.
- The interpolator and the first decimator still sort their digits by
  weight, because pairs would cost them 68 and 58 FF per branch. Leaf
  adders of the first decimator reach 5.9 ns on some seeds (run 10,
  attempt B, seed 1).
- Only the second decimator and the NCO are simulated as synthesized
  netlists. The RAM buffers of `im_products` and the first decimator use the
  same pattern as the second decimator's but are checked in RTL simulation
  only. The NCO netlist test reads the EBR through the project's own model
  of the INITVAL layout, so a layout that both the model and `nco.sv` got
  wrong would pass it.
- The filter trees share no subexpressions between coefficients.
- Only the interpolator's pulse flags are reset. The pulse registers of both
  decimators' inputs and the tag stages of the adder trees load on every
  clock and are flushed while the reset is held, which takes 7 cycles
  (`runs/gen-unit/01-pulse-through-reset.md`). A reset of 4 cycles leaves
  `out_valid` unknown until the first pulse in the power-on bench. The
  card's domain resets last at least 18 `sclk_tx` cycles with the clock
  running, read from `link_monitor.sv` and `reset_sync.sv`, not simulated.
  A reset with the clock stopped throughout was not simulated. No planted
  fault row lies on the interpolator's reset lines, since no operator of
  `flow/mutants.py` applies to them.
- `ecp5_mult18x18d.sv` is no longer needed by the generators or the full
  flow, but the peak unit's out-of-context script
  (`tests/unit/peak/synth_ooc.sh`) still reads it, so it stays until that
  script reads the Yosys cell library instead.
