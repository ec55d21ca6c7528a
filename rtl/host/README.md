# Host Port

`host_port` connects the card to a gigabit PHY over RGMII and answers ARP,
ICMP echo and the UDP register protocol of the Card Interfaces document. It
holds the host registers in clk_host, reaches the registers and map store
of clk_corr through the corr bus bridge, and sends the detection records of
every snapshot as one report datagram.

## Receive path

Each receive input passes a DELAYG in `SCLK_CENTERED` mode, which matches the
insertion delay of RXC, and then an IDDRX1F on the PHY's receive clock
(clk_phy_rx). The DELAYG takes `DEL_VALUE` as the string `"DELAY0"`, because
nextpnr-ecp5 writes a numeric `DEL_VALUE` in place of the mode's tap count
and synthesis always passes the numeric default of 0. The front end
strips the preamble and writes each frame byte into a 32-entry gray-pointer
FIFO (`rtl/lib/async_fifo.sv`) with flags for the first byte, the last byte
and a damaged frame. In clk_host the parser reads one byte every cycle, checks
the FCS, the lengths, the addresses and the IPv4, ICMP and UDP checksums, and
stores the payload in one of four 2,048-byte frame slots. A frame is accepted
only at its last byte, so a cut frame never reaches the request engine. Its
descriptor is written, and the ring's tail moves, a cycle after the verdict,
which is safe because the next frame loads no header field before its sixth
byte. The four descriptors are flip-flops, with a copy of the write strobe,
the write slot and the read slot for each quarter of the descriptor; as a
distributed RAM, a write-address register placed in the RAM's own slice left
a hold path below the clock skew allowance.
The byte count restarts at every first byte, so a frame longer than the count
(4,095 bytes) is counted as a length error and the next frame is parsed
normally.

The FIFO output is registered before any logic sees it. The parser then
compares each byte with the card's MAC and IP addresses a cycle before it is
parsed, so a write to MAC_HIGH, MAC_LOW or IP_ADDRESS reaches the address
check of a frame in flight a cycle after it takes effect in the register.

RXC must run at 125 MHz, so the PHY must be set to 1000BASE-T with its
receive clock delay on. A slower RXC counts as absent.

## Request engine and transmit path

The engine serves the slots in order. It takes a request in a TAKE step,
in which it decodes the opcode from its own copy of the head descriptor. It
builds each reply in the lower 256 words of a 1,024-word memory and hands it
to the framer, which sends preamble, headers, payload, padding and FCS
without a gap and then holds 12 idle bytes. The framer holds the kind,
addresses and lengths of a frame from its start, loads the whole 50-byte
header into a shift register once the checksums are formed, and shifts it
out a byte at a time. It drives ODDRX1F cells in clk_host, and TXC comes
from an ODDRX1F on the 90-degree clock (`clk_txc`), so TXC edges sit in the
middle of each nibble.

Each of the two memories (the frame slots and the reply memory) is written
on one DP16KD port and read on the other, and the device does not define
what a read of the word being written on the same edge returns. The port
therefore reads a memory only while its reader uses the data: the engine
while it fetches write data, and the framer while the frame it sends has
payload left. In those cycles no write can meet the read. The parser writes
only into a free slot while the readers use the head slot, the engine writes
a reply only while the framer is not sending one, and the report sender
writes nothing while a report is sent. The unit testbench checks this on
every clk_host edge.

A reply goes to the source MAC, IP address and port of its request, from the
card addresses that held when the engine took the request. The response to a
write of MAC_HIGH, MAC_LOW or IP_ADDRESS therefore still leaves from the old
address. UDP replies carry a zero checksum.

## Report stream

The port takes the peak unit's report words (`det_valid`, `det_data`,
`det_last`, `det_ready`) in clk_host. The sender holds each word it takes
for a cycle and judges it from its own registers in the next, so no decision
waits for the peak unit's FIFO output. Each record is written as six 32-bit
words into the upper 768 words of the reply memory, which holds one whole
snapshot of 128 records (32 maps of four detections, the most the peak unit
can give). Reply writes from the request engine take the write port first.
When the last word arrives, the sender takes REPORT_IP, REPORT_PORT and the
report MAC address and sends the datagram of the Card Interfaces document,
cut into IPv4 fragments of at most 1,480 bytes when it has more than 60
records. A waiting register response gets the transmitter before the next
report fragment.

The header fields are loaded from every word taken for the snapshot, so the
datagram carries those of its last word:

