# Snapshot Capture

`snapshot_capture` holds both snapshot banks of basis and RX samples, the capture
engines of the two links and the bank control in clk_corr. Its ports and windows are
those of "Snapshot capture" and "Snapshot windows" in the card interface document.

## Buffers

Every buffer is a dual-clock EBR that is written in its link clock and read in
clk_corr, so sample data crosses only through the EBR. A bank is read only after both
completions have crossed, which is the hand-over.

| Buffer | Organization | EBR |
|---|---|---|
| Basis, per stream, indices below 1,024 | 2 banks x 1,024 x 32 | 4 |
| Basis, per stream, indices 1,024 to 1,535 | 2 banks x 512 x 32 | 2 |
| RX, per branch | 2 banks x 1,024 x 32 | 4 |
| Total | 8 x 6 + 4 x 4 | 64 |

The split of each basis stream into a low and a high part lets `{bank, index}` address
both parts without an adder. The read address goes straight to the EBR, the EBR output
is registered before any mux, and the stream mux feeds the output register, so read data
appears exactly 3 clk_corr cycles after `rd_bank` and the address. You must drive the
read address from a register, because it fans out to all 64 EBR without a register of
its own.

## Capture sequence

1. Capture control arms a free bank when `run` is set, both links report alignment and
   slot lock (synchronized into clk_corr), no bank is armed and 16 cycles have passed
   since its reset. The arm carries the bank, a 4-bit tag, the start offset and the lag
   offset. The generation is kept with the armed bank in clk_corr.
2. The TX engine registers the basis stream, the TX link flags and the settings update
   flag once on entry, all with the same delay, because the generators and the TX link
   lie across the left half from it. It then delays the bad-word and link-lost flags by
   `LINK_EVENT_DELAY` (57) cycles for its error flag (below). It takes the next basis
   pulse seen with alignment and slot lock, sends the
   pulse token (bank, tag, offsets) to sclk_rx, skips `S` basis samples and writes
   1,536 samples of all 8 streams. Its completion carries the bank, the tag, the
   generation in effect (`tx_generation`), the selection (`tx_selection`) latched
   at the first sample of the window, and an error flag. The skip count is loaded
   from `S` at every pulse that the engine takes, so a capture that was superseded while
   it skipped leaves nothing to the next one.
3. The RX engine takes every output of the RX link through two registers, so that the
   placer can cover the distance from the die edge. The token passes two registers as
   well: the first forms the window start `S + N_LAG + L`, and the second holds its
   comparisons with the pulse position that the decision will see. The engine takes its
   own latest pulse when fewer than `SLOT_RX/2` samples have passed since it, or else its
   next pulse. It refuses a token
   that arrives while it is not aligned and locked, or after sample `S + N_LAG + L` of
   the chosen pulse has passed, by returning a completion with the error flag set.
   Otherwise it skips `S + N_LAG + L` samples and writes 1,024 samples of all four
   branches. Its completion carries the bank, the tag, a cause (none, window error,
   late token or resume-limit refusal), the pulse offset of the token and its mark.
4. The bank becomes full when both completions carry its bank and tag, the TX
   generation equals the armed one and neither completion reports an error. One
   clk_corr cycle after that decision, from registers alone, the metadata is written,
   the bank is marked full, `captured` pulses and the sequence number advances; the
   bank stays armed in between, so nothing else takes it.

In a short build (`PIM_SHORT`) the window sizes come from `pim_pkg`, and the RX window
starts `N_LAG` samples after the basis window, which is 512 at full size.

The correlator takes the oldest full bank with `take`, reads it and frees it with
`release_en`. `ready_meta` is `{pulse_mark, pulse_offset, selection, seq, start_offset,
lag_offset, generation}` (`META_W`, 85 bits). The offsets and the generation are latched
when the bank is armed, the selection comes with the TX completion, and the pulse offset
and mark with the RX completion. The sequence number restarts from zero after a clk_corr
reset.

