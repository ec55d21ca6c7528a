Bit-Exact Model
===============

The Python model in ``model/pim`` computes every word that the card computes,
with the roundings and saturations of ``doc/interface.rst``, and writes the
test cases under ``tests/cases`` that the testbenches compare against. It
needs Python 3.11 and numpy. Integer data is held in int64 arrays or Python
ints, and every sum that could grow past its register is checked.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``fixed.py``
     - ``rnd``, ``sat_s``, ``sat_u``, two's complement fields
   * - ``generator.py``
     - the four branch generators with the cross term, NCO table, periodic
       basis of one slot
   * - ``correlator.py``
     - snapshot windows, 43-bit accumulators, map words
   * - ``peak.py``, ``peak_coefficients.py``
     - peak unit and its interpolator table
   * - ``scene.py``, ``families.py``
     - traffic, PIM sources, noise, and the scenes of the accuracy run
   * - ``link.py``, ``hexfiles.py``
     - link words and the line formats of the model files
   * - ``pipeline.py``
     - one snapshot from a scene to detections

You write every case with ``python3 model/write_vectors.py`` (``--only
generator``, ``--only short`` or ``--only full`` for a part). The case files
are generated and committed together with this writer, and ``pytest
tests/model`` checks that they still match the model.
``model/design_peak_fir.py`` writes ``model/pim/peak_coefficients.py``.

Generator vectors
-----------------

``python3 model/write_vectors.py --only generator`` writes one folder per case
under ``tests/cases/generator``. Each case drives the four branch generators
directly, without the link.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Layout
   * - ``gen_in.hex``
     - one 61.44 Msps input sample
     - 33 hex digits: pulse flag, then branches 0 to 3, ``iq16_t`` each
   * - ``gen_out.hex``
     - one 30.72 Msps output sample
     - 65 hex digits: pulse flag, then streams 0 to 7, ``iq16_t`` each
   * - ``settings.json``
     - the settings
     - ``nco_increment``, ``norm_shift`` (four values), ``basis_select``
       (BASIS_SELECT, 0 to 255), and for information the seed, line counts,
       pulse positions, the saturation count of every stage and, in a
       cross-term case, ``corners`` (the mixed samples of the selected
       branches and their partners at ``mi = -32,768`` with ``mq = -32,767``
       or ``-32,768``)
   * - ``nco_table.hex``
     - one NCO table entry, address 0 to 1,023
     - 10 hex digits: cosine then sine, five digits each holding 18 bits in
       two's complement

The cases named ``cross_*`` set BASIS_SELECT and are seeded apart from the
others. Together they take every partner of every branch, the wrap between
branches 3 and 0 in both directions and both corners of the square.

.. list-table::
   :header-rows: 1

   * - Case
     - BASIS_SELECT
     - Cross terms (branch, partner)
     - Input, shifts
   * - ``cross_next_0f``
     - 0x0F
     - (0, 1), (1, 2), (2, 3), (3, 0)
     - traffic, 1 2 1 3
   * - ``cross_previous_ff``
     - 0xFF
     - (0, 3), (1, 0), (2, 1), (3, 2)
     - traffic, 2 1 3 1
   * - ``cross_mixed_05``
     - 0x05
     - (0, 1), (2, 3)
     - random, 0 1 2 3
   * - ``cross_mixed_5a``
     - 0x5A
     - (1, 2), (3, 0)
     - random, 3 2 1 0
   * - ``cross_mixed_a3``
     - 0xA3
     - (0, 1), (1, 0)
     - traffic, 1 3 2 1
   * - ``cross_wrap_11``
     - 0x11
     - (0, 3)
     - random, 0 2 1 3
   * - ``cross_wrap_08``
     - 0x08
     - (3, 0)
     - random, 2 0 1 1
   * - ``cross_partner_88``
     - 0x88
     - (3, 2)
     - random, 1 1 0 3
   * - ``cross_partner_bits_f0``
     - 0xF0
     - none, so every stream is as with 0x00
     - random, 1 0 2 1
   * - ``cross_corners_0f``
     - 0x0F
     - as 0x0F
     - corners, 0 3 0 5, NCO increment 0x40000000
   * - ``cross_corners_ff``
     - 0xFF
     - as 0xFF
     - corners, 0 0 4 7, NCO increment 0
   * - ``cross_corners_6b``
     - 0x6B
     - (0, 1), (1, 0), (3, 0)
     - corners, 0 7 0 1, NCO increment 0x40000000
   * - ``cross_reanchor_3c``
     - 0x3C
     - (2, 3), (3, 0)
     - random with the pulses of ``reanchor``, 2 1 0 4

