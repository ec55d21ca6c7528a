Card Interfaces
===============

This document gives what you see at the card's pins, at the host port and at
the boundaries between the card's units. The sizes below are the full-size
figures. A build with ``PIM_SHORT`` defined uses the reduced sizes of
``rtl/pim_pkg.sv`` for simulation in CI, and every format keeps its layout.

Number formats
--------------

All samples are two's complement. A complex sample is stored and moved as a
32-bit word with I in bits 31 to 16 and Q in bits 15 to 0 (``iq16_t``). Every
rounding in the data path is round half up, written here as
``rnd(v, s) = (v + 2^(s-1)) >> s`` with an arithmetic shift, and ``rnd(v, 0) = v``.
Every narrowing saturates to the range of the narrower word, written
``sat_sN`` for a signed N-bit result and ``sat_uN`` for an unsigned one.

Link words and lanes
--------------------

Each lane carries one word per sample period, most significant bit first.
The forwarded clock runs at 245.76 MHz and a bit is sent on each edge, so a
lane carries 491.52 Mb/s.

.. list-table:: Link lanes
   :header-rows: 1

   * - Link
     - Lane
     - Word
     - Content
   * - TX
     - frame
     - 8 bits per 61.44 Msps sample
     - idle ``0xE4`` or pulse ``0x5A``
   * - TX
     - data lane ``4b+0``
     - 8 bits
     - I[15:8] of TX branch ``b``
   * - TX
     - data lane ``4b+1``
     - 8 bits
     - I[7:0] of TX branch ``b``
   * - TX
     - data lane ``4b+2``
     - 8 bits
     - Q[15:8] of TX branch ``b``
   * - TX
     - data lane ``4b+3``
     - 8 bits
     - Q[7:0] of TX branch ``b``
   * - RX
     - frame
     - 16 bits per 30.72 Msps sample
     - idle ``0xF0E4`` or pulse ``0x0F5A``
   * - RX
     - data lane ``2b``
     - 16 bits
     - I of RX branch ``b``
   * - RX
     - data lane ``2b+1``
     - 16 bits
     - Q of RX branch ``b``

A pulse word marks the first sample of every slot. A slot is 0.25 ms, which is
15,360 TX samples, 7,680 RX samples and 7,680 basis samples. The word boundary
of every data lane is the one found on the frame lane of the same link.

A link is aligned after 16 consecutive frame words that are idle or pulse at
one boundary, and loses alignment after 4 consecutive bad frame words. After
alignment the first pulse word starts the slot counter without slot lock.
Slot lock is set when the next pulse word arrives exactly one slot later, and
it stays set while every pulse word arrives exactly when the counter wraps.
A pulse word at any other position, or a wrap without a pulse word, clears
slot lock. While slot lock is clear, each received pulse word restarts the
counter, and slot lock returns when the following pulse word arrives exactly
one slot after it. The slot pulse that the link passes on is the counter's
wrap, never a received pulse word.

Basis generator arithmetic
--------------------------

The generator of each TX branch takes one 16-bit sample every second
``sclk_tx`` cycle (61.44 Msps) and gives one sample per stream every fourth
cycle (30.72 Msps). The coefficients are in ``model/pim/coefficients.py`` and
``rtl/gen/pim_coeffs_pkg.sv``, both written by ``model/design_filters.py``.

.. list-table:: Generator stages
   :header-rows: 1

   * - Stage
     - Operation
     - Result
   * - Interpolator, 27 taps ``hi``, sum ``2^16``
     - zero-stuff ``x`` to 122.88 Msps, ``v = sum(hi[k] u[m-k])``
     - ``y = sat_s18(rnd(v, 13))``
   * - NCO
     - ``phase += increment`` each 122.88 Msps sample, 0 on the pulse sample
     - ``c, s`` from a 1,024-entry table, ``round(131071 cos(2 pi a / 1024))``
       and ``round(131071 sin(2 pi a / 1024))``, ``a = phase[31:22]``
   * - Mixer and normalization
     - ``(yi + j yq)(c + j s)``
     - ``mi = sat_s16(rnd(yi c - yq s, 19 - shift))``,
       ``mq = sat_s16(rnd(yi s + yq c, 19 - shift))``, ``shift`` 0 to 7
   * - Power
     - ``p = mi^2 + mq^2``
     - ``p18 = sat_u17(rnd(p, 14))``
   * - IM3 basis
     - ``m p18``
     - ``b3 = sat_s18(rnd(mi p18, 16)) + j sat_s18(rnd(mq p18, 16))``
   * - Power squared
     - ``p18^2``
     - ``q18 = sat_u17(rnd(p18^2, 17))``
   * - IM5 basis
     - ``m q18``
     - ``b5 = sat_s18(rnd(mi q18, 16)) + j sat_s18(rnd(mq q18, 16))``
   * - Square, cross mode
     - ``s = m^2``
     - ``sr = sat_s18(rnd(mi^2 - mq^2, 14))``,
       ``si = sat_s18(rnd(2 mi mq, 14))``
   * - Cross term, cross mode
     - ``s conj(n)``, ``n = ni + j nq`` the partner's mixed sample
     - ``cr = sat_s18(rnd(sr ni + si nq, 16))``,
       ``ci = sat_s18(rnd(si ni - sr nq, 16))``, ``c = cr + j ci``
   * - First decimator, 15 taps ``h1``, sum ``2^16``
     - ``w = sum(h1[k] b[m-k])`` at 122.88 Msps, keep every second
     - ``sat_s18(rnd(w, 16))`` at 61.44 Msps
   * - Second decimator, 63 taps ``h2``, sum ``2^18``
     - ``z = sum(h2[k] w1[j-k])`` at 61.44 Msps, keep every second
     - ``sat_s16(rnd(z, 19))`` at 30.72 Msps