The selection is BASIS_SELECT and the four NORM_SHIFT values as the generators hold them
in sclk_tx. They change only while `tx_capture_idle` is high, so they are constant over a
window, and a window that still holds samples formed before an update is flagged by the
settings guard below. The selection of an accepted bank is therefore the one that formed
its samples.

## Pulse offset

The RX engine measures the pulse offset of every token at its decision, in sclk_rx
cycles, as the RX link's pulse output less the TX link's pulse output. `latest_offset`
holds `TOKEN_DELAY` in the cycle when a pulse reaches `pulse_now` and counts down from
there. A token that takes its latest pulse takes that count. A token that waits for the
next pulse counts up from `TOKEN_DELAY` at its decision and takes the count when the pulse
arrives. The mark is `pulse_enable && |offset - pulse_reference| > pulse_tolerance` in
17-bit arithmetic, registered two cycles after the offset, which the completion follows by
at least the window. A refused token returns the offset of its latest pulse if it took
one, or else 0, with the mark clear, because a refused bank is discarded.

`TOKEN_DELAY` (145) is counted from the RTL, with the link outputs as cycle 0 and every
value high in the cycle after the edge that registers it.

| Stage | Register | Cycle |
|---|---|---|
| TX link | `sample_pulse` | 0 |
| Generators, interpolator to second decimator | `out_pulse` | 139 |
| TX engine input | `pulse_in` | 140 |
| TX engine | `token_pending` | 141 |
| Token handshake, source | `req_level` | 142 |
| First synchronizer stage, sclk_rx | `u_req_sync` stage 0 | 143 |
| Second synchronizer stage | `u_req_sync` stage 1 | 144 |
| Token handshake, destination | `dst_valid` | 145 |
| RX engine | `arrival_valid` | 146 |
| RX engine, decision | `token_valid` | 147 |
| RX link | `sample_pulse` | 0 |
| RX engine | `near_pulse`, `pulse_now` | 1, 2 |

The decision lies 147 cycles after the TX pulse and 2 cycles after the RX pulse, so
`TOKEN_DELAY` is 147 - 2 = 145. The 139 cycles of the generators hold their filters'
group delay in whole samples. The decimators anchor their grid to the pulse, so the pulse
leaves on a fixed phase of the 4-cycle output grid and the 139 do not change with the
pulse's place in the slot. The bench in `tests/unit/capture/tb_pulse_offset.sv` measures
them as part of the whole path.

Only the first synchronizer stage is uncertain. The table counts the edge of sclk_rx one
whole cycle after the request level toggles, which is the case of clocks in phase. With
sclk_rx `w` cycles behind that edge (0 < w <= 1) the measured offset is `1 - w` above the
true one, so it lies in `[0, 1)` cycles above it. A first stage that resolves on the next
edge reads one cycle lower, and the route from the launching register to the first stage
shifts `w` by its delay. The Card Specification, section Pulse-offset guard, states the
whole bound.

The slot marker gives the same offset for every TX pulse seen in slot lock. The TX engine
toggles `marker` from `pulse_in` on the edge on which it would set `token_pending`, and
`capture_marker` copies it into a launching register (`launch`, cycle 142) that sits in the
RX capture region beside its synchronizer. The destination mirrors `capture_handshake`:
two `sync_bits` stages, then a registered event (cycle 145), which the RX engine passes
through two registers to its decision, as it does the token. The RX engine applies the
token's rule, and gives `marker_valid`, `marker_offset` and `marker_outside` three cycles
after the decision or the awaited pulse. It drops a marker while its own link is not in
slot lock. A marker exists only with the TX link in slot lock.

## Errors and discards

| Engine | Event | Taken | Flagged from | Flagged to |
|---|---|---|---|---|
| TX | bad frame word | `LINK_EVENT_DELAY` cycles late | `FILTER_SPAN` basis samples before the window | window end |
| TX | loss of alignment or slot lock | `LINK_EVENT_DELAY` cycles late | the same guard, or the pulse if earlier | window end |
| TX | settings update | at the generator output | `FILTER_SPAN` basis samples before the window | window end |
| TX | every basis sample after a settings update, up to and including the first basis pulse more than 255 cycles after it | at the generator output | the same guard | window end |
| RX | bad frame word | with its sample | window start | window end |
| RX | loss of alignment or slot lock | with the samples | token | window end |

