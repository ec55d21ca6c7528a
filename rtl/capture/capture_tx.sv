// Basis capture engine

module capture_tx
  import pim_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              arm_valid,
  input  logic [28:0]       arm_data,

  input  logic              basis_valid,
  input  logic              basis_pulse,
  input  iq16_t             basis [STREAMS],
  input  logic              aligned,
  input  logic              slot_lock,
  input  logic              word_error,
  input  logic              settings_updated,
  input  logic [GEN_W-1:0]  generation,
  input  logic [19:0]       selection,
  output logic              capture_idle,
  output logic              marker_level,

  output logic              token_send,
  output logic [28:0]       token_data,
  input  logic              token_ready,

  output logic              complete_send,
  output logic [33:0]       complete_data,
  input  logic              complete_ready,

  output logic              wr_en,
  output logic              wr_bank,
  output logic [$clog2(N_BASIS)-1:0] wr_index,
  output iq16_t             wr_data [STREAMS]
);

  localparam int INDEX_W = $clog2(N_BASIS);
  localparam int CLEAN_W = $clog2(FILTER_SPAN + 1);

  // Longer than a slot pulse takes from the NCO to this engine (about 120
  // cycles), so a pulse seen after this many cycles anchored the NCO after
  // the update
  localparam int ANCHOR_CYCLES = 255;

  // rst is a synchronous clear. It carries the clk_corr abort, and the
  // settings crossing and the slot marker read this engine without taking it.
  // It clears the state, the pending flags and the guard. The arm's fields,
  // the counts of a capture and the completion are loaded before they are
  // read, so they are left out of it and keep it off their data inputs.

  typedef enum logic [1:0] {IDLE, WAIT_PULSE, COUNT} state_t;

  state_t             state;
  logic               bank;
  logic [TAG_W-1:0]   tag;
  logic [11:0]        start;
  logic [11:0]        lag;
  logic               start_zero;
  logic               start_short;
  logic [11:0]        skip;
  logic               skip_zero;
  logic [INDEX_W-1:0] index;
  logic               index_last;
  logic               in_window;
  logic               error;
  logic [CLEAN_W-1:0] clean;
  logic               token_pending;
  logic               complete_pending;
  logic               anchor_wait;
  logic [7:0]         anchor_age;
  logic [19:0]        window_selection;
  logic [33:0]        complete_held;

  // Register the basis stream and the link flags on entry, because the
  // generators and the TX link sit across the left half from this engine.
  // Every input gets the same clock of delay here. The flags
  // are kept by name because synthesis otherwise merged them into one
  // unnamed register, which took the name of the generator output and was
  // placed with the generators by the floorplan.
  (* keep *) logic valid_in, pulse_in, link_ok_in, word_error_in, updated_in;
  iq16_t     basis_in [STREAMS];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in      <= 1'b0;
      pulse_in      <= 1'b0;
      link_ok_in    <= 1'b0;
      word_error_in <= 1'b0;
      updated_in    <= 1'b0;
    end else begin
      valid_in      <= basis_valid;
      pulse_in      <= basis_valid && basis_pulse;
      link_ok_in    <= aligned && slot_lock;
      word_error_in <= word_error;
      updated_in    <= settings_updated;
    end
  end

  always_ff @(posedge clk) begin
    basis_in <= basis;
  end

  // Delay the link events to the first basis sample that their TX word
  // reaches. The generators give each sample LINK_EVENT_DELAY cycles after
  // the newest TX word that it depends on. A clear fills the lines with lost
  // link status, so no event from before it is missed and no unknown from
  // power-on stays in them.
  logic [LINK_EVENT_DELAY-1:0] word_error_line, link_lost_line;
  logic                        word_error_late, link_lost_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_error_line <= '0;
      link_lost_line  <= '1;
    end else begin
      word_error_line <= {word_error_line[LINK_EVENT_DELAY-2:0], word_error_in};
      link_lost_line  <= {link_lost_line[LINK_EVENT_DELAY-2:0], !link_ok_in};
    end
  end

  assign word_error_late = word_error_line[LINK_EVENT_DELAY-1];
  assign link_lost_late  = link_lost_line[LINK_EVENT_DELAY-1];

  // Toggle the slot marker for every pulse seen in slot lock, on the edge on
  // which a token for that pulse would set token_pending, so that the marker
  // launch register follows it as the token's request level does. The level
  // has no reset for the reason given in capture_handshake.
  /* verilator lint_off PROCASSINIT */
  logic marker = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Hold the level while the engine is cleared. Its input registers are
  // unknown before the first clock edge of the clear, and a toggle would keep
  // that unknown for good.
  always_ff @(posedge clk) begin
    if (!rst && pulse_in && link_ok_in) marker <= ~marker;
  end

  assign marker_level = marker;

  // Sample step
  // The zero tests of the start offset, the skip count and the index are
  // kept as registered flags, so that the write decision and the state that
  // the settings crossing waits on are a few gates from the input registers.
  logic event_now, take_pulse, count_step, write_now, last_write, error_next;

  always_comb begin
    event_now  = word_error_late || link_lost_late || updated_in || anchor_wait;
    take_pulse = !arm_valid && state == WAIT_PULSE && pulse_in && link_ok_in;
    count_step = !arm_valid && state == COUNT && valid_in;
    write_now  = take_pulse ? start_zero : count_step && skip_zero;
    last_write = write_now && index_last;

    // Flag lock loss from the pulse on, and bad events over the guard and window
    error_next = error;
    if (state == COUNT && link_lost_late) error_next = 1'b1;
    if (write_now && index == '0 && clean < CLEAN_W'(FILTER_SPAN)) error_next = 1'b1;
    if ((in_window || write_now) && event_now) error_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    // The NCO keeps the phase of an old increment until a pulse anchors
    // it, so every sample counts as bad until a pulse that reached the NCO
    // after the update. A pulse already on its way through the generators
    // was anchored before it.
    if (updated_in) begin
      anchor_wait <= 1'b1;
      anchor_age  <= 8'(ANCHOR_CYCLES);
    end else begin
      if (anchor_age != '0)               anchor_age  <= anchor_age - 1'b1;
      if (pulse_in && anchor_age == '0)  anchor_wait <= 1'b0;
    end

    // Count clean samples since the last bad event
    if (event_now)                              clean <= '0;
    else if (valid_in && clean != CLEAN_W'(FILTER_SPAN)) clean <= clean + 1'b1;

    if (token_send && token_ready)       token_pending    <= 1'b0;
    if (complete_send && complete_ready) complete_pending <= 1'b0;

    wr_en <= 1'b0;
    error <= error_next;

    if (arm_valid) begin
      // Supersede any capture in progress
      {bank, tag, start, lag} <= arm_data;
      start_zero    <= arm_data[23:12] == '0;
      start_short   <= arm_data[23:12] < 12'd2;
      state         <= WAIT_PULSE;
      index         <= '0;
      index_last    <= 1'b0;
      in_window     <= 1'b0;
      error         <= 1'b0;
      token_pending <= 1'b0;
    end else if (take_pulse) begin
      state         <= COUNT;
      token_pending <= 1'b1;
    end

    // Count down the start offset from the pulse, which is sample 0
    if (take_pulse) begin
      skip      <= start - 1'b1;
      skip_zero <= start_short;
    end else if (count_step && !skip_zero) begin
      skip      <= skip - 1'b1;
      skip_zero <= skip == 12'd1;
    end

    // Keep the selection of the window's first sample. The settings cannot
    // change during a capture, because the crossing applies them only while
    // the engine is idle.
    if (!in_window) window_selection <= selection;

    if (write_now) begin
      wr_en      <= 1'b1;
      wr_bank    <= bank;
      wr_index   <= index;
      index      <= index + 1'b1;
      index_last <= index == INDEX_W'(N_BASIS - 2);
      in_window  <= 1'b1;
    end

    if (last_write) begin
      state            <= IDLE;
      in_window        <= 1'b0;
      complete_pending <= 1'b1;
      complete_held    <= {window_selection, bank, tag, generation, error_next};
    end

    // Keep the write address through a clear. A clear from a link domain
    // reset can rise just before an edge, and a write on that edge must
    // still land in the bank being filled, which is discarded.
    if (rst) begin
      state            <= IDLE;
      in_window        <= 1'b0;
      error            <= 1'b0;
      clean            <= '0;
      anchor_wait      <= 1'b0;
      anchor_age       <= '0;
      token_pending    <= 1'b0;
      complete_pending <= 1'b0;
      wr_en            <= 1'b0;
    end
  end

  // Register the write data for the trip across the die
  always_ff @(posedge clk) begin
    wr_data <= basis_in;
  end

  assign token_send    = token_pending;
  assign token_data    = {bank, tag, start, lag};
  assign complete_send = complete_pending;
  assign complete_data = complete_held;
  assign capture_idle  = state == IDLE && !arm_valid;

endmodule
