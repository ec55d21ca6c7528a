# Top-level testbench

The testbench drives the card (`pim_top`) only through its pins and judges it
by what the host port and the PHY management pins show. The only looks into
the design are one assertion inside the map store, the probes of the resume
cases and the probe that times the BASIS_SELECT writes of
`cross_select_race`. Two link drivers send
the case's TX and RX slots bit by bit on their own forwarded clocks, an RGMII
PHY model carries UDP register requests, ARP requests and pings to the card
and takes its responses and report datagrams, and a Clause 22 PHY model
answers the card's MDIO frames. Every map set that the testbench holds is
read word by word and compared with the bit-exact model's `maps.hex`.
Report datagrams are compared record by record with the model's
`detections.hex`. The design is built with `PIM_SHORT`, so a slot
is 1,024 TX and 512 RX samples, a snapshot has 64 RX samples and the maps
have 24 lags.

## Running it

    bash tests/tb/run.sh                       # CI set, Verilator, short build
    bash tests/tb/run.sh --scenario basic      # one scenario (names can be comma-separated)
    bash tests/tb/run.sh --stop                # end at the first failing scenario
    bash tests/tb/run.sh --long                # longer variants, 10 ms clock losses, the whole TX flag sweep
    bash tests/tb/run.sh --full --jobs 4       # full-size build, basic against full_basic and full_cross
    bash tests/tb/run.sh --resume --jobs 4     # twelve full-size resume cases, four at a time
    bash tests/tb/run.sh --cross-full --jobs 3 # three full-size cross-term scenarios, side by side
    bash tests/tb/run.sh --icarus --scenario basic   # the testbench in Icarus
    bash tests/tb/run.sh --netlist build/netlist/pim_top_netlist.v --scenario basic,spoiled_model
    bash tests/tb/run.sh --seed 7 --plusargs +rx_offset_ns=900
    bash tests/tb/run.sh --coverage build/coverage/data --jobs 4   # line coverage, as make coverage runs it

With `--netlist` the card is a Verilog netlist of the short build in place of
the RTL, built by `make netlist-smoke` with `flow/netlist_synth.sh`. Its LUT,
carry, flip-flop and distributed RAM cells come from `cells_sim.v` of the
installed Yosys, read from its share folder, and its EBRs and multipliers from
`sim/ecp5`. The four-state run of the whole card is `make four-state`
(`tests/four_state/`), not this testbench.

The script builds the BFM self-test and `pim_tb` under `build/tb/`, skips a
build whose sources and options have not changed, and writes one log per
scenario to `build/tb/logs/`. It prints the notable lines of each run, one
result line per scenario and a closing `N passed, N failed`, and it exits
nonzero on any failure, on a build failure, or when `rtl/top/pim_top.sv` is
missing. The design files come from `flow/files.f`. Without that file every
`rtl/**/*.sv` is used, with `pim_pkg`, `host_pkg` and `pim_coeffs_pkg`
first.

With `--coverage DIR` the card is built with Verilator's `--coverage-line`
in its own folder (`build/tb/verilator-short-coverage`), the self-test is
left out of the default set because it holds no RTL, and each scenario
writes its points to `DIR/<scenario>.dat`. `--jobs N` sets the Verilator
build threads (2 by default). `flow/coverage.sh` merges and judges the
result (see the Card Specification, section Targets, and
`runs/coverage/`).

The plusarg `+force_pll_enable` forces the ENCLKOP and ENCLKOS pins of both
PLLs high from the testbench. You need it while the top level ties those
pins low, because the EHXPLLL model then holds every PLL output low (see
Results). A run without it shows that fault.

Before the card is built, `make_cases.py` uses the project model to write
four kinds of extra case to `build/tb/cases/`. It first rebuilds
`short_basic` and `short_calibrated` and stops if the model no longer
reproduces either committed case.

| Case | Contents |
|---|---|
| `short_alternate` | a second scene with every setting of `short_basic`, so two slot images can alternate, with its detections |
| `short_basic_threshold16`, `short_alternate_threshold16` | both images with PEAK_THRESHOLD 16 instead of 640, which gives 124 detections for each image |
| `short_race_s<S>_l<L>_n<NCO>_norm<N>` | the link data of `short_basic` with start offset 64 or 100, lag offset 0 or 40, NCO offset -3 or +1.5 MHz and NORM_SHIFT 0x1111 or 0x2020 (16 cases) |
| `short_calibrated_threshold16` | `short_calibrated` at PEAK_THRESHOLD 16, which gives 126 detections, 50 of them at a negative distance |

`tests/cases/short_calibrated` is committed and was written by
`python3 tests/tb/make_cases.py --committed`. It has start offset 120, lag
offset 37 and INTERNAL_DELAY 0x2DA3 (45.637 samples), with sources on map 10
at 41.33 samples and on map 24 at 52.58 samples, so its two detections lie at
-21.004 m and +34.023 m.

`tests/cases/short_calibrated_s150_l33`, `short_calibrated_s90_l35`,
`short_lead` and `short_lead_alternate` are committed and were written by
`python3 tests/tb/make_offset_cases.py`: the link data of `short_calibrated`
at two other offset pairs for `back_to_back_meta`, and both `short_basic`
images at start offset 200, which covers the leading RX pulse of
`pulse_offset_lead`.

`make_report_cases.py` writes the cases of `corr_reset_report` to
`build/tb/cases/` before every build: one scene with the settings of
`short_basic` and scene seed 213, at MAP_SHIFT 14 with PEAK_THRESHOLD 0
(`short_reset_shift14_threshold0`, 128 detections) and 600
(`short_reset_shift14_threshold600`, 5 detections). It stops the run if
the model gives other counts.

`tests/cases/short_tx_flag` is committed and was written by
`python3 tests/tb/make_flag_cases.py`. Every TX branch b is constant at
3000 + 1000 b - j2000, the RX link data are those of `short_basic`, the start
offset is 64, the lag offset 0 and the map shift 6, and every other setting
has its reset value. Beside `tx_link.hex` it holds `tx_link_bad_word.hex`,
the same slot with frame word 0x00 and -32768 + j32767 on every branch at
TX sample 98. Because the basis is constant, every lag of a map holds the
same word, so its clean map sets check the capture and the data path but
not the lag order. Before every build `run.sh` runs the script with
`--check`, which writes nothing and stops the run if the case no longer
equals the model.

The cases of the cross-term scenarios are committed and were written by
`python3 tests/tb/make_cross_cases.py`. They share the link data of one
scene (seed 204, NORM_SHIFT 0x0101, so every branch and its neighbours have
different shifts) and differ only in BASIS_SELECT and PEAK_THRESHOLD, all
at the map shift of `short_cross`. Before every build `run.sh` runs the
script with `--check`, which writes nothing and stops the run if a
committed case no longer equals the model.

| Case | BASIS_SELECT | Cross terms (branch with partner) | Detections at 640, at 16 |
|---|---|---|---|
| `short_cross` | 0x39 | 0 with 3, 3 with 0, the wrap both ways; IM5 on 1 and 2, bit 5 set on the IM5 branch 1 | 3 (2 cross terms, 1 IM5), 126 |
| `short_cross_c6` | 0xC6 | 1 with 2, 2 with 1; IM5 on 0 and 3, bit 7 set on the IM5 branch 3 | 2, 127 |
| `short_cross_im5` | 0x00 | none | 1, 128 |
| `short_cross_f0` | 0xF0 | none, every partner bit set | 1, 128 |

The scene plants five sources: the cross terms of branch 0 with partner 3
and of branch 3 with partner 0 (selected by 0x39), of branch 1 with partner
2 and of branch 2 with partner 1 (selected by 0xC6), and an IM5 of branch 1,
each on its own RX branch but the last. `*_threshold16` are the same cases
at PEAK_THRESHOLD 16, where nearly every map gives four records, so every
basis, partner and shift field of every map is compared. The full-size
case `tests/cases/full_cross` (BASIS_SELECT 0x4E: branch 1 with partner 2,
2 with 1, 3 with 0, IM5 on 0) is written with `full_basic` by
`python3 model/write_vectors.py --only full`.

The full-size cross-term scenarios (section Full-size cross-term scenarios)
use `full_cross` and two cases on its link data at PEAK_THRESHOLD 16 and
its map shift of 14, written by `python3 tests/tb/make_cross_full_cases.py`
without link files. Before the build `run.sh` runs the script with
`--check`, which also rebuilds `full_cross` and stops the run if any of the
three differs from the model.

| Case | BASIS_SELECT | Detections | IM3, IM5, cross term |
|---|---|---|---|
| `full_cross` | 0x4E | 5 | 1, 1, 3 |
| `full_cross_threshold16` | 0x4E | 128 | 64, 16, 48 |
| `full_cross_c6_threshold16` | 0xC6 (branch 3 back on IM5 with bit 7 set) | 128 | 64, 32, 32 |

`make_cases.py` also checks that the basis window of either image does not
depend on the image of the slot before it, which holds because the start
offset covers the filter span. The race values always include the settings
of `short_basic`, so every mix of written values has its case. NORM_SHIFT
0x2020 differs from `short_basic` on every branch. Its shift of 2 often
saturates the mixers of branches 1 and 3, and at most 6 map words of a
case saturate. The low threshold must give more than 60 detections, so that
a report leaves as IPv4 fragments, and `make_cases.py` stops otherwise.