The slot pulse travels as a sideband bit beside its sample and is delayed by
each filter's group delay (13 samples at 122.88 Msps in the interpolator, 7 in
the first decimator, 31 samples at 61.44 Msps in the second). Each decimator
keeps the output that carries the pulse and every second one from there, so
the rate changes are anchored to the slot grid and the basis sample that
carries the pulse is aligned in time with the TX sample that carried it.
When a pulse arrives an odd number of 61.44 Msps samples after the previous
one, it moves the second decimator's grid, and the sample kept just before
the pulse sample is not output. This can only happen while slot lock is
clear, when no window is captured.

In cross mode (BASIS_SELECT bit ``t`` set), ``c`` takes the place of ``b5``
at the first decimator of branch ``t``, at the same pipeline position, and
IM3 is unchanged. The partner ``n`` is branch ``(t + 1) mod 4``, or
``(t + 3) mod 4`` when BASIS_SELECT bit ``4 + t`` is set, and ``(ni, nq)`` is
its mixed sample at the same 122.88 Msps sample index as ``(mi, mq)``. Each
branch's own normalization shift applies to its own mixed sample, so ``c``
carries ``2^(2 shift_t + shift_n)`` times the scale of the shift-0 sample.

Streams are numbered ``s = 2t + o``, with ``t`` the TX branch and ``o`` 0 for
IM3 and 1 for IM5, or for the cross term ``c`` of branch ``t`` in cross mode.

Snapshot windows
----------------

With start offset ``S`` and lag offset ``L`` (both in samples at 30.72 Msps,
0 to 4,095), basis window index ``j`` (0 to 1,535) holds the basis sample at
``S + j`` after the TX slot pulse, and RX window index ``n`` (0 to 1,023) holds
the RX sample at ``S + 512 + L + n`` after the RX slot pulse. Lag ``k`` (0 to
511) of map ``m = 4s + r`` is

``C[m][k] = sum over n of rx_r[n] conj(basis_s[n + 512 - k])``

accumulated exactly in 43 bits for I and Q. The map word is
``{sat_s18(rnd(Re C, shift)), sat_s18(rnd(Im C, shift))}`` with the host-set
map shift (0 to 31). A peak at lag ``k`` is a delay of ``L + k`` samples.

Unit boundaries
---------------

Every unit below is a SystemVerilog module with exactly these ports. Resets
are active high, asserted asynchronously and released synchronously to the
clock named beside them. ``iq16_t`` and the sizes come from ``pim_pkg``.

TX and RX link receivers
~~~~~~~~~~~~~~~~~~~~~~~~

``tx_link`` (17 lanes) and ``rx_link`` (9 lanes). Lane 0 is the frame lane,
lane ``1 + l`` is data lane ``l``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``pad_clk``
     - in
     - pin
     - forwarded clock, true pin of the pair
   * - ``pad_lane[LANES-1:0]``
     - in
     - pin
     - true pins of the lane pairs
   * - ``eclk_stop``, ``gear_reset``
     - in
     - clk_host
     - start-up controls from the link monitor
   * - ``rst``
     - in
     - sclk
     - domain reset, released synchronously to ``sclk``
   * - ``sclk``
     - out
     -
     - 122.88 MHz link clock from CLKDIVF
   * - ``sclk_toggle``
     - out
     - sclk
     - toggles every ``sclk`` cycle, no reset
   * - ``sample_valid``
     - out
     - sclk
     - one cycle per sample period while aligned
   * - ``sample_pulse``
     - out
     - sclk
     - with ``sample_valid``, the slot counter's wrap
   * - ``sample[4]``
     - out
     - sclk
     - ``iq16_t`` of each branch
   * - ``aligned``, ``slot_lock``
     - out
     - sclk
     - levels
   * - ``word_error``
     - out
     - sclk
     - one cycle per bad frame word while aligned

