// Discard cause priority of capture control

module tb_discard_priority;
  import pim_pkg::*;

  localparam int TIMEOUT = 300;

  // Causes and RX completion codes of Card Interfaces, section Discard counters
  localparam logic [2:0] LINK = 3'd0, TIMEOUT_CAUSE = 3'd1, TX_WINDOW = 3'd2, RX_WINDOW = 3'd3,
                         LATE = 3'd4, REFUSED = 3'd5, GENERATION = 3'd6;
  localparam logic [1:0] RX_OK = 2'd0, RX_BAD = 2'd1, RX_LATE = 2'd2, RX_REFUSE = 2'd3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic              run = 1'b0, tx_link_ok = 1'b1, rx_link_ok = 1'b1;
  logic [GEN_W-1:0]  generation = 8'h21;
  logic              arm_send, arm_ready = 1'b1;
  logic [28:0]       arm_data;
  logic              tx_valid = 1'b0, rx_valid = 1'b0;
  logic [33:0]       tx_data = '0;
  logic [23:0]       rx_data = '0;
  logic              ready_valid, ready_bank, take = 1'b0, release_en = 1'b0, release_bank = 1'b0;
  logic [META_W-1:0] ready_meta;
  logic              captured, discarded, wrong_tag, resume_refused;
  logic [2:0]        discard_cause;

  capture_control #(.TIMEOUT_CYCLES(TIMEOUT)) dut (
    .clk, .rst, .run, .start_offset(12'd64), .lag_offset(12'd0), .generation, .tx_link_ok, .rx_link_ok,
    .arm_send, .arm_data, .arm_ready,
    .tx_complete_valid(tx_valid), .tx_complete_data(tx_data),
    .rx_complete_valid(rx_valid), .rx_complete_data(rx_data),
    .ready_valid, .ready_bank, .ready_meta, .take, .release_en, .release_bank,
    .captured, .discarded, .discard_cause, .wrong_tag, .resume_refused);

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("check %s: FAIL", what);
    end
  endtask

  // Watch the outputs
  int discards, captures, wrongs;
  logic [2:0] last_cause;
  always @(posedge clk) begin
    if (discarded) begin
      discards++;
      last_cause = discard_cause;
    end
    if (captured) captures++;
    if (wrong_tag) wrongs++;
  end

  // Wait for the next arm and return its bank and tag
  task automatic next_arm(output logic bank, output logic [TAG_W-1:0] tag);
    while (!arm_send) @(posedge clk);
    {bank, tag} = arm_data[28:24];
    @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  // Offer completions in one cycle; either may be left out
  task automatic complete(input bit send_tx, input logic [33:0] tx, input bit send_rx, input logic [23:0] rx);
    @(negedge clk);
    tx_valid = send_tx;
    tx_data  = tx;
    rx_valid = send_rx;
    rx_data  = rx;
    @(negedge clk);
    tx_valid = 1'b0;
    rx_valid = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [33:0] tx_word(logic bank, logic [TAG_W-1:0] tag, logic [7:0] gen, bit error);
    return {20'h5_0123, bank, tag, gen, error};
  endfunction

  function automatic logic [23:0] rx_word(logic bank, logic [TAG_W-1:0] tag, logic [1:0] cause);
    return {bank, tag, cause, 17'h0_0042};
  endfunction

  // One case: completions offered together, and the cause they must give
  task automatic pair_case(input string name, input bit send_tx, input bit tx_error, input bit tx_new_gen,
                           input bit send_rx, input logic [1:0] rx_cause, input logic [2:0] expected);
    logic bank;
    logic [TAG_W-1:0] tag;
    int count_before;
    next_arm(bank, tag);
    count_before = discards;
    complete(send_tx, tx_word(bank, tag, tx_new_gen ? generation + 8'd1 : generation, tx_error),
             send_rx, rx_word(bank, tag, rx_cause));
    check(discards == count_before + 1, $sformatf("%s: one discard (%0d)", name, discards - count_before));
    check(last_cause == expected, $sformatf("%s: cause %0d, expected %0d", name, last_cause, expected));
    $display("%s: cause %0d", name, last_cause);
  endtask

  initial begin
    logic bank;
    logic [TAG_W-1:0] tag;
    int count_before, wrong_before;

    repeat (4) @(posedge clk);
    rst = 1'b0;
    run = 1'b1;

    // Completions that meet in one cycle, and single causes
    pair_case("TX error and late RX token together", 1, 1, 0, 1, RX_LATE, TX_WINDOW);
    pair_case("TX error with a new generation", 1, 1, 1, 0, RX_OK, TX_WINDOW);
    pair_case("RX window error and a new TX generation together", 1, 0, 1, 1, RX_BAD, RX_WINDOW);
    pair_case("late RX token and a new TX generation together", 1, 0, 1, 1, RX_LATE, LATE);
    pair_case("resume refusal and a new TX generation together", 1, 0, 1, 1, RX_REFUSE, REFUSED);
    check(resume_refused, "STATUS [11] level set by a refusal");
    pair_case("new TX generation with a good RX completion together", 1, 0, 1, 1, RX_OK, GENERATION);
    pair_case("new TX generation alone", 1, 0, 1, 0, RX_OK, GENERATION);
    pair_case("late RX token alone", 0, 0, 0, 1, RX_LATE, LATE);
    pair_case("RX window error alone", 0, 0, 0, 1, RX_BAD, RX_WINDOW);

    // A stale refusal that matches no bank, in the cycle of a generation discard
    next_arm(bank, tag);
    count_before = discards;
    wrong_before = wrongs;
    complete(1, tx_word(bank, tag, generation + 8'd1, 0), 1, rx_word(!bank, tag + 1'b1, RX_REFUSE));
    repeat (2) @(posedge clk);
    check(discards == count_before + 1 && last_cause == GENERATION,
          $sformatf("stale refusal beside a generation discard: cause %0d", last_cause));
    check(wrongs == wrong_before + 1, "stale refusal counted as a wrong tag");

    // A time-out beside a TX error in its last cycle
    next_arm(bank, tag);
    count_before = discards;
    repeat (TIMEOUT - 6) @(posedge clk);
    wait (dut.timer == TIMEOUT - 1);
    @(negedge clk);
    tx_valid = 1'b1;
    tx_data  = tx_word(bank, tag, generation, 1);
    @(negedge clk);
    tx_valid = 1'b0;
    repeat (3) @(posedge clk);
    check(discards == count_before + 1 && last_cause == TIMEOUT_CAUSE,
          $sformatf("time-out beside a TX error: cause %0d", last_cause));

    // Link loss beside a late RX token
    next_arm(bank, tag);
    count_before = discards;
    @(negedge clk);
    rx_link_ok = 1'b0;
    rx_valid   = 1'b1;
    rx_data    = rx_word(bank, tag, RX_LATE);
    @(negedge clk);
    rx_valid = 1'b0;
    repeat (3) @(posedge clk);
    check(discards == count_before + 1 && last_cause == LINK, $sformatf("link loss beside a late token: cause %0d", last_cause));
    rx_link_ok = 1'b1;

    // Both good: no discard, a capture, and the refusal level cleared
    next_arm(bank, tag);
    count_before = discards;
    complete(1, tx_word(bank, tag, generation, 0), 1, rx_word(bank, tag, RX_OK));
    check(discards == count_before && captures == 1, "good completions capture the bank");
    check(!resume_refused, "STATUS [11] level cleared by the next full bank");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
