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
(`doc/model.rst`). Every unit folder under `rtl/` has its own README with
its design, figures and known issues.

## Testing

The CI test command is

    make test

It regenerates the design file list, lints the design at full and reduced
size, checks the pin plan against the Trellis database, runs the model and
checker tests, every unit testbench and the top-level testbench on short
snapshots, plants the faults of `flow/mutants.tsv` in copies of the tree and
requires the checks to catch each, and synthesizes the full-size design and
packs it for the device in the background. It ends with a line
`N passed, N failed`. The machine needs Yosys with `read_slang`,
nextpnr-ecp5, ecppack, Verilator, Icarus and Python 3 with numpy and pytest;
`.ci/run` installs the Python packages.

Runs outside CI:

| Command | What it does |
|---|---|
| `make accuracy` | accuracy run of the model over 300 scenes |
| `make pnr SEED=n` | full-size place and route on one seed |
| `make pnr-seeds` | seeds 1 to 4 side by side, with a clock summary |
| `make fullsim` | full-size snapshot in Verilator against `tests/cases/full_basic` |
| `make coverage` | line coverage of `rtl/` by the top-level testbench, reduced size, against the 90% target |
| `make release` | every result above from a clean checkout |

Make `build/` a link to a folder under `/var/cache` before long runs, so that
their results survive a new checkout.

## Status

Figures come from the commit named in each row. The CI set (`make test`)
passed on a clean clone of commit 0b37f8b: 8 stages passed, 0 failed, in
about 20 minutes, most of it the full-size synthesis and packing (1,176 s)
that runs beside the other stages.

| Check | Result | Commit | Record |
|---|---|---|---|
| Model tests | 79 passed | 893ba82 | `tests/model` |
| Accuracy at 20 dB post-integration PIM-to-noise | 296 of 300 delays within 0.1 sample (98.7%, bar 95%), RMS error 0.044 sample, every miss printed | 5ce6618 | `runs/accuracy/accuracy.md` |
| Sidelobe and distance scenes | 40 of 40 lone sources give one detection, 20 of 20 pairs 10 lags apart give two, 4 of 4 distances | 5ce6618 | `runs/accuracy/accuracy.md` |
| Top-level testbench, reduced size | 10 of 10 scenarios pass: self-test, basic, spoiled model, retrain, reset alone, pulse errors, configuration race, clock loss, RXC stop, power-up | 0b37f8b | `tests/tb` |
| Line coverage of `rtl/` by the top-level testbench, reduced size | 2,653 of 3,004 lines (88.3%) against 90%, missed | c1be46c | `runs/coverage/01-line-coverage.md` |
| Full-size snapshot in Verilator | both map sets equal to the model, 7,865.6 us between map sets (127.1 snapshots a second against 120) | 54fdebc | `runs/fullsim/01-full-size-snapshot.md` |
| Unit testbenches | link 18, generators 21, capture 1,085, correlator 8 (and 7 planted faults), peak unit 12, host port 157, crossing library 234 checks, all passing | 0b37f8b | `tests/unit/*` |
| Planted faults | 4 of 4 active faults caught, 1 listed as equivalent | 0b37f8b | `flow/mutants.tsv` |
| Pin plan | 44 ports checked against the Trellis database, frozen | f46bca9 | `flow/check_pins.py` |

Resources of the full-size synthesis (commit 81a8c2e, `synth_ecp5 -nowidelut`):

| Resource | Used | Device | Requirement estimate |
|---|---|---|---|
| LUT4 + CCU2C | 16,994 + 12,322 (about 41,640 LUT4 counting a CCU2C as two) | 83,640 | 47,600 |
| Distributed RAM (TRELLIS_DPR16X4) | 1,592 | | |
| Flip-flops | 47,990 | 83,640 | |
| DP16KD | 143 | 208 | 150 |
| MULT18X18D | 120 | 156 | 110 |
| EHXPLLL | 2 | 4 | |
| DCCA (7 clocks, 4 domain resets) | 11 | 56 | |

