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
faults of `flow/mutants.tsv` in copies of the tree, which the checks must
catch. Beside all of these it synthesizes the full-size design and packs it
for the device. On the synthesized netlist it then checks that every path
between two clocks ends in a listed crossing structure
(`flow/crossing_check.py`) and that every EBR and multiplier mode has a test
of its simulation model. It ends with a line `N passed, N failed`. The
machine needs Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator,
Icarus and Python 3 with numpy and pytest; `.ci/run` installs the Python
packages.

Runs outside CI:

| Command | What it does |
|---|---|
| `make accuracy` | accuracy run of the model over 300 scenes |
| `make pnr SEED=n` | full-size place and route on one seed, stopped as a failure after 4,500 s of placement or 5,400 s of routing |
| `make pnr-seeds` | seeds 1 to 4 side by side, with a table of every seed against the release rule (`flow/seeds_report.py`) |
| `make pack-bit` | the bitstream of the routed committed seed |
| `make crossings` | the crossing structure check on the full-size netlist |
| `make fullsim` | full-size snapshot in Verilator against `tests/cases/full_basic` |
| `make resume` | six full-size resume cases after a link clock returns, four at a time |
| `make coverage` | line coverage of `rtl/` by the top-level testbench, reduced size, against the 90% target |
| `make netlist-smoke` | the reduced-size netlist from `flow/synth.ys` in place of the RTL, `basic` and `spoiled_model` scenarios |
| `make netlist-smoke-full` | the full-size netlist that is placed and routed, to its first map set against `tests/cases/full_basic` |
| `make four-state` | Icarus from power-on on the design as Yosys elaborates it, one short snapshot through to its report, every output pin, register answer, map word and report byte checked for unknowns |
| `make release` | every result above from a clean checkout (`flow/release.sh`), the long runs side by side |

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

## Status

**Release 1.0 is commit 106b5b4.** `make release` ran once from a clean
checkout with an empty build folder (`runs/release/01-release-1.0.md`):
lint, the model, unit and top-level tests, the planted faults, full-size
synthesis and packing, the crossing structure check, the accuracy run, four
seeds of place and route, the full-size snapshot, the six full-size resume
cases, line coverage, both netlist smoke tests, the four-state run and the
bitstream of the committed seed. Later commits add tests and documents and
change no RTL, constraint or flow setting of the image; their rows name
their commit.

