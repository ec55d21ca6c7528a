// MDIO master for Clause 22 frames, clk_host

// MDC runs at 416 ns rather than the 400 ns minimum of Clause 22, because
// clk_host follows the oscillator and a fast one would take 400 ns below it
module mdio_master #(
  parameter int HALF_PERIOD = 26
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;

  logic [$clog2(HALF_PERIOD)-1:0] divider;
  logic [6:0]  bit_index;
  logic [63:0] shift;
  logic        reading;
  logic        mdio_sync;
  logic        half_done;
  logic        mdc_level;
  logic        out_level;
  logic        enable_level;

  sync_bits u_mdio_sync (.clk(clk), .rst(rst), .in(mdio_in), .out(mdio_sync));

  // Each bit starts with MDC low, the PHY samples on the rising edge and the
  // read data is taken just before that edge. The end of each half period is
  // flagged a cycle ahead, because it enables the 64-bit shift register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      divider     <= '0;
      half_done   <= 1'b0;
      bit_index   <= '0;
      shift       <= '0;
      reading     <= 1'b0;
      busy        <= 1'b0;
      read_data   <= '0;
      mdc_level    <= 1'b0;
      out_level    <= 1'b1;
      enable_level <= 1'b0;
    end else if (!busy) begin
      mdc_level    <= 1'b0;
      enable_level <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= !write;
        divider   <= '0;
        half_done <= HALF_PERIOD == 1;
        bit_index <= '0;
        shift     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                      write ? 2'b10 : 2'b11, write ? write_data : 16'hFFFF};
      end
    end else begin
      divider   <= half_done ? '0 : divider + 1'b1;
      half_done <= half_done ? HALF_PERIOD == 1 : divider == $bits(divider)'(HALF_PERIOD - 2);

      if (divider == '0 && !mdc_level) begin
        out_level    <= shift[63];
        enable_level <= !(reading && bit_index >= 7'd46);
      end

      if (half_done) begin
        mdc_level <= !mdc_level;
        if (!mdc_level) begin
          if (reading && bit_index >= 7'd48) read_data <= {read_data[14:0], mdio_sync};
        end else begin
          shift     <= shift << 1;
          bit_index <= bit_index + 7'd1;
          if (bit_index == 7'(FRAME_BITS - 1)) begin
            busy         <= 1'b0;
            enable_level <= 1'b0;
          end
        end
      end
    end
  end

  // Register the three pin levels once more, with no logic between, so that
  // these flip-flops alone sit at the pads and the logic above stays with
  // the host port. MDC, MDIO and its enable move together, one clk_host cycle
  // late. The read sample, taken at the internal MDC edge through the
  // two-flop synchronizer, is then the pin level three clk_host cycles
  // (24 ns) ahead of the rising edge at the pin, where it was two.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
    end else begin
      mdc         <= mdc_level;
      mdio_out    <= out_level;
      mdio_enable <= enable_level;
    end
  end

endmodule
