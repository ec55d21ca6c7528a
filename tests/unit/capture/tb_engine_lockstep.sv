// Capture engine lockstep testbench

module tb_engine_lockstep;
  import pim_pkg::*;

  localparam int RX_INDEX_W  = $clog2(N_RX);
  localparam int TX_INDEX_W  = $clog2(N_BASIS);
  localparam int HALF        = SLOT_RX / 2;
  localparam int SLOT_CYCLES = 4 * SLOT_RX;
  localparam int SHOWN       = 12;
  localparam int HISTORY     = 24;

  // Clock and cycle count
  logic   clk = 1'b0;
  longint cycle = 0;

  initial forever #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // RX engine ports, index 0 for the reference and 1 for the current RTL
  logic        rx_rst = 1'b1;
  logic        token_in_valid = 1'b0;
  logic [28:0] token_in_data = '0;
  logic        rx_valid = 1'b0, rx_pulse = 1'b0;
  iq16_t       rx_sample [RX_BRANCHES];
  logic        rx_aligned = 1'b0, rx_slot_lock = 1'b0, rx_word_error = 1'b0;
  logic        marker_in = 1'b0;
  logic        pulse_enable = 1'b0;
  logic [15:0] pulse_reference = '0, pulse_tolerance = '0;
  logic        rx_complete_ready = 1'b0;

  logic                  marker_valid [2];
  logic [15:0]           marker_offset [2];
  logic                  marker_outside [2];
  logic                  rx_complete_send [2];
  logic [23:0]           rx_complete_data [2];
  logic                  rx_wr_en [2];
  logic                  rx_wr_bank [2];
  logic [RX_INDEX_W-1:0] rx_wr_index [2];
  iq16_t                 rx_wr_data [2][RX_BRANCHES];

  capture_rx_reference reference_rx (
    .clk, .rst(rx_rst), .token_in_valid, .token_in_data,
    .rx_valid, .rx_pulse, .rx_sample, .aligned(rx_aligned), .slot_lock(rx_slot_lock),
    .word_error(rx_word_error), .marker_in, .pulse_enable, .pulse_reference, .pulse_tolerance,
    .marker_valid(marker_valid[0]), .marker_offset(marker_offset[0]), .marker_outside(marker_outside[0]),
    .complete_send(rx_complete_send[0]), .complete_data(rx_complete_data[0]),
    .complete_ready(rx_complete_ready), .wr_en(rx_wr_en[0]), .wr_bank(rx_wr_bank[0]),
    .wr_index(rx_wr_index[0]), .wr_data(rx_wr_data[0]));

  capture_rx current_rx (
    .clk, .rst(rx_rst), .token_in_valid, .token_in_data,
    .rx_valid, .rx_pulse, .rx_sample, .aligned(rx_aligned), .slot_lock(rx_slot_lock),
    .word_error(rx_word_error), .marker_in, .pulse_enable, .pulse_reference, .pulse_tolerance,
    .marker_valid(marker_valid[1]), .marker_offset(marker_offset[1]), .marker_outside(marker_outside[1]),
    .complete_send(rx_complete_send[1]), .complete_data(rx_complete_data[1]),
    .complete_ready(rx_complete_ready), .wr_en(rx_wr_en[1]), .wr_bank(rx_wr_bank[1]),
    .wr_index(rx_wr_index[1]), .wr_data(rx_wr_data[1]));

  // TX engine ports, indexed the same way
  logic             tx_rst = 1'b1;
  logic             arm_valid = 1'b0;
  logic [28:0]      arm_data = '0;
  logic             basis_valid = 1'b0, basis_pulse = 1'b0;
  iq16_t            basis [STREAMS];
  logic             tx_aligned = 1'b0, tx_slot_lock = 1'b0, tx_word_error = 1'b0;
  logic             settings_updated = 1'b0;
  logic [GEN_W-1:0] generation = '0;
  logic [19:0]      selection = '0;
  logic             token_ready = 1'b0;
  logic             tx_complete_ready = 1'b0;

  logic                  capture_idle [2];
  logic                  marker_level [2];
  logic                  token_send [2];
  logic [28:0]           token_data [2];
  logic                  tx_complete_send [2];
  logic [33:0]           tx_complete_data [2];
  logic                  tx_wr_en [2];
  logic                  tx_wr_bank [2];
  logic [TX_INDEX_W-1:0] tx_wr_index [2];
  iq16_t                 tx_wr_data [2][STREAMS];

  capture_tx_reference reference_tx (
    .clk, .rst(tx_rst), .arm_valid, .arm_data, .basis_valid, .basis_pulse, .basis,
    .aligned(tx_aligned), .slot_lock(tx_slot_lock), .word_error(tx_word_error),
    .settings_updated, .generation, .selection,
    .capture_idle(capture_idle[0]), .marker_level(marker_level[0]),
    .token_send(token_send[0]), .token_data(token_data[0]), .token_ready,
    .complete_send(tx_complete_send[0]), .complete_data(tx_complete_data[0]),
    .complete_ready(tx_complete_ready), .wr_en(tx_wr_en[0]), .wr_bank(tx_wr_bank[0]),
    .wr_index(tx_wr_index[0]), .wr_data(tx_wr_data[0]));

  capture_tx current_tx (
    .clk, .rst(tx_rst), .arm_valid, .arm_data, .basis_valid, .basis_pulse, .basis,
    .aligned(tx_aligned), .slot_lock(tx_slot_lock), .word_error(tx_word_error),
    .settings_updated, .generation, .selection,
    .capture_idle(capture_idle[1]), .marker_level(marker_level[1]),
    .token_send(token_send[1]), .token_data(token_data[1]), .token_ready,
    .complete_send(tx_complete_send[1]), .complete_data(tx_complete_data[1]),
    .complete_ready(tx_complete_ready), .wr_en(tx_wr_en[1]), .wr_bank(tx_wr_bank[1]),
    .wr_index(tx_wr_index[1]), .wr_data(tx_wr_data[1]));

  // Recent stimulus events, printed with the first mismatch
  string history [$];

  function automatic void note(input string what);
    history.push_back($sformatf("cycle %0d: %s", cycle, what));
    if (history.size() > HISTORY) void'(history.pop_front());
  endfunction

  function automatic int pick(input int low, input int high);
    return int'($urandom_range(high - low)) + low;
  endfunction

  // Clears, tokens and the RX link
  int     rx_clear_left = 0, rx_clear_wait = 0, rx_since_clear = 0;
  int     rx_token_wait = 0, marker_wait = 0, guard_wait = 0, rx_ready_mode = 0;
  bit     rx_link_up = 1'b0;
  int     rx_down = 0, rx_phase = 0, rx_next = 0, rx_relock = 0, rx_burst = 0;
  longint rx_clears = 0, rx_clears_busy = 0, rx_clears_window = 0;
  longint rx_tokens = 0, rx_tokens_aimed = 0, markers_sent = 0, guard_changes = 0;
  longint rx_moves = 0, rx_lock_drops = 0, rx_outages = 0, rx_bad_words = 0;

  always @(posedge clk) begin
    bit rst_now, lock_now;
    int choice, sum, start, lag;

    // Start, hold or end a clear
    if (rx_clear_left > 0) begin
      rx_clear_left--;
      rst_now = 1'b1;
    end else if (rx_clear_wait == 0) begin
      rx_clear_left = $urandom_range(3) == 0 ? pick(4, 20) : pick(1, 3);
      note($sformatf("rx clear of %0d cycles, state %0d, in window %0d", rx_clear_left,
                     reference_rx.state, reference_rx.in_window));
      rx_clear_left--;
      rst_now = 1'b1;
      rx_clears++;
      if (int'(reference_rx.state) != 0) rx_clears_busy++;
      if (reference_rx.in_window) rx_clears_window++;
      if ($urandom_range(3) == 0) rx_token_wait = rx_clear_left + pick(1, 24);
      rx_clear_wait = $urandom_range(9) == 0 ? pick(1, 60) : pick(SLOT_CYCLES / 8, 6 * SLOT_CYCLES);
    end else begin
      rx_clear_wait--;
      rst_now = 1'b0;
    end
    rx_rst <= rst_now;
    rx_since_clear = rst_now ? 0 : rx_since_clear + 1;

    // Apply back-pressure, which the completion handshake holds off for
    // four cycles after a clear
    if ($urandom_range(SLOT_CYCLES - 1) == 0) rx_ready_mode = $urandom_range(2);
    case (rx_ready_mode)
      0:       rx_complete_ready <= rx_since_clear >= 4;
      1:       rx_complete_ready <= rx_since_clear >= 4 && $urandom_range(1) == 0;
      default: rx_complete_ready <= rx_since_clear >= 4 && $urandom_range(19) == 0;
    endcase

    // Send a token, aimed at the sample of its decision or at random, never
    // in the five cycles after a clear, as the token handshake gives it
    token_in_valid <= 1'b0;
    token_in_data  <= 29'($urandom());
    if (rx_token_wait > 0) rx_token_wait--;
    if (rx_token_wait == 0 && !rst_now && rx_since_clear >= 5) begin
      choice = $urandom_range(99);
      if (choice < 45 && rx_link_up && rx_next >= N_LAG + 3 && rx_next < HALF - 3) begin
        sum = rx_next + pick(-2, 2) - N_LAG;
        rx_tokens_aimed++;
      end else if (choice < 70) begin
        sum = pick(0, HALF);
      end else if (choice < 88) begin
        sum = pick(0, 2 * SLOT_RX);
      end else begin
        sum = pick(0, 8190);
      end
      if (sum > 8190) sum = 8190;
      start = pick(sum > 4095 ? sum - 4095 : 0, sum < 4095 ? sum : 4095);
      lag   = sum - start;
      token_in_valid <= 1'b1;
      token_in_data  <= {1'($urandom()), 4'($urandom()), 12'(start), 12'(lag)};
      note($sformatf("token start %0d lag %0d, next sample %0d after its pulse", start, lag, rx_next));
      rx_tokens++;
      rx_token_wait = $urandom_range(19) == 0 ? pick(1, 12) : pick(SLOT_CYCLES / 20, 3 * SLOT_CYCLES / 2);
    end

    // Send a slot marker about once a slot
    marker_in <= 1'b0;
    if (marker_wait > 0) marker_wait--;
    if (marker_wait == 0 && !rst_now && rx_since_clear >= 5) begin
      marker_in <= 1'b1;
      markers_sent++;
      marker_wait = $urandom_range(7) == 0 ? pick(1, SLOT_CYCLES) : SLOT_CYCLES + pick(-6, 6);
    end

    // Change the guard settings, including their extreme values
    if (guard_wait > 0) guard_wait--;
    if (guard_wait == 0) begin
      case ($urandom_range(6))
        0: pulse_enable    <= $urandom_range(3) != 0;
        1: pulse_reference <= $urandom_range(1) ? 16'h8000 : 16'h7FFF;
        2: pulse_reference <= 16'(pick(-4 * HALF - 200, 4 * HALF + 400));
        3: pulse_tolerance <= $urandom_range(1) ? 16'h0000 : 16'hFFFF;
        4: pulse_tolerance <= 16'($urandom_range(64));
        5: pulse_tolerance <= 16'($urandom());
        default: pulse_reference <= 16'($urandom());
      endcase
      guard_changes++;
      guard_wait = $urandom_range(7) == 0 ? pick(1, 4) : pick(1, SLOT_CYCLES / 2);
    end

    // Drive the RX link, one sample every fourth cycle while aligned
    rx_valid      <= 1'b0;
    rx_pulse      <= 1'b0;
    rx_word_error <= 1'b0;
    for (int b = 0; b < RX_BRANCHES; b++) rx_sample[b] <= $urandom();
    lock_now = rx_slot_lock;
    if (!rx_link_up) begin
      if (rx_down > 0) begin
        rx_down--;
      end else begin
        rx_link_up = 1'b1;
        rx_phase   = $urandom_range(3);
        rx_next    = pick(0, SLOT_RX - 1);
        rx_relock  = pick(1, 2);
        rx_aligned <= 1'b1;
        note($sformatf("rx aligned, phase %0d, next sample %0d", rx_phase, rx_next));
      end
    end else if (cycle % 4 == rx_phase) begin
      rx_valid <= 1'b1;
      if (rx_next == 0) begin
        rx_pulse <= 1'b1;
        if (rx_relock > 0) rx_relock--;
        lock_now = rx_relock == 0;
      end
      if (rx_burst > 0) begin
        rx_burst--;
        rx_word_error <= 1'b1;
        rx_bad_words++;
      end else if ($urandom_range(8 * N_RX - 1) == 0) begin
        rx_burst = $urandom_range(3) == 0 ? pick(1, 3) : 0;
        rx_word_error <= 1'b1;
        rx_bad_words++;
      end
      rx_next = (rx_next + 1) % SLOT_RX;

      // Move the pulse, drop slot lock or lose alignment now and then
      choice = $urandom_range(24 * SLOT_RX - 1);
      if (choice == 0) begin
        rx_next   = $urandom_range(1) ? (rx_next + SLOT_RX + pick(-3, 3)) % SLOT_RX : pick(0, SLOT_RX - 1);
        rx_relock = pick(1, 2);
        lock_now  = 1'b0;
        rx_moves++;
        note($sformatf("rx pulse moved, next sample %0d", rx_next));
      end else if (choice == 1) begin
        rx_relock = pick(1, 3);
        lock_now  = 1'b0;
        rx_lock_drops++;
        note("rx slot lock dropped");
      end else if (choice == 2 || (choice == 3 && $urandom_range(1) == 0)) begin
        rx_link_up = 1'b0;
        rx_down    = $urandom_range(1) ? pick(0, 40) : pick(0, 2 * SLOT_CYCLES);
        lock_now   = 1'b0;
        rx_aligned    <= 1'b0;
        rx_word_error <= 1'b1;
        rx_outages++;
        note($sformatf("rx alignment lost for %0d cycles", rx_down));
      end
    end
    rx_slot_lock <= lock_now;
  end

  // Clears, arms, settings and the TX basis stream
  int     tx_clear_left = 0, tx_clear_wait = 0, tx_since_clear = 0;
  int     arm_wait = 0, update_wait = 0, token_ready_mode = 0, tx_ready_mode = 0;
  bit     tx_link_up = 1'b0, stream_up = 1'b1;
  int     tx_down = 0, tx_lock_wait = 0, stream_gap = 0, tx_phase = 0, tx_next = 0;
  longint tx_clears = 0, tx_clears_busy = 0, tx_clears_window = 0;
  longint arms = 0, updates = 0, tx_moves = 0, tx_lock_drops = 0, tx_outages = 0, tx_bad_words = 0;

  always @(posedge clk) begin
    bit rst_now;
    int choice, start;

    // Start, hold or end a clear
    if (tx_clear_left > 0) begin
      tx_clear_left--;
      rst_now = 1'b1;
    end else if (tx_clear_wait == 0) begin
      tx_clear_left = $urandom_range(3) == 0 ? pick(4, 20) : pick(1, 3);
      note($sformatf("tx clear of %0d cycles, state %0d, in window %0d", tx_clear_left,
                     reference_tx.state, reference_tx.in_window));
      tx_clear_left--;
      rst_now = 1'b1;
      tx_clears++;
      if (int'(reference_tx.state) != 0) tx_clears_busy++;
      if (reference_tx.in_window) tx_clears_window++;
      if ($urandom_range(3) == 0) arm_wait = tx_clear_left + pick(1, 24);
      tx_clear_wait = $urandom_range(9) == 0 ? pick(1, 60) : pick(SLOT_CYCLES / 8, 6 * SLOT_CYCLES);
    end else begin
      tx_clear_wait--;
      rst_now = 1'b0;
    end
    tx_rst <= rst_now;
    tx_since_clear = rst_now ? 0 : tx_since_clear + 1;

    // Apply back-pressure to the token and the completion
    if ($urandom_range(SLOT_CYCLES - 1) == 0) token_ready_mode = $urandom_range(2);
    if ($urandom_range(SLOT_CYCLES - 1) == 0) tx_ready_mode = $urandom_range(2);
    case (token_ready_mode)
      0:       token_ready <= tx_since_clear >= 4;
      1:       token_ready <= tx_since_clear >= 4 && $urandom_range(1) == 0;
      default: token_ready <= tx_since_clear >= 4 && $urandom_range(19) == 0;
    endcase
    case (tx_ready_mode)
      0:       tx_complete_ready <= tx_since_clear >= 4;
      1:       tx_complete_ready <= tx_since_clear >= 4 && $urandom_range(1) == 0;
      default: tx_complete_ready <= tx_since_clear >= 4 && $urandom_range(19) == 0;
    endcase

    // Send an arm, never in the five cycles after a clear
    arm_valid <= 1'b0;
    arm_data  <= 29'($urandom());
    if (arm_wait > 0) arm_wait--;
    if (arm_wait == 0 && !rst_now && tx_since_clear >= 5) begin
      choice = $urandom_range(99);
      if (choice < 25)      start = pick(0, 3);
      else if (choice < 70) start = pick(0, HALF);
      else if (choice < 90) start = pick(0, SLOT_RX);
      else                  start = pick(0, 4095);
      arm_valid <= 1'b1;
      arm_data  <= {1'($urandom()), 4'($urandom()), 12'(start), 12'($urandom())};
      note($sformatf("arm start %0d, next basis sample %0d after its pulse", start, tx_next));
      arms++;
      arm_wait = $urandom_range(19) == 0 ? pick(1, 12) : pick(SLOT_CYCLES / 20, 3 * SLOT_CYCLES / 2);
    end

    // Apply a settings update only where the crossing would, after an idle cycle
    settings_updated <= 1'b0;
    if (update_wait > 0) update_wait--;
    if (update_wait == 0 && capture_idle[0] && !rst_now) begin
      settings_updated <= 1'b1;
      generation       <= generation + 1'b1;
      selection        <= 20'($urandom());
      updates++;
      update_wait = pick(1, 2 * SLOT_CYCLES);
    end

    // Drive the basis stream, one sample every fourth cycle, with a gap
    // and a new grid after some link outages
    basis_valid <= 1'b0;
    basis_pulse <= 1'b0;
    for (int s = 0; s < STREAMS; s++) basis[s] <= $urandom();
    if (!stream_up) begin
      if (stream_gap > 0) begin
        stream_gap--;
      end else begin
        stream_up = 1'b1;
        tx_phase  = $urandom_range(3);
        tx_next   = pick(0, SLOT_BASIS - 1);
      end
    end else if (cycle % 4 == tx_phase) begin
      basis_valid <= 1'b1;
      basis_pulse <= tx_next == 0;
      tx_next = (tx_next + 1) % SLOT_BASIS;
      if ($urandom_range(32 * SLOT_BASIS - 1) == 0) begin
        tx_next      = $urandom_range(1) ? (tx_next + SLOT_BASIS + pick(-3, 3)) % SLOT_BASIS : pick(0, SLOT_BASIS - 1);
        tx_lock_wait = pick(1, SLOT_CYCLES);
        tx_moves++;
        note($sformatf("basis pulse moved, next sample %0d", tx_next));
      end
    end

    // Drive the TX link flags, one word every second cycle
    tx_word_error <= 1'b0;
    if (cycle % 2 == 0) begin
      if (!tx_link_up) begin
        if (tx_down > 0) begin
          tx_down--;
        end else begin
          tx_link_up   = 1'b1;
          tx_lock_wait = pick(0, SLOT_CYCLES / 2);
          note("tx aligned");
        end
      end else begin
        if ($urandom_range(16 * N_BASIS - 1) == 0) begin
          tx_word_error <= 1'b1;
          tx_bad_words++;
        end
        choice = $urandom_range(32 * SLOT_RX - 1);
        if (choice == 0) begin
          tx_lock_wait = pick(1, SLOT_CYCLES);
          tx_lock_drops++;
          note("tx slot lock dropped");
        end else if (choice == 1) begin
          tx_link_up = 1'b0;
          tx_down    = $urandom_range(1) ? pick(0, 20) : pick(0, SLOT_CYCLES);
          tx_outages++;
          if ($urandom_range(1) == 0) begin
            stream_up  = 1'b0;
            stream_gap = pick(0, 2 * tx_down + 8);
          end
          note($sformatf("tx alignment lost for %0d words, basis gap %0d", tx_down, stream_up ? 0 : stream_gap));
        end
      end
    end
    if (tx_lock_wait > 0) tx_lock_wait--;
    tx_aligned   <= tx_link_up;
    tx_slot_lock <= tx_link_up && tx_lock_wait == 0;
  end

  // Comparison and counts, from the first cycle after the first clear
  bit     rx_on = 1'b0, tx_on = 1'b0;
  longint rx_compared = 0, tx_compared = 0;
  int     rx_mismatches = 0, tx_mismatches = 0;
  longint rx_decisions = 0, rx_accepted = 0, rx_writes = 0, rx_windows = 0;
  longint rx_causes [4] = '{0, 0, 0, 0};
  longint window_at = 0, window_at_sample = 0, window_after = 0, window_before = 0;
  longint markers = 0, markers_outside = 0, marks = 0;
  longint tx_taken = 0, tx_writes = 0, tx_windows = 0, tx_clean = 0, tx_flagged = 0, tokens_sent = 0;
  longint start_cases [3] = '{0, 0, 0};
  longint marker_toggles = 0;
  logic   last_level = 1'b0;

  function automatic void mismatch(input bit tx_side, input string what,
                                   input logic [63:0] reference_value, input logic [63:0] current_value);
    if (tx_side) tx_mismatches++;
    else         rx_mismatches++;
    if (rx_mismatches + tx_mismatches <= SHOWN)
      $display("MISMATCH cycle %0d: %s %s, reference 0x%0h, current 0x%0h", cycle,
               tx_side ? "tx" : "rx", what, reference_value, current_value);
    if (rx_mismatches + tx_mismatches == 1) begin
      $display("stimulus before the first mismatch:");
      foreach (history[i]) $display("  %s", history[i]);
      $display("reference rx: state %0d, token_valid %0d, since %0d, token_window %0d, skip %0d, index %0d",
               reference_rx.state, reference_rx.token_valid, reference_rx.since,
               reference_rx.token_window, reference_rx.skip, reference_rx.index);
      $display("reference tx: state %0d, start %0d, skip %0d, index %0d",
               reference_tx.state, reference_tx.start, reference_tx.skip, reference_tx.index);
    end
  endfunction

  always @(negedge clk) begin
    int distance;

    // Compare the RX engine
    if (!rx_rst) rx_on = 1'b1;
    if (rx_on) begin
      rx_compared++;
      if (rx_complete_send[0] !== rx_complete_send[1])
        mismatch(0, "complete_send", 64'(rx_complete_send[0]), 64'(rx_complete_send[1]));
      else if (rx_complete_send[0] && rx_complete_data[0] !== rx_complete_data[1])
        mismatch(0, "complete_data", 64'(rx_complete_data[0]), 64'(rx_complete_data[1]));
      if (rx_wr_en[0] !== rx_wr_en[1]) begin
        mismatch(0, "wr_en", 64'(rx_wr_en[0]), 64'(rx_wr_en[1]));
      end else if (rx_wr_en[0]) begin
        if (rx_wr_bank[0] !== rx_wr_bank[1])
          mismatch(0, "wr_bank", 64'(rx_wr_bank[0]), 64'(rx_wr_bank[1]));
        if (rx_wr_index[0] !== rx_wr_index[1])
          mismatch(0, "wr_index", 64'(rx_wr_index[0]), 64'(rx_wr_index[1]));
        for (int b = 0; b < RX_BRANCHES; b++)
          if (rx_wr_data[0][b] !== rx_wr_data[1][b])
            mismatch(0, $sformatf("wr_data[%0d]", b), 64'(rx_wr_data[0][b]), 64'(rx_wr_data[1][b]));
      end
      if (marker_valid[0] !== marker_valid[1]) begin
        mismatch(0, "marker_valid", 64'(marker_valid[0]), 64'(marker_valid[1]));
      end else if (marker_valid[0]) begin
        if (marker_offset[0] !== marker_offset[1])
          mismatch(0, "marker_offset", 64'(marker_offset[0]), 64'(marker_offset[1]));
        if (marker_outside[0] !== marker_outside[1])
          mismatch(0, "marker_outside", 64'(marker_outside[0]), 64'(marker_outside[1]));
      end

      // Count decisions, window starts against the decision's sample, writes and completions
      if (reference_rx.token_valid && !rx_rst) begin
        rx_decisions++;
        if (!reference_rx.refuse) rx_accepted++;
        if (reference_rx.link_ok && reference_rx.recent && !reference_rx.pulse_now &&
            !reference_rx.over_limit) begin
          distance = int'(reference_rx.token_window) - int'(reference_rx.since);
          if (distance == 0) begin
            window_at++;
            if (reference_rx.link_valid) window_at_sample++;
          end
          if (distance == 1)  window_after++;
          if (distance == -1) window_before++;
        end
      end
      if (rx_wr_en[0]) rx_writes++;
      if (reference_rx.last_write && !rx_rst) rx_windows++;
      if (rx_complete_send[0] && rx_complete_ready) begin
        rx_causes[rx_complete_data[0][18:17]]++;
        if (rx_complete_data[0][16]) marks++;
      end
      if (marker_valid[0]) begin
        markers++;
        if (marker_outside[0]) markers_outside++;
      end
    end

    // Compare the TX engine
    if (!tx_rst) tx_on = 1'b1;
    if (tx_on) begin
      tx_compared++;
      if (capture_idle[0] !== capture_idle[1])
        mismatch(1, "capture_idle", 64'(capture_idle[0]), 64'(capture_idle[1]));
      if (marker_level[0] !== marker_level[1])
        mismatch(1, "marker_level", 64'(marker_level[0]), 64'(marker_level[1]));
      if (token_send[0] !== token_send[1])
        mismatch(1, "token_send", 64'(token_send[0]), 64'(token_send[1]));
      else if (token_send[0] && token_data[0] !== token_data[1])
        mismatch(1, "token_data", 64'(token_data[0]), 64'(token_data[1]));
      if (tx_complete_send[0] !== tx_complete_send[1])
        mismatch(1, "complete_send", 64'(tx_complete_send[0]), 64'(tx_complete_send[1]));
      else if (tx_complete_send[0] && tx_complete_data[0] !== tx_complete_data[1])
        mismatch(1, "complete_data", 64'(tx_complete_data[0]), 64'(tx_complete_data[1]));
      if (tx_wr_en[0] !== tx_wr_en[1]) begin
        mismatch(1, "wr_en", 64'(tx_wr_en[0]), 64'(tx_wr_en[1]));
      end else if (tx_wr_en[0]) begin
        if (tx_wr_bank[0] !== tx_wr_bank[1])
          mismatch(1, "wr_bank", 64'(tx_wr_bank[0]), 64'(tx_wr_bank[1]));
        if (tx_wr_index[0] !== tx_wr_index[1])
          mismatch(1, "wr_index", 64'(tx_wr_index[0]), 64'(tx_wr_index[1]));
        for (int s = 0; s < STREAMS; s++)
          if (tx_wr_data[0][s] !== tx_wr_data[1][s])
            mismatch(1, $sformatf("wr_data[%0d]", s), 64'(tx_wr_data[0][s]), 64'(tx_wr_data[1][s]));
      end

      // Count taken pulses by start offset, writes, completions and marker toggles
      if (reference_tx.take_pulse && !tx_rst) begin
        tx_taken++;
        if (reference_tx.start < 12'd3) start_cases[reference_tx.start]++;
      end
      if (tx_wr_en[0]) tx_writes++;
      if (reference_tx.last_write && !tx_rst) tx_windows++;
      if (tx_complete_send[0] && tx_complete_ready) begin
        if (tx_complete_data[0][0]) tx_flagged++;
        else                        tx_clean++;
      end
      if (token_send[0] && token_ready) tokens_sent++;
      if (marker_level[0] !== last_level) marker_toggles++;
      last_level = marker_level[0];
    end
  end

  // Run, report and judge
  int passed = 0, failed = 0;

  function automatic void require(input bit ok, input string what);
    if (ok) passed++;
    else    failed++;
    $display("check %s: %s", what, ok ? "ok" : "FAIL");
  endfunction

  initial begin
    int     seed;
    longint cycles;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1_000_000;
    void'($urandom(seed));
    $display("capture engine lockstep, seed %0d, %0d cycles, N_RX %0d, N_BASIS %0d, SLOT_RX %0d",
             seed, cycles, N_RX, N_BASIS, SLOT_RX);

    // Show some registers that the current RTL no longer clears, as they power up
    #1;
    $display("power-on values: rx skip %0d, index %0d, token_offset %0d, tx start %0d, skip %0d, index %0d",
             current_rx.skip, current_rx.index, current_rx.token_offset,
             current_tx.start, current_tx.skip, current_tx.index);

    // Hold both first clears for 3 to 20 cycles
    rx_clear_left = pick(3, 20);
    tx_clear_left = pick(3, 20);
    rx_clear_wait = pick(SLOT_CYCLES / 8, 2 * SLOT_CYCLES);
    tx_clear_wait = pick(SLOT_CYCLES / 8, 2 * SLOT_CYCLES);
    rx_down       = pick(0, 400);
    tx_down       = pick(0, 400);
    rx_token_wait = pick(1, SLOT_CYCLES);
    arm_wait      = pick(1, SLOT_CYCLES);
    marker_wait   = pick(1, SLOT_CYCLES);
    guard_wait    = pick(1, SLOT_CYCLES);
    update_wait   = pick(1, SLOT_CYCLES);
    tx_phase      = $urandom_range(3);
    tx_next       = pick(0, SLOT_BASIS - 1);

    for (int part = 1; part <= 10; part++) begin
      while (cycle < cycles * part / 10) @(posedge clk);
      $display("cycle %0d: rx %0d windows, tx %0d windows, %0d mismatches", cycle, rx_windows,
               tx_windows, rx_mismatches + tx_mismatches);
      $fflush();
    end
    @(negedge clk);

    $display("-- rx engine");
    $display("cycles compared       %0d", rx_compared);
    $display("tokens sent           %0d (%0d aimed at the decision's sample)", rx_tokens, rx_tokens_aimed);
    $display("token decisions       %0d, accepted %0d", rx_decisions, rx_accepted);
    $display("window start at       %0d (%0d with a sample in the decision's cycle)", window_at, window_at_sample);
    $display("window start after    %0d", window_after);
    $display("window start before   %0d", window_before);
    $display("writes                %0d", rx_writes);
    $display("windows written       %0d", rx_windows);
    $display("completions           none %0d, window %0d, late %0d, resume limit %0d, marked %0d",
             rx_causes[0], rx_causes[1], rx_causes[2], rx_causes[3], marks);
    $display("markers sent          %0d, valid %0d, outside %0d", markers_sent, markers, markers_outside);
    $display("guard changes         %0d", guard_changes);
    $display("clears                %0d, during a capture %0d, inside a window %0d",
             rx_clears, rx_clears_busy, rx_clears_window);
    $display("link events           %0d moves, %0d lock drops, %0d outages, %0d bad words",
             rx_moves, rx_lock_drops, rx_outages, rx_bad_words);
    $display("mismatches            %0d", rx_mismatches);
    $display("-- tx engine");
    $display("cycles compared       %0d", tx_compared);
    $display("arms                  %0d", arms);
    $display("pulses taken          %0d, start 0: %0d, start 1: %0d, start 2: %0d",
             tx_taken, start_cases[0], start_cases[1], start_cases[2]);
    $display("tokens sent           %0d", tokens_sent);
    $display("writes                %0d", tx_writes);
    $display("windows written       %0d", tx_windows);
    $display("completions           clean %0d, flagged %0d", tx_clean, tx_flagged);
    $display("settings updates      %0d", updates);
    $display("marker toggles        %0d", marker_toggles);
    $display("clears                %0d, during a capture %0d, inside a window %0d",
             tx_clears, tx_clears_busy, tx_clears_window);
    $display("link events           %0d moves, %0d lock drops, %0d outages, %0d bad words",
             tx_moves, tx_lock_drops, tx_outages, tx_bad_words);
    $display("mismatches            %0d", tx_mismatches);

    require(rx_mismatches == 0, "rx outputs equal on every compared cycle");
    require(tx_mismatches == 0, "tx outputs equal on every compared cycle");
    require(rx_compared > 0 && tx_compared > 0, "cycles compared");
    require(rx_windows > 0, "rx windows written");
    require(tx_windows > 0, "tx windows written");
    require(rx_causes[0] > 0, "rx completions without error");
    require(rx_causes[1] > 0, "rx completions with a window error");
    require(rx_causes[2] > 0, "rx completions of a late token");
    require(rx_causes[3] > 0, "rx completions of a resume-limit refusal");
    require(tx_clean > 0 && tx_flagged > 0, "tx completions clean and flagged");
    require(markers > 0 && markers_outside > 0, "markers, some outside the tolerance");
    require(rx_clears_window > 0 && tx_clears_window > 0, "clears inside a window");
    require(window_at > 0, "rx window start at the decision's sample");
    require(window_after > 0, "rx window start one after the decision's sample");
    require(window_before > 0, "rx window start one before the decision's sample");
    require(start_cases[0] > 0 && start_cases[1] > 0, "tx start offsets 0 and 1");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
