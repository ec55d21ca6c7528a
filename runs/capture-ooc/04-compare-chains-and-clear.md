# Capture unit: the tolerance compares, the RX count flags and the reach of the clear

The capture unit was synthesized and placed out of context with
`tests/unit/capture/synth.sh`, which now places one netlist with seeds 1, 2
and 3 side by side (`--threads 1` each, `--timing-allow-fail`, so that a
timing miss is read from the report line and a crash still fails). Goals are
164 MHz on `sclk_tx` and `sclk_rx` and 120 MHz on clk_corr. Each run takes
about 40 s.

## Cause

At c11b9d0 the script fails on `sclk_rx` on all three seeds. On every seed
the worst path runs from `compared_tolerance` to `marker_outside` in
`capture_rx`: the negation of the tolerance is one carry chain and the
compare with the difference a second one behind it, then a LUT5 (PFUMX) into
the flip-flop, 6.17 to 6.31 ns with 3.03 to 3.09 ns of logic.

    Source u_rx.compared_tolerance_TRELLIS_FF_Q.Q
    ... two CCU2C chains, rtl/capture/capture_rx.sv, the marker_outside step
    Sink u_rx.marker_outside_TRELLIS_FF_Q.M
    3.09 ns logic, 3.18 ns routing

The synchronous clear is not on that path. In the netlist of c11b9d0 the
clear of `marker_outside` is the flip-flop's LSR input (`SRMODE
LSR_OVER_CE`, LSR `engine_rst_rx`), and the unit of 47c95c9, whose engines
had an asynchronous reset, shows the same path with the same PFUMX at its
end (5.96 ns, 2.86 ns of logic, 167.76 MHz on seed 1, the one script change
being that it reads `capture_marker.sv`). The loss between the two is the
placement of that path, not an added level.

Where the clear does lengthen a path is in the full image. Yosys folds a
synchronous clear and any other assignment of a constant into one LSR
function, so `state` and `in_window` of the RX engine take `rst || last_write
|| ...` through a LUT into LSR, with LSR setup (0.29 ns) at the end. In the
release 1.3 run the worst `sclk_rx` path of every seed runs into that LSR
from `skip`: a 14-bit zero test of the count, the step, the 10-bit compare
of the index for the last write, then the LSR function, 12 LUT levels and
7.16 to 7.62 ns (`runs/release/06-release-1.3.md`).

## Attempts

A. The clear was limited to the registers whose value after a clear is read
before it is loaded again: the state, the valid and pending flags, the write
enable, the error and window flags, the engines' view of the link (the input
flags, the pulse position and whether it is known) and the TX settings
guard (clean count, anchor wait and age, and the event lines, which still
fill with lost status). The token and arm fields, window positions, skip
counts and index, the offsets, counts and compares of the pulse guard and
the completion words were taken out of it. The TX engine got the same split.
It saved 35 LUT4, but the tolerance compare stayed the worst path, now
through `token_mark` (6.00 to 6.37 ns, 3.09 ns of logic). Seeds 2 and 3
still missed.

B. The negated tolerance (`token_floor`, `compared_floor`) is registered
with the difference, from `pulse_tolerance`, so that each of the two
compares is one carry chain from registers. The mark and the outside flag
keep their cycle. All three seeds met the goal, the worst `sclk_rx` path of
seeds 1 and 2 becoming the window start less the pulse position into `skip`
and that of seed 3 `token_valid` into the LSR function of `in_window`.

C. The RX engine keeps `skip_zero` and `index_last` as registered flags, as
the TX engine does, so the write and the last write start from registers
instead of the zero test and the index compare. The flag for the count after
a step comes from `since_before` (the pulse position plus one against the
window start, formed a cycle ahead from a third position counter
`since_plus_two`), `token_window_one` and `window_one`, or from `skip == 1`
while counting. A write sets `skip_zero`, so the count is also right after a
window that starts on its pulse.

| Netlist | LUT4 | CCU2C | FF | Seed | sclk_tx | sclk_rx | clk_corr |
|---|---|---|---|---|---|---|---|
| c11b9d0 | 1,236 | 276 | 3,525 | 1 | 190.84 | 159.52 (miss) | 143.37 |
| | | | | 2 | 173.64 | 162.00 (miss) | 154.13 |
| | | | | 3 | 206.57 | 158.58 (miss) | 142.80 |
| A | 1,201 | 274 | 3,525 | 1 | 187.72 | 166.67 | 137.55 |
| | | | | 2 | 188.61 | 158.83 (miss) | 129.37 |
| | | | | 3 | 212.31 | 157.04 (miss) | 130.86 |
| B | 1,279 | 263 | 3,559 | 1 | 196.23 | 177.02 | 127.84 |
| | | | | 2 | 209.91 | 180.08 | 125.13 |
| | | | | 3 | 223.21 | 166.56 | 125.31 |
| C (committed) | 1,272 | 270 | 3,578 | 1 | 200.92 | 178.09 | 137.08 |
| | | | | 2 | 180.60 | 188.25 | 122.76 |
| | | | | 3 | 189.29 | 178.99 | 134.66 |

Worst `sclk_rx` paths of C:

    seed 1  5.61 ns, 2.12 logic: u_rx.since -> u_rx.skip (window start less pulse position)
    seed 2  5.31 ns, 1.61 logic: u_rx.arrival_window -> u_rx.since_past
    seed 3  5.59 ns, 2.12 logic: u_rx.since -> u_rx.skip

In the netlist of C the clear drives the LSR input of 64 flip-flops of the
RX engine and 130 of the TX engine, against 334 and 240 at c11b9d0.

The capture unit bench passed with the same counts as before (2,088
passed, 0 failed), and every planted fault of the capture unit's own
script was caught. Both the capture README's figures and the full image's
are from C.

## Not checked here

Hold is not reported by this run, and the out-of-context placement says
nothing about the routes from the buffers to the correlator lanes; the full
image's figures come from the release run. The equivalence of `skip_zero`
and `index_last` with the compares that they replace rests on the bench and
the reasoning above, not on a formal proof.