The corner input holds each branch for 48 samples on one of the codes
(-32,768, -32,767), (-32,768, -32,768), (-32,767, -32,768), (32,767, -32,768),
(-32,768, 32,767) and (32,767, 32,767), or on a random code. The interpolator
passes a held code as four times its value, so at shift 0 and NCO phase 0 the
mixer gives exactly (-32,768, -32,767) from (-32,768, -32,767). With an
increment of 0x40000000 the phase returns to 0 on every fourth sample, and a
larger shift saturates the mixer to (-32,768, -32,768).

Alignment
~~~~~~~~~

The first line of ``gen_out.hex`` is the output that carries the pulse of the
first pulse line of ``gen_in.hex``. Every following line is the next output,
in order, with no gap. Input line ``i`` and output line ``k`` are aligned in
time when ``i = i_p + 2k``, where ``i_p`` is the first pulse line, as long as
no later pulse moves the decimation grid.

Every case holds its input at zero from the first line up to and including
line ``i_p + 9`` (``i_p`` is 16 in every case). The interpolator output is then
zero up to six 122.88 Msps samples after the pulse, and the first decimator's
output is zero up to its own pulse. The compared outputs therefore do not
depend on the NCO phase, the decimation grid or the filter contents before the
first pulse, and so not on reset values or pipeline fill.

Outputs depend only on earlier inputs. Append at least 64 zero input samples
without a pulse to flush the pipeline, and compare the first outputs, as many
as ``gen_out.hex`` has lines.

A later pulse restarts the NCO at phase 0 and re-anchors both decimators. If it
lies an even number of input samples after the previous one, the grid does not
move and the pulse appears on output line ``(i - i_p) / 2``. An odd distance
moves the second decimator's grid by one 61.44 Msps sample, so the kept
sample just before the pulse and the pulse sample follow each other. The
``reanchor`` case has such pulses, at distances 1,001, 802, 511 and 7.

Model timing
~~~~~~~~~~~~

The model treats the pipeline as free of latency apart from the filters. With
inputs ``x[i]`` zero-stuffed to ``u[2i]``, the interpolator output ``y[m]`` is
computed from ``u[0..m]`` with zero history, and its pulse flag is the input
flag of ``u[m - 13]``. The NCO phase of ``y[m]`` is 0 on a pulse and the
previous phase plus the increment otherwise, starting from 0 before the first
sample. The mixer and the nonlinearity work on the same index ``m``. The first
decimator's pulse flag is that of ``b[m - 7]``, and it keeps the sample with
the flag and every second one after it. The second decimator does the same on
the sequence of kept samples with a delay of 31. Before the first pulse both
keep the even samples of their input sequence. None of these rules before the
first pulse matter for the cases, because of the quiet inputs above.

A pulse on input ``i`` reaches the output carrying the sample that is centred
on input ``i``. In the model's time base that output is computed once input
``i + 41`` has arrived.

Saturation
~~~~~~~~~~

Five of the eleven narrowings can saturate, and the cases exercise each. The
other six are bounded below their limits by the stages before them, so no
input reaches them. At ``mi = -32,768`` and ``mq = -32,767`` the square is
``sr = 4``, ``si = 131,068``, so ``sr + si`` needs 19 bits, which is why the
cross term takes four multipliers and not three.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reachable
     - Reason
   * - Interpolator ``sat_s18``
     - yes
     - the even phase sums 62,492 in magnitude, so a full-scale input reaches
       249,968
   * - Mixer ``sat_s16``
     - yes
     - even at shift 0, ``|y|`` up to 185,363 gives 46,340
   * - Power ``sat_u17``
     - yes
     - only when ``mi`` and ``mq`` are both -32,768, which gives 131,072
   * - Power squared ``sat_u17``
     - no
     - ``rnd(131071^2, 17)`` is 131,070
   * - IM3 and IM5 ``sat_s18``
     - no
     - ``|mi p18|`` is at most 32,768 x 131,071, which rounds to 65,536
   * - Square ``si``, ``sat_s18``
     - yes
     - only when ``mi`` and ``mq`` are both -32,768, which gives 131,072
   * - Square ``sr``, ``sat_s18``
     - no
     - ``|mi^2 - mq^2|`` is at most 2^30, which gives 65,536
   * - Cross term ``sat_s18``
     - no
     - ``|s|`` is at most 131,072 and ``|n|`` at most 46,341, so ``|c|``
       stays below 92,683
   * - First decimator ``sat_s18``
     - no
     - its taps sum 84,084 in magnitude against inputs of at most 65,536
   * - Second decimator ``sat_s16``
     - yes
     - its taps sum 461,452 in magnitude, a gain of 0.88 against inputs of
       up to 84,084