Timing of each unit alone, out of context (a third above its clock is the
goal, which the full device takes back):

| Unit | Clock | Goal | Best routed | Record |
|---|---|---|---|---|
| Four generators and NCO | sclk_tx | 164 MHz | 162.28 MHz with router2 (seed 1), 159.74 MHz (seed 2 of run 08) | `runs/gen-ooc/09` |
| Correlator and map store | clk_corr | 120 MHz | 131.7 to 148.1 MHz | `runs/corr-ooc/07` |
| Snapshot capture | sclk_tx, sclk_rx, clk_corr | 164, 164, 120 MHz | 193.2, 176.4, 151.7 MHz | `rtl/capture/README.md` |
| Link deframers | sclk_tx, sclk_rx | 164 MHz | 276.0, 266.5 MHz | `rtl/link/README.md` |
| Peak unit | clk_corr | 120 MHz | 122.1 MHz | `rtl/peak/README.rst` |
| Host port | clk_host | 166.7 MHz | 132.82 and 146.18 MHz with router2 (seeds 1, 2), best 152.00 MHz (run 08) | `runs/host-ooc/09` |

Place and route of the full image (`make pnr`, `make pnr-seeds`) runs
`flow/pnr.sh`: nextpnr places the image with the floorplan of
`flow/floorplan.py` and the static placer, writes the placed design, and
routes it with router1 in a second run (`ROUTER=router2` selects router2 at
placement). The current RTL (commit 81a8c2e, floorplan of ac2eedc) meets
every clock on seed 3 and misses sclk_tx on seed 1 (run 10,
`runs/pnr-full/10-current-rtl-seeds.md`). Seed 3 took about 30 minutes to
place and 1,245 s to route, and its bitstream packs:

| Clock | Target | Run 07, seed 1, RTL of 26d6ac8 | Run 09, seed 1, RTL of 315bb57 | Run 10, seed 1, RTL of 81a8c2e | Run 10, seed 3, RTL of 81a8c2e |
|---|---|---|---|---|---|
| sclk_tx | 122.88 | 84.92 (missed) | 135.12 | 121.07 (missed) | 125.79 |
| sclk_rx | 122.88 | 92.58 (missed) | 119.45 (missed) | 133.26 | 138.01 |
| clk_host | 125 | 103.87 (missed) | 137.84 | 132.22 | 132.94 |
| clk_corr | 90 | 100.60 | 111.77 | 110.38 | 100.96 |
| rgmii_rxc | 125 | 145.35 | 157.53 | 165.56 | 169.75 |
| clk25 | 25 | 406.83 | 398.41 | 436.87 | 416.32 |

Figures in MHz from routed designs, setup only; nextpnr reports no hold
analysis for the ECP5. Run 10 used 55,661 of 83,640 logic cells
(67%), 47,990 flip-flops (57%), 143 of 208 EBR, 120 of 156 multipliers, 2
of 4 PLLs, 11 of 56 DCCA and 44 I/O. The placement picture is
`runs/pnr-full/10-placement-seed3.png`. Runs 05 to 10 in `runs/pnr-full/`
give the steps from the first unrouted image: resets on global nets, the
floorplan, the per-generator quarters, and the RX capture inputs.

## Known issues

Every item below is open. Each unit's README lists its own in more detail.

1. **Timing closure is not yet release grade.** The current RTL meets every
   clock on seed 3 but misses sclk_tx on seed 1 (121.07 MHz against 122.88
   MHz, run 10), and seed 2 did not place, so the release rule (the
   committed seed and one of three others, every clock met, hold included)
   is not met. sclk_tx has 2.4% of margin on seed 3. Its worst paths run
   from the sclk_tx settings crossing, placed between the halves, to the
   generator quarters (on seed 1, the normalization shift into the mixer
   rounding, 3.42 ns of route). A copy of the settings per generator is the
   next fix; it changes when a setting reaches the generators relative to
   the capture engine, so the configuration-race tests must cover it first.
