// Slot marker toggle crossing

// The launching copy of the marker level is a plain register of the source
// level, so the floorplan can place it beside the receiver without a LUT in
// front of it. Like capture_handshake, the source levels have no reset and
// the destination adopts the synchronized level when its reset is released,
// so a reset on either side never shows a marker. dst_clear acts as the
// destination reset on a clock edge.
module capture_marker (
  input  logic src_clk,
  input  logic src_level,

  input  logic dst_clk,
  input  logic dst_rst,
  input  logic dst_clear,
  output logic dst_event
);

  // Power-on value only; see above for why it has no reset
  /* verilator lint_off PROCASSINIT */
  logic launch = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic       seen;
  logic       ack_level;
  logic [1:0] settle;

  always_ff @(posedge src_clk) begin
    launch <= src_level;
  end

  sync_bits u_sync (.clk(dst_clk), .rst(dst_rst), .in(launch), .out(seen));

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      settle    <= '0;
      ack_level <= 1'b0;
      dst_event <= 1'b0;
    end else if (dst_clear) begin
      settle    <= '0;
      dst_event <= 1'b0;
    end else begin
      dst_event <= 1'b0;
      if (settle != 2'd3) begin
        settle    <= settle + 2'd1;
        ack_level <= seen;
      end else if (seen != ack_level) begin
        dst_event <= 1'b1;
        ack_level <= seen;
      end
    end
  end

endmodule