``link_monitor`` runs in clk_host, one per link.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - clk_host
   * - ``sclk_toggle``
     - in
     - from the link, asynchronous
   * - ``soft_reset``
     - in
     - host register level
   * - ``clock_present``
     - out
     - the link clock has run cleanly for 10 us
   * - ``eclk_stop``, ``gear_reset``
     - out
     - start-up sequence: stop, reset, release reset, release stop
   * - ``domain_reset``
     - out
     - link domain reset, synchronized into ``sclk`` at the top level
   * - ``clock_losses``
     - out
     - count of clock losses, 16 bits

Basis generators
~~~~~~~~~~~~~~~~

``basis_generators`` runs in sclk_tx and holds the shared NCO and the four
branch generators.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - sclk_tx
   * - ``in_valid``, ``in_pulse``, ``in_sample[4]``
     - in
     - from ``tx_link``
   * - ``nco_increment[31:0]``, ``norm_shift[4][2:0]``
     - in
     - settings, stable between updates
   * - ``basis_select[7:0]``
     - in
     - setting, stable between updates, as BASIS_SELECT [7:0]
   * - ``out_valid``, ``out_pulse``, ``out_sample[8]``
     - out
     - one sample per stream every fourth cycle

Snapshot capture
~~~~~~~~~~~~~~~~

``snapshot_capture`` holds the basis and RX buffers, the capture engines of
both links, capture control and every crossing between them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``sclk_tx``, ``rst_tx``
     - in
     - sclk_tx
     -
   * - ``basis_valid``, ``basis_pulse``, ``basis[8]``
     - in
     - sclk_tx
     - from ``basis_generators``
   * - ``tx_aligned``, ``tx_slot_lock``, ``tx_word_error``
     - in
     - sclk_tx
     - from ``tx_link``
   * - ``tx_settings_updated``, ``tx_generation[7:0]``
     - in
     - sclk_tx
     - generator settings changed this cycle, and their generation
   * - ``tx_selection[19:0]``
     - in
     - sclk_tx
     - the selection that the generators use, BASIS_SELECT at [19:12] and
       the NORM_SHIFT of branch ``b`` at [3b+2:3b]
   * - ``tx_capture_idle``
     - out
     - sclk_tx
     - no capture armed or open, settings may be updated
   * - ``sclk_rx``, ``rst_rx``
     - in
     - sclk_rx
     -
   * - ``rx_valid``, ``rx_pulse``, ``rx_sample[4]``
     - in
     - sclk_rx
     - from ``rx_link``
   * - ``rx_aligned``, ``rx_slot_lock``, ``rx_word_error``
     - in
     - sclk_rx
     - from ``rx_link``
   * - ``pulse_enable``, ``pulse_reference[15:0]``, ``pulse_tolerance[15:0]``
     - in
     - sclk_rx
     - guard settings, stable between updates
   * - ``marker_valid``, ``marker_offset[15:0]``, ``marker_outside``
     - out
     - sclk_rx
     - one cycle per slot marker decided with both links in slot lock: its
       pulse offset, and whether it is outside the tolerance with the guard
       enabled
   * - ``clk_corr``, ``rst_corr``
     - in
     - clk_corr
     -
   * - ``run``, ``start_offset[11:0]``, ``lag_offset[11:0]``, ``generation[7:0]``
     - in
     - clk_corr
     - settings
   * - ``ready_valid``, ``ready_bank``, ``ready_meta``
     - out
     - clk_corr
     - a full bank waits for the correlator
   * - ``take``
     - in
     - clk_corr
     - one cycle, the correlator takes the ready bank
   * - ``release_en``, ``release_bank``
     - in
     - clk_corr
     - one cycle, the correlator frees a bank
   * - ``rd_bank``, ``basis_rd_stream[2:0]``, ``basis_rd_addr[10:0]``
     - in
     - clk_corr
     - basis read
   * - ``basis_rd_data``
     - out
     - clk_corr
     - ``iq16_t``, exactly 3 cycles after the address
   * - ``rx_rd_addr[9:0]``
     - in
     - clk_corr
     - RX read, all four branches at once
   * - ``rx_rd_data[4]``
     - out
     - clk_corr
     - ``iq16_t``, exactly 3 cycles after the address
   * - ``captured``, ``discarded``
     - out
     - clk_corr
     - one cycle per accepted or discarded snapshot
   * - ``discard_cause[2:0]``
     - out
     - clk_corr
     - with ``discarded``: 0 domain reset or abort, 1 time-out, 2 TX window
       error, 3 RX window error, 4 late token, 5 resume-limit refusal, 6
       generation mismatch
   * - ``wrong_tag``
     - out
     - clk_corr
     - one cycle per completion that matches no armed bank
   * - ``resume_refused``
     - out
     - clk_corr
     - level: the last RX completion was a refusal for the resume limit,
       cleared by the next full bank

``ready_meta`` is ``META_W`` = 85 bits, ``{pulse_mark, pulse_offset[15:0],
selection[19:0], seq[15:0], start_offset[11:0], lag_offset[11:0],
generation[7:0]}``. The selection is the value of ``tx_selection`` at the
first sample of the bank's basis window, returned with the TX completion.
The pulse offset and mark are those of the bank's pulse token decision,
returned with the RX completion.

