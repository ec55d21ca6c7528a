# Line coverage of the RTL by the top-level testbench

`make coverage` (`flow/coverage.sh`) built the card and its top-level
testbench with Verilator 5.046 and `--coverage-line` at the reduced size
(`PIM_SHORT`), ran the nine CI scenarios with seed 1, merged their data with
`verilator_coverage` and counted the annotated lines of every file under
`rtl/`. The RTL is that of commit c1be46c. The self-test is left out because
it builds no RTL. Every scenario passed, and the run took 596 s: 384 s for the
build on 4 threads, 210 s for the scenarios and about 1 s to merge and count.
A second run on the cached build gave the same figures in 247 s.

The target of the Card Specification (section Targets) is 90% of the RTL's
lines. It is missed.

| Figure | Lines | Share |
|---|---|---|
| Covered, every point on the line hit (judged) | 2,653 of 3,004 | 88.3% |
| At least one point on the line hit (not judged) | 2,726 of 3,004 | 90.7% |
| Target | | 90% |

```
line coverage of rtl/: 2653 of 3004 lines with every point hit, 88.3% (target 90%)
coverage: FAIL, below the target of 90%
```

## How lines are counted

Verilator's line coverage places one point on every procedural block, on
each arm of an if/else-if chain, and on both arms of every plain if and of
every `?:` inside an assignment. The annotation ties each point to the lines
that it spans. A line counts if it carries a point, and it is covered only
when every point on it was hit at least once (`--annotate-min 1`), which is
the rule of Verilator's own annotation summary. A line on which only some
points were hit (for example an `if` whose condition was never false) counts
as missed. Declarations, comments, continuous assignments, instances and
functions in packages carry no point, so Verilator does not count them.
Instances of one module with the same parameters share their points, so one
of them reaching a line is enough. Copies with different parameters (the TX
and RX deframers, the different sum trees) carry their own points, and a line
must be reached in each.

The script checks that its own count of the annotated files equals
Verilator's summary (3,796 of 4,591 lines over all sources, testbench and
models included) and that every file under `rtl/` is either counted or listed
below with its reason.

| Left out | Reason |
|---|---|
| `rtl/pim_pkg.sv`, `rtl/peak/peak_pkg.sv` | sizes and constants only |
| `rtl/gen/pim_coeffs_pkg.sv`, `rtl/peak/peak_coeffs_pkg.sv` | coefficients only |
| `rtl/gen/csd_pkg.sv` | functions evaluated at elaboration only |
| `rtl/host/host_pkg.sv` | constants and `crc32_byte`, and Verilator puts no point in a package function |
| `rtl/gen/ecp5_mult18x18d.sv` | port declaration of the device multiplier, read by synthesis only |
| `rtl/gen/basis_generator.sv`, `rtl/link/tx_link.sv`, `rtl/link/rx_link.sv` | instances and continuous assignments only, no point |
| `tests/tb/`, `sim/ecp5/` | testbench and models of device primitives |

## Figures per unit

| Unit | Lines | Covered | Share |
|---|---|---|---|
| capture | 321 | 308 | 95.9% |
| corr | 356 | 341 | 95.7% |
| gen | 466 | 331 | 71.0% |
| host | 1,105 | 958 | 86.6% |
| lib | 73 | 73 | 100.0% |
| link | 163 | 159 | 97.5% |
| peak | 515 | 478 | 92.8% |
| top | 5 | 5 | 100.0% |

These files are below 90%: `csd_sum.sv` 4.6%, `mdio_master.sv` 35.8%,
`nco.sv` 53.3%, `report_sender.sv` 62.2%, `mixer.sv` 86.3%,
`host_regs.sv` 86.9%, `rxc_monitor.sv` 88.0%, `host_engine.sv` 89.2% and
`host_port.sv` 89.4%. The script prints every file and the largest
uncovered blocks.

## Where the 351 missed lines are

The missed and partial lines were read in the annotated sources
(`build/coverage/annotated/`) and sorted by cause.

