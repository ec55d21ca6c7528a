# Capture engines in lockstep with c11b9d0

Commit b63b667 changed `capture_rx` and `capture_tx` for timing only. The
clear now reaches only the registers that are read before they are loaded,
the guard's tolerance compares use a registered negated tolerance, and the
RX engine keeps `skip_zero` and `index_last` as registered flags. Their
ports must behave exactly as before after a clear. This run compares the two
versions directly.

`tests/unit/capture/lockstep.sh` takes both engines of c11b9d0 from git,
renames them `capture_rx_reference` and `capture_tx_reference` in
`build/capture/lockstep/reference/`, and builds
`tests/unit/capture/tb_engine_lockstep.sv` with Verilator, once with
`-DPIM_SHORT` and once at the full size. The testbench drives each
reference engine and the engine of b63b667 with the same inputs. Both start
with a clear of 3 to 20 cycles, and the current engines power up with random
register values (`+verilator+rand+reset+2`, `+verilator+seed+` the seed).
From the first cycle after that clear, every cycle is compared:

| Engine | Compared every cycle | Compared with its qualifier |
|---|---|---|
| RX | `complete_send`, `wr_en`, `marker_valid` | `complete_data`, `wr_bank`, `wr_index`, `wr_data`, `marker_offset`, `marker_outside` |
| TX | `capture_idle`, `marker_level`, `token_send`, `complete_send`, `wr_en` | `token_data`, `complete_data`, `wr_bank`, `wr_index`, `wr_data` |

The RX link gives a sample every fourth cycle, a pulse every `SLOT_RX`
samples, bad words, pulse moves, drops of slot lock and losses of alignment
of 0 to 2 slots that return at a new phase. Tokens come at random times with
random bank, tag and offsets. About a fifth of them are aimed so that the
window start falls within two samples of the sample of the token decision.
Others come with sums of offsets up to 8,190, so that some are refused at
the resume limit. Slot markers come about once a slot, and the guard's
enable, reference and tolerance change at random, with the values 0 and
0xFFFF for the tolerance and -32,768 and 32,767 for the reference. The TX
engine gets a basis sample every fourth cycle with a pulse every
`SLOT_BASIS` samples, gaps and new grids after some link outages, link
flags at the TX word rate, arms with start offsets of 0 to 3 in a quarter of
cases, and settings updates, with a new generation and selection, only in
the cycle after `capture_idle`, as the crossing applies them. Ready inputs
have random back-pressure. Each side gets clears of 1 to 20 cycles at random
times, a quarter of them followed within 24 cycles by a token or an arm.
Tokens, arms, markers and ready are held off during a clear and for the
cycles after it in which the handshakes still settle.

## Results

All runs were made on the RTL of b63b667 against c11b9d0 and took about 4
minutes together, builds included.

    short seed 1: 16 passed, 0 failed
    short seed 2: 16 passed, 0 failed
    short seed 3: 16 passed, 0 failed
    full seed 1: 16 passed, 0 failed
    planted rx fault: failed as it must
    planted tx fault: failed as it must
    6 passed, 0 failed

| Run | Cycles | RX tokens | RX windows written | RX writes | TX arms | TX windows written | TX writes | Mismatches |
|---|---|---|---|---|---|---|---|---|
| short, seed 1 | 40,000,000 | 27,798 | 7,665 | 535,826 | 27,920 | 7,095 | 728,863 | 0 |
| short, seed 2 | 40,000,000 | 27,476 | 7,799 | 545,360 | 27,642 | 7,029 | 721,578 | 0 |
| short, seed 3 | 40,000,000 | 27,865 | 7,818 | 544,557 | 27,628 | 7,181 | 734,302 | 0 |
| full, seed 1 | 20,000,000 | 913 | 239 | 265,290 | 930 | 263 | 494,946 | 0 |

The cycles compared are the run less the first clear (39,999,982 to
39,999,986, and 19,999,982 at the full size).