Correlator and map store
~~~~~~~~~~~~~~~~~~~~~~~~

``correlator`` runs in clk_corr, holds the lanes, the map store and the
registers of the clk_corr domain, and answers the corr bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - clk_corr
   * - the bank hand-over and read ports
     - 
     - the mirror of ``snapshot_capture``
   * - ``captured``, ``discarded``
     - in
     - from ``snapshot_capture``, counted in registers
   * - ``discard_cause[2:0]``, ``wrong_tag``
     - in
     - from ``snapshot_capture``, counted in DISCARD_LINK to
       DISCARD_GENERATION and WRONG_TAG
   * - ``map_shift[4:0]``, ``map_hold``
     - in
     - settings
   * - ``stream_done``, ``stream_done_stream[2:0]``, ``stream_done_bank``,
       ``stream_done_meta[84:0]``
     - out
     - one cycle when the four maps of a stream are written, with the map
       bank and the ``ready_meta`` of their snapshot
   * - ``cbus_req``, ``cbus_we``, ``cbus_addr[31:0]``, ``cbus_wdata[31:0]``
     - in
     - one request per ``cbus_req`` cycle, held until ``cbus_ack``
   * - ``cbus_ack``, ``cbus_err``, ``cbus_rdata[35:0]``
     - out
     - one cycle per request

Host port
~~~~~~~~~

``host_port`` holds the RGMII interface, the MAC, ARP, IPv4, UDP, the
register protocol, the host registers and the clk_corr side of the bridge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - clk_host
   * - ``clk_txc``
     - in
     - clk_host shifted by 90 degrees, drives RGMII TXC
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - PHY receive pins
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - PHY transmit pins
   * - ``mdc``, ``mdio``, ``phy_reset_n``
     - out, inout, out
     - PHY management
   * - ``clk_corr``, ``rst_corr``
     - in
     - clk_corr side of the bridge
   * - ``cbus_*``
     - out, in
     - corr bus, clk_corr
   * - ``det_valid``, ``det_data[REPORT_W-1:0]``, ``det_last``
     - in
     - report words from the peak unit, clk_host, ``peak_pkg::report_t``
   * - ``det_ready``
     - out
     - takes the word when ``det_valid`` is set, low while clk_host is in
       reset and while ``status.corr_in_reset`` is set
   * - ``settings``
     - out
     - ``host_settings_t``, clk_host
   * - ``status``
     - in
     - ``host_status_t``, already in clk_host

Register map
------------

Registers are 32 bits at byte addresses. Reads have no side effect and writes
are idempotent. Registers at 0x1000 and above live in clk_corr and answer with
an error status while that domain is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5049_4D43
     - card identifier
   * - 0x0004
     - VERSION
     - RO
     - 0x0001_0002
     - register map version, [31:16] major, [15:0] minor (section Register
       map versions)
   * - 0x0008
     - CONTROL
     - RW
     - 0
     - [0] run, [1] map hold, [8] clk_corr soft reset, [9] sclk_tx soft
       reset, [10] sclk_rx soft reset
   * - 0x000C
     - STATUS
     - RO
     -
     - [0] TX clock present, [1] TX aligned, [2] TX slot lock, [4] RX clock
       present, [5] RX aligned, [6] RX slot lock, [8] clk_corr in reset,
       [9] PHY receive clock present, [10] pulse excursion: the last slot
       marker's pulse offset is outside PULSE_TOLERANCE of PULSE_REFERENCE
       while the guard is enabled, [11] resume refusal: the RX capture
       engine refused the last pulse token for the resume limit, cleared by
       the next full bank, [12] PULSE_OFFSET valid
   * - 0x0010
     - NCO_INCREMENT
     - RW
     - 0
     - phase increment per 122.88 Msps sample
   * - 0x0014
     - NORM_SHIFT
     - RW
     - 0
     - [4b+2:4b] normalization shift of TX branch b
   * - 0x0018
     - BASIS_SELECT
     - RW
     - 0
     - [b] stream 2b+1 carries the cross term of TX branch b instead of IM5,
       [4+b] partner of branch b (0 branch (b+1) mod 4, 1 branch
       (b+3) mod 4), [31:8] read 0
   * - 0x001C
     - TX_GENERATION
     - RO
     - 0
     - [7:0] counts changes of 0x0010 to 0x0018
   * - 0x0020
     - START_OFFSET
     - RW
     - 64
     - [11:0] start offset in samples
   * - 0x0024
     - LAG_OFFSET
     - RW
     - 0
     - [11:0] lag offset in samples

