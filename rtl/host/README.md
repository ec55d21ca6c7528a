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
only at its last byte, so a cut frame never reaches the request engine.
The byte count restarts at every first byte, so a frame longer than the count
(4,095 bytes) is counted as a length error and the next frame is parsed
normally.

The parser compares each byte with the card's MAC and IP addresses as the
byte leaves the receive FIFO, a cycle before it is parsed. A write to
MAC_HIGH, MAC_LOW or IP_ADDRESS therefore reaches the address check of a
frame in flight a cycle after it takes effect in the register.

RXC must run at 125 MHz, so the PHY must be set to 1000BASE-T with its
receive clock delay on. A slower RXC counts as absent.

## Request engine and transmit path

The engine serves the slots in order. It builds each reply in the lower 256
words of a 1,024-word memory and hands it to the framer, which sends
preamble, headers, payload, padding and FCS without a gap and then holds 12
idle bytes. The framer holds the kind, addresses and lengths of a frame from
its start and picks each header byte as it is sent, in two registered steps
(one of eight bytes, then one of seven groups). It drives
ODDRX1F cells in clk_host, and TXC comes from an ODDRX1F on the 90-degree
clock (`clk_txc`), so TXC edges sit in the middle of each nibble.

A reply goes to the source MAC, IP address and port of its request, from the
card addresses that held when the engine took the request. The response to a
write of MAC_HIGH, MAC_LOW or IP_ADDRESS therefore still leaves from the old
address. UDP replies carry a zero checksum.

## Report stream

The port takes the peak unit's report words (`det_valid`, `det_data`,
`det_last`, `det_ready`) in clk_host. Each record is written as six 32-bit
words into the upper 768 words of the reply memory, which holds one whole
snapshot of 128 records (32 maps of four detections, the most the peak unit
can give). Reply writes from the request engine take the write port first.
When the last word arrives, the sender takes REPORT_IP, REPORT_PORT and the
report MAC address and sends the datagram of the Card Interfaces document,
cut into IPv4 fragments of at most 1,480 bytes when it has more than 60
records. A waiting register response gets the transmitter before the next
report fragment.

Words that arrive while a report is being sent are dropped up to the end of
their snapshot, so `det_ready` falls only while a record is written (6 cycles
and the CLOSE step, longer only by the reply writes that come in between).
Each dropped snapshot counts once in REPORT_DROPS, and each sent one in
REPORTS_SENT. `det_ready` is low during a clk_host reset and rises one cycle
after it, so a word waiting in the peak unit's FIFO is never taken by logic
in reset.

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

The words of a request are served in address order and the engine stops at
the first error. An error response carries the header alone, and the writes
ahead of the failing word have taken effect. A corr access that timed out can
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

A write to MDIO_COMMAND while a frame is still running waits for it to end,
which takes at most 64 MDC periods (25.6 us). MDC runs at 2.5 MHz. Poll bit 31
of MDIO_COMMAND before you read MDIO_DATA.

IPv4 frames with options, fragments, VLAN tags and IPv4 broadcasts count in
RX_DROPPED.

## Clock crossings and resets

| From | To | Signal | Method |
|---|---|---|---|
| clk_phy_rx | clk_host | frame bytes | gray-pointer FIFO |
| clk_phy_rx | clk_host | RXC divided by 8, no reset | two-flop synchronizer |
| clk_host | clk_phy_rx | FIFO write-side reset | `reset_sync` |
| clk_host | clk_corr | request (tag, write, address, data) | level handshake, held data |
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
outlives a timeout or a reset is dropped by its tag. While clk_corr is in
reset, its side acknowledges and drops anything that arrives. The bridge
counts clk_corr as in reset until its own ready flag has crossed, which takes
4 clk_corr cycles and 2 clk_host cycles after `rst_corr` is released. An
access in that window, such as one in the first clk_host cycle after
`corr_in_reset` falls, is refused with status 3.

