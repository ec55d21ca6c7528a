# Generator slot pulse through a reset

The Card Specification, section Ports during reset, requires that an
`sclk_tx` reset leave no slot pulse from before it, and no power-on value of
a register or RAM without reset, at basis capture or the slot marker, and
that `out_valid` and `out_pulse` of the generators be known from the first
clock after the release. Two generator benches were written from that rule
and added to `tests/unit/gen/run.sh`. Both drive `basis_generators` with one
input sample every second cycle, without gaps, and hold the reset for 16
cycles with the clock running. The link monitor's start-up releases the
domain reset 16 `clk_host` cycles after `sclk_tx` restarts, and the reset
synchronizer adds three edges, so no domain reset of the card is shorter
(read from `link_monitor.sv` and `reset_sync.sv`, not simulated).

| Bench | Simulator | What it checks | Run that must fail |
|---|---|---|---|
| `tb_power_on` | Icarus, four-state, on the generators as Yosys elaborates them (`read_slang`, `hierarchy`, `proc`) | from power-on with every input unknown, a reset, 400 samples without a pulse and then one pulse: `out_valid` and `out_pulse` known on every cycle after the release, no pulse before the input pulse, at least 166 outputs in the quiet part, exactly one pulse out, 139 cycles after its input | `+corrupt=1` (pulse expected a cycle late), `+reset_cycles=4` (must fail on an unknown control) |
| `tb_reset_in_flight` | Verilator, RTL | 188 resets in running traffic: a lone pulse 1 to 180 cycles before the reset, and a pulse on every fourth sample with the reset at eight phases. After each release a new pulse on input sample 0 to 40 from the release. No pulse may come out between the reset and the new pulse, and the new pulse must come out once, 139 cycles after its input. Pulses that leave before the reset are checked the same way | `+corrupt=1` |

Icarus still rejects the RTL itself, so the four-state bench runs on the
elaborated netlist, with the ECP5 models of `sim/ecp5` for the multipliers
and the NCO table, as the card-level four-state run does. `tb_reset_in_flight`
reads branch 0's interpolator line (`pulse_r`, `pulse_line`) and the pulse
bit of the first decimator's odd buffer at the edge before each reset. The
lone pulse was in the interpolator line at 15 resets and in the odd buffer
at 8, and the pattern of a pulse every fourth sample put one in both at all
8 of its resets. The bench fails if fewer than 16 resets find a pulse in
either place or fewer than 8 in both.

The latency of 139 cycles is counted from the cycle in which `in_pulse` is
high to the one in which `out_pulse` is high. It is the generator row of the
table in the Card Specification, section Pulse-offset guard, Error bound,
and of the `TOKEN_DELAY` derivation in the capture unit's README, which
`tests/unit/capture/tb_pulse_offset.sv` measures as part of the whole path.
The first pulse after power-on, every pulse before a reset and every new
pulse after one came out at exactly 139. Both benches drive their inputs a
time step after the clock edge. Driven with a nonblocking assignment right
after `@(posedge clk)`, as the older benches do, Verilator takes the value
on that same edge, and the bench then measured 138.

## Results

    sh tests/unit/gen/run.sh

| Tree | `tb_power_on` | `tb_reset_in_flight` |
|---|---|---|
| a729121 (interpolator and first decimator with the pulse reset and the odd-buffer qualifier) | pass: 2 passed, 0 failed, no unknown control after the release, 320 outputs, the pulse out at 139 | pass: 230 passed, 0 failed in 188 rounds |
| c35b1c3 versions of `halfband_interpolator.sv` and `first_decimator.sv` in a copy of the tree | fail: `out_valid` and `out_pulse` unknown on 410 cycles, from 118 cycles after the release until the first pulse | fail: 33 pulses out in 28 rounds before the new pulse |

On the old files the four-state bench reported

    FAIL cycle 137: out_valid x, out_pulse x
    FAIL 0 pulses and 15 outputs in 400 quiet samples
    pulse out 139 cycles after its input
    FAIL out_valid or out_pulse unknown on 410 cycles after the release, first at cycle 137

The unknown pulse flags of the interpolator's line and of the odd buffer
reach the second decimator, whose keep decision then makes `out_valid`
unknown as well. The first real
pulse sets the keep logic, so `out_valid` is known again from there on.

The reset bench failed in every round whose pulse was in the interpolator's
line at the reset (lone pulse 2 to 13 cycles before it), in every round whose
pulse was in the odd buffer (46 to 53 cycles) and in all 8 rounds of the
pulse pattern. Each stale pulse left the generators 121 to 139 cycles after
the release, before the new pulse, for example

    FAIL cycle 1674: pulse out, 139 cycles after the reset ended, expected none before cycle 1680
    FAIL cycle 31490: pulse out, 121 cycles after the reset ended, expected none before cycle 31512

A pulse held only in the interpolator's input register (lead of 1 cycle)
did not leak even on the old files, because the next input sample
overwrites that register before the line shifts it in.

`tests/unit/gen/run.sh` gave 54 passed, 0 failed in 429 s, held to 3
cores with `taskset`. The same script at a729121, before the new benches,
gave 49 passed, 0 failed in 654 s on the same cores while the machine was
busier, so the two totals do not compare. Timed alone, the new steps take
about 72 s.

