Card Specification
==================

The card takes the transmit IQ of four TX branches and the receive IQ of four
RX branches from the radio over two LVDS links. It builds an IM3 and an IM5
basis from every TX branch, captures a snapshot of 1,536 basis samples per
stream and 1,024 RX samples per branch on a common slot pulse, correlates
every stream against every RX branch over 512 lags, and reports up to four
detections per map over Ethernet. The image targets the LFE5U-85F, speed grade
8, in the CABGA756 package, on a board that is already built.

This document derives the sizes, rates and margins of each unit and fixes the
targets that verification must show. The formats of words, registers, ports
and files are given once, in the Card Interfaces document, and are not
repeated here. Every figure below is arithmetic on the committed coefficients
and on the stated assumptions unless it names a run. The figures that come
from the coefficients or from simulated traffic are recomputed and compared
with this document by ``python3 doc/spec_figures.py``. Figures marked
*assumed* are external values that the card's own verification cannot show.

Links
-----

Rates
~~~~~

Both links clock a bit on each edge of a 245.76 MHz forwarded clock, so every
pair carries 491.52 Mb/s and one unit interval (UI) is 2.035 ns. The totals
close exactly.

.. list-table::
   :header-rows: 1

   * - Link
     - Pairs
     - Payload
     - Bits per pair per sample
   * - TX
     - 16 data, 1 frame, 1 clock
     - 4 branches x 61.44 Msps x 32 bits = 7,864.32 Mb/s = 16 x 491.52 Mb/s
     - 8
   * - RX
     - 8 data, 1 frame, 1 clock
     - 4 branches x 30.72 Msps x 32 bits = 3,932.16 Mb/s = 8 x 491.52 Mb/s
     - 16

Each pair lands on an IDDRX2F, which gives 4 bits per pair per cycle of the
122.88 MHz link clock from CLKDIVF. A TX word therefore takes two cycles and
an RX word four, and ``sample_valid`` is high on every second TX cycle and on
every fourth RX cycle.

Frame words and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

The frame lane carries an idle or a pulse word for every sample. The words are
chosen so that the receiver can find the word boundary by matching them.

.. list-table::
   :header-rows: 1

   * - Property
     - TX (8 bits)
     - RX (16 bits)
   * - Rotations of the idle word
     - 8, all distinct
     - 16, all distinct
   * - Rotations of the pulse word
     - 8, all distinct, none equal to an idle rotation
     - 16, all distinct, none equal to an idle rotation
   * - Bits between idle and pulse at the right boundary
     - 6
     - 14
   * - Fewest bits between the idle word and any other rotation of either word
     - 2
     - 4

A single bit error at the right boundary therefore turns an idle word into a
bad word, never into a pulse word. A link is aligned after 16 consecutive good
words at one boundary and loses alignment after 4 consecutive bad ones. At a
wrong boundary the chance that 16 consecutive misread words all look good is
zero for a clean idle stream, because no other rotation matches.

Slot lock
~~~~~~~~~

A slot is 0.25 ms: 15,360 TX samples and 7,680 RX samples. After alignment the
first pulse word starts the slot counter without slot lock, and the next pulse
word exactly one slot later sets slot lock. While slot lock is set, a pulse
word anywhere but at the counter's wrap, or a wrap without a pulse word,
clears it. A pulse word that clears slot lock leaves the counter running.
While slot lock is clear, a pulse word at the counter's wrap sets slot lock
again, and a pulse word anywhere else restarts the counter, so lock returns
one slot after the first pulse at a new position. The slot pulse that the
link passes on is always the counter's wrap. A stray pulse word therefore
never moves the generators' grid while lock is set, and a pulse that has
truly moved is followed within two slots.

Lane-to-lane skew
~~~~~~~~~~~~~~~~~

Every data lane takes the word boundary found on the frame lane of its link.
This is correct only when every lane of a link is sampled in the same bit
slot as the frame lane, so each lane's data must stay inside the capture
window of the common edge clock. The board and the radio together must hold
every data and frame pair of a link within 250 ps of its forwarded clock at
the card's balls, which bounds the skew between any two lanes to 500 ps. The
I/O timing budget below shows where this figure comes from.

Basis generators
----------------

Each TX branch is interpolated by two to 122.88 Msps, shifted by the NCO,
normalized, raised to the IM3 and IM5 bases and decimated by four to
30.72 Msps. In cross mode, selected per branch in BASIS_SELECT, the second
stream of a branch carries the cross term ``c = m^2 conj(n)`` with a
neighbouring branch's mixed sample ``n`` in place of IM5. The stage
arithmetic, with each rounding and saturation point, is the table in the
Card Interfaces document, section Basis generator arithmetic. The saturations that a legal input can reach are listed in the
Bit-Exact Model, section Saturation.

Passband
~~~~~~~~

The decimators must pass at least 0.88 of the 30.72 MHz output rate, which is
13.52 MHz either side of the centre. The committed coefficients give the
responses below, computed from the coefficient lists by their cosine sums.

.. list-table::
   :header-rows: 1

   * - Filter
     - Rate in, out
     - Taps, nonzero
     - Passband, ripple
     - Stopband, rejection
   * - Interpolator
     - 61.44, 122.88 Msps
     - 27, 15
     - 0 to 22 MHz, 0.025 dB
     - 39.44 to 61.44 MHz, 54.0 dB
   * - First decimator
     - 122.88, 61.44 Msps
     - 15, 9
     - 0 to 13.5 MHz, inside the chain figure
     - 47.94 to 61.44 MHz, 53.5 dB
   * - Second decimator
     - 61.44, 30.72 Msps
     - 63, 33
     - 0 to 13.5 MHz, inside the chain figure
     - 17.22 to 30.72 MHz, 53.9 dB
   * - Both decimators
     - 122.88, 30.72 Msps
     -
     - 0 to 13.52 MHz, 0.047 dB
     - every alias into 0 to 13.5 MHz, 53.5 dB or more

The chain is 0.1 dB down at 13.96 MHz, 1 dB at 14.51 MHz and 3 dB at
14.97 MHz, so the requirement of 0.88 of the output rate is met with
0.44 MHz to spare at 0.1 dB.

The group delays are 13 samples at 122.88 Msps in the interpolator, 7 at
122.88 Msps in the first decimator and 31 at 61.44 Msps in the second, which
is 41 TX samples, or 20.5 basis samples (667 ns), in all. Because every filter
is symmetric, a basis sample depends on the TX samples that far either side
of its own time, as the section Error flags gives exactly.

Word widths and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator gives ``y = 4x`` in 18 bits, and the mixer output is the
rotated TX sample scaled by ``2^shift`` in 16 bits. The normalization shift of
each branch must put the mixer output near a complex RMS of 11,600 LSB
(-9 dBFS of 32,768), which clips each component at four standard deviations.
For a TX branch of complex RMS ``sigma_x`` the shift is
``round(log2(11,600 / sigma_x))``, so shifts 0 to 7 cover TX levels from
-9 dBFS down to -51 dBFS in 6 dB steps.

For complex Gaussian traffic of mixer RMS ``sigma``, the IM3 basis has an RMS
of ``sqrt(6) sigma^3 / 2^30`` and the IM5 basis ``sqrt(120) sigma^5 / 2^61``
before the decimators. At ``sigma`` = 11,600 these are about 3,560 and 1,000
LSB. The decimators halve them and remove what lies outside the window, so
the bases reach the correlator with well over 10 bits of resolution.

The cross term has the scale of IM3. The square ``s`` is rounded at bit 14
like ``p18`` and the product with ``n`` at bit 16 like ``b3``, so ``c`` is
``m^2 conj(n) / 2^30``. For two independent branches of mixer RMS ``sigma``
its RMS is ``sqrt(2) sigma^3 / 2^30``, about 2,060 LSB at 11,600, and the
decimators need no new scaling. Because each branch is normalized by its own
shift, ``c`` of branch ``b`` with partner ``n`` carries
``2^(2 shift_b + shift_n)`` times the scale of the shift-0 samples, and you
must take that factor out when you compare cross-term strengths.

The words of the cross term follow from the 16-bit mixed samples:

* ``mi^2 - mq^2`` lies within +-2^30, so ``|sr|`` is at most 65,536 and
  ``sr`` never saturates.
* ``2 mi mq`` reaches 2^31 at ``mi = mq = -32,768``, where ``si`` rounds to
  131,072 and saturates to 131,071. Its lowest value is -131,068.
* ``sr + si`` reaches 131,072 at ``mi = -32,768``, ``mq = -32,767``
  (``sr = 4``, ``si = 131,068``), one more than an 18-bit signed operand
  holds. A three-multiplier complex product needs that sum as an operand, so
  ``s conj(n)`` takes four products (``sr ni``, ``si nq``, ``si ni``,
  ``sr nq``).
* ``|sr ni| + |si nq|`` is below ``(65,536 + 131,071) 32,768``, under 2^33,
  so each sum of two products fits 34 bits, and ``cr`` and ``ci`` stay
  below 98,304 in magnitude. Their saturation to 18 bits never acts.

NCO
~~~

One NCO serves the four branches. Its 32-bit phase gives a step of 0.0286 Hz
at 122.88 Msps, and its phase is set to 0 on the sample that carries the slot
pulse, so every snapshot sees the same NCO phase. The table has 1,024 entries
of 18-bit cosine and sine (one EBR). The 10-bit phase truncation puts spurs
near -60 dBc, below the decimators' rejection. The host sets the increment to
``(f / 122.88 MHz mod 1) x 2^32`` for a shift of ``f``.

Aliasing of the bases
~~~~~~~~~~~~~~~~~~~~~

The nonlinearity runs at 122.88 Msps. For TX traffic that occupies
``+-W`` around the TX centre, the order-``n`` product occupies ``+-nW``, and
any part beyond +-61.44 MHz folds. The basis is free of aliases inside the
RX window centred at ``f_rx`` (relative to the TX centre) only when
``nW + 13.5 MHz <= 122.88 MHz - |f_rx|``. With ``W`` = 20 MHz this holds for
IM3 up to ``|f_rx|`` = 49 MHz and for IM5 only up to 9 MHz. The folded part
carries only the tails of a bell-shaped product spectrum, so it lowers the
correlation gain a little rather than moving the peak, and the model folds
exactly as the card does, so the maps still match word for word. The
accuracy run can see this loss only if its planted PIM is formed without
folding.

