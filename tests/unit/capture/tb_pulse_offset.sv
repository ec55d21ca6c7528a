// Pulse offset from the token and the slot marker

// The basis generators and snapshot_capture run from link-output streams
// whose RX slot pulse comes a chosen number of sclk_rx cycles after the TX
// pulse, with sclk_rx a chosen fraction of a cycle behind sclk_tx. Every
// marker and every accepted snapshot must give the applied offset within
// the Card Specification's bound, and the token and the marker must agree.
module tb_pulse_offset;
  import pim_pkg::*;

  localparam realtime PERIOD      = 8138ps;
  localparam int      SLOT_CYCLES = 4 * SLOT_RX;
  localparam int      TOKEN_DELAY = 145;

  // Applied offset, guard settings and run length
  int      offset_cycles = 0;
  real     phase         = 0.25;
  int      reference     = 0;
  int      tolerance     = 0;
  bit      guard_on      = 1'b0;
  int      slots         = 20;
  real     spoil         = 0.0;

  logic sclk_tx = 1'b0, sclk_rx = 1'b0, clk_corr = 1'b0;
  logic rst_tx = 1'b1, rst_rx = 1'b1, rst_corr = 1'b1;

  // Link-output streams. Each pulse is high in the cycle after the edge of
  // its cycle number, so the RX pulse follows the TX pulse by offset_cycles
  // plus phase. Slot lock comes two slots after the first pulse.
  logic    tx_valid = 1'b0, tx_pulse = 1'b0, tx_lock = 1'b0;
  logic    rx_valid = 1'b0, rx_pulse = 1'b0, rx_lock = 1'b0;
  iq16_t   tx_sample [TX_BRANCHES];
  iq16_t   rx_sample [RX_BRANCHES];
  longint  tx_cycle = 0, rx_cycle = 0;

  always @(posedge sclk_tx) begin
    tx_cycle <= tx_cycle + 1;
    tx_valid <= tx_cycle % 2 == 0;
    tx_pulse <= tx_cycle % SLOT_CYCLES == 0;
    tx_lock  <= tx_cycle > 2 * SLOT_CYCLES;
  end

  always @(posedge sclk_rx) begin
    automatic longint shifted = rx_cycle - offset_cycles + 64 * SLOT_CYCLES;
    rx_cycle <= rx_cycle + 1;
    rx_valid <= shifted % 4 == 0;
    rx_pulse <= shifted % SLOT_CYCLES == 0;
    rx_lock  <= rx_cycle > 3 * SLOT_CYCLES;
  end

  // Design
  logic  basis_valid, basis_pulse, tx_capture_idle;
  iq16_t basis [STREAMS];
  logic [2:0] norm_shift [TX_BRANCHES];

  basis_generators u_generators (
    .clk(sclk_tx), .rst(rst_tx), .in_valid(tx_valid), .in_pulse(tx_pulse), .in_sample(tx_sample),
    .nco_increment(32'h0800_0000), .norm_shift(norm_shift), .basis_select(8'h00),
    .out_valid(basis_valid), .out_pulse(basis_pulse), .out_sample(basis));

  logic                 ready_valid, ready_bank, captured, discarded, wrong_tag, resume_refused;
  logic [META_W-1:0]    ready_meta;
  logic [2:0]           discard_cause;
  logic                 take = 1'b0, release_en = 1'b0, release_bank = 1'b0;
  logic                 marker_valid, marker_outside;
  logic [15:0]          marker_offset;
  iq16_t                basis_rd_data;
  iq16_t                rx_rd_data [RX_BRANCHES];
  logic                 run = 1'b0;
  logic [15:0]          pulse_reference, pulse_tolerance;

  assign pulse_reference = 16'(reference);
  assign pulse_tolerance = 16'(tolerance);

  snapshot_capture dut (
    .sclk_tx(sclk_tx), .rst_tx(rst_tx), .basis_valid(basis_valid), .basis_pulse(basis_pulse),
    .basis(basis), .tx_aligned(1'b1), .tx_slot_lock(tx_lock), .tx_word_error(1'b0),
    .tx_settings_updated(1'b0), .tx_generation(8'd1), .tx_selection(20'd0),
    .tx_capture_idle(tx_capture_idle),
    .sclk_rx(sclk_rx), .rst_rx(rst_rx), .rx_valid(rx_valid), .rx_pulse(rx_pulse),
    .rx_sample(rx_sample), .rx_aligned(1'b1), .rx_slot_lock(rx_lock), .rx_word_error(1'b0),
    .pulse_enable(guard_on), .pulse_reference(pulse_reference), .pulse_tolerance(pulse_tolerance),
    .marker_valid(marker_valid), .marker_offset(marker_offset), .marker_outside(marker_outside),
    .clk_corr(clk_corr), .rst_corr(rst_corr), .run(run), .start_offset(12'd400),
    .lag_offset(12'd0), .generation(8'd1), .ready_valid(ready_valid), .ready_bank(ready_bank),
    .ready_meta(ready_meta), .take(take), .release_en(release_en), .release_bank(release_bank),
    .rd_bank(1'b0), .basis_rd_stream(3'd0), .basis_rd_addr(11'd0), .basis_rd_data(basis_rd_data),
    .rx_rd_addr(10'd0), .rx_rd_data(rx_rd_data), .captured(captured), .discarded(discarded),
    .discard_cause(discard_cause), .wrong_tag(wrong_tag), .resume_refused(resume_refused));

  // Results
  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("[%0t ns] FAIL %s", $time / 1000, what);
    end
  endfunction

  // Applied offset in cycles, taken into the pairing rule's range around TOKEN_DELAY
  function automatic real applied();
    real value = real'(offset_cycles) + phase + spoil;
    while (value > TOKEN_DELAY + SLOT_CYCLES / 2) value -= SLOT_CYCLES;
    while (value <= TOKEN_DELAY - SLOT_CYCLES / 2) value += SLOT_CYCLES;
    return value;
  endfunction

  function automatic bit outside(input int measured);
    int difference = measured - reference;
    return guard_on && (difference > tolerance || difference < -tolerance);
  endfunction

  // Compare every marker and every accepted snapshot
  int markers = 0, snapshots = 0, first_marker = 0;
  bit have_marker = 1'b0;

  always @(posedge sclk_rx) begin
    if (marker_valid) begin
      automatic int  measured = int'($signed(marker_offset));
      automatic real error    = real'(measured) - applied();
      markers++;
      if (!have_marker) begin
        have_marker  = 1'b1;
        first_marker = measured;
        $display("marker offset %0d cycles, applied %.2f, error %.2f", measured, applied(), error);
      end
      check(error > -1.5 && error <= 1.0,
            $sformatf("marker offset %0d, applied %.2f, error %.2f outside -1.5 to 1", measured, applied(), error));

      // Without route delay or a late first stage the error is 1 - phase exactly
      check(error >= 0.0 && error < 1.0,
            $sformatf("marker offset %0d, applied %.2f, error %.2f outside [0, 1) of a zero-delay run",
                      measured, applied(), error));
      check(measured == first_marker, $sformatf("marker offset %0d moved from %0d", measured, first_marker));
      check(marker_outside == outside(measured),
            $sformatf("marker outside %0b for offset %0d, reference %0d, tolerance %0d",
                      marker_outside, measured, reference, tolerance));
    end
  end

  always @(posedge clk_corr) begin
    take       <= 1'b0;
    release_en <= 1'b0;
    if (ready_valid && !take) begin
      automatic int measured = int'($signed(ready_meta[83:68]));
      snapshots++;
      $display("snapshot %0d: token offset %0d, mark %0b", snapshots, measured, ready_meta[84]);
      check(have_marker && measured == first_marker,
            $sformatf("token offset %0d differs from the marker's %0d", measured, first_marker));
      check(ready_meta[84] == outside(measured), $sformatf("token mark %0b for offset %0d", ready_meta[84], measured));
      take         <= 1'b1;
      release_en   <= 1'b1;
      release_bank <= ready_bank;
    end
  end

  // Clocks and sequence
  initial begin
    for (int t = 0; t < TX_BRANCHES; t++) begin
      tx_sample[t]  = '{i: 16'(1000 * t), q: 16'(-300 * t)};
      norm_shift[t] = 3'd0;
    end
    for (int b = 0; b < RX_BRANCHES; b++) rx_sample[b] = '{i: 16'(b), q: 16'(-b)};
    void'($value$plusargs("offset=%d", offset_cycles));
    void'($value$plusargs("phase=%f", phase));
    void'($value$plusargs("reference=%d", reference));
    void'($value$plusargs("tolerance=%d", tolerance));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("spoil=%f", spoil));
    guard_on = $test$plusargs("guard");
    $display("pulse offset bench: offset %0d cycles, sclk_rx %.2f cycle behind, guard %0b reference %0d tolerance %0d",
             offset_cycles, phase, guard_on, reference, tolerance);

    fork
      forever begin sclk_tx = 1'b1; #(PERIOD / 2); sclk_tx = 1'b0; #(PERIOD / 2); end
      begin #(phase * PERIOD); forever begin sclk_rx = 1'b1; #(PERIOD / 2); sclk_rx = 1'b0; #(PERIOD / 2); end end
      forever begin clk_corr = 1'b1; #5555ps; clk_corr = 1'b0; #5556ps; end
      begin
        #100ns;
        rst_tx = 1'b0;
        rst_rx = 1'b0;
        rst_corr = 1'b0;
        #1us;
        run = 1'b1;
      end
    join_none

    repeat (slots * SLOT_CYCLES) @(posedge sclk_tx);
    check(markers >= slots - 5, $sformatf("%0d markers in %0d slots", markers, slots));
    check(snapshots >= 2, $sformatf("%0d snapshots accepted", snapshots));
    $display("%0d markers, %0d snapshots", markers, snapshots);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