## Stimulus

Each link driver repeats the slot of its `tx_link.hex` or `rx_link.hex`,
most significant bit first, one bit per edge of a 245.76 MHz forwarded
clock. Data changes halfway between clock edges, so every edge sits in the
centre of its bit. The frequency of each link is a common random walk
within 90 ppm, for the radio's reference, plus the link's own walk within
10 ppm. Both links keep a fixed slot grid, and the RX link starts 200 to
1,200 ns after the TX link (`+rx_offset_ns`), so the pulse offset stays
well inside the quarter slot.

When a second image is loaded, both links pick image A or B for each slot
number from one shared pseudo-random pattern. A snapshot whose TX and RX
windows come from different slots then matches neither model map set,
which makes slot mixing visible in the maps.

A driver can drop, corrupt or move the pulse word of a chosen slot, flip a
bit of any lane word, and stop its clock for a set time, either at once or
from a chosen word. The slot grid keeps running while the clock is stopped,
as the radio's framing does. Every run gives each IDDRX2F model its own
reset release skew of up to 3 ns (`+IDDRX2F_RESET_SKEW_PS=3000`), drawn
from the seed, so a gearing start-up that releases the gearboxes while the
edge clock runs shows up as slipped lanes and wrong maps.

The PHY management model (`mdio_phy.sv`) answers at PHY address 1 with 32
registers of 16 bits. It samples MDC on rising edges, needs a preamble of 32
ones, start 01 and opcode 01 (write) or 10 (read), and on a write checks the
turnaround 10 from the card. On a read of its own address it leaves the
first turnaround bit to the pull-up and drives 0 in the second, and it
changes its output 20 ns after the rising edge. A frame to another address
is followed to its end and not answered, so a read returns 0xFFFF from the
pull-up. The model drives only its 0 bits and leaves its 1 bits to the
pull-up. Verilator resolves the pin as a wired OR, so a card that drives
MDIO in any bit that belongs to the PHY changes the line whichever level it
drives, and the model reports the bit. It also reports a preamble of fewer
than 32 ones, a wrong start, opcode or write turnaround, an MDC high or low
time below 160 ns, a period below 400 ns, and a card bit that changes less
than 10 ns before or after a rising edge. It answers only after
`phy_reset_n` has been low for 1 us and released.

The RGMII clock delays sit in the extended PHY-specific control register
(register 20), bit 7 for the receive clock and bit 1 for the transmit clock,
a layout that many gigabit PHYs share. After reset the model has the
transmit delay on and the receive delay off (0x0C62), so `mdio` must
change both. The PHY's own data sheet governs the real register. The model
keeps the bits, and the RGMII PHY model does not follow them.

