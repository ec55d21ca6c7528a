// Transmit framer interframe gap testbench

`timescale 1ns / 1ps

module tb_eth_tx;

  import host_pkg::*;

  localparam int MIN_GAP = 12;
  localparam int FRAMES  = 6;

  logic clk = 1'b0, clk_txc = 1'b0, rst = 1'b1;

  always #4 clk = ~clk;
  initial begin
    #2;
    forever #4 clk_txc = ~clk_txc;
  end

  logic        start = 1'b0;
  frame_kind_t kind = FRAME_ARP;
  logic [10:0] data_length = '0;
  logic        done;
  logic        slot_read_enable, reply_read_enable;
  logic [10:0] slot_read_offset;
  logic [9:0]  reply_read_address;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  eth_tx dut (
    .clk, .rst, .clk_txc, .start, .kind,
    .card_mac(48'h02_00_00_00_00_01), .card_ip(32'h0A00_0002),
    .peer_mac(48'h02_00_00_00_00_02), .peer_ip(32'h0A00_0001), .peer_port(16'd5000),
    .sequence_number(16'd1), .opcode(8'd1), .status(8'd0), .address(32'd0), .data_length,
    .icmp_checksum(16'd0), .report_header(64'd0), .report_udp_length(16'd8), .report_fragment(16'd0),
    .report_first(1'b1), .report_data_start(12'd0), .done,
    .slot_read_enable, .slot_read_offset, .slot_read_data(8'd0),
    .reply_read_enable, .reply_read_address, .reply_read_data(32'd0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", what);
  endtask

  // Count frames and the idle bytes between them, one byte a clk cycle
  bit in_frame = 1'b0;
  int frames = 0;
  int idle = 0;
  int shortest = -1;

  always @(negedge clk) begin
    if (rgmii_tx_ctl) begin
      if (!in_frame && frames > 0 && (shortest < 0 || idle < shortest)) shortest = idle;
      in_frame = 1'b1;
    end else begin
      if (in_frame) begin
        frames++;
        idle = 0;
      end
      in_frame = 1'b0;
      idle++;
    end
  end

  // Hold start high, so each frame is asked for in the first cycle the framer can take it
  task automatic back_to_back(input frame_kind_t frame_kind, input int length, input string name);
    kind = frame_kind;
    data_length = 11'(length);
    frames = 0;
    shortest = -1;
    start = 1'b1;
    for (int c = 0; c < 20000 && frames < FRAMES; c++) @(posedge clk);
    start = 1'b0;
    repeat (200) @(posedge clk);
    check(frames >= FRAMES, $sformatf("%s: %0d frames sent back to back", name, frames));
    check(shortest >= MIN_GAP, $sformatf("%s: shortest gap %0d bytes, at least %0d", name, shortest, MIN_GAP));
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    back_to_back(FRAME_ARP, 0, "ARP replies");
    back_to_back(FRAME_UDP, 4, "register replies");
    back_to_back(FRAME_REPORT, 0, "report fragments");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "eth_tx testbench failed");
    $finish;
  end

endmodule
