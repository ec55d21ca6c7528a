# LVDS Link Receivers

Each link enters on its own bank. The forwarded clock pin drives an ECLKSYNCB, whose output is the edge clock of every IDDRX2F of the link and the input of a CLKDIVF that divides it by two. The CLKDIVF output is `sclk` (122.88 MHz), which clocks every IDDRX2F output and all of the link's fabric logic. No PLL sits in this path. Every IDDRX2F delivers four bits per `sclk` cycle, Q0 first, and the deframer builds words from them. `tx_link` (17 lanes, 8-bit words) and `rx_link` (9 lanes, 16-bit words) are thin wrappers around `link_receiver`, which holds the primitives, the `sclk_toggle` flop and `link_deframer`. Their ports are exactly those of the Card Interfaces document, section "TX and RX link receivers".

| File | Module | Content |
|---|---|---|
| `tx_link.sv`, `rx_link.sv` | `tx_link`, `rx_link` | contract ports, word size, idle and pulse words, slot length |
| `link_receiver.sv` | `link_receiver` | ECLKSYNCB, CLKDIVF, one IDDRX2F per lane, `sclk_toggle` |
| `link_deframer.sv` | `link_deframer` | word alignment, slot counter, sample assembly |
| `link_monitor.sv` | `link_monitor` | clock presence, gearing start-up, `clock_losses` |

## Word alignment

The deframer keeps the last word plus three bits of every lane. A word boundary is named by the `sclk` cycle within the word period (2 cycles on TX, 4 on RX) and by how many of the four newest bits follow it, so there are 8 boundaries on TX and 16 on RX. Every cycle, the frame lane is checked at the four boundaries of that cycle against the idle and pulse words, and each boundary keeps its own count of consecutive good words. The first boundary to reach 16 good words is taken, `aligned` is set, and every data lane is cut at the same boundary. While aligned, each bad frame word gives one `word_error` pulse, and 4 bad words in a row clear `aligned` and restart the search. The word that completes the 16 is not passed on, so samples start with the next word.

Samples are assembled by concatenating the data lanes in lane order, data lane 0 in the most significant bits. With the lane table of the Card Interfaces document this gives `sample[b]` = `{I, Q}` of branch `b` on both links. `sample_valid` is high for one cycle per word while aligned, including for a bad frame word, and its sample is then the data of that word period.

## Slot counter

The counter runs only while aligned and starts at the first pulse word after alignment. It follows the rules of the Card Interfaces document, section "Link words and lanes". `sample_pulse` marks every wrap of the counter, including a wrap while slot lock is clear, and never a received pulse word, so you must qualify it with `slot_lock`. A bad frame word in the pulse position counts as a missing pulse. Loss of alignment clears slot lock and stops the counter.

## Clock monitor and gearing start-up

`link_monitor` runs in clk_host at 125 MHz. It synchronizes `sclk_toggle` through three flops and counts its transitions in windows of 1 us (125 cycles), in which a running link clock gives about 123. A window is clean with at least 100 transitions and no gap. A gap is 8 clk_host cycles without a transition, and it declares the clock absent at once, about 0.1 us after the clock stops. `clock_present` is set after 10 clean windows in a row, which is 10 to 11 us after the clock returns. Each fall of `clock_present` increments `clock_losses`, which wraps at 16 bits.

While the clock is absent, or while `soft_reset` is high, only `domain_reset` is asserted, and `eclk_stop` and `gear_reset` stay low so that the divider and the toggle keep running. Once the clock is present and `soft_reset` is low, the monitor runs the start-up below, with 16 clk_host cycles (128 ns, about 31 edge clock periods) between steps. Because the edge clock is stopped while the gearbox resets are released, the divider and every IDDRX2F start on the same edge clock edge whatever the skew of the reset net.

| Step | Action |
|---|---|
| 1 | assert `eclk_stop` |
| 2 | assert `gear_reset` (CLKDIVF and every IDDRX2F) |
| 3 | release `gear_reset` |
| 4 | release `eclk_stop` |
| 5 | release `domain_reset` |