| Byte | Field | From `report_t` |
|---|---|---|
| 0, 1 | sequence number | `seq` |
| 2 | generation | `generation` |
| 3 | flags: [0] incomplete, [1] empty, [2] pulse mark | `incomplete`, `empty`, `pulse_mark` |
| 4 | record count | counted by the sender |
| 5 | zero | |
| 6, 7 | pulse offset, big endian | `pulse_offset` |

Words that arrive while a report is being sent are dropped up to the end of
their snapshot. `det_ready` is low for the cycle after every take, so a
dropped word takes two cycles, and it stays low while a record is written (6
cycles and the CLOSE step, longer only by the reply writes that come in
between). Each dropped snapshot counts once in REPORT_DROPS, and each sent
one in REPORTS_SENT. `det_ready` is low during a clk_host reset and while
`status.corr_in_reset` is set, and rises a cycle after both have ended, so a
word waiting in the peak unit's FIFO is never taken by logic in reset.

A clk_corr reset clears the peak unit and both sides of its FIFO, so the
snapshot being filled never gets its last word. The sender sees the reset as
`status.corr_in_reset`, the two-flop copy of `rst_corr` that the corr bus
bridge also uses. It then empties the report buffer and ends any drop in
progress, and the cut snapshot counts in neither REPORT_DROPS nor
REPORTS_SENT. The next snapshot starts a report of its own. A report whose
last word was taken before the reset is whole, and it is written and sent to
its last fragment as usual. A report is cut into fragments only after its
last word, so no fragment of a cut snapshot is ever queued and no frame on
the wire is cut.

## Request rules

| Case | Status |
|---|---|
| Opcode other than 1, 2 or 3, count 0 or above 128 | 1 |
| Opcode 1 or 3 with data, opcode 2 without exactly `count` words | 1 |
| Address not a multiple of 4, or a range past 0xFFFF_FFFC (opcodes 1 and 2) | 2 |
| First map word plus count above 16,384 (opcode 3) | 2 |
| Undefined register, or a write to a read-only register | 2 |
| Corr bus error | 2 |
| clk_corr in reset, or no corr bus answer within 4,096 clk_host cycles | 3 |
| A write of START_OFFSET or LAG_OFFSET that would take their sum above 5,618 | 4 |

The words of a request are served in address order and the engine stops at
the first error with status 1 to 3. An error response carries the header
alone, and the writes ahead of the failing word have taken effect. A refused
offset word is not an error of that kind. The register keeps its value, the
words after it are still served against the values left so far, and the
response carries status 4 once the request is complete. A status 2 or 3
later in the same request replaces it. A corr access that timed out can
still complete later, because the bridge never takes a request back, so a
status of 3 leaves the outcome of a write open. Every write in the register
map is idempotent, so you can simply repeat it.

## Registers added to the map

| Address | Name | Access | Reset | Fields |
|---|---|---|---|---|
| 0x0060 | MDIO_COMMAND | RW | 0 | [4:0] PHY register, [9:5] PHY address, [10] write, [31] busy (RO). A write starts one Clause 22 frame. |
| 0x0064 | MDIO_DATA | RW | 0 | [15:0] write data, [31:16] data of the last read (RO) |
| 0x0068 | PHY_CLOCK_LOSSES | RO | 0 | [15:0] losses of RXC |
| 0x006C | RX_FRAMES | RO | 0 | accepted frames |
| 0x0070 | RX_FCS_ERRORS | RO | 0 | frames with a bad FCS or a PHY receive error |
| 0x0074 | RX_LENGTH_ERRORS | RO | 0 | frames below 64 or above 1,518 bytes, or with inconsistent IPv4 or UDP lengths |
| 0x0078 | RX_CHECKSUM_ERRORS | RO | 0 | bad IPv4 header, ICMP or nonzero UDP checksum |
| 0x007C | RX_DROPPED | RO | 0 | frames for another address, port or protocol |
| 0x0080 | RX_OVERFLOWS | RO | 0 | good frames dropped because all four slots were full |
| 0x0084 | TX_FRAMES | RO | 0 | frames sent, report fragments included |
| 0x0088 | REPORT_MAC_HIGH | RW | 0 | [15:0] first two bytes of the report destination MAC |
| 0x008C | REPORT_MAC_LOW | RW | 0 | last four bytes |
| 0x0090 | REPORT_DROPS | RO | 0 | snapshots whose report was dropped |
| 0x0094 | REPORTS_SENT | RO | 0 | report datagrams sent |
| 0x0098 | PULSE_OFFSET | RO | 0 | [15:0] `status.pulse_offset`, [31] `status.pulse_valid`, [30:16] read 0 |
| 0x009C | PULSE_REFERENCE | RW | 0 | [15:0] reference, [31] guard enable, [30:16] read 0. Cleared only by a clk_host reset, so it keeps its value through link resets. |
| 0x00A0 | PULSE_TOLERANCE | RW | 0 | [15:0] tolerance, [31:16] read 0 |
| 0x00A4 | PULSE_EXCURSIONS | RO | 0 | `status.pulse_excursions` |

