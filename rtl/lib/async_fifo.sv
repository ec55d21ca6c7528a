// Dual-clock FIFO with gray-coded pointers

// Both sides must be reset together. Hold rd_rst until wr_rst is asserted and
// release it first, so the read side comes up empty and never reads a stale
// word between the two releases. A user that resets each side from its own
// domain alone clears the other side on a clock edge through wr_clear or
// rd_clear instead, with three pointer stages, so that a pointer reset on
// one side reaches the other no earlier than a two-stage copy of that reset.
module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int ADDR_WIDTH = 4,
  parameter int PTR_STAGES = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [ADDR_WIDTH:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [ADDR_WIDTH:0] rd_gray_at_wr, wr_gray_at_rd;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] b);
    return b ^ (b >> 1);
  endfunction

  // Write side
  sync_bits #(.WIDTH(ADDR_WIDTH+1), .STAGES(PTR_STAGES)) u_rd_ptr_sync (
    .clk(wr_clk), .rst(wr_rst), .in(rd_gray), .out(rd_gray_at_wr));

  wire [ADDR_WIDTH:0] wr_bin_next = wr_bin + (wr_en && !wr_full);

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      // Look full in reset, so no write is taken while the side is held
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b1;
    end else if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b1;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
      wr_full <= to_gray(wr_bin_next) ==
                 {~rd_gray_at_wr[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_at_wr[ADDR_WIDTH-2:0]};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) mem[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
  end

  // Read side
  sync_bits #(.WIDTH(ADDR_WIDTH+1), .STAGES(PTR_STAGES)) u_wr_ptr_sync (
    .clk(rd_clk), .rst(rd_rst), .in(wr_gray), .out(wr_gray_at_rd));

  wire [ADDR_WIDTH:0] rd_bin_next = rd_bin + (rd_en && !rd_empty);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
    end else if (rd_clear) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= to_gray(rd_bin_next);
      rd_empty <= to_gray(rd_bin_next) == wr_gray_at_rd;
    end
  end

  assign rd_data = mem[rd_bin[ADDR_WIDTH-1:0]];

endmodule
