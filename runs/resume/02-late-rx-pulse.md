# Full-size resume with a late RX pulse

`make resume` built the card at full size in Verilator (370 s on four
threads) and ran twelve cases of the `resume` scenario, four side by side,
on commit 3dd21f3, with only documents changed in the working tree. Every
case passed. The wall time was 18 minutes 5 s. The new cases are an RX
pulse at the late and the early end of the half-slot rule, a clock that
stops again during qualification, an outage while both banks are in use
and a sum that the card must refuse. The largest resume was 993.4 us, with
the RX pulse 125.5 us late.

    make resume

## Cause

The RX capture engine refuses a pulse token when `S + L` plus the delay of
its RX pulse would pass 5,621 samples, but no full-size case had run with
an RX pulse more than 2 us late, and nothing had run the refusal at the
top level. The capture unit testbench does not reach it either: its only
refusal is of a late token (`-- late token refused`), and it never sets an
offset sum near 5,621.

## Cases

The six cases of run 01 are unchanged. The new ones are listed below, with
the options that `tests/tb/run.sh` gives them.

| Case | Options | What happens |
|---|---|---|
| `resume_both_100us_lag` | `+rx_offset_ns=125500 +rx_returns_last`, `full_resume_rx_lag` | RX pulse 125.5 us late, 0.7 us inside the rule's edge of 126.2 us. `S + L` is 1,755, 10 below the limit of 1,765 for that lag. The RX clock returns 125.5 us after the TX clock, so RX lock comes after the TX pulse |
| `resume_both_100us_lead` | `+rx_offset_ns=-123300 +rx_returns_last` | RX pulse 123.3 us early, 0.5 us inside the rule's edge, `S + L` 5,621. The RX clock returns at its first pulse after the TX clock's return, 126.7 us later |
| `resume_rx_100us_requalify` | `+resume_kind=requalify` | the RX clock runs for 9 us, stops for 20 us more and then returns |
| `resume_tx_100us_banks`, `resume_tx_10ms_banks` | `+resume_kind=banks` | the TX clock stops while bank 1 is full and the correlator works on bank 0 |
| `resume_rx_100us_refuse` | `+resume_kind=refuse +refuse_start=1011 +rx_offset_ns=125500`, `full_resume_rx_lag` | START_OFFSET 1,011 (sum 1,766) is written 57.6 us into the outage. After two refused tokens START_OFFSET 1,000 is written back |

`full_resume_rx_lag` (START_OFFSET 1,000, LAG_OFFSET 755) was written by
`python3 tests/cases/full_resume_limit/write_case.py`, which rebuilds its
two older cases byte for byte. Its three sources lie at 912.3, 1,085.8 and
1,256.2 samples.

## Results

Times run from the first returning edge, except where noted. "Bank full" is
the capture control's `captured` pulse and "SNAPSHOTS seen" the first poll
of the register that shows the new snapshot.

| Case | Outage | RX pulse after TX | Bank full | SNAPSHOTS seen | Map sets equal to the model | Wall time |
|---|---|---|---|---|---|---|
| TX, 100 us | 100.1 us | -0.80 us | 742.9 us | 745.5 us | 2 of 2 | 181 s |
| RX, 100 us | 100.0 us | -0.80 us | 743.8 us | 745.6 us | 2 of 2 | 176 s |
| TX and RX, 100 us | 100.0 us | -0.80 us | 743.8 us | 746.6 us | 2 of 2 | 188 s |
| TX, 10 ms | 10,082.0 us | -0.73 us | 742.9 us | 745.4 us | 2 of 2 | 187 s |
| RX, 10 ms | 10,081.2 us | -0.73 us | 743.7 us | 745.2 us | 2 of 2 | 238 s |
| TX and RX, 10 ms | 10,081.2 us | -0.73 us | 743.7 us | 746.2 us | 2 of 2 | 214 s |
| lag, TX and RX | 181.9 us (TX) | 125.50 us | 993.4 us | 996.0 us | 2 of 2 | 231 s |
| lead, TX and RX | 100.1 us (TX) | -123.26 us | 945.1 us | 948.3 us | 2 of 2 | 231 s |
| requalify, RX | 100.0 us to the final return | -0.80 us | 743.8 us | 745.6 us | 2 of 2 | 220 s |
| banks, TX, 100 us | 100.1 us | -0.73 us | 7,743.5 us, 384.5 us after the bank release | 7,745.2 us | 3 of 3 | 300 s |
| banks, TX, 10 ms | 10,000.9 us | -0.73 us | 742.9 us | 745.4 us | 3 of 3 | 273 s |
| refuse, RX | 307.4 us | 125.50 us | 1,618.0 us, 729.7 us after the legal write | 1,619.0 us | 2 of 2 | 216 s |

The six cases of run 01 gave the same bank-full times as there. The lag case is
the one closest to the limit. Its timeline:

    TX edge returns           0.0 us
    TX slot lock              510.6 us
    RX edge returns           125.5 us
    RX slot lock              636.2 us
    arm request               636.2 us
    TX window pulse taken     761.8 us
    bank full                 993.4 us (SNAPSHOTS seen 996.0 us)