START_OFFSET and LAG_OFFSET together set how far the window reaches past the
slot pulse, and the resume time after a link clock returns grows with their
sum (Card Specification, section Resume after a link clock returns). A write
to either register that would make ``START_OFFSET + LAG_OFFSET`` exceed 5,618
is refused. The register keeps its value and the response carries status 4.
A sum that the registers accept can still be too large for an RX pulse that
comes after the TX pulse, and the RX domain then refuses every pulse token
as the table of section Requests that meet gives.
The words of one write request are taken in address order, each checked
against the values left by the words before it, and a refused word does not
stop the words after it. The status is 4 if any word was refused, unless a
later word ends the request with status 2 or 3, which is returned instead.
   * - 0x0028
     - MAP_SHIFT
     - RW
     - 0
     - [4:0] right shift of the map words
   * - 0x002C
     - INTERNAL_DELAY
     - RW
     - 0
     - [23:0] internal delay in 1/256 sample
   * - 0x0030
     - PEAK_THRESHOLD
     - RW
     - 0
     - detection threshold
   * - 0x0034
     - REPORT_IP
     - RW
     - 0
     - destination of the report stream
   * - 0x0038
     - REPORT_PORT
     - RW
     - 0
     - [15:0] destination UDP port
   * - 0x0040
     - TX_WORD_ERRORS
     - RO
     - 0
     - bad TX frame words
   * - 0x0044
     - RX_WORD_ERRORS
     - RO
     - 0
     - bad RX frame words
   * - 0x0048
     - TX_CLOCK_LOSSES
     - RO
     - 0
     -
   * - 0x004C
     - RX_CLOCK_LOSSES
     - RO
     - 0
     -
   * - 0x0050
     - MAC_HIGH
     - RW
     - 0x0000_0200
     - [15:0] first two bytes of the card's MAC address
   * - 0x0054
     - MAC_LOW
     - RW
     - 0x5049_4D01
     - last four bytes
   * - 0x0058
     - IP_ADDRESS
     - RW
     - 0xC0A8_3202
     - 192.168.50.2
   * - 0x0060
     - MDIO_COMMAND
     - RW
     - 0
     - [4:0] PHY register, [9:5] PHY address, [10] write, [31] busy (RO).
       A write starts one Clause 22 frame and waits for a running one to end
   * - 0x0064
     - MDIO_DATA
     - RW
     - 0
     - [15:0] write data, [31:16] data of the last read (RO)
   * - 0x0068
     - PHY_CLOCK_LOSSES
     - RO
     - 0
     - [15:0] losses of RXC
   * - 0x006C
     - RX_FRAMES
     - RO
     - 0
     - accepted frames
   * - 0x0070
     - RX_FCS_ERRORS
     - RO
     - 0
     - frames with a bad FCS or a PHY receive error
   * - 0x0074
     - RX_LENGTH_ERRORS
     - RO
     - 0
     - frames below 64 or above 1,518 bytes, or with inconsistent IPv4 or
       UDP lengths
   * - 0x0078
     - RX_CHECKSUM_ERRORS
     - RO
     - 0
     - bad IPv4 header, ICMP or nonzero UDP checksum
   * - 0x007C
     - RX_DROPPED
     - RO
     - 0
     - frames for another address, port or protocol
   * - 0x0080
     - RX_OVERFLOWS
     - RO
     - 0
     - good frames dropped because all four frame slots were full
   * - 0x0084
     - TX_FRAMES
     - RO
     - 0
     - frames sent, every report fragment included
   * - 0x0088
     - REPORT_MAC_HIGH
     - RW
     - 0
     - [15:0] first two bytes of the report destination MAC address
   * - 0x008C
     - REPORT_MAC_LOW
     - RW
     - 0
     - last four bytes
   * - 0x0090
     - REPORT_DROPS
     - RO
     - 0
     - snapshots whose report was not sent
   * - 0x0094
     - REPORTS_SENT
     - RO
     - 0
     - report datagrams sent
   * - 0x0098
     - PULSE_OFFSET
     - RO
     - 0
     - [15:0] pulse offset of the last slot marker, two's complement, in
       sclk_rx cycles (Card Specification, section Pulse-offset guard),
       [31] valid. Valid clears when either link monitor asserts its
       domain reset and sets again only from a marker measured with both
       links in slot lock after that reset
   * - 0x009C
     - PULSE_REFERENCE
     - RW
     - 0
     - [15:0] reference pulse offset, two's complement, sclk_rx cycles,
       [31] guard enable. Kept through link resets, cleared by a clk_host
       reset
   * - 0x00A0
     - PULSE_TOLERANCE
     - RW
     - 0
     - [15:0] tolerance in sclk_rx cycles. A pulse offset ``d`` is outside
       it when the guard is enabled and ``|d - PULSE_REFERENCE[15:0]|``
       exceeds it
   * - 0x00A4
     - PULSE_EXCURSIONS
     - RO
     - 0
     - slot markers whose pulse offset was outside the tolerance while the
       guard was enabled and both links were in slot lock
   * - 0x1000
     - SNAPSHOTS
     - RO
     - 0
     - accepted snapshots
   * - 0x1004
     - DISCARDS
     - RO
     - 0
     - discarded snapshots
   * - 0x1008
     - CORRELATED
     - RO
     - 0
     - completed map sets
   * - 0x100C
     - MAP_STATUS
     - RO
     - 0
     - [0] a completed map set is readable, [1] its bank, [31:16] its
       snapshot sequence number
   * - 0x1010
     - MAP_META
     - RO
     - 0
     - [7:0] generation, [19:8] start offset, [20] pulse mark of the
       readable map set: its pulse offset was outside the tolerance with
       the guard enabled when its pulse token was decided
   * - 0x1014
     - MAP_LAG_OFFSET
     - RO
     - 0
     - [11:0] lag offset of the readable map set
   * - 0x1018
     - MAP_SATURATIONS
     - RO
     - 0
     - saturated map words in the readable map set
   * - 0x101C
     - MAP_SELECTION
     - RO
     - 0
     - [19:0] selection of the readable map set, BASIS_SELECT at [19:12]
       and the NORM_SHIFT of branch ``b`` at [3b+2:3b]
   * - 0x1020
     - MAP_PULSE_OFFSET
     - RO
     - 0
     - [15:0] pulse offset of the readable map set, two's complement,
       sclk_rx cycles, measured at its pulse token decision, [16] its pulse
       mark (as MAP_META [20])
   * - 0x1040
     - DISCARD_LINK
     - RO
     - 0
     - discarded banks whose cause was a domain reset or abort: a link
       left alignment or slot lock, or its domain reset, while the bank was
       armed
   * - 0x1044
     - DISCARD_TIMEOUT
     - RO
     - 0
     - discarded banks whose completions did not come within three slots
   * - 0x1048
     - DISCARD_TX_WINDOW
     - RO
     - 0
     - discarded banks whose TX completion reported an error over the
       filter guard or the basis window
   * - 0x104C
     - DISCARD_RX_WINDOW
     - RO
     - 0
     - discarded banks whose RX completion reported lost lock or a word
       error from the token to the end of the RX window
   * - 0x1050
     - DISCARD_LATE_TOKEN
     - RO
     - 0
     - discarded banks whose pulse token reached the RX domain after its
       window had opened
   * - 0x1054
     - DISCARD_REFUSED
     - RO
     - 0
     - discarded banks whose pulse token the RX domain refused for the
       resume limit
   * - 0x1058
     - DISCARD_GENERATION
     - RO
     - 0
     - discarded banks whose TX completion carried another generation than
       the bank was armed with
   * - 0x105C
     - WRONG_TAG
     - RO
     - 0
     - completions whose bank and tag matched no armed bank, dropped and
       not discarded
   * - 0x10000 + 4w
     - MAP_WORD
     - RO
     -
     - word ``w`` (0 to 16,383) of the readable map set, through opcode 3

