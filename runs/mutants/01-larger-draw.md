# A larger planted-fault draw

The planted-fault table had 6 rows for about 10,000 lines of RTL, and an
earlier attempt at about 30 rows gave no result in 55 minutes. Every RTL row
ran its unit's whole `run.sh` and then the top-level testbench on eight
scenarios, and a slow unit (the generators take 520 s) or a row that reached
the top level (about 400 s) held a worker for many minutes. This record
covers the faster runner, 29 new rows, two full runs of the table and the
tests written for the faults that survived the first run.

## Runner

Times of the unchanged tree at commit 28c9d24, three units side by side,
`-j 2` each, show where a row spends its time:

| Check | Seconds |
|---|---|
| `tests/unit/gen/run.sh` | 520 |
| `tests/unit/host/run.sh` | 120 |
| `tests/unit/link/run.sh` | 88 |
| `tests/unit/lib/run.sh` | 44 |
| `tests/unit/ecp5/run.sh` | 33 |
| `tests/unit/corr/run.sh` | 30 |
| `tests/unit/peak/run.sh` | 28 |
| `tests/unit/capture/run.sh` | 26 |
| `flow/lint.sh` | 17 |
| `tests/tb/run.sh`, eight scenarios, `--jobs 2` | 391 |

A row now names its checks (`lint`, `unit-<unit>`, `testbench`, `pins`,
`crossings`, `flow-tests`, `synth`), and they run in order until one fails.
A unit check is `run.sh --file <file> --stop`, which runs only the benches
that compile the row's file and ends at the first failure, so a fault caught
early costs seconds. The top-level testbench runs only for a fault that the
unit's own benches miss, on the same eight scenarios as before. Each distinct
check runs once on the unchanged tree before it judges a fault, and a row
whose check fails there is not judged. A fault that lint rejects with an
error counts as not built. The four RTL rows of the old table keep their old
checks, written out as `unit-<unit>+testbench`. The unit benches and the
top-level testbench were not otherwise changed.

## Draw

The 29 new rows were drawn with `flow/mutants.py --draw`, committed before
they ran (f431d7d, ee1cead, 28174db):

| Rows | Command |
|---|---|
| M007 to M009 | `--draw 3 --unit link --seed 11` |
| M010 to M012 | `--draw 3 --unit gen --seed 12` |
| M013 to M015 | `--draw 3 --unit gen --match 'cross\|partner\|_mixed\|to_next\|to_previous' --seed 13` |
| M016 to M018 | `--draw 3 --unit capture --seed 14` |
| M019 to M021 | `--draw 3 --unit corr --seed 15` |
| M022 to M024 | `--draw 3 --unit peak --seed 16` |
| M025 to M027 | `--draw 3 --unit host --seed 17` |
| M028, M029 | `--draw 2 --unit lib --seed 18` |
| M030, M031 | `--draw 2 --source constraints --seed 19` |
| M032 | `--draw 1 --source flow --seed 20` |
| M033 | `--draw 1 --unit capture --seed 21`, in place of M016 |
| M034 | `--draw 1 --unit gen --seed 22`, in place of M011 |
| M035 | `--draw 1 --unit gen --seed 23`, in place of M034 |

The operator `swap_select` (exchange the two arms of `c ? a : b`) was added
before the draw, because most cross-term lines are selections. The flow
operators change the device, package or speed grade in the Makefile and
`flow/pnr.sh`, or drop a synthesis option of `flow/synth.ys`.

## Runs

Run 1 was `make mutants` (three rows at a time) at commit f431d7d, 31 active
rows, 3,174 s. Run 2 was `make mutants` at commit ee1cead, after the link
monitor test and the two equivalents, 32 active rows, 2,324 s. Run 3 was
`python3 flow/mutants.py --run --only M027 M035 --workers 2` at commit
4cb10d1, after the framer test, 486 s. A row's time includes the run of its
checks on the unchanged tree when it was the first row to need them, which
is why M013 took 424 s in run 2 and 92 s in run 1.

