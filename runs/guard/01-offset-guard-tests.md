# Pulse-offset guard and discard causes against the specification

The tests of this run were written from the Card Specification (sections
Pulse-offset guard, Arming and the pulse token, Tags generations and
time-out, Discard causes, Resume after a link clock returns) and Card
Interfaces (Register map, Discard counters, Register map versions, Report
datagram, the `snapshot_capture` ports), before the RTL of the guard
existed. They were then run on the merge of the RTL into the test branch,
commit 3b1cc1b and later merges named below. The RTL was read only for the
names of the ports and signals that the benches connect to or probe.

## Offset measurement bench

`tests/unit/capture/tb_offset_measurement.sv` drives `basis_generators` and
`snapshot_capture` at the full size with both link clocks at 8,138 ps, the
RX clock started at a set phase after a TX edge. The applied offset `d` is
taken from the pulse words at the generator input and at the capture's RX
input, each timed at the edge that samples it. Each case relocks the RX
link at a new offset and phase and judges three slot markers and every
snapshot captured after the relock, the first one among them. The guard
reference is moved after each case's first marker to 0, +2, -3, +3 or -2
cycles from the measured offset with a tolerance of 2, and every seventh
case disables the guard.

    bash tests/unit/capture/run.sh

| Cases | Applied offset | Phases (RX samples) | delta - d (cycles) |
|---|---|---|---|
| 0 to 6, 33 | -120.0 us | 0, 1/4, 1/2, 3/4, 0.13, 0.41, 0.89 | 0.000 to 0.480 |
| 7 to 13 | 0 | the same | 0.000 to 0.480 |
| 14 to 18 | -60, -1, +1, +60, +120 us | 0 or 0.41 | 0.000 to 0.360 |
| 19 to 25 | +126.1 us, paired with the same slot | the seven | 0.000 to 0.480 |
| 26 to 32 | +126.3 us, read one slot (30,720 cycles) lower | the seven | 0.000 to 0.480 |

Over all 34 cases `delta - d` ran from 0.000 to 0.480 cycles (centre 0.240,
mean of the case centres 0.172), inside the bound `-1.5 < delta - d <= 1`
in every case, and every case paired as the specification gives. The
specification's table of `D_token` stages is still empty, so the bench
judges the spread (below 2.5 cycles) and, since every case meets it, the
bound itself (`+absolute_bound`). Every token offset equalled the marker
of its own slot, and every marker's `marker_outside` equalled the guard
rule. The bench took 11.2 s to build and 16.8 s for 41 ms simulated.

### RTL fault: a snapshot's mark follows the guard settings after its decision

17 checks failed, all of one kind. When the guard settings change between a
token's decision and the end of its RX window, the snapshot's mark is
judged against the new settings. Card Interfaces gives MAP_META [20] as the
mark "when its pulse token was decided". From the run:

    check case 2 (RX well ahead, -120.00 us, phase 0.50 sample): snapshot 6 with offset -14744 carries mark 1, reference -14743, tolerance 2, enable 1: FAIL
    check case 7 (near zero, 0.00 us, phase 0.00 sample): snapshot 21 with offset 0 carries mark 1, reference -14740, tolerance 2, enable 0: FAIL

In case 2 the reference at the decision was -14743 (difference 1, inside),
and -14747 was set two `sclk_rx` cycles after the slot's marker, about 35 us
before the RX window ended. In case 7 the guard was disabled at the
decision and enabled afterwards. `capture_rx` forms `token_mark` every
cycle from the live `pulse_reference`, `pulse_tolerance` and `pulse_enable`
and latches it into the completion at the last write.

The guard branch changed this in its commit 071a1e1 (the mark taken with
the settings of the decision and held). On the second merge, commit
83ef042, the bench passed 171 of 171 checks with the same `delta - d` of
0.000 to 0.480 cycles in every case, and the capture unit 2,005 of 2,005.

### Checks shown failing

