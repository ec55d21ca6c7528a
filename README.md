# butterfly-pim

FPGA image of the PIM locator card. The card takes the transmit and receive
IQ of a 4T4R radio over two LVDS links, builds IM3 and IM5 bases from every
transmit branch, correlates the 8 basis streams against the 4 receive
branches over 512 lags, finds the peaks of every map and reports delay,
distance and strength over RGMII gigabit Ethernet. The device is an
LFE5U-85F, speed grade 8, in the CABGA756 package.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog design, one folder per unit, `rtl/top/pim_top.sv` on top |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `model/` | bit-exact Python model, scene generator and accuracy run |
| `tests/` | model tests, unit testbenches, top-level testbench, cases |
| `flow/` | constraints, synthesis and place-and-route scripts, checks, planted faults |
| `doc/` | specification, interfaces, design review table, model guide |
| `runs/` | records of the runs that decided something |

The documents to read first are the Card Specification
(`doc/specification.rst`), Card Interfaces (`doc/interface.rst`), the Design
Review (`doc/design_review.rst`) and the Bit-Exact Model guide
(`doc/model.rst`). A board team needs the Pin Plan (`doc/pin_plan.rst`,
every ball of every port), and from the Card Specification its sections
Pins and banks, Clocks and resets, I/O timing budgets and Floorplan. Every unit folder under `rtl/` has its own README with
its design, figures and known issues.

## Testing

The CI test command is

    make test

It regenerates the design file list, lints the design at full and reduced
size, checks the pin plan against the Trellis database, and runs the model
and checker tests (the flow's own checks among them, each shown failing on
bad input). It then runs three long stages side by side: every unit
testbench, the top-level testbench on short snapshots, and the planted
faults in copies of the tree. CI plants the rows of `flow/mutants.tsv` that
`flow/run_tests.sh` lists (nine, one of them in the constraints and one in
the cross-term code), and the checks must catch each. Beside all of these
it synthesizes the full-size design and packs it for the device. On the synthesized netlist it then checks that every path
between two clocks ends in a listed crossing structure
(`flow/crossing_check.py`), that no register takes its enable, clear or
data from a flip-flop that a reset of another domain clears asynchronously
unless that reset clears it too (`flow/reset_crossing_check.py`), and that
every EBR and multiplier mode has a test of its simulation model. It ends with a line `N passed, N failed`. The
machine needs Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator,
Icarus and Python 3 with numpy and pytest; `.ci/run` and `make release`
install the Python packages.

Runs outside CI:

| Command | What it does |
|---|---|
| `make accuracy` | accuracy run of the model over 300 scenes |
| `make pnr SEED=n` | full-size place and route on one seed, stopped as a failure after 4,500 s of placement or 6,300 s of routing |
| `make pnr-seeds` | seeds 1 to 4 side by side, with a table of every seed against the release rule (`flow/seeds_report.py`) |
| `make pack-bit` | the bitstream of the routed committed seed |
| `make crossings` | the crossing structure check and the check of resets of another domain on the full-size netlist |
| `make fullsim` | full-size snapshots in Verilator against `tests/cases/full_basic` and `tests/cases/full_cross` (cross terms selected), side by side, each with its snapshot rate against 120 a second |
| `make cross-full` | three full-size cross-term scenarios side by side on `tests/cases/full_cross`: every report record at PEAK_THRESHOLD 640 and 16, a BASIS_SELECT write in running traffic, and TX domain resets with the selection changed during them, each map set, MAP_SELECTION and report against the model |
| `make resume` | twelve full-size resume cases after a link clock returns, late and early RX pulses and a refused setting among them, four at a time |
| `make coverage` | line coverage of `rtl/` by the top-level testbench, reduced size, against the 90% target |
| `make netlist-smoke` | the reduced-size netlist from `flow/synth.ys` in place of the RTL, `basic` and `spoiled_model` scenarios |
| `make netlist-smoke-full` | the full-size netlist that is placed and routed, to its first map set against `tests/cases/full_basic` |
| `make four-state` | Icarus from power-on on the design as Yosys elaborates it, one short snapshot through to its report, every output pin, register answer, map word and report byte checked for unknowns |
| `make mutants` | every active row of `flow/mutants.tsv`, three at a time (`MUTANT_WORKERS`), each row's outcome in `build/mutants/outcomes.tsv` |
| `make release` | every result above from a clean checkout (`flow/release.sh`), the long runs side by side |

