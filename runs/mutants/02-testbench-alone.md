# The top-level testbench alone against the planted faults

Every active row of `flow/mutants.tsv` had been caught by a unit testbench,
the pin check, the crossing check or synthesis before its row ever reached
the top-level testbench, so nothing showed what the testbench finds by
itself. This run plants each active row in a copy of the tree and runs the
top-level testbench alone on it, with every scenario of the CI set.

## Method

`flow/mutants.py` gained four options for this run. `--check testbench`
runs every selected row against that one check, in place of the checks that
its row names. `--scenarios ci` gives the testbench check the CI set of
`tests/tb/run.sh`, and `--scenarios testbench` keeps the eight scenarios
that rows normally see. `--tb-jobs` sets the build threads and the scenarios side by side of each testbench run. `--compile-cache` lets every row's Verilator build
reuse the objects of earlier builds whose preprocessed source is the same
(see Build time below). `tests/tb/run.sh --stop` ends a run at its first
failing scenario, stops the scenarios still running beside it and launches
no more, and the testbench check now always passes `--stop`.

The run was

    python3 flow/mutants.py --run --check testbench --scenarios ci --tb-jobs 3 --workers 1 \
        --compile-cache --report build/mutants/tb-ci.tsv --only <every active row>

on commit cccfddc (the RTL of release 1.1, unchanged since bd1eae1), seed 1,
one row at a time, three scenarios side by side. Every row saw the whole CI set: the
CI scenarios of `run.sh` less `selftest`, which compiles no design file, so
no planted fault can reach it. The eight scenarios of the normal testbench
check go first (`basic`, `retrain`, `reset_alone`, `pulse_errors`,
`config_race`, `clock_loss`, `rxc_stop`, `power_up`), then the other 16 in
the order of `run.sh`. A row ends at its first failing scenario. Because
three scenarios run side by side, the scenario named as the catch is the
first to end with a failure, and a scenario stopped beside it may have
failed later as well.

A first attempt at fea3241 was stopped during its first row. Its `--stop`
waited for the next scenario to end before it stopped the others, so a row
whose faulty scenarios ran to their limits held the run for minutes.
cccfddc stops them as soon as a failure is seen.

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
| M013 | gen | the I part of the cross term's partner comes from the other neighbour | `cross_tx_reset`, 180 s | missed |
| M014 | gen | stream 2b + 1 carries the cross term when IM5 is selected (Q half) | `basic`, 48 s | caught |
| M015 | gen | the I part of the cross term rounds down, not to nearest | `cross_tx_reset`, 158 s | missed |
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

## Rows the CI set misses

Six RTL rows and the four rows outside the RTL pass every scenario. M025
changes a register answer and M027 the frames on the wire, and the
testbench now has a scenario for the first and a check aimed at the second
(next section). For the other rows the top-level testbench cannot see the
fault, for the reasons below. M023 changes records, but not in a way that
the card documents let the testbench judge.

| Row | Why the top-level testbench does not see it | Caught by |
|---|---|---|
| M006 | One synchronizer stage in place of two or three changes only the latency of each crossing by a cycle or two and the metastability margin, which a two-state simulation does not model. No map word, record or register answer changes. | `crossings` |
| M008 | The link drivers send clean clocks within 100 ppm of the nominal rate, which stop and return whole. The fault only qualifies a clock with fewer than 100 toggles in a 1 us window. Card Interfaces defines clock presence only as a clock that has run cleanly for 10 us, so a test of a slow or broken link clock cannot be derived from the card documents. | `unit-link` |
| M009 | The fault lengthens the 10 us qualification of a returning clock to 10.16 us. The CI scenarios see a returning clock only through register reads about 1.5 us apart and through the resume limit, which the full-size resume cases (outside the CI set) meet with 6.6 us to spare at worst. | `unit-link` |
| M023 | The fault changes which records of an overtaken snapshot are reported. Card Interfaces defines only the incomplete flag of such a report, and the testbench accepts any part of the model's records under it. Which streams are still owed depends on when the newer snapshot is taken and each of its streams is done inside clk_corr, which the pins do not show. | `unit-peak` (stream walk tests) |
| M004, M030, M031 | The testbench simulates the RTL and reads no constraint file. | `pins` |
| M032 | The testbench reads no device setting of the Makefile. | `synth` |

## New scenario and check

`rx_overflow` (`tests/tb/scenarios_overflow.svh`, now in the CI set) is
written from Card Interfaces, section Register map: RX_OVERFLOWS counts
good frames dropped because all four frame slots were full. After bring-up
it queues a 128-word map read, which the host port takes about 23 us to
serve (section Map read timing), and 16 register reads of ID right behind
it, without waiting for any response. Every read must either be answered
with status 0 and the ID value or be counted once in RX_OVERFLOWS, and at
least one must be dropped, so that the scenario shows it reached a full set
of slots. On the unchanged tree (seeds 1 to 5) 3 of the 16 reads are
answered and RX_OVERFLOWS goes from 0 to 13.

