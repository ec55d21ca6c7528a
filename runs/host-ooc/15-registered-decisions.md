# Registered decisions in the report sender, the framer, the engine and the parser

In the full image of release 1.1 the worst clk_host paths ran through six
LUT levels into the enables of the report sender's record count and into a
frame length, with about 6.5 ns of routing. The report sender decided on
every word in the cycle that took it, so in the full image the peak unit's
FIFO output (a distributed RAM read) fed the record count, the state and the
header enables. That path was matched to this logic by reading the RTL, not
by tracing the routed netlist, whose LUTs Yosys names after unrelated nets.
The fix registers each of those decisions a cycle ahead, as the
settings crossing does, and then takes the next worst paths of the port out
of context in the same way, round by round. After ten rounds all three
seeds reach the 166.7 MHz goal.

Changes against 869dc2a (the host registers and report header of release
1.2 came first, in d7a8461, with no timing change intended):

- `report_sender` holds each taken word for a cycle and judges it from
  flops. `det_ready` is low for the cycle after every take. The record count
  steps, and the buffer restarts, on strobes registered a cycle after the
  decision. Records are written by picking one of six words by index, not by
  shifting 192 bits under the reply port's write. The fragment size is
  judged in a new SIZE step ahead of PREP, and the end of a fragment is
  acted on a cycle after the framer's `done`.
- `eth_tx` loads the whole 50-byte header into a shift register as the
  frame is built and shifts it out a byte at a time, in place of the
  eight-way and seven-way byte picks. Each group of eight bytes has its own
  copy of the load, step and kind flags. The IP identification is counted on
  a flag registered a cycle ahead of the frame's last cycle, and the byte
  lane loads without an enable.
- `host_engine` decodes the opcode from its own copy of the head
  descriptor in a new TAKE step, and keeps first-word and last-word flags
  with the index, so the bridge's request register reads no carry chain.
- `host_port` copies the framer's report select four times, one copy per
  group of framer inputs. `tb_host_port` checks on every edge that each copy
  equals `owner == OWNER_REPORT`.
- `host_regs` picks read words by a registered binary index, one copy per
  group of eight words, and the group by one copy per answer byte. It
  compares the generator settings byte by byte, and an offered offset with
  both rooms, at the access, and joins the compares a cycle later.
- `eth_rx` flags the MAC, IP and address fields a byte ahead, and keeps its
  byte register and the sum copy of it apart. It commits an accepted frame a
  cycle after the verdict, with a strobe and slot copy per quarter of the
  descriptor memory, and the tail moves in the same cycle as the write.
- `cbus_bridge` compares the reply tag as the reply is copied.

Yosys merged every copy that carried `(* keep *)` on the variable: the
framer's `group_arp` copies of run 14 were one flop, and `sum_byte` was the
parser's byte register itself. Keep on the process, as the generators use
it, holds the copies (round 4 is the first with real copies). With keep on
one of two equal registers alone, the other is merged into the kept one, so
`in_byte` and `sum_byte` were still one register until round 9 (the message
of 74d408c says otherwise). The netlist of c9cb8f4 holds 82 kept flops, all
of them distinct: the framer's header flags (20), the register word index
(18), the parser's byte and sum byte (16), the register group index (12),
the descriptor strobes and slots (12) and the report select (4).

    SEEDS="1 2 3" sh tests/unit/host/synth.sh    # static placer, router2, one thread per seed

The script now runs seeds 1 to 3 by default and writes the routed SDF of
every seed. The next worst paths of each round were read from that SDF with
a copy of `flow/sdf_timing.py` that takes every clock pin as one clock,
because out of context the clock nets have no interconnect in the SDF and
the project's script finds no clock. The copy is not kept in the project.
Endpoints were grouped by the source lines of their first and last flop in
`build/host/synth/host_port_ooc.json`.

## Figures

Both columns come from this machine (Yosys 0.69, nextpnr-0.11.1). The
figures of 869dc2a differ from run 14's on the same host RTL because
869dc2a widened the settings and status ports.

| Figure | 869dc2a, seeds 1, 2, 3 | c9cb8f4, seeds 1, 2, 3 |
|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,360 | 5,283 |
| FF | 4,333 | 4,806 |
| EBR | 6 | 6 |
| fmax `clk`, routed | 164.69, 166.36, 145.82 MHz | 178.70, 173.04, 175.13 MHz |
| fmax `rgmii_rxc`, routed | 202.02, 189.79, 194.82 MHz | 197.63, 202.06, 176.49 MHz |
| fmax `clk_corr`, routed | 187.62, 211.64, 184.88 MHz | 196.27, 208.64, 172.71 MHz |

clk reaches the 166.7 MHz goal on all three seeds at c9cb8f4, the RTL of
this record, and the script passes 15 of 15 checks. The 473 added
flip-flops are mostly the header shift register (400) and the flag copies.

Each round, with the clk figure of seeds 1, 2 and 3:

| Round | Commit | Change | clk, MHz |
|---|---|---|---|
| before | 869dc2a | | 164.69, 166.36, 145.82 |
| 1 | d2a4f6f | report word held a cycle, count strobes, TAKE step, header shift | 159.85, 118.92, 166.36 |
| 2 | c833eba | word pick by index, registered fragment end and identification, binary register pick | 154.08, 157.11, 157.31 |
| 3 | d31c18a | flag copies, merged by Yosys | 142.63, 151.01, 151.06 |
| 4 | b6e8c37 | the same copies, kept | 151.06, 141.38, 166.09 |
| 5 | 5952330 | engine word flags, report select copies | 134.93, 149.86, 165.18 |
| 6 | 0489e1b | parser field flags, byte-wise settings compare | 160.33, 165.48, 163.64 |
| 7 | 74d408c | sum byte copy (merged the other way), lane without enable, tag compared at copy | 175.87, 164.61, 170.88 |
| 8 | not committed | byte register and sum copy kept apart | 162.55, 156.32, 162.39 |
| 9 | 8c00e10 | round 8, descriptor commit a cycle later in quarters, group index copies | 162.84, 175.01, 164.58 |
| 10 | c9cb8f4 | offset compared with the rooms at access | 178.70, 173.04, 175.13 |

Rounds 2 and 3 place nearly the same netlist, since the copies of round 3
were merged, and differ by up to 11 MHz on a seed, and round 8 lost up to
13 MHz against round 7 for a change that moved no path of round 7 into the
lead. Single figures move by that much from placement alone, so one more
change can take a seed below the goal again.

## Worst paths

Before, seed 3 ran from the framer's kind flag through the header byte pick
(5 LUT levels, 2.80 ns on the first net), seed 2 from the parser's head
pointer through the descriptor memory into the engine's opcode decode
(2.72 ns on the first net), and seed 1 inside the receive FIFO's read
pointer (`rtl/lib/async_fifo.sv`).

Paths fixed on the way, each the worst or near it on some seed:

| Path | Worst seen | Fix |
|---|---|---|
| reply port write to the 192 record enables of the report sender | 6.26 ns | word picked by index |
| framer state to the IP identification enables | 8.41 ns | flag a cycle ahead |
| header byte pick from the kind flag | 6.86 ns | header shift register |
| descriptor memory to the engine's opcode decode | 6.01 ns | decode in TAKE |
| engine index through `index + 1 != count` to the bridge's request register | 7.07 ns | first-word and last-word flags |
| register word pick from one index flop | 7.01 ns | one copy per group |
| engine write word through the settings compares | 6.05 ns | byte compares at accept |
| parser positions to the 48 enables of `peer_mac` | 6.67 ns | field flags a byte ahead |
| parser byte register into the sum adders | 6.22 ns | sum byte copy kept |
| bridge tag compare to the reply enables | 6.11 ns | compare at copy |
| framer state to the lane enable | 6.24 ns | lane without enable |
| parser verdict to the 50 write enables of the descriptor memory | 6.49 ns | commit a cycle later, in quarters |
| register group index to the answer | 6.11 ns | one copy per byte |
| offered offset through the room compare to the refusal | 6.08 ns | compare at access |

After, the worst path of each seed:

| Seed | Delay | Path |
|---|---|---|
| 1 | 5.60 ns, 5.20 ns routing | framer state bit to the enable of a held field (eth_tx.sv:82), one wire |
| 2 | 5.78 ns, 1.34 ns routing | reply memory output (DP16KD, 4.44 ns clock to output) to its second register |
| 3 | 5.71 ns, 3.70 ns routing | engine read address through the slot memory's address multiplexer to a flop that synthesis adds beside that memory's read port |

    Info: Max frequency for clock       'clk': 178.70 MHz (PASS at 166.72 MHz)
    Info: Max frequency for clock       'clk': 173.04 MHz (PASS at 166.72 MHz)
    Info: Max frequency for clock       'clk': 175.13 MHz (PASS at 166.72 MHz)

Other paths near these are the parser's `l4_sum` carry chain with its byte
lane choice, the reads of both block RAMs and the receive FIFO's read
pointer in `rtl/lib/async_fifo.sv`, between 5.4 and 5.8 ns.

## Other checks

`tests/unit/host/run.sh` passed after every committed round (218 passed, 0
failed at c9cb8f4: lint, 17 bridge checks, 193 port checks, 6 framer checks
and the planted short gap). `tests/unit/corr/run.sh`, which compiles the
bridge, passed 13 of 13 at 74d408c and at c9cb8f4. `flow/crossing_check.py`
on the synthesized netlist of c9cb8f4 passed, with 38 held-data inputs from
clk_corr to clk (41 before, because the 4-bit tag copy became one match
flag).

The top-level testbench was run at c9cb8f4 as the branch stands:

    bash tests/tb/run.sh --scenario basic --jobs 3

It does not build, because `rtl/peak/peak_unit.sv` (line 295) leaves the new
`pulse_mark` and `pulse_offset` fields of `report_t` out of its assignment
pattern. 869dc2a fails the same way. In a scratch copy, not committed, in
which the peak unit sets both fields to zero and the bring-up check of
`tests/tb/pim_tb.sv` expects VERSION 0x0001_0002 instead of 0x0001_0000,
`basic`, `report` and `calibrated` passed (543.9, 3,582.2 and 2,170.2 us
simulated, seed 1). With the fields at zero the new header bytes look like
the old zero bytes, so that run does not test them.

## Not checked

The full image was not placed and routed, so the clk_host margin of the
full image after these changes is not known. Out of context `det_valid` and
`det_data` are ports, so the release 1.1 path from the peak unit's FIFO is
not reproduced here. Hold and the pin side of the DDR cells are not timed
out of context. No top-level scenario sees a nonzero pulse offset or mark,
and the top-level report check still requires header bytes 5 to 7 and flag
bits 7 to 2 to be zero.