The link flags of the TX engine come from the link, 139 cycles ahead of the basis samples
of their own time. Each basis sample leaves the generators 57 cycles after the newest TX
word that it depends on, so `link_lost_line` and `word_error_line` delay the flags by
those 57 cycles, and each flag meets the first basis sample that its word reaches. With
`FILTER_SPAN` at 41 the flag then covers exactly TX words `2S - 41` to
`2(S + N_BASIS - 1) + 41` after the pulse word, the words that the window depends on.
The Card Specification, section Error flags, derives both figures. A clear of the engine
fills the lines with lost link status, so no event from before it is missed and a window
that the old contents could reach is flagged. The RX engine needs no
such delay, because an RX sample depends only on its own word and its link flags pass the
same two registers as the samples.

The wait after a settings update is needed because the NCO keeps the phase of the old
increment until a pulse anchors it, and a pulse takes about 120 cycles from the NCO to
this engine. A pulse already on its way when the update reaches the NCO was anchored
with the old increment. The engine loads its anchor count (`ANCHOR_CYCLES`, 255) from its
registered update flag, so the first pulse that reaches its input register 256 or more
cycles after that flag ends the wait. The clean count restarts at that pulse, so a
window on it needs a start offset of 42 or more, and a window on an earlier pulse is
flagged.

A flagged capture returns a completion with the error flag set. Capture control then
discards the bank, pulses `discarded` and arms again with a new tag. It also discards
the armed bank when the TX generation differs from the armed one, when either link
reports loss of alignment or slot lock while the bank is armed, and after
`3 x SLOT_RX` RX sample periods of clk_corr time (67,500 cycles at 90 MHz, set by the
`CORR_CLOCK_HZ` parameter).

Every discard gives exactly one `discard_cause`, the first of this list that holds in
its cycle.

| Code | Cause | Condition in capture control |
|---|---|---|
| 0 | domain reset or abort | either link status lost while armed (`link_lost`) |
| 1 | time-out | the timer reached three slots |
| 2 | TX window error | matching TX completion with its error flag |
| 3 | RX window error | matching RX completion, cause lost lock or word error |
| 4 | late token | matching RX completion, cause late token |
| 5 | resume-limit refusal | matching RX completion, cause resume limit |
| 6 | generation mismatch | matching TX completion without error, other generation |

The RX engine names the cause of a refusal in the same order: a link that is not in
lock at the token, then a late token, then the resume limit.

A completion matches when a bank is armed and the completion carries that bank and its
tag. Every other completion pulses `wrong_tag` once and is dropped. This includes the
completion of a bank that was discarded before it came, such as the TX completion of a
bank whose token the RX engine refused, and any completion that arrives while no bank is
armed. A cleared completion (bank 0, tag 0) cannot be told from a real one, so it matches
when bank 0 is armed with tag 0 and counts as a wrong tag otherwise. When a TX and an RX
completion both miss in one cycle, the second pulse follows a cycle later.

`resume_refused` is set by a matching RX completion with the resume-limit cause and
cleared by the next full bank or a clk_corr reset.

## Clock crossings

| From | To | Signal | Method |
|---|---|---|---|
| sclk_tx, sclk_rx | clk_corr | sample data | dual-clock EBR |
| clk_corr | sclk_tx | arm | `capture_handshake`, 29 bits |
| sclk_tx | sclk_rx | pulse token | `capture_handshake`, 29 bits |
| sclk_tx | sclk_rx | slot marker | `capture_marker`, toggle level into `sync_bits` |
| sclk_tx | clk_corr | TX completion | `capture_handshake`, 34 bits |
| sclk_rx | clk_corr | RX completion | `capture_handshake`, 24 bits |
| sclk_tx, sclk_rx | clk_corr | alignment and slot lock | `sync_bits` |
| clk_corr | sclk_tx, sclk_rx | clk_corr reset | `sync_bits`, synchronous clear of both engines |