The RGMII PHY model runs RXC at 125 MHz plus 80 ppm with data centred between
edges (the PHY's receive delay). It sends Ethernet II, IPv4 and UDP frames
from 02:00:00:00:00:02, 192.168.50.1 port 40000 to the card at
02:00:50:49:4D:01, 192.168.50.2 port 19792, and answers ARP requests for
its address. Frames from the card are sampled on both TXC edges and must
carry a preamble of seven 0x55 and 0xD5, a good FCS, at least 64 bytes, a
good IPv4 header checksum, a UDP checksum of zero or a good one, and the
card's MAC and IP addresses.

## Power-on

Verilator starts every variable that has no initial value at a value drawn
from the seed (`+verilator+rand+reset+2`). A reset synchronizer that starts
at 1 this way never triggers `posedge rst`, so in a two-state simulation the
logic behind it would keep its random values up to its first clock edge. The
device instead comes out of configuration with every flip-flop at its reset
value. The testbench therefore holds the chains of the four domain reset
synchronizers (`u_rst_host`, `u_rst_corr`, `u_rst_tx` and `u_rst_rx`) at 0
for the first nanosecond and then sets them, so every domain reset rises once
before any clock runs.

The `all_ones` scenario starts every such variable at all ones
(`+verilator+rand+reset+1`). Each synchronizer then starts at 1 and the
framer's transmit enable is set, which is the worst case for a missing reset
edge on any seed.

The report collector sits on the same wire at 02:00:00:00:00:03,
192.168.50.3 port 40100, and these are the values that the testbench writes
to REPORT_MAC_HIGH, REPORT_MAC_LOW, REPORT_IP and REPORT_PORT. A frame from
the card to any other MAC or IP address than the host's, an IPv4 fragment
and UDP to any other port than 40000 are all taken as report frames. The
PHY model reassembles the fragments of each datagram in order and keeps the
last 64 datagrams for the scenario to check.

## Checks on every response

| Check | Failure |
|---|---|
| response echoes the sequence number, the address and the opcode with bit 7 set | wrong echo |
| status 0 carries exactly `count` words (opcode 1) or `count` pairs (opcode 3) | wrong length |
| map words are sign-extended from 18 bits | bad sign extension |
| each sequence number is answered once | response delivered twice |
| every response answers a request | unexpected response |
| `reg_write`, `reg_read` and `map_read` get status 0 within 200 us | time-out or error status |
| a nonzero status comes with the 8-byte header alone | error response with data |
| a reply frame carries the don't-fragment flag and no fragment offset | bad flags |
| an ARP reply goes to the host's MAC and gives the card's MAC and IP as sender and the host's as target | wrong ARP reply |
| an ICMP echo reply has type 0, code 0, a good checksum and the identifier, sequence number and data of the request | wrong echo reply |
| no card output is unknown once the port answers | unknown value |
| at least 12 idle bytes between two frames from the card (IEEE Std 802.3, clause 4.4.2), counted in TXC cycles by `rgmii_gap_check.sv` | short interframe gap |

## Checks on every report datagram

| Check | Failure |
|---|---|
| sent only while the testbench holds REPORT_PORT set | report frame while REPORT_PORT is 0 |
| to REPORT_MAC and REPORT_IP from the card's addresses, UDP from port 19792 to REPORT_PORT with checksum 0 | wrong address, port or checksum |
| IPv4 header of 20 bytes with a good checksum, frame no longer than its IPv4 length or the minimum | malformed frame |
| fragments in order under one identification, each at most 1,480 bytes of IP payload, every one but the last a multiple of 8 with more-fragments set | fragment out of order |
| fragmented exactly when the datagram exceeds 1,480 bytes of IP payload (more than 61 records) | wrong fragmentation |
| UDP length equals the reassembled size, which is 16 + 24n with n at most 128 | wrong length |
| bytes 5 to 7, flag bits 7 to 2 and the top 12 bits of every record are zero, and `empty` is set exactly when n is 0 | bad header |
| the sequence number rises from one report to the next | snapshot out of order |
| the generation equals TX_GENERATION | wrong generation |
| without `incomplete`, the records are exactly the detections of one image at the present threshold, in the order of `detections.hex`; with it, some of them in that order | records match no case |

## Map store check

The peak unit reads the maps of the bank that the correlator writes, and a
read that meets the write of the same word returns an undefined value. An
assertion in `pim_tb.sv`, active in every scenario, watches the ports of
`u_correlator.u_store`. Each correlator write tags its word with the
snapshot sequence number of the set (`meta_done` for the final pass,
`meta_work` otherwise) and the count of clk_corr resets, since the block
RAMs keep their contents through a reset. Each peak unit read must find the
tag of the snapshot that the peak unit works on (`u_peak.work.seq`), and
must not meet a write of the same word in the same cycle. Otherwise the
scenario fails with the word, the bank and both snapshots.

At the short size the peak unit routinely falls a whole map set behind,
because it needs about 0.6 ms a snapshot. It then skips every stream that a
newer set has started to overwrite (`stream_intact` in `peak_unit.sv`) and
flags its report incomplete. A check that fails whenever the correlator
starts writing a bank whose older set the peak unit still works on would
therefore fail in normal operation. The log counts those events instead
(`map sets started in a bank the peak unit still worked on`), and the
assertion judges the words actually read. With `+force_peak_stream_intact`
the testbench forces `stream_intact` high, so that the peak unit keeps
reading overwritten streams and the check must fail.

The assertion uses hierarchical references and is left out of the netlist
build (`PIM_TB_NETLIST`).

## Map sets

A map set is checked under `CONTROL.map_hold`. The testbench reads
MAP_STATUS, MAP_META and MAP_LAG_OFFSET, reads all 32 maps of 24 lags at
map word `m * 512 + k`, reads MAP_STATUS again (it must not move under
hold), and compares all 768 words with every case whose settings match the
reported start offset, lag offset and generation. The generation is mapped
to NCO_INCREMENT, NORM_SHIFT and BASIS_SELECT by reading TX_GENERATION
after every write of those registers, and TX_GENERATION must count exactly
the writes that change a value.

## Scenarios

| Scenario | What it does | Pass condition |
|---|---|---|
| `selftest` | loops the BFMs back on themselves (below) | 29 checks |
| `basic` | bring-up, `config.txt`, two map sets | ID and VERSION, read-back of every written register, both sets equal the model, no word errors |
| `all_ones` | `basic`, with every variable that has no initial value starting at all ones | as `basic`, including `phy_reset_n` low 1 us after power-on and no malformed frame from the card |
| `power_up` | `basic`, but the PHY model stays silent until `phy_reset_n` rises | `phy_reset_n` low after power-on and released within 20 ms |
| `retrain` | 5 retrains (16 with `--long`) at random times: TX, RX or both clocks stopped for 1 to 40 us, or a TX or RX soft reset held 0 to 5 us | links return, a stop of 20 us or more counts one clock loss, a soft reset counts none, the first set captured after each retrain equals the model |
| `reset_alone` | CONTROL bits 8, 9 and 10 and a 30 us stop of each link clock, one at a time in mid-traffic | access at 0x1000 answers status 3 during a clk_corr reset and STATUS[8] is set, the link's aligned bit drops during its reset, the clock-present bit drops during a stop, the access sent right behind the release write answers (status 0, or 3 for clk_corr), the next set equals the model |
| `pulse_errors` | per link: a bad frame word in 5 consecutive slots just inside the window start, just inside the window end and far outside the guarded range, then a dropped, corrupted, one word late, one word early and moved-into-the-window pulse word | word errors rise by exactly 5; inside the window no snapshot is accepted and DISCARDS rises; outside it snapshots are accepted and DISCARDS stays; after a pulse fault slot lock drops and returns and no snapshot is accepted meanwhile; the next set equals the model |
| `config_race` | writes START_OFFSET, LAG_OFFSET, NCO_INCREMENT or NORM_SHIFT every 3 to 40 us with values of the race cases while 6 sets (16 with `--long`) are checked, then in 3 rounds at start offset 64 stops arming, changes NORM_SHIFT and resumes arming 45 to 104 TX words ahead of a slot pulse | every held set equals the race case of the settings it reports, TX_GENERATION rises by one in each round, and the first set after each resume reports that generation |
| `clock_loss` | stops each link clock for 100 us (10 ms with `--long`), once inside a capture window and once right after a snapshot is accepted | ID and SNAPSHOTS answer throughout, the clock-present bit drops within 40 us, the next snapshot is accepted within 1 ms of the first returning edge, one clock loss is counted, the next set equals the model |
| `report` | sets REPORT_MAC and REPORT_IP and runs 150 us of back-to-back snapshots with REPORT_PORT 0, sets REPORT_PORT for 150 us more, stops arming, then takes one snapshot and two snapshots in a row at PEAK_THRESHOLD 16 | no report frame and REPORTS_SENT 0 while REPORT_PORT is 0, with REPORT_DROPS rising; every datagram passes the checks above; the last report of the stream and the report of the single snapshot are whole, carry the sequence number and generation of the held map set, and hold exactly the detections of its image, the second in at least two fragments; REPORTS_SENT equals the datagrams received, and each of the two snapshots gives one report or one count in REPORT_DROPS |
| `protocol` | without waiting for the links: ARP requests, ICMP echo requests, refused requests, damaged frames (tables below) and new card addresses | the checks of every response; the card answers at the new MAC and IP addresses, its ARP reply gives them, and a request to the old ones goes unanswered |
| `rxc_stop` | 6 rounds (20 with `--long`): four writes of INTERNAL_DELAY, an RXC stop of 1 to 30 us between frames, then a write cut by an RXC stop 80 to 480 ns into its frame; the next access follows 20 us after RXC returns | INTERNAL_DELAY always holds the last complete write, the cut write is never answered, no response arrives twice, STATUS[9] is set afterwards |
| `calibrated` | `tests/cases/short_calibrated` brought up with its settings, back-to-back reports until arming stops, then one snapshot at PEAK_THRESHOLD 640 and one at 16 | every datagram passes the report checks; both whole reports equal the model's records in every field (2 and 126 records); every record's distance equals `rnd((delay - INTERNAL_DELAY) x 319,778,622, 24)` and its delay lies within the lags after the lag offset; both signs of distance occur |
| `mdio` | reads of PHY registers 2, 3 and 20, a write and read-back of register 9, two write commands back to back, a read and a write at PHY address 2, then receive clock delay on and transmit clock delay off in register 20 by read, modify and write | MDIO_COMMAND shows busy after each command and reads back its fields afterwards, read data equals the PHY model's registers, both back-to-back writes land, a read at address 2 gives 0xFFFF and its write changes nothing, the PHY model reports no protocol fault and counts 4 writes, 6 reads and 2 frames to address 2 |
| `offset_limit` | seven writes of START_OFFSET and LAG_OFFSET from 64 and 0 (table below), then a snapshot | each response has the status and each register the value that the refusal rule gives; the next held map set carries start offset 100 and lag offset 40 and equals the race case for them |
| `back_to_back_meta` | `tests/cases/short_calibrated` and its link data at start and lag offsets 150 and 33 (`short_calibrated_s150_l33`) and 90 and 35 (`short_calibrated_s90_l35`); two pairs of snapshots in a row, the offsets of the second written right behind the write that sets `run`, which is cleared once the first snapshot is accepted | each map set reports the offsets written for it and the two are consecutive; the second set completes before the first report arrives; each report carries the generation and the model's records for its own snapshot's offsets, all of them without `incomplete` and some in order with it; each first report holds at least one record |
| `pulse_offset_lead`, `pulse_offset_lag` | RX pulse 2.33 us ahead of or behind the TX pulse, which is 119 us at the full size less the 116.7 us by which the half slot is shorter; both slot images at start offset 200 (`short_lead`, `short_lead_alternate`) | four held sets equal the model of one image each, no discard after the first set, links up and no word errors |
| `pulse_offset_late` | RX pulse 11.33 us behind the TX pulse (128 us at the full size), start offset 64 | the RX engine takes the previous slot's pulse, whose window has opened, so over 250 us no snapshot is accepted or correlated, DISCARDS rises by at least 5, no map set is readable, and the links stay up with no word errors |
| `tx_tail_error` | a bad TX frame word in 5 consecutive slots 3, then 20 and then 61 basis samples after the last TX window sample | word errors rise by exactly 5 each time; at 3 and 20 no snapshot is accepted and DISCARDS rises; at 61 snapshots are accepted and DISCARDS stays; the next set equals the model |
| `cross_mixed` | `short_cross` (0x39) brought up, two map sets of the running stream, then arming stopped and one snapshot at a time under 0x39 and 0xC6, each at PEAK_THRESHOLD 640 and 16 | every held set equals the model and MAP_SELECTION gives its BASIS_SELECT and shifts; every datagram holds detections of the selection of its own generation; the four single reports are whole and equal the model's records in all 190 bits, basis, partner and both shifts included |
| `cross_select_race` | at PEAK_THRESHOLD 16, six single snapshots, each with a BASIS_SELECT write (0x39, 0x00, 0x39, 0xC6, 0xF0, 0xC6, 0x39) sent 0, 6 or 10 us after the correlator takes the snapshot, or 150 or 400 us after, while the peak unit searches it; then one more snapshot | each write lands where its round aims it, on that snapshot (probe); the snapshot's held set, MAP_SELECTION, report generation and whole report equal the model of the selection it was captured with, the one before the write; the next snapshot carries the new one |
| `cross_tx_reset` | `short_cross` in running traffic: a TX soft reset at a random time, one in the TX window, one during which BASIS_SELECT changes to 0xC6, and a 40 us TX clock stop during which it changes back to 0x39; then one snapshot at PEAK_THRESHOLD 16 | the TX aligned or clock-present bit drops, the access sent behind each release write answers, one clock loss is counted, the links return, the third set after each event equals the model of the selection the register holds, every datagram holds detections of its own generation's selection, and the last report is whole and equals the model |
| `rx_overflow` | after bring-up and a readable map set, a 128-word map read and 16 register reads of ID queued back to back, without waiting for responses | the map read is answered with status 0; each read is either answered with status 0 and the ID value or counted once in RX_OVERFLOWS, and at least one is dropped |
| `map_swap` | with map hold clear, reads of MAP_STATUS, the 48 words of maps 0 and 1 and MAP_STATUS again, until two reads have returned words of two snapshots and two have seen no swap (40 reads at most), then three such reads under map hold with 10 us between the maps | every word equals that of one image; when the words change image, MAP_STATUS [31:16] has moved at least once for each change; under hold MAP_STATUS stays, the words come from one image and CORRELATED rises during the read |
| `guard_sample_move` | RX pulse 1 us behind the TX pulse, both links at one frequency, reports on; PULSE_REFERENCE set to the measured offset with PULSE_TOLERANCE 2, then four RX retrains (30 us clock stops) that move the RX pulse one RX sample later, back, later with the guard disabled, and back | after each relock the first snapshot carries its own offset (probe), PULSE_OFFSET reads valid, and the held map set equals the model; after the move with the guard enabled MAP_META [20], MAP_PULSE_OFFSET [16], STATUS [10] and every report header's flag [2] are set and PULSE_EXCURSIONS rises; after every other step none is set and PULSE_EXCURSIONS stays |
| `guard_edge_move` | as `guard_sample_move` with `short_guard` (start offset 300), the RX pulse 9 us behind the TX pulse, 0.5 us inside the half-slot edge of the short slot, moved 31 RX samples (1.01 us) later across the edge and back | as `guard_sample_move`; after the move every offset reads one whole slot (2,048 cycles) lower |
| `guard_outage` | RX pulse 1 us behind, the guard enabled at the measured offset, then a 100 us RX clock outage and a 100 us TX clock outage | PULSE_OFFSET [31] and STATUS [12] clear in every read from 40 us into the outage to its end; valid again only after a slot marker decided after the clock returned, within one cycle of the offset before the outage; the first snapshot after each relock carries its own offset unmarked; STATUS [10] clear and PULSE_EXCURSIONS unchanged |
| `guard_resets` | START_OFFSET 4,095 with LAG_OFFSET 1,524 and 1,523; PULSE_REFERENCE 0x8000_7123 and PULSE_TOLERANCE 7; TX and RX soft resets with a read of PULSE_OFFSET sent right behind the release write; 40 reads of SNAPSHOTS, each sent while clk_corr is held in reset by its PLL lock and released one clk_corr cycle later than the one before; a clk_host reset by its PLL lock with a read sent at its release | 5,619 refused with status 4 and LAG_OFFSET kept, 5,618 taken; PULSE_OFFSET invalid right after each link reset, PULSE_REFERENCE and PULSE_TOLERANCE kept; every clk_corr read answers status 3 or SNAPSHOTS 0 and the sweep has both; after the clk_host reset any answer is status 0 with PULSE_REFERENCE 0, PULSE_REFERENCE and PULSE_TOLERANCE read 0, VERSION 0x0001_0002; a map set equal to the model after every reset |
| `guard_discards` | `short_guard` with the RX pulse 3 us ahead: an RX soft reset, a pulse token lost by a force on its crossing for 20 us, a bad TX frame word inside the basis window, a bad RX frame word inside the RX window, START_OFFSET 64 until one token is late; then a retrain moves the RX pulse 4 us later (1 us behind), START_OFFSET + LAG_OFFSET 5,618 until one token is refused, and the TX generation at the capture forced to another value for 20 us; each step tried up to three times | each cause counter rises by exactly the discards that capture control reports with that cause at its ports, no other counter moves, DISCARDS rises by their sum, WRONG_TAG by the wrong-tag completions at the ports; each step's own counter rises; STATUS [11] set after the refusal and clear after the next full bank; at least one wrong-tag completion over the run |
| `corr_reset_report` | a scene of `short_basic`'s settings on other random traffic at MAP_SHIFT 14, reports on, one snapshot per pulse of `run`; in two rounds a snapshot at PEAK_THRESHOLD 0 times its report from the map set becoming readable (probe) to its last fragment, snapshot A at threshold 0 is cut by CONTROL [8], set for 5 us once half that time has passed, PEAK_THRESHOLD is written 20 us later (0, then 600), and snapshots B and C follow on the same link data | the reset lands before A's report arrives; after it only A's whole report, then one datagram each for B and C, both whole and equal to the model's records at B's threshold (128 and 5) with B's or C's sequence number and the generation; REPORTS_SENT rises by the datagrams received and REPORT_DROPS stays |
| `tx_flag_word` | `short_tx_flag` (every TX branch constant, start offset 64, lag offset 0): a clean map set, then 12 slots whose TX word 98, 30 TX samples before the first basis window sample, carries frame word 0x00 and -32768 + j32767 on every branch, then clean slots again | the clean sets equal the model; over the 12 slots TX_WORD_ERRORS rises by exactly 12, SNAPSHOTS stays, DISCARD_TX_WINDOW rises by at least 10 and DISCARDS by the same |
| `tx_flag_sweep` | `short_tx_flag` with one bad frame word (clean data) a slot, moved across TX samples 87 to 343 after the pulse, the words that the basis window depends on: 87 to 102, every 12th from 103, and 343 (all 257 with `--long` or `+flag_positions=all`); a slot without a capture is tried again, up to three times | every position's capture is discarded, with SNAPSHOTS unchanged and DISCARD_TX_WINDOW one higher in its own slot; DISCARDS rises by the DISCARD_TX_WINDOW total and TX_WORD_ERRORS by the bad words sent; the clean sets before and after equal the model |
| `excursion_lock_loss` | PULSE_REFERENCE 1,000 cycles from the measured offset with PULSE_TOLERANCE 1, so that STATUS [10] is set; then the RX radio drops its slot pulse word for 4 slots, and after the relock the TX radio does the same | in every read sent 2 us or more after the first missing pulse, with the link's slot lock bit (STATUS [6] or [2]) clear, STATUS [10] is clear; at least 10 such reads; after the relock STATUS [10] reads set again within 400 us of the loss, and only once PULSE_EXCURSIONS has risen since the loss |

At the short size the peak unit needs about 0.6 ms for a snapshot, while
the correlator finishes one about every 26 us, so every report of
back-to-back snapshots is cut short and carries `incomplete` and no record.
`report` therefore takes whole reports from paced snapshots. It clears
`CONTROL.run` and waits until CORRELATED stops moving, or it sends the write
that sets `run` and the one that clears it back to back, so that exactly one
snapshot is armed. Two snapshots in a row at the low threshold show the rule
that a snapshot is dropped whole when its first record arrives while the
previous report is still being sent. With seed 1 the first of the two
reports carried 114 records in two fragments and was flagged incomplete,
and the second snapshot was counted in REPORT_DROPS. A temporary trace of
the report sender, in an earlier version of the scenario, showed the second
snapshot's first record arriving 9 us after the first one's last record,
while the first report needs about 23 us on the wire.

In `offset_limit` each request is one UDP write request. The expected
outcome is worked out in the testbench from the rule in Card Interfaces,
section Register map: a write that would make the sum exceed 5,618 is
refused with status 4, and the words of one request are taken in address
order, each against the values left by the words before it. When the card
holds other values after the seven requests, the testbench notes it and
writes 40 and 100 itself, so that the snapshot check still runs.

| Request | Outcome |
|---|---|
| START_OFFSET 3000 | status 0, sum 3,000 |
| LAG_OFFSET 2619 | status 4, LAG_OFFSET stays 0 |
| LAG_OFFSET 2618 | status 0, sum exactly 5,618 |
| START_OFFSET 3001 | status 4, START_OFFSET stays 3000 |
| START_OFFSET 2000 and LAG_OFFSET 3619 in one request | status 4, START_OFFSET 2000, LAG_OFFSET stays 2618 |
| START_OFFSET 100 and LAG_OFFSET 4000 in one request | status 0, both taken (the other order would refuse LAG_OFFSET) |
| START_OFFSET 2000 and LAG_OFFSET 40 in one request | status 4, START_OFFSET stays 100, LAG_OFFSET 40 |

The guard scenarios judge the pulse offset against the true offset,
which the testbench takes from the pulse words at the outputs of `tx_link`
and `rx_link`, each timed at the `sclk` edge that samples it and converted
at 8.138 ns a cycle. A slot marker is paired with the last TX pulse at
least 0.5 us before it, a snapshot with the last TX pulse before the end
of its basis window, and each TX pulse with the RX pulse that the pairing
rule takes, using 1.2 us for the token's latency (Card Specification,
sections Arming and the pulse token and Measurement). Every marker and
every snapshot must lie within the error bound of the Card Specification,
section Error bound, `-1.5 < delta - d <= 1`, shifted by `+offset_constant`
if that plusarg is given. The snapshot's offset and mark are read from the
`ready_meta` port of `snapshot_capture` when the correlator takes it, the
markers from its `marker_valid` port, and the discard causes from its
`discarded`, `discard_cause` and `wrong_tag` ports. Every report header
must carry the offset and mark of its snapshot. The link drivers of these
scenarios have no drift of their own, so the offset stays put between
retrains. With `+report_headers` any scenario enables the report stream
and the same checks once the register port answers; `make fullsim` runs
both full-size cases that way.