UDP register protocol
---------------------

The card answers on UDP port 19792 at its IP address. Every field is big
endian. A request is

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - 0
     - sequence number, 16 bits, echoed
   * - 2
     - opcode, 8 bits: 1 read registers, 2 write registers, 3 read map words
   * - 3
     - count, 8 bits, 1 to 128
   * - 4
     - address, 32 bits: the first register address, or the first map word
   * - 8
     - write data, ``count`` words of 32 bits, opcode 2 only

The response goes to the request's source address and port. It repeats the
header with the opcode ORed with 0x80 and the count replaced by a status
(0 ok, 1 malformed, 2 bad address, 3 clk_corr in reset, 4 value refused). A read returns
``count`` words of 32 bits. A map read returns ``count`` pairs of 32-bit
words, I then Q, each sign-extended from 18 bits. Register addresses advance
by 4 and map words by 1.

Map read timing
~~~~~~~~~~~~~~~

The host port reads the words of a map read one at a time over the corr bus,
and the map store grants each word in a cycle that the peak unit leaves free.
The bound below holds with the peak unit reading at its full rate, which
leaves one cycle of every 16 free at a fixed phase. The acknowledge of a
word comes 6 cycles after its grant, and a request raised at most 9 cycles
after the acknowledge reaches the arbiter by the next free cycle. The host
bridge raises it 4 cycles after, so the words of a burst are granted exactly
16 cycles apart.

.. list-table::
   :header-rows: 1

   * - Step of a 128-word map read
     - clk_corr cycles
   * - First request to the arbiter
     - 1
   * - Wait for the first free cycle, at most
     - 15
   * - Grants of the other 127 words, 16 cycles apart
     - 2,032
   * - Grant of the last word to its ``cbus_ack`` (4 cycles of block RAM
       read, 1 to register the word, 1 for the acknowledge)
     - 6
   * - Corr bus, first request to the last ``cbus_ack``
     - 2,054
   * - Host bridge, ``start`` to the request level
     - 1 clk_host cycle
   * - Host bridge, request crossing and copy into clk_corr
     - 4
   * - Host bridge, last ``cbus_ack`` to the reply level
     - 4
   * - Host bridge, reply crossing to ``done`` in clk_host
     - 4 clk_host cycles
   * - Host bridge, first start to the last ``done``
     - 2,062 and 5 clk_host cycles, 22.95 us