| Row | File | Operator | Checks | Run 1 | Run 2 |
|---|---|---|---|---|---|
| M001 | `capture_rx.sv` | and_to_or | unit-capture+testbench | caught by unit-capture, 97 s | caught by unit-capture, 96 s |
| M002 | `snapshot_capture.sv` | or_to_and | unit-capture+testbench | equivalent, not run | equivalent, not run |
| M003 | `rgmii_rx.sv` | negate_condition | unit-host+testbench | caught by unit-host, 335 s | caught by unit-host, 291 s |
| M004 | `pim_card.lpf` | io_type_lvds_to_lvcmos | pins | caught by pins, 5 s | caught by pins, 4 s |
| M005 | `link_deframer.sv` | equal_to_not_equal | unit-link+testbench | caught by unit-link, 135 s | caught by unit-link, 136 s |
| M006 | `sync_bits.sv` | last_index_to_first | crossings | caught by crossings, 4 s | caught by crossings, 4 s |
| M007 | `link_monitor.sv` | equal_to_not_equal | lint+unit-link+testbench | caught by unit-link, 149 s | caught by unit-link, 123 s |
| M008 | `link_monitor.sv` | and_to_or | lint+unit-link+testbench | missed, 1,037 s | caught by unit-link, 94 s |
| M009 | `link_monitor.sv` | minus_to_plus | lint+unit-link+testbench | missed, 932 s | caught by unit-link, 36 s |
| M010 | `im_products.sv` | minus_to_plus | lint+unit-gen+testbench | caught by unit-gen, 491 s | caught by unit-gen, 481 s |
| M011 | `first_decimator.sv` | plus_to_minus | lint+unit-gen+testbench | missed, 1,249 s | equivalent, not run |
| M012 | `second_decimator.sv` | minus_to_plus | lint+unit-gen+testbench | caught by unit-gen, 537 s | caught by unit-gen, 545 s |
| M013 | `im_products.sv` (cross term) | swap_select | lint+unit-gen+testbench | caught by unit-gen, 92 s | caught by unit-gen, 424 s |
| M014 | `im_products.sv` (cross term) | swap_select | lint+unit-gen+testbench | caught by unit-gen, 92 s | caught by unit-gen, 84 s |
| M015 | `im_products.sv` (cross term) | plus_to_minus | lint+unit-gen+testbench | caught by unit-gen, 84 s | caught by unit-gen, 84 s |
| M016 | `capture_control.sv` | plus_to_minus | lint+unit-capture+testbench | missed, 510 s | equivalent, not run |
| M017 | `capture_tx.sv` | negate_condition | lint+unit-capture+testbench | caught by unit-capture, 122 s | caught by unit-capture, 104 s |
| M018 | `snapshot_capture.sv` | and_to_or | lint+unit-capture+testbench | caught by unit-capture, 120 s | caught by unit-capture, 104 s |
| M019 | `correlator.sv` | negate_condition | lint+unit-corr+testbench | caught by unit-corr, 82 s | caught by unit-corr, 72 s |
| M020 | `correlator.sv` | minus_to_plus | lint+unit-corr+testbench | caught by unit-corr, 79 s | caught by unit-corr, 40 s |
| M021 | `map_store.sv` | and_to_or | lint+unit-corr+testbench | caught by unit-corr, 80 s | caught by unit-corr, 82 s |
| M022 | `peak_map.sv` | negate_condition | lint+unit-peak+testbench | caught by unit-peak, 58 s | caught by unit-peak, 60 s |
| M023 | `peak_unit.sv` | plus_to_minus | lint+unit-peak+testbench | missed, 486 s | missed, 831 s |
| M024 | `peak_unit.sv` | plus_to_minus | lint+unit-peak+testbench | missed, 469 s | missed, 781 s |
| M025 | `host_regs.sv` | plus_to_minus | lint+unit-host+testbench | caught by unit-host, 274 s | caught by unit-host, 228 s |
| M026 | `host_engine.sv` | constant_plus_one | lint+unit-host+testbench | caught by unit-host, 288 s | caught by unit-host, 254 s |
| M027 | `eth_tx.sv` | plus_to_minus | lint+unit-host+testbench | missed, 610 s | missed, 636 s; run 3 caught by unit-host, 262 s |
| M028 | `gray_count_sync.sv` | plus_to_minus | lint+unit-lib+testbench | caught by unit-lib, 30 s | caught by unit-lib, 40 s |
| M029 | `async_fifo.sv` | negate_condition | lint+unit-lib+testbench | caught by unit-lib, 28 s | caught by unit-lib, 40 s |
| M030 | `pim_card.lpf` | move_ball_to_bank_2 | pins | caught by pins, 2 s | caught by pins, 2 s |
| M031 | `pim_card.lpf` | io_type_lvds_to_lvcmos | pins | caught by pins, 2 s | caught by pins, 2 s |
| M032 | `Makefile` (device) | device_45k | flow-tests+synth | caught by synth, 530 s | caught by synth, 534 s |
| M033 | `capture_control.sv` | plus_to_minus | lint+unit-capture+testbench | not drawn yet | caught by unit-capture, 60 s |
| M034 | `csd_sum.sv` | plus_to_minus | lint+unit-gen+testbench | not drawn yet | not built, 8 s |
| M035 | `second_decimator.sv` | and_to_or | lint+unit-gen+testbench | not drawn yet | run 3 caught by unit-gen, 485 s |

