# The top-level testbench alone against the planted faults

Every active row of `flow/mutants.tsv` had been caught by a unit testbench,
the pin check, the crossing check or synthesis before its row ever reached
the top-level testbench, so nothing showed what the testbench finds by
itself. This run plants each active row in a copy of the tree and runs the
top-level testbench alone on it, with every scenario of the CI set.

## Method

`flow/mutants.py` gained three options for this run. `--check testbench`
runs every selected row against that one check, in place of the checks that
its row names. `--scenarios ci` gives the testbench check the CI set of
`tests/tb/run.sh`, and `--scenarios testbench` keeps the eight scenarios
that rows normally see. `--compile-cache` lets every row's Verilator build
reuse the objects of earlier builds whose preprocessed source is the same
(see Build time below). `tests/tb/run.sh --stop` ends a run at its first
failing scenario, stops the scenarios still running beside it and launches
no more, and the testbench check now always passes `--stop`.

The run was

    python3 flow/mutants.py --run --check testbench --scenarios ci --tb-jobs 3 --workers 1 \
        --compile-cache --report build/mutants/tb-ci.tsv --only <every active row>

on commit cccfddc (the RTL of release 1.1, unchanged since bd1eae1), seed 1, one row at
a time, three scenarios side by side. Every row saw the whole CI set: the
CI scenarios of `run.sh` less `selftest`, which compiles no design file, so
no planted fault can reach it. The eight scenarios of the normal testbench
check go first (`basic`, `retrain`, `reset_alone`, `pulse_errors`,
`config_race`, `clock_loss`, `rxc_stop`, `power_up`), then the other 16 in
the order of `run.sh`. A row ends at its first failing scenario. Because
three scenarios run side by side, the scenario named as the catch is the
first to end with a failure, and a scenario stopped beside it may have
failed later as well.

The unchanged tree passed all 24 scenarios before the first row (158 s with
the build taken from the cache). A time-out counts as caught only if a
scenario reports its simulated time limit and the unchanged tree passed it.
No row was caught that way, and no row ran into the runner's own wall-clock
limit. No mutant failed to build.

## Result

The CI set caught 21 of the 27 active RTL rows and none of the four rows in
the constraints and the Makefile, 21 of 31 in all. The eight scenarios alone
would have caught 15 of the 27 RTL rows: in every row caught by a later
scenario, all eight had passed first.

| Row | Unit | What the fault changes | Caught by (CI set) | Eight scenarios |
|---|---|---|---|---|
| M001 | capture | the RX engine clears its pending completion before the handshake takes it | `basic`, 74 s | caught |
| M003 | host | the receiver misreads the preamble and drops every frame | `retrain` (register port never answered), 58 s | caught |
| M005 | link | alignment drops on a single bad frame word | `pulse_errors`, 78 s | caught |
| M006 | lib | every `sync_bits` synchronizer has one stage | missed, 220 s | missed |
| M007 | link | the link monitor sees the clock stopped whenever it is not | `retrain` (links never aligned), 90 s | caught |
| M008 | link | any toggle makes a clock window clean | missed, 202 s | missed |
| M009 | link | the clock windows are 127 cycles, not 125 | missed, 214 s | missed |
| M010 | gen | the square of the cross term adds mq^2 instead of subtracting it | `cross_tx_reset`, 174 s | missed |
| M012 | gen | a tap weight of the second decimator | `basic`, 374 s | caught |
| M013 | gen | the cross term takes the other partner | `cross_tx_reset`, 180 s | missed |
| M014 | gen | stream 2b + 1 carries the cross term when IM5 is selected (Q half) | `basic`, 48 s | caught |
| M015 | gen | the cross term rounds down by one | `cross_tx_reset`, 158 s | missed |
| M017 | capture | the TX engine opens its window on a cycle without a pulse | `basic`, 98 s | caught |
| M018 | capture | the RX completion is accepted before the write pipeline has drained | `basic`, 98 s | caught |
| M019 | corr | a block of the correlator is held in reset while its reset is low | `basic`, 104 s | caught |
| M020 | corr | the lag chain fill is two cycles longer | `basic`, 48 s | caught |
| M021 | corr | a map write goes to both banks | `basic`, 54 s | caught |
| M022 | peak | the distance is taken before its multiplication ends | `calibrated`, 128 s | missed |
| M023 | peak | the stream walk steps back past a stream overwritten while the unit waits | missed, 202 s | missed |
| M024 | peak | the stream walk steps back after an abort in mid-map | `back_to_back_meta`, 138 s | missed |
| M025 | host | RX_OVERFLOWS counts down | missed, 192 s | missed |
| M026 | host | every register write takes its data one byte late | `basic`, 80 s | caught |
| M027 | host | the transmit framer's interframe gap ends after 4 bytes | missed, 180 s | missed |
| M028 | lib | the gray-coded word error counters count down | `pulse_errors`, 76 s | caught |
| M029 | lib | the read side of an asynchronous FIFO is held in reset outside reset | `basic`, 66 s | caught |
| M033 | capture | the snapshot sequence number counts down | `calibrated`, 116 s | missed |
| M035 | gen | the second decimator saturates every sum | `basic`, 50 s | caught |
| M004 | constraints | `rx_data_p[1]` as LVCMOS25 | missed, 180 s | missed |
| M030 | constraints | `rgmii_rx_ctl` moved to a ball in bank 2 | missed, 180 s | missed |
| M031 | constraints | `tx_frame_p` as LVCMOS25 | missed, 166 s | missed |
| M032 | flow | the Makefile's device is the 45k part | missed, 152 s | missed |

The times are each row's run of the testbench check, with its Verilator
build. The caught fraction by unit:

| Unit | Rows | CI set | Eight scenarios |
|---|---|---|---|
| capture | 4 | 4 | 3 |
| corr | 3 | 3 | 3 |
| gen (cross term: M010, M013, M015) | 6 | 6 | 3 |
| host | 4 | 2 | 2 |
| lib | 3 | 2 | 2 |
| link | 4 | 2 | 2 |
| peak | 3 | 2 | 0 |
| constraints | 3 | 0 | 0 |
| flow (Makefile) | 1 | 0 | 0 |
| All | 31 | 21 (68%) | 15 (48%) |

Lines from the scenarios that caught them:

    M001  ERROR first map set: CORRELATED stayed at 0, waited for 1
    M010  ERROR before the resets: map set 0 differs from .../tests/cases/short_cross in 192 of 768 words
    M022  ERROR calibrated: record 0 has delay 002955 and distance 6287 mm, the rule gives -21004 mm
    M024  ERROR pair 0: no report of snapshot 2 within 3 ms
    M026  ERROR register 00000010 reads c00000f9 after writing f9c00000
    M028  ERROR TX bad frame word just inside the window start: 5 bad frame words sent, word error count rose by 4294967293
    M033  ERROR calibrated: report of snapshot 65534 follows snapshot 0

The whole run took 4,349 s for 31 rows:

    mutants: 21 caught, 10 missed, 0 not built, 0 not judged, in 4349 s
    mutants: not caught: M006 M008 M009 M023 M025 M027 M004 M030 M031 M032