Slot cases
----------

A slot case holds the files of "Model files" in ``doc/interface.rst`` for
exactly one slot. ``short_basic`` and ``short_offsets`` have the sizes of a
``PIM_SHORT`` build, and ``full_basic`` has the full sizes (about 1.1 MB).

.. list-table::
   :header-rows: 1

   * - Case
     - Start offset
     - Lag offset
     - Internal delay
     - Sources (map, delay in samples, ratio)
   * - ``short_basic``
     - 64
     - 0
     - 0
     - map 1 at 9.37 and map 23 at 15.62, both 30 dB
   * - ``short_offsets``
     - 200
     - 300
     - 250.30
     - map 8 at 307.81 (30 dB) and map 26 at 317.25 (28 dB)
   * - ``full_basic``
     - 64
     - 100
     - 30.5
     - map 0 at 157.3 (25 dB), map 14 at 330.8 (30 dB), map 27 at 501.2 (20 dB)

Because the stimulus repeats every slot, the model runs the generators over
three repeated slots, each with the pulse on its first sample, and takes the
slot of outputs that starts at the second output pulse. That slot is periodic,
which ``tests/model`` checks against a run over five slots. Basis sample ``t``
of the slot is the output ``t`` samples after the one that carries the pulse.
Window indices wrap around the slot, so a window that runs past the next pulse
reads the next repetition.

A short build has 24 lags, so the snapshot windows use ``N_LAG`` wherever the
interface gives 512. The RX window index ``n`` holds the RX sample at
``S + N_LAG + L + n``, and lag ``k`` is
``C[m][k] = sum over n of rx_r[n] conj(basis_s[n + N_LAG - k])``.
``maps.hex`` has ``N_LAG`` lines per map, so 768 lines in a short case and
16,384 in a full one. ``config.txt`` has one ``ADDRESS VALUE`` pair per line,
eight hex digits each without a prefix, with the CONTROL write that sets run
last. The BASIS_SELECT line (address 0x018) carries the scene's selection,
0 unless it names a cross term.

The map shift of a case is the smallest that keeps every map word below half of
the 18-bit range, so that no word saturates and the peaks keep at least 15
bits. The model adds two files beyond the contract.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``detections.hex``
     - the peak unit's records of every map, maps in ascending order, each
       map's detections by rank, in the format of the peak unit below
   * - ``case.json``
     - ``sizes`` (``n_rx``, ``n_lag``, ``n_basis``, ``slot_tx``, ``slot_rx``,
       ``maps``), ``seed``, ``settings`` (every register of ``config.txt`` by
       its lower-case name), ``scene`` (carriers, levels, NCO offset, sources),
       ``sources`` (each with its map, amplitude, window energy and RMS
       bandwidth), ``generator_saturations``, and ``expected``
       (``map_saturations`` per map, ``largest_accumulator`` and
       ``detections`` with every record field)

Scenes
------

A scene is periodic with one slot. Each TX branch carries its own random
16-QAM symbols on every FFT bin of the slot inside the carriers, so the
waveform repeats exactly. Crest factor reduction clips the envelope at a set
level above the RMS (7 to 9 dB in the accuracy run) and filters the clipping
noise out of the free bins, four rounds, as a radio's transmitter does. The
samples are rounded and saturated to 16 bits and sent as TX link words with the
pulse word on the first sample.

The card's own generators turn the slot into the periodic basis. A source of
order 3 or 5 on TX branch ``t`` and RX branch ``r`` takes basis stream
``s = 2t + o``, keeps its FFT bins below 0.49 of the RX rate (the bin at the
Nyquist frequency has no defined delay), delays it by ``D`` samples with the
phase ramp ``exp(-j 2 pi f D)`` across the bins, and adds it to RX branch
``r`` with amplitude ``a`` and a chosen phase. ``D`` counts from the TX pulse
to the RX pulse, so a source gives its peak at lag ``D - L``. Complex white
noise of RMS level ``sigma`` (1,500 LSB unless set) is added to every RX
branch, and the sum is rounded and saturated to 16 bits.