A retrain moves the RX pulse by changing the word position of the RX link
driver while its clock is stopped, as a radio that comes back with another
pulse offset. The time-out is provoked by forcing the token's arrival at
the RX engine low for 20 us, and the generation mismatch by forcing the
TX generation input of `snapshot_capture`, the two causes that the card's
own stimulus cannot reach. A clk_corr or clk_host reset alone is made by
forcing the lock of its PLL low, since the soft reset bit of clk_corr is
released by a register write that the read behind it cannot overtake.

`tx_flag_sweep` ties each capture to its slot by time alone, with no look
into the design. A capture completes near TX word 400 of its slot, so the
scenario reads SNAPSHOTS and DISCARD_TX_WINDOW from TX word 600 on, and it
fails if the reads have not ended before the next slot reaches TX word 86,
where the next bad word may lie. With every capture discarded, capture
control arms again at once and every slot has a capture. After an accepted
capture both banks can be busy, and the position of a slot without a
capture is sent again later. The bad word of one slot lies at least 766 TX
words ahead of the first word that the next slot's window depends on.

`excursion_lock_loss` stops the slot pulse word with the link driver's
pulse drop, so the link stays aligned and counts no word error. Slot lock
and the excursion bit reach clk_host through their own synchronizers, so
the scenario judges only reads sent 2 us or more after the first missing
pulse word.

