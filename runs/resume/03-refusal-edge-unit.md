# Resume-limit refusal at its edge in the capture unit testbench

The RX capture engine refuses a pulse token when `S + L` plus its estimate
of the RX pulse delay passes 5,621 samples, and the Card Specification
(section Resume after a link clock returns) bounds that estimate at 1.35 to
2.12 samples above the true delay. No unit test reached the refusal, so
planted fault M037 (`TOKEN_LATENCY` set to 0 in `capture_rx`, which makes
the estimate 38 samples low) was missed by every check of its row. The new
bench `tests/unit/capture/tb_resume_limit.sv` closes that gap. It now
catches M037, and the row is plain `active` again.

    bash tests/unit/capture/run.sh
    python3 flow/mutants.py --run --only M037 --workers 1 --report build/mutants/m037.tsv

## Bench

The bench drives the basis generators and `snapshot_capture` at the full
size from link-output streams, like the pulse offset bench, with the RX
pulse a whole number of `sclk_rx` cycles plus a fraction of a cycle after
the TX pulse. The delay is therefore placed exactly, in quarters of an RX
sample plus the clock phase. Every RX word carries its slot and its sample
number, so the window that is read back shows which pulse the engine took.
One bank is armed in mid-slot and the capture on the next TX pulse is
judged at the `clk_corr` ports.

The outcome is derived from the specification's figures alone. A case must
be refused when `S + L + delay + 1.35 > 5,621` and accepted when
`S + L + delay + 2.12 <= 5,621`. A case between the two, or one whose label
in `run.sh` disagrees, fails. A refused case must give a discard with cause
5 (resume-limit refusal), `resume_refused` set, no capture, and a second
refusal of the re-armed bank on the next slot. An accepted case must give
exactly one full bank, no discard, `resume_refused` never set, the bank's
`S` and `L` in `ready_meta`, and RX words 0 and 1,023 from sample
`S + 512 + L` onward after the RX pulse of the same slot as the TX pulse.

The reduced size cannot hold these cases. Its time-out is three short slots
(1,536 RX samples), which ends long before a window that starts near sample
5,621, so the bench is built at the full size.

## Results

Commit 6e5ad51, all seven cases passed (50 checks).

| Case | RX pulse after TX | Delay (samples) | `S`, `L` | `S + L` | Sum plus estimate | Required | Result |
|---|---|---|---|---|---|---|---|
| 1 | 2 + 0.25 cycles | 0.5625 | 4,000, 1,620 | 5,620 | 5,621.91 to 5,622.68 | refuse | refused at 251.3 and 501.3 us, cause 5 |
| 2 | 2 + 0.25 cycles | 0.5625 | 1,618, 4,000 | 5,618 | 5,619.91 to 5,620.68 | accept | full at 483.0 us, RX samples 6,130 to 7,153 of slot 1 |
| 3 | 160 + 0.5 cycles | 40.125 | 4,095, 1,485 | 5,580 | 5,621.48 to 5,622.24 | refuse | refused at 251.3 and 501.3 us, cause 5 |
| 4 | 160 + 0.5 cycles | 40.125 | 2,789, 2,789 | 5,578 | 5,619.48 to 5,620.24 | accept | full at 483.0 us, RX samples 6,090 to 7,113 of slot 1 |
| 5 | 12,000 + 0.75 cycles | 3,000.1875 | 2,620, 0 | 2,620 | 5,621.54 to 5,622.31 | refuse | refused at 251.3 and 501.3 us, cause 5 |
| 6 | 12,000 + 0.75 cycles | 3,000.1875 | 0, 2,618 | 2,618 | 5,619.54 to 5,620.31 | accept | full at 483.0 us, RX samples 3,130 to 4,153 of slot 1 |
| 7 | -1 + 0.25 cycles | -0.1875 | 4,095, 1,523 | 5,618 | 5,619.16 to 5,619.93 | accept | full at 482.9 us, RX samples 6,130 to 7,153 of slot 1 |

The slot is 250 us, so the TX pulse of slot 1 is at 250 us. Case 1 takes
its latest RX pulse, while cases 3 and 5 wait for the next one, because
the token reaches the RX engine about 36.75 samples after the TX pulse.
Case 7 is the register file's limit with the RX pulse just ahead of the TX
pulse. Lines from the log of case 5:

    S + L plus the estimate lies in 5621.54 to 5622.31 against 5621, so the token must be refused
    [251286 ns] bank discarded, cause 5
    [501283 ns] bank discarded, cause 5

The section adds about 11 s to `tests/unit/capture/run.sh`: 9.6 s to build
the bench with two Verilator jobs and 1.4 s for the seven cases (0.18 to
0.22 s each). The whole script, with `--file rtl/capture/capture_rx.sv --stop`,
took 48 s on the unchanged tree in the planted-fault run below.

## Planted fault M037

`flow/mutants.py --run --only M037 --workers 1` passed lint (16 s) and
`unit-capture` (48 s) on the unchanged tree, then planted the fault:

    mutants: M037 caught by unit-capture after 130 s
    mutants:   lint passed in 18 s
    mutants:   unit-capture failed in 48 s (... 1874 passed, 9 failed)

Both seeds of the snapshot bench and all seven pulse offset points passed
with the fault, as before. The three refuse cases failed three checks each,
because the token was accepted and the bank filled (`1 captures, 0 discards`),
`resume_refused` stayed clear, and the next slot was accepted too. The four
accept cases passed, as they must when the estimate is low.

| Row | Before | After |
|---|---|---|
| M037 | missed by lint, unit-capture and the eight top-level scenarios | caught by unit-capture, 9 checks failed |

## Engine edge, outside the test

For the record, a few more runs of the built bench, not part of `run.sh`,
found the RTL's edge one sum above the accepted cases. At delays of 0.5625
and 40.125 samples the sums 5,619 and 5,579 were accepted, at 3,000.1875
samples 2,619 was accepted, and at -0.1875 samples 5,620 was accepted and
5,621 refused. These sums lie inside the estimate's spread, where the
specification allows either outcome, so the test does not check them.

## Not checked

- Only three phases of `sclk_rx` against `sclk_tx` were run (0.25, 0.5 and
  0.75 of a cycle). A phase near 0 or 1 and a late first synchronizer stage
  were not, and the clocks do not drift.
- One capture is judged per case. The basis window of an accepted bank is
  not read back, and its word-for-word check is left to the snapshot bench.
- The recovery after a legal write and the 1 ms resume itself are left to
  the full-size resume cases of `make resume`.
- The full `make mutants` set was not run. CI still does not plant M037.
