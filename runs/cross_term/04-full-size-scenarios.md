# Cross-term scenarios at the full size

Before this run the cross term was checked at the full size on maps only:
`make fullsim` compared both map sets of `full_cross` (BASIS_SELECT 0x4E)
with the model, and no full-size run compared a detection record, wrote
BASIS_SELECT during traffic or reset the TX domain with cross terms
selected. `make cross-full` now runs three full-size scenarios side by side
on `full_cross` (`tests/tb/README.md`, section Full-size cross-term
scenarios). No RTL was changed, and no RTL fault was found.

The model rebuilds the committed `full_cross` exactly (every file, its five
detections among them). `python3 tests/tb/make_cross_full_cases.py` writes
two more cases on its link data at PEAK_THRESHOLD 16, where every map gives
four records, and `run.sh` checks all three against the model before each
build.

| Case | BASIS_SELECT | Records | IM3, IM5, cross term |
|---|---|---|---|
| `full_cross` | 0x4E | 5 | 1, 1, 3 |
| `full_cross_threshold16` | 0x4E | 128 | 64, 16, 48 |
| `full_cross_c6_threshold16` | 0xC6 | 128 | 64, 32, 32 |

## First run

`make cross-full` on commit 4df4ffa, seed 1, built with 3 jobs in 397 s on
a shared machine (load about 19 on 15 cores):

    full_cross_records PASS (0 errors, 43422.6 us simulated, seed 1, 440 s)
    full_cross_select_race PASS (0 errors, 74885.0 us simulated, seed 1, 732 s)
    full_cross_tx_reset PASS (0 errors, 82751.8 us simulated, seed 1, 802 s)
    3 passed, 0 failed

    [16647450.0 ns] round 0, BASIS_SELECT 0000004e to 000000c6 100 us after the take: the write landed while the correlator worked on snapshot 2, the peak unit not yet on it
    [27801850.0 ns] round 0, BASIS_SELECT 0000004e to 000000c6 100 us after the take: report of snapshot 2, generation 3, 128 records, matches BASIS_SELECT 0000004e
    [43397550.0 ns] round 0, BASIS_SELECT 0000004e to 000000c6 100 us after the take, map set 2 after: map set 4 (start 64, lag 100, generation 4) matches .../tests/cases/full_cross_c6_threshold16
    [74885000.0 ns] full_cross_select_race: 9 datagrams equal to the model, records 576 IM3, 208 IM5, 368 cross term

| Scenario | Map sets equal to the model | Datagrams whole and equal to the model | Records compared (IM3, IM5, cross term) |
|---|---|---|---|
| `full_cross_records` | 4 | 4 (2 of 5 records, 2 of 128) | 130, 34, 102 |
| `full_cross_select_race` | 7 | 9 | 576, 208, 368 |
| `full_cross_tx_reset` | 7 | 10 | 640, 208, 432 |

In `full_cross_select_race` the first write landed 100 us after the take of
snapshot 2, before the peak unit took that snapshot's selection, and the
second 3 ms after the take of snapshot 6, while the peak unit searched it.
Each of those snapshots kept its selection in maps, MAP_SELECTION, report
generation and all 128 records. The snapshot after each (3 and 7) had been
captured before the write took effect and carried the old generation, and
the one after that the new. In `full_cross_tx_reset` the TX link returned
456.9 us after each soft reset and 318.9 us after the clock stop, and
TX_CLOCK_LOSSES rose by one.

The first soft reset of that run was timed to the middle of the TX window
of a link slot, but a capture opens only about once in 31 slots at the full
size, so it most likely cut no capture. The scenario now waits for a
capture's own TX window (`u_capture.u_tx.in_window`), checks that the reset
lands inside it and that DISCARDS rises (commit e583006).

## Second run

The three scenarios ran again on commit aff3af3 with the timed reset, as
`bash tests/tb/run.sh --cross-full --jobs 1` (the same build as `make
cross-full`, whose stamp now leaves out the thread count, with the
scenarios one after another to keep within the cores free at the time).
The build took 531 s.

    full_cross_records PASS (0 errors, 43422.6 us simulated, seed 1, 429 s)
    full_cross_select_race PASS (0 errors, 74885.0 us simulated, seed 1, 708 s)
    full_cross_tx_reset PASS (0 errors, 90617.9 us simulated, seed 1, 840 s)
    3 passed, 0 failed

    [17256200.0 ns] TX soft reset inside a capture's TX window: DISCARDS rose from 0 to 1
    [90617950.0 ns] full_cross_tx_reset: 11 datagrams equal to the model, records 704 IM3, 224 IM5, 480 cross term

| Scenario | First run (4df4ffa) | Second run (aff3af3) |
|---|---|---|
| `full_cross_records` | pass, 4 datagrams, 266 records | pass, the same |
| `full_cross_select_race` | pass, 9 datagrams, 1,152 records | pass, the same |
| `full_cross_tx_reset` | pass, 10 datagrams, 1,280 records, no capture known to be cut | pass, 11 datagrams, 1,408 records, the first reset inside a capture's TX window and one discard |
| Map sets equal to the model | 4, 7, 7 | 4, 7, 7 |