A cross-term source stands for the third-order product of two neighbouring
TX branches, ``x_b^2 conj(x_n)``, which falls at ``2 f_b - f_n``. You plant it
with ``Source(tx_branch=b, order=3, rx_branch=r, delay=D, phase=phi,
ratio_db=R, partner=n)``, where ``n`` must be ``b + 1`` or ``b + 3`` (mod 4).
The product of the other direction, ``2 f_n - f_b``, is the source with the
branches exchanged. The source's product is the generators' cross term
``c_b`` with partner ``n``, formed from the TX words of the slot with its own
selection (``Source.basis_select``, 0x11 for branch 0 with partner 3 and 0x08
for branch 3 with partner 0), so the RX carries it whatever the scene's
BASIS_SELECT. It is planted exactly as an IM3 or IM5 source, and it reaches
map ``4 (2b + 1) + r`` only when ``Scene.basis_select`` selects it.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``Source.partner``
     - ``None`` for an IM3 or IM5 source, else the partner branch ``n``
   * - ``Source.basis_select``
     - the selection under which stream ``2b + 1`` carries the source's
       product (0 for IM3 and IM5)
   * - ``Source.selected_by(value)``
     - whether the card correlates the product under BASIS_SELECT ``value``
   * - ``Scene.basis_select``
     - BASIS_SELECT of the card, written to ``config.txt`` and ``case.json``
   * - ``selected`` in ``case.json`` ``sources``
     - ``Source.selected_by(Scene.basis_select)``

The post-integration PIM-to-noise ratio of a source is

``R = |a|^2 E / sigma^2``, with ``E = sum over n of |b_D[S + N_LAG + L + n]|^2``

where ``b_D`` is the delayed, band-limited stream and ``n`` runs over the RX
window. ``|a|^2 E^2`` is the peak power of the source's term in the map
(its correlation at the exact delay), and ``sigma^2 E`` is the noise variance
of a map bin, so ``R`` is their ratio. The model sets ``a`` from ``R`` and
``sigma``. Both figures are in accumulator units, before the map shift.

Delay accuracy
--------------

For ``y[n] = a b[n - D] + w[n]`` with complex white noise of variance
``sigma^2``, the Fisher information on ``D`` is
``2 |a|^2 sum |b'[n]|^2 / sigma^2 = 8 pi^2 B^2 R``, where ``B^2`` is the
power-weighted mean of ``f^2`` over the spectrum of ``b``, with ``f`` in cycles
per sample. The phase of ``a`` is unknown, which moves the origin of ``f`` to
the spectral centroid, so ``B`` is the RMS bandwidth about the centroid. The
bound is therefore ``sigma_D = 1 / (2 pi B sqrt(2 R))``.

A flat band covering a fraction ``f`` of the rate has ``B^2 = f^2 / 12``, which
gives ``sigma_D = sqrt(3 / (2 pi^2 f^2 R))``. For any other spectrum the same
bound holds with ``f_equiv = B_rms sqrt(12) / 30.72 MHz``, where ``B_rms`` is
the RMS bandwidth in Hz. Intermodulation spectra are not flat, so the accuracy
run computes ``B_rms`` of every planted stream from its slot spectrum.

95% of unbiased Gaussian errors fall within 0.1 sample when
``sigma_D <= 0.1 / 1.960 = 0.0510``. At ``R = 100`` (20 dB) this needs
``f_equiv^2 >= 3 / (2 pi^2 x 0.0510^2 x 100) = 0.584``, so ``f_equiv >= 0.764``
and ``B_rms >= 0.764 x 30.72 MHz / sqrt(12) = 6.78 MHz``. A flat spectrum over
the whole 30.72 MHz gives at most 8.87 MHz, and one over the 27 MHz passband
7.79 MHz. The scenes of the accuracy run therefore occupy 30 to 41 MHz of TX
bandwidth with two to four adjacent carriers of 9, 13.5 and 18 MHz, inside the
interpolator's passband of 22 MHz each side, with the NCO shifting the centre
of the intermodulation band by at most 5 MHz, so that the decimated basis is
close to flat. Their ``B_rms`` lies between 7.05 and 8.70 MHz
(``runs/accuracy/accuracy.md``).

Peak unit
---------

The peak unit works on one map of 18-bit words at a time, in these steps:

1. It forms the power ``P[k] = I^2 + Q^2`` of every lag.
2. A lag from 1 to ``N_LAG - 2`` is a local maximum when its power is above the
   lag before it and not below the lag after it. The eight largest maxima are
   the candidates, the lower lag first among equal powers.