`rgmii_gap_check` (`tests/tb/rgmii_gap_check.sv`) watches the card's RGMII
transmit pins in every scenario and fails on fewer than 12 idle bytes
between two frames, the interpacket gap of IEEE Std 802.3, clause 4.4.2.
Card Interfaces does not restate that gap. Each scenario prints the shortest
gap it saw.

`python3 flow/mutants.py --run --check testbench --scenarios rx_overflow,report --tb-jobs 3
--workers 1 --compile-cache --keep --only M025 M027 M006 M008 M009 M023` on commit c77064c
ran the six RTL rows that the CI set had missed, 475 s:

    mutants: unchanged tree, bash tests/tb/run.sh --scenario rx_overflow,report --jobs 3 --stop: pass in 56 s
    mutants: M025 caught by testbench: rx_overflow after 102 s
    mutants: 1 caught, 5 missed, 0 not built, 0 not judged, in 475 s

    M025  rx_overflow: 3 of 16 register reads answered, RX_OVERFLOWS 0 to 4294967283
    M025  ERROR rx_overflow: 13 requests got no response, RX_OVERFLOWS rose by -13

M027 is still missed, and the gap check shows why. The framer's own gap is
12 bytes, but in these scenarios the next frame was never ready sooner
than 9 cycles later, so the shortest gap on the pins was 21 bytes (report
fragments) on the unchanged tree. The fault takes 8 bytes off, which
leaves 13 bytes, still a legal gap:

| Scenario | Shortest gap, unchanged | Shortest gap, M027 |
|---|---|---|
| `report` | 21 bytes | 13 bytes |
| `rx_overflow` | 31 bytes | 23 bytes |

No document of the card fixes a gap above the standard's, so the top-level
testbench cannot judge M027. The framer bench (`tests/unit/host/tb_eth_tx.sv`)
runs the framer with `start` held high, where the fault gives 11 bytes, and
catches it.

The gap check was seen to fail on a copy of the tree whose framer gap
(`GAP_BYTES` of `eth_tx.sv`) was set to 2, run with
`bash tests/tb/run.sh --scenario report,rx_overflow --jobs 3`:

    ERROR RGMII transmit: 11 idle bytes before frame 51, at least 12 needed
    RGMII transmit: 226 frames, shortest interframe gap 11 bytes, 3 below 12
    tb: report FAIL (3 errors, 3570.1 us simulated, seed 1, 30 s, ...)

In the CI set M025 and M027 stay listed as missed, since the CI set of the
first run did not hold `rx_overflow`. After this change the CI set catches
M025 with `rx_overflow`, so 22 of the 27 RTL rows.

| | CI set at cccfddc | CI set with `rx_overflow` (c77064c) |
|---|---|---|
| RTL rows caught | 21 of 27 | 22 of 27 (M025 by `rx_overflow`, one run of that scenario and `report`) |
| Rows outside the RTL caught | 0 of 4 | 0 of 4 (not run again, the testbench reads neither file) |
| Missed | M006, M008, M009, M023, M025, M027 | M006, M008, M009, M023, M027 |

## Time added to the CI stage

`bash tests/tb/run.sh --jobs 3` on commit c77064c, with the build cold for
the testbench's own code, passed 26 of 26 (the self-test and 25 scenarios)
in 477 s wall, of which the Verilator build took 339 s. `rx_overflow` took
4 s wall (408.5 us simulated), run beside the other scenarios, so it adds
at most 4 s to the stage. The build of the changed testbench took 339 s
against 370 s for the unchanged tree at the start of this run, which was
built under heavier load from other users. CI starts the stage with
`--jobs 4`, which was not timed, and the last CI run took 503 s for it.

## Build time

Each row rebuilds the testbench in Verilator, which took 370 s from cold
here, most of it the 12.9 MB file of the testbench's own tasks. With
`--compile-cache` make runs `flow/mutants.py --compiler-cache` in front of
the compiler. It preprocesses each generated file without line markers and
copies the object of an earlier build whose preprocessed text and options
are the same, and otherwise compiles and stores the new object. A planted
fault changes one or a few groups of generated classes, so a row's build
mostly took 39 s. The 27 RTL rows compiled 43 new objects between them, and
the four rows outside the RTL compiled none, as an unchanged design should.
Because the key is the preprocessed text, a changed line of generated code
always misses the cache.

## Not run or not checked

- Seed 1 only for the planted-fault runs. `rx_overflow` passed on seeds 1
  to 5 on the unchanged tree.
- Rows M004, M030, M031 and M032 were not run against the new CI set, and
  the rows caught at cccfddc were not run again at c77064c.
- The CI set with `--jobs 4`, as CI runs it, was not timed, and the whole
  CI set (`make test`) was not run.
- `make mutants` was not run, so the rows' own checks were not run again
  in this work. The testbench check that they name now passes `--stop`,
  which changes only how soon a caught row ends.