The cut capture was discarded and re-armed as the Card Specification
(section Resets of one domain) gives for an sclk_tx reset, and the links
returned 481.0 us after the release. The sets after each event carried
their own generation (3, 3, then 4 after the change to 0xC6, 5 after the
change back).

## Failure on a bad input

The same binary, with bit 186 (the low partner bit) of the first expected
record spoiled in every case
(`bash tests/tb/run.sh --cross-full --scenario full_cross_records --jobs 3
--plusargs "+spoil_detection=0 +spoil_bit=186"`), failed with 9 errors:
each of the four datagrams differed, no held set's report passed, and no
cross-term record counted as checked.

    [8847100.0 ns]           ERROR running stream: report of snapshot 0 (generation 3, BASIS_SELECT 0000004e, 5 records, status 00) differs from .../tests/cases/full_cross
        first difference at record 0: card 00802000f49f000ff1360143997afd001c774dc207ecba21, model 04802000f49f000ff1360143997afd001c774dc207ecba21
    SCENARIO full_cross_records FAIL: 9 errors, 46422.7 us simulated, seed 1

`make_cross_full_cases.py --check` failed as it must with one hex digit of
`full_cross_c6_threshold16/detections.hex` changed.

## Planted fault at the full size

A copy of the tree of commit ef386f0 with the peak unit's selection taken
from the live BASIS_SELECT register in `pim_top.sv`
(`.selection({settings.basis_select, stream_done_meta[59:48]})`, row M036
of `flow/mutants.tsv`) failed `full_cross_select_race` with 4 errors
(`bash tests/tb/run.sh --cross-full --scenario full_cross_select_race
--jobs 1` in the copy, built in 572 s with one job). Round 0 failed on the
written snapshot 2 and on snapshot 3, which had been captured before the
write but whose stream 0 was correlated after it, and round 1 on snapshot
7 only, since snapshot 6 had been taken by the peak unit before its write.
Every failing record lay in the maps of stream 7, where 0x4E and 0xC6
differ:

    [24550650.0 ns]           ERROR select race: report of snapshot 2 (generation 3, BASIS_SELECT 0000004e, 128 records, status 00) differs from .../full_cross_threshold16
        first difference at record 112: card 1001c0009a3a00093644000046550500007d05100f9bf8e9, model 2011c0009a3a00093644000046550500007d05100f9bf8e9
    [63890650.0 ns]           ERROR select race: report of snapshot 7 (generation 4, BASIS_SELECT 000000c6, 128 records, status 00) differs from .../full_cross_c6_threshold16

At the reduced size the same fault fails only the two rounds of
`cross_select_race` whose write is sent straight after the take. At the
full size stream 0 takes about 1 ms, so a write 100 us after the take
reaches it, and so does the snapshot captured before the write.

## Two planted-fault rows

Two faults that had been planted only by hand are now rows of
`flow/mutants.tsv`, committed before they ran (ef386f0). Neither can be
drawn from the fixed operators, so `flow/mutants.py` gained two operators
that are never drawn (`peak_selection_from_register` and
`constant_to_zero`) and a check `cross-testbench`, which runs
`cross_mixed`, `cross_select_race` and `cross_tx_reset` at the reduced
size. M036 is the fault above, on the line of `pim_top.sv` that connects
the peak unit's selection input, where the hand-planted copy put it. M037
sets `localparam int TOKEN_LATENCY = 38;` of `capture_rx.sv` to 0.

`python3 flow/mutants.py --run --only M036 M037 --workers 1` on the tree of
commit aff3af3 gave 1 caught and 1 missed in 1,878 s:

| Row | Checks | Unchanged tree | Outcome |
|---|---|---|---|
| M036 | `lint+cross-testbench` | lint 16 s, cross-testbench pass in 450 s | caught by `cross-testbench` in 426 s: `cross_select_race` failed with 4 errors in rounds 0 and 3, `cross_mixed` and `cross_tx_reset` passed |
| M037 | `lint+unit-capture+testbench` | unit-capture pass in 24 s, testbench pass in 458 s | missed: lint 16 s, unit-capture 26 s and testbench 442 s all passed |

No check of the M037 row reaches the RX engine's refusal. The capture unit
testbench sends no token near the resume limit, and the eight top-level
scenarios keep `START_OFFSET + LAG_OFFSET` far below it, so the lower
allowance never changes a decision. The fault was caught by hand by the
full-size case `resume_rx_100us_refuse` (`runs/resume/02-late-rx-pulse.md`),
which no row runs, and it was not run again here. The row stays active
with that reason, so `make mutants` reports it as a miss. A first attempt
at this run was killed together with the spoiled-input run above, which
shared its process group, and gave no outcome.

## Not checked

Only seed 1 was run. Report header bytes 5 to 7 and flag bits 7 to 2 are
left to the UDP host model's own check and are not judged by these
scenarios. A snapshot after the written one is judged by the generation it
reports, since the testbench does not follow which selection its TX window
was captured with. Only 0x4E and 0xC6 run at the full size, which differ in
the maps of stream 7 alone. The report of the snapshot searched while
PEAK_THRESHOLD changed is not checked in `full_cross_records`. The window
probe and the DISCARDS check of `full_cross_tx_reset` were not seen to
fail. The snapshot that the reset cut is counted but not followed further.
`make cross-full` itself, with three scenarios side by side, ran only on
4df4ffa.