Some lines from the checks that caught them:

    M032  ERROR: Unsupported package 'CABGA756' for 'LFE5U-45F'.
    M029  FAIL writes 90%, reads 20%: every word read once, in order (full seen 3025 cycles, empty 4027) (1 errors)
    M009  FAIL clock present after 1269 cycles, 10 clean windows of 125
    M027  FAIL ARP replies: shortest gap 11 bytes, at least 12
    M034  %Error: rtl/gen/csd_sum.sv:220:38: Size-changing cast to zero or negative size

No row was caught by the top-level testbench, and none by lint. Every catch
came from the unit's own benches, the pin check, the crossing check or the
synthesis and packing stage.

## Caught fraction

| | Run 1 | After the new tests (runs 2 and 3) |
|---|---|---|
| Active rows | 31 | 31 |
| Caught | 24 (77%) | 29 (94%) |
| Missed | 7 (M008, M009, M011, M016, M023, M024, M027) | 2 (M023, M024) |
| Equivalent, not run | 1 (M002) | 3 (M002, M011, M016) |
| Not built | 0 | 1 (M034) |

Run 1 counts every missed row. Two of its seven were later shown equivalent,
so against the 29 rows that are not equivalent it caught 24 (83%).

## New tests

`tests/unit/link/tb_link_monitor.sv` drives the monitor's toggle at an exact
number of transitions per 125-cycle window. It requires presence exactly ten
windows after power-up, none at 99 transitions a window or with a 12-cycle
gap every three windows, and presence at 100 transitions and with 5-cycle
gaps. M008 (any transition made a window clean) failed the 99-transition
case, and M009 (127-cycle windows) failed both that case and the power-up
time. A corrupted threshold (`+corrupt`) must fail, and does.

`tests/unit/host/tb_eth_tx.sv` runs the framer alone with `start` held high
and requires 12 idle bytes between frames. The framer gives 19 (its 12-byte
gap plus seven setup cycles), and M027, whose gap ends after 4 bytes, gives
11. The host port bench had missed it because its frames never followed each
other closer than 35 bytes, and a probe that measured that gap in a copy of
`tb_host_port` found 27 bytes with M027 planted. A copy of `eth_tx` with a
4-byte gap is planted by `run.sh` and must fail.

## Equivalent faults

M011 turns the write pointer of the first decimator's odd-sample buffer from
counting up to counting down. The buffer is read and written at the same
address and DEPTH is 4, a power of two, so every word is still delayed by
four writes. Only the order of the four stale words read after a reset
differs, and the capture engine refuses a window until FILTER_SPAN clean
samples have passed.

M016 makes the arm tag count down. Tags are only compared for equality and
travel unchanged, and counting down from the same power-on value visits all
16 tags with period 16, tag 0 first, so every completion matches as before.

M002 was already listed as equivalent, with its reason in the table.