| Check | Result | Commit | Record |
|---|---|---|---|
| Timing, four seeds (release rule: the committed seed and one other) | every clock met, hold included, on seeds 1 (committed), 2, 3 and 4, every crossing path below its bound | 106b5b4 | `runs/release/01-release-1.0.md` |
| Bitstream of seed 1 | packs (`ecppack --compress`, 1,542,949 bytes, not committed) | 106b5b4 | `runs/release/01-release-1.0.md` |
| Full-size snapshot in Verilator | both map sets equal to the model, 7,865.9 us between map sets (127.1 snapshots a second against 120) | 106b5b4 | `runs/release/01-release-1.0.md` |
| Resume after a link clock returns, full size | 6 of 6 cases (TX, RX, both; 100 us and 10 ms) with the first bank full 742.9 to 743.8 us after the first returning edge against 1 ms, register reads answered through every outage, every map set equal to the model | 106b5b4 | `runs/resume/01-full-size-resume.md` |
| Accuracy at 20 dB post-integration PIM-to-noise | 296 of 300 delays within 0.1 sample (98.7%, bar 95%), RMS error 0.044 sample, every miss printed | 106b5b4 | `runs/accuracy/accuracy.md` |
| Sidelobe and distance scenes | 40 of 40 lone sources give one detection, 20 of 20 pairs 10 lags apart give two, 4 of 4 distances | 106b5b4 | `runs/accuracy/accuracy.md` |
| Line coverage of `rtl/` by the top-level testbench, reduced size, seed 1 | 2,973 of 3,189 lines (93.2%) against 90%, met | 106b5b4 | `runs/release/01-release-1.0.md` |
| Smoke test on the synthesized netlist, reduced size | `basic` equal to the model, `spoiled_model` fails on its spoiled word | 106b5b4 | `runs/release/01-release-1.0.md` |
| Smoke test on the full-size netlist that is placed and routed | power-on, link alignment, register access and the first map set equal to `full_basic` word for word at 13,014.6 us; 1,112 s to build and 2,197 s to run | 106b5b4 | `runs/netlist_smoke/02-full-size-netlist.md` |
| Four-state run with traffic, elaborated design in Icarus | 0 unknown in 238,692 pin changes, 121 register answers, 768 map words and 2,992 report bytes over 872.4 us, maps and 124 records equal to the model, and each of four planted unknowns caught (3,453 s for all five runs) | 106b5b4 | `runs/four_state/02-with-traffic.md` |
| Crossing structure on the full-size netlist | every path between two clocks ends in a listed structure (52 groups) | 106b5b4 | `flow/crossing_check.py` |
| Top-level testbench, reduced size | 22 of 22 scenarios pass | 1fc9163 | `tests/tb/README.md` |
| Unit testbenches | link 18, generators 31, capture 1,286, correlator 11 and 2 listed misses, peak unit 12, host port 170, crossing library 523, ECP5 models 12 | 1fc9163 | `tests/unit/*` |
| Model and flow tests | model and pin tests 139 passed and 1 listed miss, flow tests 82 passed | 32dfcbf | `tests/model`, `tests/pins`, `tests/flow` |
| Planted faults | 5 of 5 active faults caught, 1 listed as equivalent | 106b5b4 | `flow/mutants.tsv` |
| Pin plan | 44 balls checked against the Trellis database, frozen, written out in the Pin Plan | 32dfcbf | `doc/pin_plan.rst` |
| CI set (`make test`) on a clean clone with an empty HOME | 10 stages passed, 0 failed, in 14 minutes 35 s against the 20-minute aim; the unit testbenches (751 s), the top-level testbench (682 s, 22 scenarios) and the planted faults (274 s) ran side by side beside synthesis and packing (857 s). Later commits change documents only | b83dc99 | `.ci/run` |

Resources of the full-size synthesis (commit 106b5b4, `synth_ecp5 -nowidelut`):

| Resource | Used | Device | Requirement estimate |
|---|---|---|---|
| LUT4 + CCU2C | 18,243 + 11,951 (about 42,150 LUT4 counting a CCU2C as two) | 83,640 | 47,600 |
| Distributed RAM (TRELLIS_DPR16X4) | 1,592 | | |
| Flip-flops | 51,333 | 83,640 | |
| DP16KD | 143 | 208 | 150 |
| MULT18X18D | 120 | 156 | 110 |
| EHXPLLL | 2 | 4 | |
| DCCA (7 clocks, 4 domain resets) | 11 | 56 | |

Timing of each unit alone, out of context (a third above its clock is the
goal, which the full device takes back):

| Unit | Clock | Goal | Best routed | Record |
|---|---|---|---|---|
| Four generators and NCO | sclk_tx | 164 MHz | 188.25, 180.51 and 178.51 MHz with router2 (seeds 1 to 3) | `runs/gen-ooc/10` |
| Correlator and map store | clk_corr | 120 MHz | 131.7 to 148.1 MHz | `runs/corr-ooc/07` |
| Snapshot capture | sclk_tx, sclk_rx, clk_corr | 164, 164, 120 MHz | 230.6, 184.0, 135.4 MHz (seed 1) | `runs/capture-ooc/01` |
| Link deframers | sclk_tx, sclk_rx | 164 MHz | 276.0, 266.5 MHz | `rtl/link/README.md` |
| Peak unit | clk_corr | 120 MHz | 129.9 and 135.6 MHz (seeds 1, 2) | `runs/peak-ooc/01` |
| Host port | clk_host | 166.7 MHz | 160.38 and 160.46 MHz with router2 (seeds 1, 2), not met | `runs/host-ooc/12` |