Multipliers and logic
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage, per branch
     - MULT18X18D
     - Reason
   * - Mixer
     - 4
     - ``y`` is 18 bits, so the three-multiplier form would need a 19-bit
       sum operand
   * - Power ``mi^2 + mq^2``
     - 2
     -
   * - IM3 ``m p18``
     - 2
     - ``p18`` is at most 17 bits unsigned and fits a signed 18-bit operand
   * - Power squared
     - 1
     -
   * - IM5 ``m q18``, or ``sr ni`` and ``si nq`` in cross mode
     - 2
     - ``sr`` and ``si`` are 18 bits and ``ni`` and ``nq`` 16
   * - Cross term ``si ni`` and ``sr nq``
     - 2
     - ``sr + si`` needs 19 bits, so no three-multiplier form
   * - Total
     - 13, so 52 for the four branches
     -

In cross mode the multiplier of the power squared forms ``mi mq`` and the
two IM5 multipliers form ``sr ni`` and ``si nq``, because IM5 is not formed
on that stream. Input multiplexers select their operands, and only two
multipliers a branch are added. The real part of the square is formed from
the two squares of the power, so ``s`` costs no multiplier of its own. The
image then holds 52 generator, 72 correlator and 4 peak unit multipliers, 128
of the device's 156. Adding a multiplier for every product instead would
take five more a branch, 140 in the image.

Every branch sends its mixed sample to both neighbours, and the partner is
chosen where the sample is used. Every neighbour path has the same four
register stages, two between the generators and two in the receiving
generator, so one delay of the own square serves both partners and ``s``
and ``n`` meet at the same sample index. The generators sit in four
quarters of the left half, with branches 1 and 2 and branches 3 and 0 on
the diagonal, and the first three stages cut the longest of these routes
into hops of about a third. A path one stage
longer than the others would pair ``s`` with the partner's previous
122.88 Msps sample, a quarter of an output sample of skew, and that
partner's cross-term maps would no longer match the model.

The filters are shift-and-add with symmetric pre-adders. Only the odd phase
of a halfband needs arithmetic, and its rate sets how many channels can share
one datapath at 122.88 MHz.

.. list-table::
   :header-rows: 1

   * - Filter
     - Distinct taps, CSD adders
     - Odd-phase load per branch
     - Datapaths per branch
     - LUT estimate per branch
   * - Interpolator
     - 7, 21
     - I and Q at 61.44 Msps
     - 1, shared by I and Q
     - 1,000
   * - First decimator
     - 4, 15
     - 4 channels at 61.44 Msps
     - 2, each shared by two channels
     - 1,400
   * - Second decimator
     - 16, 64
     - 4 channels at 30.72 Msps
     - 1, shared by four channels
     - 3,300
   * - Rounding, saturation, control
     -
     -
     -
     - 400

The estimate counts one LUT per adder bit at widths of 17 to 36 bits. It
comes to about 6,100 LUTs per branch and 24,400 for the four, which is above
the 18,000 of the requirement's unit table. That table is an estimate, and the
figure will be replaced by the synthesis result. Without sharing the
datapaths the same filters would need about 66,000 LUTs, so the sharing is
required.

The cross term may add at most a tenth of the generators' logic of release
1.0, in LUT4 (a CCU2C counted as two) and in flip-flops, with the input
multiplexers of the shared multipliers and the neighbour stages included.
Out of context, ``basis_generators`` of release 1.0 synthesizes to 20,520
LUT4 and 28,561 flip-flops, so the bars are 2,052 LUT4 and 2,856
flip-flops. The cross term adds 1,532 LUT4 (7.5 %) and 2,736 flip-flops
(9.6 %), and no distributed RAM or EBR (run 01 in ``runs/cross_term/``).
Of these flip-flops, 72 a branch are a second copy of the mixer's sums,
added for timing at 164 MHz.

Snapshot capture
----------------

Windows
~~~~~~~

With start offset ``S`` and lag offset ``L``, the basis window holds basis
samples ``S`` to ``S + 1,535`` after the TX slot pulse and the RX window holds
RX samples ``S + 512 + L`` to ``S + L + 1,535`` after the matching RX slot
pulse, as the Card Interfaces document, section Snapshot windows, gives
exactly. A window of 1,536 samples lasts 50 us.

Arming and the pulse token
~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture control arms a free bank only while both links are aligned and in
slot lock. It latches ``S``, ``L`` and the generator generation number with a
new tag and sends the arm request to the TX domain. The TX engine waits for
the next slot pulse at the generator output, opens its window there, and
sends the pulse token (bank, tag, ``S``, ``L``) to the RX domain. The token
reaches the RX domain ``lambda`` after the TX link pulse, where ``lambda`` is
the generator latency plus the crossing, about 1.2 us.

The RX engine takes its most recent slot pulse if fewer than 3,840 RX samples
(half a slot, 125 us) have passed since it, and its next pulse otherwise.
With the RX pulse ``delta`` after the TX pulse, this selects the matching
pulse for ``-125 us + lambda < delta <= 125 us + lambda``. The radio must hold
``|delta|`` within 120 us (*assumed*), which leaves at least 3.8 us between
the pulse offset and the point where the rule would choose a different slot.

When the RX engine takes its most recent pulse, its window must not have
opened yet, so ``S + 512 + L > 30.72 (lambda - delta)`` with times in us. The
default ``S`` of 64 covers an RX pulse up to 17.5 us ahead of the TX pulse. A
token that arrives after its window has opened is refused, and the RX engine
returns an error completion at once.

Error flags
~~~~~~~~~~~

Each engine keeps a sticky error flag that any bad frame word, loss of
alignment, loss of slot lock or domain reset sets, and the flag returns with
the completion.

The TX flag must cover every TX word that a window sample depends on. Count
TX words and basis samples from the pulse, so that TX word ``2n`` falls at the
time of basis sample ``n``. With the group delays of the section Passband,
basis sample ``n`` depends on TX words ``2n - 41`` to ``2n + 41``, so TX word
``k`` reaches the basis samples from ``ceil((k - 41) / 2)`` to
``floor((k + 41) / 2)``. A window from ``S`` to ``S + 1,535`` depends on TX
words ``2S - 41`` to ``2S + 3,111``, which are words 87 to 3,239 after the
pulse word at the default ``S`` of 64.

The generators give basis sample ``n`` 139 ``sclk_tx`` cycles after the link
gives TX word ``2n``. TX word ``2n + 41`` comes 82 cycles after word ``2n``, so
every basis sample leaves the generators 57 cycles after the newest TX word
that it depends on. The TX engine therefore delays every bad frame word, and
every cycle without alignment or slot lock, by 57 cycles
(``LINK_EVENT_DELAY``). A delayed event then reaches the engine with the first
basis sample that its TX word reaches, or two cycles ahead of it when ``k`` is
even. The window's first sample needs 41 clean basis samples
(``FILTER_SPAN``) ahead of it, so any delayed event from the one that comes
with sample ``S - 41`` up to the window's last sample sets the flag, which
covers exactly the words above. A delayed loss of alignment or slot lock sets
it from the window's pulse on as well, because words lost while the link
realigns would shift the count of samples from the pulse. A clear of the
engine fills the delay lines with lost link status, so no event from before
it is missed.

A settings update counts as a bad event, and every basis sample after it
counts as one too, up to and including the first slot pulse that reaches
the engine 256 or more ``sclk_tx`` cycles after the update flag does. These
events are taken at the generator output without the link delay. The
NCO keeps the phase of the old increment until a pulse anchors it, and a
pulse takes about 120 cycles from the NCO to the engine, so only a pulse
that late is sure to have anchored the NCO after the update. The clean
count restarts at that pulse. The generator unit test ``tb_settings_guard``
measures what is left. The old shift and increment stop mattering 18 to 20
samples before the anchoring pulse, and the old phase reaches the 17th
sample after it, 24 samples inside the guard. A window on an earlier pulse,
or with a start offset below 42 on the anchoring pulse, is discarded, and a
later slot is taken.

The RX flag runs from token acceptance to the window's last sample. An RX
sample depends on its own word alone, and the RX engine takes the samples and
the link flags through the same two registers, so its flag needs no delay.

Tags, generations and time-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank becomes full only when both completions carry its tag, the TX
completion carries the generation that was latched at arming, and both flags
are clear. Otherwise the bank is discarded, counted and re-armed with a new
tag, and the new tag supersedes the old capture in both engines. A completion
whose tag matches no armed bank is dropped. Capture control judges the bank
full in the cycle of the last completion and writes its metadata, marks it
full and counts it one clk_corr cycle later, from registers alone; the bank
stays armed meanwhile, so neither an arm nor the correlator can take it, and
the next arm may start in that cycle with the other bank.

The longest legal capture runs from arming to the end of the RX window: one
slot to the TX pulse, ``delta`` up to 120 us, and ``S + L + 1,536`` samples
of at most 316.6 us, about 690 us in all. Capture control therefore times out
an armed bank three slots after arming (67,500 clk_corr cycles, 750 us),
discards it and re-arms it. The time-out exceeds the longest legal capture by
60 us.

The TX completion also returns the selection, 20 bits that hold
BASIS_SELECT at [19:12] and the NORM_SHIFT of branch ``b`` at [3b+2:3b], as
the generators use them in ``sclk_tx``. The TX engine latches it at the first
sample of the window, and capture control keeps it with the bank, so the
correlator hands it to the peak unit with every stream of the snapshot and
shows it in MAP_SELECTION. It is the selection that formed every sample of an
accepted window, for two reasons. The generator settings change in
``sclk_tx`` only while the TX engine is idle, because the settings crossing
applies an update only while ``dst_idle`` is high, so they cannot change
between the first and the last sample of a window. An update made before the
window is a bad event for every sample up to the first pulse that anchored
after it (section Error flags), so a window that still holds samples formed
with the old settings is discarded. A detection therefore takes its basis,
partner and shifts from its own snapshot, never from registers that you may
have written since.

Tags are 4 bits and their counters are cleared only at power-on. A stale
completion can only come from a crossing that was in flight, because a domain
reset clears its own pending handshake. Each arm waits at least for a slot
pulse, so a tag value returns no sooner than 8 slots (2 ms) later, far longer
than any crossing.

Discard causes
~~~~~~~~~~~~~~

Capture control counts every discarded bank in DISCARDS and under exactly
one cause, so that the seven cause counters sum to DISCARDS. When several
causes meet in one cycle, the first of this list counts.

.. list-table::
   :header-rows: 1

   * - Cause
     - Counter
     - How it arises
   * - Domain reset or abort
     - DISCARD_LINK
     - a link leaves alignment or slot lock, or its domain resets, while the
       bank is armed. The link status reaches clk_corr through a
       synchronizer, and the bank is discarded at once
   * - Time-out
     - DISCARD_TIMEOUT
     - no completion pair within three slots of arming, for example when a
       token or a completion is lost in a crossing while both links keep
       their status
   * - TX window error
     - DISCARD_TX_WINDOW
     - the TX completion carries its error flag (section Error flags)
   * - RX window error
     - DISCARD_RX_WINDOW
     - the RX completion reports lost lock or a bad word from the token to the
       last sample, or a link that was not in lock at the token
   * - Late token
     - DISCARD_LATE_TOKEN
     - the token reached the RX domain after its window had opened
   * - Resume-limit refusal
     - DISCARD_REFUSED
     - the RX engine refused the token for the resume limit. STATUS [11]
       stays set until the next full bank
   * - Generation mismatch
     - DISCARD_GENERATION
     - the TX completion carries another generation than the bank was armed
       with, because a generator setting changed after arming