3. The noise floor is the mean power of the bins outside the regions around
   the largest candidates, the quotient of a sequential divider. If no bin is
   left, it is the mean of every bin.
4. Each candidate in turn, largest first, is interpolated by eight around its
   lag ``k0``, and a parabola is fitted through the largest interpolated power
   and its two neighbours. The candidate is kept if its interpolated peak power
   is above the threshold and no kept detection within 8 lags masks it. The
   unit stops at four detections.
5. The delay is ``256 (L + k0)`` plus the vertex offset in 1/256 sample, and the
   distance follows from it.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full build
     - Short build
   * - Noise regions, largest candidates left out
     - 4
     - 1
   * - Half width of a region
     - 8 lags
     - 4 lags
   * - Candidates, detections
     - 8, 4
     - 8, 4
   * - Mask distance
     - 8 lags
     - 8 lags

The interpolator computes 17 points at ``k0 + p/8`` for ``p`` from -8 to 8
from the map words at ``k0 - 8`` to ``k0 + 8`` (zero outside the map). Row
``p`` of ``PHASES`` in ``model/pim/peak_coefficients.py`` is a 16-tap
fractional-delay filter over lags ``k0 - 7`` to ``k0 + 8``, a least-squares fit
over 0.46 cycles per sample, and a negative ``p`` uses row ``-p`` on the
mirrored lags ``k0 + 7`` down to ``k0 - 8``. Rows 0 and 8 pass ``k0`` and
``k0 + 1`` unchanged. The vertex is found among ``p`` from -7 to 7, the lower
``p`` first among equal powers.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Rule
   * - Map word ``I``, ``Q``
     - s18
     - from the map store
   * - ``P[k]``
     - u36
     - ``I^2 + Q^2``
   * - Noise sum
     - u45
     - exact sum of ``P`` outside the regions
   * - Noise power
     - u36
     - ``floor(sum / count)``, one quotient bit per step over 45 steps
   * - Interpolator coefficient
     - s16
     - every row sums to ``2^14``
   * - Interpolated ``I``, ``Q``
     - s20
     - ``sat_s20(rnd(sum g[t] C[k0 + t], 14))``
   * - Interpolated power ``Pi[p]``
     - u40
     - ``I^2 + Q^2``
   * - Threshold test
     -
     - ``16 Pi[b] > T x noise``, ``T`` from PEAK_THRESHOLD[15:0]
   * - Mask test against a kept detection ``d`` lags away
     -
     - ``256 Pi[b] > M x Pi_kept``, ``M`` 26 (-9.9 dB) for ``d`` up to 3,
       13 (-12.9 dB) for 4 to 8
   * - Numerator ``N``
     - s41
     - ``Pi[b+1] - Pi[b-1]``
   * - Denominator ``Dn``
     - u43
     - ``2 (2 Pi[b] - Pi[b-1] - Pi[b+1])``
   * - Quotient ``q``
     - u6
     - ``floor(|N| 64 / Dn)`` by six restoring steps, 32 when
       ``2 |N| >= Dn``, 0 when ``Dn <= 0``
   * - Raw vertex offset ``v``
     - s9, 1/256 sample
     - ``32 b + sign(N) ((q + 1) >> 1)``
   * - Vertex offset
     - s9, 1/256 sample
     - ``v + CORRECTION[(v & 255) >> 2]``, the table of
       ``model/pim/peak_coefficients.py``
   * - Delay
     - u24, 1/256 sample
     - ``256 (L + k0) + offset``
   * - Distance
     - s32, mm
     - ``rnd((delay - internal delay) x 319,778,622, 24)``

PEAK_THRESHOLD[15:0] holds ``T``, the threshold in 1/16 of the noise floor.
Every case and the accuracy run use 640, which is 16 dB above the floor. The
interpolated peak power is used for both tests, because the power at the
integer lag falls by up to 4 dB for a peak between two lags. The mask is
stricter close to the peak because the first sidelobes of an almost flat
basis spectrum reach -13.1 dB relative to the interpolated peak at 2 and 3
lags. The distance constant is ``4.879434538 m x 1000 / 256 x 2^24``
(``c / (2 x 30.72 MHz)`` per 1/256 sample, in mm), so the arithmetic adds less
than 0.1 mm over the whole delay range.

A detection record is one line of ``detections.hex``, 48 hex digits, with
the 190-bit record right-aligned in 192 bits. ``detect`` and ``detect_all``
take ``selection=(basis_select, (shift0, shift1, shift2, shift3))``, by
default ``(0, (0, 0, 0, 0))``, and fill the first four fields from it as the
Card Interfaces document, section Model files, defines them.