Place and route of the full image (`make pnr`, `make pnr-seeds`) runs
`flow/pnr.sh`: nextpnr places the image with the floorplan of
`flow/floorplan.py` and the static placer, writes the placed design, and
routes it with router1 in a second run that carries every clock of the
placement, `clk_txc` included. A placement past 4,500 s or a routing past
5,400 s is stopped and counts as a failure. nextpnr then writes the routed
SDF, and `flow/sdf_timing.py` checks hold inside every clock with a 300 ps
skew allowance and the delay of every crossing path on it, and compares its
own setup figure per clock with nextpnr's. `flow/seeds_report.py` tables
the seeds against the release rule. The committed seed is 1 (`make pnr`).

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sclk_tx | 122.88 | 146.93 | 145.22 | 153.75 | 148.35 |
| sclk_rx | 122.88 | 188.25 | 180.02 | 190.19 | 186.25 |
| clk_host | 125 | 127.52 | 139.04 | 145.31 | 146.24 |
| clk_corr | 90 | 126.87 | 126.15 | 117.72 | 120.69 |
| rgmii_rxc | 125 | 182.32 | 171.41 | 173.76 | 194.48 |
| clk25 | 25 | 392.77 | 422.83 | 406.50 | 429.92 |
| Hold, worst slack after 300 ps of skew | | 59 ps | 59 ps | 59 ps | 59 ps |
| Placement, routing | | 1,591 s, 1,929 s | 1,449 s, 1,796 s | 1,782 s, 754 s | 1,518 s, 2,378 s |

Figures in MHz from the release run at commit 106b5b4; every crossing path
was below its bound on every seed. Seed 1 used 56,056 of 83,640 logic cells
(67%), 51,333 flip-flops (61%), 143 of 208 EBR, 120 of 156 multipliers, 2 of
4 PLLs, 11 of 56 DCCA and 44 of 365 I/O. The placement picture is
`runs/release/01-placement-seed1.png`. Runs 05 to 17 in `runs/pnr-full/`
give the steps from the first unrouted image, the last ones the correlator
strips (run 16) and the legalization stalls and their cause (run 17).

## Known issues

Every item below is open. Each unit's README lists its own in more detail.

1. **Timing margins are uneven.** The release run meets every clock, hold
   included, on all four seeds, but clk_host has 2.0% of margin on the
   committed seed 1 (127.52 MHz against 125), against 11 to 17% on seeds 2 to
   4. Its worst path runs from a host register file setting to the clock
   enables of the TX settings crossing's held copy (7,842 ps), whose source
   side compares the whole settings word with its copy. Each change of
   netlist or floorplan so far has moved some seed across a target, so the
   result must be checked again after any change.
2. **Router2 does not finish on the floorplanned image.** Its overuse stalls
   near 2,300 to 3,000 wires on the quarters floorplan (runs 09 and 10),
   and its iterations slow to minutes each, so `flow/pnr.sh` routes with
   router1. The count that runs 12 to 15 quoted as router1's overused wires
   is its queue of remaining arcs: seed 4 of run 15 was about a third routed
   when it was stopped (`runs/pnr-full/16-seed4-congestion.md`).
3. **Strict legalization can stall.** The static placer's strict legalizer
   draws sites for a cluster without limit, so a cluster whose cells are held
   to two regions that share no tile stops the run. The floorplan joins the
   cells of carry chains, distributed RAMs and LUT and flip-flop pairs (run
   17), but nextpnr's clusters are not visible to the floorplan script, so a
   cluster of another kind would not be caught. A full region stalls it
   too: with the generator quarters 69% full of flip-flops every seed of
   the first release attempt stalled, and the quarters were widened
   (`runs/release/01-release-1.0.md`). Three of five placements with the
   multiplier rows of run 16 stalled before the pairs were joined, and that
   stall was not examined for the same cause.
