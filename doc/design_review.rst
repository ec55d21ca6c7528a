Design Review
=============

The plan of the card was reviewed against the requirements before design
work began. The review worked concrete cases through the rates, buffer
depths, clock crossings, resources and pins, and kept only faults that it
could show with a failing case. Cases found later, by the specification work
and by the units' own design, were entered the same way.

Each row gives the failing case, its severity, how the design now handles it
and the test or run that covers it. A row names the test that is meant to
show the case, and the run records say whether it passes. Where no such test
exists yet, the row says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A link clock stops. With ECLKSYNCB held stopped and CLKDIVF held in
       reset, the divided clock that the monitor counts stays flat after the
       clock returns, qualification never ends and the link never resumes.
     - serious
     - While a clock is absent only the domain reset is held. ECLKSYNCB and
       CLKDIVF run on whatever the pin gives, and the monitor counts
       ``sclk_toggle``, which no reset touches.
     - top-level testbench, scenario ``clock_loss`` (outages of 100 us in
       CI and 10 ms with ``--long``, reduced size; the next snapshot was
       accepted at most 207 us after the first returning edge)
   * - R2
     - Releasing ECLKSYNCB before the CLKDIVF and IDDRX2F resets lets a lane
       leave reset one edge clock cycle after the frame lane. Its bits are
       then grouped two bit times off, the frame lane's word boundary is
       wrong for it, and the affected lanes can change on every retrain.
     - serious
     - The monitor stops ECLKSYNCB, asserts the CLKDIVF and IDDRX2F resets,
       releases them and then releases the stop, so the divider and every
       lane start on the same edge.
     - top-level testbench, scenario ``retrain``, and 24 randomized retrains
       in the link unit testbench.
       The order itself is exercised by the ECP5 primitive model testbench
       in ``tests/unit/link``
   * - R3
     - Bank B is full. The RX clock drops for 100 us, the RX toggle receiver
       resets to 0 while the TX sender holds 1, and on release the receiver
       takes B's old token and writes a later slot over B. In a second case
       clk_corr resets during a capture, its tag counter restarts and the
       stale completion matches a new arm.
     - serious
     - Tag counters are cleared only at power-on, a toggle receiver adopts the
       synchronized sender level on release, a clk_corr reset aborts both
       capture engines, and a completion for a bank that is not armed is
       dropped.
     - snapshot capture unit testbench (domain resets at each handshake
       phase), top-level testbench, scenario ``reset_alone``
   * - R4
     - One RX pulse word is corrupted, the token finds the last RX pulse more
       than half a slot old, and the RX window opens a slot late with
       matching tags. An early pulse word inside a TX window re-anchors the
       decimators and the NCO and moves the basis by a quarter sample. Both
       snapshots are accepted.
     - serious
     - Each link has a slot counter and slot lock, the generators re-anchor
       only from the counter's wrap, and a sticky error flag over each window
       returns with the completion and discards the bank.
     - snapshot capture unit testbench (flag events at the window edges).
       Dropped, corrupted and displaced pulse words at the link: top-level
       testbench, scenario ``pulse_errors``
   * - R5
     - The host changes the start offset from 100 to 200 while TX holds an
       arm. RX applies 200 and TX 100, every peak of that snapshot moves by
       100 lags (488 m), and the bank is accepted.
     - serious
     - The offsets and the generator generation number are latched at arming
       and travel with the tag, and the TX completion returns the generation
       it used for comparison.
     - snapshot capture unit testbench (offsets and generation written at
       random times, generation mismatch), top-level testbench, scenario
       ``config_race``
   * - R6
     - RXC stops in mid-frame. The write pointer of the PHY receive FIFO
       resets while the read pointer stays, the read side replays old frames
       with good FCS, and an old register write runs again.
     - serious
     - Both sides of the FIFO reset together, with the read side held empty
       and released first.
     - host port unit testbench and top-level scenario ``rxc_stop``: RXC
       stopped in mid-frame and after several frames, no frame answered
       twice
   * - R7
     - With two ordinary halfbands (0.8 of the output rate) the delay spread
       at 20 dB is 0.049 sample, only 96.0 % fall within 0.1 sample, and a
       300-scene run misses 95 % about one time in six even without bias. An
       18 MHz channel gives 87 % with any estimator.
     - serious
     - The decimators pass 0.88 of the output rate (0.047 dB ripple to
       13.52 MHz), and the Card Specification, section Accuracy, derives the
       bound and the RX bandwidth that the radio must deliver.
     - ``runs/accuracy/``, at least 300 scenes at 20 dB, every miss printed
   * - R8
     - Lag offset 200, internal delay 180, PIM at a total delay of 260
       samples. The peak is at lag 60, and a distance without the lag offset
       gives (60 - 180) x 4.879 = -586 m instead of 390 m.
     - serious
     - Distance is ``(L + k + f - D/256) x 4.8794345 m`` and the reported delay
       includes the lag offset.
     - distance cases against hand-computed figures in ``runs/accuracy/``
       (4 of 4), the peak unit testbench on ``short_offsets`` (lag
       offset 300, internal delay 0xFA4D), and the top-level testbench
       ``calibrated`` (lag offset 37, internal delay 0x2DA3, 128 records of
       both signs equal to the model in every field)
   * - R9
     - A source at 30 dB puts sidelobes 12 dB above the floor, a three-lag
       spacing rule removes only the first pair, and two ghost sources use
       two of the four detection slots.
     - serious
     - A maximum within 8 lags of a stronger one is kept only above that
       peak's sidelobe mask, derived from the committed coefficients.
     - single-source scenes at 30 to 40 dB and two sources 10 lags apart in
       ``runs/accuracy/`` (40 of 40 and 20 of 20), and the peak unit
       testbench on the ``peak_*`` cases. Only ``peak_mask_short`` has
       detections that depend on the mask, which its writer checks, and the
       unit test fails with the mask switched off or flattened
   * - M1
     - The sum operand of a three-multiplier complex product of an 18-bit
       sample is 19 bits and does not fit a MULT18X18D.
     - minor
     - The mixer uses four multipliers, 44 in the generators and 120 of 156
       on the card at release 1.0.
     - synthesis utilization in ``runs/release/01-release-1.0.md`` (120
       MULT18X18D)
   * - M2
     - The peak unit and host map reads meet on the one read port of a map
       bank with no arbiter.
     - minor
     - The peak unit wins a tie, and its reads leave one cycle in 16 free,
       so a host word waits at most 16 cycles.
     - correlator unit testbench, ``host_word_wait``, ``peak_side_first``
       and ``read_data_both_sides``: the peak side reads the held bank in 15
       of every 16 cycles while the host reads single words and 128-word
       bursts at random phases. The longest host wait was 15 cycles, and
       every word on both sides matched
   * - M3
     - The distance constant rounded to 4.8795 m is 3 cm off at lag 511.
     - minor
     - The constant is 4.8794345 m, carried with a relative error below
       ``1e-6``.
     - model test ``test_distance_constant.py``: the constant against
       c / (2 x 30.72 MHz) as an exact fraction, 600 delay and internal-delay
       pairs at the register extremes within 1e-6 relative plus 0.5 mm, and
       records at lag offset 4095. The constant 4.8795 m fails (34 mm at lag
       511)
   * - M4
     - Detection records crossing from clk_corr to clk_host were missing from
       the crossing list.
     - minor
     - They cross through an asynchronous FIFO with gray pointers, listed
       with its routed-delay bound.
     - ``flow/crossing_check.py`` on the synthesized netlist (CI stage and
       ``make crossings``) and the routed crossing check of
       ``flow/sdf_timing.py``, in ``runs/release/01-release-1.0.md``

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - The host writes new generator settings while the TX clock is absent.
       When the clock returns, the link domain comes out of reset with its
       reset values, the pending update request has been lost with the
       domain, and the new settings are never taken over.
     - serious
     - After every reset the link domain loads the held settings and their
       generation before it reports them loaded, and acknowledges any pending
       request (``settings_sync``).
     - crossing library testbench: destination clock stopped with one and
       two host writes while it is away
   * - L2
     - Arming waits for slot lock, which needs two pulses, and then for one
       more pulse. With 0.5 ms slots the worst case is 1.5 ms of pulses after
       alignment, so resume exceeds 1 ms.
     - serious
     - Slots are 0.25 ms (15,360 TX and 7,680 RX samples). The worst case is
       817 us plus the windows' offsets, as the Card Specification, section
       Resume after a link clock returns, derives.
     - ``runs/resume/01-full-size-resume.md``: six full-size cases (TX, RX
       and both clocks stopped for 100 us and 10 ms, returning just after a
       slot pulse, ``S + L`` 5,621), first bank full at most 743.8 us after
       the first returning edge, and 991.8 and 993.7 us with the RX pulse
       2 us late at ``S + L`` 5,559. ``runs/resume/02-late-rx-pulse.md``:
       993.4 us with the RX pulse 125.5 us late at ``S + L`` 1,755, 945.1 us
       with it 123.3 us early, and a clock that stops again in qualification
   * - L3
     - The radio moves its pulse while the link stays aligned. If pulse words
       are only checked against the counter, every later pulse is off by the
       same amount, slot lock stays clear and never returns.
     - serious
     - While slot lock is clear a pulse word anywhere but at the counter's
       wrap restarts the counter, so lock returns one slot after the first
       pulse at the new position.
     - link unit testbench: pulses moved by 100 samples while alignment
       holds, relock on exactly the expected sample
   * - L4
     - A pulse token is lost in an RX reset or refused as late. The armed
       bank waits for a completion that never comes, and capture stops for
       good.
     - serious
     - A refused token returns an error completion, capture control times out
       an armed bank three slots (67,500 clk_corr cycles) after arming, and
       a discarded bank is re-armed with a new tag that supersedes the old
       capture in both engines.
     - snapshot capture unit testbench (late token refused, token lost in an
       RX reset, RX pulses missing)
   * - L5
     - The accuracy condition assumed a flat spectrum. One 18 MHz carrier
       gives an IM3 basis with an RMS bandwidth of 5.93 MHz, whose delay
       spread at 20 dB is 0.058 sample, so only 91 % fall within 0.1 sample
       although the passband is 27 MHz wide.
     - serious
     - The condition is on the RMS bandwidth of the decimated basis, at least
       6.8 MHz, and the accuracy run prints it for every scene.
     - ``runs/accuracy/``
   * - S1
     - With 0.25 ms slots the half-slot rule decides at 125 us instead of
       250 us. A radio whose RX pulse trails its TX pulse by 128 us, which
       0.5 ms slots allowed, makes the RX engine take the pulse of the
       previous slot. With the default start offset that window has already
       opened, so every token is refused and no snapshot completes. With a
       start offset above 3,300 samples the snapshot is accepted one slot
       apart and its maps show no source.
     - serious
     - The radio must hold its pulse offset within 120 us, and the start
       offset must cover an RX pulse that leads, as the Card Specification,
       section Arming and the pulse token, gives.
     - top-level testbench ``pulse_offset_lead``, ``pulse_offset_lag`` and
       ``pulse_offset_late``: pulse offsets of -119, 119 and 128 us, moved
       onto the reduced slot by whole slots. Correct maps for the first two,
       and every token refused at 128 us
   * - S2
     - The registers allow a start offset plus lag offset of 8,190 samples,
       but with 0.25 ms slots a resume within 1 ms needs at most 5,621,
       less 30.72 samples per us of RX pulse delay.
     - minor
     - The register file refuses a START_OFFSET or LAG_OFFSET write that
       would take the sum above 5,621 and answers status 4. For a later RX
       pulse the RX engine measures the pulse's delay and refuses, with an
       error completion, a token whose sum plus that delay passes 5,621.
     - host unit testbench (one above and at the limit, two-word requests in
       both orders), top-level testbench ``offset_limit``,
       ``runs/resume/01-full-size-resume.md`` at the largest legal sum, and
       ``runs/resume/02-late-rx-pulse.md`` (a sum just above the limit for an
       RX pulse 125.5 us late refused, and the bank full 729.7 us after a
       legal sum is written)
   * - S3
     - The nonlinearity runs at 122.88 Msps. For 20 MHz of TX traffic either
       side of its centre the IM5 product spans 100 MHz either side and
       folds into the RX window unless the window lies within 9 MHz of the
       TX centre. The model folds the same way, so the maps still match, but
       the accuracy scenes plant PIM formed from the card's own basis and
       cannot show the loss of correlation gain.
     - minor
     - None in the card, because the generators run at one sample per clock
       at 122.88 MHz. The alias-free condition is stated, and the accuracy
       run must form its planted PIM at a rate at which it does not fold.
     - ``runs/accuracy/unfolded-pim.md``, a small run of 30 scenes a family
       with PIM formed at 245.76 Msps: the accuracy family 29 of 30, IM5 with
       the window 40 to 60 MHz off 23 of 30 against 28 of 30 with the card's
       basis on the same scenes. ``test_unfolded_pim.py`` checks the forming
       of the unfolded PIM
   * - S4
     - The plan put the flat-passband sidelobes at 1.8, 3.1 and 4.3 lags. The
       committed coefficients put them at 1.47, 2.53 and 3.58 lags, so a
       mask built on the plan's positions lets the first sidelobes through.
     - minor
     - The mask is derived from the committed coefficients, sidelobe
       envelope plus 3 dB.
     - model test ``test_sidelobe_mask.py``: sidelobes of the committed
       coefficients against the Card Specification's table, that mask 3 dB
       above the envelope, the model's mask on interpolated flat-spectrum
       peaks and on 32 quiet single sources. Masks on the plan's positions,
       or a flat -12.9 dB, fail
   * - S5
     - The plan budgeted the plain parabola's bias near 0.1 sample. For this
       passband the first null lies near 1.05 lags and the bias of a parabola
       through integer lags reaches 0.27 sample. With the map interpolated by
       eight the parabola still left 0.0117 sample at fractions 1/16 and
       15/16, because the interpolator's gain differs between its phases.
     - minor
     - The map is interpolated by eight before the parabola, and a 64-entry
       correction indexed by bits 7:2 of the raw vertex offset is added. The
       table is fixed in the Card Specification, section Fractional delay,
       and written by ``model/design_peak_fir.py`` from the map spectrum of
       white traffic through the decimators.
     - model test ``test_fraction_bias.py``: 264 noise-free points (33
       fractions, 8 maps, IM3 and IM5), largest bias 0.0078 sample, none at
       or above 0.01. The same sweep without the correction must miss, and
       does at 0.0117. A plain parabola reaches 0.289 sample.
       ``test_peak.py`` checks the table against the specification, and the
       peak unit testbench matches the model bit for bit
       (``runs/accuracy/fraction-correction.md``)
   * - S6
     - A window sample depends on TX words up to 21 basis samples after it.
       An error flag that ends at the window's last sample, counted at the
       link, misses a bad word just after the window.
     - minor
     - The TX engine delays each link event by 57 cycles to the first basis
       sample that its TX word reaches, and the flag runs to the window's
       last sample, so it covers the 41 words after the last sample's own
       word and no more (Card Specification, section Error flags).
     - top-level testbench ``tx_tail_error``: bad TX frame words 3 and 20
       basis samples after the window discard the snapshot, and one 61
       samples after does not
   * - S7
     - With the peak unit served first, a host burst of map reads has no
       bound on its wait. A word through the host bridge takes about 17
       clk_corr cycles to cross, so a bridge that reads one word per request
       misses the next free slot and a 128-word read took 4,092 cycles.
     - minor
     - The peak unit leaves one read cycle in 16 free at a fixed phase, and
       the bridge reads the next word of a map read while the previous one
       crosses. A 128-word request is then bounded by 2,054 clk_corr cycles
       on the corr bus (16 x 128 plus the last word's read latency of 6) and
       by 2,062 clk_corr plus 5 clk_host cycles through the bridge, as Card
       Interfaces, section Map read timing, derives.
     - correlator unit testbench, ``burst_128_corr_bus`` and
       ``burst_128_host_bridge`` with the peak side at full rate: at most
       2,053 cycles on the corr bus and 2,065.0 clk_corr cycles through the
       bridge. The bridge testbench checks that a read-ahead word is used
       only by the access that continues its request, and fails on three
       planted faults
   * - S8
     - Without map hold, a host read of many map words can span a bank swap
       and return words of two snapshots.
     - minor
     - None in logic. The host sets map hold or reads MAP_STATUS before and
       after, as the Card Specification, section Map store, gives.
     - top-level testbench ``map_swap``: host map reads across swaps with map
       hold clear, where words of two snapshots always come with a change of
       MAP_STATUS, and with map hold set, where MAP_STATUS stays put
   * - S9
     - The generators' filters, built in full for every channel, need about
       66,000 LUTs. With the odd phases shared between channels they need
       about 24,400, still above the 18,000 of the unit table.
     - minor
     - The odd-phase datapaths are shared between channels. The unit table
       is an estimate, and the synthesis figure replaces it.
     - synthesis utilization in ``runs/gen-ooc/10`` (20,520 LUT4)
   * - S10
     - Trellis sets a drive strength only on 3.3 V banks, so the DRIVE of the
       2.5 V RGMII and management outputs is ignored.
     - minor
     - None in the flow. The LPF keeps 8 mA, which is assumed to equal the
       bank default.
     - the nextpnr check in ``tests/pins`` records the warning
   * - S11
     - RXC reaches the receive registers through the global clock tree, whose
       insertion delay moves the sampling point late and eats the hold time
       of the 2 ns data window.
     - serious
     - Each RGMII input passes a DELAYG in ``SCLK_CENTERED`` mode before
       its IDDRX1F, which matches the clock insertion.
     - none possible in this flow, because nextpnr does not time the balls.
       The budget stands on data sheet figures.
   * - S12
     - A 300-scene accuracy run whose scenes sit just at the 6.8 MHz
       condition falls below 95 % in 43 % of runs, so such a run says little
       either way.
     - minor
     - None to the target. The scene traffic must give RMS bandwidths well
       above the condition (7.8 MHz gives a 0.3 % chance of a false miss),
       and a run is never re-drawn until it passes.
     - ``runs/accuracy/``

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D1
     - A link domain leaves reset while the host is writing a new NCO
       increment. The destination loaded the held settings without a
       handshake, so it could sample a word in mid-change, load an older
       write when two writes came while the clock was away, or load all
       zeros when clk_corr left reset before clk_host at power-on.
     - serious
     - After every reset the destination asks the source for a fresh copy
       and applies only the copy that answers its request. Copies sent before
       the reset are acknowledged and dropped.
     - crossing library testbench ``tests/unit/lib`` (settings reload after
       a destination clock stop with one and two host writes, and destination
       resets 2, 3 and 9 times before the answer)
   * - D2
     - A reset of the source side of the library handshake cleared its
       request level, which the destination took as a new transfer of
       zeros (bank 0, tag 0), so a bank could hold TX and RX of different
       slots.
     - serious
     - Request and acknowledge levels and held data keep their values
       through resets. Capture uses its own handshake built that way, and the
       library handshake, which was unused, is removed.
     - snapshot capture unit testbench (planted fault caught), crossing
       library testbench
   * - D3
     - The dual-clock FIFO showed ``wr_full`` low while its write side was in
       reset, so a write looked accepted and was lost.
     - minor
     - ``wr_full`` is high in reset.
     - crossing library testbench (no write accepted while the write side is
       in reset)
   * - D4
     - A slot pulse an odd number of 61.44 Msps samples after the previous
       one moves the second decimator's grid and asks for two outputs on
       adjacent samples, which one adder tree per branch cannot give.
     - minor
     - The kept sample just before the new pulse is not output, in the RTL
       and in the model alike. The pulse only moves while slot lock is clear,
       when no window is captured.
     - generator unit testbench, ``reanchor`` case, and the model's streaming
       reference
   * - D5
     - The first image held 63,420 flip-flops (75% of the device), 45,004 of
       them in the generators, and router2 stalled near 24,000 overused
       wires.
     - serious
     - The second decimator's tap history moved into distributed RAM and the
       delay-line enables are registered per group.
     - ``runs/pnr-full/02``, ``runs/gen-ooc/04``
   * - D6
     - The map store's 32-to-1 read select cost 4,441 LUT4 and 2,875 FF and
       gathered 36-bit buses from 64 block RAMs into one point per bank.
     - minor
     - Each bank is 36 one-bit slices of 16,384 x 1, which need no select.
     - correlator unit testbench, ``runs/corr-ooc/``
   * - D7
     - The peak unit took the snapshot meta at ``take``. Back to back, the
       next snapshot is taken before stream 7 of the current one finishes,
       so its records carried the next snapshot's lag offset and sequence.
     - serious
     - The correlator hands the meta out with every ``stream_done``.
     - top-level testbench ``back_to_back_meta``: two pairs of snapshots in
       a row with different start and lag offsets, each report compared with
       the model's records for its own snapshot's offsets. At the reduced
       size the first report of a pair is checked from stream 1 on
   * - D8
     - With only ``stream_done``, the peak unit could not tell when a newer
       snapshot starts to overwrite the bank it is searching.
     - minor
     - The peak unit also watches ``take`` and flags a snapshot
       ``incomplete`` when its bank is reused before the search ends.
     - peak unit testbench (``short_overrun``), and a top-level check in
       every scenario that each peak unit read finds the word of the set it
       works on, and that at the full size the peak unit never falls a
       whole map set behind
   * - D9
     - The static placer spreads every unit evenly over the whole die, so
       the paths of every clock domain cross it. Placed estimates of the
       link clocks sit near 70 MHz on five seeds, and router2's overuse
       stops falling near 4,300 wires.
     - serious
     - Fixed. ``flow/floorplan.py`` holds each generator to its quarter of
       the left half, the correlator side to the right half, the RX capture
       engine to a box beside the RX link, and the TX capture engine with
       the TX settings crossing to a box where the halves meet, moves
       misnamed cells to the region of their neighbours, and checks each
       region's capacity first. Every clock is met on the committed seed and
       two others.
     - ``runs/pnr-full/06`` to ``15``
   * - D10
     - Each domain reset fans out to up to 3,961 flip-flops through fabric
       routing from one register, and nextpnr times the release at LSR like
       data, so the reset was the longest net of every domain.
     - serious
     - Fixed. Each reset synchronizer drives a DCCA and its domain takes the
       reset from a global net. The skew between reset and clock on the
       global nets is not checked.
     - ``runs/pnr-full/05`` and ``07``
   * - D11
     - A TX settings update that reaches the NCO while a slot pulse is still
       inside the generators (2 to 118 cycles after it passed the NCO)
       leaves that whole slot on the old increment's phase, and the TX
       capture engine accepted a window on the pulse as the first one after
       the update.
     - serious
     - Fixed. The engine counts every sample as bad after an update until a
       pulse that reaches it 256 or more cycles later, longer than a pulse's
       trip from the NCO.
     - generator unit test ``tb_settings_guard`` (``settings-guard-pulse``),
       capture unit testbench
   * - D12
     - nextpnr gives no hold figure for the ECP5, so hold and the routed
       delay of every crossing were never checked.
     - serious
     - Fixed in part. ``flow/sdf_timing.py`` checks both on the routed SDF
       after every run, with an assumed 300 ps allowance for clock skew,
       which nextpnr does not model. ``flow/crossing_check.py`` shows on the
       synthesized netlist that every path between two clocks ends in a
       listed structure.
     - ``runs/pnr-full/11`` to ``15``, ``tests/flow/test_crossing_check.py``
       and planted fault M006
   * - D13
     - A ``settings_sync`` destination reset twice before the source answers
       its first reload took the answer to the earlier reload as its load,
       with stale settings and generation.
     - serious
     - Fixed. Each copy carries the gray-coded reload number that it
       answers, the number steps and every pending copy is dropped on one
       edge, and the number is compared a cycle after the request is seen.
     - crossing library testbench, 2, 3 and 9 resets 1 to 8 cycles apart
       (6 to 8 failed load checks on the old RTL)
   * - D14
     - The clk_host side of ``cbus_bridge`` enabled its result registers
       from a compare of the reply tag, which read the clk_corr reply
       register directly, so a change of that register could reach an
       enable of clk_host.
     - minor
     - Fixed. The reply is copied on the synchronized level alone and used
       a cycle later.
     - ``flow/crossing_check.py`` on the full-size netlist (75 register
       inputs outside the listed structures before, none after)
   * - D15
     - The host port's frame slots and reply memory read on every clk_host
       edge on the port other than the write, so a read met the write of
       the same word, which the device leaves undefined (70 edges in the
       host unit testbench).
     - minor
     - Fixed. Each memory reads only while its data is used.
     - host unit testbench check on every edge (none, 70 with the read
       enables removed)
   * - D16
     - A TX capture superseded while it skipped its start offset left its
       skip count to the next capture, which with a start offset of 0 wrote
       sample 0, skipped the stale count and was accepted with the wrong
       basis samples.
     - serious
     - Fixed. The TX engine loads its skip count at every pulse that it
       takes.
     - capture unit testbench, start offset 0 after a capture superseded in
       its skip (fails on the old RTL)
   * - D17
     - MDC ran at exactly 400 ns, the Clause 22 minimum, and clk_host
       follows the oscillator, so a fast oscillator took the period below
       it.
     - minor
     - Fixed. MDC runs at 416 ns.
     - top-level testbench ``mdio`` (the PHY model checks the MDC period,
       high and low times)
   * - D18
     - nextpnr packs a LUT and the flip-flop on its DI pin into one slice as
       a cluster, and the floorplan held 336 such pairs to two regions,
       among them generator 0's decimator output register in the TX control
       box with its LUT in the generator's quarter. The strict legalizer
       never places a cluster whose cells lie in two regions without a
       shared tile, and every seed of run 17 stopped in legalization.
     - serious
     - Fixed. The floorplan gives a LUT and its DI flip-flops one region,
       and leaves free those driven by a distributed RAM.
     - ``runs/pnr-full/17-lut-flip-flop-pairs.md``, and the release run,
       which legalized all four seeds
   * - D19
     - With the generators' added registers their quarters held 63 to 69%
       of their flip-flops, and strict legalization stopped on all four
       seeds of the first release attempt with the pairs joined.
     - serious
     - Fixed. The left half and the quarters reach column 72, over the first
       columns of correlator chain 0, and the quarters hold at most 62%.
     - ``runs/release/01-release-1.0.md``, four of four seeds placed and
       routed
   * - D20
     - The DP16KD simulation model refused the 9-bit ports of 48 full-size
       EBRs, so a full-size netlist run stopped at time zero, and neither
       primitive model had a test of its own.
     - minor
     - Fixed. The model takes every width that the netlist uses, and
       ``tests/unit/ecp5`` tests every mode that ``netlist_modes.py`` finds.
     - ``tests/unit/ecp5``, ``runs/netlist_smoke/02-full-size-netlist.md``
   * - D21
     - In the release 1.0 image clk_host had 2.0% of margin on the committed
       seed. Its worst path (7,842 ps) ran from the host register file
       through the full-word compare of ``settings_sync`` into the clock
       enables of the 56-bit held copy.
     - minor
     - Fixed. The source registers the live settings twice and registers
       the compare, so the held copy's enable comes from one flip-flop, a
       reload-number compare and the handshake levels: 3 cells deep from 11
       flip-flops of the instance, against 7 deep from 122 before.
     - crossing library testbench: the held word and its number never
       change while a transfer is pending, with writes on consecutive
       cycles at every point of a transfer, and a planted copy that updates
       the held word while a transfer is pending fails it. Routed figures
       in the release 1.1 record under ``runs/release/``
   * - D22
     - In the four-state run one unknown bit on the RGMII transmit data left
       ``rgmii_txd`` unknown for the rest of the run, so every later frame
       was lost and no later check could fire. The ODDRX1F simulation model
       loaded each of its two registers from the other through an XOR, and
       an unknown never left the pair.
     - minor
     - Fixed in the model: Q is one register that each edge loads from D0
       or the held D1. The device cell has no such feedback and the device
       starts without unknowns, so the RTL is unchanged.
     - four-state run ``probe_transmit``: an unknown planted on the reply
       data is caught in its own frame and the 43 frames after it are
       clean; the old model fails it
       (``runs/four_state/03-host-transmit-unknowns.md``)
   * - D23
     - In the four-state run of the release 1.2 image STATUS [12] read
       unknown from the first read on. The interpolator's pulse flags had no
       reset, an unknown pulse set the second decimator's keep phase unknown,
       and the TX capture engine's slot marker level toggled on it and kept
       it. On the device a pulse in flight at an ``sclk_tx`` reset could
       also leave the generators after the release, and the first
       decimator's odd buffer could return a pulse written before the reset.
     - minor
     - Fixed. The interpolator's pulse flags are reset, and a pulse read
       from the odd buffer counts only once the buffer has been written
       through after the reset (Card Specification, section Ports during
       reset).
     - ``make four-state`` passes 6 of 6
       (``runs/four_state/04-slot-pulse-reset.md``); generator benches
       ``tb_power_on`` and ``tb_reset_in_flight``, which fail on the old
       RTL (``runs/gen-unit/01-pulse-through-reset.md``), and planted
       faults M047 to M050
   * - D24
     - The worst clk_corr path of every seed of release 1.2 (9.33 to 10.52
       ns against 11.11) ran from capture control's completion decision,
       through the match of both completions, into the clock enables of
       the 85-bit bank metadata placed beside the correlator. The committed
       seed had 5.7% of margin.
     - minor
     - Fixed. The bank is marked full and its metadata written a clk_corr
       cycle after the decision, from registers alone; the bank stays armed
       in between (Card Specification, section Tags, generations and
       time-out).
     - capture unit benches (2,080 checks); planted fault M055; four seeds
       in ``runs/pnr-full/26-registered-decisions.md``, where the path left
       the worst lists and clk_corr rose by 7 to 17%
   * - D25
     - On seed 3 of release 1.2 clk_host missed its target (121.40 MHz):
       the settings crossing's load decision crossed 26 columns between the
       compare and the held copy into the enables of the held copy and the
       request level.
     - minor
     - Fixed. The decision is a flip-flop (``load``) that alone enables the
       held copy, which takes a third copy of the live settings so that the
       word sent is the one compared. The reload bound is 14 destination
       and 5 source cycles (Card Specification, section Settings crossing).
     - crossing library bench (610 checks), whose consecutive-write case
       failed a first version that copied the newer word (40 and 36
       repeated updates on its two seeds); planted faults M051 and M054 and the planted held copy
       that changes while a transfer is pending; four seeds in
       ``runs/pnr-full/26-registered-decisions.md``
   * - D26
     - On seed 4 of release 1.2 hold failed by 42 ps after the 300 ps skew
       allowance: a write-address register of the host receive descriptors
       sat in the slice of its distributed RAM.
     - minor
     - Fixed. The four descriptors are flip-flops, written and read through
       per-quarter copies of the strobe and the slots.
     - host unit benches (218 checks); planted faults M052 and M053; every
       routed seed of ``runs/pnr-full/26-registered-decisions.md`` at the
       59 ps floor
   * - D27
     - On seeds 1 and 4 of the image with D24 to D26 the worst clk_host
       path (6.64 and 8.06 ns, seed 4 missing at 124.05 MHz) ran through
       the MDIO frame logic, which the MDC and MDIO pin flip-flops pulled
       beside the pads 50 to 60 rows from the host port.
     - minor
     - Fixed. MDC, MDIO and its enable pass one more register with no
       logic before the pins; the three move together a clk_host cycle
       later, and a read bit is the pin level 24 ns before the rising MDC
       edge at the pin.
     - top-level testbench ``mdio`` (the PHY model checks the MDC period,
       high and low times and MDIO setup and hold) and the four seeds of
       the release run under ``runs/release/``
   * - D28
     - Start offset 64, every TX branch constant, and in every slot TX word
       98 after the pulse (30 TX samples before the window) bad. The engine
       took link events at the link's time but counted its clean span at
       the generator output, 139 cycles later, so the flag covered TX words
       102 to 371 against the 87 to 343 that the window depends on, and 4
       of 6 snapshots were accepted with wrong basis samples.
     - serious
     - Fixed. Bad frame words and the link status pass a 57-cycle line
       (``LINK_EVENT_DELAY``, the 139-cycle generator latency less the 82
       cycles of the filters' forward reach), so each event meets the
       first basis sample that its word reaches, and the clean span is 41
       basis samples (Card Specification, section Error flags).
     - top-level ``tx_flag_word`` and ``tx_flag_sweep``; the capture bench
       with its link events on the TX word timeline, at the first and last
       dependent words and one outside
   * - D29
     - A clk_corr reset in the middle of a report. The report sender, in
       clk_host, kept the cut snapshot's records and count and appended the
       next snapshot's words, so one datagram carried parts of two
       snapshots under the second one's header, or the next report was
       dropped.
     - serious
     - Fixed. The synchronized clk_corr reset drops the report being
       filled and any drop in progress, uncounted. A report whose last word
       was taken before the reset is sent whole, and no frame on the wire
       is cut (Card Interfaces, section Report datagram).
     - top-level ``corr_reset_report`` at PEAK_THRESHOLD 0 and 600
   * - D30
     - A clk_corr reset while a generator setting waits at the ``sclk_tx``
       end of its crossing. The abort, a ``reset_sync`` of the clk_corr
       reset, cleared the TX engine at any point of the ``sclk_tx`` cycle,
       and its idle flag reached the enable of the 60 held bits and the
       acknowledge without a register, so a part of the copy or the
       acknowledge alone could be taken.
     - serious
     - Fixed. The abort reaches each engine through a two-flip-flop
       synchronizer of its own clock and clears the engine and its
       handshake ends on a clock edge. The same cause in the detection
       FIFO (D33) and the write address (D34) is fixed too.
     - the reset crossing check on the synthesized netlist
       (``flow/reset_crossing_check.py``, run by ``make crossings``), shown
       failing on the earlier netlist and on bad netlists in ``tests/flow``
   * - D31
     - PULSE_REFERENCE 1,000 cycles from the measured offset, tolerance 1,
       then the RX or TX radio stops its slot pulse word. STATUS [10]
       stayed set over three slots with slot lock clear.
     - minor
     - Fixed. The excursion level clears in every ``sclk_rx`` cycle in
       which either link is out of slot lock.
     - top-level ``excursion_lock_loss``
   * - D32
     - A register read whose IPv4 header has options (IHL 6), with
       consistent lengths and checksums, counted in RX_LENGTH_ERRORS,
       because the UDP length was read at the offset of a 20-byte header.
       RX_ER on a preamble byte was ignored and the request was answered.
     - minor
     - Fixed. Lengths are judged only for a header that the header check
       accepts, so such a frame counts in RX_DROPPED. RX_ER on any byte
       from the first preamble byte damages the frame, which counts in
       RX_FCS_ERRORS.
     - host unit bench: IHL 6 and 15 requests and an IHL 6 echo, RX_ER on
       preamble bytes 0, 3 and 6 and on the SFD, each with its control
   * - D33
     - A reset of one domain alone reset the other side of the detection
       FIFO through a ``reset_sync``, so the empty or full flag changed at
       any point of the reader's cycle while the report sender or the peak
       unit's push register read it.
     - serious
     - Fixed. Each side is reset by its own domain. The write side is held
       empty on clock edges by a two-stage copy of the clk_host reset and
       the read side by a two-stage copy of that hold, and the pointers
       cross through three stages, so a pointer reset never reaches the
       other side before its hold.
     - peak unit bench, whose reset check allows the three clk_host edges
       of the hold; the reset crossing check; top-level ``reset_alone`` and
       ``corr_reset_report``
   * - D34
     - A link domain reset that rises just before an edge while the engine
       writes a window. The write enable could take its next value while
       ``wr_bank`` and ``wr_index`` cleared, so one sample could land at
       index 0 of bank 0 while the correlator held that bank. Read from the
       RTL, not simulated.
     - minor
     - Fixed. The clear leaves the write address alone, so a write on that
       edge lands in the bank being filled, which is discarded.
     - none that can show it in two-state simulation; the capture unit
       benches cover the normal writes
   * - D35
     - The committed seed of the release run of the image with D24 to D27
       met clk_host by 3.4% only, on a path from the MDIO master's state
       into the register file's read pick (7.73 ns).
     - minor
     - Fixed. The register file reads the MDIO busy flag and read data
       through its own registers, set by the command's acceptance, so a
       read never sees a stale idle.
     - host unit bench (every edge: MDIO_COMMAND never reads idle while a
       command waits, shown failing on three bad copies);
       ``runs/host-ooc/17-mdio-status-registers.md``; the release run
       under ``runs/release/``
   * - D36
     - Power-on with the engines taking the clk_corr abort as a synchronous
       clear. The TX engine's input registers are unknown before the first
       edge of the clear, and the slot marker level, which has no reset,
       toggled on that unknown and kept it, so STATUS [12] and the response
       that read it carried unknowns.
     - minor
     - Fixed. The marker level holds while the engine is cleared, and a
       clear fills the link event delay lines with lost link status.
     - four-state run (``make four-state``), which failed in
       ``runs/release/05-release-run-13f2917.md``
   * - D37
     - The capture unit placed alone missed its ``sclk_rx`` goal of 164 MHz
       on seeds 1 to 3 (159.52, 162.00 and 158.58 MHz), on the guard's
       tolerance compare, where the negation of the tolerance and the
       compare were two carry chains in series. In the full image the
       committed seed kept 6.8% on ``sclk_rx``, on the RX engine's skip
       count into the LSR input of its state, because synthesis folds the
       synchronous clear with the other loads of a constant into that input.
     - minor
     - Fixed. The negated tolerance is registered with the difference, the
       RX engine keeps the zero test of its skip count and its last index as
       registered flags, and the clear reaches only the registers whose
       value after a clear is read before it is loaded again.
     - ``tests/unit/capture/synth.sh`` on seeds 1 to 3, which fails on the
       earlier netlist (``runs/capture-ooc/04-compare-chains-and-clear.md``);
       the release run under ``runs/release/``

Cross-term review
-----------------

The cross-term change was reviewed against the requirements and the plan
before it was built. Each row gives the failing case, the fix and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - X1
     - A three-multiplier complex product needs ``sr + si`` as one operand,
       which reaches 131,072 at mi = -32,768, mq = -32,767, one bit beyond
       an 18-bit input. Adding multipliers rather than input muxes would
       take the image to 140 to 142 of 156.
     - serious
     - The three IM5 multipliers, idle in cross mode, form mi mq, sr ni and
       si nq through input muxes, and two new ones form si ni and sr nq:
       13 a generator, 128 in the image.
     - full-size synthesis, 128 MULT18X18D, and
       ``runs/cross_term/01-generator-logic.md`` (52 in the generators,
       7.5% more LUT4 and 7.3% more flip-flops than release 1.0); the
       generator unit test in both modes
   * - X2
     - With the quarters in a 2 x 2 grid, the pairs 1-2 and 3-0 are
       diagonal. A neighbour path one stage longer than the others skews
       the conjugate factor by a quarter of an output sample and moves the
       peak by about 0.08 sample.
     - serious
     - Every mixed sample reaches both neighbours through two stages of
       its own and one at the receiver, so one local delay of the square
       serves both partners.
     - ``tb_basis_generators`` against the model in 13 cross-term cases
       (0x0F, 0xFF, 0x05, 0x5A, 0xA3, 0x11, 0x08, 0x88, 0xF0, 0x6B, 0x3C and
       saturating corners), every partner of every branch and the wrap 3-0
       both ways, every word of all 8 streams, with and without input gaps.
       Expected words with the partner one sample early or late fail every
       line. At the top level ``cross_mixed`` (0x39 and 0xC6, the wrap
       both ways and the diagonal pair 1-2) and the full-size
       ``full_cross`` (0x4E) in ``make fullsim``, every map word equal to
       the model. Cross-term accuracy scenes in ``runs/accuracy/accuracy.md``
   * - X3
     - The host writes BASIS_SELECT 0x0F 2 ms after the correlator starts
       on a snapshot taken with 0x00. Streams 3, 5 and 7 finish later, and
       their detections would be labelled cross terms if the report read
       the live register.
     - minor
     - The TX engine latches BASIS_SELECT and the four shifts at the
       window's first sample and returns them with its completion. The
       bank, the correlator (``stream_done_meta``, MAP_SELECTION) and the
       peak unit carry them, and every record names its basis, partner and
       shifts.
     - capture unit testbench (selection with every completion, held banks
       keep theirs across a change, planted faults 12 and 13), correlator
       testbench (``stream_done_meta`` and MAP_SELECTION), peak unit
       testbench with a selection per snapshot. Top-level
       ``cross_select_race``: six BASIS_SELECT writes, four during the
       correlation of a snapshot and two during its peak search, each
       snapshot's maps, MAP_SELECTION and whole report (126 to 128 records)
       equal to the model of the selection it was captured with; a copy
       whose peak unit takes the live register fails it
       (``tests/tb/README.md``, Results)
   * - X4
     - Each basis output depends on nonlinearity samples within about 69
       cycles either side, so a change applied just before a slot pulse
       could put samples of the old selection into a window that carries
       the new generation.
     - minor
     - None new. The capture engine's settings guard flags every sample
       until a pulse more than 255 cycles after the update, and refuses a
       window that starts within it.
     - generator settings-guard testbench: BASIS_SELECT from all IM5 to
       cross on every branch and back, with the next and the previous
       partner, at every change position of each case. The last sample
       that depends on the old selection leaves 45 samples after the
       update flag, 170 to 311 samples before the guard ends (68 in the
       pulse sweep), and the run with a guard of 44 and no wait misses
       both kinds
   * - X5
     - BASIS_SELECT was [3:0] with no partner field, and the arithmetic
       table had no square or cross-term rows, so a write of 0x11 had no
       defined effect.
     - minor
     - The register, the generator port and the settings word are 8 bits
       with [4 + b] as the partner, and Card Interfaces gives the square
       (``sat_s18(rnd(., 14))``) and the cross term
       (``sat_s18(rnd(., 16))``).
     - model arithmetic tests of both rows against hand values and a float
       computation (both saturating corners, all 8 partner choices, the
       wrap, the scale ``2^(2 shift_b + shift_n)``); host port testbench:
       0xFFFF_FFA5 reads 0xA5, a change of bit 7 alone counts in
       TX_GENERATION, and a register file that counts only [3:0] fails.
       Top-level ``cross_mixed``: the basis, partner and both shift fields
       of every record equal to the model, with a partner bit set on an
       IM5 branch, and MAP_SELECTION of every held set

Release 1.2 review
------------------

The release 1.2 plan (clock margin and the pulse-offset guard) was reviewed
against the requirements before it was built, working cases through normal
operation, resets, relocks, settings changes, the floorplan and the resume
budget.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - The token decides about 1.2 us (147 cycles) after the TX pulse at the
       link, so capture accepts -123.8 us < ``delta`` <= +126.2 us, while a
       monitor on the link output with a nearest-pulse rule accepts about
       -125 to +125 us. With the RX pulse 125.5 us late the two pair
       different pulses, and the completion would carry the previous
       slot's offset.
     - serious
     - The RX engine times its own token decision, so each capture's
       offset is that of the pair it uses. The slot marker leaves from the
       token's point, through the same kind of synchronizer, and meets the
       token's pairing rule at the same pipeline depth.
     - ``tb_offset_measurement`` (capture unit, full size): token and
       marker against the applied offset at -120, -60, -1, 0, +1, +60,
       +120, +126.1 and +126.3 us and seven sub-sample phases, every value
       within the bound, every token equal to its slot's marker, +126.3 us
       read one slot lower (``runs/guard/01-offset-guard-tests.md``)
   * - P2
     - After a TX clock outage with ``delta`` = -0.8 us, the first capture
       pairs a TX pulse with an RX pulse that came before TX slot lock. A
       monitor of whole slots in lock has no value for it, and the snapshot
       goes out unmarked even if the retrain moved the offset.
     - serious
     - Every accepted capture carries the offset measured at its own token
       decision, to MAP_PULSE_OFFSET, MAP_META [20] and the report header.
     - top-level ``guard_outage`` (first snapshots after the RX and TX
       relocks carry 126 and 125 cycles) and ``guard_sample_move`` (the
       first snapshots after the moving retrain marked);
       ``tb_offset_measurement`` judges the first snapshot after each
       relock
   * - P3
     - The RGMII balls lie at R0C58 to R0C85 over generator quarter 1, which
       cannot give up the 700 tiles that a host-port region would need. The
       floorplan script stopped only above 85% fill, so it would not catch
       this before the placer's time limit.
     - serious
     - The clk_host paths were fixed in logic (decisions registered one
       cycle ahead), with no host-port region. The floorplan script checks
       every generator quarter against its own flip-flop limit before
       placement.
     - ``tests/flow``: a quarter with 9,000 planted flip-flops refused
       before placement, one flip-flop over the limit refused
       (``runs/pnr-full/21-quarter-limits.md``); host port out of context
       (``runs/host-ooc/15-registered-decisions.md``); the four seeds of
       each release 1.2 image against the 5% bar
       (``runs/pnr-full/22-guard-image.md`` and the release record)
   * - P4
     - The RX link loses alignment after a token but keeps its clock, and
       the bank is discarded at its time-out, which no planned cause
       covered. A wrong-tag completion is dropped, never discarded, so that
       cause could not be provoked.
     - minor
     - Seven causes in a stated priority, the time-out second, each counted
       once, and WRONG_TAG counted apart (Card Specification, section
       Discard causes).
     - top-level ``guard_discards``: every cause provoked and counted once
       under its own counter, the counters summing to DISCARDS, WRONG_TAG
       against the capture's own count; correlator unit
       ``discard_causes``
   * - P5
     - With ``sclk_rx`` stopped for 10 s, the held-value crossing cannot
       send, so the clk_host copy of PULSE_OFFSET would read valid with the
       old offset through the outage.
     - minor
     - The clk_host valid bit clears when either link monitor asserts its
       domain reset and sets only from a marker measured in slot lock after
       the reset.
     - top-level ``guard_outage`` (seven invalid reads in each outage,
       valid again after relock) and ``guard_resets`` (invalid right after
       both link releases)
   * - P6
     - Pulses repeat every slot, so an RX pulse moved by exactly one slot
       arrives at the same times and the offset does not change.
     - minor
     - None possible in the card. The Card Specification says that the
       guard sees the offset modulo one slot, and a move across the
       half-slot edge reads as a jump of a whole slot and is marked.
     - top-level ``guard_edge_move`` (a move across the edge read one slot
       lower and marked); ``tb_offset_measurement`` at +126.1 and +126.3 us
   * - P7
     - A single-bit marker crossing half the die has a route that changes
       with placement, and with mesochronous clocks a change of 1 to 2 ns
       can move the arrival by a cycle between images.
     - minor
     - The marker's launching flip-flop is placed beside its receiver, and
       the routes of the marker and the token request are bounded at 3.0
       ns on every routed seed. The error bound includes the route, and the
       user guide says to take the reference again after an image update.
     - ``flow/sdf_timing.py --route-bound`` in ``flow/pnr.sh``, counted by
       ``flow/seeds_report.py`` against the bar, shown failing in
       ``tests/flow``; the routed figures of every seed in the release 1.2
       record
   * - P8
     - The RX engine's delay estimate is 1.35 to 2.12 samples high.
       Lowering the allowance by 2.12 samples lets an estimate 0.77 sample
       low accept a sum that ends 1,000.025 us after the clock returns.
     - minor
     - The allowance stays, and the register file's limit drops to 5,618.
     - top-level ``guard_resets`` (5,619 refused with status 4, 5,618
       taken); ``make resume`` at 5,618 with the largest lead (RX pulse
       123.26 us ahead) full at 945.1 us; the capture unit's refusal-edge
       test (``runs/resume/03-refusal-edge-unit.md``)