In `protocol` each request below must be answered with its status and no
data. Each damaged frame must go unanswered and count once in its register,
and RX_FRAMES must rise only by the two reads that follow it.

| Request | Status |
|---|---|
| opcode 4, count 0, count 129, a read or map read with a data word, a write of count 2 with one data word | 1 |
| read at 0x0002, two words at 0xFFFF_FFFC, a read of 0x003C, three words from 0x0034 (the third is undefined), a write to ID, two map words from word 16,383, a read of 0x1024, a write to SNAPSHOTS | 2 |

| Frame | Register |
|---|---|
| request with a bad FCS | RX_FCS_ERRORS |
| request with a bad IPv4 header checksum or a bad UDP checksum | RX_CHECKSUM_ERRORS |
| request whose UDP length is two bytes above the IPv4 length | RX_LENGTH_ERRORS |
| request padded to a 1,546-byte frame | RX_LENGTH_ERRORS |
| request to UDP port 19793, ARP request for 192.168.50.9 | RX_DROPPED |
| ICMP echo request with a bad checksum | RX_CHECKSUM_ERRORS |

The ARP requests go out broadcast and to the card's MAC, and the echo
requests carry 56 and 33 bytes of data. After writing IP_ADDRESS, MAC_LOW and
MAC_HIGH the testbench talks to 02:06:50:49:4D:0C, 192.168.50.12, checks
that a request to the old addresses goes unanswered, and writes the defaults
back.

The TX domain takes new generator settings only while its capture engine
is idle, so a write at a random time is mostly applied just after a window
ends. A probe on the capture engine, added to a copy of the testbench,
found no update closer than 5.3 us to the first sample of the next window
in seeds 1 to 7 of the random writes. In each round of `config_race` the
testbench therefore clears `CONTROL.run`, waits until CORRELATED stops
moving, and sends the NORM_SHIFT write and the write that sets `run`
again back to back. The same probe put the update 1.1 to 2.1 us ahead of
the slot pulse at the generator output for leads of 44 to 104 words, and
3.2 to 4.2 us ahead of the first window sample. With a lead of 32 words
or less the arm missed that pulse and the window opened one slot later.
A shift that acts a few hundred clocks late therefore reaches the window
of a round, and its maps differ from the model.

The self-test (`bfm_selftest.sv`) checks the BFMs against each other and
shows that each check can fail. A management station drives Clause 22
frames bit by bit into the PHY model, which must take a write, answer a
read, ignore another address and report each planted fault once: a
preamble of 31 ones, a write turnaround of 11, the station driving 1 in the
PHY's turnaround bit, driving 0 in the first turnaround bit, driving 1
through the read data (one report for each of the 11 zero bits of 0x1234),
driving 0 in a 1 bit, and an MDC high time of 100 ns. A bit-level link checker confirms that both
drivers send both images in the shared pattern, that setup and hold around
every edge are half a bit, that the frequency drifts inside 100 ppm, that
every scheduled fault lands on exactly its word and lane, that a clock stop
keeps the slot grid, and that a wrong slot pattern is detected. The UDP host
talks to a small card emulator, and a bad FCS, a bad IPv4 checksum, a
duplicated response, a lost response, a changed map word, a bad request FCS
and a frame cut by an RXC stop are each caught.

## Full-size cross-term scenarios

`make cross-full` runs three scenarios of a full-size build side by side on
`tests/cases/full_cross`. In each of them every report datagram must be
whole and equal the model's detections for the selection of the generation
it carries. Its count, its status flags (incomplete clear, empty exactly
when there is no record) and every record in all 190 bits are compared, and
the sequence number must rise from one datagram to the next. Only flag bits
1 and 0 are judged, and they are decoded in one function
(`report_status`). Every held map set is compared word by word with the
model of its generation's selection, and MAP_SELECTION with that
selection. A held set's report must pass these checks within 3 ms.

| Scenario | What it does | Pass condition |
|---|---|---|
| `full_cross_records` | two map sets of the running stream at PEAK_THRESHOLD 640, then PEAK_THRESHOLD 16 from the second snapshot that starts after the write and two more sets | every datagram equals `full_cross` (5 records) or `full_cross_threshold16` (128 records), the report of every held set is among them, REPORT_DROPS does not rise |
| `full_cross_select_race` | brought up at PEAK_THRESHOLD 16; in running traffic, BASIS_SELECT 0x4E to 0xC6 written 100 us after the correlator takes a snapshot, and 0xC6 to 0x4E 3 ms after the next take | the probe of `cross_select_race` finds the first write in the correlation of that snapshot before the peak unit takes it, and the second while the peak unit searches it; that snapshot's held set, MAP_SELECTION, report generation and whole report equal the model of the selection before the write; later sets carry the old or the new generation, and the new one within three sets |
| `full_cross_tx_reset` | brought up at PEAK_THRESHOLD 16; a TX soft reset while a capture writes its TX window (probe on `u_capture.u_tx.in_window`), a TX soft reset during which BASIS_SELECT changes to 0xC6, and a 40 us TX clock stop during which it changes back to 0x4E | the first reset lands inside the window and DISCARDS rises, the TX aligned or clock-present bit drops, the access sent behind each release write answers, one clock loss is counted, the first and third sets after each event equal the model of their own generation, the third carries the selection the register holds, and its report passes |

## Full-size resume cases