Each row of `flow/mutants.tsv` names the checks that must catch its fault,
and they run in order until one fails: `lint`, `unit-<unit>` (the unit's
`run.sh --file <file> --stop`, which runs only the benches that compile the
file and ends at the first failure), `testbench` (eight top-level
scenarios, ending at the first that fails), `cross-testbench` (the three
reduced-size cross-term scenarios), `pins`, `crossings`, `flow-tests` and
`synth` (full-size synthesis, packing and the netlist checks). Every check
is first run once on the unchanged tree, and a row whose check fails there
is not judged. A fault that lint rejects with an error, or that the
testbench cannot build, counts as not built, not as caught. A check on a
fault is stopped at three times its unchanged run plus 300 s, which counts
as caught and is reported as a time limit. An active row that its checks
are known to miss keeps running and gives its reason after `active:`. With
`--check testbench --scenarios ci` every row runs against the top-level
testbench alone, on every scenario of its CI set, and `--compile-cache`
lets the rows' Verilator builds share the objects that do not change. You
add rows with `flow/mutants.py --draw N`, narrowed with `--unit`, `--match`
or `--source constraints|flow`. Rows are only ever added.

Make `build/` a link to a folder under `/var/cache` before long runs, so that
their results survive a new checkout.

## Using the cross-term basis

Stream 2b + 1 of TX branch b carries IM5 by default. Set bit b of
BASIS_SELECT (0x0018) to make it carry the cross term
c_b = m_b^2 conj(m_n) instead, where n is the neighbouring branch that bit
4 + b picks: 0 for n = (b + 1) mod 4, 1 for n = (b + 3) mod 4. Stream 2b
stays IM3. For example, 0x13 gives branch 0 the cross term with partner 3,
branch 1 the cross term with partner 2, and IM5 on branches 2 and 3. Both
third-order products of a pair of neighbours, 2f_b - f_n and 2f_n - f_b,
are found by selecting the cross term on both branches with each other as
partner (0x21 for branches 0 and 1, say).

A write that changes BASIS_SELECT counts in TX_GENERATION like a write of
NCO_INCREMENT or NORM_SHIFT, and applies from the next snapshot that the
capture engine's settings guard lets through, so no snapshot mixes two
selections. Every detection record names its own snapshot's basis (0 IM3,
1 IM5, 2 cross term), the partner branch and the NORM_SHIFT of both
branches, and MAP_SELECTION (0x101C) gives the same for the map set that
the host can read (Card Interfaces, sections Report datagram and Register
map).

Each branch's shift applies to its own mixed sample, so a cross-term map
carries 2^(2 shift_b + shift_n) times the scale of the shift-0 sample,
where an IM3 map carries 2^(3 shift_b). Divide a cross-term detection's
peak power by 2^(2 (2 shift_b + shift_n)) to compare it with other maps.

## Using the pulse-offset guard

Every delay and distance that the card reports assumes that the radio keeps
the offset between its TX and RX slot pulses. The card measures that offset
at every slot and at every snapshot, in `sclk_rx` cycles of 8.14 ns (a
quarter of an RX sample), positive when the RX pulse comes later (Card
Specification, section Pulse-offset guard).

1. On a site whose meters are known good, with both links up, read
   PULSE_OFFSET (0x0098) a few times. Bit 31 must be set. Bits [15:0] hold
   the offset, two's complement, and with the radio and the image unchanged
   they take at most two adjacent values.
2. Write that value to PULSE_REFERENCE (0x009C) with bit 31 set to enable
   the guard, and write PULSE_TOLERANCE (0x00A0). A tolerance of 2 cycles
   never marks an unmoved offset and always marks a move of one RX sample;
   a larger one lets smaller moves pass unmarked.
3. Take the reference again after an image update, because the route of
   the slot marker can move the measured offset by one cycle between
   images, and after any change of the radio, its firmware or its cabling.
   A clk_host reset disables the guard, and link resets keep it.

A marked snapshot (flag [2] of its report header, MAP_META [20]) was
captured with an offset outside the tolerance. It is still reported, with
its own offset in bytes 6 and 7 of the header and in MAP_PULSE_OFFSET, and
its delays and distances are off by the offset's change. PULSE_EXCURSIONS
counts the slots outside the tolerance and STATUS [10] shows whether the
last slot was. The guard cannot see a slip of exactly one slot, because the
pulses repeat every slot.

When SNAPSHOTS stops rising, the discard counters (0x1040 to 0x1058) say
why: link loss, time-out, a window error on either link, a late token, a
refusal for the resume limit (STATUS [11] also shows it) or a generator
setting changed after arming.

## Status