`sclk` stops during steps 1 to 4 by design, so presence is not judged while the start-up runs. A clock that stops in that time is caught within a few hundred nanoseconds of step 5. A loss of the clock or a soft reset at any step abandons the start-up and returns to holding `domain_reset`. The top level must pass `domain_reset` through a `reset_sync` in `sclk` before it reaches the link's `rst`.

`eclk_stop` and `gear_reset` cross from clk_host to the primitives without a synchronizer. `gear_reset` is released while the edge clock is stopped, so its routed delay only has to stay well below the 128 ns step.

## Simulation

The primitives are simulated with the models in `sim/ecp5`, whose edge relations are given in their README. Run the unit tests with

    tests/unit/link/run.sh

which lints the modules, checks the primitive models in Verilator and Icarus, runs a four-state start-up of both links in Icarus, and runs the link testbench in Verilator with the `PIM_SHORT` slot lengths (1,024 TX and 512 RX samples). The testbench drives every pad bit by bit from a 245.76 MHz forwarded clock, +60 ppm on TX and -45 ppm on RX, with data centred between clock edges and link words built from the lane table. Each gearbox reset release is delayed by its own random amount up to 3 ns (`+IDDRX2F_RESET_SKEW_PS`). A checker recovers every sample's index, compares all eight 16-bit fields, and runs a reference slot counter that predicts `sample_pulse`, `slot_lock`, `word_error` and alignment loss for every word. A second checker in clk_host checks the start-up order and spacing and that only `domain_reset` is held while the clock is absent.

| Test | What is checked |
|---|---|
| power-up | both links align and lock |
| bit offsets | one-bit slips until TX has aligned at all 8 boundaries and RX at all 16 |
| word errors | 1 to 3 bad frame words give exactly that many `word_error` pulses, 4 give a realignment, a bad pulse word clears and regains lock |
| pulse moves | a pulse 100 samples late relocks one slot after the first moved pulse, 100 samples early two slots after it, alignment held |
| soft reset | each link reruns the start-up and relocks |
| retrains | 24 retrains with random soft resets, clock stops of 0.05 to 40 us, both clocks stopped, a soft reset inside the start-up, and random bit offsets at the restart |
| monitor | clock stops of 100 us (TX and RX) and 10 ms (TX): absence within 3 us, only `domain_reset` held, presence 10 to 12.5 us after the return, start-up order, `clock_losses`, data after the return |
| monitor alone | `tb_link_monitor`: presence exactly 10 windows of 125 cycles after power-up, absence within 14 cycles of the last transition, one loss per fall, no presence at 99 transitions a window or with a 12-cycle gap every 3 windows, presence at 100 transitions and with 5-cycle gaps; a corrupted threshold must fail |
| resume | first returning edge to slot lock under 1 ms, with short slots and again with full 15,360 and 7,680-sample slots |
| broken start-up | the retrains with the edge clock left running through the gearbox reset must fail |

With full slots the TX link was in slot lock 499.8 us after its clock returned (`run.sh`, seed 1). That is the 10 us qualification, the start-up, up to one slot to the first pulse and one more slot to the pulse that sets lock, so the link alone uses about half of the 1 ms resume budget.

`run.sh` exits nonzero on any failure and ends with a `N passed, N failed` line. You can set `SEED` and `RETRAINS` in the environment.

## Synthesis and timing

    tests/unit/link/synth.sh

synthesizes both receivers with `synth_ecp5` at full slot length and places them with nextpnr-ecp5 (`--85k --package CABGA756 --speed 8`, 164 MHz, seed 1). An out-of-context run cannot place IDDRX2F or ECLKSYNCB, because they need a real pad, so the deframers are timed alone out of context with registered inputs. Each receiver is also placed in context on trial pins of its planned bank (6 for TX, 3 for RX) that `trial_pins.py` picks from the Trellis database. These are not the card's pinout, and the other ports are placed freely, so the in-context figure is a rough one.

| Unit | LUT4 | CCU2C | FF | fmax out of context | fmax in context |
|---|---|---|---|---|---|
| `tx_link` | 456 | 31 | 596 | 276.0 MHz (deframer) | 226.8 MHz |
| `rx_link` | 535 | 55 | 598 | 266.5 MHz (deframer) | 225.8 MHz |

Hold timing and the routed delays of `eclk_stop` and `gear_reset` were not checked, because the trial runs have no card pinout or clk_host.
