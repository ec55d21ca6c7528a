// Crossing library between two clocks

module crossing_top (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       power_on,

  input  logic [7:0] data_a,
  input  logic       event_a,
  input  logic       read_a,
  output logic [7:0] word_a,
  output logic       empty_a,

  input  logic [7:0] data_b,
  input  logic       write_b,
  input  logic       idle_b,
  output logic       full_b,
  output logic       level_b,
  output logic [7:0] count_b,
  output logic [7:0] settings_b,
  output logic       loaded_b,
  output logic       updated_b
);

  // Resets, the one of clk_b asserted from clk_a as a link domain reset is
  logic rst_a;
  logic rst_b;

  reset_sync u_reset_a (.clk(clk_a), .rst_in(power_on), .rst_out(rst_a));
  reset_sync u_reset_b (.clk(clk_b), .rst_in(rst_a), .rst_out(rst_b));

  // Source registers
  logic [7:0] data_held;
  logic       event_held;
  logic [7:0] data_held_b;

  always_ff @(posedge clk_a) begin
    data_held  <= data_a;
    event_held <= event_a;
  end

  always_ff @(posedge clk_b) data_held_b <= data_b;

  // One crossing of each kind, the FIFO back to clk_a so that its read side
  // is released first
  logic level_seen;

  sync_bits u_level (.clk(clk_b), .rst(rst_b), .in(data_held[0]), .out(level_seen));

  gray_count_sync #(.WIDTH(8)) u_count (
    .src_clk(clk_a), .src_rst(rst_a), .src_event(event_held),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_count(count_b));

  logic [7:0] word;

  async_fifo #(.WIDTH(8), .ADDR_WIDTH(4)) u_fifo (
    .wr_clk(clk_b), .wr_rst(rst_b), .wr_clear(1'b0), .wr_en(write_b), .wr_data(data_held_b), .wr_full(full_b),
    .rd_clk(clk_a), .rd_rst(rst_a), .rd_clear(1'b0), .rd_en(read_a), .rd_data(word), .rd_empty(empty_a));

  settings_sync #(.WIDTH(8)) u_settings (
    .src_clk(clk_a), .src_rst(rst_a), .src_settings(data_held),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_idle(idle_b),
    .dst_settings(settings_b), .dst_loaded(loaded_b), .dst_updated(updated_b));

  // Destination registers
  always_ff @(posedge clk_b) level_b <= level_seen;

  always_ff @(posedge clk_a) begin
    if (read_a) word_a <= word;
  end

endmodule