| Reset | Effect |
|---|---|
| clk_host (`rst`) | registers return to defaults, frame slots empty, report buffer empty, `det_ready` low, receive FIFO held until RXC qualifies, PHY reset held for 10 ms |
| clk_corr (`rst_corr`) | corr access in flight ends with status 3, requests arriving during the reset are dropped |
| clk_phy_rx (RXC monitor) | frame in flight dropped, both FIFO sides reset together |

## Verification

`tests/unit/host/run.sh` lints the port with `verilator --lint-only -Wall` and
runs two Verilator testbenches. `tb_cbus_bridge` drives 3,000 random accesses
through the bridge against a slave with random latency, with random resets of
either side, and also places an access in the first clk_host cycle after each
reset. `tb_host_port` drives the port through an RGMII PHY model with a
+200 ppm RXC, a fake corr bus with variable acknowledge latency and a Clause 22
PHY model. It covers ARP, ICMP echo, register and corr bus access, map burst
reads, refused requests, dropped frames (a frame of 4,200 payload bytes
followed by a request among them), back-to-back requests, full slots,
RXC stops in mid-frame and after frames, requests around the release of each
reset, and MDIO. Its report tests drive a stand-in for the peak unit's FIFO
that holds every word until it is taken, and reassemble the fragments:
five records, 128 records in three fragments, an empty snapshot, an
incomplete flag, REPORT_PORT zero, a snapshot that meets a busy buffer, a
register request during a report, and report words waiting through a
clk_host reset.

`tests/unit/host/synth.sh` synthesizes the port with `synth_ecp5` and places
and routes it out of context with nextpnr-ecp5 (LFE5U-85F, CABGA756, grade 8),
with clk_host, clk_txc and RXC at 166.7 MHz and clk_corr at 120 MHz. It runs
the seeds of `SEEDS` (default `1 2`) side by side on one thread each, with
the static placer and router2 unless `PLACER` or `ROUTER` say otherwise, and
fails when a clock misses its target on any seed. Out of context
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

The checks below come from `tests/unit/host/run.sh`. The resource and timing
figures come from `tests/unit/host/synth.sh` with the static placer and
router2, seeds 1 and 2 side by side, on the RTL of run 09 in `runs/host-ooc`.
The runs before it are recorded there as well.

| Check | Result |
|---|---|
| `verilator --lint-only -Wall` | clean |
| `tb_cbus_bridge` | 9 passed, 0 failed |
| `tb_host_port` | 147 passed, 0 failed |
| LUT4 (plus 588 CCU2C and 54 DPR16X4, counted twice each) | 3,880 (5,164 in all) |
| Flip-flops | 4,120 |
| EBR | 6 (4 frame slots, 2 for the reply and report memory) |
| RXC fmax, target 166.7 MHz | 188.68 MHz (seed 1), 201.69 MHz (seed 2) |
| clk_corr fmax, target 120 MHz | 203.09 MHz (seed 1), 279.49 MHz (seed 2) |
| clk_host fmax, target 166.7 MHz | 132.82 MHz (seed 1), 146.18 MHz (seed 2), missed |

## Known issues

- clk_host reaches 132.82 and 146.18 MHz on seeds 1 and 2 (run 09) against
  the 166.7 MHz margin target, so the target is missed. 125 MHz is met. The
  best seed of any run reached 152.00 MHz (run 08). Eight rounds of changes
  (`runs/host-ooc`, runs 02 to 09) removed the paths of the baseline (131.79
  and 133.05 MHz with router2, run 01): the ethertype and protocol compares
  in the parser enables, the framer's owner multiplexer and 400-bit header
  register, the register file's address decode and read multiplexer, and
  the wide enables of the report sender and the engine. The worst paths now
  start at the parser's byte registers and the receive FIFO read, two to
  four LUTs deep, and lose 5 to 6 ns in routing on nets of 30 to 200 loads.
  Which path is worst changes from seed to seed.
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