`capture_handshake` is a toggle handshake with held data. Its request level and held
data have no reset, so a reset of the sending side never shows a new transfer to the
receiver. The receiver adopts the synchronized request level when its own reset is
released, so a transfer in flight across a receiver reset is lost and the bank is
recovered by the timeout or the link status. The library `toggle_handshake` is not used
because it clears its request level on a source reset, which its receiver then takes as
a transfer of cleared data (bank 0, tag 0).

The tag counter has no reset and starts from its power-on value, so a completion sent
before a clk_corr reset cannot match the first arm after it.

## Resets

| Reset | Effect |
|---|---|
| `rst_corr` | frees both banks, clears the sequence number, aborts both engines, ignores `take` and `release_en` |
| `rst_tx` | resets the TX engine. An armed bank is discarded by the timeout or by the TX link status |
| `rst_rx` | resets the RX engine. A token in flight is lost, and the bank is discarded by the timeout or by the RX link status |

The engines clear synchronously on `engine_rst_tx` and `engine_rst_rx`, which are
`sync_bits` copies of `rst_corr` in the link clocks (`u_abort_tx`, `u_abort_rx`), set
asynchronously by the link domain reset. The same signals clear the completion ages and
the engine ends of the arm, token, marker and completion handshakes through their
`src_clear` and `dst_clear` inputs, while `rst_tx` and `rst_rx` still reset those ends
asynchronously. The abort therefore changes nothing between clock edges, which matters
because the settings crossing's destination, the marker level, the handshakes' held data
and levels, the buffer write stages and the guard's status in `pim_top` read the engines
and are not cleared by it. It takes effect 2 to 3 link clock cycles after `rst_corr`
rises. A completion sent in those cycles is dropped, because capture control is in reset
or has no bank armed until `HOLDOFF` (16) cycles after its release.

Within an engine the clear reaches only the registers whose value after a clear is read
before it is loaded again: the state, the valid and pending flags, the write enable, the
error and window flags, the engine's view of its link (the input flags, and in the RX
engine the pulse position and whether it is known) and the TX settings guard, whose event
lines fill with lost status. Token and arm fields, window positions, skip counts and the
index, the pulse offsets and guard compares and the completion words are loaded before
they are read and are left out of it. Synthesis folds a synchronous clear into the
flip-flop's LSR input together with any other load of a constant, so each register that
keeps it can gain a LUT on its LSR path. The RX engine therefore keeps the zero test of
its skip count and the last index as registered flags, as the TX engine does.

## Verification

`tests/unit/capture/run.sh` builds the testbench with Verilator in the short sizes and
runs seeds 1 and 2 (set `SEEDS` to choose others). The three clocks run independently
(122.88 MHz, 122.87 MHz and 90 MHz). Every basis and RX word carries its stream or
branch, its sample number and, for basis words, the generation, so each accepted bank is
checked word for word against the window that its meta data names, and TX and RX must
come from the same slot. The testbench covers:

- back-to-back captures, and a slow correlator that holds both banks full
- bad TX frame words at the first and last TX words that the window depends on, at its
  first and last samples, and one word outside each edge, driven on a TX word timeline
  139 cycles ahead of the basis samples as the link gives them, and bad RX frame words
  at the RX window's edges, one sample inside and one outside
- loss of slot lock and alignment inside and just outside the words and samples that the
  windows depend on
- settings updates during a capture, one sample before the guard, at its start, inside
  the window, at its end and one sample after it, and a generation mismatch
- a settings update while idle, 41 or 63 samples (164 or 252 cycles) ahead of a pulse,
  then captures on that pulse with start offsets of 4, 42, 101 and 200, which are
  discarded, and their re-arms on the following slots until one is accepted
- an update 64 samples (256 cycles) or half a slot ahead of a pulse, then captures on
  it with start offsets of 41 (discarded, and the next slot taken) and 42
- captures with a start offset of 4 on the pulse after the anchoring one
- missing RX pulses (timeout), a token lost in an RX reset (timeout), a late token
- each domain reset alone, 1 to 4 cycles long, at 7 delays after each of the four
  handshakes, with `take` and `release_en` in the first cycle after a clk_corr reset