A TX completion with its error flag counts as a TX window error even if its
generation differs too. A completion whose bank and tag match no armed bank
is dropped without a discard and counts in WRONG_TAG, which is not part of
the sum.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Organization
     - EBR
   * - Basis, per TX branch
     - IM3 and IM5, 2 banks of 1,536 x 32 bits each, 6,144 x 32 bits
     - 12
   * - RX, per RX branch
     - 2 banks of 1,024 x 32 bits, 2,048 x 32 bits
     - 4
   * - Total
     - 4 x 12 + 4 x 4
     - 64

Each generator writes only its own buffers. The dual-clock EBR carries the
samples across, and only the bank hand-over crosses in logic.

Correlator
----------

The 24 lanes form four chains of six, one per RX branch. In a pass all four
chains work on the same basis stream and the same block of six lags over all
1,024 samples. An accumulator loads on the first product of a pass and is
copied to a drain register at its end, so draining overlaps the next pass.
Each accumulator needs 43 bits, because one product component reaches
``2 x 2^30`` and 1,024 of them reach ``2^41``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Passes per snapshot
     - 8 streams x 86 lag blocks = 688
   * - Cycles per pass
     - 1,024 products + 5 chain fill = 1,029
   * - Cycles per snapshot
     - 707,952, which is 7.866 ms at 90 MHz
   * - Snapshot rate limit
     - 127.1 per second
   * - Budget at 120 per second
     - 750,000 cycles, so 42,048 cycles (5.6 %) remain for the bank swap and
       control
   * - Largest pass length that keeps 120 per second
     - 1,090 cycles, 66 more than the products
   * - Products computed
     - 16,908,288, of which lags 512 to 515 of the last block are discarded
   * - Multipliers
     - 24 lanes x 3 MULT18X18D = 72

Capture of the next snapshot runs while the correlator works, and takes at
most 690 us against the 7.9 ms of a snapshot, so the correlator never waits
for a bank in steady state.

Map store
---------

The map store has two banks of 16,384 words of 36 bits, ``{I18, Q18}`` at
address ``map x 512 + lag`` (32 EBR per bank). The drained sums are scaled by
``rnd(v, map_shift)`` and saturated to 18 bits, and every saturated word is
counted. You should choose the map shift so that the map noise floor sits
near 8 LSB RMS, which leaves 84 dB above it before a peak saturates.

The correlator writes one bank per snapshot and swaps banks at its end. While
map hold is set, the readable bank stays fixed and the correlator keeps
writing the other one. Without map hold, a read of many words can span a swap
and return words of two snapshots. You should read MAP_STATUS before and
after such a read, or set map hold.

Each bank has one read port, which the peak unit and host reads share. The
peak unit wins when both request in the same cycle. The peak unit must leave
one read cycle of every 16 free, at a fixed phase, so a host word waits at
most 16 cycles. A 128-word request is then answered within the bound that
Card Interfaces derives in its section Map read timing (23 us through the
host port). The peak unit reads only maps whose passes are complete, so no
read meets a write of the same word.

Peak unit
---------

For each map the peak unit forms ``|C|^2`` over the 512 lags, estimates the
noise floor as the mean power of the lags that lie more than 8 lags from
every candidate maximum, and keeps up to four local maxima above the floor
times the host threshold. The exact integer arithmetic is defined in the
Bit-Exact Model document, section Peak unit and distance, and the card must
match it word for word.

Sidelobe mask
~~~~~~~~~~~~~

A flat spectrum through the decimators gives a correlation peak whose
sidelobes are listed below (power relative to the peak), computed from the
committed coefficients. A local maximum within 8 lags of a stronger one is
kept only if it stands above the mask, which is the sidelobe envelope plus a
3 dB margin.

.. list-table::
   :header-rows: 1

   * - Distance from the stronger peak, lags
     - Flat-spectrum sidelobe
     - Mask
   * - 1 to 2
     - -13.3 dB at 1.47
     - -10.3 dB
   * - 2 to 3
     - -18.0 dB at 2.53
     - -15.0 dB
   * - 3 to 4
     - -21.2 dB at 3.58
     - -18.2 dB
   * - 4 to 5
     - -23.7 dB at 4.61
     - -20.7 dB
   * - 5 to 6
     - -25.8 dB at 5.64
     - -22.8 dB
   * - 6 to 8
     - -27.7 dB at 6.67, -29.4 dB at 7.70
     - -24.7 dB

Bell-shaped PIM spectra give lower sidelobes, so the mask is conservative for
them. A spectrum made of two separated lumps (two carriers far apart) gives
higher near sidelobes and can still produce a ghost inside 8 lags.

Fractional delay
~~~~~~~~~~~~~~~~

The peak is this narrow (the first null lies near 1.05 lags), so a parabola
through three integer lags is biased by up to 0.27 sample. Around each kept
maximum the unit therefore interpolates the complex map by eight with a short
fixed FIR, fits a parabola through the three largest interpolated powers, and
divides with a sequential divider. The residual bias of this estimator
without noise must stay below 0.01 sample at every fractional delay, so that
noise, not the estimator, sets the accuracy.

The 16-tap interpolator alone leaves up to 0.0117 sample of bias, because the
map spectrum of wideband traffic stays almost flat up to the Nyquist
frequency, where a short fractional-delay filter cannot follow it. Longer
filters do not remove it. The bias is a fixed function of the fraction, so
the unit removes it with a table. The raw vertex offset ``v`` (1/256 sample,
relative to the peak lag) is replaced by

``v + T[(v mod 256) >> 2]``

where ``v mod 256`` is the low eight bits of ``v`` in two's complement and
``T`` holds the 64 entries below (1/256 sample). The table is the mean error
of the raw offset at each group of four codes, over 1,024 noise-free delays
per sample of a peak with the map spectrum of white traffic through both
decimators, and ``model/design_peak_fir.py`` writes it with the filter.

.. list-table::
   :header-rows: 1

   * - Codes
     - ``T``
   * - 0 to 15
     - 0, -1, -1, -2, -2, -2, -2, -1, -1, -1, 0, 0, 0, 0, 0, 0
   * - 16 to 31
     - 0, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0
   * - 32 to 47
     - 0, 0, 0, 0, 0, -1, -1, -1, -1, 0, 0, 0, -1, -1, -1, 0
   * - 48 to 63
     - 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 1, 1, 0

The correction holds for spectra close to that of white traffic, which the
accuracy condition below requires. A narrow spectrum (a single 18 MHz carrier,
for example) gives a flatter peak, and the interpolator's bias for it is
larger than the table removes.

Distance
--------

The reported delay is ``L + k + f`` samples, where ``k`` is the peak lag and
``f`` the fraction. The distance is

``d = (L + k + f - D / 256) x c / (2 x 30.72 MHz)``

with ``D`` the INTERNAL_DELAY register in 1/256 sample and
``c / (2 x 30.72 MHz)`` = 4.8794345 m per sample. The constant must be carried
with a relative error below ``1e-6``, which is 2 cm at the largest delay of
4,606 samples (22.5 km). Rounding it to 4.8795 m would give 3 cm at lag 511
alone.

Calibration of the internal delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``D`` is the delay of everything that is not the path to the PIM source: the
radio's TX path from its link to the antenna port, its RX path back, and the
offset between its TX and RX slot pulses. The card's own pipeline adds
nothing, because the basis sample that carries the pulse is aligned with the
TX sample that carried it. You calibrate ``D`` once per radio type:

1. Connect a PIM source of known order at the end of a cable of known
   electrical length ``l`` at an antenna port, and set INTERNAL_DELAY to 0.
2. Read the reported delay ``t`` of that source, averaged over at least 100
   snapshots.
3. Write ``D = round(256 (t - 2 l / (v T)))``, with ``v`` the propagation
   speed in the cable and ``T`` = 32.552 ns.

The calibration stays valid only while the TX-to-RX offset repeats, which the
next section shows.

Repeatability of the TX-to-RX offset
------------------------------------

The offset between the basis window and the RX window is fixed in samples by
design, and nothing in the card depends on when a clock started:

* The gearing start-up stops ECLKSYNCB, resets CLKDIVF and every IDDRX2F,
  releases them and then releases the stop, so every lane and the divider
  start on the same edge clock edge and every lane keeps the frame lane's bit
  slot.
* The word boundary comes from the frame lane, and the slot pulse from the
  slot counter.
* The NCO phase and both decimation grids are anchored to the slot pulse that
  travels with its sample, never to a reset.
* The half-slot rule picks the same RX pulse every time while ``|delta|``
  stays within 120 us.

The offset therefore repeats exactly across power cycles, link retrains and
domain resets, provided the radio keeps its own TX-to-RX pulse offset. The
retrain testbench run must show a change of zero samples.

Pulse-offset guard
------------------

Every delay and distance that the card reports rests on the offset between
the TX and RX slot pulses, which the radio must repeat exactly. The card
measures that offset at every pulse token and every slot, shows it to the
host, and marks each snapshot whose offset has moved from a reference that
you set.

Measurement
~~~~~~~~~~~

The pulse offset ``delta`` is the time of the RX link's slot pulse word at the
output of the RX link receiver less the time of the TX link's slot pulse word
at the output of the TX link receiver, in ``sclk_rx`` cycles (8.14 ns, a
quarter of an RX sample), two's complement in 16 bits. A positive value means
that the RX pulse comes later. Pulse words that start together at the pins
read +2, because an RX word ends two ``sclk_rx`` cycles after a TX word that
starts with it. The unit matches the existing resume arithmetic,
in which ``delta`` is given in us: 1 us is 122.88 cycles.

The RX capture engine measures it when it decides which RX pulse a pulse
token pairs with (section Arming and the pulse token). It counts
``sclk_rx`` cycles from its most recent RX pulse. When it takes that pulse,
``delta = D_token - c``, where ``c`` is the count at the decision. When it
waits for the next pulse, it counts the cycles ``w`` from the decision to
that pulse and ``delta = D_token + w``. ``D_token`` is the fixed latency from
the TX pulse word at the TX link output, through the generators, the TX
capture engine and the token crossing, to the decision, less the latency
from the RX pulse word at the RX link output to the RX engine's pulse flag.
Its value and its derivation from the RTL are in the table of section Error
bound. Because the offset is taken at the decision itself, it belongs to the
pair of pulses that the capture uses, up to and across the half-slot edge,
and the first capture after a relock has its own offset like any other.