2. **Router2 does not finish on the floorplanned image.** Its overuse stalls
   near 2,300 to 3,000 wires on the quarters floorplan (runs 09 and 10),
   and its iterations slow to minutes each, so `flow/pnr.sh` routes with
   router1, which took 2,173 to 2,434 s. Router2 routed the two-halves
   floorplan of run 07.
3. **Floorplan limits.** The static placer's strict legalization stalled
   whenever distributed RAM cells were held to a region (run 08) and with
   one box per correlator lane (run 07), and it stalled on seed 2 of the
   current netlist with the RAMs free (run 10), so some seeds do not place. The
   distributed RAMs are therefore placed freely. The heap placer gives up on
   a RAM cell with the quarters floorplan.
4. Hold timing, the routed delays of the clock crossings against the bounds
   of the Card Specification, and the timing of the pins (the LVDS and
   RGMII budgets of the specification rest on data-sheet figures, each
   marked as assumed) are not checked. nextpnr reports no hold analysis for
   the ECP5, and it gives the global nets of the clocks and of the four
   domain resets no delay, so the skew between a reset release and its
   clock is not checked either.
5. The routing stage of `flow/pnr.sh` reads the placed design, which keeps
   the settings of the placement run: the router cannot be changed for an
   existing placement without editing that design. The clock targets are
   carried over from the placement log, so `clk_txc`, which has no paths
   inside the fabric and so no line in that log, is not constrained in the
   routing run.
6. The host port reaches 132.82 and 146.18 MHz out of context on seeds 1
   and 2 (best 152.00 MHz) against its 166.7 MHz goal; 125 MHz is met, and
   met in the full image of run 09 (137.84 MHz). The limiting paths start
   at the parser's byte registers and the receive FIFO read.
7. The four generators reach 162.28 MHz out of context with router2
   (run `gen-ooc/09`, seed 1) against their 164 MHz goal; in the full image
   of run 09 sclk_tx is met at 135.12 MHz.
8. Icarus rejects the full design (named assignment patterns, unpacked
   array parameters), so the four-state run after reset covers the link
   receivers only. The smoke test on the synthesized netlist covers the
   second decimator only.
9. The cross-term basis (BASIS_SELECT) is not built; the register exists and
   is ignored.
10. The LUT counts of three units exceed the requirement's estimates, which
   are estimates only: generators about 20,500 against 18,000, peak unit
   4,534 against 3,000, host port about 5,164 against 3,500.
11. The top-level testbench does not exercise MDIO, ICMP, ARP or the report
   datagrams (the host port unit testbench does), and it checks detection
   records only in the peak unit testbench. Fault scenarios run at the
   reduced size only.
12. At the reduced size the peak unit needs about 10,500 clk_corr cycles a
   stream, so back-to-back short snapshots come out incomplete or skipped.
   At full size it uses 17% of the time between streams.
13. A destination of `settings_sync` reset twice before the source answers
    its first reload can take the answer to the earlier reload as its load.
14. The capture unit cannot detect an RX link that places pulses a slot late
    while it reports slot lock; it relies on the link receiver's lock rules.
15. The CI run takes about 20 minutes, at the limit of its aim; the
    full-size synthesis alone takes most of it.
16. **Line coverage misses its target.** The top-level testbench covers
    2,653 of 3,004 RTL lines (88.3%) against 90%, at the reduced size only
    (`runs/coverage/01-line-coverage.md`). 123 of the missed lines are
    functions that Verilator evaluates at elaboration and 18 are `return`
    arms that Verilator 5.046 never counts. The rest are the report stream,
    host error responses, MDIO, ARP and ICMP, and two sources close together
    in one map. The unit testbenches and the full-size build are not
    measured.