| Cause | Lines | What the code does | Why the CI scenarios miss it | Scenario that would reach it |
|---|---|---|---|---|
| Functions evaluated at elaboration | 123 | CSD term tables of every shift-and-add sum (`csd_sum.sv`, 103), the NCO sine table, the coefficient and depth lookups of the interpolator and decimators | computed into localparams at build time, so no run can hit them | none (see below) |
| Report stream | 57 | `report_sender.sv` framing and fragmenting the detection datagrams, its buffer-full and discard paths, the report owner in `host_port.sv`, the report fields of `eth_tx.sv`, the REPORT_* register writes | no scenario sets REPORT_PORT, so every snapshot's records are dropped at CLOSE | set the report destination, check the datagrams against `detections.hex`, and stall the host side to fill the buffer |
| Host error responses | 39 | malformed and out-of-range requests, unknown local registers, an access while MDIO is busy, writes or unmapped reads in the clk_corr space, a map read with no map held, MAP_SATURATIONS, a clk_corr reset or time-out during an access, the FCS, length and checksum error counters, a bad preamble | every request the testbench sends is well formed and every frame is good | a protocol fault scenario: bad counts and addresses, bad FCS and checksums, short and long frames, a clk_corr reset landing inside an access |
| Peak unit | 34 | the sidelobe mask test against an accepted peak, a flat or clamped parabola in the fraction step, an output stall, a stream overwritten before it was read, unreachable `default` states | each short map holds one source, so no second candidate ever meets an accepted peak | a top-level case with two sources a few lags apart in one map (as `tests/cases/peak_two_close_short`) and one at the edge of the lag range |
| MDIO | 32 | `mdio_master.sv` clocking a frame out and reading one back, the MDIO_COMMAND write, the pin driver | the testbench has no PHY management model and never writes MDIO_COMMAND | a PHY register model on MDC/MDIO with reads, writes and a command sent while busy |
| ARP and ICMP | 18 | parsing of ARP requests and ICMP echo requests in `eth_rx.sv` and their replies in `eth_tx.sv` | the host model never sends an ARP request to the card or a ping | ARP request and ICMP echo exchanges, with a bad ICMP checksum |
| Function branches ending in `return` | 18 | the saturation arms of the correlator, first decimator, IM products, mixer and peak interpolator, and the tap lookups of the second decimator | Verilator never counts these arms (see below), and the saturation arms are also never taken | full-scale scenes with a small MAP_SHIFT, once the functions are counted |
| Capture and links | 17 | an RX capture waiting for its next pulse (token ahead of the RX pulse), a TX link lost mid-count, both banks full at once, alignment lost after a run of bad frame words | the RX link trails TX by 200 to 1,200 ns only, faults are single words, and the correlator always frees a bank in time | an RX offset larger than the token latency, a run of bad frame words, and a correlator held back so both banks fill |
| RXC monitor | 6 | RXC dropping again while it is being qualified or released | `rxc_stop` stops RXC once per round and then lets it run | RXC stopping again within its qualification of 1,024 clk_host cycles (8.2 us) |
| Correlator data path | 4 | zero basis past the window, and no rounding for MAP_SHIFT 0 | at the short size 24 lags fill exactly 4 blocks, so no lag past the window is computed, and MAP_SHIFT is never 0 | the full-size build (lags 512 to 515 of the last block), and MAP_SHIFT 0 |
| Address registers | 3 | writes of MAC_HIGH, MAC_LOW and IP_ADDRESS | the card keeps its default addresses | change the card's addresses and talk to the new ones |

Two causes come from the tool rather than the stimulus. The functions
evaluated at elaboration build constant tables (for example `term_count`,
`list_terms` and `node_width` in `csd_sum.sv`, `build_table` in `nco.sv`).
Verilator gives their lines points but computes them while it builds the
model, so no run can ever hit them. Without these 123 lines the covered share
would be 2,653 of 2,881 (92.0%). That is arithmetic on this run and not a
result, because leaving them out is a waiver. Verilator's own
`coverage_off` pragma around them is the usual way, and it would have to be
written down as a waiver.

