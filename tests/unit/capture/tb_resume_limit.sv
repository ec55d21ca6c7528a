// Resume-limit refusal at its edge

module tb_resume_limit;
  import pim_pkg::*;

  localparam realtime PERIOD      = 8138ps;
  localparam int      SLOT_CYCLES = 4 * SLOT_RX;

  // Resume limit in RX samples, and the spread of the RX engine's delay
  // estimate above the true delay, both from the Card Specification. The
  // outcome of every case follows from these figures, never from the RTL.
  localparam real LIMIT       = 5621.0;
  localparam real EXCESS_LOW  = 1.35;
  localparam real EXCESS_HIGH = 2.12;

  // Case, from plusargs
  int    offset_cycles = 0;
  real   phase         = 0.25;
  int    start         = 0;
  int    lag           = 0;
  string expect_word   = "";

  logic sclk_tx = 1'b0, sclk_rx = 1'b0, clk_corr = 1'b0;
  logic rst_tx = 1'b1, rst_rx = 1'b1, rst_corr = 1'b1;

  // Link-output streams. Each pulse is high in the cycle after the edge of
  // its cycle number. Every RX word carries its slot and its sample number in
  // the slot, so the window read back shows which pulse the engine took.
  logic    tx_valid = 1'b0, tx_pulse = 1'b0;
  logic    rx_valid = 1'b0, rx_pulse = 1'b0;
  logic    links_locked = 1'b0;
  iq16_t   tx_sample [TX_BRANCHES];
  iq16_t   rx_sample [RX_BRANCHES];
  longint  tx_cycle = 0, rx_cycle = 0;

  always @(posedge sclk_tx) begin
    tx_cycle <= tx_cycle + 1;
    tx_valid <= tx_cycle % 2 == 0;
    tx_pulse <= tx_cycle % SLOT_CYCLES == 0;
  end

  always @(posedge sclk_rx) begin
    automatic longint shifted = rx_cycle - offset_cycles + 64 * SLOT_CYCLES;
    rx_cycle <= rx_cycle + 1;
    rx_valid <= shifted % 4 == 0;
    rx_pulse <= shifted % SLOT_CYCLES == 0;
    for (int b = 0; b < RX_BRANCHES; b++)
      rx_sample[b] <= '{i: 16'(shifted / SLOT_CYCLES - 64), q: 16'((shifted % SLOT_CYCLES) / 4)};
  end

  // Design
  logic       basis_valid, basis_pulse, tx_capture_idle;
  iq16_t      basis [STREAMS];
  logic [2:0] norm_shift [TX_BRANCHES];

  basis_generators u_generators (
    .clk(sclk_tx), .rst(rst_tx), .in_valid(tx_valid), .in_pulse(tx_pulse), .in_sample(tx_sample),
    .nco_increment(32'h0800_0000), .norm_shift(norm_shift), .basis_select(8'h00),
    .out_valid(basis_valid), .out_pulse(basis_pulse), .out_sample(basis));

  logic              ready_valid, ready_bank, captured, discarded, wrong_tag, resume_refused;
  logic [META_W-1:0] ready_meta;
  logic [2:0]        discard_cause;
  logic              take = 1'b0, release_en = 1'b0, release_bank = 1'b0;
  logic              rd_bank = 1'b0;
  logic [9:0]        rx_rd_addr = '0;
  logic              marker_valid, marker_outside;
  logic [15:0]       marker_offset;
  iq16_t             basis_rd_data;
  iq16_t             rx_rd_data [RX_BRANCHES];
  logic              run = 1'b0;

  snapshot_capture dut (
    .sclk_tx(sclk_tx), .rst_tx(rst_tx), .basis_valid(basis_valid), .basis_pulse(basis_pulse),
    .basis(basis), .tx_aligned(1'b1), .tx_slot_lock(links_locked), .tx_word_error(1'b0),
    .tx_settings_updated(1'b0), .tx_generation(8'd1), .tx_selection(20'd0),
    .tx_capture_idle(tx_capture_idle),
    .sclk_rx(sclk_rx), .rst_rx(rst_rx), .rx_valid(rx_valid), .rx_pulse(rx_pulse),
    .rx_sample(rx_sample), .rx_aligned(1'b1), .rx_slot_lock(links_locked), .rx_word_error(1'b0),
    .pulse_enable(1'b0), .pulse_reference(16'd0), .pulse_tolerance(16'd0),
    .marker_valid(marker_valid), .marker_offset(marker_offset), .marker_outside(marker_outside),
    .clk_corr(clk_corr), .rst_corr(rst_corr), .run(run), .start_offset(12'(start)),
    .lag_offset(12'(lag)), .generation(8'd1), .ready_valid(ready_valid), .ready_bank(ready_bank),
    .ready_meta(ready_meta), .take(take), .release_en(release_en), .release_bank(release_bank),
    .rd_bank(rd_bank), .basis_rd_stream(3'd0), .basis_rd_addr(11'd0), .basis_rd_data(basis_rd_data),
    .rx_rd_addr(rx_rd_addr), .rx_rd_data(rx_rd_data), .captured(captured), .discarded(discarded),
    .discard_cause(discard_cause), .wrong_tag(wrong_tag), .resume_refused(resume_refused));

  // Results
  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0t ns] check %s: ok", $time / 1000, what);
    end else begin
      failed++;
      $display("[%0t ns] check %s: FAIL", $time / 1000, what);
    end
    $fflush();
  endfunction

  // Outcomes at the clk_corr ports
  int          discards = 0, refusals = 0, other_discards = 0, captures = 0;
  int          last_cause = -1;
  bit          refused_level_seen = 1'b0;

  always @(posedge clk_corr) begin
    if (discarded) begin
      discards++;
      last_cause = int'(discard_cause);
      if (discard_cause == 3'd5) refusals++;
      else other_discards++;
      $display("[%0t ns] bank discarded, cause %0d", $time / 1000, discard_cause);
    end
    if (captured) begin
      captures++;
      $display("[%0t ns] bank captured", $time / 1000);
    end
    if (resume_refused) refused_level_seen = 1'b1;
  end

  // Read the first and last RX word of branch 0 from the ready bank
  task automatic read_rx(input logic bank, input int index, output iq16_t word);
    @(posedge clk_corr);
    rd_bank    <= bank;
    rx_rd_addr <= 10'(index);
    repeat (4) @(posedge clk_corr);
    word = rx_rd_data[0];
  endtask

  // Sequence
  initial begin
    real    delay, low_estimate, high_estimate;
    bit     must_refuse;
    string  verdict;
    longint deadline;
    int     first_slot;
    iq16_t  first_word, last_word;
    int     window;

    for (int t = 0; t < TX_BRANCHES; t++) begin
      tx_sample[t]  = '{i: 16'(1000 * t), q: 16'(-300 * t)};
      norm_shift[t] = 3'd0;
    end
    void'($value$plusargs("offset=%d", offset_cycles));
    void'($value$plusargs("phase=%f", phase));
    void'($value$plusargs("start=%d", start));
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("expect=%s", expect_word));

    // Decide the outcome from the specification's bounds on the estimate
    delay         = (real'(offset_cycles) + phase) / 4.0;
    low_estimate  = delay + EXCESS_LOW;
    high_estimate = delay + EXCESS_HIGH;
    must_refuse   = real'(start + lag) + low_estimate > LIMIT;
    if (must_refuse)                                     verdict = "must be refused";
    else if (real'(start + lag) + high_estimate <= LIMIT) verdict = "must be accepted";
    else                                                 verdict = "may go either way";
    $display("resume limit bench: RX pulse %0d + %.2f cycles after the TX pulse (%.4f samples), S %0d, L %0d, S + L %0d",
             offset_cycles, phase, delay, start, lag, start + lag);
    $display("S + L plus the estimate lies in %.2f to %.2f against %.0f, so the token %s",
             real'(start + lag) + low_estimate, real'(start + lag) + high_estimate, LIMIT, verdict);

    // A case inside the estimate's spread or against its own label decides nothing
    check(must_refuse || real'(start + lag) + high_estimate <= LIMIT,
          "the case lies outside the spread of the delay estimate");
    check(expect_word == (must_refuse ? "refuse" : "accept"),
          $sformatf("the case list expects '%s'", expect_word));
    check(start >= 0 && start < 4096 && lag >= 0 && lag < 4096 && delay > -SLOT_RX / 4 && delay < SLOT_RX / 2,
          "offsets within 12 bits and the RX pulse inside the pairing rule");

    fork
      forever begin sclk_tx = 1'b1; #(PERIOD / 2); sclk_tx = 1'b0; #(PERIOD / 2); end
      begin #(phase * PERIOD); forever begin sclk_rx = 1'b1; #(PERIOD / 2); sclk_rx = 1'b0; #(PERIOD / 2); end end
      forever begin clk_corr = 1'b1; #5555ps; clk_corr = 1'b0; #5556ps; end
    join_none

    // Release the resets, lock both links after their first pulses, and arm in mid-slot
    #100ns;
    rst_tx   = 1'b0;
    rst_rx   = 1'b0;
    rst_corr = 1'b0;
    while (tx_cycle < SLOT_CYCLES / 4) @(posedge sclk_tx);
    links_locked = 1'b1;
    while (tx_cycle < SLOT_CYCLES / 2) @(posedge sclk_tx);
    $display("[%0t ns] links locked, run set", $time / 1000);
    run = 1'b1;
    first_slot = 1;

    // Wait for the outcome of the capture on the next TX pulse
    deadline = $time + longint'(2 * SLOT_CYCLES) * longint'(PERIOD);
    while (discards + captures == 0 && $time < deadline) @(posedge clk_corr);
    @(posedge clk_corr);

    if (must_refuse) begin
      check(captures == 0 && discards == 1 && last_cause == 5,
            $sformatf("first token refused for the resume limit (%0d captures, %0d discards, last cause %0d)",
                      captures, discards, last_cause));
      check(resume_refused, "resume_refused set by the refusal");

      // The re-armed bank meets the same sum and delay on the next slot
      deadline = $time + longint'(SLOT_CYCLES + SLOT_CYCLES / 4) * longint'(PERIOD);
      while (discards + captures < 2 && $time < deadline) @(posedge clk_corr);
      @(posedge clk_corr);
      check(captures == 0 && refusals == 2 && other_discards == 0 && resume_refused,
            $sformatf("re-armed token refused again on the next slot (%0d captures, %0d refusals, %0d other discards)",
                      captures, refusals, other_discards));
    end else begin
      check(captures == 1 && discards == 0 && ready_valid,
            $sformatf("token accepted and its bank full (%0d captures, %0d discards, last cause %0d)",
                      captures, discards, last_cause));
      check(!refused_level_seen, "resume_refused never set");
      check(int'(ready_meta[31:20]) == start && int'(ready_meta[19:8]) == lag,
            $sformatf("bank carries S %0d and L %0d", ready_meta[31:20], ready_meta[19:8]));

      // The RX window must start S + N_LAG + L samples after the RX pulse of the TX pulse's slot
      take <= 1'b1;
      @(posedge clk_corr);
      take <= 1'b0;
      window = start + N_LAG + lag;
      read_rx(ready_bank, 0, first_word);
      read_rx(ready_bank, N_RX - 1, last_word);
      check(int'(first_word.i) == first_slot && int'(first_word.q) == window,
            $sformatf("first RX word from slot %0d sample %0d, expected slot %0d sample %0d",
                      first_word.i, first_word.q, first_slot, window));
      check(int'(last_word.i) == first_slot && int'(last_word.q) == window + N_RX - 1,
            $sformatf("last RX word from slot %0d sample %0d, expected slot %0d sample %0d",
                      last_word.i, last_word.q, first_slot, window + N_RX - 1));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