STATUS [10] shows `status.pulse_excursion`, [11] `status.resume_refused` and
[12] `status.pulse_valid`. VERSION reads MAP_VERSION of `host_pkg`
(0x0001_0002). Writes of PULSE_REFERENCE and PULSE_TOLERANCE do not count in
TX_GENERATION. The register file only holds and shows these values. The
guard itself, the excursion count and the valid bit come from the top level.

A write to MDIO_COMMAND while a frame is still running waits for it to end,
which takes at most 64 MDC periods (26.6 us). MDC runs at 2.40 MHz (416 ns, 52 clk_host cycles), so a fast oscillator never takes it below the 400 ns of Clause 22. Poll bit 31
of MDIO_COMMAND before you read MDIO_DATA. MDC, MDIO and its enable leave
through one more register each with no logic before the pin, so only those
three flip-flops are pulled to the pads; without them the frame logic sat
by the pads and its enables gave the worst clk_host path of two seeds in
`runs/pnr-full/26-registered-decisions.md`. A read bit is the pin level
three clk_host cycles (24 ns) before the rising MDC edge at the pin.

IPv4 frames with options, fragments, VLAN tags and IPv4 broadcasts count in
RX_DROPPED.

## Clock crossings and resets

| From | To | Signal | Method |
|---|---|---|---|
| clk_phy_rx | clk_host | frame bytes | gray-pointer FIFO |
| clk_phy_rx | clk_host | RXC divided by 8, no reset | two-flop synchronizer |
| clk_host | clk_phy_rx | FIFO write-side reset | `reset_sync` |
| clk_host | clk_corr | request (tag, more, continues, write, address, data) | level handshake, held data |
| clk_corr | clk_host | reply (tag, error, 36-bit data) | level handshake, held data |
| clk_corr | clk_host | corr side ready | two-flop synchronizer |
| MDIO pin | clk_host | read data | two-flop synchronizer |

The RXC monitor counts the divided RXC in clk_host. When no edge arrives for
16 cycles it holds both sides of the receive FIFO in reset and aborts the
frame in the parser. Once RXC has run cleanly for 1,024 cycles it releases
the read side and, 4 cycles later, the write side, so the read side comes up
empty and no frame is delivered twice.

The corr bus handshakes keep their levels, held data and synchronizers out of
every reset and carry a 4-bit tag counted from power-on. A reset of either
side alone therefore neither invents nor repeats a request, and a reply that
outlives a timeout or a reset is dropped by its tag. The clk_host side
compares the tag as it copies the reply, and a request issued in that cycle
makes the copy match nothing. While clk_corr is in
reset, its side acknowledges and drops anything that arrives. The bridge
counts clk_corr as in reset until its own ready flag has crossed, which takes
4 clk_corr cycles and 2 clk_host cycles after `rst_corr` is released. An
access in that window, such as one in the first clk_host cycle after
`corr_in_reset` falls, is refused with status 3.

A map word takes about 17 clk_corr cycles from the engine's start to its
done and back to the next start, one more than the 16 cycles between the
map store's free read slots when the peak unit reads at its full rate. A
burst would then wait a whole slot for every word, 32 cycles a word. The
engine therefore marks each map word with `more` when the next word of the
same request follows and with `continues` when it follows the word before.
After answering a word marked `more`, the clk_corr side reads the next
address on its own and holds the word. The next access takes the held word
only if it is marked `continues`, the word before it was answered without an
error, and its address is the held one. Every other request discards the
held word, and so does a clk_corr reset. A clk_host reset clears the record
of the answered word, so no access after it counts as continuing. A burst
then costs 16 cycles a word (Card Interfaces, section Map read timing). The
clk_corr side copies each request on the synchronized level and decides on
the copy a cycle later, so no decision reads clk_host data.

| Reset | Effect |
|---|---|
| clk_host (`rst`) | registers return to defaults, frame slots empty, report buffer empty, `det_ready` low, receive FIFO held until RXC qualifies, PHY reset held for 10 ms |
| clk_corr (`rst_corr`) | corr access in flight ends with status 3, requests arriving during the reset are dropped, a held map word is dropped, the report being filled is dropped uncounted, `det_ready` low |
| clk_phy_rx (RXC monitor) | frame in flight dropped, both FIFO sides reset together |

## Verification