The resume table of the Card Specification gives 817 + 125.5 + 57.1 =
999.6 us for it. In the lead case the TX window ends last, 4,095 + 1,536
samples after the TX pulse at 761.8 us, which is why it takes 945.1 us
although the RX window closed at 870 us.

The outages of the lag and refuse cases are longer than their names say.
The scenario stops the clock at most 25 us into the TX window and puts each
return at its worst phase, which these RX offsets place 181.9 and 307.4 us
after the stop.

In the refuse case the card refused three tokens, and each gave one error
completion and one discard (DISCARDS rose by 4 with the outage's discard).
The third was armed before the legal write arrived:

    resume: RX token, S + L 1766, RX pulse 125.49 us after TX (0.0 samples past the limit), card accepts a sum up to 1764, refused over the limit
    resume: RX token, S + L 1766, RX pulse 125.52 us after TX (1.0 samples past the limit), card accepts a sum up to 1763, refused over the limit
    resume: START_OFFSET 1000 written back, S + L 1755
    resume: RX token, S + L 1766, RX pulse 125.52 us after TX (1.0 samples past the limit), card accepts a sum up to 1763, refused over the limit
    resume: RX token, S + L 1755, RX pulse 125.52 us after TX (-10.0 samples past the limit), card accepts a sum up to 1763, accepted

In the requalify case the RX clock ran from 29.0 to 20.0 us before its
final return. It was never declared present, its domain stayed in reset,
RX_CLOCK_LOSSES rose by one, and it was present 10.6 us after the final
return. In the 100 us banks case no discard occurred, a bank was released
7,359.0 us after the return and armed within 0.1 us.

## The card's own limit

The largest sum that the card accepted at each token, worked out from the
RX engine's sample count at the decision, lay 1.35 to 2.12 samples below
`5,621 - 30.72 delta` over the 39 tokens logged, with `delta` from the
link drivers to 0.01 us. TOKEN_LATENCY therefore exceeds the token's path
by about 2 samples. A sum of 5,621 is refused when the RX pulse leads by
less than about 0.07 us.

| Token | `delta` | Card's largest sum | `5,621 - 30.72 delta` |
|---|---|---|---|
| lag case, after the return | 125.49 us | 1,764 | 1,765.9 |
| lag case, later | 125.59 us | 1,761 | 1,762.9 |
| RX case, after the return | -0.76 us | 5,643 | 5,644.3 |
| lead case, after the return | -123.27 us | 9,406 | 9,407.9 |

## Checks seen to fail

The first three were run with the same binary, started by hand with the
options of `run.sh` and the change in the first column. The last two ran
in a copy of the tree with TOKEN_LATENCY of `capture_rx` set to 0, so that
the card accepts 38 samples more than it should, built by the same command
(`run.sh --resume --scenario resume_rx_100us_refuse`).

| Input | Checks that failed |
|---|---|
| refuse case with START_OFFSET 1,005 (sum 1,760, inside the limit) | `the card did not refuse two tokens within 2 ms of the return`, `SNAPSHOTS went from 1 to 2 with the setting over the limit`, and a map set with no case |
| requalify case with the clock running 15 us | `the RX clock was declared present or its domain released after running 15.0 us`, `RX clock losses went from 0 to 2`, `the RX clock did not return at the worst phase` |
| RX case with the RX pulse 127.5 us late, past the rule's edge | `RX token with S + L 5621 accepted 3917.0 samples past the limit`, `RX window taken on RX slot 7 for the TX window of slot 8`, `the bank that became full holds TX slot 8 and RX slot 7` |
| TOKEN_LATENCY 0, `resume_rx_100us_refuse` unchanged | `the card did not refuse two tokens within 2 ms of the return`, `SNAPSHOTS went from 1 to 2 with the setting over the limit`, `no case for start offset 1011` |
| TOKEN_LATENCY 0, the same case with START_OFFSET 1,020 (9 samples past the limit) | `RX token with S + L 1775 accepted 9.0 samples past the limit`, and the three above |

The last input also shows that the maps alone cannot tell slots apart. The
card took the previous slot's RX pulse, both map sets equal the model
because every slot carries the same image, and the bank was full 817.6 us
after the return.

The new monitors of the scenario are compiled into every build, so the CI
set of the top-level testbench was run again on commit 9b54a49
(`bash tests/tb/run.sh`, reduced size): 22 of 22 scenarios passed.

## Not run or not checked

- One seed, and one pulse offset at each end of the half-slot rule, each
  0.5 to 0.7 us inside it because the links drift against each other by
  up to 0.1 us over a run. The lag case's sum is 10 samples below the
  limit for its lag, not at the card's own largest sum (1,761 to 1,764).
- The worst case of the table for an RX pulse just after the TX pulse, at
  the largest accepted sum, was run only as the 2 us case of run 01.
- The check that the whole table bounds a case with both banks in use
  starts at the bank release. The correlator's wait itself is not part of
  the resume and was not bounded.
- The planted fault above is the only one run on the refusal. It is not
  in `flow/mutants.tsv`, so CI does not run it.
- Report datagrams were not checked (REPORT_PORT stays 0), as in run 01.
- Soft resets during an outage and outages of other lengths were not run.