**Release 1.4 is commit b63b667.** It carries every fix of release 1.3 and
changes the capture engines for `sclk_rx` timing (Design Review D37): the
guard's negated tolerance is registered, the RX engine keeps registered
flags for the zero of its skip count and its last index, and the clk_corr
abort clears only the registers that are read before they are loaded. The
capture unit now meets its out-of-context goals on seeds 1 to 3
(`runs/capture-ooc/04-compare-chains-and-clear.md`), and the engines match
those of release 1.3 cycle for cycle on every qualified output in a random
lockstep run (`runs/capture-ooc/05-engine-lockstep.md`). The image was
placed and routed anew; no ECO was made. `make release` ran once from a
clean checkout with an empty build folder and the flow's own limits
(`runs/release/07-release-1.4.md`) and finished with no step failed.
Commits after b63b667 change documents, run records and the lockstep
comparison of the capture engines, which runs outside CI.

Met at release 1.4 (b63b667): every clock at least 5% above its target on
all four seeds, hold included, every crossing path and the marker and token
routes below their bounds, no reset of another domain; the four-state run;
the full-size snapshots, the twelve resume cases and the cross-term
scenarios; the 95% accuracy bar; the 90% line coverage. Open: the known
issues below.

| Check | Result | Commit | Record |
|---|---|---|---|
| Timing, four seeds (bar: every clock 5% above its target, hold included, on the committed seed and one other) | met on all four seeds: committed seed 1 sclk_tx 176.18, sclk_rx 136.82 (+11.3%), clk_host 138.10 (+10.5%), clk_corr 108.57 (+20.6%), rgmii_rxc 168.21 MHz; seeds 2 to 4 at least +7.5% on every clock; worst hold slack 59 ps on seeds 1 to 3 and 17 ps on seed 4; every crossing below its bound | b63b667 | `runs/release/07-release-1.4.md` |
| Bitstream of seed 1 | packs (`ecppack --compress`, 1,607,057 bytes, not committed) | b63b667 | `runs/release/07-release-1.4.md` |
| Full-size snapshots in Verilator, `full_basic` and `full_cross` (BASIS_SELECT 0x4E) | every map set of both equal to the model, 7,864.2 and 7,864.0 us between map sets (127.2 snapshots a second against 120) | b63b667 | `runs/release/07-release-1.4.md` |
| Cross term at full size (`make cross-full`) | 3 of 3 pass | b63b667 | `runs/release/07-release-1.4.md` |
| Resume after a link clock returns, full size | 12 of 12 cases within 1 ms | b63b667 | `runs/release/07-release-1.4.md` |
| Pulse-offset measurement, full-size unit bench | 34 offsets from -120 to +126.3 us at seven sub-sample phases, `delta - d` 0.000 to 0.480 cycles against the bound `-1.5 < delta - d <= 1`, every token equal to its slot's marker | 8010abb | `runs/guard/01-offset-guard-tests.md` |
| Accuracy at 20 dB post-integration PIM-to-noise | 295 of 300 delays within 0.1 sample (bar 95%); 251 of 256 cross-term scenes, all eight partner choices | b63b667 | `runs/release/07-release-1.4.md`, `runs/accuracy/accuracy.md` |
| Estimator bias without noise | below 0.01 sample at every fraction (`tests/model/test_fraction_bias.py`, a plain test) | b63b667 | `tests/model` |
| Line coverage of `rtl/` by the top-level testbench, reduced size, seed 1 | 3,412 of 3,628 lines (94.0%) against 90%, met | b63b667 | `runs/release/07-release-1.4.md` |
| Smoke tests on the synthesized netlist | reduced size `basic` and `spoiled_model` pass; full size passes (1 of 1) | b63b667 | `runs/release/07-release-1.4.md` |
| Four-state run with traffic, elaborated design in Icarus | 6 of 6 pass: every STATUS read known, each planted unknown caught by its own check (failed at 13f2917, fixed by D36) | b63b667 | `runs/release/05-release-run-13f2917.md`, `runs/release/07-release-1.4.md` |
| Top-level testbench, reduced size (CI set) | 35 of 35 scenarios pass, `corr_reset_report`, `tx_flag_word`, `tx_flag_sweep` and `excursion_lock_loss` among them, each failing on 47c95c9 | b63b667 | `tests/tb/README.md` |
| Resets of another domain on the full-size netlist | none left; the check found 65 hits on 47c95c9 | b63b667 | `runs/crossings/01-resets-of-another-domain.md`, `runs/release/07-release-1.4.md` |
| Unit testbenches | link 21, generators 54, capture 2,088, correlator 14, peak unit 17, host port 242 (IPv4 options, RX_ER in the preamble, the MDIO status copy), crossing library 610, ECP5 models 12 | b63b667 | `tests/unit/*` |
| Model, pin and flow tests | 333 passed, 0 failed | b63b667 | `tests/model`, `tests/pins`, `tests/flow` |
| Planted faults in CI | 9 of 9 rows caught | b63b667 | `flow/mutants.tsv` |
| Planted faults, every row (`make mutants`) | 55 of 55 active rows caught | b63b667 | `runs/release/07-release-1.4.md` |
| Planted faults against the top-level testbench alone, CI set | 21 of 27 RTL rows caught and 0 of 4 outside the RTL, in one run of 4,349 s; `rx_overflow`, added since, catches M025 | cccfddc, c77064c | `runs/mutants/02-testbench-alone.md` |