- a TX reset while both banks are full, more than half a slot after the RX pulse, once
  at each level of the token handshake, after which no RX sample may be written and
  both banks must read back as captured
- a capture superseded while it skips a start offset of 200, then re-armed with a
  start offset of 0
- an arm reaching sclk_tx and a token reaching sclk_rx around the end of their resets
- offsets and generation written at random times
- a change of the TX settings while both banks are full, after which the held banks
  must read back with the old selection and the next ones with the new, and a change
  while the RX pulse leads by 12 samples, so that the TX completion arrives last and
  capture control must take the selection straight from it

It also checks throughout that no engine writes a full or taken bank, that
`tx_capture_idle` is low during a capture, and that every TX completion and every
accepted snapshot carries the selection of its generation (each generation of the
testbench's TX settings has its own selection).

Before the short-size benches, `run.sh` builds `tests/unit/capture/tb_offset_measurement.sv`
at the full size, written from the specification alone. It drives the generators and
`snapshot_capture` with both link clocks at 8,138 ps, relocks the RX link at each of 34
offsets and phases (-120, -60, -1, 0, +1, +60, +120, +126.1 and +126.3 us, at RX shifts of
0, 1/4, 1/2, 3/4, 0.13, 0.41 and 0.89 of a sample) and judges three slot markers and every
snapshot after each relock against the applied offset, timed at the pulse words of the
generator input and the RX input: within `-1.5 < delta - d <= 1` cycles, +126.3 us read one
slot lower, the token equal to the marker of its slot, and the mark and `marker_outside`
equal to the guard rule with the settings of the decision. A second run with one expected
offset spoiled by 3 cycles must fail. Results are in `runs/guard/01-offset-guard-tests.md`.

`run.sh` then builds `tests/unit/capture/tb_pulse_offset.sv`, which drives the basis
generators and `snapshot_capture` from link-output streams with the RX pulse a chosen
number of cycles after the TX pulse and sclk_rx a chosen fraction of a cycle behind
sclk_tx. Every marker and every accepted snapshot must give the applied offset within
`-1.5 < measured - applied <= 1` cycles, the Card Specification's bound, and within
`[0, 1)`, the bound of a simulation without route delay or a late first stage. The token
must give the same value as the markers, and the mark and `marker_outside` must be the
guard's result. It runs seven points: offsets 0, -600 and
-860 cycles (latest pulse taken), 3 and -1 (around zero), 800 and 1100 (next pulse
awaited), three of them with the guard on, and one whose difference from the reference
(-32,768) needs the 17th bit. The points keep away from the half-slot edge. On the points
run so far every marker read `applied + 1 - phase`, for example 1 for an applied 0.25.
`run.sh` then runs the first point with the expected offset spoiled by one cycle, which
must fail.

`run.sh` then builds `tests/unit/capture/tb_resume_limit.sv` at the full size and runs
seven cases of the RX engine's resume-limit check, each derived from the Card
Specification's figures alone: with the RX pulse 0.56, 40.1 and 3,000.2 samples late, a
sum that must pass 5,621 with the estimate at least 1.35 samples high is refused with cause
5 on two slots, and a sum 2 lower is accepted, and with the RX pulse 0.19 sample ahead the
register file's limit of 5,618 is accepted (`runs/resume/03-refusal-edge-unit.md`).

`tests/unit/capture/mutants.py` plants thirteen faults in copies of the RTL, one at a
time, and requires the testbench to fail on each. The first eleven were all caught on
seed 1 with the RTL and testbench of `runs/capture-ooc/01-registered-decisions.md`. The
last two keep the selection of an earlier TX completion in capture control and leave
the selection out of the TX completion. The first fault
clears the source level and held data of every capture handshake on a source reset.
Only the pulse token shows it at the ports, and only when the TX reset meets a token
level of 1 more than half a slot after the RX pulse: the cleared token then names bank
0 with offsets of 0, and the RX engine writes a window into that bank while the
correlator holds it. Earlier in the slot the RX engine refuses the token as late. A
cleared completion (bank 0, tag 0) is dropped unless bank 0 is armed with tag 0 at that
moment, and no test aims at that case.

`tests/unit/capture/lockstep.sh` runs each engine beside its RTL of an earlier commit
(c11b9d0 unless you give `--commit`), both with the same random inputs, and requires every
qualified output to be equal in every cycle after the first clear. It reads the earlier RTL
from git, so it is not part of CI. The current engines power up with random register values
(`+verilator+rand+reset+2`). The script also plants one fault in a copy of each current
engine, which must show as a mismatch. Results are in
`runs/capture-ooc/05-engine-lockstep.md`.

`tests/unit/capture/synth.sh` synthesizes the full-size unit with `synth_ecp5`, requires
64 DP16KD, and places and routes the netlist out of context with nextpnr-ecp5 (`--85k
--package CABGA756 --speed 8 --out-of-context`) with seeds 1, 2 and 3 side by side (set
`SEEDS` to choose others), at 164 MHz for both link clocks and 120 MHz for clk_corr. It
fails if any clock of any seed misses its goal.

| Seed | LUT4 | CCU2C | FF | DP16KD | sclk_tx | sclk_rx | clk_corr |
|---|---|---|---|---|---|---|---|
| 1 | 1,272 | 270 | 3,578 | 64 | 200.92 MHz | 178.09 MHz | 137.08 MHz |
| 2 | | | | | 180.60 MHz | 188.25 MHz | 122.76 MHz |
| 3 | | | | | 189.29 MHz | 178.99 MHz | 134.66 MHz |

The figures come from `runs/capture-ooc/04-compare-chains-and-clear.md`. On seeds 1 and 3
the worst sclk_rx path runs from the pulse position through the subtraction from the
window start into the skip count, and on seed 2 from the window start through its
comparison with the pulse position. The guard's tolerance compares are one carry chain
each, because the negated tolerance is registered with the difference.

## Known issues

- `LINK_EVENT_DELAY` (57) is entered by hand from the generators' 139-cycle latency, so a
  stage added to the generators must change it. The capture unit testbench takes 139 on
  its own, and `tb_pulse_offset` measures the 139 as part of the token's path. The delay
  counts cycles, and it matches the generators only while the link gives a TX word every
  second cycle. A gap comes only with a loss of alignment, whose lost link status keeps
  the flag set for at least the slot after the link realigns.
- The routes from the marker's launching register and from the token's request level to
  their first synchronizer stages are bounded at 3.0 ns and checked on every routed seed
  by `flow/sdf_timing.py --route-bound`. The two routes differ, so a token and the marker
  of its slot can read one cycle apart in the image, which the simulation cannot show.
- The pulse offset bench runs both link clocks at one frequency. A slow drift between
  them, which the radio may show, is left to the top-level testbench.
- The RX engine's `skip_zero` and `index_last` flags stand for `skip == 0` and the last
  index. Their agreement with those compares follows from the loads listed in the RTL and
  is exercised by the capture bench, whose every window is checked word for word, and by
  the lockstep comparison with the engines of c11b9d0, but no formal check proves it. A
  window that starts on its own pulse (window start 0) cannot occur while `N_LAG` is above
  0, so the setting of `skip_zero` by a write never changes the flag, and the comparison
  does not see it removed.
- The out-of-context run leaves the clocks off the global network and places the unit
  alone, so its figures say nothing about the fan-out from the buffers to the
  correlator lanes in the full image. Hold was not reported by this run.
- The full image is placed and routed by the card's flow, and its figures for the engines
  are in the release record that the card's README names. The out-of-context run does
  not predict them.
- The half-slot rule cannot detect an RX link that passes pulses at the wrong place
  while it reports slot lock. The testbench found that a pulse that comes back without
  a relock gives a bank whose RX window is a slot late, so the testbench restores pulses
  only through a relock, as the link receiver does.
- A one-cycle dip of link status just after a window can reach capture control while the
  bank waits for its second completion, and the bank is then discarded although its
  windows are clean. The testbench accepts either outcome for those cases.