| Run | RX completions (none, window error, late, resume limit) | Markers valid, outside | RX clears, in a capture, in a window | TX clears, in a capture, in a window |
|---|---|---|---|---|
| short, seed 1 | 6,519, 5,994, 2,831, 916 | 15,733, 6,888 | 7,081, 2,830, 358 | 7,038, 5,191, 505 |
| short, seed 2 | 6,531, 5,942, 2,770, 893 | 15,792, 6,904 | 7,103, 2,817, 369 | 7,079, 5,230, 501 |
| short, seed 3 | 6,546, 5,969, 2,899, 900 | 15,806, 6,933 | 7,043, 2,837, 369 | 7,005, 5,165, 512 |
| full, seed 1 | 201, 201, 95, 228 | 526, 244 | 246, 57, 12 | 244, 171, 27 |

The window start is counted against the sample position of the token
decision in the reference engine (`since`, not on the pulse), for decisions
with the link in lock and under the resume limit. One before means the
token is late.

| Run | At the sample (with a sample in that cycle) | One after | One before | TX pulses taken with start 0, 1, 2 | TX completions clean, flagged |
|---|---|---|---|---|---|
| short, seed 1 | 832 (200) | 778 | 870 | 896, 944, 946 | 4,325, 2,761 |
| short, seed 2 | 820 (211) | 835 | 772 | 891, 956, 926 | 4,210, 2,807 |
| short, seed 3 | 813 (214) | 844 | 847 | 918, 920, 930 | 4,340, 2,834 |
| full, seed 1 | 25 (9) | 35 | 30 | 34, 26, 27 | 190, 73 |

The power-on values of the registers that the clear no longer reaches did
differ between seeds, for example:

    power-on values: rx skip 12323, index 40, token_offset -27910, tx start 3260, skip 681, index 73
    power-on values: rx skip 14837, index 26, token_offset 21254, tx start 343, skip 3272, index 27

Without `+verilator+rand+reset+2` they all read 0.

## Planted faults

The script plants one fault in a copy of each current engine and requires a
mismatch on that engine. In the RX engine `at_window = skip_zero` becomes
`skip == 1`. Seed 1 showed it at the first window:

    MISMATCH cycle 2561: rx wr_en, reference 0x0, current 0x1
    MISMATCH cycle 2565: rx wr_index, reference 0x0, current 0x1
    check rx outputs equal on every compared cycle: FAIL
    fault_rx seed 1: 15 passed, 1 failed

In the TX engine the clear of `token_pending` is removed. It showed first
from the random power-on value, and again after a clear in mid-run:

    MISMATCH cycle 19: tx token_send, reference 0x0, current 0x1
    MISMATCH cycle 877179: tx token_send, reference 0x0, current 0x1
    check tx outputs equal on every compared cycle: FAIL
    fault_tx seed 1: 15 passed, 1 failed

A third fault was tried once by hand and is not in the script: the
`skip_zero <= 1'b1` of an RX write removed. It gave no mismatch in
20,000,000 short cycles on seed 4 (4,001 RX windows). That line changes the
flag only for a write in `WAIT_PULSE`, which needs a window start of 0, and
the window start is at least `N_LAG`, so the fault cannot be seen at the
ports.

## Not covered

- The comparison is a simulation with random inputs, not a proof of
  equivalence. States that the random inputs did not reach are not covered.
- The engines are driven alone, without `snapshot_capture`, its handshakes or
  the link receivers. The link model follows the deframer's outputs but is
  not the deframer.
- A token, arm or marker never arrives in the first cycle of a clear, which
  the handshakes can give when the clear starts right after a transfer. A
  token sent one or two cycles before a clear is lost in its registers, and
  that did happen (27,798 tokens and 27,785 decisions on seed 1).
- Settings updates always change the generation and the selection. Inputs
  that the crossing holds, such as `generation` and `selection`, change
  only with an update.
- Both versions read the package of b63b667. The package did not change
  between the two commits.
- The full size ran one seed for 20,000,000 cycles (651 slots).

## How to run

Run `tests/unit/capture/lockstep.sh` from a git checkout. `--commit REV`
(or `REFERENCE`) selects the reference revision, `--seeds` the short-size
seeds, `--cycles` and `--full-cycles` the run lengths (defaults 40,000,000
and 20,000,000). The script fails if git, the commit or its engine files
are missing, if a run mismatches, times out or ends without its summary
line, if a count that must be above zero is zero, or if a planted fault is
not caught. It reads git history, so CI does not run it.
