# Slot pulse flags cleared at reset

The four-state run of the release 1.2 run (commit 970809d) failed: every
STATUS read answered `0x0000X277`, with STATUS [12], the valid bit of
PULSE_OFFSET, unknown. This run traces the unknown to the generators, fixes
it there and runs `make four-state` again on commit a729121.

## Cause

A probe module beside the testbench (Icarus, on the elaborated netlist of
the release run, not committed) printed the pulse flags of generator 0 and
of the TX capture engine. The halfband interpolator loads `pulse_r` and
`pulse_line` only on valid samples and had no reset, so the first valid
outputs carried unknown pulses:

    [ 22695.7 ns] u_products.pulse_line=x0x0x0x0x0000 u_first.tap_pulse=x
    [ 22777.1 ns] valid_r=1 q_r=0 pulse_r=x ... flags=0000000000000000000000000000000x kept_last=1

In the second decimator the unknown flag reached `kept`, and `kept_last`
feeds back through `kept = flags[CENTRE] || !kept_last`, so the keep phase,
`out_valid` and `out_pulse` stayed unknown until the first real slot pulse
set `flags[CENTRE]`. The TX link reached slot lock at 50.8 us, the capture
engine's marker level toggled on an unknown `pulse_in` and kept the unknown
for the rest of the run:

    [ 50782.1 ns] u_second.gather_pulse=x u_second.out_pulse=x u_tx.pulse_in=0 u_tx.marker=x u_tx.link_ok_in=1

The first decimator had the same weakness one stage on. It reads its odd
samples, pulse flag included, from distributed RAM that is read before it
is written, so its first four reads after a reset return the power-on
contents or a pulse from before the reset.

## Fix

Commit a729121 resets the interpolator's `pulse_r` and `pulse_line`, and
the first decimator counts a pulse read from its odd buffer only after the
half that holds the flag has been written through once since the reset
(`odd_full`). On the device this also stops a pulse that was in flight at
an `sclk_tx` reset from leaving the generators after it. The Card
Specification states the rule under Ports during reset. Synthesis grew by
56 LUT4 and 4 flip-flops (20,103 LUT4, 12,544 CCU2C, 56,390 flip-flops).

## Result

`make four-state`, 2,028 s on three cores:

    traffic: FOUR_STATE PASS: 0 errors, 241717 pin changes, 120 register answers, 768 map words, 2992 report bytes, 884.2 us simulated
    [ 884246.0 ns] round 2: 104 reads, 120 answered, STATUS 00001277
    6 passed, 0 failed

Each of the five planted runs was caught by its own checks, as before.

| Run | Release 1.2 run (970809d) | Commit a729121 |
|---|---|---|
| `traffic` | FAIL, STATUS `0x0000X277` | PASS, STATUS `0x00001277` |
| Planted runs | 5 of 5 caught, each with STATUS unknown as well | 5 of 5 caught |

The generator unit benches (`tests/unit/gen/run.sh`) gave 49 passed, 0
failed on the fixed RTL. The four-state run reaches only the power-on case;
a reset in mid-traffic with a pulse in flight is left to the generator unit
benches.
