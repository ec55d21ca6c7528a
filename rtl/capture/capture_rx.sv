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

  input  logic              marker_in,
  input  logic              pulse_enable,
  input  logic [15:0]       pulse_reference,
  input  logic [15:0]       pulse_tolerance,
  output logic              marker_valid,
  output logic [15:0]       marker_offset,
  output logic              marker_outside,

  output logic              complete_send,
  output logic [23:0]       complete_data,
  input  logic              complete_ready,

  output logic              wr_en,
  output logic              wr_bank,
  output logic [$clog2(N_RX)-1:0] wr_index,
  output iq16_t             wr_data [RX_BRANCHES]
);

  localparam int INDEX_W = $clog2(N_RX);
  localparam int POS_W   = 14;
  localparam int HALF    = SLOT_RX / 2;

  // Resume limit on START_OFFSET + LAG_OFFSET plus the RX pulse delay, in RX
  // samples. The register file's limit is 3 samples lower, because the
  // allowance below runs up to 2.12 samples above the token's path.
  // TOKEN_LATENCY bounds the time from the TX link's pulse word to the token
  // decision, less the time from the RX link's pulse word to pulse_now, plus
  // the 0.75 sample by which since can run ahead of the elapsed time. It must
  // grow with any stage added to the generators or to the token's path.
  localparam int OFFSET_SUM_LIMIT = 5621;
  localparam int TOKEN_LATENCY    = 38;

  // Pulse offset of a token or marker decision, in cycles: TOKEN_DELAY less
  // the cycles since the taken pulse reached pulse_now, or plus the cycles
  // waited for it. TOKEN_DELAY is the cycles from the TX link's pulse output
  // to the decision (139 in the generators, 3 in capture_tx and the request
  // level, 5 from the first synchronizer stage to token_valid) less the 2
  // from the RX link's pulse output to pulse_now. The first synchronizer
  // stage takes the request level 0 to 1 cycle after it toggles, so the
  // offset reads up to one cycle high, two when that stage resolves late.
  localparam logic signed [15:0] TOKEN_DELAY = 16'sd145;

  // RX completion causes, as capture_control decodes them
  localparam logic [1:0] CAUSE_NONE    = 2'd0;
  localparam logic [1:0] CAUSE_WINDOW  = 2'd1;
  localparam logic [1:0] CAUSE_LATE    = 2'd2;
  localparam logic [1:0] CAUSE_REFUSED = 2'd3;

  // rst is a synchronous clear. It carries the clk_corr abort, and the
  // guard's status and counts read this engine without taking it. It clears
  // the state, the valid and pending flags and the engine's view of the
  // link. Tokens, counts, offsets and compares are loaded before they are
  // read, so they are left out of it and keep it off their data inputs.

  typedef enum logic [1:0] {IDLE, WAIT_PULSE, COUNT} state_t;

  state_t             state;
  logic               bank;
  logic [TAG_W-1:0]   tag;
  logic [POS_W-1:0]   window;
  logic               window_zero;
  logic               window_one;
  logic [POS_W-1:0]   skip;
  logic               skip_zero;
  logic [INDEX_W-1:0] index;
  logic               index_last;
  logic               in_window;
  logic               error;
  logic [POS_W-1:0]   since;
  logic [POS_W-1:0]   since_plus;
  logic [POS_W-1:0]   since_plus_two;
  logic               since_known;
  logic               complete_pending;
  logic [23:0]        complete_held;

  // Register the token, its window start and the fewest samples since the
  // taken pulse that keep the offsets and the pulse delay under the limit
  logic               arrival_valid;
  logic               arrival_bank;
  logic [TAG_W-1:0]   arrival_tag;
  logic [POS_W-1:0]   arrival_window;
  logic signed [POS_W:0] arrival_least, arrival_least_next;

  always_ff @(posedge clk) begin
    if (rst) arrival_valid <= 1'b0;
    else     arrival_valid <= token_in_valid;
  end

  always_ff @(posedge clk) begin
    arrival_bank       <= token_in_data[28];
    arrival_tag        <= token_in_data[27:24];
    arrival_window     <= POS_W'(token_in_data[23:12]) + POS_W'(N_LAG) + POS_W'(token_in_data[11:0]);
    arrival_least      <= (POS_W+1)'(token_in_data[23:12]) + (POS_W+1)'(token_in_data[11:0]) +
                          (POS_W+1)'(TOKEN_LATENCY - OFFSET_SUM_LIMIT);
    arrival_least_next <= (POS_W+1)'(token_in_data[23:12]) + (POS_W+1)'(token_in_data[11:0]) +
                          (POS_W+1)'(TOKEN_LATENCY - OFFSET_SUM_LIMIT + SLOT_RX);
  end

  // Register the link outputs twice before the decision. The RX link sits at
  // the die edge, far from the buffers, and every input below takes the same
  // delay, so positions and error windows are unchanged.
  logic  near_valid, near_pulse, near_aligned, near_locked, near_error;
  iq16_t near_sample [RX_BRANCHES];
  logic  link_valid, pulse_now, link_aligned, link_ok, link_error;
  iq16_t link_sample [RX_BRANCHES];

  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid   <= 1'b0;
      near_pulse   <= 1'b0;
      near_aligned <= 1'b0;
      near_locked  <= 1'b0;
      near_error   <= 1'b0;
      link_valid   <= 1'b0;
      pulse_now    <= 1'b0;
      link_aligned <= 1'b0;
      link_ok      <= 1'b0;
      link_error   <= 1'b0;
    end else begin
      near_valid   <= rx_valid;
      near_pulse   <= rx_valid && rx_pulse;
      near_aligned <= aligned;
      near_locked  <= slot_lock;
      near_error   <= word_error;
      link_valid   <= near_valid;
      pulse_now    <= near_pulse;
      link_aligned <= near_aligned;
      link_ok      <= near_aligned && near_locked;
      link_error   <= near_error;
    end
  end

  always_ff @(posedge clk) begin
    near_sample <= rx_sample;
    link_sample <= near_sample;
  end

  // Track the latest pulse. since is the position of this cycle's sample, or
  // of the next one, after that pulse, and since_plus and since_plus_two are
  // one and two more. Their comparisons with the window start are formed
  // here for the next cycle, when the token reaches the decision, so that
  // the decision starts from registers rather than from a carry chain.
  logic [POS_W-1:0] since_next, since_plus_next, since_plus_two_next;
  logic             since_known_next, recent_next, past_next, at_next, before_next;
  logic             short_next, short_next_next;

  always_comb begin
    since_next          = since;
    since_plus_next     = since_plus;
    since_plus_two_next = since_plus_two;
    since_known_next    = since_known;
    recent_next      = since_known && since < POS_W'(HALF);
    past_next        = since > arrival_window;
    at_next          = since == arrival_window;
    before_next      = since_plus == arrival_window;
    short_next       = $signed({1'b0, since}) < arrival_least;
    short_next_next  = $signed({1'b0, since}) < arrival_least_next;
    if (!link_aligned) begin
      since_known_next = 1'b0;
      recent_next      = 1'b0;
    end else if (pulse_now) begin
      since_next          = POS_W'(1);
      since_plus_next     = POS_W'(2);
      since_plus_two_next = POS_W'(3);
      since_known_next = 1'b1;
      recent_next      = 1'b1;
      past_next        = arrival_window == '0;
      at_next          = arrival_window == POS_W'(1);
      before_next      = arrival_window == POS_W'(2);
      short_next       = arrival_least > $signed((POS_W+1)'(1));
      short_next_next  = arrival_least_next > $signed((POS_W+1)'(1));
    end else if (link_valid && since != '1) begin
      since_next          = since_plus;
      since_plus_next     = since_plus + 1'b1;
      since_plus_two_next = since_plus_two + 1'b1;
      recent_next      = since_known && since < POS_W'(HALF - 1);
      past_next        = since >= arrival_window;
      at_next          = since_plus == arrival_window;
      before_next      = since_plus_two == arrival_window;
      short_next       = $signed({1'b0, since_plus}) < arrival_least;
      short_next_next  = $signed({1'b0, since_plus}) < arrival_least_next;
    end
  end

  // Hand the token and the comparisons to the decision
  logic               token_valid;
  logic               token_bank;
  logic [TAG_W-1:0]   token_tag;
  logic [POS_W-1:0]   token_window;
  logic               token_window_zero;
  logic               token_window_one;
  logic               token_least_positive;
  logic               since_recent;
  logic               since_past;
  logic               since_at;
  logic               since_before;
  logic               since_short;
  logic               since_short_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid    <= 1'b0;
      since          <= '0;
      since_plus     <= POS_W'(1);
      since_plus_two <= POS_W'(2);
      since_known    <= 1'b0;
      since_recent   <= 1'b0;
    end else begin
      token_valid    <= arrival_valid;
      since          <= since_next;
      since_plus     <= since_plus_next;
      since_plus_two <= since_plus_two_next;
      since_known    <= since_known_next;
      since_recent   <= recent_next;
    end
  end

  always_ff @(posedge clk) begin
    token_bank           <= arrival_bank;
    token_tag            <= arrival_tag;
    token_window         <= arrival_window;
    token_window_zero    <= arrival_window == '0;
    token_window_one     <= arrival_window == POS_W'(1);
    token_least_positive <= arrival_least > $signed((POS_W+1)'(0));
    since_past           <= past_next;
    since_at             <= at_next;
    since_before         <= before_next;
    since_short          <= short_next;
    since_short_next     <= short_next_next;
  end

  // Count the pulse offset of the latest pulse, which is TOKEN_DELAY in the
  // cycle when it reaches pulse_now
  logic signed [15:0] latest_offset;

  always_ff @(posedge clk) begin
    if (near_pulse) latest_offset <= TOKEN_DELAY;
    else            latest_offset <= latest_offset - 1'b1;
  end

  // Take the slot marker through the token's two registers
  logic marker_arrival, marker_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_arrival <= 1'b0;
      marker_now     <= 1'b0;
    end else begin
      marker_arrival <= marker_in;
      marker_now     <= marker_arrival;
    end
  end

  // Token decision and sample step
  logic               recent, late, over_limit, refuse, accept, step;
  logic               write_now, last_write, error_next;
  logic               bank_now, in_window_now;
  logic [INDEX_W-1:0] index_now;
  logic               at_window, after_zero;
  logic [POS_W-1:0]   skip_hold, skip_after;

  always_comb begin
    recent   = pulse_now || since_recent;
    late     = recent && !pulse_now && since_past;

    // Refuse offsets that, with the RX pulse this late, would break the resume limit
    over_limit = pulse_now ? token_least_positive : since_recent ? since_short : since_short_next;
    refuse     = !link_ok || late || over_limit;
    accept   = token_valid && !refuse;

    // Samples left before the window, kept apart from the decrement so that
    // no two carry chains run in series. The zero tests of the count and of
    // the count after a step come from registered flags, so that the write
    // and the state do not wait for a carry chain or a wide compare.
    if (token_valid) begin
      step       = accept && recent && link_valid;
      at_window  = pulse_now ? token_window_zero : since_at;
      after_zero = pulse_now ? token_window_one : since_before;
      skip_hold  = pulse_now ? token_window : token_window - since;
      skip_after = pulse_now ? token_window - 1'b1 : token_window + ~since;
    end else if (state == WAIT_PULSE) begin
      step       = pulse_now;
      at_window  = window_zero;
      after_zero = window_one;
      skip_hold  = window;
      skip_after = window - 1'b1;
    end else begin
      step       = state == COUNT && link_valid;
      at_window  = skip_zero;
      after_zero = skip == POS_W'(1);
      skip_hold  = skip;
      skip_after = skip - 1'b1;
    end

    // A token starts a fresh capture in its own cycle
    bank_now      = token_valid ? token_bank : bank;
    index_now     = token_valid ? '0 : index;
    in_window_now = !token_valid && in_window;

    write_now  = step && at_window;
    last_write = write_now && !token_valid && index_last;

    // Flag lock loss from the token on, and word errors over the window
    error_next = !token_valid && error;
    if (state != IDLE && !link_ok) error_next = 1'b1;
    if ((in_window_now || write_now) && link_error) error_next = 1'b1;
  end

  // Pulse offset of the current token, and the count of its wait for the next pulse
  logic signed [15:0] token_offset, token_count;
  logic signed [16:0] token_difference;
  logic               token_taken, token_compared, token_mark, token_enable;
  logic [15:0]        token_tolerance;
  logic signed [16:0] token_floor;

  always_ff @(posedge clk) begin
    token_count <= token_valid ? TOKEN_DELAY + 1'b1 : token_count + 1'b1;
    token_taken <= 1'b0;
    if (token_valid && recent) begin
      token_offset <= latest_offset;
      token_taken  <= 1'b1;
    end else if (!token_valid && state == WAIT_PULSE && pulse_now) begin
      token_offset <= token_count;
      token_taken  <= 1'b1;
    end
    if (rst) token_taken <= 1'b0;
  end

  // Mark the token against the guard settings of its decision, two cycles
  // after its offset is taken, and hold the mark. A completion follows by
  // at least the N_RX samples of the window. The negated tolerance is
  // registered with the difference, so that each compare is one carry chain.
  always_ff @(posedge clk) begin
    token_compared <= token_taken;
    if (token_taken) begin
      token_difference <= {token_offset[15], token_offset} - {pulse_reference[15], pulse_reference};
      token_enable     <= pulse_enable;
      token_tolerance  <= pulse_tolerance;
      token_floor      <= -$signed({1'b0, pulse_tolerance});
    end
    if (token_compared) begin
      token_mark <= token_enable && (token_difference > $signed({1'b0, token_tolerance}) ||
                                     token_difference < token_floor);
    end
    if (rst) token_compared <= 1'b0;
  end

  // Pair each slot marker with a pulse by the token's rule, in slot lock only
  logic               marker_waiting, measured_valid, compared_valid;
  logic signed [15:0] marker_count, measured_offset, compared_offset;
  logic signed [16:0] marker_difference;
  logic               compared_enable;
  logic [15:0]        compared_tolerance;
  logic signed [16:0] compared_floor;

  always_ff @(posedge clk) begin
    measured_valid <= 1'b0;
    marker_count   <= marker_now ? TOKEN_DELAY + 1'b1 : marker_count + 1'b1;
    if (marker_now) begin
      marker_waiting  <= link_ok && !recent;
      measured_valid  <= link_ok && recent;
      measured_offset <= latest_offset;
    end else if (marker_waiting && !link_ok) begin
      marker_waiting <= 1'b0;
    end else if (marker_waiting && pulse_now) begin
      marker_waiting  <= 1'b0;
      measured_valid  <= 1'b1;
      measured_offset <= marker_count;
    end

    // Compare with the guard settings of one cycle, over two cycles
    compared_valid     <= measured_valid;
    compared_offset    <= measured_offset;
    marker_difference  <= {measured_offset[15], measured_offset} - {pulse_reference[15], pulse_reference};
    compared_enable    <= pulse_enable;
    compared_tolerance <= pulse_tolerance;
    compared_floor     <= -$signed({1'b0, pulse_tolerance});
    marker_valid       <= compared_valid;
    marker_offset      <= compared_offset;
    marker_outside     <= compared_enable && (marker_difference > $signed({1'b0, compared_tolerance}) ||
                                              marker_difference < compared_floor);

    if (rst) begin
      marker_waiting <= 1'b0;
      measured_valid <= 1'b0;
      compared_valid <= 1'b0;
      marker_valid   <= 1'b0;
    end
  end

  // Completion cause of a refused token
  logic [1:0] refuse_cause;

  always_comb begin
    if (!link_ok)  refuse_cause = CAUSE_WINDOW;
    else if (late) refuse_cause = CAUSE_LATE;
    else           refuse_cause = CAUSE_REFUSED;
  end

  always_ff @(posedge clk) begin
    if (complete_send && complete_ready) complete_pending <= 1'b0;

    wr_en <= 1'b0;
    error <= error_next;

    if (token_valid) begin
      // Supersede any capture in progress
      bank        <= token_bank;
      tag         <= token_tag;
      window      <= token_window;
      window_zero <= token_window_zero;
      window_one  <= token_window_one;
      index       <= '0;
      index_last  <= 1'b0;
      in_window   <= 1'b0;
      if (refuse) begin
        state            <= IDLE;
        complete_pending <= 1'b1;
        complete_held    <= {token_bank, token_tag, refuse_cause, 1'b0,
                             recent ? latest_offset : 16'sd0};
      end else if (recent) begin
        state     <= COUNT;
        skip      <= skip_hold;
        skip_zero <= at_window;
      end else begin
        state <= WAIT_PULSE;
      end
    end else if (state == WAIT_PULSE && pulse_now) begin
      state <= COUNT;
    end

    if (step) begin
      if (!at_window) begin
        skip      <= skip_after;
        skip_zero <= after_zero;
      end else begin
        wr_en      <= 1'b1;
        wr_bank    <= bank_now;
        wr_index   <= index_now;
        index      <= index_now + 1'b1;
        index_last <= index_now == INDEX_W'(N_RX - 2);
        skip_zero  <= 1'b1;
        in_window  <= 1'b1;
      end
    end

    if (last_write) begin
      state            <= IDLE;
      in_window        <= 1'b0;
      complete_pending <= 1'b1;
      complete_held    <= {bank_now, token_valid ? token_tag : tag,
                             error_next ? CAUSE_WINDOW : CAUSE_NONE, token_mark, token_offset};
    end

    // Keep the write address through a clear. A clear from a link domain
    // reset can rise just before an edge, and a write on that edge must
    // still land in the bank being filled, which is discarded.
    if (rst) begin
      state            <= IDLE;
      in_window        <= 1'b0;
      error            <= 1'b0;
      complete_pending <= 1'b0;
      wr_en            <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= link_sample;
  end

  assign complete_send = complete_pending;
  assign complete_data = complete_held;

endmodule
