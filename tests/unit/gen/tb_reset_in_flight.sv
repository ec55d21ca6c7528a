// Generator reset with slot pulses in flight

module tb_reset_in_flight;
  import pim_pkg::*;

  // Cycles from in_pulse to out_pulse, each high in the cycle after the edge
  // that registers it. The Card Specification (section Pulse-offset guard,
  // Error bound) gives 139 for out_pulse, and tb_pulse_offset holds the same
  // path inside its TOKEN_DELAY.
  localparam int LATENCY = 139;

  // Input samples of quiet traffic around every round
  localparam int QUIET = 120;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_pulse = 1'b0;
  iq16_t       in_sample [TX_BRANCHES];
  logic [31:0] nco_increment = 32'd3254779904;
  logic [2:0]  norm_shift [TX_BRANCHES];
  logic [7:0]  basis_select = 8'h00;
  logic        out_valid, out_pulse;
  iq16_t       out_sample [STREAMS];

  basis_generators dut (.*);

  always #4 clk = !clk;

  // The link monitor's start-up holds the domain reset for 16 clk_host
  // cycles after sclk_tx restarts, and the synchronizer adds three edges, so
  // 16 cycles with the clock running is below any reset the card makes
  int reset_cycles = 16;
  int corrupt = 0;
  int failed = 0;
  int passed = 0;

  // Expected output cycles of the pulses that must come out
  int  expect_cycle [$];
  int  cycle = 0;
  int  last_reset_cycle = -1;

  // Watch both ends in the middle of the cycle, where the inputs, the reset
  // and the outputs are all settled
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      last_reset_cycle <= cycle;
      expect_cycle.delete();
    end
    if (in_valid && in_pulse && !rst) expect_cycle.push_back(cycle + LATENCY + corrupt);

    if (out_pulse !== 1'b0 && out_pulse !== 1'b1) begin
      $display("FAIL cycle %0d: out_pulse unknown", cycle);
      failed++;
    end else if (out_pulse && !out_valid) begin
      $display("FAIL cycle %0d: out_pulse without out_valid", cycle);
      failed++;
    end

    if (out_pulse === 1'b1) begin
      if (expect_cycle.size() != 0 && expect_cycle[0] == cycle) begin
        void'(expect_cycle.pop_front());
        passed++;
      end else begin
        $display("FAIL cycle %0d: pulse out, %0d cycles after the reset ended, expected none before cycle %0d",
                 cycle, cycle - last_reset_cycle, expect_cycle.size() != 0 ? expect_cycle[0] : -1);
        failed++;
      end
    end else if (expect_cycle.size() != 0 && expect_cycle[0] == cycle) begin
      void'(expect_cycle.pop_front());
      $display("FAIL cycle %0d: no pulse out %0d cycles after its input", cycle, LATENCY + corrupt);
      failed++;
    end
  end

  // Drive one cycle. Inputs change a time step after the edge, as a register's
  // output would, so that no simulator takes them on the edge itself.
  task automatic step(bit valid, bit pulse);
    @(posedge clk);
    #1;
    in_valid = valid;
    in_pulse = valid && pulse;
    if (valid)
      for (int t = 0; t < TX_BRANCHES; t++) in_sample[t] = '{i: 16'($urandom), q: 16'($urandom)};
  endtask

  // Drive input samples on every second cycle, a pulse on the last when asked
  task automatic samples(int count, bit pulse_last);
    for (int n = 0; n < count; n++) begin
      step(1'b1, pulse_last && n == count - 1);
      step(1'b0, 1'b0);
    end
  endtask

  // Report where the pulses are when the reset comes, in branch 0
  int held_line = 0;
  int held_buffer = 0;
  int held_both = 0;

  function automatic bit line_holds_pulse();
    return dut.branch[0].u_generator.u_interpolator.pulse_r
        || dut.branch[0].u_generator.u_interpolator.pulse_line != '0;
  endfunction

  function automatic bit buffer_holds_pulse();
    bit found = 1'b0;
    for (int k = 0; k < 4; k++)
      if (dut.branch[0].u_generator.u_first.odd_half[1].memory[k][72]) found = 1'b1;
    return found;
  endfunction

  // Assert the reset after the current cycle, hold it with the clock running,
  // and release it on an edge as the domain reset synchronizer does
  task automatic reset_now(int cycles, output bit line, output bit buffer);
    @(posedge clk);
    line   = line_holds_pulse();
    buffer = buffer_holds_pulse();
    held_line += int'(line);
    held_buffer += int'(buffer);
    held_both += int'(line && buffer);
    #1;
    rst = 1'b1;
    in_valid = 1'b0;
    in_pulse = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  // One round: pulses on the given samples of the lead, a reset `lead`
  // cycles after the first of them, then a new pulse on input sample `after`
  // from the release
  int rounds = 0;

  task automatic round(int pulse_samples [$], int lead, int after, int hold);
    bit line, buffer;
    int failed_before = failed;

    samples(QUIET, 1'b0);
    for (int n = 0; n < lead; n++) begin
      bit pulse = 1'b0;
      foreach (pulse_samples[p]) if (2 * pulse_samples[p] == n) pulse = 1'b1;
      step(n % 2 == 0, pulse);
    end
    reset_now(hold, line, buffer);
    samples(after + 1, 1'b1);
    samples(LATENCY / 2 + QUIET, 1'b0);
    rounds++;
    if (failed != failed_before)
      $display("  in round %0d: pulses on samples %p, reset %0d cycles after the first for %0d cycles, new pulse on sample %0d, pulse in the line %0b, in the odd buffer %0b",
               rounds, pulse_samples, lead, hold, after, line, buffer);
  endtask

  initial begin
    int afters [] = '{0, 1, 2, 3, 4, 5, 7, 11, 40};

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("corrupt=%d", corrupt));
    for (int t = 0; t < TX_BRANCHES; t++) begin
      norm_shift[t] = 3'(t % 3);
      in_sample[t] = '0;
    end

    repeat (20) @(posedge clk);
    #1;
    rst = 1'b0;

    // A pulse alone, released before a reset, for the latency
    $display("reset in flight: latency of a pulse from power-on");
    samples(QUIET, 1'b1);
    samples(LATENCY / 2 + QUIET, 1'b0);

    // A lone pulse at every distance before the reset, so that it sits in
    // every stage and every buffer entry when the reset comes
    $display("reset in flight: lone pulse 1 to 180 cycles before a reset of %0d cycles", reset_cycles);
    for (int lead = 1; lead <= 180; lead++)
      round('{0}, lead, afters[lead % afters.size()], reset_cycles);

    // A pulse on every fourth sample, so that the interpolator line and the
    // odd buffer both hold one, at every phase of the reset against the pattern
    $display("reset in flight: a pulse every fourth sample, reset at eight phases");
    for (int shift = 0; shift < 8; shift++) begin
      int pattern [$];
      pattern.delete();
      for (int s = 0; s < 60; s += 4) pattern.push_back(s);
      round(pattern, 120 + shift, afters[shift], reset_cycles);
    end

    // Every round must have met each case it is meant to
    $display("reset in flight: %0d rounds, a pulse in the interpolator line at %0d resets, in the odd buffer at %0d, in both at %0d",
             rounds, held_line, held_buffer, held_both);
    if (held_both < 8) begin
      $display("FAIL the pulse pattern reached the reset in both stages only %0d times", held_both);
      failed++;
    end
    if (held_line < 16 || held_buffer < 16) begin
      $display("FAIL too few resets with a pulse in the line or the buffer");
      failed++;
    end
    if (expect_cycle.size() != 0) begin
      $display("FAIL %0d pulses still expected at the end", expect_cycle.size());
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset in flight failed");
    $finish;
  end

endmodule
