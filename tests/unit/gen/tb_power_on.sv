// Generator controls from power-on, four-state

module tb_power_on;

  // Cycles from in_pulse to out_pulse, as tb_reset_in_flight checks them
  localparam int LATENCY = 139;

  logic         clk = 1'b0;
  logic         rst = 1'b0;
  logic         in_valid = 1'bx;
  logic         in_pulse = 1'bx;
  logic [127:0] in_sample = 'x;
  logic [31:0]  nco_increment = 32'd3254779904;
  logic [11:0]  norm_shift = 12'b010_001_001_000;
  logic [7:0]   basis_select = 8'h00;
  logic         out_valid, out_pulse;
  logic [255:0] out_sample;

  // The generators as Yosys elaborates them, with flat ports, since Icarus
  // rejects the RTL
  basis_generators dut (
    .clk(clk), .rst(rst), .in_valid(in_valid), .in_pulse(in_pulse), .in_sample(in_sample),
    .nco_increment(nco_increment), .norm_shift(norm_shift), .basis_select(basis_select),
    .out_valid(out_valid), .out_pulse(out_pulse), .out_sample(out_sample)
  );

  always #4 clk = !clk;

  // Below the domain reset of the link monitor's start-up, as in tb_reset_in_flight
  int reset_cycles = 16;
  int quiet_samples = 400;
  int corrupt = 0;
  int failed = 0;
  int passed = 0;

  // Count cycles in the middle of each cycle, where everything is settled
  int  cycle = 0;
  bit  released = 1'b0;
  int  unknown_controls = 0;
  int  first_unknown = -1;
  int  outputs = 0;
  int  unknown_words = 0;
  int  last_unknown_word = -1;
  int  pulses_out = 0;
  int  pulse_cycle = -1;
  int  expect_cycle = -1;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (released) begin
      if ((out_valid !== 1'b0 && out_valid !== 1'b1) || (out_pulse !== 1'b0 && out_pulse !== 1'b1)) begin
        if (unknown_controls < 4)
          $display("FAIL cycle %0d: out_valid %b, out_pulse %b", cycle, out_valid, out_pulse);
        if (first_unknown < 0) first_unknown = cycle;
        unknown_controls++;
      end
      if (out_valid === 1'b1) begin
        outputs++;
        if (^out_sample === 1'bx) begin
          unknown_words++;
          last_unknown_word = outputs;
        end
      end
      if (in_valid === 1'b1 && in_pulse === 1'b1) expect_cycle = cycle + LATENCY + corrupt;
      if (out_pulse === 1'b1) begin
        pulses_out++;
        if (expect_cycle < 0) begin
          $display("FAIL cycle %0d: pulse out before any input pulse", cycle);
          failed++;
        end else if (cycle != expect_cycle) begin
          $display("FAIL cycle %0d: pulse out, expected one at cycle %0d", cycle, expect_cycle);
          failed++;
        end else begin
          $display("pulse out %0d cycles after its input", LATENCY + corrupt);
          passed++;
        end
      end else if (cycle == expect_cycle) begin
        $display("FAIL cycle %0d: no pulse out %0d cycles after its input (out_pulse %b)", cycle,
                 LATENCY + corrupt, out_pulse);
        failed++;
      end
    end
  end

  // Drive input samples on every second cycle, a time step after the edge
  task automatic samples(int count, bit pulse_first);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      in_valid = 1'b1;
      in_pulse = pulse_first && n == 0;
      in_sample = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_pulse = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("quiet=%d", quiet_samples));
    void'($value$plusargs("corrupt=%d", corrupt));

    // Power-on: a few cycles with every input unknown, then the reset with
    // the inputs low as the link holds them
    $display("power-on: reset of %0d cycles with the clock running", reset_cycles);
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b1;
    in_valid = 1'b0;
    in_pulse = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #1;
    rst = 1'b0;
    released = 1'b1;

    // Quiet traffic, then one slot pulse
    $display("power-on: %0d samples without a pulse", quiet_samples);
    samples(quiet_samples, 1'b0);
    if (pulses_out != 0 || outputs < quiet_samples / 2 - LATENCY / 4) begin
      $display("FAIL %0d pulses and %0d outputs in %0d quiet samples", pulses_out, outputs, quiet_samples);
      failed++;
    end
    $display("power-on: first slot pulse");
    samples(1 + LATENCY / 2 + 200, 1'b1);
    if (pulses_out != 1) begin
      $display("FAIL %0d pulses out, expected exactly one", pulses_out);
      failed++;
    end

    if (unknown_controls != 0) begin
      $display("FAIL out_valid or out_pulse unknown on %0d cycles after the release, first at cycle %0d",
               unknown_controls, first_unknown);
      failed++;
    end else passed++;
    $display("power-on: %0d outputs after the release, %0d of them with unknown sample bits (the last was output %0d)",
             outputs, unknown_words, last_unknown_word);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "generator controls from power-on failed");
    $finish;
  end

endmodule