A word takes about 17 clk_corr cycles to cross to clk_corr and back, one more
than the 16 between free cycles. The bridge therefore reads the next word of
a map read on its own as soon as it has answered a word, and holds it for the
next access of the same request, at its address. Any other request and a
clk_corr reset discard the held word, and after a clk_host reset no access
counts as continuing a request, so a held word never answers a later request.
Because each word is read a word ahead of the host's access, a bank swap with
map hold clear can fall between the read of a word and its answer. The words
of one request still change snapshots at most once and in address order, and
MAP_STATUS read before and after the request tells whether they did.

Discard counters
~~~~~~~~~~~~~~~~

Capture control counts every discarded bank once in DISCARDS and once in
exactly one of the seven counters from 0x1040 to 0x1058, so that their sum
equals DISCARDS. When several causes meet in one clk_corr cycle, the first
of this order counts: domain reset or abort, time-out, TX window error, RX
window error, late token, resume-limit refusal, generation mismatch. A TX
completion that reports an error counts as a TX window error even when its
generation differs as well. The RX completion names its own cause, in the
same order among lost lock or a word error, a late token and the resume
limit. WRONG_TAG counts completions that match no armed bank, which are
dropped and discard nothing, so it is not part of the sum. Every counter is
32 bits, wraps, and clears with clk_corr.

Register map versions
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - VERSION
     - Image
     - Change of the map
   * - 0x0001_0000
     - release 1.0, and the release 1.1 image
     - first map
   * - 0x0001_0001
     - release 1.1's map
     - BASIS_SELECT [7:4] and MAP_SELECTION added. The release 1.1 image
       still answers 0x0001_0000, so a host tells it from release 1.0 by
       MAP_SELECTION, which release 1.0 answers with status 2
   * - 0x0001_0002
     - release 1.2
     - PULSE_OFFSET, PULSE_REFERENCE, PULSE_TOLERANCE, PULSE_EXCURSIONS,
       STATUS [12:10], MAP_META [20], MAP_PULSE_OFFSET, the discard
       counters and WRONG_TAG added, the report header's pulse offset and
       mark, and the limit on ``START_OFFSET + LAG_OFFSET`` lowered from
       5,621 to 5,618

Report datagram
---------------

The card sends one UDP datagram for every snapshot that the peak unit
reports, from its own MAC and IP address and UDP port 19792 to REPORT_MAC,
REPORT_IP and REPORT_PORT. Nothing is sent while REPORT_PORT is 0. Every
field is big endian, and the UDP checksum is 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - 0
     - snapshot sequence number, 16 bits
   * - 2
     - generation of the generator settings, 8 bits
   * - 3
     - flags, 8 bits: [0] incomplete, [1] empty, [2] pulse mark (as
       MAP_META [20])
   * - 4
     - detection count ``n``, 8 bits, 0 to 128
   * - 5
     - zero, 1 byte
   * - 6
     - pulse offset of the snapshot, 16 bits, two's complement, sclk_rx
       cycles (as MAP_PULSE_OFFSET [15:0])
   * - 8 + 24i
     - detection ``i``, the 190-bit record of a ``detections.hex`` line
       right-aligned in 192 bits

The datagram is ``8 + 24n`` bytes, up to 3,080. One above 1,472 bytes
(``n`` above 60) leaves as IPv4 fragments of at most 1,480 bytes of IP
payload, with the more-fragments flag on all but the last and one
identification for all of them. Reply frames carry the don't-fragment flag
and are never fragmented.

The port holds one snapshot, and the first word of the next snapshot must
arrive after the last fragment of the previous one has left. Otherwise the
whole next snapshot is dropped. A snapshot is also dropped when REPORT_PORT
is 0 as its last word arrives, or when it has more than 128 records. Each
dropped snapshot counts once in REPORT_DROPS. ``det_ready`` stays set while
records are dropped and falls while a record is written, for 8 cycles plus
one for each reply word written in the meantime. It is also low while
clk_corr is in reset as seen in clk_host (STATUS [8]).

A clk_corr reset clears the peak unit and both sides of the detection FIFO,
so the snapshot whose report is being filled never gets its last word. The
port drops that report, and no later datagram carries its records. It counts
in neither REPORT_DROPS nor REPORTS_SENT. The next snapshot gets a report of
its own, with its own header. A report whose last word arrived before the
reset is whole, and it is sent with all its fragments and counted in
REPORTS_SENT.

Model files
-----------

