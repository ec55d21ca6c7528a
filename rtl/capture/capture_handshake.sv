// Capture toggle handshake

// The source level and held data have no reset, so a source reset never
// changes the level that the destination sees. The library toggle_handshake
// clears its request level on a source reset, which the destination takes as
// a new transfer of cleared data, so it is not used for the capture messages.
// The destination adopts the synchronized source level when its reset is
// released, so a transfer pending across a destination reset is dropped.
// src_clear and dst_clear act as those resets on a clock edge, for an abort
// from another domain that the registers around this crossing do not take.
module capture_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_clear,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_clear,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // Power-on values only; see above for why these have no reset
  /* verilator lint_off PROCASSINIT */
  logic             req_level = 1'b0;
  logic [WIDTH-1:0] held      = '0;
  /* verilator lint_on PROCASSINIT */

  logic       ack_level;
  logic       ack_seen;
  logic       req_seen;
  logic [1:0] src_settle;
  logic [1:0] dst_settle;

  // Source side
  sync_bits u_ack_sync (.clk(src_clk), .rst(src_rst), .in(ack_level), .out(ack_seen));

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)                 src_settle <= '0;
    else if (src_clear)          src_settle <= '0;
    else if (src_settle != 2'd3) src_settle <= src_settle + 2'd1;
  end

  assign src_ready = (src_settle == 2'd3) && (req_level == ack_seen);

  always_ff @(posedge src_clk) begin
    if (src_send && src_ready) begin
      held      <= src_data;
      req_level <= ~req_level;
    end
  end

  // Destination side
  sync_bits u_req_sync (.clk(dst_clk), .rst(dst_rst), .in(req_level), .out(req_seen));

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_settle <= '0;
      ack_level  <= 1'b0;
      dst_valid  <= 1'b0;
      dst_data   <= '0;
    end else if (dst_clear) begin
      dst_settle <= '0;
      dst_valid  <= 1'b0;
    end else begin
      dst_valid <= 1'b0;
      if (dst_settle != 2'd3) begin
        dst_settle <= dst_settle + 2'd1;
        ack_level  <= req_seen;
      end else if (req_seen != ack_level) begin
        dst_data  <= held;
        dst_valid <= 1'b1;
        ack_level <= req_seen;
      end
    end
  end

endmodule
