// Corr bus bridge testbench

`timescale 1ns/1ps

module tb_cbus_bridge;

  localparam int TIMEOUT = 256;
  localparam int ISSUES  = 3000;

  logic clk = 1'b0, clk_corr = 1'b0;
  always #4ns clk = ~clk;
  always #5.5555ns clk_corr = ~clk_corr;

  logic        rst = 1'b1, rst_corr = 1'b1;
  logic        start = 1'b0, more = 1'b0, continues = 1'b0, write = 1'b0;
  logic [31:0] address = '0, write_data = '0;
  logic        done;
  logic [1:0]  result;
  logic [35:0] read_data;
  logic        cbus_req, cbus_we, cbus_ack = 1'b0, cbus_err = 1'b0;
  logic [31:0] cbus_addr, cbus_wdata;
  logic [35:0] cbus_rdata = '0;

  // clk_corr reset as clk_host sees it
  logic [1:0] corr_reset_sync = 2'b11;
  wire        corr_in_reset = corr_reset_sync[1];

  always_ff @(posedge clk or posedge rst_corr) begin
    if (rst_corr) corr_reset_sync <= 2'b11;
    else          corr_reset_sync <= {corr_reset_sync[0], 1'b0};
  end

  cbus_bridge #(.TIMEOUT_CYCLES(TIMEOUT)) dut (
    .clk(clk), .rst(rst), .corr_in_reset(corr_in_reset),
    .start(start), .more(more), .continues(continues), .write(write), .address(address),
    .write_data(write_data), .done(done), .result(result), .read_data(read_data),
    .clk_corr(clk_corr), .rst_corr(rst_corr),
    .cbus_req(cbus_req), .cbus_we(cbus_we), .cbus_addr(cbus_addr), .cbus_wdata(cbus_wdata),
    .cbus_ack(cbus_ack), .cbus_err(cbus_err), .cbus_rdata(cbus_rdata));

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string name, input string detail = "");
    if (condition) begin
      passed++;
      $display("[%0t] PASS %s", $realtime, name);
    end else begin
      failed++;
      $display("[%0t] FAIL %s %s", $realtime, name, detail);
    end
  endtask

  // Note every clk_corr reset, and every map swap that the testbench makes
  realtime corr_resets [$];
  realtime last_swap = 0;

  always @(posedge rst_corr) corr_resets.push_back($realtime);

  function automatic bit reset_between(input realtime earliest, input realtime latest);
    foreach (corr_resets[i]) if (corr_resets[i] > earliest && corr_resets[i] <= latest) return 1'b1;
    return 1'b0;
  endfunction

  // Slave with random latency, sometimes past the timeout, and errors above
  // 0x8000_0000. Every read answers a serial number, and the slave notes the
  // address and time of each, so the testbench knows when an answered word
  // left the bus.
  int          latency_max = 8;
  int          long_percent = 2;
  int          writes_done[int];
  int          reads_done[int];
  logic [31:0] read_address [$];
  realtime     read_time [$];
  int          protocol_errors = 0;
  int          slave_wait = 0;
  int          after_ack = 0;
  logic [64:0] slave_held;

  always @(posedge clk_corr) begin
    cbus_ack <= 1'b0;
    cbus_err <= 1'b0;
    if (rst_corr) begin
      slave_wait = 0;
      after_ack  = 0;
    end else if (after_ack != 0) begin
      // Skip the acknowledge cycle, then the request must be low
      if (after_ack == 1 && cbus_req) protocol_errors++;
      after_ack--;
    end else if (cbus_req) begin
      if (slave_wait == 0) begin
        slave_held = {cbus_we, cbus_addr, cbus_wdata};
        slave_wait = 1 + (($urandom_range(99) < long_percent) ? TIMEOUT + $urandom_range(200)
                                                                : $urandom_range(latency_max));
      end else if ({cbus_we, cbus_addr, cbus_wdata} != slave_held) begin
        protocol_errors++;
      end
      if (slave_wait == 1) begin
        slave_wait = 0;
        after_ack  = 2;
        cbus_ack   <= 1'b1;
        cbus_err   <= cbus_addr[31];
        if (cbus_we) begin
          writes_done[int'(cbus_addr)]++;
          cbus_rdata <= '0;
        end else begin
          reads_done[int'(cbus_addr)]++;
          cbus_rdata <= {cbus_addr[3:0] ^ 4'h9, 32'(read_address.size())};
          read_address.push_back(cbus_addr);
          read_time.push_back($realtime);
        end
      end else begin
        slave_wait--;
      end
    end
  end

  // Issue one access and wait for its answer; gives up if clk_host resets.
  // A served read must carry a word that left the bus for this address after
  // its request began, and no clk_corr reset may lie between that read and
  // the access. A reset after the access was issued only races its answer.
  int issued_writes[int];
  int issued_reads[int];
  int issued_more[int];
  int answers[4];
  int bad_data = 0, stale = 0, slow = 0, lost = 0, early = 0;

  task automatic access(input logic [31:0] a, input bit is_write, input bit is_more, input bit is_continued,
                        input realtime request_start, output logic [1:0] outcome, output bit answered,
                        output bit from_early_read);
    automatic int      cycles = 0;
    automatic realtime issued_at;
    automatic int      serial;
    #1ps;
    start      = 1'b1;
    write      = is_write;
    more       = is_more;
    continues  = is_continued;
    address    = a;
    write_data = $urandom;
    if (is_write) issued_writes[int'(a)]++;
    else issued_reads[int'(a)]++;
    if (!is_write && is_more) issued_more[int'(a)]++;
    @(posedge clk);
    issued_at = $realtime;
    #1ps;
    start     = 1'b0;
    more      = 1'b0;
    continues = 1'b0;
    answered  = 0;
    outcome   = 2'd3;
    from_early_read = 0;
    while (!rst && cycles < TIMEOUT + 64) begin
      if (done) begin
        answered = 1;
        outcome  = result;
        answers[result]++;
        if (result == 2'd0 && !is_write) begin
          serial = int'(read_data[31:0]);
          if (read_data[35:32] != (a[3:0] ^ 4'h9) || serial >= read_address.size() || read_address[serial] != a) begin
            bad_data++;
          end else if (read_time[serial] < request_start || reset_between(read_time[serial], issued_at)) begin
            stale++;
          end else if (read_time[serial] < issued_at) begin
            early++;
            from_early_read = 1;
          end
        end
        if (result == 2'd1 && !a[31]) bad_data++;
        break;
      end
      @(posedge clk);
      #1ps;
      cycles++;
    end
    if (!answered && !rst) lost++;
    if (answered && cycles > TIMEOUT + 8) slow++;
  endtask

  // Issue one request: a write, or a read of one or more words. The reader
  // leaves a read early now and then, as a request cut short does, and the
  // next request often starts at the word that it left.
  logic [31:0] next_address = 32'h0001_0000;

  task automatic request();
    automatic realtime     request_start = $realtime;
    automatic int          words = $urandom_range(99) < 30 ? 1 : $urandom_range(12, 2);
    automatic int          cut = $urandom_range(99) < 10 ? $urandom_range(words - 1) : words;
    automatic bit          is_write = $urandom_range(3) == 0;
    automatic logic [31:0] a = next_address;
    logic [1:0] outcome;
    bit         answered, from_early_read;
    if ($urandom_range(9) == 0) a[31] = 1'b1;
    if (is_write) begin
      access(a, 1'b1, 1'b0, 1'b0, request_start, outcome, answered, from_early_read);
      next_address = {1'b0, a[30:0]} + 32'd4;
      return;
    end
    for (int i = 0; i < words; i++) begin
      access(a, 1'b0, i != words - 1, i != 0, request_start, outcome, answered, from_early_read);
      a = a + 32'd4;
      if (!answered || outcome != 2'd0 || rst || i + 1 == cut) break;
      repeat (3) @(posedge clk);
      #1ps;
    end
    next_address = $urandom_range(1) ? {1'b0, a[30:0]} : {1'b0, a[30:0]} + 32'd4 * 32'($urandom_range(1, 50));
  endtask

  // Read one word and wait until the clk_corr side holds the word after it
  task automatic hold_next(input logic [31:0] a, output bit held);
    logic [1:0] outcome;
    bit         answered, from_early_read;
    access(a, 1'b0, 1'b1, 1'b0, $realtime, outcome, answered, from_early_read);
    repeat (60) @(posedge clk);
    #1ps;
    held = answered && outcome == 2'd0 && dut.fetched && dut.fetched_address == a + 32'd4;
    if (!held) $display("  no word held after %h: answered %b, outcome %0d, held %b at %h", a, answered, outcome,
                        dut.fetched, dut.fetched_address);
  endtask

  // Read one word as a request of its own, or as the next of a request,
  // and judge where its word came from
  task automatic read_after(input logic [31:0] a, input bit is_continued, input realtime since,
                            output bit served, output bit fresh, output bit from_early_read);
    logic [1:0] outcome;
    bit         answered;
    int         stale_before = stale;
    int         bad_before = bad_data;
    access(a, 1'b0, 1'b0, is_continued, since, outcome, answered, from_early_read);
    served = answered && outcome == 2'd0;
    fresh  = stale == stale_before && bad_data == bad_before;
  endtask

  logic [1:0] outcome;
  bit         answered, from_early_read;
  int         first_cycle_answers;

  initial begin
    $display("[%0t] corr bus bridge testbench", $realtime);
    #50ns;
    @(posedge clk);
    rst = 1'b0;

    // Access in the first clk_host cycle after clk_host reset, with clk_corr still in reset
    #1ps;
    access(32'h0000_1000, 1'b0, 1'b0, 1'b0, $realtime, outcome, answered, from_early_read);
    check(answered && outcome == 2'd2, "access in the first cycle after clk_host reset refused");

    // Access in the first clk_host cycle after clk_corr reset ends
    first_cycle_answers = 0;
    for (int i = 0; i < 20; i++) begin
      rst_corr = 1'b1;
      repeat (6) @(posedge clk);
      repeat (i % 3) @(posedge clk_corr);
      rst_corr = 1'b0;
      @(negedge corr_in_reset);
      #1ps;
      access(32'h0000_2000 + 32'(4 * i), i % 2 == 1, 1'b0, 1'b0, $realtime, outcome, answered, from_early_read);
      if (answered && outcome != 2'd3) first_cycle_answers++;
      repeat (40) @(posedge clk);
    end
    check(first_cycle_answers == 20, "access in the first cycle after clk_corr reset answered",
          $sformatf("%0d of 20", first_cycle_answers));

    // Access in the first clk_host cycle after a clk_host reset with clk_corr running
    first_cycle_answers = 0;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      rst = 1'b1;
      repeat (3 + i % 4) @(posedge clk);
      rst = 1'b0;
      #1ps;
      access(32'h0000_3000 + 32'(4 * i), 1'b0, 1'b0, 1'b0, $realtime, outcome, answered, from_early_read);
      if (answered && outcome == 2'd2) first_cycle_answers++;
      repeat (20) @(posedge clk);
    end
    check(first_cycle_answers == 20, "access in the first cycle after clk_host reset refused at once",
          $sformatf("%0d of 20", first_cycle_answers));

    // Held word of the next address, then each way it must be dropped
    long_percent = 0;
    begin
      bit      held, served, fresh;
      realtime since;

      since = $realtime;
      hold_next(32'h0002_0000, held);
      read_after(32'h0002_0004, 1'b1, since, served, fresh, from_early_read);
      check(held && served && fresh && from_early_read, "next word of a request answered from the held word",
            $sformatf("held %b served %b fresh %b early %b", held, served, fresh, from_early_read));

      hold_next(32'h0002_0100, held);
      since = $realtime;
      read_after(32'h0002_0104, 1'b0, since, served, fresh, from_early_read);
      check(held && served && fresh && !from_early_read, "held word not taken by the next request at its address",
            $sformatf("held %b served %b fresh %b early %b", held, served, fresh, from_early_read));

      hold_next(32'h0002_0200, held);
      repeat (20) @(posedge clk_corr);
      last_swap = $realtime;
      access(32'h0000_100C, 1'b0, 1'b0, 1'b0, last_swap, outcome, answered, from_early_read);
      read_after(32'h0002_0204, 1'b0, last_swap, served, fresh, from_early_read);
      check(held && served && fresh && !from_early_read, "held word not taken across a map swap",
            $sformatf("held %b served %b fresh %b early %b", held, served, fresh, from_early_read));

      hold_next(32'h0002_0300, held);
      rst_corr = 1'b1;
      repeat (3) @(posedge clk_corr);
      rst_corr = 1'b0;
      @(negedge corr_in_reset);
      repeat (8) @(posedge clk);
      #1ps;
      read_after(32'h0002_0304, 1'b1, $realtime, served, fresh, from_early_read);
      check(held && served && fresh && !from_early_read, "held word dropped by a clk_corr reset",
            $sformatf("held %b served %b fresh %b early %b", held, served, fresh, from_early_read));

      hold_next(32'h0002_0400, held);
      @(posedge clk);
      rst = 1'b1;
      repeat (3) @(posedge clk);
      rst = 1'b0;
      repeat (8) @(posedge clk);
      #1ps;
      since = $realtime;
      read_after(32'h0002_0404, 1'b1, since, served, fresh, from_early_read);
      check(held && served && fresh && !from_early_read, "held word not taken after a clk_host reset",
            $sformatf("held %b served %b fresh %b early %b", held, served, fresh, from_early_read));
    end
    long_percent = 2;

    // Random requests with resets of either side
    fork
      begin
        for (int n = 0; n < ISSUES; n++) begin
          repeat ($urandom_range(3)) @(posedge clk);
          #1ps;
          if (!rst) request();
          else @(negedge rst);
        end
      end
      begin
        repeat (60) begin
          #($urandom_range(40000, 4000) * 1ns);
          if ($urandom_range(1)) begin
            rst_corr = 1'b1;
            #($urandom_range(300, 10) * 1ns);
            rst_corr = 1'b0;
          end else begin
            @(posedge clk);
            rst = 1'b1;
            #($urandom_range(100, 10) * 1ns);
            @(posedge clk);
            rst = 1'b0;
          end
        end
      end
    join_any
    disable fork;
    rst = 1'b0;
    rst_corr = 1'b0;

    begin
      automatic int unissued = 0, twice = 0, unasked = 0;
      foreach (writes_done[a]) begin
        if (!issued_writes.exists(a)) unissued++;
        if (writes_done[a] > 1) twice++;
      end
      foreach (reads_done[a])
        if (!issued_reads.exists(a) && !issued_more.exists(a - 4)) unasked++;
      $display("  answers ok %0d, bus error %0d, refused %0d, %0d reads answered from a held word",
               answers[0], answers[1], answers[2], early);
      check(answers[0] > 1000 && answers[2] > 10, "traffic saw served and refused accesses");
      check(early > 500, "traffic answered continued reads from held words", $sformatf("%0d", early));
      check(bad_data == 0, "every served read returned its own address", $sformatf("%0d", bad_data));
      check(stale == 0, "every served word read after its request began, with no clk_corr reset before the access",
            $sformatf("%0d", stale));
      check(lost == 0 && slow == 0, "every access answered within the timeout",
            $sformatf("%0d lost, %0d slow", lost, slow));
      check(unissued == 0, "no corr write without a request", $sformatf("%0d", unissued));
      check(twice == 0, "no write performed twice", $sformatf("%0d", twice));
      check(unasked == 0, "every corr read asked for, or the word after a read marked more",
            $sformatf("%0d", unasked));
      check(protocol_errors == 0, "corr bus held stable until acknowledged");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "corr bus bridge testbench failed");
    $finish;
  end

  initial begin
    #400ms;
    $display("[%0t] FAIL testbench time limit", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
