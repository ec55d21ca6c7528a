// Pulse-offset measurement testbench

`timescale 1ps / 1ps

module tb_offset_measurement;
  import pim_pkg::*;

  // Both link clocks run at 122.88 MHz, taken as 8,138 ps, so a cycle converts at exactly 8.138 ns
  localparam int     CYCLE_PS   = 8138;
  localparam real    CYCLE_NS   = 8.138;
  localparam int     SLOT_CYCLES = 4 * SLOT_RX;
  localparam real    SAMPLE_US  = 1.0 / 30.72;

  // Error bound of the Card Specification, section Error bound: -1.5 < delta - d <= 1
  localparam real    BOUND_LOW  = -1.5;
  localparam real    BOUND_HIGH = 1.0;

  // Clocks
  logic sclk_tx = 1'b0, sclk_rx = 1'b0, clk_corr = 1'b0;
  longint tx_edges = 0;

  initial forever begin #4069 sclk_tx = 1'b1; tx_edges++; #4069 sclk_tx = 1'b0; end
  initial begin #2333; forever begin #5555 clk_corr = 1'b1; #5556 clk_corr = 1'b0; end end

  // The RX clock starts a set phase after a TX edge and keeps that phase until it is stopped
  int     rx_phase_ps = 0;
  bit     rx_clock_run = 1'b0;
  longint rx_edge_base = 0;
  longint rx_edges = 0;

  initial forever begin
    wait (rx_clock_run);
    @(posedge sclk_tx);
    rx_edge_base = tx_edges;
    rx_edges     = tx_edges - 1;
    #(rx_phase_ps);
    while (rx_clock_run) begin
      sclk_rx = 1'b1;
      rx_edges++;
      #4069;
      sclk_rx = 1'b0;
      #4069;
    end
  end

  // Generators between the TX link output and the capture
  logic       rst_tx = 1'b1, rst_rx = 1'b1, rst_corr = 1'b1;
  logic       link_valid = 1'b0, link_pulse = 1'b0;
  iq16_t      link_sample [TX_BRANCHES];
  logic [2:0] norm_shift [TX_BRANCHES];
  logic       basis_valid, basis_pulse;
  iq16_t      basis [STREAMS];

  initial for (int b = 0; b < TX_BRANCHES; b++) begin
    link_sample[b] = '0;
    norm_shift[b]  = 3'd0;
  end

  basis_generators u_generators (
    .clk(sclk_tx), .rst(rst_tx), .in_valid(link_valid), .in_pulse(link_pulse), .in_sample(link_sample),
    .nco_increment(32'h0), .norm_shift(norm_shift), .basis_select(8'h00),
    .out_valid(basis_valid), .out_pulse(basis_pulse), .out_sample(basis));

  // Capture
  logic              tx_aligned = 1'b0, tx_slot_lock = 1'b0, tx_word_error = 1'b0;
  logic              tx_capture_idle;
  logic              rx_valid = 1'b0, rx_pulse = 1'b0;
  iq16_t             rx_sample [RX_BRANCHES];
  logic              rx_aligned = 1'b0, rx_slot_lock = 1'b0, rx_word_error = 1'b0;
  logic              pulse_enable = 1'b0;
  logic [15:0]       pulse_reference = '0, pulse_tolerance = 16'd2;
  logic              marker_valid, marker_outside;
  logic [15:0]       marker_offset;
  logic              run = 1'b0;
  logic [11:0]       start_offset = 12'd64, lag_offset = 12'd0;
  logic              ready_valid, ready_bank;
  logic [META_W-1:0] ready_meta;
  logic              take = 1'b0, release_en = 1'b0, release_bank = 1'b0;
  iq16_t             basis_rd_data;
  iq16_t             rx_rd_data [RX_BRANCHES];
  logic              captured, discarded, wrong_tag, resume_refused;
  logic [2:0]        discard_cause;

  initial for (int b = 0; b < RX_BRANCHES; b++) rx_sample[b] = '0;

  snapshot_capture dut (
    .sclk_tx, .rst_tx, .basis_valid, .basis_pulse, .basis, .tx_aligned, .tx_slot_lock, .tx_word_error,
    .tx_settings_updated(1'b0), .tx_generation(8'd1), .tx_selection(20'h0), .tx_capture_idle,
    .sclk_rx, .rst_rx, .rx_valid, .rx_pulse, .rx_sample, .rx_aligned, .rx_slot_lock, .rx_word_error,
    .pulse_enable, .pulse_reference, .pulse_tolerance, .marker_valid, .marker_offset, .marker_outside,
    .clk_corr, .rst_corr, .run, .start_offset, .lag_offset, .generation(8'd1),
    .ready_valid, .ready_bank, .ready_meta, .take, .release_en, .release_bank,
    .rd_bank(1'b0), .basis_rd_stream(3'd0), .basis_rd_addr(11'd0), .basis_rd_data,
    .rx_rd_addr(10'd0), .rx_rd_data,
    .captured, .discarded, .discard_cause, .wrong_tag, .resume_refused);

  // Results
  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else failed++;
    if (ok) $display("[%.3f us] check %s: ok", $realtime / 1.0e6, what);
    else    $display("[%.3f us] check %s: FAIL", $realtime / 1.0e6, what);
    $fflush();
  endfunction

  function automatic void violation(input string what);
    failed++;
    $display("[%.3f us] check %s: FAIL", $realtime / 1.0e6, what);
    $fflush();
  endfunction

  // TX link: one sample every second cycle, a pulse word every SLOT_TX samples
  bit     tx_up = 1'b0;
  real    tx_pulse_ns [$];

  // Drive at edge n what edge n + 1 samples, so pulses are sampled on edges that are multiples of a slot
  always @(posedge sclk_tx) begin
    link_valid   <= (tx_edges + 1) % 2 == 0;
    link_pulse   <= (tx_edges + 1) % (2 * SLOT_TX) == 0;
    tx_aligned   <= tx_up;
    tx_slot_lock <= tx_up;
  end

  // Time of each TX pulse word at the TX link output, at the edge that samples it
  always @(posedge sclk_tx) begin
    if (link_valid && link_pulse) begin
      tx_pulse_ns.push_back($realtime / 1000.0);
      if (tx_pulse_ns.size() > 8) void'(tx_pulse_ns.pop_front());
    end
  end

  // RX link: the pulse word lands rx_shift cycles after a TX pulse word's cycle, the sample grid with it.
  // Alignment comes 20 samples after the clock starts, and slot lock at the second pulse after alignment,
  // as the link receiver gives them.
  longint rx_shift = 0;
  bit     rx_up = 1'b0;
  int     rx_pulses_seen = 0;
  real    rx_pulse_ns [$];

  function automatic longint modulo(input longint value, input longint base);
    return ((value % base) + base) % base;
  endfunction

  always @(posedge sclk_rx) begin
    longint cycle;
    cycle = rx_edges + 1;
    rx_valid <= 1'b0;
    rx_pulse <= 1'b0;
    if (rx_up && modulo(cycle - rx_shift, 4) == 0) begin
      rx_valid <= 1'b1;
      if (modulo(cycle - rx_shift, SLOT_CYCLES) == 0) begin
        rx_pulse <= 1'b1;
        rx_pulses_seen++;
      end
    end
    rx_aligned   <= rx_up;
    rx_slot_lock <= rx_up && rx_pulses_seen >= 2;
  end

  always @(posedge sclk_rx) begin
    if (rx_valid && rx_pulse) begin
      rx_pulse_ns.push_back($realtime / 1000.0);
      if (rx_pulse_ns.size() > 8) void'(rx_pulse_ns.pop_front());
    end
  end

  // Correlator model: take every full bank and free it shortly after
  typedef struct {
    real         at_ns;
    logic [15:0] offset;
    logic        mark;
    logic [15:0] seq;
  } bank_t;

  bank_t banks [$];
  int    release_wait = 0;
  bit    holding = 1'b0;
  logic  held_bank;

  always @(posedge clk_corr) begin
    take       <= 1'b0;
    release_en <= 1'b0;
    if (!rst_corr) begin
      if (!holding && ready_valid && !take) begin
        take      <= 1'b1;
        held_bank <= ready_bank;
        holding   <= 1'b1;
        release_wait <= 20;
        banks.push_back('{$realtime / 1000.0, ready_meta[83:68], ready_meta[84], ready_meta[47:32]});
      end else if (holding) begin
        if (release_wait == 0) begin
          release_en   <= 1'b1;
          release_bank <= held_bank;
          holding      <= 1'b0;
        end else begin
          release_wait <= release_wait - 1;
        end
      end
    end else begin
      holding <= 1'b0;
    end
  end

  // Slot markers, each with the guard settings that it was judged against
  typedef struct {
    real         at_ns;
    logic [15:0] offset;
    logic        outside;
    logic        enable;
    logic [15:0] reference;
    logic [15:0] tolerance;
  } marker_t;

  marker_t markers [$];

  always @(posedge sclk_rx) begin
    if (!rst_rx && marker_valid)
      markers.push_back('{$realtime / 1000.0, marker_offset, marker_outside, pulse_enable, pulse_reference,
                          pulse_tolerance});
  end

  // Discards are counted, and every one must be explained by a case change
  int discards = 0;

  always @(posedge clk_corr) if (!rst_corr && discarded) discards++;

  // Cases: an applied offset in us (rounded to whole cycles), a sub-sample phase of the RX clock and data in
  // RX samples, and whether the card must pair across the half-slot edge, which reads as one whole slot less
  typedef struct {
    real   offset_us;
    real   phase;
    bit    jump;
    string what;
  } case_t;

  case_t cases [$];

  // Figures across every case: delta - d in cycles
  real   all_low = 1.0e9, all_high = -1.0e9;
  real   all_sum = 0.0;
  int    all_count = 0;
  int    spoil_case = -1;
  real   spoil_cycles = 0.0;
  bit    absolute_bound = 1'b0;
  int    bound_misses = 0;

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  // Guard decision of the Card Specification, section Guard
  function automatic bit outside(input logic [15:0] offset, input logic enable, input logic [15:0] reference,
                                 input logic [15:0] tolerance);
    int difference;
    difference = signed16(offset) - signed16(reference);
    if (difference < 0) difference = -difference;
    return enable && difference > int'(tolerance);
  endfunction

  // The true offset of the pair that the card must use: RX pulse less TX pulse, taken from the edges.
  // The pair nearest the applied offset is used, since the offset is the same for every pair of a case.
  function automatic real true_offset_cycles(input real expected_us, input bit jump);
    real best, candidate;
    best = 1.0e9;
    foreach (tx_pulse_ns[t])
      foreach (rx_pulse_ns[r]) begin
        candidate = rx_pulse_ns[r] - tx_pulse_ns[t];
        if ((candidate - 1000.0 * expected_us) ** 2 < (best - 1000.0 * expected_us) ** 2) best = candidate;
      end
    return best / CYCLE_NS - (jump ? real'(SLOT_CYCLES) : 0.0);
  endfunction

  // Relock the RX link at a new offset and phase, then judge every marker and token of a few slots
  task automatic run_case(input int index, input case_t c);
    longint shift_ps, whole;
    int     phase_ps;
    int     start;
    real    card_us, d, from_ns, low, high, error, expected;
    int     marker_first, bank_first, tokens, matched, reference_step;
    logic [15:0] reference;
    string  name;

    name = $sformatf("case %0d (%s, %.2f us, phase %.2f sample)", index, c.what, c.offset_us, c.phase);
    $display("[%.3f us] -- %s", $realtime / 1.0e6, name);

    // Stop the RX link and its clock
    rst_rx = 1'b1;
    rx_up  = 1'b0;
    repeat (4) @(posedge sclk_tx);
    rx_clock_run = 1'b0;
    #(20 * CYCLE_PS);

    // Offset in whole cycles of both clocks plus the sub-cycle phase of the RX clock
    shift_ps = longint'(c.offset_us * 1.0e6 / real'(CYCLE_PS)) * CYCLE_PS + longint'(c.phase * 4.0 * CYCLE_PS);
    whole    = shift_ps / CYCLE_PS;
    if (shift_ps < 0 && whole * CYCLE_PS != shift_ps) whole--;
    phase_ps = int'(shift_ps - whole * CYCLE_PS);
    rx_phase_ps = phase_ps;
    rx_shift    = whole;

    // Cover an RX pulse ahead of the decision with the start offset, as the Card Specification, section Arming
    // and the pulse token, requires: S + 512 + L > 30.72 (lambda - delta), with 1.5 us for lambda
    card_us = c.offset_us - (c.jump ? 250.0 : 0.0);
    start   = int'($ceil(30.72 * (1.5 - card_us))) - N_LAG + 40;
    if (start < 64) start = 64;
    start_offset = 12'(start);

    // Restart the clock, release the domain, then align and lock
    rx_pulses_seen = 0;
    rx_pulse_ns.delete();
    rx_edge_base   = -1;
    rx_clock_run   = 1'b1;
    wait (rx_edge_base >= 0 && rx_edges > rx_edge_base + 8);
    @(posedge sclk_rx);
    rst_rx <= 1'b0;
    repeat (80) @(posedge sclk_rx);
    rx_up = 1'b1;
    wait (rx_slot_lock);

    // Judge the markers and tokens of the next slots, the first capture after the relock among them
    from_ns      = $realtime / 1000.0;
    marker_first = markers.size();
    bank_first   = banks.size();
    reference_step = 0;
    while (markers.size() < marker_first + 3 && $realtime / 1000.0 - from_ns < 1_500_000.0) begin
      @(posedge sclk_rx);

      // Move the reference once the first marker is in, so both sides of the tolerance are seen
      if (markers.size() == marker_first + 1 && reference_step == 0) begin
        reference_step = 1;
        case (index % 5)
          0: reference = markers[marker_first].offset;
          1: reference = markers[marker_first].offset + 16'd2;
          2: reference = markers[marker_first].offset - 16'd3;
          3: reference = markers[marker_first].offset + 16'd3;
          default: reference = markers[marker_first].offset - 16'd2;
        endcase
        @(posedge sclk_rx);
        pulse_reference <= reference;
        pulse_enable    <= index % 7 != 6;
      end
    end
    check(markers.size() >= marker_first + 3, $sformatf("%s: three slot markers within 1.5 ms of slot lock", name));

    // Let the bank of the last marker's slot fill, up to 180 us after its marker with the RX pulse late
    #(longint'(200) * 1_000_000);

    // Expected delta in cycles
    d = true_offset_cycles(c.offset_us, c.jump);
    expected = d;
    if (index == spoil_case) begin
      expected += spoil_cycles;
      $display("[%.3f us] expected offset of %s spoiled by %.1f cycles", $realtime / 1.0e6, name, spoil_cycles);
    end

    low  = 1.0e9;
    high = -1.0e9;
    for (int m = marker_first; m < markers.size(); m++) begin
      error = real'(signed16(markers[m].offset)) - expected;
      if (error < low)  low  = error;
      if (error > high) high = error;
      if (markers[m].outside !== outside(markers[m].offset, markers[m].enable, markers[m].reference,
                                         markers[m].tolerance))
        violation($sformatf("%s: marker at %.3f us, offset %0d, reference %0d, tolerance %0d, enable %0d, outside %0d",
                            name, markers[m].at_ns / 1000.0, signed16(markers[m].offset),
                            signed16(markers[m].reference), markers[m].tolerance, markers[m].enable,
                            markers[m].outside));
    end

    // Each token's offset is the marker's of its own slot, the one decided last before the bank became full
    tokens  = 0;
    matched = 0;
    for (int k = bank_first; k < banks.size(); k++) begin
      int slot_marker;
      slot_marker = -1;
      for (int m = marker_first; m < markers.size(); m++)
        if (markers[m].at_ns < banks[k].at_ns && banks[k].at_ns - markers[m].at_ns < 250_000.0) slot_marker = m;
      tokens++;
      error = real'(signed16(banks[k].offset)) - expected;
      if (error < low)  low  = error;
      if (error > high) high = error;
      if (slot_marker < 0) continue;
      matched++;
      if (banks[k].offset !== markers[slot_marker].offset)
        violation($sformatf("%s: snapshot %0d carries offset %0d, the marker of its slot %0d", name, banks[k].seq,
                            signed16(banks[k].offset), signed16(markers[slot_marker].offset)));
      if (banks[k].mark !== outside(banks[k].offset, markers[slot_marker].enable, markers[slot_marker].reference,
                                    markers[slot_marker].tolerance))
        violation($sformatf("%s: snapshot %0d with offset %0d carries mark %0d, reference %0d, tolerance %0d, enable %0d",
                            name, banks[k].seq, signed16(banks[k].offset), banks[k].mark,
                            signed16(markers[slot_marker].reference), markers[slot_marker].tolerance,
                            markers[slot_marker].enable));
    end
    check(tokens >= 2 && matched == tokens,
          $sformatf("%s: %0d snapshots, %0d of them paired with the marker of their slot", name, tokens, matched));

    $display("[%.3f us] %s: d %.3f cycles (%.4f us), markers %0d to %0d, delta - d from %.3f to %.3f cycles",
             $realtime / 1.0e6, name, d, d * CYCLE_NS / 1000.0, signed16(markers[marker_first].offset),
             signed16(markers[markers.size() - 1].offset), low, high);
    check(low > -1000.0 && high < 1000.0,
          $sformatf("%s: every offset pairs %s", name, c.jump ? "across the half-slot edge, one whole slot less"
                                                              : "with the RX pulse of the same slot"));
    check(high - low < 2.5, $sformatf("%s: delta - d within one case spans %.3f cycles, below 2.5", name, high - low));
    if (low < all_low)   all_low  = low;
    if (high > all_high) all_high = high;
    all_sum   += 0.5 * (low + high);
    all_count++;
    if (!(low > BOUND_LOW && high <= BOUND_HIGH)) bound_misses++;
    if (absolute_bound)
      check(low > BOUND_LOW && high <= BOUND_HIGH,
            $sformatf("%s: delta - d from %.3f to %.3f within -1.5 < delta - d <= 1", name, low, high));
  endtask

  // Accepted range, the half-slot edge and sub-sample phases
  initial begin
    real phases [7] = '{0.0, 0.25, 0.5, 0.75, 0.13, 0.41, 0.89};
    real offsets [5] = '{-60.0, -1.0, 1.0, 60.0, 120.0};
    string only_cases;
    int    chosen [int];

    void'($value$plusargs("spoil_case=%d", spoil_case));
    void'($value$plusargs("spoil_cycles=%f", spoil_cycles));
    absolute_bound = $test$plusargs("absolute_bound");
    // A comma-separated list of case numbers runs only those
    if ($value$plusargs("only_cases=%s", only_cases)) begin
      int number;
      number = 0;
      for (int i = 0; i <= only_cases.len(); i++) begin
        if (i == only_cases.len() || only_cases[i] == ",") begin
          chosen[number] = 1;
          number = 0;
        end else begin
          number = 10 * number + int'(only_cases[i] - "0");
        end
      end
    end

    foreach (phases[p]) cases.push_back('{-120.0, phases[p], 1'b0, "RX well ahead"});
    foreach (phases[p]) cases.push_back('{0.0, phases[p], 1'b0, "near zero"});
    foreach (offsets[o]) cases.push_back('{offsets[o], (o % 2) ? 0.41 : 0.0, 1'b0, "within the range"});
    foreach (phases[p]) cases.push_back('{126.1, phases[p], 1'b0, "inside the half-slot edge"});
    foreach (phases[p]) cases.push_back('{126.3, phases[p], 1'b1, "beyond the half-slot edge"});
    cases.push_back('{-120.0, 0.0, 1'b0, "RX well ahead again"});

    // Start both links and capture
    #(10 * CYCLE_PS);
    rst_tx   = 1'b0;
    rst_corr = 1'b0;
    tx_up    = 1'b1;
    run      = 1'b1;
    wait (tx_pulse_ns.size() >= 2);

    foreach (cases[i]) if (chosen.size() == 0 || chosen.exists(i)) run_case(i, cases[i]);

    // Every case against one constant
    if (all_count > 0) begin
      $display("[%.3f us] delta - d over %0d cases: %.3f to %.3f cycles, centre %.3f, mean of the case centres %.3f",
               $realtime / 1.0e6, all_count, all_low, all_high, 0.5 * (all_low + all_high), all_sum / all_count);
      check(all_high - all_low < 2.5,
            $sformatf("delta - d over every offset and phase spans %.3f cycles, below 2.5", all_high - all_low));
      if (!absolute_bound)
        $display("[%.3f us] NOTE absolute bound -1.5 < delta - d <= 1 not judged (no +absolute_bound), %0d of %0d cases outside it",
                 $realtime / 1.0e6, bound_misses, all_count);
    end
    $display("%0d discards over the run", discards);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(longint'(200) * 1_000_000_000);
    violation("run past 200 ms simulated");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