A test case is a folder under ``tests/cases``. Every hex file has one record
per line, most significant digit first, with no prefix.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Layout
   * - ``tx_link.hex``
     - one TX sample period of one slot
     - 34 hex digits: frame word, then data lanes 0 to 15
   * - ``rx_link.hex``
     - one RX sample period of one slot
     - 36 hex digits: frame word, then data lanes 0 to 7
   * - ``config.txt``
     - one register write
     - ``ADDRESS VALUE`` in hex
   * - ``basis.hex``
     - one basis window index
     - 64 hex digits: streams 0 to 7, ``iq16_t`` each
   * - ``rx.hex``
     - one RX window index
     - 32 hex digits: branches 0 to 3
   * - ``maps.hex``
     - one lag of one map, map-major
     - 9 hex digits, ``{I18, Q18}``
   * - ``detections.hex``
     - one detection, maps in ascending order, each map's detections by rank
     - 48 hex digits, the 190-bit detection record right-aligned in 192 bits
   * - ``case.json``
     - the whole case
     - sizes, scene parameters, seed, settings

A link file holds exactly one slot, and the testbench repeats it, so every
snapshot of a case has the same expected maps whatever slot it lands in.

A detection record has the fields below, most significant first. The basis,
partner and shifts come from the selection that the snapshot's TX capture
returned (BASIS_SELECT and NORM_SHIFT as the generators used them), never
from the live registers. Map ``m = 4s + r`` belongs to TX branch
``b = s / 2`` (rounded down), and a cross term of branch ``b`` has partner
``n = (b + 1) mod 4`` when BASIS_SELECT[4 + b] is 0 and ``n = (b + 3) mod 4``
when it is 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 189:188
     - basis
     - 0 IM3 (``s`` even), 1 IM5 (``s`` odd, BASIS_SELECT[b] 0), 2 cross
       term (``s`` odd, BASIS_SELECT[b] 1)
   * - 187:186
     - partner
     - TX branch ``n`` of a cross term, otherwise 0
   * - 185:183
     - shift
     - NORM_SHIFT of branch ``b``
   * - 182:180
     - partner shift
     - NORM_SHIFT of branch ``n`` for a cross term, otherwise 0
   * - 179:172
     - map
     - ``4s + r``
   * - 171:168
     - rank
     - order of acceptance within the map, 0 to 3
   * - 167:144
     - delay
     - 1/256 sample, including the lag offset: [23:8] whole samples, [7:0]
       fraction
   * - 143:112
     - distance
     - mm, two's complement
   * - 111:72
     - peak power
     - largest interpolated power
   * - 71:36
     - noise power
     - noise floor of the map
   * - 35:0
     - peak value
     - map word ``{I18, Q18}`` at the peak lag

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is the
one below.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Peak unit read and host map read on one map bank in the same cycle
     - the peak unit is served first. It leaves one read cycle of every 16
       free, at a fixed phase, so a host word is granted within 16 cycles and
       a request of 128 map words is answered within the bound of the
       section Map read timing
   * - Correlator write and peak unit read on the bank being written
     - the peak unit reads only maps whose passes are all complete, so no
       word is read while it is written. A read that meets the write of the
       same word in the same cycle returns an undefined value, which can
       only happen if the peak unit falls a whole map set behind
   * - Host map read while the correlator swaps banks, map hold clear
     - the words of one request can come from two snapshots. MAP_STATUS
       [31:16] read before and after tells whether a swap happened
   * - Write of START_OFFSET or LAG_OFFSET while a bank is armed or capturing
     - that capture keeps the values latched at arming, and the new values
       apply from the next arming
   * - Write of NCO_INCREMENT, NORM_SHIFT or BASIS_SELECT while a capture is
       armed or open
     - TX_GENERATION counts the change at once. The TX domain applies it when
       no capture is armed or open, and a bank armed with a generation that
       the TX domain has not applied yet is discarded and re-armed
   * - Any write of link settings while that link's clock is absent
     - the link domain loads the held settings and their generation when its
       reset ends
   * - Pulse token that reaches the RX domain after its window has opened
     - the RX domain refuses it with an error completion, and the bank is
       discarded and re-armed
   * - Pulse token whose ``START_OFFSET + LAG_OFFSET``, plus the delay of
       the RX pulse that the RX domain takes, passes the resume limit
     - the RX domain refuses it with an error completion, and the bank is
       discarded, counted in DISCARDS and re-armed. This repeats every slot
       until the sum or the pulse offset fits (Card Specification, section
       Resume after a link clock returns)
   * - Completion whose tag matches no armed bank
     - dropped
   * - Access at 0x1000 or above while clk_corr is in reset, or during which
       its reset asserts
     - answered with status 3 and no effect
   * - Soft reset bits of several domains written together
     - every named domain resets, in any order
   * - Register response and report fragment ready to send together
     - the response goes first. A response can go out between two fragments
       of one report
   * - Write of REPORT_IP, REPORT_PORT or the report MAC while a report is
       sent
     - the report keeps the destination taken at its last word, and the new
       one applies from the next report
