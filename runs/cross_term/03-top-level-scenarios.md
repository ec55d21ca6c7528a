# Cross-term scenarios at the top level

Before this run no top-level scenario selected the cross term, so the path
from BASIS_SELECT through the generators, the capture engine's returned
selection, the correlator and the peak unit to the report was checked only
unit by unit. Three scenarios were added to the CI set of
`tests/tb/run.sh`: `cross_mixed`, `cross_select_race` and `cross_tx_reset`.
They run on `tests/cases/short_cross` and the same link data under three
other selections, written by `python3 tests/tb/make_cross_cases.py` (see
`tests/tb/README.md`, section Scenarios and the case table). No RTL was
changed, and no RTL fault was found.

## Results

`bash tests/tb/run.sh` on the tree of commit 4f8e277, seed 1:

    tb: cross_mixed PASS (0 errors, 4531.6 us simulated, seed 1, 47 s)
    tb: cross_select_race PASS (0 errors, 6120.2 us simulated, seed 1, 62 s)
    tb: cross_tx_reset PASS (0 errors, 2673.3 us simulated, seed 1, 29 s)
    25 passed, 0 failed

    cross_select_race: 4 writes during a correlation, 2 during a peak search
    cross_select_race: records of whole reports, 448 IM3, 288 IM5, 152 cross term; cross records by branch-partner 0-3:42 1-2:32 2-1:30 3-0:48

Each scenario failed on a spoiled input with the same binary (11, 24 and 3
errors), and a copy of 4f8e277 with the peak unit's selection taken from
the live register failed `cross_select_race` (4 errors) in the two rounds
whose write lands before the peak unit takes the snapshot's selection:

    ERROR round 0, BASIS_SELECT 00000039 to 00000000 0 us after the take: report of snapshot 2 (generation 3, BASIS_SELECT 00000039) differs from the detections of .../short_cross_threshold16
    ERROR round 3, BASIS_SELECT 000000c6 to 000000f0 0 us after the take: report of snapshot 5 (generation 6, BASIS_SELECT 000000c6) differs from the detections of .../short_cross_c6_threshold16

The details are in `tests/tb/README.md`, section Results.

## Wall time of the CI stage

The first form of the scenarios lengthened the Verilator build from 301 s
to 477 s, because each call of the map set check inlined a whole map set
read into the largest generated file (12.7 MB to 15.2 MB). Those steps now
run in one process.

| Tree | Build | Scenarios | `bash tests/tb/run.sh` |
|---|---|---|---|
| 28c9d24, 22 scenarios | 301 s, 302 s | 130 s, 124 s | 431 s, 426 s |
| 0cd359d, 25 scenarios | 477 s | 198 s | 675 s |
| 4f8e277, 25 scenarios | 296 s | 208 s | 504 s |

Each new tree was built side by side with the old one on a shared machine,
with 2 build jobs. A first pair of runs, 28c9d24 alone (489 s) and 696cfe3
beside another build (801 s), is not comparable and is left out of the
table.

## Not checked

Only seed 1 was run. The scenarios run at the short size only, so no
detection record with a cross term is compared at the full size, and no
BASIS_SELECT write during traffic or TX reset with cross terms selected
runs at the full size (`runs/fullsim/03-cross-term.md`). The CI stage with
`--jobs 4`, as `flow/run_tests.sh` starts it, was not timed. The planted
fault is not in `flow/mutants.tsv`, so CI does not run it.