| Bad input | Caught by |
|---|---|
| expected offset of case 7 spoiled by 3 cycles, cases 0, 7 and 27 (`run.sh` runs it every time) | spread over every case, 3.000 cycles |
| `marker_outside` with `>=` in place of `>` on the positive side, cases 1 and 4 | case 4, reference 2 below: two markers outside at a difference of 2 |
| token offset one more than the marker's, cases 0 and 7 | six snapshots whose offset differs from their slot's marker |
| half-slot threshold 8 samples lower, case 26 | pairing of +126.3 us and the bound (30,720 cycles) |
| `TOKEN_DELAY` one cycle higher, cases 7 and 11 | bound, case 11 at 1.480 cycles; the spread alone passed |

Each fault was planted in a scratch copy of commit a1ff0e0, outside the
repository.

## Top-level scenarios

Five scenarios were added to the CI set of the top-level testbench
(`tests/tb/scenarios_guard.svh`, described in `tests/tb/README.md`). The
first run was on commit c3f69e3 (the merge with the offset measurement
bench in its own folder), `guard_resets` again on a2d50bf after a fault of
the testbench was fixed.

    bash tests/tb/run.sh --scenario guard_sample_move,guard_edge_move,guard_outage,guard_resets,guard_discards,basic,offset_limit --jobs 2

| Scenario | Result | Simulated | Wall time | Figures |
|---|---|---|---|---|
| `guard_sample_move` | pass | 1,903 us | 20 s | reference 126 cycles; one RX sample later read 130 (true 129.38), marked in MAP_META, MAP_PULSE_OFFSET, STATUS [10] and 10 of 10 report headers, PULSE_EXCURSIONS 1 to 18; back and both disabled steps unmarked, 0 excursions |
| `guard_edge_move` | pass | 2,021 us | 24 s | reference 1,109 cycles (RX 9 us behind); 31 samples later read -815 (true -815.72), one slot of 2,048 cycles below 1,233, marked in the same four places, PULSE_EXCURSIONS 0 to 18 |
| `guard_outage` | pass | 936 us | 11 s | 7 invalid reads in each outage; valid again 143.1 us (RX) and 139.6 us (TX) after the stop, at 126 and 125 against 126 before; first snapshots after the relocks 126 and 125 cycles, unmarked |
| `guard_resets` | pass on a2d50bf | 1,969 us | 19 s | 5,619 refused (status 4), 5,618 taken; PULSE_OFFSET invalid right after both link releases, PULSE_REFERENCE 0x8000_7123 kept; clk_corr sweep 33 reads with status 3 and 27 with SNAPSHOTS 0, the earliest on the corr bus 10.0 clk_corr cycles after the reset ended; after the clk_host reset the first answered read came 11.4 us after the release with PULSE_REFERENCE 0 |
| `guard_discards` | pass | 1,686 us | 18 s | each cause once, the late token and the refusal twice each (table below) |

Over the three judged scenarios 230 slot markers and 147 snapshots lay
within the bound, `delta - d` from 0.077 to 0.870 cycles, and 75 report
headers carried their snapshot's offset and mark.

| Step of `guard_discards` | DISCARDS | Counter | WRONG_TAG |
|---|---|---|---|
| RX soft reset while a bank is armed | +1 | DISCARD_LINK +1 | +2 |
| token lost by a force for 20 us | +1 | DISCARD_TIMEOUT +1 | 0 |
| bad TX frame word in the basis window (second attempt) | +1 | DISCARD_TX_WINDOW +1 | 0 |
| bad RX frame word in the RX window | +1 | DISCARD_RX_WINDOW +1 | 0 |
| START_OFFSET 64 with the RX pulse 3 us ahead | +2 | DISCARD_LATE_TOKEN +2 | 0 |
| sum 5,618 with the RX pulse 1 us behind | +2 | DISCARD_REFUSED +2, STATUS [11] set, then clear after the next full bank | 0 |
| TX generation forced for 20 us | +1 | DISCARD_GENERATION +1 | 0 |