| Step | Time |
|---|---|
| Verilator build of `tb_reset_in_flight` | 17 s |
| `reset-in-flight` and `reset-in-flight-corrupted` | 0.4 s |
| Yosys elaboration and Icarus build of `tb_power_on` | 10 s |
| `power-on`, `power-on-corrupted`, `power-on-short-reset` | 15 s each |

## Reset length

The rule holds only for a reset long enough for the clock to flush the
pulse flags that have no reset: the tag stages of every `csd_sum` adder tree
and the input pulse registers of both decimators. Both benches were run by
hand on a729121 with shorter resets.

| Reset, cycles with the clock running | `tb_power_on` | `tb_reset_in_flight` |
|---|---|---|
| 1 | fail, controls unknown on 451 cycles, until the first pulse | fail, 11 stale pulses |
| 2 | fail, 449 cycles | fail, 8 |
| 3 | fail, 447 cycles | fail, 5 |
| 4 | fail, 444 cycles | fail, 2 |
| 5 | fail, 2 cycles right after the release | pass |
| 6 | fail, 1 cycle | pass |
| 7 to 12, 16 | pass | pass (5 to 10, 12, 14, 16 run) |

With a 1-cycle reset the stale pulses came from resets 55 to 58 and 131 to
133 cycles after the pulse, where it sits in the tag stages of the first and
the second decimator's trees. The card's shortest domain reset (about 18
cycles, from the link monitor's RTL) is above both limits, but the
specification does not state a shortest reset, and a reset with the clock
stopped for its whole length would keep these flags. That case was not
simulated, because every reset source of the card runs `sclk_tx` for at
least the start-up's last step before the release. The 18 cycles were read
from `link_monitor.sv` and were not measured at the top level.

## Planted faults

No operator of `flow/mutants.py` applies to the new reset lines of
`halfband_interpolator.sv` (`if (rst) pulse_r <= 1'b0;`,
`if (rst) pulse_line <= '0;`), so no row could be drawn or added there. The
fault of a pulse line without reset is the old interpolator, which both
benches catch (above). Four rows were drawn on the first decimator's
qualifier with `python3 flow/mutants.py --draw 4 --unit gen --match
odd_full`, which found exactly these four candidates, and given the check
`lint+unit-gen`.

    python3 flow/mutants.py --run --only M047 M048 M049 M050 --workers 2

The run took 796 s, with `unit-gen` (`run.sh --file
rtl/gen/first_decimator.sv --stop`) passing in 470 s on the unchanged tree.
Each row was also planted by hand in a copy of the tree and both new benches
were run on it alone.

| Row | Fault | `flow/mutants.py` outcome | `tb_reset_in_flight` alone | `tb_power_on` alone |
|---|---|---|---|---|
| M047 | `DEPTH - 1` becomes `DEPTH + 1`, so the flag sets at the second write | caught, `unit-gen` stopped at `reset-in-flight` after 29 passing steps | fail, 7 stale pulses | fail, controls unknown from 122 cycles after the release |
| M048 | the first `&&` becomes a logical OR, so the flag sets at the first odd write | caught, stopped at `reset-in-flight` | fail, 11 stale pulses | fail, the same |
| M049 | `==` becomes `!=`, so the flag sets at the first odd write | caught, stopped at `reset-in-flight` | fail, 11 stale pulses | fail, the same |
| M050 | the first `&&` of `tap_pulse` becomes a logical OR, so every even sample carries a pulse | caught, stopped at the older `first_decimator` bench | fail, 0 passed and 230 failed | fail |

Of the 8 lone-pulse positions in the odd buffer (46 to 53 cycles before
the reset), M047 lets the stale pulse through at 4 (48, 49, 52, 53) and
M048 and M049 at 6 (all but 46 and 50), besides 3 or 5 of the pattern
rounds. On M047 to M049 the 29 steps that `run.sh` takes before
`reset-in-flight` passed, the first decimator's own bench and every
generator vector case among them. The settings-guard runs come after it and
were not reached.

The structural operator `last_index_to_first` would turn
`odd_shift[ODD_COPIES-1]` into `odd_shift[0]`, which holds the same value,
so it was not added.

## Not checked

- No planted fault lies on the interpolator's new reset lines, because no
  operator of `flow/mutants.py` applies to them.
- The rule holds only for a reset of at least 7 `sclk_tx` cycles with the
  clock running (above), which the specification does not state. A reset
  with the clock stopped throughout was not simulated.
- Only branch 0's stages were probed, and only `basis_select` 0x00 and one
  set of shifts were run. The cross-term path carries no pulse flag of its
  own.
- The reset bench runs without input gaps, because the 139 cycles hold only
  for a sample every second cycle.
- `basis_generator` was not run alone, only inside `basis_generators`.
- The card-level four-state run (`make four-state`) was not run on a729121.
- In Icarus 13, `$isunknown` of the concatenation `{out_valid, out_pulse}`
  reported unknown on a cycle where both printed 0, so the bench compares
  each control with 0 and 1 instead. This was seen once and not looked into.
