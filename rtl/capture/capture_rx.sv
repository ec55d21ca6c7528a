// RX capture engine

module capture_rx
  import pim_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              token_in_valid,
  input  logic [28:0]       token_in_data,

  input  logic              rx_valid,
  input  logic              rx_pulse,
  input  iq16_t             rx_sample [RX_BRANCHES],
  input  logic              aligned,
  input  logic              slot_lock,
  input  logic              word_error,

  output logic              complete_send,
  output logic [5:0]        complete_data,
  input  logic              complete_ready,

  output logic              wr_en,
  output logic              wr_bank,
  output logic [$clog2(N_RX)-1:0] wr_index,
  output iq16_t             wr_data [RX_BRANCHES]
);

  localparam int INDEX_W = $clog2(N_RX);
  localparam int POS_W   = 14;
  localparam int HALF    = SLOT_RX / 2;

  typedef enum logic [1:0] {IDLE, WAIT_PULSE, COUNT} state_t;

  state_t             state;
  logic               bank;
  logic [TAG_W-1:0]   tag;
  logic [POS_W-1:0]   window;
  logic [POS_W-1:0]   skip;
  logic [INDEX_W-1:0] index;
  logic               in_window;
  logic               error;
  logic [POS_W-1:0]   since;
  logic               since_known;
  logic               complete_pending;
  logic [5:0]         complete_held;

  // Register the token and its window start ahead of the decision
  logic               token_valid;
  logic               token_bank;
  logic [TAG_W-1:0]   token_tag;
  logic [POS_W-1:0]   token_window;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      token_valid  <= 1'b0;
      token_bank   <= 1'b0;
      token_tag    <= '0;
      token_window <= '0;
    end else begin
      token_valid  <= token_in_valid;
      token_bank   <= token_in_data[28];
      token_tag    <= token_in_data[27:24];
      token_window <= POS_W'(token_in_data[23:12]) + POS_W'(N_LAG) + POS_W'(token_in_data[11:0]);
    end
  end

  // Register the link outputs twice before the decision. The RX link sits at
  // the die edge, far from the buffers, and every input below takes the same
  // delay, so positions and error windows are unchanged.
  logic  near_valid, near_pulse, near_aligned, near_locked, near_error;
  iq16_t near_sample [RX_BRANCHES];
  logic  link_valid, link_pulse, link_aligned, link_locked, link_error;
  iq16_t link_sample [RX_BRANCHES];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      near_valid   <= 1'b0;
      near_aligned <= 1'b0;
      near_locked  <= 1'b0;
      near_error   <= 1'b0;
      link_valid   <= 1'b0;
      link_aligned <= 1'b0;
      link_locked  <= 1'b0;
      link_error   <= 1'b0;
    end else begin
      near_valid   <= rx_valid;
      near_aligned <= aligned;
      near_locked  <= slot_lock;
      near_error   <= word_error;
      link_valid   <= near_valid;
      link_aligned <= near_aligned;
      link_locked  <= near_locked;
      link_error   <= near_error;
    end
  end

  always_ff @(posedge clk) begin
    near_pulse  <= rx_pulse;
    near_sample <= rx_sample;
    link_pulse  <= near_pulse;
    link_sample <= near_sample;
  end

  // Token decision and sample step
  logic [POS_W-1:0]   position;
  logic               link_ok, pulse_now, recent, late, refuse, accept, step;
  logic               write_now, last_write, error_next;
  logic               bank_now, in_window_now;
  logic [INDEX_W-1:0] index_now;
  logic               at_window;
  logic [POS_W-1:0]   skip_hold, skip_after;

  always_comb begin
    link_ok   = link_aligned && link_locked;
    pulse_now = link_valid && link_pulse;

    // Position of this cycle's sample, or of the next one, after the latest pulse
    position = pulse_now ? '0 : since;
    recent   = (pulse_now || since_known) && position < POS_W'(HALF);
    late     = recent && position > token_window;
    refuse   = !link_ok || late;
    accept   = token_valid && !refuse;

    // Samples left before the window, kept apart from the decrement so that
    // no two carry chains run in series
    if (token_valid) begin
      step       = accept && recent && link_valid;
      at_window  = token_window == position;
      skip_hold  = token_window - position;
      skip_after = token_window + ~position;
    end else if (state == WAIT_PULSE) begin
      step       = pulse_now;
      at_window  = window == '0;
      skip_hold  = window;
      skip_after = window - 1'b1;
    end else begin
      step       = state == COUNT && link_valid;
      at_window  = skip == '0;
      skip_hold  = skip;
      skip_after = skip - 1'b1;
    end

    // A token starts a fresh capture in its own cycle
    bank_now      = token_valid ? token_bank : bank;
    index_now     = token_valid ? '0 : index;
    in_window_now = !token_valid && in_window;

    write_now  = step && at_window;
    last_write = write_now && index_now == INDEX_W'(N_RX - 1);

    // Flag lock loss from the token on, and word errors over the window
    error_next = !token_valid && error;
    if (state != IDLE && !link_ok) error_next = 1'b1;
    if ((in_window_now || write_now) && link_error) error_next = 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= IDLE;
      bank             <= 1'b0;
      tag              <= '0;
      window           <= '0;
      skip             <= '0;
      index            <= '0;
      in_window        <= 1'b0;
      error            <= 1'b0;
      since            <= '0;
      since_known      <= 1'b0;
      complete_pending <= 1'b0;
      complete_held    <= '0;
      wr_en            <= 1'b0;
      wr_bank          <= 1'b0;
      wr_index         <= '0;
    end else begin
      // Track the latest pulse
      if (!link_aligned) begin
        since_known <= 1'b0;
      end else if (pulse_now) begin
        since       <= POS_W'(1);
        since_known <= 1'b1;
      end else if (link_valid && since != '1) begin
        since <= since + 1'b1;
      end

      if (complete_send && complete_ready) complete_pending <= 1'b0;

      wr_en <= 1'b0;
      error <= error_next;

      if (token_valid) begin
        // Supersede any capture in progress
        bank      <= token_bank;
        tag       <= token_tag;
        window    <= token_window;
        index     <= '0;
        in_window <= 1'b0;
        if (refuse) begin
          state            <= IDLE;
          complete_pending <= 1'b1;
          complete_held    <= {token_bank, token_tag, 1'b1};
        end else if (recent) begin
          state <= COUNT;
          skip  <= skip_hold;
        end else begin
          state <= WAIT_PULSE;
        end
      end else if (state == WAIT_PULSE && pulse_now) begin
        state <= COUNT;
      end

      if (step) begin
        if (!at_window) begin
          skip <= skip_after;
        end else begin
          wr_en     <= 1'b1;
          wr_bank   <= bank_now;
          wr_index  <= index_now;
          index     <= index_now + 1'b1;
          in_window <= 1'b1;
        end
      end

      if (last_write) begin
        state            <= IDLE;
        in_window        <= 1'b0;
        complete_pending <= 1'b1;
        complete_held    <= {bank_now, token_valid ? token_tag : tag, error_next};
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= link_sample;
  end

  assign complete_send = complete_pending;
  assign complete_data = complete_held;

endmodule