Every counter moved by exactly the discards that `snapshot_capture` gave
with its cause, and DISCARDS by their sum. The first bad TX word fell
outside any armed capture and discarded nothing, so the step was repeated.
Both wrong-tag completions came in the step of the RX reset. The
testbench checks their count against the `wrong_tag` port, not which
capture sent them.

The first run of `guard_resets` failed on the testbench: after the clk_host
reset it expected TX_GENERATION to stay when the case's NCO_INCREMENT and
NORM_SHIFT were written again, because its own copy of those settings was
not cleared with the card's. With the copy cleared it passed.

`PULSE_EXCURSIONS` counts in `sclk_rx` and clears with every RX link reset,
as RX_WORD_ERRORS does, so each retrain of `guard_sample_move` restarts it
(18 after the marked step, 0 after the next relock). The Card Specification
does not say whether it should; the scenarios judge it from each relock
on.

## Full-size resume at the register file's limit

`tests/cases/full_resume_limit` was rewritten by its script at LAG_OFFSET
1,523, so every case that used a sum of 5,621 now runs at 5,618, the
largest lead (RX pulse 123.26 us ahead) among them. `make resume` ran on
commit a2d50bf as `bash tests/tb/run.sh --resume --jobs 2`, with the full
build taking 984 s on a loaded machine, and all 12 cases passed, every map
set equal to the model. It ran again on 83ef042 as `make resume` does
(`--jobs 4`), and all 12 passed with the same figures, except 743.6 us in
place of 743.7 us for the RX and both-clock outages of 100 us and the
requalify case. Times run from the first returning edge unless noted.

| Case | RX pulse after TX | S + L | Bank full |
|---|---|---|---|
| `resume_tx_100us`, `resume_tx_10ms` | -0.80, -0.73 us | 5,618 | 742.8 us |
| `resume_rx_100us`, `resume_rx_10ms` | -0.80, -0.73 us | 5,618 | 743.7, 743.6 us |
| `resume_both_100us`, `resume_both_10ms` | -0.80, -0.73 us | 5,618 | 743.7, 743.6 us |
| `resume_both_100us_lag` | +125.50 us | 1,755 | 993.4 us |
| `resume_both_100us_lead` | -123.26 us | 5,618 | 945.1 us |
| `resume_rx_100us_requalify` | -0.80 us | 5,618 | 743.7 us |
| `resume_tx_100us_banks` | -0.73 us | 5,618 | 384.5 us after a bank's release |
| `resume_tx_10ms_banks` | -0.73 us | 5,618 | 742.8 us |
| `resume_rx_100us_refuse` | +125.50 us | 1,766, then 1,755 | 729.7 us after the legal write |

The figures equal those of `runs/resume/02-late-rx-pulse.md` within
0.1 us, so the monitor and the three samples less of `S + L` left the
resume time as it was. No token was refused over the limit outside the
refuse case.

## Full-size snapshots with their report headers

`make fullsim` now runs `full_basic` and `full_cross` with `+report_headers`,
so the report stream is on and every slot marker, snapshot and report
header is judged against the true offset. It ran on commit a2d50bf as
`bash tests/tb/run.sh --full --jobs 2`, on the build of the resume run.
Both cases passed, every map set equal to the model, at 127.1 snapshots a
second. On 83ef042 (`make fullsim`) both passed again with the same marker,
snapshot and header figures, at 127.2 snapshots a second (7,863.9 and
7,863.6 us between map sets), in 194 and 193 s.

| Case | Slot markers | delta - d | Snapshots judged | Report headers | Wall time |
|---|---|---|---|---|---|
| `full_basic` | 78 | 0.050 to 0.971 cycles | 3 | 2, offset and mark equal to the snapshot's | 200 s |
| `full_cross` | 78 | 0.050 to 0.971 cycles | 3 | 2 | 199 s |