.. list-table::
   :header-rows: 1

   * - Digits
     - Field
     - Width
   * - 1 to 3
     - two zero bits, basis, partner, shift, partner shift
     - 2, 2, 2, 3 and 3 bits
   * - 4 to 5
     - map ``4s + r``
     - 8 bits
   * - 6
     - rank, 0 for the first detection of the map
     - 4 bits
   * - 7 to 12
     - delay in 1/256 sample including the lag offset: [23:8] whole
       samples, [7:0] fraction
     - 24 bits
   * - 13 to 20
     - distance in mm, two's complement
     - 32 bits
   * - 21 to 30
     - interpolated peak power ``Pi[b]``
     - 40 bits
   * - 31 to 39
     - noise power
     - 36 bits
   * - 40 to 48
     - complex peak value, the map word ``{I18, Q18}`` at ``k0``
     - 36 bits

Accuracy run
------------

``python3 model/accuracy.py`` (or ``make accuracy``) runs every check below
in about 3.5 minutes on two cores, prints each scene with its seed, error,
``B_rms``, ``f_equiv`` and bound as it goes, marks every miss, and writes
``runs/accuracy/accuracy.md``, ``runs/accuracy/scenes.csv`` and
``runs/accuracy/cross_scenes.csv``. It exits nonzero when a bar is missed.

.. list-table::
   :header-rows: 1

   * - Check
     - Scenes
     - Bar
   * - Delay of the first detection of the planted map within 0.1 sample
     - 300 at 20 dB, one source each, random map, order, delay, phase, lag
       offset, start offset, carriers and NCO offset
     - 95%
   * - RMS bandwidth of the planted stream
     - the same
     - at least 6.8 MHz in every scene
   * - Delay of the first detection of the cross term's map within 0.1
       sample
     - 256 at 20 dB (``--cross-scenes``), seeds from 410,000, one cross-term
       source each, alone, beside an IM3 source, an IM5 source or both, at
       20 to 25 dB on other maps
     - 95%
   * - RMS bandwidth of the planted cross term
     - the same
     - at least 6.8 MHz in every scene
   * - Partner choices among the cross-term scenes
     - the same
     - all eight, (0, 3) and (3, 0) among them
   * - One source gives exactly one detection in its map, within 0.1 sample
     - 40 at 30 to 40 dB
     - every scene
   * - Two sources 10 lags apart on one map give two detections, each within
       0.25 sample
     - 20, at 25 dB and 20 to 25 dB
     - every scene
   * - Distance with lag offset and internal delay, reported against the
       formula on the reported delay (1 mm) and against the hand figure
       (0.1 sample)
     - 4 cases at 30 dB
     - every case

The 300 scenes of the first row and their seeds are those of release 1.0. In
a cross-term scene the seed sets the branch (seed mod 4), the partner
(``b + 1`` when ``seed // 4`` is even, else ``b + 3``) and the companions
(``seed // 8`` mod 4), so any eight consecutive seeds take every partner
choice once. The rest of the scene is drawn as in the first row, the other
branches' selection bits are drawn too, and a branch with an IM5 companion
keeps b5.

The hand figures of the distance cases are
``(260 - 180) x 4.879435 = 390.355 m`` with lag offset 200,
``(1123.25 - 37.5) x 4.879435 = 5297.846 m`` with lag offset 1,000,
``(30.6 - 60) x 4.879435 = -143.455 m`` with lag offset 10, and
``4300.4 x 4.879435 = 20983.520 m`` with lag offset 4,000.

Unit tests
----------

``python3 -m pytest tests/model`` runs in about a minute. The generator is
compared with a sample-by-sample implementation in
``tests/model/streaming_generator.py``, written apart from the model, in
every BASIS_SELECT of the cross-term vectors, and its stages with float
computations that are exact below ``2^53``. The square and the cross term are
checked against hand values, at both corners of the square, for every
partner choice, and for their scale of ``2^(2 shift_b + shift_n)``. The
correlator is compared with ``np.correlate`` and with Python integers, the written cases
are rebuilt from their link files and register writes, and the peak unit is
run on planted band-limited peaks. Each kind of check is also run once on a
deliberately broken input (a flipped output bit, a swapped partner, a wrong
lag, swapped lanes, a changed tap, a swapped interpolator row, a dropped lag
offset, too few cross-term scenes for every partner) to show that it fails.
