// RGMII receive front end, clk_phy_rx

module rgmii_rx (
  input  logic        rxc,
  input  logic        rst,
  input  logic        rx_ctl,
  input  logic [3:0]  rxd,

  output logic        rxc_toggle,

  output logic        wr_en,
  output logic [10:0] wr_data,
  input  logic        wr_full
);

  logic [3:0] rxd_rise, rxd_fall;
  logic       ctl_rise, ctl_fall;

  // Delay each input by the RXC insertion, then capture both edges. DEL_VALUE
  // is given as the string "DELAY0" because nextpnr-ecp5 takes a numeric
  // DEL_VALUE in place of the mode's own tap count, and synthesis always
  // passes the numeric default.
  logic [3:0] rxd_delayed;
  logic       ctl_delayed;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE("DELAY0")) u_delay (.A(rxd[i]), .Z(rxd_delayed[i]));
    IDDRX1F u_rxd (.D(rxd_delayed[i]), .SCLK(rxc), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end
  DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE("DELAY0")) u_ctl_delay (.A(rx_ctl), .Z(ctl_delayed));
  IDDRX1F u_ctl (.D(ctl_delayed), .SCLK(rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  // Divide RXC by eight for the monitor. No reset touches this counter, so it
  // keeps running whenever RXC does.
  // verilator lint_off PROCASSINIT
  logic [2:0] divider = 3'd0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge rxc) divider <= divider + 3'd1;

  assign rxc_toggle = divider[2];

  // Register the pin pair
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  always_ff @(posedge rxc or posedge rst) begin
    if (rst) begin
      rx_byte <= '0;
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
    end else begin
      rx_byte <= {rxd_fall, rxd_rise};
      rx_dv   <= ctl_rise;
      rx_er   <= ctl_rise ^ ctl_fall;
    end
  end

  // Strip the preamble and mark the first and last byte. Each byte is held
  // one cycle, so the last one can carry the end flag and the error flag.
  // A receive error on any byte from the first preamble byte on damages the
  // frame, and the hunt goes on past an error byte whatever its data.
  typedef enum logic [1:0] {WAIT_IDLE, HUNT, FRAME} rx_state_t;

  rx_state_t  state;
  logic [7:0] held_byte;
  logic       held_valid;
  logic       held_first;
  logic       damaged;

  // Write the held byte as the next one arrives or as the frame ends
  wire frame_byte = (state == FRAME) && held_valid;
  wire frame_end  = frame_byte && !rx_dv;

  assign wr_en   = frame_byte && !wr_full;
  assign wr_data = {held_first, frame_end, damaged, held_byte};

  always_ff @(posedge rxc or posedge rst) begin
    if (rst) begin
      state      <= WAIT_IDLE;
      held_byte  <= '0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
      damaged    <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!rx_dv) begin
            state   <= HUNT;
            damaged <= 1'b0;
          end
        end

        HUNT: begin
          held_valid <= 1'b0;
          if (!rx_dv) begin
            damaged <= 1'b0;
          end else begin
            if (rx_er) damaged <= 1'b1;
            if (rx_byte == 8'hD5) begin
              state <= FRAME;
            end else if (rx_er) begin
              state <= HUNT;
            end else if (rx_byte != 8'h55) begin
              state <= WAIT_IDLE;
            end
          end
        end

        default: begin
          // Lose a byte to a full FIFO and the frame is marked damaged
          if (frame_byte && wr_full) damaged <= 1'b1;
          if (rx_dv) begin
            if (rx_er) damaged <= 1'b1;
            held_byte  <= rx_byte;
            held_first <= !held_valid;
            held_valid <= 1'b1;
          end else begin
            held_valid <= 1'b0;
            state      <= HUNT;
            damaged    <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