The link drivers of these cases drift against each other by up to 20 ppm,
which moves the true offset by up to 0.6 cycles over a slot. Each marker
and snapshot is still paired with its own two pulse words, which is why the
range reaches 0.971 cycles here against 0.480 in the unit bench.

## The CI set

The whole CI set of the top-level testbench ran on the short build of
a2d50bf with `bash tests/tb/run.sh --jobs 2` in 296 s without its build.
29 of 30 scenarios passed. `protocol` failed because it read 0x1020 as an
undefined clk_corr register, which is MAP_PULSE_OFFSET in register map
0x0001_0002; it now reads 0x1024 (commit e7bed5f).

    ERROR read of an undefined clk_corr register: answered with status 0, expected 2

After the second merge of the RTL branches (commit 83ef042, with the
token's mark taken at its decision) the CI set ran as CI runs it,
`bash tests/tb/run.sh --jobs 4`, and all 30 scenarios passed in 1,137 s,
976 s of it the build on a machine with a load near 14 (the stage took
503 s on an idle one). The guard scenarios gave the figures of the tables
above again, except as listed here.

| Scenario on 83ef042 | Wall time | Changed figures |
|---|---|---|
| `guard_sample_move` | 19 s | markers 0.619 to 0.620 cycles above the true offset |
| `guard_edge_move` | 23 s | none |
| `guard_outage` | 12 s | valid again 141.0 us after both stops, at 126 |
| `guard_resets` | 22 s | clk_corr sweep 30 and 30 reads, the earliest again 10.0 cycles after the reset; clk_host 11.5 us |
| `guard_discards` | 19 s | the step of the lost token discarded nothing in its first attempt and one bank under DISCARD_TIMEOUT in its second |

The five scenarios took 95 s of the 582 s of scenario time, which adds
about 24 s to the stage at the four scenarios side by side that CI runs.
The offset measurement bench adds 11 s of build and 19 s of runs to the
capture unit.

After the third merge (commit 8010abb, the host branch's registered
decisions) the CI set passed 30 of 30 again with `--jobs 4` in 1,007 s, the
build taking most of it. `make resume` and `make fullsim` were not run on
this merge; their last runs are those of 83ef042 above.

## Top-level checks shown failing

A scratch copy of commit 83ef042, outside the repository, was given five
faults, each switched on by its own plusarg, and built once. Without a
plusarg `guard_outage` passed on it. Each run below failed as it must.

| Fault or bad input | Scenario | Errors, first of them |
|---|---|---|
| `marker_outside` held low | `guard_sample_move` | 2: STATUS [10] is 0, PULSE_EXCURSIONS stayed at 0 after the relock |
| token mark held low | `guard_sample_move` | 3: first snapshot after the relock unmarked, MAP_META 0x0000_4002 with no mark, 0 of 10 reports marked |
| report header offset one higher | `guard_sample_move` | 47: report of snapshot 0 carries offset 127, its snapshot 126 |
| `+offset_constant=3`, the expected offset 3 cycles off, on the unchanged RTL | `guard_sample_move` | 10: marker offset 126 against a true offset of 125.380 cycles |
| PULSE_OFFSET valid kept through a link reset | `guard_outage` | 14: PULSE_OFFSET 0x8000_007E 43.0 us into the RX outage |
| every discard under cause 0 | `guard_discards` | 21: the lost token raised the domain reset counter, and the time-out counter never rose |

## Not checked

- The guard scenarios ran on seed 1 only, at the reduced size. The
  full-size runs judge 78 markers, 3 snapshots and 2 report headers a case.
- The time-out and the generation mismatch are reached only by forces, on
  the token's arrival and on the TX generation input of `snapshot_capture`.
- The clk_corr access reaches the corr bus 10 clk_corr cycles after the
  reset ends, the earliest that the bridge allows. For the link domains and
  clk_host the access is the first that the port answers, not one placed
  in the domain's first cycle.
- The Card Specification's table of `D_token` stages is empty, so only the
  bound itself was judged, not the stages.
