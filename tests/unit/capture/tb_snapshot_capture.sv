// Snapshot capture testbench

`timescale 1ps / 1ps

module tb_snapshot_capture;
  import pim_pkg::*;

  localparam longint BASE  = 64 * SLOT_RX;
  localparam int     SLOT  = SLOT_RX;
  localparam int     GUARD = FILTER_SPAN;

  // TX link words lead the basis samples of their own time by the generator
  // latency, and a basis sample depends on TX_REACH words either side of its
  // own, as the Card Specification, section Error flags, gives them
  localparam int     GENERATOR_LATENCY = 139;
  localparam int     TX_REACH          = 41;

  // Clocks, independent and drifting against each other
  logic sclk_tx = 1'b0, sclk_rx = 1'b0, clk_corr = 1'b0;

  initial forever begin #4069 sclk_tx = 1'b1; #4069 sclk_tx = 1'b0; end
  initial begin #1777; forever begin #4069 sclk_rx = 1'b1; #4070 sclk_rx = 1'b0; end end
  initial begin #3001; forever begin #5555 clk_corr = 1'b1; #5556 clk_corr = 1'b0; end end

  // DUT
  logic              rst_tx = 1'b1, rst_rx = 1'b1, rst_corr = 1'b1;
  logic              basis_valid = 1'b0, basis_pulse = 1'b0;
  iq16_t             basis [STREAMS];
  logic              tx_aligned = 1'b0, tx_slot_lock = 1'b0, tx_word_error = 1'b0;
  logic              tx_settings_updated = 1'b0;
  logic [GEN_W-1:0]  tx_generation = 8'd1;
  logic [19:0]       tx_selection;
  logic              tx_capture_idle;
  logic              rx_valid = 1'b0, rx_pulse = 1'b0;
  iq16_t             rx_sample [RX_BRANCHES];
  logic              rx_aligned = 1'b0, rx_slot_lock = 1'b0, rx_word_error = 1'b0;
  logic              run = 1'b0;
  logic [11:0]       start_offset = 12'd100, lag_offset = 12'd20;
  logic [GEN_W-1:0]  generation = 8'd1;
  logic              ready_valid, ready_bank;
  logic [META_W-1:0] ready_meta;
  logic              take, release_en, release_bank;
  logic              rd_bank = 1'b0;
  logic [2:0]        basis_rd_stream = '0;
  logic [10:0]       basis_rd_addr = '0;
  iq16_t             basis_rd_data;
  logic [9:0]        rx_rd_addr = '0;
  iq16_t             rx_rd_data [RX_BRANCHES];
  logic              captured, discarded;
  logic [2:0]        discard_cause;
  logic              wrong_tag, resume_refused;
  logic              pulse_enable = 1'b0;
  logic [15:0]       pulse_reference = '0, pulse_tolerance = '0;
  logic              marker_valid, marker_outside;
  logic [15:0]       marker_offset;

  snapshot_capture dut (.*);

  // Results
  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0t ns] check %s: ok", $time / 1000, what);
    end else begin
      failed++;
      $display("[%0t ns] check %s: FAIL", $time / 1000, what);
    end
    $fflush();
  endfunction

  function automatic void violation(input string what);
    failed++;
    $display("[%0t ns] check %s: FAIL", $time / 1000, what);
  endfunction

  // Each generation of the TX settings has its own selection, so a snapshot's
  // selection must match the generation that its basis words carry
  function automatic logic [19:0] selection_for(input logic [GEN_W-1:0] gen);
    return {8'(gen * 8'd37 + 8'd11), 12'(gen * 12'd613 + 12'd5)};
  endfunction

  initial tx_selection = selection_for(tx_generation);

  // Sample words carry their stream or branch and their sample number
  function automatic logic [31:0] basis_word(input int s, input longint n, input logic [3:0] gen);
    return {1'b0, 3'(s), gen, 24'(n)};
  endfunction

  function automatic logic [31:0] rx_word(input int b, input longint n);
    return {2'b10, 2'(b), 4'h0, 24'(n)};
  endfunction

  // TX basis stream and the TX link flags, whose word numbers count two to a
  // basis sample. Link events name a TX word, settings updates a basis sample.
  longint tx_number = BASE;
  longint tx_word = 2 * BASE + (GENERATOR_LATENCY + 1) / 2;
  int     tx_phase = 0;
  longint tx_last_pulse = -1;
  bit     tx_link_up = 1'b0;
  longint tx_error_at = -1, tx_lock_loss_at = -1, tx_align_loss_at = -1, tx_update_at = -1;
  logic [GEN_W-1:0] tx_data_gen = 8'd1;

  always @(posedge sclk_tx) begin
    basis_valid         <= 1'b0;
    basis_pulse         <= 1'b0;
    tx_word_error       <= 1'b0;
    tx_settings_updated <= 1'b0;
    tx_aligned          <= tx_link_up;
    tx_slot_lock        <= tx_link_up;
    tx_phase            <= (tx_phase + 1) % 4;
    if (tx_phase == 0) begin
      basis_valid <= 1'b1;
      basis_pulse <= tx_number % SLOT == 0;
      if (tx_number % SLOT == 0) tx_last_pulse <= tx_number;
      for (int s = 0; s < STREAMS; s++) basis[s] <= basis_word(s, tx_number, tx_data_gen[3:0]);
      if (tx_number == tx_update_at) tx_settings_updated <= 1'b1;
      tx_number <= tx_number + 1;
    end
    if (tx_phase % 2 == 1) begin
      if (tx_word == tx_error_at)      tx_word_error <= 1'b1;
      if (tx_word == tx_lock_loss_at)  tx_slot_lock  <= 1'b0;
      if (tx_word == tx_align_loss_at) tx_aligned    <= 1'b0;
      tx_word <= tx_word + 1;
    end
  end

  // RX stream, whose pulse k trails TX pulse k by rx_delay samples
  int     rx_delay = 20;
  longint rx_number = BASE - 20;
  int     rx_phase = 0;
  bit     rx_link_up = 1'b0;
  bit     rx_pulses_on = 1'b1;
  longint rx_slip = 0;
  longint rx_error_at = -1, rx_lock_loss_at = -1;

  always @(posedge sclk_rx) begin
    rx_valid      <= 1'b0;
    rx_pulse      <= 1'b0;
    rx_word_error <= 1'b0;
    rx_aligned    <= rx_link_up;
    rx_slot_lock  <= rx_link_up;
    rx_phase      <= (rx_phase + 1) % 4;
    if (rx_phase == 0) begin
      if (rx_link_up) begin
        rx_valid <= 1'b1;
        rx_pulse <= rx_pulses_on && rx_number % SLOT == 0;
        for (int b = 0; b < RX_BRANCHES; b++) rx_sample[b] <= rx_word(b, rx_number);
        if (rx_number == rx_error_at)     rx_word_error <= 1'b1;
        if (rx_number == rx_lock_loss_at) rx_slot_lock  <= 1'b0;
      end
      rx_number <= rx_number + 1 + rx_slip;
      rx_slip   <= 0;
    end
  end

  // Outcomes seen by capture control, with the tag and cause
  typedef struct {
    bit          accepted;
    logic [3:0]  tag;
    bit          bad;
    bit          timed_out;
    bit          link_lost;
  } outcome_t;

  outcome_t outcomes [$];
  int captures = 0, discards = 0, timeouts = 0, tx_last_captures = 0;

  always @(posedge clk_corr) begin
    if (!rst_corr && dut.u_control.full_now) begin
      outcomes.push_back('{1'b1, dut.u_control.armed_tag, 1'b0, 1'b0, 1'b0});
      if (dut.u_control.tx_good) tx_last_captures++;
    end
    if (!rst_corr && dut.u_control.discard_now) begin
      outcomes.push_back('{1'b0, dut.u_control.armed_tag, dut.u_control.bad,
                           dut.u_control.timed_out, dut.u_control.link_lost});
      if (dut.u_control.timed_out) timeouts++;
    end
    if (captured)  captures++;
    if (discarded) discards++;
  end

  // Engine completions, with tag and error flag
  typedef struct {
    logic [3:0] tag;
    bit         error;
  } completion_t;

  completion_t tx_completions [$], rx_completions [$];

  always @(posedge sclk_tx) begin
    if (!dut.engine_rst_tx && dut.u_tx.last_write)
      tx_completions.push_back('{dut.u_tx.tag, dut.u_tx.error_next});
  end

  always @(posedge sclk_rx) begin
    if (!dut.engine_rst_rx && dut.u_rx.last_write)
      rx_completions.push_back('{dut.u_rx.tag, dut.u_rx.error_next});
    if (!dut.engine_rst_rx && dut.u_rx.token_valid && dut.u_rx.refuse)
      rx_completions.push_back('{dut.u_rx.token_tag, 1'b1});
  end

  // Every TX completion that capture control matches carries the selection
  // of the generation that it reports
  int tx_selection_checks = 0;

  always @(posedge clk_corr) begin
    if (!rst_corr && dut.u_control.tx_match) begin
      tx_selection_checks++;
      if (dut.u_control.tx_selection !== selection_for(dut.u_control.tx_gen))
        violation($sformatf("TX completion tag %0d generation %0d carries selection %05x, expected %05x",
                            dut.u_control.tx_tag, dut.u_control.tx_gen, dut.u_control.tx_selection,
                            selection_for(dut.u_control.tx_gen)));
    end
  end

  // No engine writes a bank that is full or owned by the correlator
  always @(posedge sclk_tx) begin
    if (dut.u_tx.wr_en) begin
      automatic int b = dut.u_tx.wr_bank;
      if (dut.u_control.bank_state[b] >= 2) violation($sformatf("TX write into held bank %0d", b));
    end
  end

  int rx_writes = 0;

  always @(posedge sclk_rx) begin
    if (dut.u_rx.wr_en) rx_writes++;
  end

  always @(posedge sclk_rx) begin
    if (dut.u_rx.wr_en) begin
      automatic int b = dut.u_rx.wr_bank;
      if (dut.u_control.bank_state[b] >= 2) violation($sformatf("RX write into held bank %0d", b));
    end
  end

  // The idle flag must be low whenever a capture is armed or open
  always @(posedge sclk_tx) begin
    if (!dut.engine_rst_tx && dut.u_tx.state != 0 && tx_capture_idle)
      violation("tx_capture_idle high during a capture");
  end

  // Correlator model: take, read both windows, check, hold, release
  int          reader_hold = 200;
  bit          reader_on = 1'b1;
  int          read_state = 0;
  int          read_count = 0;
  int          hold_count = 0;
  logic        read_bank;
  logic [META_W-1:0] read_meta;
  int          pipe [4] = '{-1, -1, -1, -1};
  logic [31:0] got_basis [STREAMS][N_BASIS];
  logic [31:0] got_rx [RX_BRANCHES][N_RX];
  int          checked = 0;
  int          expected_seq = 0;
  longint      last_slot = -1;
  logic        model_take = 1'b0, model_release = 1'b0, model_release_bank = 1'b0;
  logic        probe_take = 1'b0, probe_release = 1'b0, probe_release_bank = 1'b0;

  assign take         = model_take | probe_take;
  assign release_en   = model_release | probe_release;
  assign release_bank = probe_release ? probe_release_bank : model_release_bank;

  localparam int READS = STREAMS * N_BASIS;

  int          selection_count [logic [19:0]];
  logic [19:0] last_selection;

  function automatic void check_snapshot();
    logic [19:0] selection = read_meta[67:48];
    logic [15:0] seq    = read_meta[47:32];
    int          start  = int'(read_meta[31:20]);
    int          lag    = int'(read_meta[19:8]);
    logic [7:0]  gen    = read_meta[7:0];
    longint      first_tx = longint'(got_basis[0][0][23:0]);
    longint      first_rx = longint'(got_rx[0][0][23:0]);
    longint      tx_pulse = first_tx - start;
    longint      rx_pulse_at = first_rx - start - N_LAG - lag;
    int          errors = 0;
    string       why = "";

    if (tx_pulse % SLOT != 0) begin errors++; why = "basis window not on a pulse"; end
    if (rx_pulse_at % SLOT != 0) begin
      errors++;
      why = $sformatf("RX window not on a pulse (first RX sample %0d, pulse %0d)", first_rx, rx_pulse_at);
    end
    if (tx_pulse / SLOT != rx_pulse_at / SLOT) begin errors++; why = "TX and RX slots differ"; end
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < N_BASIS; j++)
        if (got_basis[s][j] !== basis_word(s, tx_pulse + start + j, gen[3:0])) begin
          if (errors == 0) why = $sformatf("basis %0d[%0d] = %08x", s, j, got_basis[s][j]);
          errors++;
        end
    for (int b = 0; b < RX_BRANCHES; b++)
      for (int n = 0; n < N_RX; n++)
        if (got_rx[b][n] !== rx_word(b, rx_pulse_at + start + N_LAG + lag + n)) begin
          if (errors == 0) why = $sformatf("rx %0d[%0d] = %08x", b, n, got_rx[b][n]);
          errors++;
        end
    if (int'(seq) != expected_seq) begin errors++; why = $sformatf("seq %0d, expected %0d", seq, expected_seq); end
    if (selection !== selection_for(gen)) begin
      errors++;
      why = $sformatf("selection %05x, generation %0d used %05x", selection, gen, selection_for(gen));
    end
    if (tx_pulse / SLOT <= last_slot) begin errors++; why = "slot not after the previous snapshot"; end
    check(errors == 0, $sformatf("snapshot seq %0d bank %0d slot %0d S %0d L %0d gen %0d selection %05x %s",
                                 seq, read_bank, tx_pulse / SLOT, start, lag, gen, selection, why));
    if (!selection_count.exists(selection)) selection_count[selection] = 0;
    selection_count[selection]++;
    last_selection = selection;
    expected_seq = int'(seq) + 1;
    last_slot    = tx_pulse / SLOT;
    checked++;
  endfunction

  always @(posedge clk_corr or posedge rst_corr) begin
    if (rst_corr) begin
      read_state    <= 0;
      model_take    <= 1'b0;
      model_release <= 1'b0;
      pipe          <= '{-1, -1, -1, -1};
      expected_seq = 0;
    end else begin
      model_take    <= 1'b0;
      model_release <= 1'b0;

      // Collect read data exactly three cycles after its address. The address
      // is driven in cycle c, so the data is sampled at the edge that ends c+3.
      if (pipe[3] >= 0) begin
        got_basis[pipe[3] / N_BASIS][pipe[3] % N_BASIS] = basis_rd_data;
        if (pipe[3] < N_RX)
          for (int b = 0; b < RX_BRANCHES; b++) got_rx[b][pipe[3]] = rx_rd_data[b];
      end
      pipe[3] <= pipe[2];
      pipe[2] <= pipe[1];
      pipe[1] <= pipe[0];
      pipe[0] <= -1;

      case (read_state)
        0: if (ready_valid && reader_on && !model_take) begin
             model_take <= 1'b1;
             read_bank  <= ready_bank;
             read_meta  <= ready_meta;
             read_count <= 0;
             read_state <= 1;
           end
        1: begin
             rd_bank         <= read_bank;
             basis_rd_stream <= 3'(read_count / N_BASIS);
             basis_rd_addr   <= 11'(read_count % N_BASIS);
             rx_rd_addr      <= 10'(read_count % N_RX);
             pipe[0]         <= read_count;
             read_count      <= read_count + 1;
             if (read_count == READS - 1) read_state <= 2;
           end
        2: if (pipe[0] < 0 && pipe[1] < 0 && pipe[2] < 0 && pipe[3] < 0) begin
             check_snapshot();
             hold_count <= reader_hold;
             read_state <= 3;
           end
        3: if (hold_count == 0) begin
             model_release      <= 1'b1;
             model_release_bank <= read_bank;
             read_state         <= 0;
           end else begin
             hold_count <= hold_count - 1;
           end
        default: ;
      endcase
    end
  end

  // Wait tasks
  task automatic corr_cycles(input int n);
    repeat (n) @(posedge clk_corr);
  endtask

  task automatic wait_checked(input int more, input int limit_us, input string what);
    int target = checked + more;
    longint deadline = $time + longint'(limit_us) * 1_000_000;
    while (checked < target && $time < deadline) @(posedge clk_corr);
    check(checked >= target, $sformatf("%s: %0d snapshots within %0d us", what, more, limit_us));
  endtask

  // Wait for the TX engine to take a pulse, and return the capture it starts
  task automatic next_capture(output logic [3:0] tag, output longint pulse,
                              output int start, output int lag);
    do @(negedge sclk_tx); while (!(dut.u_tx.take_pulse && !dut.engine_rst_tx));
    tag   = dut.u_tx.tag;
    start = int'(dut.u_tx.start);
    lag   = int'(dut.u_tx.lag);
    pulse = tx_number - 1;
    if (pulse % SLOT != 0) violation("testbench lost track of the TX pulse");
  endtask

  task automatic wait_outcome(input logic [3:0] tag, output outcome_t result, output bit found);
    longint deadline = $time + 400_000_000;
    found = 1'b0;
    while (!found && $time < deadline) begin
      @(posedge clk_corr);
      while (outcomes.size() > 0) begin
        outcome_t o = outcomes.pop_front();
        if (o.tag == tag) begin result = o; found = 1'b1; end
      end
    end
  endtask

  // Check the engine's completion first, then the decision of capture control
  task automatic check_capture(input logic [3:0] tag, input outcome_t result, input bit found,
                               input bit is_tx, input bit link_event, input bit expect_error,
                               input string what);
    bit          engine_seen = 1'b0, engine_error = 1'b0;
    completion_t c;

    if (is_tx) begin
      while (tx_completions.size() > 0) begin
        c = tx_completions.pop_front();
        if (c.tag == tag) begin engine_seen = 1'b1; engine_error = c.error; end
      end
    end else begin
      while (rx_completions.size() > 0) begin
        c = rx_completions.pop_front();
        if (c.tag == tag) begin engine_seen = 1'b1; engine_error = c.error; end
      end
    end
    check(found && (expect_error ? (!engine_seen || engine_error) : (engine_seen && !engine_error)),
          {what, !engine_seen ? ": engine completion superseded" :
                 engine_error ? ": engine completion with error" : ": engine completion clean",
           expect_error ? ", expected error or superseded" : ", expected clean"});
    if (expect_error)
      check(found && !result.accepted, $sformatf("%s: bank discarded", what));
    else if (link_event)
      // A link status dip can also reach capture control while the bank waits
      check(found && (result.accepted || result.link_lost),
            $sformatf("%s: bank accepted or dropped on link status", what));
    else
      check(found && result.accepted, $sformatf("%s: bank accepted", what));
  endtask

  // Inject one event relative to the next capture and check the outcome. A
  // TX link event's offset is in TX words from the own word of the window's
  // first or last sample.
  typedef enum {TX_WORD, TX_LOCK, TX_ALIGN, TX_UPDATE, RX_WORD, RX_LOCK} event_kind_t;

  task automatic event_case(input event_kind_t kind, input bit at_end, input int offset,
                            input bit expect_error, input string what);
    logic [3:0] tag;
    longint     pulse, first, at;
    int         start, lag;
    outcome_t   result;
    bit         found;
    bit         link_event = kind inside {TX_LOCK, TX_ALIGN, RX_LOCK};
    bit         is_tx = kind inside {TX_WORD, TX_LOCK, TX_ALIGN, TX_UPDATE};

    outcomes.delete();
    tx_completions.delete();
    rx_completions.delete();
    next_capture(tag, pulse, start, lag);
    if (kind inside {TX_WORD, TX_LOCK, TX_ALIGN}) begin
      first = 2 * (pulse + start);
      at    = at_end ? first + 2 * (N_BASIS - 1) + offset : first + offset;
    end else if (is_tx) begin
      first = pulse + start;
      at    = at_end ? first + N_BASIS - 1 + offset : first + offset;
    end else begin
      first = pulse + start + N_LAG + lag;
      at    = at_end ? first + N_RX - 1 + offset : first + offset;
    end
    case (kind)
      TX_WORD:   tx_error_at      = at;
      TX_LOCK:   tx_lock_loss_at  = at;
      TX_ALIGN:  tx_align_loss_at = at;
      TX_UPDATE: tx_update_at     = at;
      RX_WORD:   rx_error_at      = at;
      RX_LOCK:   rx_lock_loss_at  = at;
    endcase

    wait_outcome(tag, result, found);
    tx_error_at = -1; tx_lock_loss_at = -1; tx_align_loss_at = -1; tx_update_at = -1;
    rx_error_at = -1; rx_lock_loss_at = -1;
    check_capture(tag, result, found, is_tx, link_event, expect_error, what);
  endtask

  // Flag a settings update while the engines are idle, update_lead samples
  // ahead of a pulse, and capture from the given pulse after it on. The
  // first `flagged` captures must be discarded and the next one accepted.
  // A pulse that reaches the engine within 255 cycles of the update does not
  // end the wait, and the pulse that does restarts the guard.
  task automatic anchor_case(input int start, input int pulse_number, input int update_lead,
                             input int flagged, input string what);
    logic [3:0] tag;
    longint     anchor, expected, pulse, armed_after;
    int         got_start, lag;
    outcome_t   result;
    bit         found, error_flag;
    string      label;

    // Let the open capture finish and stop arming
    run <= 1'b0;
    do @(negedge clk_corr); while (dut.u_control.armed);
    start_offset <= 12'(start);

    // Place the update ahead of a pulse at least a slot away
    anchor       = (tx_number / SLOT + 2) * SLOT;
    expected     = anchor + longint'(pulse_number - 1) * SLOT;
    tx_update_at = anchor - update_lead;
    do @(negedge sclk_tx); while (tx_number <= tx_update_at);
    check(tx_capture_idle, $sformatf("%s: TX engine idle at the update", what));

    // Arm once every pulse ahead of the chosen one has passed the engine
    armed_after = pulse_number == 1 ? tx_update_at : expected - SLOT;
    while (tx_number <= armed_after + 2) @(posedge sclk_tx);
    tx_update_at = -1;
    outcomes.delete();
    tx_completions.delete();
    rx_completions.delete();
    run <= 1'b1;

    // Follow the discarded captures, each re-armed on the next slot
    for (int i = 0; i <= flagged; i++) begin
      label = i == 0 ? what : $sformatf("%s, re-armed %0d", what, i);
      next_capture(tag, pulse, got_start, lag);
      check(pulse == expected + i * SLOT && got_start == start,
            $sformatf("%s: window on pulse %0d with start offset %0d (update at sample %0d, pulse %0d)",
                      label, pulse, got_start, anchor - update_lead, expected + i * SLOT));
      wait_outcome(tag, result, found);
      error_flag = 1'b0;
      foreach (tx_completions[j]) if (tx_completions[j].tag == tag && tx_completions[j].error) error_flag = 1'b1;
      if (i < flagged) check(error_flag, $sformatf("%s: TX completion carries the error flag", label));
      check_capture(tag, result, found, 1'b1, 1'b0, i < flagged, label);
      outcomes.delete();
      tx_completions.delete();
    end
  endtask

  // Domain resets
  typedef enum {DOMAIN_TX, DOMAIN_RX, DOMAIN_CORR} domain_t;

  task automatic domain_cycles(input domain_t d, input int n);
    case (d)
      DOMAIN_TX:   repeat (n) @(posedge sclk_tx);
      DOMAIN_RX:   repeat (n) @(posedge sclk_rx);
      DOMAIN_CORR: repeat (n) @(posedge clk_corr);
    endcase
  endtask

  task automatic pulse_reset(input domain_t d, input int length);
    case (d)
      DOMAIN_TX:   begin @(posedge sclk_tx);  rst_tx   <= 1'b1; end
      DOMAIN_RX:   begin @(posedge sclk_rx);  rst_rx   <= 1'b1; end
      DOMAIN_CORR: begin @(posedge clk_corr); rst_corr <= 1'b1; end
    endcase
    domain_cycles(d, length);
    case (d)
      DOMAIN_TX:   rst_tx <= 1'b0;
      DOMAIN_RX:   rst_rx <= 1'b0;
      DOMAIN_CORR: begin
        // Access every clk_corr port in the first cycle after the reset
        rst_corr           <= 1'b0;
        probe_take         <= 1'b1;
        probe_release      <= 1'b1;
        probe_release_bank <= $urandom_range(1);
        @(posedge clk_corr);
        probe_take    <= 1'b0;
        probe_release <= 1'b0;
        @(posedge clk_corr);
        check(dut.u_control.bank_state[0] == 0 && dut.u_control.bank_state[1] == 0 &&
              !ready_valid && !captured,
              "clk_corr reset: both banks free, take and release ignored");
        check(dut.u_tx.state == 0 && dut.u_rx.state == 0,
              "clk_corr reset: both engines aborted");
      end
    endcase
  endtask

  typedef enum {EV_ARM, EV_TOKEN, EV_TX_COMPLETE, EV_RX_COMPLETE} handshake_t;

  task automatic wait_handshake(input handshake_t h);
    case (h)
      EV_ARM:         do @(negedge clk_corr); while (!(dut.u_arm.src_send && dut.u_arm.src_ready));
      EV_TOKEN:       do @(negedge sclk_tx);  while (!(dut.u_token.src_send && dut.u_token.src_ready));
      EV_TX_COMPLETE: do @(negedge sclk_tx);
                      while (!(dut.u_tx_complete.src_send && dut.u_tx_complete.src_ready));
      EV_RX_COMPLETE: do @(negedge sclk_rx);
                      while (!(dut.u_rx_complete.src_send && dut.u_rx_complete.src_ready));
    endcase
  endtask

  // Move the RX pulses against the TX pulses, as a retrain of the RX link would
  task automatic set_rx_delay(input int delay);
    rx_link_up = 1'b0;
    repeat (40) @(posedge sclk_rx);
    rx_slip  = rx_delay - delay;
    rx_delay = delay;
    repeat (40) @(posedge sclk_rx);
    rx_link_up = 1'b1;
  endtask

  // Settings update in sclk_tx, only while no capture is open
  task automatic tx_settings(input logic [GEN_W-1:0] gen);
    do @(negedge sclk_tx); while (!tx_capture_idle);
    @(posedge sclk_tx);
    tx_generation       <= gen;
    tx_selection        <= selection_for(gen);
    tx_data_gen         <= gen;
    tx_settings_updated <= 1'b1;
  endtask

  // Scenarios
  initial begin
    string    name;
    int       n0, d0, t0;
    outcome_t result;
    bit       found;
    logic [3:0] tag;
    longint   pulse;
    int       start, lag;
    int       seed;
    int       delays [7] = '{0, 1, 2, 3, 4, 6, 9};
    domain_t    dom;
    handshake_t hs;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("snapshot_capture testbench, seed %0d, N_BASIS %0d, N_RX %0d, SLOT_RX %0d",
             seed, N_BASIS, N_RX, SLOT_RX);

    // Power-on
    repeat (8) @(posedge clk_corr);
    rst_tx <= 1'b0;
    @(posedge sclk_rx) rst_rx <= 1'b0;
    @(posedge clk_corr) rst_corr <= 1'b0;
    tx_link_up = 1'b1;
    rx_link_up = 1'b1;
    corr_cycles(20);
    run <= 1'b1;

    $display("-- back-to-back captures");
    reader_hold = 20;
    wait_checked(12, 1000, "back-to-back captures");
    check(discards == 0, $sformatf("no discards in clean traffic (%0d)", discards));
    if ($test$plusargs("quick")) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    $display("-- slow correlator, both banks full");
    reader_hold = 4000;
    wait_checked(4, 2000, "slow correlator keeps order");
    reader_hold = 20;

    $display("-- word errors around the TX words that the window depends on");
    start_offset <= 12'd150;
    lag_offset   <= 12'd30;
    wait_checked(2, 500, "new offsets taken");
    event_case(TX_WORD, 0, -TX_REACH - 1, 0, "TX word error one word before the first word that the window depends on");
    event_case(TX_WORD, 0, -TX_REACH,     1, "TX word error at the first word that the window depends on");
    event_case(TX_WORD, 0, 0,             1, "TX word error at the window start");
    event_case(TX_WORD, 1, 0,             1, "TX word error at the window end");
    event_case(TX_WORD, 1, TX_REACH,      1, "TX word error at the last word that the window depends on");
    event_case(TX_WORD, 1, TX_REACH + 1,  0, "TX word error one word after the last word that the window depends on");

    $display("-- TX lock and alignment loss");
    event_case(TX_LOCK,  0, 40,                1, "TX lock loss inside the window");
    event_case(TX_LOCK,  0, -TX_REACH - 80,    1, "TX lock loss between pulse and guard");
    event_case(TX_LOCK,  1, TX_REACH + 1,      0, "TX lock loss one word after the last word that the window depends on");
    event_case(TX_ALIGN, 1, TX_REACH,          1, "TX alignment loss at the last word that the window depends on");
    event_case(TX_ALIGN, 1, TX_REACH + 1,      0, "TX alignment loss one word after the last word that the window depends on");

    $display("-- settings updates during a capture");
    event_case(TX_UPDATE, 0, -GUARD - 1, 1, "settings update one sample before the guard, no pulse after it");
    event_case(TX_UPDATE, 0, -GUARD,     1, "settings update at the guard start");
    event_case(TX_UPDATE, 0, 40,         1, "settings update inside the window");
    event_case(TX_UPDATE, 1, 0,          1, "settings update at the window end");
    event_case(TX_UPDATE, 1, 1,          0, "settings update one sample after the window");

    // Samples come every fourth cycle, so a lead of 63 samples is 252 cycles
    // and a lead of 64 is 256
    $display("-- pulses after a settings update");
    anchor_case(4,          1, GUARD,    2, $sformatf("update %0d samples before the pulse, start offset 4", GUARD));
    anchor_case(GUARD + 1,  1, GUARD,    1, $sformatf("update %0d samples before the pulse, start offset %0d", GUARD, GUARD + 1));
    anchor_case(GUARD + 60, 1, GUARD,    1, $sformatf("update %0d samples before the pulse, start offset %0d", GUARD, GUARD + 60));
    anchor_case(200,        1, GUARD,    1, $sformatf("update %0d samples before the pulse, start offset 200", GUARD));
    anchor_case(GUARD + 1,  1, 63,       1, $sformatf("update 63 samples before the pulse, start offset %0d", GUARD + 1));
    anchor_case(GUARD,      1, 64,       1, $sformatf("update 64 samples before the pulse, start offset %0d", GUARD));
    anchor_case(GUARD + 1,  1, 64,       0, $sformatf("update 64 samples before the pulse, start offset %0d", GUARD + 1));
    anchor_case(GUARD,      1, SLOT / 2, 1, $sformatf("update half a slot before the pulse, start offset %0d", GUARD));
    anchor_case(GUARD + 1,  1, SLOT / 2, 0, $sformatf("update half a slot before the pulse, start offset %0d", GUARD + 1));
    anchor_case(4,          2, SLOT / 2, 0, "capture on the pulse after the anchoring one, start offset 4");
    anchor_case(4,          3, GUARD,    0, $sformatf("capture on the pulse after the anchoring one (update %0d samples before the first), start offset 4", GUARD));
    start_offset <= 12'd150;

    $display("-- RX word errors and lock loss");
    event_case(RX_WORD, 0, -1, 0, "RX word error one sample before the window");
    event_case(RX_WORD, 0, 0,  1, "RX word error at the window start");
    event_case(RX_WORD, 1, 0,  1, "RX word error at the window end");
    event_case(RX_WORD, 1, 1,  0, "RX word error one sample after the window");
    event_case(RX_LOCK, 0, 10, 1, "RX lock loss inside the window");
    event_case(RX_LOCK, 1, 1,  0, "RX lock loss one sample after the window");

    $display("-- generation mismatch");
    tx_settings(8'd2);
    n0 = captures;
    d0 = discards;
    corr_cycles(20000);
    check(captures == n0 && discards >= d0 + 2,
          $sformatf("TX generation 2 against armed 1: %0d discards, %0d captures",
                    discards - d0, captures - n0));
    generation <= 8'd2;
    wait_checked(3, 500, "generation 2 on both sides");

    // Change the TX settings while both banks wait for the correlator. The
    // held banks keep the selection of their windows, and the next ones take
    // the new selection.
    $display("-- selection kept with the snapshot");
    begin
      logic [19:0] old_selection, new_selection;
      old_selection = selection_for(generation);
      new_selection = selection_for(generation + 1'b1);
      reader_on = 1'b0;
      do @(negedge clk_corr);
      while (!(read_state == 0 && dut.u_control.bank_state[0] == 2 && dut.u_control.bank_state[1] == 2));
      tx_settings(generation + 1'b1);
      generation <= generation + 1'b1;
      repeat (8) @(posedge sclk_tx);
      check(dut.u_control.meta[0][67:48] == old_selection && dut.u_control.meta[1][67:48] == old_selection,
            $sformatf("both full banks keep selection %05x after the TX settings change to %05x",
                      old_selection, new_selection));
      reader_on = 1'b1;
      wait_checked(2, 600, "banks held across the selection change read back");
      check(last_selection == old_selection,
            $sformatf("held banks read back with selection %05x (last %05x)", old_selection, last_selection));
      wait_checked(2, 600, "captures after the selection change");
      check(last_selection == new_selection,
            $sformatf("next snapshots carry selection %05x (last %05x)", new_selection, last_selection));
    end

    $display("-- RX pulses missing, armed bank times out");
    rx_pulses_on = 1'b0;
    t0 = timeouts;
    corr_cycles(12000);
    check(timeouts >= t0 + 1, $sformatf("timeouts while RX pulses are missing: %0d", timeouts - t0));
    // Pulses come back only through a relock, as the link gives them
    rx_link_up = 1'b0;
    repeat (40) @(posedge sclk_rx);
    rx_pulses_on = 1'b1;
    rx_link_up   = 1'b1;
    wait_checked(2, 500, "captures resume after the timeouts");

    $display("-- token lost in an RX reset");
    outcomes.delete();
    wait_handshake(EV_TOKEN);
    tag = dut.u_token.src_data[27:24];
    @(posedge sclk_rx) rst_rx <= 1'b1;
    repeat (12) @(posedge sclk_rx);
    rst_rx <= 1'b0;
    wait_outcome(tag, result, found);
    check(found && !result.accepted && result.timed_out,
          $sformatf("token tag %0d lost in an RX reset: bank discarded by timeout", tag));
    wait_checked(2, 500, "bank re-armed after the lost token");

    $display("-- late token refused");
    start_offset <= 12'd0;
    lag_offset   <= 12'd0;
    set_rx_delay(-60);
    d0 = discards;
    n0 = captures;
    corr_cycles(16000);
    check(captures == n0 && discards >= d0 + 2,
          $sformatf("window opens 24 samples after an RX pulse 60 samples early: %0d discards, %0d captures",
                    discards - d0, captures - n0));
    outcomes.delete();
    rx_completions.delete();
    corr_cycles(4000);
    begin
      bit          refused;
      completion_t c;
      refused = 1'b0;
      while (rx_completions.size() > 0) begin
        c = rx_completions.pop_front();
        if (c.error) refused = 1'b1;
      end
      check(refused, "late token answered with an error completion");
    end
    start_offset <= 12'd90;
    wait_checked(2, 500, "captures with a start offset past the RX pulse");
    set_rx_delay(-12);
    wait_checked(2, 500, "RX pulse 12 samples ahead of the TX pulse");

    // The TX completion arrives last here, so the bank must take the new
    // selection straight from it
    n0 = tx_last_captures;
    tx_settings(generation + 1'b1);
    generation <= generation + 1'b1;
    wait_checked(2, 500, "new selection with the TX completion last");
    check(tx_last_captures >= n0 + 2,
          $sformatf("TX completion last in %0d of the captures", tx_last_captures - n0));
    set_rx_delay(35);
    wait_checked(2, 500, "RX pulse 35 samples after the TX pulse");

    $display("-- resets of one domain in mid-traffic");
    start_offset <= 12'd60;
    lag_offset   <= 12'd10;
    for (int d = 0; d < 3; d++)
      for (int h = 0; h < 4; h++)
        for (int k = 0; k < 7; k++) begin
          dom = domain_t'(d);
          hs  = handshake_t'(h);
          wait_handshake(hs);
          domain_cycles(dom, delays[k]);
          pulse_reset(dom, 1 + (k % 4));
          wait_checked(2, 600, $sformatf("%s reset %0d cycles after the %s handshake",
                                         dom.name(), delays[k], hs.name()));
        end

    // The reset must not look like a token to the RX engine, whatever level
    // the token handshake holds. Each round adds one capture, so the two
    // rounds meet both levels. The reset comes more than half a slot after
    // the RX pulse, where a token would wait for the next pulse and write a
    // window, rather than be refused as late.
    $display("-- TX reset while both banks are full");
    begin
      bit levels_seen [2] = '{1'b0, 1'b0};
      int writes, n_before, d_before;
      for (int round = 0; round < 2; round++) begin
        reader_on = 1'b0;
        do @(negedge clk_corr);
        while (!(read_state == 0 && dut.u_control.bank_state[0] == 2 &&
                 dut.u_control.bank_state[1] == 2));
        corr_cycles(2);

        // Reset the TX domain alone and watch the RX engine for three slots
        levels_seen[dut.u_token.req_level] = 1'b1;
        $display("    token level %0d", dut.u_token.req_level);
        writes   = rx_writes;
        n_before = captures;
        d_before = discards;
        do @(posedge sclk_tx); while (tx_number % SLOT != SLOT / 2 + SLOT / 8);
        pulse_reset(DOMAIN_TX, 3);
        domain_cycles(DOMAIN_RX, 3 * SLOT * 4);
        check(rx_writes == writes && captures == n_before && discards == d_before,
              $sformatf("TX reset with both banks full, round %0d: %0d RX writes, %0d captures, %0d discards",
                        round, rx_writes - writes, captures - n_before, discards - d_before));
        reader_on = 1'b1;
        wait_checked(round == 0 ? 1 : 2, 600,
                     $sformatf("banks held across the TX reset read back, round %0d", round));
      end
      check(levels_seen[0] && levels_seen[1], "TX reset met both token levels");
    end

    // A capture superseded while it skips its start offset must not leave
    // its count to a new capture whose start offset is 0
    $display("-- start offset 0 after a capture superseded in its skip");
    begin
      start_offset <= 12'd200;
      lag_offset   <= 12'd10;
      do next_capture(tag, pulse, start, lag); while (start != 200);
      // Drop the RX link briefly so that the bank is discarded and re-armed
      start_offset <= 12'd0;
      rx_link_up = 1'b0;
      repeat (20) @(posedge sclk_rx);
      rx_link_up = 1'b1;
      do @(negedge sclk_tx); while (!(dut.u_tx.arm_valid && !dut.engine_rst_tx));
      check(dut.u_tx.state == 2 && !dut.u_tx.in_window,
            "re-arm reaches the TX engine while it skips its start offset");
      wait_checked(2, 600, "captures with start offset 0 after the superseded capture");
      start_offset <= 12'd60;
    end

    $display("-- arm arriving at the end of a TX reset");
    for (int k = -6; k <= 8; k++) begin
      run <= 1'b0;
      do @(negedge clk_corr); while (dut.u_control.armed);
      @(posedge sclk_tx) rst_tx <= 1'b1;
      repeat (20) @(posedge sclk_tx);
      fork
        begin repeat (10) @(posedge sclk_tx); rst_tx <= 1'b0; end
        begin repeat (7 + k) @(posedge clk_corr); run <= 1'b1; end
      join
      t0 = timeouts;
      // Vary the number of transfers so both toggle levels meet the reset
      wait_checked(2 + (k & 1), 600, $sformatf("run set %0d clk_corr cycles around a TX reset release", k));
      if (timeouts > t0) $display("    first arm dropped in the reset, bank timed out");
      else               $display("    first arm taken");
    end

    $display("-- token arriving at the end of an RX reset");
    for (int k = -4; k <= 10; k++) begin
      longint next_pulse;
      do @(negedge sclk_tx); while (!(dut.u_tx.state == 1));
      // Release the RX reset around the cycle that the token reaches sclk_rx
      next_pulse = (tx_number / SLOT + 1) * SLOT;
      while (tx_number < next_pulse - 2) @(posedge sclk_tx);
      @(posedge sclk_rx) rst_rx <= 1'b1;
      repeat (8 + k) @(posedge sclk_rx);
      rst_rx <= 1'b0;
      t0 = timeouts;
      wait_checked(2 + (k & 1), 600,
                   $sformatf("RX reset released about %0d sclk_rx cycles after the TX pulse", k + 1));
      if (timeouts > t0) $display("    token lost in the reset, bank timed out");
      else               $display("    token taken");
    end

    $display("-- offsets and generation written at random times");
    reader_hold = 10;
    for (int i = 0; i < 40; i++) begin
      corr_cycles($urandom_range(50, 3000));
      case ($urandom_range(3))
        0: start_offset <= 12'($urandom_range(30, 250));
        1: lag_offset   <= 12'($urandom_range(0, 200));
        2: begin
             start_offset <= 12'($urandom_range(30, 250));
             lag_offset   <= 12'($urandom_range(0, 200));
           end
        3: begin
             // The host generation moves first, the TX settings follow when idle
             generation <= generation + 1'b1;
             fork
               begin
                 corr_cycles($urandom_range(0, 2000));
                 tx_settings(generation);
               end
             join_none
           end
      endcase
    end
    wait_checked(3, 1000, "captures after random settings");

    $display("-- power-on tag and sequence");
    check(dut.u_control.seq == 16'(expected_seq) || dut.u_control.seq == 16'(expected_seq + 1) ||
          dut.u_control.seq == 16'(expected_seq + 2),
          $sformatf("sequence number %0d follows the checked snapshots", dut.u_control.seq));

    check(tx_selection_checks > 0 && selection_count.num() >= 3,
          $sformatf("TX completions carry the selection of their generation (%0d completions, %0d selections in accepted snapshots)",
                    tx_selection_checks, selection_count.num()));

    $display("%0d snapshots checked, %0d captured, %0d discarded, %0d timeouts",
             checked, captures, discards, timeouts);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "snapshot_capture testbench failed");
    $finish;
  end

  // Watchdog
  initial begin
    #200_000_000_000;
    violation("watchdog: simulation did not finish");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "watchdog");
  end

endmodule