Verilator 5.046 never counts an if arm that ends in a `return`, apparently
because the counter is appended to the arm after the return.
`tests/cases/coverage_probe/return_branches.sv` shows it. 37 of its 40 calls saturate, yet all three arms of the `return`
form read 0, while the same function written with assignments counts every
arm.

```
%000000     if (fits)           return {1'b0, value[3:0]};
%000000     else if (value[6])  return {1'b1, 4'b1000};
%000000     else                return {1'b1, 4'b0111};
...
 000009     if (fits)           saturate_assign = {1'b0, value[3:0]};
 000057     else if (value[6])  saturate_assign = {1'b1, 4'b1000};
 000057     else                saturate_assign = {1'b1, 4'b0111};
```

You can repeat the probe with

    verilator --binary --timing --coverage-line --top-module return_branches \
      -Mdir build/probe tests/cases/coverage_probe/return_branches.sv
    build/probe/Vreturn_branches +verilator+coverage+file+build/probe/probe.dat
    verilator_coverage --annotate build/probe/annotated --annotate-all --annotate-min 1 build/probe/probe.dat

Writing those 18 lines with assignments would let Verilator count them, but
the saturation arms would still need full-scale scenes.

## Next step

No test was added here. The target needs 2,704 covered lines, 51 more than
this run, and the stimulus gaps hold 210, so they alone can close it. The
report stream (57 lines) would be enough by itself, and the host error
responses (39), a two-source peak case (34) and MDIO (32) follow. While the
elaboration-time functions and the `return` arms stay counted as they are,
no stimulus can take the figure above 95.3% (2,863 of 3,004).

## Size, seeds and what was not measured

Only the short build was measured. The full-size build compiles exactly the
same lines, since the sizes in `pim_pkg` are the only `ifdef` besides the
synthesis branch of `dsp_multiply`, and no generate branch depends on them.
Its behaviour differs, though. The last lag block at full size computes lags
512 to 515 past the basis window, which the short build never does, and the
peak unit keeps up with the correlator at full size but not at the short
size. The full-size figure and other seeds were not measured.

The unit testbenches were not measured either. Each of the seven unit
scripts has its own Verilator commands (a dozen binaries, all of which would
write `coverage.dat` into the same folder), and the link unit also runs in
Icarus, so a second figure needs changes to every one of them.

## Failure checks

The script stops with a nonzero exit when a build or scenario fails, when a
folder holds no `.dat`, when a `.dat` holds no points, on any line of the
merged data or the annotation that it cannot parse, when its count differs
from Verilator's, and when a file under `rtl/` has procedural code but no
point. These were run once on bad input:

```
$ bash flow/coverage.sh --data build/coverage-bad/empty      # basic.dat and an empty retrain.dat
coverage: FAIL, build/coverage-bad/empty/retrain.dat holds no coverage points
$ bash flow/coverage.sh --data build/coverage-bad/none       # no .dat at all
coverage: FAIL, no coverage data in build/coverage-bad/none
$ python3 flow/coverage_report.py --merged build/coverage/merged.dat --summary build/coverage/annotate.log \
    --annotated build/coverage-bad/annotated                  # one mark in nco.sv changed to ?
coverage: build/coverage-bad/annotated/nco.sv:36: unparsed line "?021065     if (rst)        phase <= '0;"
```

Each exited with status 1. With a stand-in for `tests/tb/run.sh` in a
scratch copy of the tree, a scenario that passed without writing its `.dat`
gave `coverage: FAIL, scenario basic wrote no coverage data`, and a failing
scenario gave `coverage: FAIL, a testbench build or scenario failed`, both
with status 1. The counting script also has its own tests in
`tests/flow/test_coverage_report.py`, which run in CI: a passing tree, a tree
below target, a partial line, a figure just below a target that must not
round up, an unparsed line, an annotation that differs from its source, a
disagreement with Verilator's total, a missing summary, an empty annotation,
an empty or pointless `.dat`, a point of another coverage type, and an RTL
file with procedural code but no point.

## Second run: report stream and host protocol