The RX completion returns the offset, and capture control keeps it with the
bank as it keeps the selection. The correlator shows it in
MAP_PULSE_OFFSET for the readable map set, and the report datagram header of
the same snapshot carries it (Card Interfaces, sections Register map and
Report datagram).

The offset of a capture exists only when a bank is armed. For the slots in
between, the TX capture engine sends a slot marker for every TX slot pulse
that it sees with the TX link in slot lock, from the point at which it would
send a token and through the same kind of synchronizer. The RX engine applies
the token's pairing rule to the marker at the same depth of its pipeline, so
a marker and a token of the same slot give the same offset, or offsets one
cycle apart when their two routes put them on either side of an
``sclk_rx`` edge. With both links
in slot lock, every marker gives PULSE_OFFSET, readable at any time with its
valid bit.

The pairing rule takes the most recent RX pulse if fewer than 3,840 RX
samples have passed since it, so the offsets that can be measured run from
about ``D_token - 15,360`` to ``D_token + 15,360`` cycles. A pulse offset in
us maps onto this range modulo one slot (30,720 cycles). An RX pulse that
moves across the half-slot edge, about 126.2 us after the TX pulse, therefore
reads as a jump of one whole slot.

Error bound
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
     - Cause
   * - Token and marker synchronizer
     - 0 to 1
     - a toggle sampled by two ``sclk_rx`` flip-flops resolves on one of two
       edges when it changes near the first
   * - Phase of ``sclk_rx`` against ``sclk_tx``
     - 0 to 1
     - the two link clocks run at one frequency with a phase that the radio
       sets, and the synchronizer takes the first ``sclk_rx`` edge after the
       toggle
   * - Route of the toggle
     - below 0.37
     - the route from the launching ``sclk_tx`` flip-flop to the first stage
       is below 3.0 ns, checked on the routed image of every seed (section
       Clock crossings). The marker's launching flip-flop is placed in the
       RX capture region beside its receiver

Each link's sample grid adds no term. Every sample and every slot pulse
word of a link leaves its receiver on an edge of that link's own ``sclk``,
at a fixed number of cycles after it reached the pins, because the gearing
start-up fixes the word boundary. The generators keep the TX pulse on a fixed
phase of their decimation grid, because the grid is anchored to the pulse.
What a different pin phase of the two links changes is only the phase
between the two clocks, which the second term covers.

``D_token`` is chosen so that the measured offset lies within
``-1.5 < delta - d <= 1`` of the true offset ``d`` in cycles. With the pins
and clocks unchanged, repeated measurements therefore take at most two
adjacent values, and a move of one RX sample (4 cycles) changes the measured
offset by at least 3 cycles.

.. list-table::
   :header-rows: 1

   * - Stage, counted from the TX link's pulse word at the ``tx_link`` output
     - Cycle
   * - Generator output ``out_pulse`` (measured in simulation, fixed because
       the decimators anchor their grid to the pulse)
     - 139
   * - TX capture engine input register ``pulse_in``, then ``token_pending``
     - 140, 141
   * - Token request level ``req_level``, and the marker's launching
       register in the same cycle
     - 142
   * - First ``sclk_rx`` synchronizer stage, the one uncertain stage
     - 143
   * - Second stage, ``dst_valid``, ``arrival_valid``
     - 144, 145, 146
   * - Decision ``token_valid``
     - 147
   * - Less the RX path: ``rx_link`` pulse word, ``near_pulse``,
       ``pulse_now``
     - 0, 1, 2
   * - ``D_token`` (``TOKEN_DELAY`` in ``capture_rx``)
     - 147 - 2 = 145

The route of the toggle changes with placement, so a reference taken on one
image can differ by one cycle on another. Take the reference again after an
image update.

Guard
~~~~~

PULSE_REFERENCE holds a reference offset and an enable bit, and
PULSE_TOLERANCE a tolerance in cycles. Both are clk_host registers and reach
``sclk_rx`` through the held-settings crossing. An offset ``delta`` is
outside the tolerance when the guard is enabled and
``|delta - reference| > tolerance``.

* A snapshot whose capture offset is outside the tolerance is marked: flag
  [2] of its report header and MAP_META [20] are set. It is still captured,
  correlated and reported, because only the host can decide what a moved
  offset means.
* A slot marker whose offset is outside the tolerance counts once in
  PULSE_EXCURSIONS and sets STATUS [10] until the next marker that is inside
  it, or until either link leaves slot lock. The level is held in
  ``sclk_rx`` and cleared in every cycle in which the RX slot lock, or the TX
  slot lock through a two-flop synchronizer, is low, so STATUS [10] reads
  clear from a few cycles after the loss until a marker outside the
  tolerance sets it again.

A tolerance of 2 cycles never marks an unmoved offset, by the bound above,
and always marks a move of one RX sample. The reference stays through link
resets and outages, and a clk_host reset disables the guard.

What the guard cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~

Slot pulses repeat every slot, so the guard sees the offset modulo one slot.
If the radio slips its RX data by exactly one slot against its own pulses, or
both pulses move together, the offset does not change and nothing is
marked. A move of the RX pulse across the half-slot edge reads as a jump of
30,720 cycles and is marked.

Validity through resets and outages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The valid bit of PULSE_OFFSET (bit 31) and STATUS [12] clear as soon as
either link monitor asserts its domain reset, and set again only from a
marker measured with both links in slot lock after that reset has ended. A
value is therefore never shown through an outage, however long, and the
first value after a relock is that relock's own. A measurement in flight at
the reset cannot set the bit again. A capture's offset travels with its bank
and is discarded with it.

Accuracy
--------

For a known waveform in white noise, the Cramer-Rao bound on the delay is

``sigma = Fs / (2 pi B_rms sqrt(2 R))`` samples,

where ``Fs`` is 30.72 MHz, ``R`` the post-integration PIM-to-noise ratio and
``B_rms`` the RMS bandwidth of the spectrum that the basis and the RX PIM
share, taken about its centroid. A flat spectrum of width ``B`` has
``B_rms = B / sqrt(12)``, which gives the flat-spectrum form of the bound.
The bound uses the RMS bandwidth because intermodulation spectra are
bell-shaped, not flat.

For 95 % of unbiased Gaussian estimates within 0.1 sample, ``sigma`` must be
at most 0.1 / 1.96 = 0.0510 sample. At ``R`` = 100 (20 dB) this needs
``B_rms >= 6.78 MHz``.

.. list-table::
   :header-rows: 1

   * - Shared spectrum
     - B_rms
     - sigma at 20 dB
     - Within 0.1 sample
     - A 300-scene run below 95 %
   * - White noise through the decimators
     - 8.62 MHz
     - 0.040
     - 98.7 %
     - below 0.01 %
   * - Flat, 27 MHz
     - 7.79 MHz
     - 0.044
     - 97.6 %
     - 0.3 %
   * - Flat, 23.5 MHz
     - 6.78 MHz
     - 0.051
     - 95.0 %
     - 43 %
   * - Flat, 18 MHz channel
     - 5.20 MHz
     - 0.066
     - 86.7 %
     - certain

The IM spectrum depends on the traffic. Products of Gaussian traffic,
computed at 122.88 Msps over eight draws of 65,536 samples and passed through
the decimators, give the following, for a window centred on the product and
for one offset from it.

.. list-table::
   :header-rows: 1

   * - TX traffic
     - Product
     - B_rms, centred
     - B_rms, window 10 MHz off centre
   * - One 18 MHz carrier
     - IM3
     - 5.93 MHz
     - 4.98 MHz
   * - One 18 MHz carrier
     - IM5
     - 6.71 MHz
     - 5.89 MHz
   * - Two 18 MHz carriers 20 MHz apart
     - IM3
     - 8.79 MHz
     - 7.28 MHz
   * - Two 18 MHz carriers 20 MHz apart
     - IM5
     - 8.62 MHz
     - 7.78 MHz

The accuracy condition is therefore a condition on the scene, not only on the
card: the decimated basis, limited by the radio's RX response, must have
``B_rms`` of at least 6.8 MHz. For a narrower spectrum the same 95 % needs
``R >= 100 (6.78 MHz / B_rms)^2``, for example 21.2 dB at 5.93 MHz. The
accuracy run prints ``B_rms`` for every scene and counts the requirement only
over scenes that meet the condition, and it reports the others separately.

RX bandwidth that the radio must deliver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accuracy run plants every PIM source with its basis stream's own spectrum
up to 0.49 of the RX rate (+-15.05 MHz), and the peak unit's fraction
correction is made for the response of the decimator chain. The radio's RX
response must therefore pass the PIM flat within 0.5 dB, with group delay
varying by less than 1 ns, to the edge of that band. A response that cuts the
band inside the chain's passband (+-13.52 MHz) biases the fractional delay,
which the ``B_rms`` bound above leaves out, and lowers the share of delays
within 0.1 sample below 95 %. A radio limited to an 18 MHz channel cannot meet
the accuracy requirement at 20 dB with any estimator. A constant group delay
of the radio adds to the internal delay and is calibrated out.

Resume after a link clock returns
---------------------------------

The host port stays up while a link clock is absent. The link monitor holds
only that link's domain reset, capture control discards any bank that the
link was filling, and the correlator never takes a bank with a set flag.
Resume is measured from the first edge of the returning clock to the moment
the first bank captured afterwards becomes full. A clock that stops again
before it is qualified has not returned, so the time runs from the first
edge of its last return.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - Qualify the clock
     - 10 us
   * - Gearing start-up, domain reset release, settings reload
     - 1 us
   * - Word alignment and filter fill
     - 4 us
   * - First pulse, which starts the slot counter
     - 250 us
   * - Second pulse, which sets slot lock
     - 250 us
   * - Arm request to the TX pulse that opens the capture
     - 250 us
   * - Generator latency
     - 1 us
   * - RX pulse offset ``delta``, if the RX pulse is later
     - ``max(delta, 0)``
   * - Windows, up to sample ``S + L + 1,535`` after the RX pulse and
       sample ``S + 1,535`` after the TX pulse
     - 50 us + ``(S + L) / 30.72 MHz``
   * - Completion crossing and bank hand-over
     - 1 us
   * - Total
     - 817 us + ``max(delta, 0)`` + ``(S + L) / 30.72 MHz``

At 30.72 Msps the 1,536 samples of a window take 50 us, and every other
step up to the windows is set by the links and the slot. Resume therefore
stays within 1 ms when

``S + L + 30.72 max(delta, 0) <= 5,621`` samples, with ``delta`` in us.