4. **Hold rests on an assumed clock skew.** `flow/sdf_timing.py` checks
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
7. **The host port misses its out-of-context goal.** It reaches 160.38 and
   160.46 MHz on seeds 1 and 2 (`runs/host-ooc/12`, best single seed 161.50
   MHz in run 11) against 166.7 MHz, after three further rounds of changes
   (runs 10 to 12; 132.82 and 146.18 MHz before). The remaining paths lie in
   the framer's state logic, the parser's 32-bit sum and the descriptor
   writes, two to five LUTs or one carry chain deep, and lose 4 to 5 ns in
   routing. 125 MHz is met in the full image.
8. Line coverage is measured at the reduced size on one seed only, and the
   unit testbenches are not measured.
9. Icarus rejects the RTL, so the four-state run simulates the design as
    Yosys elaborates it. It carries one short snapshot through to its
    report, but takes about 55 minutes (`runs/four_state/02-with-traffic.md`).
    An unknown that reaches the host port's transmit path leaves that frame
    and every later one unknown in this simulation, cause not traced, so the
    report-byte check was shown failing only on an unknown set in the
    received datagram. The netlist smoke tests run in two-state Verilator,
    `basic` and `spoiled_model` at the reduced size and `basic` to the
    first map set at the full size. The ECP5 model testbenches
    (`tests/unit/ecp5`) were written from the behaviour that Lattice's memory
    and DSP usage guides describe, but those guides were not available to
    check them against.
10. The cross-term basis (BASIS_SELECT) is not built; the register exists and
    is ignored.
11. The LUT counts of three units exceed the requirement's estimates, which
    are estimates only: generators about 20,520 against 18,000, peak unit
    4,638 against 3,000, host port about 5,204 against 3,500.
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
17. **The resume limit assumes an RX pulse no later than the TX pulse.** The
    register file refuses START_OFFSET and LAG_OFFSET writes above a sum of
    5,621, but the card does not measure the RX pulse delay, which lowers
    the limit by 30.72 samples a microsecond. With the RX pulse 2 us late at
    a sum of 5,559 the first bank was full 991.8 and 993.7 us after the
    clock returned, within 6 to 8 us of the limit. The full-size resume was
    run on seed 1 with RX-to-TX pulse offsets of -0.8 and +2 us only, and
    larger offsets, a clock that stops again during qualification and an
    outage while both banks are in use were not run
    (`runs/resume/01-full-size-resume.md`).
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
    middle of the correlator and carried the largest single share of
    router2's congestion on seeds 1 and 4 of run 15.
20. **The estimator's bias without noise misses its bound.** The Card
    Specification asks for less than 0.01 sample; the model, which the peak
    unit matches bit for bit, gives up to 0.0117 sample at fractions 1/16 and
    15/16 (`tests/model/test_fraction_bias.py`, marked as an expected
    failure). An ideal interpolation of the same maps gives 0.0000 and a
    parabola in exact arithmetic through the model's interpolated points
    0.0103, so the 16-tap interpolator is the limit. The accuracy target (95%
    within 0.1 sample at 20 dB) is met.
21. The model's sidelobe mask (-9.9 dB up to 3 lags, -12.9 dB from 4 to 8,
    in whole lags) is not the Card Specification's table, though stricter
    everywhere, and on quiet accuracy scenes the peak unit sees maxima 2 lags
    away within 1.9 dB of the mask rather than 3 dB. With PIM formed at
    245.76 Msps, 23 of 30 IM5 scenes with the window 40 to 60 MHz off fall
    within 0.1 sample against 28 of 30 with the card's own basis planted
    (`runs/accuracy/unfolded-pim.md`, a small run).
22. **A 128-word map read misses the bound of the design review.** With the
    peak unit reading at its full rate, the design review bounds a 128-word
    request to 2,048 clk_corr cycles. On the corr bus the last word is
    answered up to 2,054 cycles after the request, because the bound leaves
    out the read latency of the last word. Through the host bridge a word
    takes about 17 clk_corr cycles, misses the next free read slot and waits
    for the one after, so a request takes up to 4,092 cycles (2,174 with the
    peak unit idle). The correlator unit testbench runs both checks and
    lists them as misses (`burst_128_corr_bus`, `burst_128_host_bridge`).
    A single host word waits at most 15 cycles, as Card Interfaces states.
