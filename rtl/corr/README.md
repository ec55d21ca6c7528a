# Correlator and Map Store

The correlator takes a full snapshot bank from `snapshot_capture`, forms all
32 correlation maps of it with 24 complex lanes, writes the rounded map words
into one bank of a ping-pong map store, and releases the snapshot bank. It
also holds the registers of the clk_corr domain and answers the corr bus.
Everything runs in clk_corr.

## Lanes and passes

The 24 lanes form four chains of six, one chain per RX branch. A pass works
on one basis stream `s` and one block of six lags `k0` to `k0 + 5` over all
`N_RX` RX samples. The sequencer reads one basis sample per cycle, starting
at basis index `N_LAG - k0 - 5`, and one RX sample of every branch per cycle,
starting five cycles later. The basis sample shifts along each chain, one
register per lane, so lane `j` sees it `j` cycles later. The RX sample
reaches all six lanes of its chain in the same cycle. Lane `j` of chain `r`
therefore accumulates `rx_r[n] conj(basis_s[n + N_LAG - k0 - j])`, which is
lag `k0 + j` of map `4s + r`. During the five fill cycles the RX operand is
forced to zero, and a negative basis index (only lags 513 to 515 of the last
block at full size) reads address 0 with the operand forced to zero.

Each lane forms the complex product with three MULT18X18D. For `rx = a + jb`
and `basis = c + jd`:

| Product | Operands | Use |
|---|---|---|
| `c (a + b)` | 16 x 17 bits | common term |
| `b (c - d)` | 16 x 17 bits | `Re = c(a+b) - b(c-d) = ac + bd` |
| `a (c + d)` | 16 x 17 bits | `Im = c(a+b) - a(c+d) = bc - ad` |

The sums `a + b`, `c + d` and `c - d` are formed once at the head of the
chains. Every chain has its own copy of the basis shift register and every
lane its own copy of the RX broadcast register. The lane pipeline is the
operand register, the input and output registers inside the MULT18X18D
(`dsp_multiply`), a fabric copy of each product, the sum register and the
43-bit accumulators. The copy gives the route from a DSP site to the lane
logic a cycle of its own, because the placer can put the two far apart. Every
lane keeps its own pass flags (`keep`), so that the accumulator load and the
drain load are not driven from one flop across the die. The
accumulators load on the first product of a pass and are copied to drain
registers after the last one, so the drain of one pass runs during the next.

The 24 drain registers form one shift chain. In every cycle in which a drain
register is not loaded it takes the value of the next lane of its chain, and
lane 5 of chain `r` takes lane 0 of chain `r + 1`. Chain 0 lane 0 is the head,
and it holds entry `k` (chain `k / 6`, lane `k % 6`) `k` cycles after the
load. Only the head crosses to the rounding stage, so no select of all 24
lanes is needed.

## Schedule

A pass takes `N_RX + 5` cycles, because every basis sample entering the chain
is used by some lane and the five fill cycles cannot overlap the previous
pass. Passes run back to back, stream by stream, and the next snapshot is
taken in the cycle of the last read of the current one when a bank is ready.

| Figure | Full size | `PIM_SHORT` |
|---|---|---|
| Lag blocks (`LAG_BLOCKS`) | 86 | 4 |
| Passes per snapshot | 688 | 32 |
| Cycles per pass | 1,029 | 69 |
| Cycles per snapshot, take to take | 707,952 | 2,208 |
| Time per snapshot at 90 MHz | 7.866 ms | |
| Snapshot rate limit at 90 MHz | 127.1 per second | |
| Margin against 750,000 cycles (120 snapshots/s) | 42,048 cycles (5.6%) | |

The unit testbench measures the take-to-take spacing in back-to-back
operation and requires it to equal the cycles per snapshot of the build.

After the last read address of a snapshot the correlator releases the
snapshot bank 4 cycles later. The drain of the last pass starts 11 cycles
after that address and takes 24 cycles, one drain entry a cycle, and the
last word reaches the store 5 cycles later. The map set is published 39
cycles after the last read address. Lags at or beyond `N_LAG` in the last
block are drained but never written.