The card holds every capture to this limit. The register file refuses a
write of START_OFFSET or LAG_OFFSET that would take ``S + L`` above 5,618
and answers it with status 4 (Card Interfaces, section Register map). For an
RX pulse later than the TX pulse the RX engine checks each pulse token
itself. It counts the RX samples from the pulse that it takes to the token's
decision, which is negative while it waits for that pulse, and subtracts the
count from an allowance of 38 samples (``TOKEN_LATENCY`` in
``capture_rx``) for the token's path from the TX link to the decision. This
gives the delay of the RX pulse after the TX pulse, and the engine refuses
the token when ``S + L`` plus that delay passes 5,621. The allowance exceeds
the path by 1.35 to 2.12 samples (``runs/resume/02-late-rx-pulse.md``), so
the engine refuses a sum that close to 5,621 even with the RX pulse slightly
ahead of the TX pulse. The register file's limit is therefore 3 samples
lower, 5,618, so that no sum that it accepts is refused while the RX pulse is
at or ahead of the TX pulse.

The allowance is kept rather than lowered by its excess. The delay estimate
ranges over 0.77 sample (1.35 to 2.12 samples high), so an allowance lowered
by 2.12 samples would leave an estimate up to 0.77 sample low. At
``delta`` = +126.2 us it would then accept a sum 0.77 sample above 1,744, and
the resume would take 817 + 126.2 + 56.8 + 0.025 = 1,000.025 us. With the
allowance kept, every sum that the engine accepts ends within 1 ms, and a
refusal counts under its own cause in DISCARD_REFUSED and sets STATUS [11].

A refused token gets an error completion, as a late token does. Capture
control discards the bank, counts it in DISCARDS and arms it again with a new
tag, and the next token is refused the same way. While the sum and the pulse
offset stay as they are this repeats in every slot, so DISCARDS rises by
4,000 a second, DISCARD_REFUSED with it, and SNAPSHOTS does not move. To recover, you write a smaller
START_OFFSET or LAG_OFFSET, or the radio brings its pulse offset back. The
write reaches capture control within 1 us. A bank armed before it still
carries the old sum, reaches its TX pulse within 250 us and is refused. The
bank is armed again with the new sum and takes the next TX pulse one slot
later, and its windows end at most 233 us after that pulse, so with 1 us for
the hand-over the first bank is full within 735 us of the write. When the
pulse offset moves instead, the next token is accepted and the bank is full
within 485 us.

Every sum and pulse offset that the card accepts keeps the total within
1 ms. With the RX pulse ahead of the TX pulse the total is at most
817 us + 5,621 / 30.72 MHz = 1,000 us, and with the register file's 5,618 it
is at most 999.9 us. The half-slot rule (section Arming and
the pulse token) accepts an RX pulse up to 125 us + ``lambda`` = 126.2 us
after the TX pulse. The card then accepts ``S + L`` up to
5,621 - 30.72 x 126.2 = 1,744 samples (56.8 us), so the windows end 106.8 us
after the RX pulse and the total is 817 + 126.2 + 56.8 = 1,000 us. Each step
of the table is rounded up, and the runs measured 11.1 to 12.0 us from a
returning edge to alignment against its 15 us. If the correlator still holds
both banks when the links are back, the new bank waits for a bank to be
released, and that wait is not part of the resume.

.. list-table::
   :header-rows: 1

   * - Case (``make resume``)
     - ``delta``
     - ``S + L``
     - Bank full
   * - TX, RX or both clocks stopped for 100 us or 10 ms in mid-capture
     - -0.8 us
     - 5,618
     - 742.8 to 743.7 us
   * - Both clocks, the RX clock returning 125.5 us after the TX clock
     - 125.5 us
     - 1,755
     - 993.4 us
   * - Both clocks, the RX clock returning 126.7 us after the TX clock
     - -123.3 us
     - 5,618
     - 945.1 us
   * - RX clock running 9 us in qualification, stopped 20 us more
     - -0.8 us
     - 5,618
     - 743.7 us
   * - TX clock stopped with both banks in use, 100 us and 10 ms
     - -0.7 us
     - 5,618
     - 384.5 us after the bank release, 742.8 us
   * - RX clock, sum of 1,766 written in the outage, three tokens refused
     - 125.5 us
     - 1,766, then 1,755
     - 729.7 us after the write of 1,755

These figures come from the full-size resume run with the pulse-offset guard
in the image and the register file's limit of 5,618
(``runs/guard/01-offset-guard-tests.md``), on seed 1, and every map set of
that run equals the model. The same cases at 5,621, before the
guard, gave 742.9 to 945.1 us. The largest, 993.4 us, is a case that the
table bounds with 999.6 us. The RX link locks 125.6 us after the TX link,
when the TX pulse of that slot has passed, so the arm waits a whole slot
for the next one.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``eclk_tx``, ``eclk_rx``
     - 245.76 MHz
     - forwarded clock pin through ECLKSYNCB
     - IDDRX2F only
   * - ``sclk_tx``
     - 122.88 MHz
     - CLKDIVF of ``eclk_tx``
     - TX link, generators, basis buffer write
   * - ``sclk_rx``
     - 122.88 MHz
     - CLKDIVF of ``eclk_rx``
     - RX link, RX buffer write
   * - ``clk_corr``
     - 90 MHz
     - PLL on ``clk25``: divide 5, feedback 18, output divide 5, VCO 450 MHz
     - capture control, correlator, map store, peak unit
   * - ``clk_host``
     - 125 MHz
     - second PLL on ``clk25``: feedback 5, output divide 5, VCO 625 MHz
     - MAC, UDP, registers, link monitors
   * - ``clk_txc``
     - 125 MHz, 90 degrees after ``clk_host``
     - secondary output of the host PLL, 1.25 VCO cycles of phase
     - RGMII TXC only
   * - ``clk_phy_rx``
     - 125 MHz
     - ``rgmii_rxc`` pin
     - MAC receive front end
   * - ``clk25``
     - 25 MHz
     - oscillator
     - PLL reference, power-on reset

No common VCO in the 400 to 800 MHz range gives both 90 and 125 MHz, so two
PLLs are used. No PLL sits in a link clock path, because its lock time would
add to the resume.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Every reset is asserted asynchronously and released synchronously to its own
clock. The output of each of the four domain reset synchronizers
(``clk_host``, ``clk_corr``, ``sclk_tx``, ``sclk_rx``) drives a DCCA and
reaches its flip-flops on a global net, because up to 4,000 flip-flops per
domain take it at LSR, and the release is timed like data. The card then uses
11 of the 16 global nets. nextpnr gives a global net no delay, for the reset
as for the clock, so the release is timed as if both arrived together. Both
run through the same kind of global tree, but the skew between them is not
checked.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Source
     - What it does
     - What the other domains see
   * - ``clk25``
     - power-on counter
     - resets both PLLs and so every domain
     - everything restarts
   * - ``clk_host``
     - power-on, host PLL lock
     - clears the MAC, UDP, register bus and monitors, returns settings to
       their defaults, resets both sides of the PHY receive FIFO and of the
       detection FIFO, restarts both link monitors and holds the PHY in reset
       for 10 ms
     - both link domains reset, then load the default settings. clk_corr
       loads the default settings with run clear, the clk_corr bridge drops
       its pending request, and queued detections are lost
   * - ``clk_corr``
     - correlator PLL lock, host soft reset
     - clears capture control, the correlator and the peak unit, frees both
       snapshot banks and both map banks, aborts both capture engines, resets
       both sides of the detection FIFO
     - host accesses to 0x1000 and above answer status 3, the host port
       drops the report of the cut snapshot (Card Interfaces, section Report
       datagram), link domains drop their capture and keep running
   * - ``sclk_tx``
     - TX clock monitor, host soft reset
     - clears TX alignment, the generators and basis capture, then reloads the
       held settings and generation
     - capture control discards the bank being filled and re-arms it, and
       the new tag supersedes any RX capture still running
   * - ``sclk_rx``
     - RX clock monitor, host soft reset
     - clears RX alignment and RX capture, then reloads the held settings
     - capture control discards the bank being filled
   * - ``clk_phy_rx``
     - RXC monitor
     - resets both sides of the PHY receive FIFO, read side held empty and
       released first
     - no frame is delivered twice

The abort of the capture engines on a clk_corr reset is not a reset of the
link domains, which keep running. ``rst_corr`` reaches each link clock
through a ``sync_bits`` synchronizer (``u_abort_tx``, ``u_abort_rx``), whose
output clears the engine's state, flags and guard counts, its completion age
and its ends of the arm, token, marker and completion handshakes
synchronously, from 2 to 3 link clock
cycles after ``rst_corr`` rises until 2 to 3 cycles after it falls. The
registers that read these and are not cleared with them (the destination of
the generator settings, the slot marker level, the held data and request
levels of the handshakes, the buffer write stages and the guard's status and
counts in ``sclk_rx``) therefore see the abort on a clock edge, on paths that
the timing analysis covers, since nextpnr does not time a path through an
asynchronous clear. A completion sent in the cycles before the abort
arrives is dropped, because capture control is then in reset or arms no bank
until 16 cycles after its release. The link domain reset sets the
synchronizer asynchronously, so each engine is also cleared while its own
domain is in reset, and it clears the handshake ends directly.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

* A handshake receiver in reset neither acknowledges nor delivers. On
  release it takes the synchronized sender level as its own, so a reset on
  one side never looks like a new request.
* A transfer pending when its receiver is reset is dropped and reported
  done to the sender, so the protocol above must time it out. Capture control
  times the capture out, and the host bridge answers status 3 for an access
  during which the clk_corr reset was seen.
* The clk_corr bridge answers status 3 without sending a request while the
  synchronized clk_corr reset is asserted.
* A link domain in reset drives ``sample_valid``, ``aligned`` and
  ``slot_lock`` low, and the capture engine in reset accepts no arm or token.
* The PHY receive FIFO is reset on both sides together, with the read side
  released first and held empty.
* Each side of the detection FIFO is reset by its own domain alone. While
  either domain is in reset, both sides are held empty on clock edges: the
  write side by a two-stage copy of the clk_host reset, and the read side by
  a two-stage copy of that hold. The gray pointers cross through three
  stages, so a pointer reset on one side reaches the other only after the
  hold, and the read side is released after the write side. No register of
  one domain is cleared asynchronously by the other's reset, so the report
  sender and the peak unit's push register see the FIFO's flags change only
  on clock edges.