`make resume` runs the `resume` scenario of a full-size build in twelve
cases, four at a time. The name gives the clock that stops, the outage and
the variant. Each stopped clock returns 10.6 us ahead of one of its own
slot pulse words, so the slot counter starts a whole slot later, which is
the worst phase. Unless a variant says otherwise the case is
`tests/cases/full_resume_limit` (START_OFFSET 4,095, LAG_OFFSET 1,523, the register file's largest sum of 5,618), the
RX pulse leads the TX pulse by 0.8 us, and the clocks stop inside the TX
window of a capture while the correlator works on the other bank.

| Case | Variant |
|---|---|
| `resume_{tx,rx,both}_{100us,10ms}` | the six cases above |
| `resume_both_100us_lag` | RX pulse 125.5 us after the TX pulse, `full_resume_rx_lag` (START_OFFSET 1,000, LAG_OFFSET 755), the RX clock returning at its first pulse after the TX clock's return |
| `resume_both_100us_lead` | RX pulse 123.3 us ahead of the TX pulse, the RX clock returning at its first pulse after the TX clock's return |
| `resume_rx_100us_requalify` | the RX clock runs 9 us, inside qualification, and stops for 20 us more before it returns |
| `resume_tx_100us_banks`, `resume_tx_10ms_banks` | the clock stops while one bank is full and the correlator works on the other, so no capture runs |
| `resume_rx_100us_refuse` | `full_resume_rx_lag` with the RX pulse 125.5 us late. START_OFFSET 1,011 (sum 1,766, just above the limit for that lag) is written during the outage, and written back to 1,000 after two refused tokens |

Every case checks that register reads are answered throughout the outage,
the link status, SNAPSHOTS, DISCARDS and the clock loss counters, the worst
phase of each return, and every map set from bring-up to the first one
captured after the return against the model. The first bank full after the
return must come within 1 ms of the first returning edge, of the release of
a bank in the `banks` cases if that is later, and of the write of the legal
setting in the `refuse` case. Every pulse token after the return is judged
against the limit with the RX pulse offset taken from the link drivers: a
token more than 4 samples inside the limit must be accepted and one more
than 1.5 samples past it refused. Every RX window after the return must come
from the slot of its TX window. Only the `refuse` case may see a refused
token, and there each refusal must give one error completion and one
discard. The `requalify` case fails if the clock is declared present, or its
domain released, during the short run.

## Results

The table gives the runs of `bash tests/tb/run.sh --seed N --plusargs
+force_pll_enable` on the working tree of commit 8795efd, for seeds 1 and
2, and the same binary started by hand with the arguments that the script
gives, for seeds 3 to 5 (the self-test, `spoiled_model` and `power_up` were
not repeated for those). Every scenario passed on every seed. Without
`+force_pll_enable` no PLL output of the EHXPLLL model toggles, because the
top level ties every ENCLK pin low, and every scenario that needs the card
fails with "register port never answered".

| Scenario | Simulated (seed 1) | Wall time (seed 1) | Seeds passed |
|---|---|---|---|
| `selftest` | 869 us | 2 s | 1, 2 |
| `basic` | 608 us | 6 s | 1 to 5 |
| `spoiled_model` | 608 us | 10 s | 1, 2 |
| `retrain` | 2,240 us | 25 s | 1 to 5 |
| `reset_alone` | 2,292 us | 27 s | 1 to 5 |
| `pulse_errors` | 2,757 us | 27 s | 1 to 5 |
| `config_race` | 1,913 us | 23 s | 1 to 5 |
| `clock_loss` | 2,259 us | 25 s | 1 to 5 |
| `rxc_stop` | 670 us | 10 s | 1 to 5 |
| `power_up` | 608 us | 9 s | 1, 2 |

The Verilator build of the card and testbench takes about 5 minutes on two
cores. In `clock_loss` (seed 1) the next snapshot was accepted at most
39 us (TX) and 38 us (RX) after the first returning edge of a clock lost in
capture, and 51 us after one lost in correlation, against the limit of
1 ms. The same binary started by hand with the arguments of `--long`
(10 ms losses, seed 1) passed in 42.2 ms simulated and measured 207 us
(TX, capture), 51 us (TX, correlation), 205 us (RX, capture) and 51 us
(RX, correlation). In `pulse_errors` five bad frame words inside the windows gave five
discards and no accepted snapshot on each link, and five outside the
guarded range gave four accepted snapshots and no discard.

A later build of the working tree of commit 6091660, made by hand with
`rtl/host/report_sender.sv` added to `flow/files.f` (the list lacked it),
passed `basic`, `retrain`, `reset_alone`, `pulse_errors`, `config_race`,
`clock_loss` and `rxc_stop` on seed 1 with `+force_pll_enable`, and failed
`basic` without it.

A full-size build (no `PIM_SHORT`) of the tree of commit f169858, started by hand with
the arguments of `--full` and `+force_pll_enable`, passed `basic` against
`tests/cases/full_basic`: two map sets of 16,384 words each matched the
model, in 20.7 ms simulated and 328 s of wall time after a 6-minute build.

The working tree of commit a2c9d84, with the normalization shift
registered inside each generator branch and NORM_SHIFT added to
`config_race`, passed all 10 scenarios of `bash tests/tb/run.sh` on seed 1
without `+force_pll_enable`. `config_race` took 3,161 us simulated and
36 s, where the race without NORM_SHIFT took 1,966 us and 24 s on the
same tree. The same binary started by hand passed `config_race` on seeds
2 to 6. On seed 7 it failed, as `basic` does, on a frame from the card
with a bad preamble 11.6 us after power-on, before the register port
answered (`frame 1 has a bad preamble byte 0 (45)`). The tree without the
NORM_SHIFT changes to the testbench fails `basic` on seed 7 in the same
way.

In a copy of that tree, `shift_near` was delayed by 300 more sclk_tx
clocks. `config_race` then failed on each of seeds 1 to 7, in rounds 0
and 1, and round 2 passed. On seed 1 the failures read:

    ERROR shift ahead of window 0: map set 80 differs from build/tb/cases/short_race_s64_l0_nf9c00000_norm2020 in 297 of 768 words
    ERROR shift ahead of window 1: map set 92 differs from <copy>/tests/cases/short_basic in 68 of 768 words

The random writes alone, before the rounds were added, did not catch a
delay of 300 clocks on seeds 1 to 6, nor one of 1,000 or 2,000 clocks on
seed 1. A delay of 4,000 clocks failed the first map set after bring-up.
A copy of the capture engine without `settings_updated` among its bad
events passed `config_race` on seed 1, and a probe showed all 48 guard
samples clean at every window start. The capture unit testbench failed
4 checks on each of its seeds 1 and 2 with that copy.

### Power-on of seed 7

On the tree of commit 4c83843 `basic` failed on seed 7 with `host: frame 1
has a bad preamble byte 0 (45)` at 11.59 us and passed on seed 1. A trace of
`basic` showed the chain of `u_rst_host` drawn as 110 at time zero, so
`rst_host` was 1 from the start with no rising edge. The framer therefore
kept its random start values (state 15, `out_enable` 1, `out_byte` 0x45) up
to the first clk_host edge at 11,580 ns, at PLL lock. At that edge the
framer took its reset values, but the ODDRX1F of TX_CTL, which has no reset,
took the old `out_enable`. TX_CTL was high from 11,580 to 11,588 ns with TXD
5 and then 4, and the PHY model read a one-byte frame of 0x45. In the device
the framer's flip-flops start at their reset values and are held by their
asynchronous reset while `rst_host` is high, so TX_CTL stays low until a
reply is sent. The card was correct, and the testbench now raises the domain
resets at power-on as described under Power-on.

| Run | Before | After |
|---|---|---|
| `basic`, seed 7 | FAIL, bad preamble byte 0 (45) | PASS |
| `all_ones`, seed 1 | FAIL, `phy_reset_n` 1 at 1 us and bad preamble byte 0 (ff) | PASS |
| `basic`, seed 1 | PASS | PASS |
| CI set, seed 1 | not run | 11 passed, 0 failed |
| CI set, seed 7 | not run | 11 passed, 0 failed |
| `basic` and `all_ones`, seeds 8 to 12 | not run | PASS |

The runs after the change are `bash tests/tb/run.sh --seed N` on the
working tree of commit 4c83843 with the change, without
`+force_pll_enable`, because the top level now drives the ENCLK pins high.
The "before" runs used the unchanged testbench, `all_ones` through the
script with only `tests/tb/run.sh` changed.

Icarus 13 compiles and runs the testbench (checked with a stub card) but
not the design, which uses assignment patterns with member names and
unpacked array parameters that Icarus rejects (39 messages), so
`--icarus` fails at the build.

The working tree of commit 6660a28 with `report` and `protocol` added
passed all 12 scenarios of `bash tests/tb/run.sh` on seed 1, and the binary
started by hand with the script's arguments passed both new scenarios on
seeds 2 to 5. Over these seeds the held map sets came from both slot
images at both thresholds, and the two snapshots in a row gave one report
and one count in REPORT_DROPS each time. The nine scenarios that were there
before wrote the same logs as on the tree without the new ones, apart from
the line number of `$finish` and the wall time.

| Scenario | Simulated (seed 1) | Wall time (seed 1) | Seeds passed |
|---|---|---|---|
| `report` | 3,655 us | 51 s | 1 to 5 |
| `protocol` | 413 us | 6 s | 1 to 5 |

Verilator inlines a task at each of its call sites, so every register
access used to add a copy of the request and response code to one
generated file. Reads, and the writes of the two new scenarios, now go
through one process, which cut that file from 9.6 to 8.0 MB. Run side by
side on the same machine, the whole of `bash tests/tb/run.sh` took 548 s
against 537 s for the tree without the new scenarios, because the build
fell from 343 s to 274 s while the scenarios took 57 s more. Without the
single process the new scenarios made the file 13.4 MB, and the build took
521 s against 289 s. After a change to the message of a failing report,
the tree passed all 12 scenarios again, in 491 s when run by itself.

Each new check was seen to fail once. With `--plusargs
+spoil_detection=5`, which flips the lowest bit of the sixth expected
record of every case, `report` failed on the whole report at the low
threshold:

    ERROR low threshold: report of snapshot 15 matches the detections of no case
    first difference at record 5: card 0110006e40000...c9dc33ef, model 0110006e40000...c9dc33ee
    ERROR low threshold: report of snapshot 15 differs from the detections of build/tb/cases/short_basic_threshold16 (generation 2)

A copy of the tree with two faults planted in the RTL failed both
scenarios. The report sender's fragment offset step was set to 184 (1,472
bytes) instead of 185, and the framer's constant for the echo reply
checksum to 0x0F7FE instead of 0x0F7FF:

    ERROR host: report fragment 0072 at offset 1472, expected 0072 at 1480
    ERROR low threshold: no report of snapshot 15 within 3 ms
    ERROR two snapshots: 2 map sets gave 0 reports and 1 drops, REPORTS_SENT 8, 6 received
    ERROR host: ICMP reply of type 0, code 0, checksum sum 0001

### Calibrated reports, MDIO, offset refusals and the map store check

The runs below used the working tree of commit 7729d3a with the changes of
this testbench. `bash tests/tb/run.sh` (seed 1, 2 build jobs) gave 15
passed and 1 failed in each of two runs, of 9 and 10.5 minutes, of which
the Verilator build took 256 and 255 s. The three new scenarios add about
31 s. Every scenario that was there before passed, and the map store
check saw no stale read in any of them.

| Scenario | Simulated (seed 1) | Wall time (seed 1) | Seeds run | Result |
|---|---|---|---|---|
| `selftest` | 1,183 us | 20 s with its build | 1 | PASS, 29 checks |
| `calibrated` | 2,240 us | 23 s | 1 to 5 | PASS |
| `mdio` | 380 us | 4 s | 1 to 5 | PASS |
| `offset_limit` | 468 us | 4 s | 1 to 5 | FAIL, 4 errors on each seed |

Seeds 2 to 5 ran the binary of that build by hand with the script's
arguments. In `calibrated` the report at PEAK_THRESHOLD 640 held the 2
records of `short_calibrated` (-21,004 mm on map 10, +34,023 mm on map 24)
and the one at 16 held 126 records in three fragments, each equal to the
model's in all 180 bits. All 128 distances agreed with the rule, 51 of them
negative. In `mdio` the PHY model counted 4 writes, 6 reads and 2 frames to
address 2 and reported no fault, and register 20 went from 0x0C62 to
0x0CE0.

`offset_limit` fails on this RTL, which accepts every write. The four
requests that the rule refuses were answered with status 0 and took effect:

    ERROR LAG_OFFSET 2622, sum 5622: status 0, START_OFFSET 3000, LAG_OFFSET 2622, expected status 4, 3000 and 0
    ERROR START_OFFSET 3001, sum 5622: status 0, START_OFFSET 3001, LAG_OFFSET 2621, expected status 4, 3000 and 2621
    ERROR START_OFFSET 2000 then LAG_OFFSET 3622, the second refused: status 0, START_OFFSET 2000, LAG_OFFSET 3622, expected status 4, 2000 and 2621
    ERROR START_OFFSET 2000 then LAG_OFFSET 40, the first refused: status 0, START_OFFSET 2000, LAG_OFFSET 40, expected status 4, 100 and 40