## Map words and sets

Every map word is `{sat_s18(rnd(Re, shift)), sat_s18(rnd(Im, shift))}` with
I in bits 35 to 18, stored at address `m * 512 + k`. The map shift is taken
when the snapshot is taken and holds for the whole set, so a change of
`map_shift` during a snapshot applies from the next one. A word counts as
saturated when its I or its Q saturates.

The map store has two banks of 16,384 x 36 bits. Each bank is built from 36
block RAMs of 16,384 x 1 (DP16KD), one per bit of the word, so a read needs
no block select. The write and read ports of a bank are registered in four
copies, each driving nine block RAMs, and two registers follow the block
RAMs to keep the bank latency at 4 cycles. The correlator writes one bank
per snapshot. When the last
word of a set is written, the set is published: it becomes readable, the
readable bank becomes the bank just written, and the correlator writes the
other bank next. While `map_hold` is set and a set is readable, a finished
set is not published. The correlator then keeps writing the other bank, and
only CORRELATED advances. A clk_corr reset clears the readable flag, so no
set that was being written when the reset came can become readable.

## Read ports

Each bank has one read port. The peak unit always gets the port of the bank
it addresses, and a host read of the same bank waits until the peak unit
leaves it free for a cycle.

| Port | Dir | Meaning |
|---|---|---|
| `peak_rd_en`, `peak_rd_bank`, `peak_rd_addr[13:0]` | in | read of one word, served in the same cycle |
| `peak_rd_data[35:0]` | out | the word, exactly 5 cycles after `peak_rd_en` |
| `stream_done` | out | one cycle, the four maps of a stream are written |
| `stream_done_stream[2:0]`, `stream_done_bank` | out | that stream and the bank it was written to, with `stream_done` |
| `stream_done_meta[67:0]` | out | `ready_meta` of the snapshot that the stream belongs to, its selection at [67:48] |

A read of a word in the same cycle as its write returns an undefined value,
because the block RAMs are built without a collision bypass. The peak unit
can only meet a write if it reads a stream that the correlator is already
overwriting, a whole set behind, and the host only reads the readable bank,
which is never written. The unit testbench fails on any such read.

`stream_done` of stream 7 comes in the cycle after the set is published, and
by then the next snapshot may already have been taken, so the peak unit must
take the snapshot's meta from `stream_done_meta` and not from the latest
`take`. A top level without a peak unit ties `peak_rd_en` low.

## Registers

The corr bus answers every request once. The acknowledge comes in the cycle
after a register request and about 7 cycles after a map-word request, longer
while the peak unit reads the same bank. The cycle after an acknowledge is
never taken as a new request, so a master may drop `cbus_req` in that cycle.
Every write answers `cbus_err`, because no register of the domain is
writable, and so does every address that is not listed below or not a
multiple of 4.

| Address | Name | Value |
|---|---|---|
| 0x1000 | SNAPSHOTS | count of `captured` pulses |
| 0x1004 | DISCARDS | count of `discarded` pulses |
| 0x1008 | CORRELATED | finished map sets, held or not |
| 0x100C | MAP_STATUS | [0] readable, [1] readable bank, [31:16] sequence number |
| 0x1010 | MAP_META | [7:0] generation, [19:8] start offset |
| 0x1014 | MAP_LAG_OFFSET | [11:0] lag offset |
| 0x1018 | MAP_SATURATIONS | saturated words of the readable set |
| 0x101C | MAP_SELECTION | [19:0] selection of the readable set, BASIS_SELECT at [19:12], NORM_SHIFT of branch b at [3b+2:3b] |
| 0x10000 + 4w | MAP_WORD | word `w` of the readable set in `cbus_rdata[35:0]` |

While no set is readable, MAP_WORD reads return 0 without an error.

## Testing

You run the unit testbench with

    bash tests/unit/corr/run.sh