* An ``sclk_tx`` reset leaves no slot pulse in the generators. The
  interpolator's pulse flags, which load only on valid samples, are reset.
  The other pulse and valid stages load on every clock and are flushed
  while the reset is held, which takes 7 ``sclk_tx`` cycles. The link
  monitor holds the domain reset for 16 ``clk_host`` cycles after the edge
  clock starts again and the synchronizer adds 3, so ``sclk_tx`` runs at
  least 18 cycles in reset. The first decimator keeps its odd samples,
  pulse flag included, in distributed RAM without reset, so a pulse read
  from it counts only after the buffer has been written through once since
  the reset. No pulse from before a reset, and no power-on value of a
  flip-flop or RAM without reset, reaches basis capture or the slot marker,
  and the generator outputs ``out_valid`` and ``out_pulse`` are known from
  the first clock after the release on.

The first access after each reset ends must be served correctly. The
top-level testbench must reset each domain alone in mid-traffic and make an
access in the first cycle after release.

Divided clocks at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sclk_tx`` and ``sclk_rx`` are divided from the edge clocks. Every module
whose ports are timed to a link clock takes that ``sclk`` as its own input
(``tx_link`` and ``rx_link`` drive it out, the generators and the capture
engines take it in), and no port of a module is timed to an edge clock. The
host port takes ``clk_txc`` as an input beside ``clk_host``.

Clock crossings
---------------

The closure check (``flow/sdf_timing.py``, which ``flow/pnr.sh`` runs after
routing) reads the SDF of the routed design and bounds the latest arrival of
every path between two clocks by the shorter of the two periods, which is at
or below every bound in the table below. ``T_dst`` and ``T_src`` are the
destination and source periods: 11.11 ns for clk_corr, 8.14 ns for
``sclk_tx`` and ``sclk_rx``, and 8.0 ns for clk_host and ``clk_phy_rx``. The
samples that cross through a dual-clock EBR have no such path, because the
EBR has no arc from its write port to its read port, so the completion
handshake is their only rule.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Method
     - Routed-delay bound
   * - ``sclk_tx``, ``sclk_rx``
     - clk_corr
     - samples
     - dual-clock EBR, read only after the bank is full
     - none, the completion handshake follows the last write by at least two
       clk_corr cycles
   * - clk_corr
     - ``sclk_tx``
     - arm (bank, tag, offsets)
     - ``capture_handshake``, held data
     - each data bit below ``T_dst`` (8.1 ns), request below ``T_dst``
   * - ``sclk_tx``
     - ``sclk_rx``
     - pulse token
     - ``capture_handshake``, held data, half-slot rule
     - each data bit below ``T_dst`` (8.1 ns), request level to its first
       stage below 3.0 ns
   * - ``sclk_tx``
     - ``sclk_rx``
     - slot marker
     - ``capture_marker``, toggle level from a launching register placed
       beside its ``sync_bits`` receiver in the RX capture region
     - launching register to first stage below 3.0 ns
   * - ``sclk_tx``, ``sclk_rx``
     - clk_corr
     - completion (TX: bank, tag, generation, selection and flag, 34 bits. RX:
       bank, tag, cause, pulse mark and pulse offset, 24 bits)
     - ``capture_handshake``, held data
     - each data bit below ``T_dst`` (11.1 ns)
   * - ``sclk_rx``
     - clk_host
     - pulse offset of the last slot marker
     - ``capture_handshake``, held data, valid bit kept in clk_host
     - each data bit below ``T_dst`` (8.0 ns)
   * - clk_host
     - clk_corr and back
     - register access, map read
     - ``cbus_bridge``, request and acknowledge each way, held bus
     - each data bit below ``T_dst`` (11.1 ns, then 8.0 ns)
   * - clk_host
     - ``sclk_tx``, ``sclk_rx``, clk_corr
     - generator settings, pulse-offset guard settings, and capture,
       correlator and peak settings
     - ``settings_sync``
     - each held bit below ``T_dst`` (8.1 ns)
   * - clk_corr
     - clk_host
     - detection records
     - ``async_fifo``
     - each gray pointer bit below ``min(T_src, T_dst)`` (8.0 ns)
   * - ``clk_phy_rx``
     - clk_host
     - received frames
     - ``async_fifo``
     - each gray pointer bit below 8.0 ns
   * - ``sclk_tx``, ``sclk_rx``, clk_corr
     - clk_host
     - counters, PULSE_EXCURSIONS among them
     - ``gray_count_sync``
     - each gray bit below ``min(T_src, T_dst)`` (8.0 ns)
   * - ``sclk_tx``, ``sclk_rx``, clk_corr
     - clk_host
     - status levels (the pulse excursion and the resume refusal among
       them), ``sclk_toggle``
     - ``sync_bits``
     - none, single bits
   * - ``sclk_tx``
     - ``sclk_rx``
     - TX slot lock, which clears the pulse excursion level
     - ``sync_bits``
     - none, single bit
   * - clk_host
     - ECLKSYNCB, CLKDIVF, IDDRX2F
     - ``eclk_stop``, ``gear_reset``
     - sequence steps at least 2 clk_host cycles apart
     - below 8.0 ns, one clk_host period
   * - clk_host
     - ``sclk_tx``, ``sclk_rx``
     - domain reset
     - ``reset_sync``
     - none, asynchronous assertion
   * - clk_corr
     - ``sclk_tx``, ``sclk_rx``
     - capture engine abort on a clk_corr reset
     - ``sync_bits``, synchronous clear of the engines
     - none, single bits
   * - clk_host
     - clk_corr
     - clk_host reset, which holds the detection FIFO's write side
     - ``sync_bits``, synchronous clear of the write side
     - none, single bit
   * - clk_corr
     - clk_host
     - hold of the detection FIFO's write side, which holds its read side
     - ``sync_bits``, synchronous clear of the read side
     - none, single bit
   * - ``clk25``
     - every domain
     - PLL lock, power-on
     - ``reset_sync``
     - none, asynchronous assertion

``clk_txc`` clocks only the ODDRX1F of TXC, whose inputs are constant, so no
data crosses between ``clk_host`` and ``clk_txc``. The IDDRX2F gearing from
the edge clock to ``sclk`` is inside the hard block.

Settings crossing
~~~~~~~~~~~~~~~~~

``settings_sync`` carries the generator settings and their generation into
``sclk_tx``, and the capture, correlator and peak settings into clk_corr. The
source registers its live settings (``live``) in every cycle. In the next
cycle it registers a second copy (``candidate``) and whether ``live`` differs
from the held copy (``differs``), so ``differs`` always describes
``candidate``. While no transfer is pending it registers the decision to
copy (``load``) from ``differs``, a 3-bit compare of the reload number and
the handshake levels, and in the next cycle copies ``candidate`` of the
decision's cycle, kept a cycle longer in ``decided``, into the held register
and toggles its request level. Every path from the host registers therefore
ends in ``live``, and the enables of the held copy and of the request level
come from the one flip-flop ``load``, never from a compare of the whole
settings word, which at 125 MHz left too little margin in clk_host, nor from
the decision's logic, which crossed between the compare and the held copy
on one seed of release 1.2. A write reaches the held copy four source cycles
after it is made.

After a copy the acknowledge takes at least two source cycles to return
through its synchronizer, so ``differs`` has compared the new held copy
before the next copy can be made, and no copy is sent twice. A write made
while a transfer is pending waits in ``live`` and ``candidate`` and is sent
once that transfer is acknowledged. Of several writes close together the
last is always sent, and earlier ones may be skipped. The held copy and its
number never change while a transfer is pending, which is from the toggle of
the request level until the destination acknowledges it. The destination
sees the level through a two-flop synchronizer, by which time the held copy
has been stable for at least two destination cycles. Once loaded, the
destination applies a new copy only while ``dst_idle`` is high, and pulses
``dst_updated`` when it does. One signal (``dst_take``) enables the whole
copy, ``dst_loaded``, ``dst_updated`` and the acknowledge, so ``dst_idle``
must be formed from registers of the destination clock that no other
domain's reset clears asynchronously. In ``sclk_tx`` it is the TX capture
engine's ``capture_idle``, whose registers the clk_corr abort clears on a
clock edge.

After each release of its reset the destination must load the settings that
the source holds at that moment, never a copy made earlier. It counts its
releases in a 3-bit gray-coded reload number, which the source sees through
a synchronizer, and every copy carries the number that the source had seen
when it made the copy. On the third cycle after a release the destination
steps its number and acknowledges, without applying it, any copy still
pending. One cycle after a later request is seen, it compares the copy's
number with its own. A copy with the same number is applied at once, busy or
not, and raises ``dst_loaded``. A copy with another number is acknowledged
and dropped, and the source then answers the new number. A copy made before
the latest release therefore never loads, however many resets came first.
It could only match after eight releases while that one copy was in flight,
and each release takes at least three destination cycles plus its reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Content
   * - ``held``, ``held_number``
     - source
     - none
     - settings copy and the reload number that it answers
   * - ``live``, ``candidate``, ``differs``
     - source
     - none
     - live settings one and two cycles old, and whether ``candidate``
       differs from ``held``
   * - ``decided``
     - source
     - none
     - ``candidate`` a cycle later, the value that ``load`` copies
   * - ``load``
     - source
     - source reset
     - the registered decision to copy, enable of ``held`` and
       ``req_level``
   * - ``req_level``
     - source
     - none
     - toggles with every new copy
   * - ``reload_number``
     - destination
     - none
     - gray count of the destination's releases
   * - ``ack_level``
     - destination
     - none
     - follows the request level when a copy is applied or dropped
   * - ``number_match``
     - destination
     - destination reset
     - copy's number equals ``reload_number``, loaded while a request is
       pending, so that no register of the destination is enabled from the
       source clock

The levels, the number and the held copy keep their power-on values through
both resets, so a reset of one side never looks like a transfer to the other.
The load follows a release within 14 destination and 5 source cycles, which
covers a copy with the old number that was already crossing when the number
stepped; one of the source cycles is the registered decision. That is 196 ns
for clk_corr and 154 ns for ``sclk_tx``, within the 1 us that resume allows
for the reset release and the reload.

Structure check
~~~~~~~~~~~~~~~

``flow/crossing_check.py`` reads the synthesized netlist
(``build/synth/pim_top.json`` after ``make synth``) and shows that every path
between two clocks ends in one of the structures of the crossing table. It
traces the clock of every flip-flop, EBR port, distributed RAM and gearing
block through the DCCA to its PLL, divider or pin, and follows every
register-to-register path through LUTs, carry chains, multipliers and
distributed RAM reads. A path
whose launch and capture clocks differ is accepted only as one of these:

.. list-table::
   :header-rows: 1

   * - Structure
     - How it is recognized
   * - Synchronizer first stage
     - a flip-flop of ``sync_bits`` or ``reset_sync``, or one marked
       ``async_reg``, fed straight from one register of the other clock (a
       DCCA may lie between), whose output drives only the next marked
       flip-flop of its own clock
   * - ``reset_sync``
     - the asynchronous reset input of a ``reset_sync`` flip-flop
   * - Held data of ``settings_sync``, ``capture_handshake``, ``cbus_bridge``
     - a register of the same crossing instance takes the other side's held
       register on its data input, and its clock enable comes from logic of
       its own clock that a synchronizer's last stage drives
   * - ``async_fifo`` storage read
     - the distributed RAM of an ``async_fifo`` instance, read at an address
       of the reading clock
   * - Dual-clock EBR
     - no path, listed for each DP16KD whose two ports have different clocks
   * - Gearing hard block
     - ``STOP`` of ECLKSYNCB, ``RST`` and ``ALIGNWD`` of CLKDIVF and IDDRX2F

Instances are told apart by the source file that Yosys records on each cell
and by the hierarchical names of their nets, so the check does not depend on
register names outside the crossing library. It prints every crossing grouped
by source clock, destination clock and structure, with the number of inputs
that each group has. It fails on any other crossing, on a cell type that it
does not know, and when the netlist is missing or cannot be read. It cannot
tell whether a multi-bit synchronizer carries a gray code or a quasi-static
value, or whether the logic that reads an ``async_fifo`` word checks
``rd_empty`` first. Signals from pins and the PLL lock outputs have no
launching clock, so they are not crossings here.

Run it with ``python3 flow/crossing_check.py``, or on the crossing library
alone, synthesized between two clocks in a few seconds, with
``sh tests/unit/lib/crossings.sh``, which the library testbench script also
runs.

Resets of another domain
~~~~~~~~~~~~~~~~~~~~~~~~

A ``reset_sync`` whose input comes from the reset synchronizer of another
clock brings that domain's reset into its own clock. Its assertion falls at
no fixed point of its own clock's cycle. A flip-flop that it clears can change
within the setup window of its neighbours, so any register of the same
clock that the reset does not clear, but that takes its enable, clear or
data from such a flip-flop, can take its new value on some bits and not on
others.

``flow/reset_crossing_check.py`` finds these registers on the synthesized
netlist. It reuses the clock and hierarchy tracing of the structure check
and works in three steps:

1. Every flip-flop whose asynchronous clear comes, through logic or a DCCA,
   from a ``reset_sync`` of another clock is cleared by that reset. So is
   every flip-flop of the same clock whose asynchronous clear comes from one
   already found.
2. For every register of the same clock that the reset does not clear, the
   check follows the clock enable, a synchronous clear and the data inputs
   back through logic. A path from a flip-flop of step 1 is a hit. The write
   ports of distributed RAM and EBR count as registers that no reset clears.
3. A synchronizer first stage fed straight from such a flip-flop is not a
   hit, since that is how the reset is meant to be seen.

.. list-table::
   :header-rows: 1

   * - Input of the register
     - Reported as
   * - clock enable, RAM write enable
     - enable
   * - LSR in synchronous mode, RAM reset
     - clear
   * - data, RAM address and data
     - data

The check prints every such reset with the registers that it clears, and
every hit with its register, input, source flip-flop, reset and the named
nets of one path between them. A register that synthesis renamed is named
by its source line, with its cell. A hit that is safe by design is listed in
``SAFE`` in the script with its reason and printed as safe. The card needs
no such entry, because it brings no reset of one domain into another: the
capture engines take the clk_corr abort and the detection FIFO takes the
other side's reset through two-stage synchronizers, on clock edges (section
Ports during reset). A listed hit that the netlist does not have is printed
and waives nothing.
The check fails on any other hit, on a cell type that it does not know, and
when the netlist is missing or cannot be read.

A domain's own reset is not judged, because its whole domain restarts with
it. The check does not show that every register that such a reset leaves
is loaded again before use. Run the check with
``python3 flow/reset_crossing_check.py``, or with ``make crossings`` after
the structure check.

Hold
----

nextpnr reports setup only for this device, so the same check finds hold
inside every clock from the SDF. It takes the minimum of every delay and the
maximum of every hold time. The SDF gives a global clock net no delay, and
the timing database has no clock tree delays, so every hold slack must
exceed an allowance for clock skew. The allowance is 300 ps (*assumed*, the
skew of a primary clock within the device). The ECP5 and ECP5-5G Family
Data Sheet gives the primary clock skew of each speed grade in its section
External Switching Characteristics, but that table was not available to
the project, so the figure stays assumed until it is checked against the
data sheet for speed grade 8. The check also computes the
setup figure of every clock from the same graph and fails when it differs
from nextpnr's own by more than 2 %, which shows that the graph is complete.

The worst hold paths are short direct paths between flip-flops. On the
seeds of release 1.2 the worst slack of most link, host and correlator
clocks after the allowance was 59 to 61 ps, and it comes from a
flip-flop that drives the M input of another flip-flop in the same tile or
slice with no LUT between them: the stages of a synchronizer or shift
register, the capture of a held settings word (``candidate`` into
``held``), the deframer's word into its sample register and the peak unit's
pending record into its work register. Next come carry-chain counters whose
output feeds their own input through one cell (169 ps on clk25) and the
write ports of distributed RAM. The path of a register into an EBR address
input gave 17 ps on some seeds of release 1.1 and 1.2. A write-address
register of the host receive descriptors placed in the slice of its
distributed RAM gave -42 ps on one seed of the release 1.2 run and on one
earlier image, 258 ps without the allowance, the tightest kind that has
been seen; the descriptors are flip-flops since, and on the four seeds of
``runs/pnr-full/26-registered-decisions.md`` the worst hold slack of every
clock but clk25 was 59 ps. ``flow/pnr.sh``
lists the ten worst hold paths of every clock with their cells and structure
in the SDF check's report of each seed.

I/O timing budgets
------------------

LVDS links
~~~~~~~~~~

The forwarded clock is centred in the data eye, so at the balls every data
edge lies half a UI (1,017 ps) from the nearest sampling clock edge. The
clock enters on the PCLK pin of its bank and drives ECLKSYNCB directly, which
is the configuration that the device data sheet times as
``GDDRX2_RX.ECLK.Centered``.

.. list-table::
   :header-rows: 1

   * - Item, each side of the sampling edge
     - ps
   * - Half UI at 491.52 Mb/s
     - 1,017
   * - Device setup or hold at the balls, ``GDDRX2_RX.ECLK.Centered``
       (*assumed* 320 ps each, the figure quoted for 400 MHz)
     - -320
   * - Radio clock-to-data skew at its connector (*assumed*)
     - -200
   * - Board length mismatch, clock pair to data pair, 7 mm (*assumed*)
     - -50
   * - Forwarded clock duty-cycle error, 2.5 % of 4.07 ns (*assumed*)
     - -100
   * - Clock and data jitter, half of 100 ps peak to peak (*assumed*)
     - -50
   * - Crosstalk and intersymbol interference (*assumed*)
     - -50
   * - Margin
     - 247

The radio skew and the board mismatch together make the 250 ps per lane that
the lane-to-lane rule above requires. nextpnr does not time the balls of a
DDR input, so this budget stands on the data sheet figure and the fixed
dedicated path. The pin checker shows that each clock is on a PCLK pin of its
own bank and each lane on a true site of the same bank.

RGMII
~~~~~