The three accepted requests, the write of exactly 5,621 among them, passed,
and after the testbench wrote 40 and 100 itself the next held map set
(start offset 100, lag offset 40) equalled its race case. The refusal parts
have not yet run against RTL that refuses.

Each new check was seen to fail once with the same binary:

| Run | Result |
|---|---|
| `calibrated` with `+spoil_detection=1 +spoil_bit=112` (lowest distance bit of the second expected record) | FAIL, both whole reports differ from the model at record 1 |
| `calibrated` with `+spoil_rule=1` (rule on INTERNAL_DELAY + 1/256) | FAIL, 2 of 2 and 126 of 126 records break the distance rule |
| `basic` with `+force_peak_stream_intact` | FAIL, 1,556 of 3,146 peak unit reads stale |
| self-test, planted MDIO faults | each caught as listed above |

The spoiled record gave

    first difference at record 1: card 18000349c000084e700d1476c69003746dd80c8c350cb, model 18000349c000084e600d1476c69003746dd80c8c350cb

and the forced peak unit

    ERROR map store: the peak unit reads word 5632 of bank 0 for snapshot 0, but snapshot 11 wrote it last

Without the force the peak unit was still working on an older set when a
newer one started to write its bank up to 51 times a scenario (51 in
`pulse_errors`, 48 in `config_race`), and no read was stale.

### Cross-term scenarios

`bash tests/tb/run.sh` (seed 1, 2 build jobs) on the tree of commit
4f8e277 passed all 25 scenarios in 504 s, of which the build took
296 s. The three new scenarios ran on seed 1 only.

| Scenario | Simulated | Wall time | Checked |
|---|---|---|---|
| `cross_mixed` | 4,531.6 us | 47 s | 6 held sets and MAP_SELECTION, 14 datagrams by their own generation, 4 whole reports (3, 126, 2 and 127 records) |
| `cross_select_race` | 6,120.2 us | 62 s | 7 single snapshots, 4 writes landing in a correlation and 2 in a peak search, 7 whole reports of 126 to 128 records |
| `cross_tx_reset` | 2,673.3 us | 29 s | 4 TX resets, 41 datagrams by their own generation, the third set after each reset and a whole report of 126 records |

Over the whole reports the records compared in all 190 bits were:

| Scenario | IM3 | IM5 | Cross term | Cross terms by branch and partner |
|---|---|---|---|---|
| `cross_mixed` | 128 | 65 | 65 | 0-3 15, 1-2 17, 2-1 16, 3-0 17 |
| `cross_select_race` | 448 | 288 | 152 | 0-3 42, 1-2 32, 2-1 30, 3-0 48 |
| `cross_tx_reset` | 64 | 32 | 30 | 0-3 14, 3-0 16 |

In `cross_select_race` the probe found every write where its round aims
it. A short snapshot takes the correlator 32 passes of 69 clk_corr cycles,
about 25 us.

Each scenario was seen to fail on a bad input with the binary of that run:

| Run | Result |
|---|---|
| `cross_mixed` with `+spoil_detection=0 +spoil_bit=188` (top bit of the basis field of the first expected record of every case) | FAIL, 11 errors: every datagram and whole report that holds a spoiled record differs there (card basis 2, model 3, or 0 against 1 at the low threshold) |
| `cross_select_race` with `+race_expect_live` (each snapshot checked against the selection written during it) | FAIL, 24 errors: every round's set reports the generation before the write, differs from the model of the new selection in 192 or 384 of 768 words, and its report differs from the new selection's records |
| `cross_tx_reset` with `+spoil_detection=0 +spoil_bit=186` (low bit of the partner field) | FAIL, 3 errors: the first datagram and the last whole report differ at record 0, and no cross-term record is counted as checked |

