// Link clock monitor testbench

`timescale 1ns / 1ps

module tb_link_monitor;

  localparam int WINDOW = 125;
  localparam int QUALIFY = 10;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        sclk_toggle = 1'b0;
  logic        soft_reset = 1'b0;
  logic        clock_present, eclk_stop, gear_reset, domain_reset;
  logic [15:0] clock_losses;

  always #4 clk = ~clk;

  link_monitor dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", what);
  endtask

  // Transitions per window of 125 clk cycles, spread evenly so that every
  // run of 125 cycles holds exactly that many; 0 stops the clock. A gap holds
  // the toggle for that many cycles once every gap_every cycles.
  int rate = 123;
  int gap = 0;
  int gap_every = 0;
  int phase = 0;
  int cycle = 0;
  int held = 0;

  always @(negedge clk) begin
    cycle++;
    if (gap > 0 && gap_every > 0 && cycle % gap_every == 0) held = gap;
    if (held > 0) begin
      held--;
    end else if (rate > 0) begin
      phase += rate;
      if (phase >= WINDOW) begin
        phase -= WINDOW;
        sclk_toggle = ~sclk_toggle;
      end
    end
  end

  // Cycles until clock_present reaches the given level, or -1 after the limit
  task automatic wait_present(input bit level, input int limit, output int cycles);
    cycles = -1;
    for (int c = 1; c <= limit; c++) begin
      @(posedge clk);
      #1;
      if (clock_present == level) begin
        cycles = c;
        return;
      end
    end
  endtask

  // Run a clock until presence or the limit, and say whether it was declared
  task automatic judge(input int new_rate, input int new_gap, input int every, input int windows,
                       output int cycles);
    rate = new_rate;
    gap = new_gap;
    gap_every = every;
    wait_present(1'b1, windows * WINDOW, cycles);
  endtask

  // Stop the clock and wait until it is declared absent
  task automatic stop_clock(output int cycles);
    rate = 0;
    gap = 0;
    wait_present(1'b0, 1000, cycles);
    repeat (20) @(posedge clk);
  endtask

  initial begin
    int  cycles;
    int  losses;
    bit  corrupt;
    int  below, at;

    // A corrupted reference moves the expected threshold by one transition
    corrupt = $test$plusargs("corrupt");
    below = corrupt ? 100 : 99;
    at    = corrupt ? 101 : 100;

    repeat (4) @(posedge clk);
    rst = 1'b0;

    // Power-up with a running clock
    $display("-- power-up at 123 transitions a window");
    wait_present(1'b1, 20 * WINDOW, cycles);
    check(cycles >= QUALIFY * WINDOW - 2 && cycles <= QUALIFY * WINDOW + 2,
          $sformatf("clock present after %0d cycles, %0d clean windows of %0d", cycles, QUALIFY, WINDOW));
    for (int c = 0; c < 200 && domain_reset; c++) @(posedge clk);
    check(!domain_reset && !eclk_stop && !gear_reset, "start-up releases the domain reset");

    // Wait out the blind time after the start-up, when presence is not judged
    repeat (40) @(posedge clk);

    // Stop: absent within the gap, one loss counted, only the domain held
    $display("-- clock stops");
    losses = clock_losses;
    stop_clock(cycles);
    check(cycles > 0 && cycles <= 8 + 6, $sformatf("clock absent %0d cycles after the last transition", cycles));
    check(clock_losses == 16'(losses + 1), $sformatf("clock_losses %0d after one loss from %0d", clock_losses, losses));
    check(domain_reset && !eclk_stop && !gear_reset, "only domain_reset is held while the clock is absent");

    // Rate threshold: a window is clean at 100 transitions, not at 99
    $display("-- %0d transitions a window", below);
    judge(below, 0, 0, 40, cycles);
    check(cycles < 0, $sformatf("no presence in 40 windows at %0d transitions a window", below));
    $display("-- %0d transitions a window", at);
    judge(at, 0, 0, QUALIFY + 3, cycles);
    check(cycles > 0, $sformatf("presence after %0d cycles at %0d transitions a window", cycles, at));
    stop_clock(cycles);

    // Gap threshold: 5 cycles without a transition are allowed, 12 are not
    $display("-- gaps of 12 cycles every 3 windows");
    judge(123, 12, 3 * WINDOW, 40, cycles);
    check(cycles < 0, "no presence in 40 windows with a gap of 12 cycles every 3 windows");
    $display("-- gaps of 5 cycles every 3 windows");
    judge(123, 5, 3 * WINDOW, QUALIFY + 3, cycles);
    check(cycles > 0, $sformatf("presence after %0d cycles with a gap of 5 cycles every 3 windows", cycles));

    // A gap while present is a loss
    $display("-- one gap of 12 cycles while present");
    losses = clock_losses;
    gap = 12;
    gap_every = 2 * WINDOW;
    wait_present(1'b0, 4 * WINDOW, cycles);
    gap = 0;

    // The counter takes the loss a cycle after the verdict, and only once
    @(posedge clk);
    #1;
    check(cycles > 0 && clock_losses == 16'(losses + 1), "a gap of 12 cycles while present is one loss");
    repeat (20) @(posedge clk);
    check(clock_losses == 16'(losses + 1), "the gap is still one loss 20 cycles later");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link monitor tests failed");
    $finish;
  end

endmodule