`tests/unit/host/run.sh` lints the port with `verilator --lint-only -Wall` and
runs three Verilator testbenches. `tb_cbus_bridge` drives 3,000 random requests
through the bridge against a slave with random latency, with random resets of
either side, and also places an access in the first clk_host cycle after each
reset. A request is a write or a read of 1 to 12 words, now and then cut
short, and the next request often starts at the word after the last one read.
The slave answers every read with a serial number and notes when it read which
address, so the testbench checks that each answered word was read for its own
address after its request began, with no clk_corr reset between that read and
the access. Directed cases hold a word and then take it with the next access
of its request, and check that it is not taken by the next request at its
address, across a map swap (another request between), after a clk_corr reset
or after a clk_host reset. Three planted faults in copies of the bridge were
caught: taking the held word without `continues` (held word taken by the next
request, and after a clk_host reset), passing `continues` without the
answered-word record (after a clk_host reset) and keeping the held word
through a clk_corr reset (dropped by a clk_corr reset). `tb_cbus_bridge` does
not check timing, which the correlator unit testbench does with the real map
store. `tb_host_port` drives the port through an RGMII PHY model with a
+200 ppm RXC, a fake corr bus with variable acknowledge latency and a Clause 22 PHY
model. It covers ARP, ICMP echo, register and corr bus access, map burst
reads, the BASIS_SELECT field and its generation count, refused requests,
dropped frames (a frame of 4,200 payload bytes followed by a request among
them), back-to-back requests, full slots, RXC stops in mid-frame and after
frames, requests around the release of each reset, and MDIO. Its report tests
drive a stand-in for the peak unit's FIFO that holds every word until it is
taken, and reassemble the fragments: five records, 128 records in three
fragments, an empty snapshot, an incomplete flag, REPORT_PORT zero, a snapshot
that meets a busy buffer, a register request during a report, and report words
waiting through a clk_host reset. The records are checked right-aligned in 24
bytes whatever the width of `peak_pkg::detection_t`. The snapshots carry
pulse offsets of both signs and both values of the pulse mark, and bytes 3,
5, 6 and 7 of the header are also checked against literal values. The offset
tests write START_OFFSET and LAG_OFFSET to a sum of 5,619 (refused) and
5,618 (taken), and send two-word and three-word requests in which the first
word makes room for the second or is refused because only the second would.
Each refused register is read back unchanged. A copy of the register file
that counted a change of BASIS_SELECT [3:0] only failed the check of a
change of bit 7 alone.

The guard register tests read VERSION against 0x0001_0002 as a literal,
set each of STATUS [12:10] alone, read PULSE_OFFSET with its valid bit set
and clear and PULSE_EXCURSIONS, write PULSE_REFERENCE with the guard
enabled and disabled and with bits 30 to 16 set, write PULSE_TOLERANCE,
read all four in one request, and check that writes to PULSE_OFFSET and
PULSE_EXCURSIONS and a read past PULSE_EXCURSIONS are refused and that the
guard settings do not count in TX_GENERATION. After the clk_host reset the
reference, enable and tolerance read 0. Two planted faults in copies of the
port were caught by `tb_host_port` at c9cb8f4: an offset limit of 5,619
(4 checks failed, among them the refusal of a sum of 5,619) and the two
pulse offset bytes swapped in the header (6 checks failed).

`tb_eth_tx` runs the transmit framer alone with `start` held high, so that
each frame is asked for in the first cycle the framer can take it, and
requires at least 12 idle bytes between frames of ARP replies, register
replies and report fragments. The framer leaves 19, because the seven
cycles from the end of the gap to the first preamble byte add to its 12.
A copy whose gap ends after 4 bytes must fail with 11.

Three checks run on every clk_host edge. One fails when a frame slot or reply
memory word is read and written on the same edge, and it counted 70 such
edges when the memories were made to read on every edge again. Another
fails when the head descriptor changes while the engine serves it. The
engine's copy of the descriptor loads on every cycle and relies on that.
The third fails when a copy of the framer's report select differs from the
transmit owner.

`tests/unit/host/synth.sh` synthesizes the port with `synth_ecp5` and places
and routes it out of context with nextpnr-ecp5 (LFE5U-85F, CABGA756, grade 8),
with clk_host, clk_txc and RXC at 166.7 MHz and clk_corr at 120 MHz. It runs
the seeds of `SEEDS` (default `1 2 3`) side by side on one thread each, with
the static placer and router2 unless `PLACER` or `ROUTER` say otherwise,
writes the routed SDF of each seed, and fails when a clock misses its target
on any seed. Out of context
the DDR and delay cells cannot be placed, so that run replaces them with
fabric registers and a wire (`tests/unit/host/ooc_ddr.sv`) and turns the
MDIO tri-state into logic. The pin side of the DDR cells is not timed there.