The second run measured the working tree of commit 6660a28 with two
scenarios added to the CI set of the top-level testbench. `report` sets the
report destination registers and checks every report datagram against the
model's `detections.hex`, first for back-to-back snapshots, then for the
last map set of the stream and for one snapshot at PEAK_THRESHOLD 16, whose
124 records leave as three IPv4 fragments. `protocol` sends ARP requests,
ICMP echo requests, 14 requests that must be refused and 6 damaged or
misdirected frames, and moves the card to new MAC and IP addresses. The
top-level testbench's README lists what each check asserts. `make coverage`
ran the eleven scenarios with seed 1, and every one passed. The run took
701 s, of which 369 s went to the build on 4 threads.

The RTL changed between c1be46c and 6660a28, and it now has 3,007 counted
lines. To separate the two changes, the data of this run was merged again
for subsets of the scenarios with `flow/coverage.sh --data`. The nine
scenarios of the first run give 2,656 lines on this RTL.

| Scenarios merged | Covered lines | Share |
|---|---|---|
| First run, RTL of c1be46c, nine scenarios | 2,653 of 3,004 | 88.3% |
| Nine scenarios of the first run | 2,656 of 3,007 | 88.3% |
| Those and `report` | 2,724 of 3,007 | 90.5% |
| Those and `protocol` | 2,697 of 3,007 | 89.6% |
| All eleven | 2,765 of 3,007 | 91.9% |
| Target | 2,707 of 3,007 | 90% |

```
line coverage of rtl/: 2765 of 3007 lines with every point hit, 91.9% (target 90%)
coverage: PASS
```

`report` alone meets the target, with 17 lines to spare. Its 68 lines are
in `report_sender.sv` (34: taking the destination, framing and fragmenting,
and the drop of a snapshot that arrives while a report is being sent),
`peak_map.sv` (16: the sidelobe mask test against an accepted peak, which
rejected 24 candidates), `eth_tx.sv` (8), `host_regs.sv` (5),
`host_port.sv` (3) and `peak_unit.sv` (2). `protocol` adds 41 lines in
`eth_rx.sv`, `host_regs.sv`, `host_engine.sv`, `eth_tx.sv`,
`correlator.sv` and `cbus_bridge.sv`. Because the margin of `report` alone
is small, both scenarios were kept.

| Unit | Lines | Covered | Share |
|---|---|---|---|
| capture | 324 | 311 | 95.9% |
| corr | 356 | 345 | 96.9% |
| gen | 466 | 331 | 71.0% |
| host | 1,105 | 1,045 | 94.5% |
| lib | 73 | 73 | 100.0% |
| link | 163 | 159 | 97.5% |
| peak | 515 | 496 | 96.3% |
| top | 5 | 5 | 100.0% |

Of the 242 lines still missed, 123 are the functions evaluated at
elaboration and 18 the `return` arms, as before. MDIO still accounts for
about 30 (`mdio_master.sv` at 35.8% and the MDIO_COMMAND write), because the
testbench has no PHY management model. The 7 lines of the report sender's
drop for more than 128 records cannot be reached from the peak unit, which
gives at most 128. The rest are the capture, link, RXC monitor and
correlator cases of the first run's table, a clamped parabola in the peak
fraction step, a clk_corr time-out during an access, a bad preamble and a
map read with no readable map set. The interface document does not say
what that last read returns, so it was left unjudged.

Only seed 1 and the short build were measured. The report and protocol
scenarios passed on seeds 2 to 5 without coverage. After this run the
testbench changed only in the message that it prints for a failing report.

## Third run, the committed tree

`make coverage` was run again from a clean worktree of commit b736eb7,
which holds the report and protocol scenarios, the all-ones power-on
scenario and the TX capture engine's wait for an anchoring pulse. All 12
measured scenarios passed (the self-test builds no RTL and is left out).

    lines with at least one point hit: 2805 of 3012, 93.1% (not judged)
    line coverage of rtl/: 2770 of 3012 lines with every point hit, 91.9% (target 90%)
    coverage: PASS

The run took 593 s. The five more lines counted than in the second run are
the engine's anchor wait, which the scenarios reach.