Resources of the full-size synthesis (commit b63b667, `synth_ecp5 -nowidelut`):

| Resource | Used | Device | Requirement estimate |
|---|---|---|---|
| LUT4 + CCU2C | 20,665 + 12,559 (about 45,783 LUT4 counting a CCU2C as two) | 83,640 | 47,600 |
| Distributed RAM (TRELLIS_DPR16X4) | 1,552 | | |
| Flip-flops | 57,534 | 83,640 | |
| DP16KD | 143 | 208 | 150 |
| MULT18X18D | 128 | 156 | 110 |
| EHXPLLL | 2 | 4 | |
| DCCA (7 clocks, 4 domain resets) | 11 | 56 | |

Timing of each unit alone, out of context (a third above its clock is the
goal, which the full device takes back):

| Unit | Clock | Goal | Best routed | Record |
|---|---|---|---|---|
| Four generators and NCO, with the cross term | sclk_tx | 164 MHz | 143.70 (router2; 214.64 with router1 on the same placement), 186.08 and 174.06 MHz (seeds 1 to 3) | `runs/gen-ooc/12` |
| Correlator and map store | clk_corr | 120 MHz | 131.7 to 148.1 MHz | `runs/corr-ooc/07` |
| Snapshot capture | sclk_tx, sclk_rx, clk_corr | 164, 164, 120 MHz | 180.60 to 200.92, 178.09 to 188.25, 122.76 to 137.08 MHz (seeds 1 to 3) | `runs/capture-ooc/04` |
| Link deframers | sclk_tx, sclk_rx | 164 MHz | 276.0, 266.5 MHz | `rtl/link/README.md` |
| Peak unit | clk_corr | 120 MHz | 145.4, 138.1 and 141.4 MHz (seeds 1 to 3) | `runs/peak-ooc/03` |
| Host port | clk_host | 166.7 MHz | 173.34 MHz (seed 1, with the MDIO status registers) | `runs/host-ooc/17` |

Place and route of the full image (`make pnr`, `make pnr-seeds`) runs
`flow/pnr.sh`: nextpnr places the image with the floorplan of
`flow/floorplan.py`, which first checks every generator quarter against its
own flip-flop limit, and the static placer, writes the placed design, and
routes it with router1 in a second run. A placement past 4,500 s or a
routing past 6,300 s (`PLACE_LIMIT`, `ROUTE_LIMIT`) is stopped and counts
as a miss of that seed. `flow/sdf_timing.py` then checks hold inside every
clock with a 300 ps skew allowance, lists the ten worst hold paths of each
clock, bounds every crossing path and the routes of the slot marker and the
token request (3.0 ns), and compares its own setup figure per clock with
nextpnr's. `flow/seeds_report.py` tables the seeds against the release rule
and the 5% margin bar. The committed seed is 1 (`make pnr`).

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_tx | 122.88 | 176.18 | 174.31 | 169.06 | 162.79 |
| sclk_rx | 122.88 | 136.82 | 136.82 | 163.59 | 151.01 |
| clk_host | 125 | 138.10 | 141.56 | 140.92 | 134.43 |
| clk_corr | 90 | 108.57 | 103.50 | 115.82 | 118.41 |
| rgmii_rxc | 125 | 168.21 | 166.20 | 159.90 | 164.39 |
| clk25 | 25 | 451.06 | 451.06 | 451.06 | 451.06 |
| Hold, worst slack after 300 ps of skew | | 59 ps | 59 ps | 59 ps | 17 ps |
| Placement, routing | | 1,595 s, 3,237 s | 1,591 s, 3,851 s | 1,663 s, 2,155 s | 1,875 s, 2,521 s |