Copies of the trees of commits 696cfe3 and 4f8e277 with a planted fault,
the peak unit's selection taken from the live BASIS_SELECT register in
`pim_top.sv` in place of the snapshot's (`.selection({settings.basis_select,
stream_done_meta[59:48]})`), failed `cross_select_race` with 4 errors each.
The first copy also ran `cross_mixed`, which passed:

    ERROR round 0, BASIS_SELECT 00000039 to 00000000 0 us after the take: report of snapshot 2 (generation 3, BASIS_SELECT 00000039) differs from the detections of .../short_cross_threshold16
        first difference at record 16: card 1080400010c600013fb5000b2022d4001ae3dc5f407bfbce, model 2c80400010c600013fb5000b2022d4001ae3dc5f407bfbce

Only rounds 0 and 3 failed, the two writes sent at once after the take. The
peak unit takes a snapshot's selection when stream 0 is correlated, so a
later write does not reach it even through the planted fault. `cross_mixed`
writes BASIS_SELECT only between snapshots and cannot see this fault.

The rate check of the full-size runs failed as it must with
`+minimum_rate=130` (`127.1 snapshots a second, below 130`, see
`runs/fullsim/03-cross-term.md`).

The new scenarios lengthen the CI stage. Their Verilator tasks first
inlined a whole map set read at every call site and made the largest
generated file 15.2 MB against 12.7 MB, and the build took 477 s against
301 s for the tree before them, both built side by side. The map set
checks, single snapshots and bring-up now run in one process, and the
largest file is 12.7 MB again.

| Tree | Build | Scenarios | Whole run |
|---|---|---|---|
| before the cross-term scenarios (28c9d24), 22 scenarios | 301 s, 302 s | 130 s, 124 s | 431 s, 426 s |
| first form (0cd359d), 25 scenarios | 477 s | 198 s | 675 s |
| this form (4f8e277), 25 scenarios | 296 s | 208 s | 504 s |

Each run of a new tree was built side by side with a run of the old one
(the first and second figures of the first row), with other users' runs
on the machine. All were `bash tests/tb/run.sh`, 2 build jobs and two
scenarios at a time. CI starts the stage with `--jobs 4`, which was not
timed. The scenarios add about 80 s to the stage and the build is
unchanged.

### Receive slot overflow and the interframe gap

`bash tests/tb/run.sh --jobs 3` on commit c77064c passed 26 of 26 in 477 s,
of which the build took 339 s. `rx_overflow` took 4 s (408.5 us simulated).
On seeds 1 to 5, 3 of the 16 register reads were answered and RX_OVERFLOWS
rose from 0 to 13. The shortest interframe gap of any scenario was 21 bytes,
between report fragments, and 31 bytes in `rx_overflow`. A copy of the tree
whose framer gap was set to 2 bytes failed `report` with gaps of 11 bytes,
and a copy whose RX_OVERFLOWS counted down failed `rx_overflow`
(`runs/mutants/02-testbench-alone.md`).

With `--stop` the script launches no scenario after one has failed, stops
the scenarios still running and reports them as `SKIP`, and exits nonzero.

### clk_corr reset during a report

`bash tests/tb/run.sh --scenario corr_reset_report` ran on seed 1 with the
design of 47c95c9 (commit 08f8b06) and on seeds 1 to 3 with the report
sender that drops the report being filled on a clk_corr reset (commit
f890fff). Those runs allowed REPORT_DROPS to rise by one for the cut
snapshot. The scenario as it stands requires REPORT_DROPS to stay, and it
passed on seed 1 of the mended design (commit ba8c92d) in 60 s. Each build took 21 to 23 minutes on a loaded machine, and each
run about 70 to 115 s. A report of 128 records took 608.6 and 590.3 us
from its map set to its last fragment, and the reset rose 305.1 and
295.9 us after the map set of snapshot A, with A's report not yet sent.

| Round, B's threshold | 47c95c9 | Report sender dropping the cut report |
|---|---|---|
| 0, PEAK_THRESHOLD 0 | FAIL: no report of B within 3 ms, REPORT_DROPS 0 to 1 | PASS: B and C whole, 128 records each, REPORT_DROPS stays 0 |
| 1, PEAK_THRESHOLD 600 | FAIL: B's datagram holds 74 records, the model 5 | PASS: B and C whole, 5 records each |

On 47c95c9 the second round gave

    ERROR round 1: report of snapshot B (0) is not the whole report of build/tb/cases/short_reset_shift14_threshold600
    report of snapshot 0: generation 2, flags 00, 74 records; build/tb/cases/short_reset_shift14_threshold600 has 5

The reset lands at the same point of the report on every seed, so other
points of the fill, and a reset during the transmission of the last
fragments, are not covered.

### TX error flag span and the excursion bit through a loss of slot lock

`bash tests/tb/run.sh --scenario tx_flag_word,tx_flag_sweep,excursion_lock_loss`
(seed 1, 2 build jobs) was run on commit 5f85cd1, whose RTL is that of
47c95c9, then on a15784a with the mend of the TX error flag, and on 041935e
with the mend of the excursion bit as well. The whole sweep of 259 positions
ran on 5f85cd1 and 041935e with `--plusargs +flag_positions=all`, in 86 and
60 s. The build took 1,483 to 1,661 s on a shared machine.

| Scenario | 5f85cd1 | a15784a | 041935e |
|---|---|---|---|
| `tx_flag_word` | FAIL, 9 snapshots accepted in 12 slots, DISCARD_TX_WINDOW 0 | PASS, 12 of 12 discarded | PASS, also on seeds 2 and 3 |
| `tx_flag_sweep`, 38 positions | FAIL, 86 to 101 accepted | FAIL, 86 and 344 accepted | FAIL, 86 and 344 accepted, also on seeds 2 and 3 |
| `tx_flag_sweep`, 259 positions | FAIL, 86 to 101 accepted, 102 to 344 discarded | not run | FAIL, 86 and 344 accepted, 87 to 343 discarded |
| `excursion_lock_loss` | FAIL, STATUS [10] set in 16 of 16 reads with slot lock clear on each link | FAIL, the same | PASS, 0 of 16 on each link, also on seeds 2 and 3 |

On 5f85cd1 the logs read:

    ERROR bad word at TX sample 98: 9 snapshots accepted in 12 slots, DISCARD_TX_WINDOW rose by 0
    ERROR sweep: bad frame word at TX sample 86: capture accepted (SNAPSHOTS +1), DISCARD_TX_WINDOW +0
    ERROR RX slot pulse word missing for 4 slots: STATUS [10] set in 16 of 16 reads with slot lock clear
    ERROR TX slot pulse word missing for 4 slots: STATUS [10] set in 16 of 16 reads with slot lock clear

and on 041935e:

    ERROR sweep: bad frame word at TX sample 86: capture accepted (SNAPSHOTS +1), DISCARD_TX_WINDOW +0
    ERROR sweep: bad frame word at TX sample 344: capture accepted (SNAPSHOTS +1), DISCARD_TX_WINDOW +0

Those runs held the flag to 21 basis samples (42 TX samples) either side
of the window, TX samples 86 to 344 at start offset 64. The filters' reach
is 41 TX samples (6.5 + 3.5 + 31, Card Specification, sections Passband and
Error flags), so words 86 and 344 reach no window sample, and the sweep now
covers TX samples 87 to 343. With both mends, STATUS [10] set again 5 us
after slot lock returned on each link, once PULSE_EXCURSIONS had risen.

## Reading of the contract

The testbench relies on these readings of the interface document, which
are stated here so that they can be checked against the design.

- The address of an opcode 3 request is the map word index, and the
  response echoes it.
- A response with a nonzero status carries the 8-byte header alone.
- The short build places the RX window at `S + N_LAG + L` after the RX
  pulse, as the model does.
- A snapshot is accepted only if slot lock holds over its whole guarded
  range, so a pulse fault discards the snapshot of its slot even when the
  pulse falls before the window.
- A bad frame word more than a quarter slot away from every window never
  discards a snapshot.
- Clearing `CONTROL.run` stops new arms and lets an armed capture finish.
  The first map set completed after `run` is set again comes from an arm
  made after that write, so it carries the generation of every write
  sent before it.
- The records of a report follow the order of `detections.hex`, map by map
  and by rank within a map. A report without `incomplete` holds every
  detection of its snapshot, and one with it holds some of them, each equal
  to the model's record.
- While no more than two snapshots are correlated in a row, the peak unit
  reports each of them, so each one is either sent or counted once in
  REPORT_DROPS.
- Which status a refused request gets (1 or 2) follows the request rules of
  the host port's own documentation, since the interface document names the
  statuses but not every case. ARP replies are checked against An Ethernet
  Address Resolution Protocol (RFC 826) and echo replies against Internet
  Control Message Protocol (RFC 792), which the interface document does
  not restate.
- A write of MDIO_COMMAND while a frame runs may hold its response or
  queue the command. `mdio` accepts either and checks only that both frames
  reach the PHY intact. MDIO_DATA is never written while a frame runs,
  since the document does not say when the card takes the write data.
- After a read at an address that no PHY answers, MDIO_DATA[31:16] holds
  0xFFFF, the value of the pulled-up line.
- The delay of every record lies in `[256 L, 256 (L + N_LAG))`, from the
  peak unit's rule in the Bit-Exact Model document: a maximum lies on lags
  1 to `N_LAG - 2`, and the vertex offset is at most 240/256 sample.

## Limits

- The first access after a reset reaches the card one minimum frame
  (about 0.7 us) after the release write, not in the first clock cycle of
  the released domain, because every access travels in its own frame.
- `guard_resets` reaches the clk_corr bridge in the first cycle that it can
  serve by sweeping the release of a clk_corr reset, held by its PLL lock,
  in steps of 4 ns across the arrival of a read. For the link domains and
  clk_host the access is the first one that the port answers after the
  release, not one placed in the domain's first cycle. A link domain's
  first transfers after its reset are the capture handshakes, which the
  capture unit testbench drives around the end of each reset.
- The guard scenarios pair each TX pulse with its RX pulse using 1.2 us for
  the token's latency, so an offset within about 0.1 us of the half-slot
  edge would be paired by the testbench and the card alike only if that
  figure holds. No top-level scenario places its offset that close. The
  full-size edge cases at +126.1 and +126.3 us are in the capture unit's
  offset measurement bench.
- PULSE_EXCURSIONS counts in `sclk_rx` and clears with every RX link reset,
  like RX_WORD_ERRORS. The Card Specification does not say whether it
  should, so the move scenarios judge the count from each relock on.
- Single pulse faults are checked through slot lock, SNAPSHOTS and the next
  map set. The testbench cannot tell which slot a given snapshot was taken
  from, so the map set of the faulted slot itself is checked only when it
  happens to be the held one.
- Only held map sets are compared. Sets that complete while the testbench
  reads another one are counted by CORRELATED but not read.
- A normalization shift that acts less than about 220 sclk_tx clocks after
  its update cannot be seen. The first window sample of a round comes at
  least 3.2 us after the update, and a basis sample depends on the mixer
  output of the preceding 1.3 to 1.4 us (from the 300-clock delay above,
  which leaked at 3.7 us and not at 3.9 us).
- The capture engine's guard of 41 basis samples after a settings update
  is never reached. Every race case has a start offset of 64 or more, so
  at least 64 basis samples pass between an update and the first window
  sample. The capture unit testbench drives that guard directly.
- Reports are checked against the model at the settings of `short_basic`
  (INTERNAL_DELAY 0, lag offset 0) in `report`, of `short_calibrated` in
  `calibrated`, and of the four `short_cross` selections in the cross-term
  scenarios, each at PEAK_THRESHOLD 640 and 16. At the full size only the
  cross-term scenarios of `make cross-full` compare records, on the link
  data of `full_cross` under 0x4E and 0xC6.
- `cross_select_race` times its writes from `u_correlator.take` and reads
  where each landed from `settings.basis_select`, `u_correlator.running`,
  `u_correlator.meta_work`, `u_peak.work_active` and `u_peak.work`, so the
  cross-term scenarios are left out of the netlist build. The peak unit
  takes a snapshot's selection when stream 0 is correlated, about 3 us
  after the take at the short size, so a peak unit that read the live
  register there would be seen only by the two writes sent at once after
  the take. At the full size stream 0 takes about 1 ms, and
  `full_cross_select_race` writes 100 us after the take, inside that time.
  A snapshot after the written one is judged by the generation it reports,
  since the testbench does not follow which selection its TX window was
  captured with.
- `cross_tx_reset` judges the third map set after each reset and every
  datagram by its own generation, and `full_cross_tx_reset` the first and
  third. The snapshot that a reset cuts is not
  followed on its own, and a BASIS_SELECT change just ahead of a window is
  left to the generator settings-guard test, since the TX domain applies
  settings only while its capture engine is idle.
- The PHY management model cannot see the card drive the level that the
  model itself puts on the line, because the simulator resolves the pin as
  a wired OR. Its setup and hold checks were not shown failing in the
  self-test. It models no preamble suppression, no paged registers and no
  Clause 45 frames, and the RGMII PHY model does not follow its delay bits.
- The MDIO master runs MDC at a period of exactly 50 clk_host cycles, 400 ns,
  which is the Clause 22 minimum. The EHXPLLL model rounds its output period
  to whole picoseconds, so the testbench's 20 ppm oscillator error does not
  reach MDC. On the device an oscillator running fast gives an MDC period
  just below 400 ns.
- The map store assertion compares tags of whole words. It does not check
  the host's map reads, which the arbiter serves from the held bank.
- The drop of a snapshot whose first record arrives while the previous
  report is still being sent is checked only as a count, because the
  testbench cannot see when a record reaches the host port. The drop of a
  snapshot with more than 128 records cannot be reached, since the peak
  unit gives at most four records for each of the 32 maps.
- The interface document does not say what a map read returns while no map
  set is readable, so that case is not judged.
- Only the four domain reset synchronizers are raised at power-on. Resets
  made by flip-flops or by other synchronizers (the receive FIFO and
  detection FIFO resets, the capture engine aborts) can still start at 1
  without an edge, and their logic then takes its reset at its first clock
  edge. None of them drives a card output, and the clk_host logic that
  reads them is still in reset at that edge. This was read from the RTL,
  not traced.
