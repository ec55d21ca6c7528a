# Full-size snapshot with cross terms selected

`make fullsim` now runs the `basic` scenario at full size on two cases side
by side from one Verilator build: `full_basic`, as before, and the new
`full_cross`. `full_cross` was written with `full_basic` by
`python3 model/write_vectors.py --only full` and selects BASIS_SELECT 0x4E,
so branch 1 carries the cross term with partner 2, branch 2 with partner 1
(the diagonal pair, both partner choices), branch 3 with partner 0 (the
wrap) and branch 0 stays on IM5. NORM_SHIFT is 0x0101, so each cross term
has a partner shift other than its own. The scene plants one cross term on
each selected branch and an IM5 on branch 0, each on its own RX branch at
delays of 157.3 to 501.2 samples behind a lag offset of 100.

The `basic` scenario now also reports the snapshot rate. It notes the time
at which CORRELATED is first seen at the count of each held map set, polled
every 2 us, and fails at the full size if the rate between the two is below
120 a second (`+minimum_rate` sets another bar), or if either set was
complete before its wait began.

The run was `make fullsim` (`bash tests/tb/run.sh --full --jobs 4`) on the
tree of commit 41fafb8, seed 1, with no other run of this work on the
machine during the build. `make fullsim` was repeated on commit 808cbe4,
whose later changes touch only the short-size cross-term scenarios, and
gave the same map sets, times and rates (second column of each pair
below).

    [11927500.0 ns] first map set: map set 0 (start 64, lag 100, generation 3) matches .../tests/cases/full_cross
    [19794400.0 ns] second map set: map set 1 (start 64, lag 100, generation 3) matches .../tests/cases/full_cross
    [19795900.0 ns] RATE map sets 1 to 2 completed 7867.2 us apart: 127.1 snapshots a second, at least 120 needed
    SCENARIO basic PASS: 0 errors, 19801.9 us simulated, seed 1

| Figure | `full_basic` | `full_cross` |
|---|---|---|
| Result | pass, 0 errors | pass, 0 errors |
| Map sets compared | 2, 16,384 words each, equal to the model | 2, 16,384 words each, equal to the model |
| Links up after power-on | 477.6 us | 477.6 us |
| Time between the two map sets | 7,867.1 us | 7,867.2 us |
| Snapshot rate | 127.1 a second, against 120 | 127.1 a second, against 120 |
| Simulated time | 19,802.2 us | 19,801.9 us |
| Wall time of the simulation (41fafb8, 808cbe4) | 181 s, 176 s | 190 s, 167 s |

The build took 551 s and 303 s, and the whole command 743 s and 481 s, on
a machine shared with other users' runs. The interval matches the
7,867.3 us of the release record, so selecting the cross term leaves the
rate unchanged, as it should, since the correlator's schedule does not
depend on the basis.

The rate check was seen to fail once with the same binary:
`bash tests/tb/run.sh --full --jobs 4 --scenario full_cross --plusargs +minimum_rate=130`.

Not run at full size: detection records (the `basic` scenario compares maps
only), a BASIS_SELECT write during traffic, a TX reset with cross terms
selected, and every other selection than 0x4E. Those run in CI at the
short size (`cross_mixed`, `cross_select_race`, `cross_tx_reset`). One seed
was run.