Figures in MHz from the release run at commit b63b667; the worst path of
every clock and the comparison with release 1.3 are in
`runs/release/07-release-1.4.md`, and the placement picture is
`runs/release/07-placement-seed1.png`. Release 1.3 (e5eb94f) is in
`runs/release/06-release-1.3.md` and release 1.2 (f19b93a) in
`runs/release/03-release-1.2.md`.

## Known issues

Every item below is open. Each unit's README lists its own in more detail.

1. **clk_host has the least margin.** In the release 1.4 run clk_host
   cleared its target by 10.5% on the committed seed and by 7.5% on seed 4,
   on a path inside the MDIO master from its MDC phase logic to the clock
   enable of its read shift register, whose flip-flops were placed far from
   the rest of the master (one route of 4.30 ns, 6.31 ns of routing in
   7.24 ns). The host port has not changed since release 1.3, whose seed 1
   reached 144.26 MHz, so the figure moves with the placement of the rest of
   the image (`runs/release/07-release-1.4.md`). clk_host cleared 13.2% and
   12.7% on seeds 2 and 3, sclk_rx 11.3% on seeds 1 and 2, and every other
   clock of every seed 15% or more.
2. **Routing is slow and not repeatable.** Router2 does not finish on the
   floorplanned image: its overuse stalls near 2,300 to 3,000 wires (runs 09
   and 10), so `flow/pnr.sh` routes with router1. Router1 now needs 1,460 to
   2,850 s on the release 1.2 netlist against 800 to 1,380 s for release
   1.1, and its last few hundred arcs can take an hour: seed 2 of the first
   guard image was stopped at the 5,400 s limit with 131 arcs left
   (`runs/pnr-full/22-guard-image.md`). The tail is the constant-zero net
   of 17,030 sinks, which router1 routes last from the one LUT that the
   packer makes. The floorplan now holds that LUT where the generator
   quarters meet, and seeds 1, 2 and 4 of the release 1.2 netlist then
   routed in 1,308 to 1,974 s with every clock 17.8% or more above its
   target, but the tail still took up to 597 s
   (`runs/pnr-full/23-router-tail.md`). In the release run every seed
   routed, in 1,473 to 4,124 s; seed 3 spent 743 s on its last 1,000 arcs.
   Routed again alone, the same placement took 1,440 s, and most of its
   tail was then the constant-one net, whose driver is left free
   (`runs/pnr-full/25-release-seed-misses.md`). With D24 to D27 routing took
   2,451 to 4,204 s, seed 3 stopping at the 5,400 s limit
   (`runs/pnr-full/26-registered-decisions.md`), and 4,999 to 6,130 s in the
   release run of 29c6d4c beside its simulations, against the raised
   6,300 s limit. Routing the same placed design twice gave clk_host 124.66 and
   126.07 MHz (`runs/pnr-full/20-hold-paths.md`), so a figure can move 1 to
   3% between runs, and `flow/pnr.sh` does not fix the placer's thread
   count.
3. **Strict legalization can stall.** The static placer's strict legalizer
   draws sites for a cluster without limit, so a cluster whose cells are held
   to two regions that share no tile stops the run. The floorplan joins the
   cells of carry chains, distributed RAMs and LUT and flip-flop pairs (run
   17), but nextpnr's clusters are not visible to the floorplan script, so a
   cluster of another kind would not be caught. A full region stalls it
   too: generator quarters at 64% of their flip-flops stalled both seeds of
   run 18, and the quarters were resized to at most 61% (run 19). Cells
   that the floorplan script creates through nextpnr's Python bindings
   stop it as well, held to a region or not, so the constant nets cannot
   be split into local drivers (runs 23 and 24).
4. **Hold rests on an assumed clock skew.** Seed 4 of the release 1.2 run
   and seed 2 of run 24 had four clk_host paths at -42 ps, from a
   write-address register of the host receive descriptors into the
   distributed RAM in its own slice, 258 ps without the allowance. The
   descriptors are flip-flops since (Design Review D26), and every routed
   seed of `runs/pnr-full/26-registered-decisions.md` had 59 ps, the floor
   of a direct flip-flop pair in one tile. `flow/sdf_timing.py` checks
   hold inside every clock on the routed SDF with an allowance of 300 ps for
   the skew of a primary clock, which is assumed: nextpnr gives every global
   net no delay, and the primary clock skew table of the device data sheet
   was not available to the project. The same allowance stands for the skew
   between a domain reset's global net and its clock. The LVDS and RGMII pin
   budgets rest on data-sheet figures marked as assumed, and nextpnr does not
   time the balls. `flow/crossing_check.py` shows on the synthesized netlist
   that every path between two clocks ends in a listed structure, but not
   that a multi-bit synchronizer carries a gray code or that a FIFO reader
   checks its empty flag.