## Open survivors

M023 and M024 are in the stream walk of `peak_unit.sv`. M023 steps back
instead of forward past a stream that a newer snapshot has overwritten while
the unit waits for it, and M024 does the same after an abort in mid-map.
Both wrap from stream 0 to stream 7, so the unit reports stream 7 and drops
the intact streams between. The correct unit moves on to the first intact
stream. With evenly spaced streams the unit either keeps up or is overtaken
again on each later stream, so by this reasoning both walks report the same
records there, and neither the peak unit bench (including `short_overrun`)
nor the top-level testbench saw a difference. The test they need is a peak unit case in which
the host holds the report FIFO full while a newer snapshot in the same bank
finishes its stream 0 (so streams 0 and 1 are overwritten at once), then lets
go while streams 2 to 7 stay intact, and which requires every record of
streams 2 to 7. It was not written in this run. They stay active and fail
`make mutants`. Run 4 below adds the tests that catch them.

## CI

CI now plants nine rows (`ci_rows` in `flow/run_tests.sh`): M001, M003, M004
(constraints), M005, M006, M013 (cross term), M019, M022 and M029. Alone at
commit 4cb10d1, `python3 flow/mutants.py --run --only` on those rows took
496 s with three rows at a time and caught all nine, against 169 s for the
five rows of the old stage. The gen check on the unchanged tree (322 s) and
M013 (88 s after it) are the longest path. The whole CI set (`make test`) was
not run, because it needs more than the six cores this run had, so its wall
time with the new stage is not measured. The stage runs beside synthesis and
packing, which took 529 s on the last clean CI run.

## Found on the way