It builds the correlator at `PIM_SHORT` sizes with Verilator and drives it
from a behavioural model of the capture read ports (3 cycles of latency, two
banks, random words for a bank that is not taken). The first snapshot comes
from `tests/cases/short_basic` when that case exists, and from random vectors
otherwise. Every word of every finished set is compared at the store's write
port with the window formula computed in the testbench, and with the model's
`maps.hex` for the case. The tests cover the register reads, bus errors, back
to back snapshots with the peak-side reader and host reads running, the map
shift taken per set, saturation counts, `map_hold` with both sides reading
one bank, a reset in the middle of a pass and a reset during the last drain,
and a corr-bus access in the first cycle after each reset.

`bash tests/unit/corr/run.sh --full` runs the same tests at full size
without the model case, so its map sets are checked against the window
formula only. On the current RTL it passed all 8 tests in about 35 s of
simulation and measured 707,952 cycles from take to take, the figure in the
schedule table.

At the end the peak-side reader runs at its full rate, 15 of every 16
cycles, while the host reads 400 single words and 128-word bursts, on the
corr bus and through the real `cbus_bridge`, at random phases. A host word
must be granted within 16 cycles, the peak side must win every cycle that
both sides want, and every word read by either side must be the word
written. A 128-word request must finish within the bound of Card
Interfaces, section Map read timing: 2,054 cycles from the first request to
the last acknowledge on the corr bus, and 2,062 clk_corr cycles and 5
clk_host cycles from the first start to the last done through the bridge.
The bridge bursts mark each word as the host engine does, so the bridge
reads the next word while the previous one crosses.

`bash tests/unit/corr/mutants.sh` plants nine faults in copies of the RTL,
among them a map store read that meets a write in the same cycle, the host
served before the peak side and the free read slot lost. It first runs the
clean RTL, and a fault counts as caught only when it breaks a test that
passes there.

## Timing

You time the correlator alone with

    flow/ooc/corr.sh correlator heap|static SEED 120

which reads the sources with `read_slang` and the ECP5 cell blackboxes, runs
`synth_ecp5 -nowidelut` and then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context` with router2 on one thread. The results of
source stamp 184b70f9d7ff, the current RTL, are in the table (record
"Product copies and kept lane flags").

| Placer | Seed | TRELLIS_COMB | FF | MULT18X18D | EBR | Fmax after routing |
|---|---|---|---|---|---|---|
| heap | 1 | 9,883 | 10,675 | 72 | 72 | 132.1 MHz |
| heap | 2 | 9,883 | 10,675 | 72 | 72 | 148.1 MHz |
| heap | 3 | 9,883 | 10,675 | 72 | 72 | 146.7 MHz |
| static | 1 | 9,883 | 10,675 | 72 | 72 | 131.7 MHz |

Synthesis gives 5,285 LUT4, 2,066 CCU2C and 10,675 TRELLIS_FF. A map bank
synthesized alone takes 36 DP16KD, 228 flip-flops and no LUT. The worst routed
paths are the 44-bit rounding shift of the drain and the lane accumulators,
each with more than 4.5 ns of routing.

## Known issues

- Only seed 1 of the static placer has been routed on the current RTL. The
  static run with seed 2 was stopped after 27 minutes with 1,623 overused
  wires, so router2 congestion after static placement is still a risk for
  the project flow, which uses the static placer.
- The full image was not placed with this correlator, so the saving of the
  map store there (about 4,400 LUT and 2,400 flip-flops out of context) is
  not measured in place.
- The lane product copies add 2,376 flip-flops. They were added for the
  static placer, which put a multiplier 61 columns from its lane.
- A map read that meets the write of the same word in the same cycle returns
  an undefined value. Only the unit testbench checks that this never
  happens.
- Every MULT18X18D has 15 constant control inputs (clock, clock enable,
  reset, sign and source selects) that nextpnr routes from one constant
  driver, because it ties only the data inputs off inside the block. Their
  share of the routing congestion was not measured.