The card transmits data with ODDRX1F on ``clk_host`` and TXC with ODDRX1F on
``clk_txc``, 90 degrees (2 ns) later, so each data edge lies 2 ns from the
nearest TXC edge at the card's balls. On receive the PHY delays RXC
internally by 2 ns (*assumed*, the PHY's RGMII internal-delay mode, set over
MDIO if it is not the PHY's default), and each input passes a DELAYG in
``SCLK_CENTERED`` mode into IDDRX1F on ``clk_phy_rx``.

.. list-table::
   :header-rows: 1

   * - Transmit, each side
     - ns
   * - Nominal setup and hold at the card's balls
     - 2.00
   * - PLL phase error of the 90-degree output (*assumed*)
     - -0.10
   * - Skew between the two global clocks at the ODDRX1F (*assumed*)
     - -0.10
   * - Output skew between TXC and data pins (*assumed*)
     - -0.20
   * - Board mismatch, 7 mm (*assumed*)
     - -0.05
   * - Jitter (*assumed*)
     - -0.05
   * - Available at the PHY
     - 1.50
   * - PHY setup and hold requirement (*assumed* 1.0 ns each)
     - -1.00
   * - Margin
     - 0.50

.. list-table::
   :header-rows: 1

   * - Receive, each side
     - ns
   * - PHY output setup and hold with internal delay (*assumed* 1.2 ns each)
     - 1.20
   * - Board mismatch, 7 mm (*assumed*)
     - -0.05
   * - Device setup or hold at the balls, ``GDDRX1_RX.SCLK.Centered``
       (*assumed* 0.52 ns each)
     - -0.52
   * - Margin
     - 0.63

The PHY's data sheet governs its own figures and must be checked against the
rows marked *assumed*.

Pins and banks
--------------

The pinout is frozen, and ``flow/pim_card.lpf`` is its only source. Each ball
was checked against the Trellis database of the LFE5U-85F for the CABGA756
package. The Pin Plan gives every ball of every port with its complement,
bank, site, standard, termination, drive and pull, written from the LPF and
the database by ``flow/pin_plan.py``, whose ``--check`` fails when the two
disagree.

.. list-table::
   :header-rows: 1

   * - Interface
     - Bank, side
     - Standard
     - Balls
     - Clock pin
   * - TX link, 18 pairs
     - 6, left
     - LVDS, 100-ohm on-chip termination
     - true sites A and C of rows 47 to 71
     - ``tx_clk_p`` on R7, PCLKT6_0
   * - RX link, 10 pairs
     - 3, right
     - LVDS, 100-ohm on-chip termination
     - true sites A and C of rows 47 to 59
     - ``rx_clk_p`` on R26, PCLKT3_0
   * - RGMII receive
     - 0, top
     - LVCMOS25
     - A17, C17, B16, A16, D16, C16
     - ``rgmii_rxc`` on A17, PCLKT0_1
   * - RGMII transmit, MDC, MDIO, PHY reset
     - 1, top
     - LVCMOS25, 8 mA, fast slew on RGMII, slow on management
     - A19, B19, C19, D19, E19, F19, A20, C20, D20
     -
   * - Oscillator
     - 0, top
     - LVCMOS25
     - B3
     - ULC_GPLL1T_IN

Only the true pin of each LVDS pair is a port, and the complement of each is
bonded and unused. MDIO has a pull-up, because the bus floats between frames,
and ``phy_reset_n`` a pull-down, so the PHY stays in reset until the image
drives it. Trellis sets a drive strength only on 3.3 V banks, so the 2.5 V
outputs keep the bank default, which is assumed to equal the 8 mA written in
the LPF.

``flow/check_pins.py`` checks the LPF against the database and the ports of
``pim_top``: every ball exists, lies in its interface's bank and on the right
kind of site, is used once and matches the frozen pinout, every LVDS port
sits on a true site with a bonded, unused complement and has the 100-ohm
termination, every clock sits on its PCLK or PLL input pin and has its
frequency, and every port has a LOCATE and an IO_TYPE. It fails when the
database cannot be read. Run it with ``python3 flow/check_pins.py``, and its
self-tests with ``python3 -m pytest tests/pins``, which also place and route a
stub with the LPF to show that nextpnr accepts every constraint.

Floorplan
---------

The placer follows the floorplan in ``flow/floorplan.py``, which nextpnr runs
before placement. The die is cut into two halves. The TX link and the four
generators sit in the left half next to the TX pins, and the correlator, the
peak unit, the RX capture engine and the RX link sit in the right half next
to the RX pins. The TX settings crossing and the TX capture engine share a
box where the halves meet. The buffers, the capture control, the host port
and the peak unit's record FIFO are placed freely, because the buffer writes
are pipelined across the die and the host port and the FIFO's read side sit
between the halves.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Cells held there
   * - left
     - 2 to 76
     - 2 to 93
     - logic of the TX link and generators
   * - right
     - 65 to 124
     - 2 to 93
     - logic of the correlator, peak unit (less its FIFO) and RX link,
       and all 72 correlator multipliers
   * - generator 0, 1, 2, 3
     - 2 to 39, 40 to 76, 2 to 39, 40 to 76
     - 2 to 48, 2 to 48, 49 to 93, 49 to 93
     - logic of that generator, within the left half, and its 13
       multipliers in columns 2 to 33, 34 to 57, 2 to 33 and 34 to 64
   * - correlator chain 0, 1, 2, 3
     - 65 to 80, 81 to 94, 95 to 107, 108 to 124
     - 2 to 93
     - logic of that chain, within the right half
   * - multipliers of a lane pair
     - the strip of its chain
     - 10, 34 or 58
     - the 6 multipliers of lanes 0 and 1, 2 and 3, or 4 and 5 of a chain
   * - TX control
     - 60 to 74
     - 39 to 59
     - TX settings crossing and TX capture engine
   * - RX capture
     - 98 to 121
     - 42 to 65
     - RX capture engine, within the right half
   * - peak DSP
     - 58 to 63
     - 34
     - the 4 peak unit multipliers, one DSP block of their own

Each generator keeps its own quarter of the left half, because its
delay-line segments and their pointer copies otherwise spread over the whole
half. The left half overlaps the first twelve columns of correlator chain 0,
so that the quarters hold no more than 61.5% of their flip-flops. Each correlator chain keeps a strip of the right half that holds six
multiplier sites in each of the DSP rows 10, 34 and 58, and each pair of its
lanes gets the six sites of one row, so that a lane's three multipliers
share a row and its logic can sit beside them. Lanes 0 and 1 of chains 0 and
2 use row 10 and those of chains 1 and 3 use row 58, so the drain link from
one chain to the next stays within one row. When the multipliers shared the
whole half, a lane's three multipliers could sit in three DSP rows, 24 to 48
rows apart, and their nets crossed the host port and the peak unit. The NCO and the TX link share the left half with the
generators. The right half holds exactly the 72 multiplier sites that the
correlator needs. The peak unit's multipliers get a DSP block of their own,
because two multipliers on different clocks in one DSP block are timed by
nextpnr on the block's first clock.

A cell keeps the region of the cluster that nextpnr packs it into, because
the strict legalizer never places a cluster whose cells are held to two
regions that share no tile, and the run then stops at the placement time
limit of ``flow/pnr.sh``. The script joins the cells of a carry chain, of a
distributed RAM (left free, with the flip-flops that its read LUTs drive)
and of a LUT and the flip-flop on its DI pin. A moved pair goes where the
neighbour vote moved it (run 17 in ``runs/pnr-full/``). Before it constrains any cell, the
script counts the sites of every region and stops the run when a region
would be filled above 85% of its logic cells or above 100% of its
multipliers.

You can estimate the routing demand of a placed design with
``flow/congestion.py``, which spreads every net's half-perimeter over its
bounding box and reports the hottest tiles and windows, the fill and demand
of every region and the units whose nets cross them.

The packer drives the constant-zero net, about 17,700 pins of which 16,000
are in the generators, from one LUT, and the placer puts that LUT in the
slice of the flip-flop that takes the constant on DI, the first stage of a
reset synchronizer. Router1 routes the constant's arcs last, so a driver far
from the generators left a tail of thousands of rip-ups (run 23 in
``runs/pnr-full/``). The floorplan holds that LUT and its flip-flop in a
box of columns 40 to 47 and rows 45 to 52, where the four generator quarters
meet, and the box counts against no quarter. The synchronizer stage that
moves with it is then 1.7 to 2.3 ns of route from its next stage. Splitting
the net into one driver per region with cells created by the pre-place
script stopped strict legalization, so the net keeps its one driver.

Generator quarter limits
~~~~~~~~~~~~~~~~~~~~~~~~

A generator quarter stalls strict legalization well below 85%, so the script
also holds every quarter to its own flip-flop limit and stops the run before
placement when a quarter is above it, naming the quarter, its fill and its
limit. The limits come from the placements in ``runs/pnr-full/`` and the
release records:

* Strict legalization stopped on every seed with the quarters at 63 to 69%
  of their flip-flops (the first release 1.0 attempt), and on both seeds of
  run 18 with generator 0 at 63.8% and the others at 56.5 to 61.1%.
* It passed on every seed with the quarters at 56 to 62.1% (release 1.0) and
  at the fills below (run 19 and release 1.1, eight placements).

The legalizer does not name the cluster that it gives up on, so any quarter
at 63.0% or more may be the one that stalls, and nothing between 62.1% and
63.0% has been placed. Each limit is therefore the fill at which that quarter
legalized on every seed of release 1.1, rounded up to a tenth of a percent.

.. list-table::
   :header-rows: 1

   * - Quarter
     - Flip-flops, release 1.1
     - Sites
     - Fill
     - Limit
   * - generator 0
     - 7,846
     - 13,072
     - 60.02%
     - 60.1%
   * - generator 1
     - 7,710
     - 12,728
     - 60.58%
     - 60.6%
   * - generator 2
     - 7,710
     - 12,768
     - 60.39%
     - 60.4%
   * - generator 3
     - 7,646
     - 12,432
     - 61.50%
     - 61.6%

A limit is raised only by a run in which the quarter at its new fill
legalizes on four seeds. Quarter 1 lies under the RGMII balls (columns 58 to
85 of row 0) and has five flip-flop sites to spare below its limit, so a
host-port region at the top centre can take no tile from it. With rows 2 to 11 given up, for
example, the quarter would hold 76.6%, which the general 85% rule accepts and
the quarter limit refuses.

You can check the fill of a netlist without placing it:

.. code-block:: sh

   python3 flow/floorplan.py build/synth/pim_top.json

It packs the netlist in nextpnr, prints the fill of every region and ends
with ``floorplan: pass`` or ``floorplan: FAIL``.

Targets
-------

These targets are fixed and are never eased. Each names the test, or the run
record, that shows it. ``flow/doc_paths.py`` checks in CI that every path
named here exists.

.. list-table::
   :header-rows: 1

   * - Target
     - Shown by
   * - Every accumulated map matches the bit-exact model word for word
     - top-level testbench in CI at the reduced size, and
       ``runs/fullsim/01-full-size-snapshot.md`` at the full size
       (``make fullsim``)
   * - 120 snapshots a second or more, each over 512 lags of 32 pairs
     - ``runs/fullsim/01-full-size-snapshot.md``, a full-length Verilator
       run
   * - 95 % of delay estimates within 0.1 sample at 20 dB post-integration
       PIM-to-noise over at least 300 scenes with ``B_rms`` of 6.8 MHz or more,
       every miss and every scene's ``B_rms`` printed
     - ``runs/accuracy/accuracy.md`` (``make accuracy``)
   * - Estimator bias below 0.01 sample without noise
     - model test ``tests/model/test_fraction_bias.py``
   * - A single source at 30 to 40 dB gives exactly one detection
     - model test ``tests/model/test_peak.py`` and the sidelobe scenes of
       ``runs/accuracy/accuracy.md``
   * - Distance constant within ``1e-6``, lag offset and internal delay
       included
     - model test ``tests/model/test_distance_constant.py``, and the
       top-level scenario ``calibrated``
   * - Resume within 1 ms of a link clock's first returning edge, with no
       partial snapshot accumulated and the host port up
     - ``runs/resume/01-full-size-resume.md`` and
       ``runs/resume/02-late-rx-pulse.md`` (``make resume``), and the
       top-level scenario ``clock_loss``
   * - TX-to-RX offset unchanged across power cycles, retrains and domain
       resets
     - top-level scenarios ``retrain``, ``reset_alone`` and ``power_up``,
       and the randomized retrains of the link unit testbench
       (``tests/unit/link/run.sh``)
   * - Each domain reset alone in mid-traffic, and an access in the first
       cycle after it, behaves as the Resets of one domain table gives
     - top-level scenario ``reset_alone``
   * - No unknown control output after reset
     - ``runs/four_state/01-power-on-elaborated.md``,
       ``runs/four_state/02-with-traffic.md`` and
       ``runs/four_state/04-slot-pulse-reset.md``, Icarus (``make
       four-state``), and the generator benches ``tb_power_on`` and
       ``tb_reset_in_flight`` (``tests/unit/gen/run.sh``)
   * - Every clock met, hold included, on the committed seed and on at least
       one of three others, all four reported
     - ``runs/release/01-release-1.0.md``, with ``flow/sdf_timing.py`` for
       hold
   * - Every crossing listed, synchronized and within its routed-delay bound
     - ``flow/crossing_check.py`` in CI, and ``flow/sdf_timing.py`` in
       ``runs/release/01-release-1.0.md``
   * - Every port has its ball and I/O standard, and the pinout is unchanged
     - ``tests/pins``
   * - Line coverage of the RTL by the testbench of 90 % or more
     - ``runs/coverage/01-line-coverage.md`` (``make coverage``)
   * - The smoke test passes on the synthesized netlist
     - ``runs/netlist_smoke/01-short-build-netlist.md`` and
       ``runs/netlist_smoke/02-full-size-netlist.md``
   * - The bitstream packs
     - CI, and ``make pack-bit`` in ``runs/release/01-release-1.0.md``
   * - The cross-term basis adds at most 10 % to the generators' logic and
       closes at the same clocks
     - ``runs/cross_term/01-generator-logic.md`` and the release record