`tests/unit/lib/run.sh` draws a random second seed when `LIB_SEEDS` is not
set. On seed 58690 `tb_settings_sync` fails one check, "two writes on
consecutive source cycles ... every update is a word the source wrote, in
order", with three errors of the form `dst_updated with ada0e05c (write 2823)
after write 2824`, and `LIB_SEEDS=58690` repeats it. The cause was in the
bench, which matched an update to the latest write of a repeated value; it
was fixed after this run (`runs/unit-lib/01-settings-sync-repeated-writes.md`).
The planted-fault runs set `LIB_SEEDS="1 2"` so that a fault
and the unchanged tree run alike.

## Not run or not checked

- The whole CI set and `make release` were not run. Of the changed unit
  scripts, `gen` (49 passed), `host` (191 passed), `link` (21 passed),
  `capture`, `corr`, `peak` and `lib` (seeds 1 and 2) were run without
  `--file` at the final commits and pass; `ecp5` was not changed.
- The top-level testbench ran only on the eight scenarios of the runner, on
  the rows that reached it.
- Rows in `flow/pnr.sh` can be drawn, but their only check that could see a
  fault is place and route, which no row runs.
- Run 2 repeated the rows of run 1 that were already caught, and run 3 ran
  only M027 and M035, so the final state of all rows is the sum of runs 2
  and 3, not one run.

## Stream walk test (run 4)

M023 and M024 survived because `short_overrun`, the only peak unit test in
which streams are overwritten, accepts any exact subset of the records of a
broken snapshot, and the mutated walk reports such a subset. Two tests now
drive the map store events one at a time and demand, stream by stream, what
section Map store ownership of the peak unit README requires: every record of
a stream that is never overwritten during the search, none of a stream
overwritten before the unit can start it, a leading part of a stream
overwritten while it is searched, and `incomplete` on the last word.

| Test | Events | Rule of the broken snapshot |
|---|---|---|
| `overwrite_mid_map` | report FIFO held full, take in bank 0 while stream 0 is searched, then the newer stream 0 in the same bank while stream 1 is searched, FIFO let go | streams 0 and 1 a leading part, 2 to 7 whole |
| `overwrite_pending` | report FIFO held while the unit searches snapshot 0, snapshot 1 (bank 1) completes and waits, take of snapshot 2 (bank 0), FIFO let go | stream 0 none, 1 to 7 whole |

The faults show only in these states. After an abort in mid-map at stream
`s` above 0, M024 steps back to `s - 1`, which is overwritten too, and the
unchanged wait step walks forward again, so only two cycles are lost. Only an
abort at stream 0 wraps to stream 7. A take aborts stream 0 as soon as it
arrives, and a newer stream 0 replaces a waiting snapshot, so the unit cannot
see streams 0 and 1 overwritten at once. M023 is reached only when the unit
starts a waiting snapshot whose stream 0 a take has already overwritten.
Neither row is equivalent, and `flow/mutants.tsv` is unchanged. Each test also
checks that it reached its state (the stream searched, the waiting snapshot,
the full FIFO) from the unit's internal signals, and fails if it did not.

`python3 flow/mutants.py --run --only M023 M024 --workers 2` at commit
19c1b01, two rows at a time, 107 s wall:

    mutants: unchanged tree, bash tests/unit/peak/run.sh --file rtl/peak/peak_unit.sv --stop: pass in 44 s
    mutants: M024 caught by unit-peak after 106 s
    mutants: M023 caught by unit-peak after 106 s
    mutants: 2 caught, 0 missed, 0 not built, 0 not judged, in 107 s

    M023  FAIL: snapshot 1 (tests/cases/peak_mask_short): record 16 of stream 1 missing, word 0 is 2a31c...
    M024  FAIL: scenario missed its state at cycle 192725: stream 1 of snapshot 1 searched
    M024  FAIL: snapshot 1 (tests/cases/peak_mask_short): record 32 of stream 2 missing, word 2 is 1081c...

The word named in each failure is a record of map 28 (stream 7), as
expected of the wrap. M024 does not reach `overwrite_pending` because the
check stops at the first failure, and M023 passes `overwrite_mid_map`. The
same command at 7350698 and 2758887, before the state check on stream 1 and
the failing self-test were added, also caught both rows (117 s wall each time). `bash
tests/unit/peak/run.sh` at 19c1b01 gives 15 passed, 0 failed, and `--file
rtl/peak/peak_unit.sv` gives 14 (no constants check). With every stream
demanded (`+demand_every_stream`), `overwrite_pending` must fail, and does:
`record 0 of stream 0 missing`.

| | After runs 2 and 3 | After run 4 |
|---|---|---|
| Active rows | 31 | 31 |
| Caught | 29 (94%) | 31 (100%) |
| Missed | 2 (M023, M024) | 0 |
| Equivalent, not run | 3 (M002, M011, M016) | 3 |
| Not built | 1 (M034) | 1 |

The fraction is the sum of runs 2, 3 and 4, not one run of `make mutants`,
which was not run again. The new tests run at the short size only, with the
correlator's pace changed between snapshots (300 cycles a stream, then 20,000)
so that the unit is overtaken where the scenario needs it. Aborts in mid-map
after stream 1 are still checked only by `short_overrun`. The top-level
testbench was not run on either row, because the unit check caught both
first, and M023 and M024 were not added to the rows that CI plants.

## Every row in one run (run 5)

`make mutants MUTANT_WORKERS=5` on commit 765affd, with the stream walk
tests and the settings crossing bench fix in the tree, ran every active row
in one run of 1,352 s:

    mutants: 31 caught, 0 missed, 0 not built, 0 not judged, in 1352 s

| Check that caught | Rows |
|---|---|
| unit-capture | M001, M017, M018, M033 |
| unit-host | M003, M025, M026, M027 |
| unit-link | M005, M007, M008, M009 |
| unit-gen | M010, M012, M013, M014, M015 (cross term: M013 to M015), M035 |
| unit-corr | M019, M020, M021 |
| unit-peak | M022, M023, M024 |
| unit-lib | M028, M029 |
| pins | M004, M030, M031 |
| crossings | M006 |
| synth | M032 |

The caught fraction is 31 of 31 active rows from this single run. M002, M011
and M016 stay listed as equivalent and M034 as not built, each with its
reason in `flow/mutants.tsv`. No row was caught by the top-level testbench
or by lint, so those two checks have not been seen to catch a fault of this
table. The longest rows were the generators' (306 to 537 s) and the
synthesis row (563 s).