## Receive delay check

A small design of five DELAYG and IDDRX1F pairs on the frozen RGMII receive
pins and I/O standards of `flow/pim_card.lpf` was synthesized with
`synth_ecp5` and placed, routed and packed with nextpnr-ecp5 and ecppack
(LFE5U-85F, CABGA756, grade 8). Every DELAYG was packed with its IDDRX1F
into a top-side SIOLOGIC. With `DEL_VALUE` left at its numeric default the
configuration held `DELAY.DEL_VALUE 0000000`, the same as `USER_DEFINED`
with 0 taps. With `DEL_VALUE("DELAY0")` it held `0100111` (39 taps), the
`SCLK_CENTERED` value, which is what `rgmii_rx` now uses.

## Results

The checks below come from `tests/unit/host/run.sh` at c9cb8f4. The resource
and timing figures come from `tests/unit/host/synth.sh` with the static
placer and router2, seeds 1 to 3 side by side, on the same RTL, which is run
15 in `runs/host-ooc`. The runs before it are recorded there as well.

| Check | Result |
|---|---|
| `verilator --lint-only -Wall` | clean |
| `tb_cbus_bridge` | 17 passed, 0 failed |
| `tb_host_port` | 193 passed, 0 failed |
| `tb_eth_tx`, and the copy with a 4-byte gap caught | 6 passed, 0 failed; caught with 11 bytes |
| LUT4 (plus 630 CCU2C and 54 DPR16X4, counted twice each) | 3,915 (5,283 in all) |
| Flip-flops | 4,806 |
| EBR | 6 (4 frame slots, 2 for the reply and report memory) |
| RXC fmax, target 166.7 MHz | 197.63, 202.06, 176.49 MHz (seeds 1, 2, 3) |
| clk_corr fmax, target 120 MHz | 196.27, 208.64, 172.71 MHz |
| clk_host fmax, target 166.7 MHz | 178.70, 173.04, 175.13 MHz, met on all three |

## Known issues

- With the receive descriptors in flip-flops (run 16 in `runs/host-ooc`,
  7cee7cb) clk_host misses the 166.7 MHz out-of-context goal on seed 2
  (153.99 MHz, a parser path from the IP total length to the UDP length
  verdict) and meets it on seeds 1 and 3 (174.46 and 173.88 MHz). The
  results table above is still that of run 15.
- clk_host met the 166.7 MHz goal out of context on seeds 1 to 3 (178.70,
  173.04 and 175.13 MHz, run 15), but the figures of one netlist still move
  by 10 to 13 MHz between rounds that change no worst path, and round 9 of
  the same run met the goal on one seed only. The worst paths left are
  single long wires, the block RAM outputs and the parser's checksum carry
  chain, near 5.8 ns. The full image was not placed and routed with these
  changes, so its clk_host margin is not known, and the release 1.1 path
  from the peak unit's FIFO cannot be seen out of context, where
  `det_valid` and `det_data` are ports.
- Keep on a variable does not stop Yosys from merging equal registers, and
  keep on one of two equal registers lets the other merge into it. The
  copies of this unit carry keep on their process, and run 15 counts them
  in the synthesized netlist. The receive FIFO's read pointer in `rtl/lib/async_fifo.sv` is
  among the next worst paths, and this unit does not change it.
- The top-level testbench does not build on the RTL of this unit alone,
  because `peak_unit` does not fill the `pulse_mark` and `pulse_offset`
  fields of `report_t`. Its report check expects header bytes 5 to 7 and
  flag bits 7 to 2 to be zero and its bring-up expects VERSION 0x0001_0000,
  so both must change with the pulse-offset guard. With a copy in which the
  peak unit sets both fields to zero and the bring-up expects 0x0001_0002,
  `basic`, `report` and `calibrated` pass at c9cb8f4 (run 15).
- The pin side of the DDR cells is not timed, and the RGMII receive budget
  relies on the PHY's own receive clock delay.
- 10 and 100 Mb/s are not supported.
- A corr write answered with status 3 after a timeout can still complete
  later.
- A snapshot whose first word arrives before the previous report's last
  fragment has left is dropped whole, because the port holds one snapshot.
  At 120 snapshots a second a full report takes about 26 us of the 8.3 ms
  between snapshots, but a host that keeps the transmitter busy with
  replies can delay a report and cost the next one.
- The DELAYG delay in `SCLK_CENTERED` mode (39 taps in nextpnr-ecp5) is
  not timed by nextpnr, and the tap count has not been checked against the
  RXC insertion delay.