5. The routing stage of `flow/pnr.sh` reads the placed design, which keeps
   the settings of the placement run, so the router cannot be changed for an
   existing placement without editing that design.
6. The floorplan assigns cells by the names that synthesis gives them, and
   a name can come from another unit's net. A neighbour vote moves cells
   that share their region with fewer than a third of their neighbours, but
   a misnamed cell whose neighbours are misnamed the same way is not caught.
7. **The generators miss their out-of-context goal on one seed.** Seed 1
   reaches 143.70 MHz against 164 MHz with router2, on one route of 5.17 ns
   across 32 columns inside the second decimator's sum; router1 on the same
   placement reaches 214.64 MHz, so it is a routing result of that run, not
   a design path (`runs/gen-ooc/12-seed1-router.md`). Seeds 2 and 3 reach
   186.08 and 174.06 MHz. The host port met its goal on all three seeds
   of run 15 (178.70, 173.04 and 175.13 MHz), but with the receive
   descriptors in flip-flops seed 2 misses it at 153.99 MHz, on a parser
   path that the change did not touch (174.46 and 173.88 MHz on seeds 1
   and 3, `runs/host-ooc/16-descriptor-flip-flops.md`), and the peak unit reaches
   138.1 to 145.4 MHz against 120 (`runs/peak-ooc/03`). Out-of-context
   results move 10 to 13 MHz with the placement alone.
8. Line coverage is measured at the reduced size on one seed only, and the
   unit testbenches are not measured.
9. Icarus rejects the RTL, so the four-state run simulates the design as
   Yosys elaborates it. The unknown that stayed in the host transmit path
   came from the ODDRX1F simulation model, not the RTL
   (`runs/four_state/03-host-transmit-unknowns.md`); the PHY model of that
   run does not check the frame check sequence of a frame that carries a
   planted unknown. The netlist smoke tests run in two-state Verilator. The
   ECP5 model testbenches (`tests/unit/ecp5`) were written from the
   behaviour that Lattice's memory and DSP usage guides describe, but those
   guides were not available to check them against.
10. **The cross term is tested at the top level on six selections, two of
    them at the full size, and on seed 1 only.** In CI, `cross_mixed`,
    `cross_select_race` (Design Review X3) and `cross_tx_reset` check every
    map word, MAP_SELECTION and every record against the model for
    BASIS_SELECT 0x39, 0xC6, 0x00 and 0xF0 at the reduced size
    (`runs/cross_term/03-top-level-scenarios.md`). Outside CI, `make
    fullsim` compares both map sets of `full_cross` (0x4E), and `make
    cross-full` runs three full-size scenarios on its link data under 0x4E
    and 0xC6: every record at PEAK_THRESHOLD 640 and 16, a BASIS_SELECT
    write in running traffic before and after the peak unit takes the
    snapshot's selection, and TX soft resets and a TX clock stop with the
    selection changed during them, with every map set, MAP_SELECTION and
    datagram equal to the model (`runs/cross_term/04-full-size-scenarios.md`).
    A snapshot captured after a write is judged by the generation it
    reports, and the full-size scenarios leave report header bytes 5 to 7
    and flag bits 7 to 2 to the host model's own check. The two full-size
    selections differ only in the maps of stream 7. A peak unit that reads
    the live register is row M036 of `flow/mutants.tsv`, caught by the
    reduced-size cross-term scenarios, and a copy of it also fails
    `full_cross_select_race`. CI does not plant M036. Three other rows lie
    in the cross-term lines of the generators, and CI plants one of them.
11. The LUT counts of three units exceed the requirement's estimates, which
    are estimates only: generators about 22,052 LUT4 equivalent against
    18,000, peak unit 4,778 against 3,000, host port about 5,763 against
    3,500 (the receive descriptors in flip-flops added about 480). The pulse-offset guard and the discard counters take about 735
    LUT4, 258 CCU2C and 1,021 flip-flops against the plan's few hundred,
    most of it in 32-bit counters and crossings whose widths Card
    Interfaces fixes (`runs/pulse_guard/01-rtl-and-synthesis.md`).
12. The top-level testbench checks the drop of a snapshot while a report is
    being sent only as a count, and checks reports against the model at the
    settings of `short_basic` and `short_calibrated` only. Fault scenarios
    run at the reduced size only. The MDIO PHY model resolves the pin as a
    wired OR, so it cannot see the card driving the level that the PHY
    drives, and its RGMII timing does not follow the delay bits it holds.
