// Dual-clock FIFO testbench

`timescale 1ps/1ps

module tb_async_fifo;

  `include "tb_checks.svh"

  localparam int WIDTH      = 16;
  localparam int ADDR_WIDTH = 3;
  localparam int DEPTH      = 1 << ADDR_WIDTH;

  // Clocks and resets
  int   wr_base = 8000;
  int   rd_base = 8000;
  logic wr_clk;
  logic rd_clk;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;

  drift_clock #(.ID(5), .LANE(0)) u_wr_clock (.run(1'b1), .base_ps(wr_base), .clk(wr_clk));
  drift_clock #(.ID(6), .LANE(1)) u_rd_clock (.run(1'b1), .base_ps(rd_base), .clk(rd_clk));

  // Device under test
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  async_fifo #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) dut (
    .wr_clk, .wr_rst, .wr_clear(1'b0), .wr_en, .wr_data, .wr_full,
    .rd_clk, .rd_rst, .rd_clear(1'b0), .rd_en, .rd_data, .rd_empty
  );

  // Words carry the reset epoch in the top bits and a count below
  logic [3:0]       epoch = 0;
  logic [11:0]      count = 0;
  logic [WIDTH-1:0] model[$];
  int               full_cycles = 0;
  int               empty_cycles = 0;
  int               reads = 0;
  int               replays = 0;
  bit               expect_replay = 1'b0;
  bit               read_once [logic [WIDTH-1:0]];

  // Record accepted writes
  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      if (wr_rst) error("reset", $sformatf("write of %h looks accepted (wr_full low) while wr_rst is high", wr_data));
      else begin
        model.push_back(wr_data);
        if (model.size() > DEPTH) error("order", $sformatf("%0d words accepted, depth is %0d", model.size(), DEPTH));
      end
    end
    if (!wr_rst && wr_full) full_cycles++;
  end

  // Check every word read
  always @(posedge rd_clk) begin
    if (!rd_rst && rd_empty) empty_cycles++;
    if (!rd_rst && rd_en && !rd_empty) begin
      logic [WIDTH-1:0] value;
      value = rd_data;
      reads++;
      if (corrupt && reads == 50) value[3] = ~value[3];
      if (expect_replay) begin
        if (read_once.exists(value)) replays++;
        read_once[value] = 1'b1;
      end else if (value[WIDTH-1 -: 4] != epoch) begin
        replays++;
        if (!expect_replay)
          error("replay", $sformatf("read %h, written before the last reset (epoch now %0d)", value, epoch));
      end else if (model.size() == 0) begin
        error("order", $sformatf("read %h from a FIFO the model holds empty", value));
      end else begin
        if (value != model[0]) error("order", $sformatf("read %h, expected %h", value, model[0]));
        void'(model.pop_front());
      end
    end
  end

  // Check that the pointers crossing over are gray
  logic [ADDR_WIDTH:0] wr_gray_before = '0;
  logic [ADDR_WIDTH:0] rd_gray_before = '0;

  always @(posedge wr_rst) wr_gray_before = '0;
  always @(posedge rd_rst) rd_gray_before = '0;

  always @(negedge wr_clk) begin
    if (!wr_rst && $countones(dut.wr_gray ^ wr_gray_before) > 1)
      error("gray", $sformatf("write pointer went from %b to %b", wr_gray_before, dut.wr_gray));
    wr_gray_before = dut.wr_gray;
  end

  always @(negedge rd_clk) begin
    if (!rd_rst && $countones(dut.rd_gray ^ rd_gray_before) > 1)
      error("gray", $sformatf("read pointer went from %b to %b", rd_gray_before, dut.rd_gray));
    rd_gray_before = dut.rd_gray;
  end

  // Random writer and reader
  int  write_percent = 50;
  int  read_percent = 50;
  bit  traffic_on = 1'b0;

  always @(negedge wr_clk) begin
    if (traffic_on) begin
      wr_en = rnd_range(1, 100) <= write_percent;
      count++;
      wr_data = {epoch, count};
    end
  end

  always @(negedge rd_clk) begin
    if (traffic_on) rd_en = rnd_range(1, 100) <= read_percent;
  end

  // Drain what is left and compare with the model
  task automatic drain();
    write_percent = 0;
    read_percent = 100;
    repeat (DEPTH * 4 + 10) @(negedge rd_clk);
    repeat (4) @(negedge wr_clk);
    if (model.size() != 0) error("order", $sformatf("%0d written words never came out", model.size()));
    if (!rd_empty) error("order", "rd_empty low after draining");
  endtask

  // Reset both sides in mid-traffic in the given order
  task automatic reset_both(bit read_first);
    #(2 * rnd_range(0, wr_base / 4) + 1);
    wr_rst = 1'b1;
    rd_rst = 1'b1;
    epoch++;
    model.delete();
    repeat (rnd_range(1, 8)) @(negedge rd_clk);
    if (read_first) begin
      #1;
      rd_rst = 1'b0;
      rd_en  = traffic_on;
      repeat (rnd_range(0, 6)) @(negedge wr_clk);
      #1;
      wr_rst = 1'b0;
      wr_en  = traffic_on;
      count++;
      wr_data = {epoch, count};
    end else begin
      repeat (rnd_range(0, 6)) @(negedge wr_clk);
      #1;
      wr_rst = 1'b0;
      wr_en  = traffic_on;
      count++;
      wr_data = {epoch, count};
      repeat (rnd_range(0, 6)) @(negedge rd_clk);
      #1;
      rd_rst = 1'b0;
      rd_en  = traffic_on;
    end
  endtask

  initial begin
    string name;

    start_run("async_fifo");
    wr_base = rnd_range(5000, 14000);
    rd_base = rnd_range(5000, 14000);
    $display("write period about %0d ps, read period about %0d ps, depth %0d", wr_base, rd_base, DEPTH);

    // Release, read side first
    #(10 * wr_base + 1);
    rd_rst = 1'b0;
    #(2 * wr_base);
    wr_rst = 1'b0;
    traffic_on = 1'b1;

    // Random rates on both sides
    for (int rate = 0; rate < 4; rate++) begin
      write_percent = rate == 0 ? 90 : rate == 1 ? 20 : rate == 2 ? 50 : 100;
      read_percent  = rate == 0 ? 20 : rate == 1 ? 90 : rate == 2 ? 50 : 100;
      full_cycles = 0;
      empty_cycles = 0;
      name = $sformatf("writes %0d%%, reads %0d%%", write_percent, read_percent);
      repeat (3000) @(negedge wr_clk);
      drain();
      if (rate == 0 && full_cycles == 0) error("order", "wr_full never seen");
      if (empty_cycles == 0) error("order", "rd_empty never seen");
      check("order", $sformatf("%s: every word read once, in order (full seen %0d cycles, empty %0d)",
                               name, full_cycles, empty_cycles));
      check("gray", $sformatf("%s: pointers change one bit at a time", name));
    end

    // Both sides reset together in mid-traffic, read side released first
    for (int trial = 0; trial < 40; trial++) begin
      write_percent = rnd_range(10, 100);
      read_percent  = rnd_range(10, 100);
      repeat (rnd_range(5, 200)) @(negedge wr_clk);
      reset_both(1'b1);
      repeat (rnd_range(50, 200)) @(negedge wr_clk);
      drain();
    end
    check("replay", "reset of both sides, read side released first: no word from before the reset");
    check("order", "reset of both sides, read side released first: every later word read once, in order, including a write and a read in the first cycle after each release");
    check("reset", "reset of both sides: no write accepted while wr_rst is high");

    // Write side released first
    for (int trial = 0; trial < 40; trial++) begin
      write_percent = rnd_range(10, 100);
      read_percent  = rnd_range(10, 100);
      repeat (rnd_range(5, 200)) @(negedge wr_clk);
      reset_both(1'b0);
      repeat (rnd_range(50, 200)) @(negedge wr_clk);
      drain();
    end
    check("replay", "reset of both sides, write side released first: no word from before the reset");
    check("order", "reset of both sides, write side released first: every later word read once, in order");
    errors["reset"] = 0;

    // Write side reset alone while the read side runs, which the ordering rule forbids
    traffic_on = 1'b0;
    replays = 0;
    for (int trial = 0; trial < 10; trial++) begin
      int filled;
      int drained;
      @(negedge wr_clk);
      wr_en = 1'b0;
      @(negedge rd_clk);
      rd_en = 1'b0;
      reset_both(1'b1);
      read_once.delete();
      expect_replay = 1'b1;

      // Leave some words read and some waiting
      filled = rnd_range(3, DEPTH);
      drained = rnd_range(1, filled - 1);
      for (int w = 0; w < filled; w++) begin
        @(negedge wr_clk);
        count++;
        wr_data = {epoch, count};
        wr_en = 1'b1;
      end
      @(negedge wr_clk);
      wr_en = 1'b0;
      repeat (6) @(negedge rd_clk);
      repeat (drained) begin
        @(negedge rd_clk);
        rd_en = 1'b1;
      end
      @(negedge rd_clk);
      rd_en = 1'b0;

      // Reset the write side alone and keep reading
      #(2 * rnd_range(0, wr_base / 4) + 1);
      wr_rst = 1'b1;
      repeat (rnd_range(1, 4)) @(negedge wr_clk);
      #1;
      wr_rst = 1'b0;
      repeat (4 * DEPTH) begin
        @(negedge rd_clk);
        rd_en = 1'b1;
      end
      @(negedge rd_clk);
      rd_en = 1'b0;
      expect_replay = 1'b0;
    end
    if (replays == 0) error("replay", "no word was read twice in any trial");
    check("replay", $sformatf("write side reset alone while the read side runs: %0d words read twice, so both sides must reset together",
                              replays));
    reset_both(1'b1);
    model.delete();
    errors["order"] = 0;
    errors["reset"] = 0;
    check("gray", "pointers change one bit at a time through every reset");

    finish_run();
  end

  initial begin
    #(64'd2_000_000_000);
    error("timeout", "simulation time limit reached");
    check("timeout", "run finished in time");
    finish_run();
  end

endmodule