13. At the reduced size the peak unit needs about 10,500 clk_corr cycles a
    stream, so back-to-back short snapshots come out incomplete or skipped,
    and the peak unit falls whole map sets behind. The map store check of
    the top-level testbench found no stale read in any scenario. At the
    full size it uses 14,775 cycles a stream, 17% of the time between
    streams, and the same check fails if it ever falls a whole set behind.
14. A `settings_sync` copy made for an earlier reload could be loaded only if
    eight destination resets were released while it crossed, which the
    card's clocks cannot produce. No test reaches it.
15. The capture unit cannot detect an RX link that places pulses a slot late
    while it reports slot lock; it relies on the link receiver's lock rules.
    A cleared completion (bank 0, tag 0) meeting bank 0 armed with tag 0 has
    no test.
16. A random settings write during traffic is taken just after a window
    ends, so the configuration race reaches a new setting close to a window
    only in its three directed rounds; a normalization shift that acted
    less than about 220 clocks late would not be seen there. The generator
    guard test covers that range.
17. **The resume-limit refusal is tested at full size on one seed.** The
    register file's limit is 5,618, so no sum that it accepts is refused
    with the RX pulse at or ahead of the TX pulse. The capture unit's
    `tb_resume_limit` places the RX pulse 0.56, 40.1 and 3,000.2 samples
    late and 0.19 sample ahead, and each sum on either side of the
    specification's edge is refused or accepted as required
    (`runs/resume/03-refusal-edge-unit.md`); it catches planted fault M037
    (TOKEN_LATENCY set to 0). `make resume` runs twelve full-size cases at
    5,618 or at the largest sum that the RX pulse allows, all within 1 ms,
    the largest 993.4 us with the RX pulse 125.5 us late
    (`runs/guard/01-offset-guard-tests.md`). Only seed 1 was run. An RX
    pulse past the half-slot rule's edge is paired with the next slot and
    accepted; the maps cannot show it, since every slot carries the same
    image, but the pulse offset reads one slot lower and the guard marks
    it.
18. Some design review rows are tested at the reduced size only. The pulse
    offsets of -119, 119 and 128 us are moved onto the reduced slot by
    whole slots, the first report of a back-to-back pair is checked from
    stream 1 on because the peak unit skips a stream that may be
    overwritten, and a map read across a swap cannot tell a changed
    MAP_STATUS with one snapshot's words when consecutive snapshots carry
    the same image.
19. `flow/congestion.py` estimates routing demand without routing capacity,
    so its figures compare placements and do not predict overuse, and it
    undercounts nets with many pins. The host port is placed freely in the
    middle of the correlator.
20. The fraction correction removes the estimator's fixed bias for a
    spectrum like the model's scenes; a much narrower spectrum changes the
    interpolator's bias curve, and the correction was not checked there.
21. The model's sidelobe mask (-9.9 dB up to 3 lags, -12.9 dB from 4 to 8,
    in whole lags) is not the Card Specification's table, though stricter
    everywhere, and on quiet accuracy scenes the peak unit sees maxima 2 lags
    away within 1.9 dB of the mask rather than 3 dB. With PIM formed at
    245.76 Msps, 23 of 30 IM5 scenes with the window 40 to 60 MHz off fall
    within 0.1 sample against 28 of 30 with the card's own basis planted
    (`runs/accuracy/unfolded-pim.md`, a small run).
22. **The top-level testbench alone misses 5 of the 27 planted faults in
    the RTL that it was run on.** `flow/mutants.tsv` holds 50 rows: 45
    active, 4 equivalent (M002, M011, M016, M044) and 1 not built (M034),
    each with its reason. `make mutants` in the release 1.2 run caught 45 of
    45 at commit f19b93a, every one by a unit bench, the pin or crossing
    check, synthesis, or for M036, M045 and M046 the cross-term and guard
    scenarios (`runs/release/03-release-1.2.md`,
    `runs/mutants/03-guard-rows.md`). Run against the top-level
    testbench alone with every CI scenario, seed 1, the rows of the RTL of
    release 1.1 gave 21 of 27 caught at cccfddc
    (`runs/mutants/02-testbench-alone.md`), and `rx_overflow`, added after
    that run, catches M025 as well. Still missed there: M006 (every
    synchronizer cut to one stage, which a two-state simulation cannot tell
    apart), M008 and M009 (qualification of a returning link clock, which
    the card documents define only as 10 us of clean clock), M023 (which
    streams of an overtaken snapshot are still reported, decided by clk_corr
    timing that the pins do not show) and M027 (the framer's gap, which the
    fault leaves at 13 bytes on the pins, still legal). The four rows in the
    constraints and the Makefile cannot reach a simulation, and the rows on
    the guard code were not run against the testbench alone. CI plants
    nine rows. A fault in `flow/pnr.sh` could only be seen by place and
    route, which no row runs.
23. **The pulse-offset guard has limits that no test removes.** The token's
    request and the marker have separate routes, each below 3.0 ns, so in
    the image a token and the marker of its slot can read one cycle apart,
    which the simulation cannot show. The offset benches run both link
    clocks at one frequency with no drift. PULSE_EXCURSIONS counts in
    `sclk_rx` and clears with every RX link reset, as RX_WORD_ERRORS does.
    WRONG_TAG also counts the late completion of a bank already discarded,
    such as the TX completion after an RX refusal. A refused token's
    completion carries no mark. The guard cannot see a slip of exactly one
    slot (Card Specification, section Pulse-offset guard).
24. **The release 1.1 image reports VERSION 0x0001_0000**, the value of
    release 1.0, although its map added BASIS_SELECT [7:4] and
    MAP_SELECTION. Card Interfaces, section Register map versions, gives
    0x0001_0001 to that map and says how a host tells the two images apart.
25. The generator quarters' flip-flop limits of `flow/floorplan.py` are the
    fills at which each quarter legalized on every release 1.1 seed, with
    quarter 1 five sites below its limit, so any growth of the generators is
    refused until a placement on four seeds proves a higher fill. The fill
    check runs at the start of placement, not in CI
    (`runs/pnr-full/21-quarter-limits.md`).
26. Yosys merges register copies marked `keep` on a variable; only `keep` on
    the process keeps them (`runs/host-ooc/15-registered-decisions.md`).
    Copies made for fan-out in other units before that finding may not
    exist in the netlist.
27. **The generators rely on a reset of at least 7 clocked cycles.** Only
   the interpolator's pulse flags are reset; the decimators' input pulse
   registers and the adder trees' tag stages are flushed while the reset is
   held. A 4-cycle reset leaves `out_valid` unknown until the first pulse in
   the power-on bench (`runs/gen-unit/01-pulse-through-reset.md`). The
   card's domain resets last at least 18 `sclk_tx` cycles, read from the
   RTL and not simulated, and a reset with the clock stopped throughout was
   not simulated. No planted fault lies on the interpolator's reset lines.
28. **The TX error flag's delay is typed in.** `LINK_EVENT_DELAY` (57) is
    the generators' 139-cycle latency from a TX word to its basis sample
    less the filters' 82-cycle reach, and it must follow any stage added to
    the generators; no check compares it with the generator pipeline, and
    the capture bench and `tx_flag_sweep` would only show a change as a
    failing edge word. The delay counts cycles, so it is exact while the
    link gives a word every second cycle, which holds except across a loss
    of alignment, when the flag is set anyway. With the clean span at 41, a
    settings update's own restart of the count no longer covers the
    normalization shift (45 samples after the update) or the NCO increment
    (47); the wait for an anchoring pulse covers them, and the generator
    guard bench passes with margins of 61, 59 and 24 samples.
29. **Some reset and receive edges are not simulated or not counted.** A
    report word taken on the clk_host edge at which the synchronized
    clk_corr reset is first seen can fall either side of it, so a snapshot
    whose last word lands there may be lost without a count. After a
    clk_corr reset the detection FIFO can still offer words of the cut
    snapshot for up to three clk_host edges before its hold; the report
    sender drops them with the report. A clear of a capture engine from its
    own link domain reset can still land between clock edges, so one edge
    may load part of the engine's next state; the write address is kept
    (Design Review D34), which two-state simulation cannot show, and the
    check of resets of another domain does not judge a domain's own reset.
    A frame whose SFD byte carries RX_ER and data other than 0xD5, or that
    has no SFD, is lost without a count. `tx_flag_word` and `tx_flag_sweep`
    use a constant basis, so their map sets do not check lag order, and
    `excursion_lock_loss` allows 2 us from the first missing pulse to the
    clear of STATUS [10], which the specification does not bound.
30. **The RX capture engine's count flags rest on simulation.** `skip_zero`
    and `index_last` stand for the zero test of the skip count and the last
    index. The capture bench checks every window word for word, and a random
    lockstep run matched the engines of release 1.3 on every qualified
    output over 140 million cycles (`runs/capture-ooc/05-engine-lockstep.md`),
    but no formal check proves the two equal, and the lockstep run reads the
    older RTL from git, so it is not part of CI.
