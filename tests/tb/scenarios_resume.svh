// Resume after a link clock returns

  // Placement of the returning edge
  // The monitor qualifies a clock over ten 1 us windows that run free in clk_host, so a link aligns 10.8 to
  // 12.3 us after its clock returns. An edge placed 10.6 us ahead of a slot pulse word therefore lets that pulse
  // pass just before alignment, and the slot counter starts on the next one, a whole slot later.
  real         resume_lead_us = 10.6;

  // Event times of the card, taken from its own signals
  bit          resume_watch = 0;
  real         resume_from = 0.0;
  real         event_present   [2];
  real         event_released  [2];
  real         event_aligned   [2];
  real         event_counting  [2];
  real         event_locked    [2];
  real         event_arm = 0.0;
  real         event_window = 0.0;
  real         event_full = 0.0;
  real         event_discard = 0.0;
  int          sets_done = 0;
  real         set_time [int];
  bit          edge_back [2];
  bit          pulse_passed [2];
  real         pulse_time [2];
  bit          any_back = 0;
  longint      take_words [2];
  longint      first_capture_slot = -1;

  // Case options
  string       resume_kind = "outage";
  bit          rx_returns_last = 0;
  real         requalify_run_us = 9.0;
  real         requalify_gap_us = 20.0;

  // Events of the case options
  real         event_release = 0.0;
  real         release_at_arm = 0.0;
  real         glitch_edge [2];
  real         glitch_stop [2];
  bit          glitch_present [2];

  // RX token decisions and windows after the return
  longint      last_take [2] = '{-1, -1};
  longint      full_take [2] = '{-1, -1};
  int          tokens_seen = 0;
  int          tokens_refused = 0;
  int          limit_refusals = 0;
  int          error_completions = 0;
  int          largest_sum = -1;
  int          token_sum = -1;
  real         token_delta_ns = 0.0;
  int          rx_windows = 0;
  int          slot_mismatches = 0;

  function automatic string after_return(real ns);
    return (ns > 0.0) ? us(ns - resume_from) : "none";
  endfunction

  task automatic clear_events();
    for (int link = 0; link < 2; link++) begin
      event_present[link]  = 0.0;
      event_released[link] = 0.0;
      event_aligned[link]  = 0.0;
      event_counting[link] = 0.0;
      event_locked[link]   = 0.0;
    end
    event_arm     = 0.0;
    event_window  = 0.0;
    event_full    = 0.0;
    event_discard = 0.0;
    event_release = 0.0;
    release_at_arm = 0.0;
  endtask

  // Record the first event of each kind once the watch is set
  always @(posedge dut.tx_clock_present) if (resume_watch && event_present[0] == 0.0) event_present[0] = $realtime;
  always @(posedge dut.rx_clock_present) if (resume_watch && event_present[1] == 0.0) event_present[1] = $realtime;
  always @(negedge dut.rst_tx) if (resume_watch && event_released[0] == 0.0) event_released[0] = $realtime;
  always @(negedge dut.rst_rx) if (resume_watch && event_released[1] == 0.0) event_released[1] = $realtime;
  always @(posedge dut.tx_aligned) if (resume_watch && event_aligned[0] == 0.0) event_aligned[0] = $realtime;
  always @(posedge dut.rx_aligned) if (resume_watch && event_aligned[1] == 0.0) event_aligned[1] = $realtime;
  always @(posedge dut.u_tx_link.u_receiver.u_deframer.counting)
    if (resume_watch && event_counting[0] == 0.0) event_counting[0] = $realtime;
  always @(posedge dut.u_rx_link.u_receiver.u_deframer.counting)
    if (resume_watch && event_counting[1] == 0.0) event_counting[1] = $realtime;
  always @(posedge dut.tx_slot_lock) if (resume_watch && event_locked[0] == 0.0) event_locked[0] = $realtime;
  always @(posedge dut.rx_slot_lock) if (resume_watch && event_locked[1] == 0.0) event_locked[1] = $realtime;

  always @(posedge dut.clk_corr) begin
    if (dut.u_capture.u_control.arm_now && any_back && event_arm == 0.0) begin
      event_arm      = $realtime;
      release_at_arm = event_release;
    end
    if (resume_watch && dut.u_capture.u_control.release_en &&
        int'(dut.u_capture.u_control.bank_state[dut.u_capture.u_control.release_bank]) == 3)
      event_release = $realtime;
    if (dut.captured && first_capture_slot < 0) first_capture_slot = tx_drv.current_slot();
    if (dut.captured && any_back && event_full == 0.0) begin
      event_full = $realtime;
      full_take  = last_take;
    end
    if (dut.discarded && any_back && event_discard == 0.0) event_discard = $realtime;
    if (dut.u_correlator.set_done) begin
      sets_done++;
      set_time[int'(dut.u_correlator.meta_done.seq)] = $realtime;
    end
  end

  // Note both drivers' positions when the TX engine takes its pulse, for the pulse offset
  always @(posedge dut.sclk_tx) begin
    if (dut.u_capture.u_tx.take_pulse && any_back && event_window == 0.0) begin
      event_window  = $realtime;
      take_words[0] = tx_drv.abs_word;
      take_words[1] = rx_drv.abs_word;
    end
    if (dut.u_capture.u_tx.take_pulse) begin
      last_take[0] = tx_drv.abs_word / SLOT_TX;
      last_take[1] = -1;
    end
  end

  // Offset of RX pulse k after TX pulse k, from the drivers' present positions
  function automatic real pulse_offset_ns(longint slot);
    return real'(tx_drv.abs_word - slot * SLOT_TX) * 8.0 * 1000.0 / 491.52 -
           real'(rx_drv.abs_word - slot * SLOT_RX) * 16.0 * 1000.0 / 491.52;
  endfunction

  // Judge every RX token decision after the return against the resume limit
  // The card refuses a token when START_OFFSET + LAG_OFFSET, plus the delay of its RX pulse as it measures it,
  // passes the limit less an allowance of about 2 samples. The testbench takes the offset from the drivers, to
  // 1.5 samples, so a token more than 4 samples inside the limit must be accepted and one past it refused.
  always @(posedge dut.sclk_rx) begin
    if (!dut.u_capture.engine_rst_rx && dut.u_capture.u_rx.token_valid && any_back) begin
      int    sum, since, largest;
      real   excess;
      string verdict;
      sum   = int'(dut.u_capture.u_rx.token_in_data[23:12]) + int'(dut.u_capture.u_rx.token_in_data[11:0]);
      since = int'(dut.u_capture.u_rx.since);
      largest = sum - int'(dut.u_capture.u_rx.arrival_least);
      if (!dut.u_capture.u_rx.pulse_now) largest += dut.u_capture.u_rx.since_recent ? since : since - SLOT_RX;
      token_delta_ns = (last_take[0] >= 0) ? pulse_offset_ns(last_take[0]) : 0.0;
      excess = real'(sum) + 0.03072 * token_delta_ns - real'(OFFSET_SUM_LIMIT);
      tokens_seen++;
      token_sum   = sum;
      largest_sum = largest;
      if (!dut.u_capture.u_rx.refuse)              verdict = "accepted";
      else if (!dut.u_capture.u_rx.link_ok)        verdict = "refused, link not ready";
      else if (dut.u_capture.u_rx.late)            verdict = "refused as late";
      else                                         verdict = "refused over the limit";
      if (dut.u_capture.u_rx.refuse) tokens_refused++;
      if (dut.u_capture.u_rx.refuse && dut.u_capture.u_rx.over_limit && dut.u_capture.u_rx.link_ok &&
          !dut.u_capture.u_rx.late)
        limit_refusals++;
      if (tokens_seen <= 8)
        $display("[%t] resume: RX token, S + L %0d, RX pulse %.2f us after TX (%.1f samples past the limit), card accepts a sum up to %0d, %s",
                 $realtime, sum, token_delta_ns / 1000.0, excess, largest, verdict);
      if (dut.u_capture.u_rx.link_ok && !dut.u_capture.u_rx.late && last_take[0] >= 0) begin
        if (excess > 1.5 && !dut.u_capture.u_rx.over_limit)
          fail($sformatf("resume: RX token with S + L %0d accepted %.1f samples past the limit", sum, excess));
        if (excess < -4.0 && dut.u_capture.u_rx.over_limit)
          fail($sformatf("resume: RX token with S + L %0d refused %.1f samples inside the limit", sum, -excess));
      end
    end

    // Count error completions, whose cause field (bits 18 and 17 of the 24-bit RX completion) is not zero, and
    // check that each RX window comes from the slot of the TX window
    if (!dut.u_capture.engine_rst_rx && any_back && dut.u_capture.u_rx.complete_send &&
        dut.u_capture.u_rx.complete_ready && dut.u_capture.u_rx.complete_data[18:17] != 2'd0)
      error_completions++;
    if (!dut.u_capture.engine_rst_rx && dut.u_capture.u_rx.wr_en && dut.u_capture.u_rx.wr_index == '0) begin
      longint first;
      first = rx_drv.abs_word - longint'(dut.u_capture.u_rx.token_in_data[23:12]) -
              longint'(dut.u_capture.u_rx.token_in_data[11:0]) - N_LAG;
      last_take[1] = (first + SLOT_RX / 2) / SLOT_RX;
      if (any_back) begin
        rx_windows++;
        if (last_take[1] != last_take[0]) begin
          slot_mismatches++;
          fail($sformatf("resume: RX window taken on RX slot %0d for the TX window of slot %0d", last_take[1],
                         last_take[0]));
        end
      end
    end
  end

  // Time at which a link driver reaches a word, from its present position
  function automatic real word_time(bit rx, longint word);
    real word_ns;
    word_ns = (rx ? 16.0 : 8.0) * 1000.0 / 491.52;
    return $realtime + real'(word - (rx ? rx_drv.abs_word : tx_drv.abs_word)) * word_ns;
  endfunction

  // Restart a stopped clock a set time ahead of the pulse word of a slot
  // With the requalify option the clock first runs for a while inside qualification and stops again.
  task automatic return_clock(bit rx, longint slot);
    longint lead_words, glitch_words, run_words;
    real    word_ns;
    word_ns    = (rx ? 16.0 : 8.0) * 1000.0 / 491.52;
    lead_words = longint'(resume_lead_us * 1000.0 / word_ns);
    if (resume_kind == "requalify") begin
      glitch_words = longint'((resume_lead_us + requalify_gap_us + requalify_run_us) * 1000.0 / word_ns);
      run_words    = longint'(requalify_run_us * 1000.0 / word_ns);
      wait_slot_position(rx, slot, -int'(glitch_words));
      if (rx) rx_drv.restart_clock();
      else    tx_drv.restart_clock();
      glitch_edge[rx] = $realtime;
      wait_slot_position(rx, slot, -int'(glitch_words - run_words));
      if (rx) rx_drv.stop_clock(1.0e12);
      else    tx_drv.stop_clock(1.0e12);
      glitch_stop[rx] = $realtime;
    end
    wait_slot_position(rx, slot, -int'(lead_words));
    if (resume_kind == "requalify") begin
      glitch_present[rx] = event_present[rx] > 0.0 || event_released[rx] > 0.0;
      if (glitch_present[rx])
        fail($sformatf("resume: the %s clock was declared present or its domain released after running %s",
                       rx ? "RX" : "TX", us(glitch_stop[rx] - glitch_edge[rx])));
    end
    if (rx) rx_drv.restart_clock();
    else    tx_drv.restart_clock();
    edge_back[rx] = 1;
    any_back      = 1;
    wait_slot_position(rx, slot, 0);
    pulse_time[rx]   = $realtime;
    pulse_passed[rx] = 1;
  endtask

  // One register read during the outage; a missing or refused reply fails
  task automatic outage_read(input logic [31:0] address, input string what, output logic [31:0] value,
                             output real answered);
    bit         found;
    logic [7:0] status;
    host.try_access(8'd1, address, 0, 20_000.0, found, status, value);
    answered = $realtime;
    if (!found) fail($sformatf("%s: read of %h during the outage got no reply in 20 us", what, address));
    else if (status != 0) fail($sformatf("%s: read of %h during the outage returned status %0d", what, address, status));
    else if ($isunknown(value)) fail($sformatf("%s: read of %h during the outage returned %h", what, address, value));
  endtask

  // Hold the readable map set, compare it with the model, release it
  // Sets that complete under the hold are never published, so the count after the release is the one to pass.
  task automatic check_readable_set(input string what, output logic [15:0] seq, output logic [31:0] correlated);
    bit matched;
    write_register(CONTROL_REG, control | HOLD);
    check_held_set(what, matched);
    seq = held_seq;
    write_register(CONTROL_REG, control & ~HOLD);
    read_register(CORRELATED_REG, correlated);
  endtask

  // Clock loss of one or both links in mid-capture, returning at the worst phase
  task automatic scenario_resume();
    bit          ok;
    string       link_name, what;
    bit          lose [2];
    real         outage_ns, stop_ns, window_ns, slot_ns, stopped_at;
    real         return_ns [2];
    longint      return_slot [2];
    longint      capture_slot;
    logic [31:0] value, discards, correlated, losses [2];
    logic [31:0] snapshots_before, discards_before, correlated_before;
    logic [31:0] addresses [4];
    logic [15:0] seq, first_seq;
    real         answered, last_answer, longest_gap, first_return, register_full, delta_ns;
    int          polls, sets_in_outage;
    bit          full_size, reached;
    int          refuse_start, outage_discards, refusals;
    bit          refuse_written, stops_saved;
    real         first_stop;
    real         full_from, legal_from, poll_ns;
    string       from_what;

    link_name = "tx";
    void'($value$plusargs("resume_link=%s", link_name));
    outage_ns = 100_000.0;
    if ($value$plusargs("outage_us=%f", outage_ns)) outage_ns *= 1000.0;
    void'($value$plusargs("resume_lead_us=%f", resume_lead_us));
    void'($value$plusargs("resume_kind=%s", resume_kind));
    void'($value$plusargs("requalify_run_us=%f", requalify_run_us));
    void'($value$plusargs("requalify_gap_us=%f", requalify_gap_us));
    rx_returns_last = $test$plusargs("rx_returns_last");
    refuse_start = -1;
    void'($value$plusargs("refuse_start=%d", refuse_start));
    if (!(link_name inside {"tx", "rx", "both"})) begin
      fail($sformatf("resume: unknown link %s", link_name));
      return;
    end
    if (!(resume_kind inside {"outage", "banks", "requalify", "refuse"})) begin
      fail($sformatf("resume: unknown case kind %s", resume_kind));
      return;
    end
    if (resume_kind == "refuse" && (refuse_start < 0 || refuse_start == int'(case_start[0]))) begin
      fail("resume: a refuse case needs +refuse_start with a START_OFFSET other than the case's");
      return;
    end
    if (rx_returns_last && link_name != "both") begin
      fail("resume: +rx_returns_last needs both clocks lost");
      return;
    end
    outage_discards = (resume_kind == "banks") ? 0 : 1;
    lose[0] = link_name != "rx";
    lose[1] = link_name != "tx";
    what = $sformatf("%s clock lost for %s", lose[0] && lose[1] ? "TX and RX" : lose[0] ? "TX" : "RX", us(outage_ns));
    $display("[%t] resume: %s, start offset %0d, lag offset %0d, returning edge %.1f us ahead of a slot pulse, case kind %s%s",
             $realtime, what, case_start[0], case_lag[0], resume_lead_us, resume_kind,
             rx_returns_last ? ", the RX clock returning after the TX clock" : "");

    // Start the TX link late enough for an RX link that leads it
    if (tx_start_ns + rx_offset_ns < 100.0) tx_start_ns = 100.0 - rx_offset_ns;

    bring_up(ok);
    if (!ok) return;

    // Wait for the first snapshot, after which the other bank is armed for the next TX pulse
    value = 0;
    while (value == 0 && $realtime < patience_ns) begin
      read_register(SNAPSHOTS_REG, value);
      #2000;
    end
    if (value == 0) begin
      fail({what, ": no snapshot accepted after bring-up"});
      return;
    end

    // Wait until the second bank is full while the correlator works on the first, so that no capture runs
    if (resume_kind == "banks") begin
      while ($realtime < patience_ns && !(int'(dut.u_capture.u_control.bank_state[0]) >= 2 &&
             int'(dut.u_capture.u_control.bank_state[1]) >= 2 && !dut.u_capture.u_control.armed)) #1000;
      if (dut.u_capture.u_control.armed) begin
        fail({what, ": the two banks were never in use together"});
        return;
      end
      $display("[%t] resume: both banks in use (states %0d and %0d), no capture running", $realtime,
               int'(dut.u_capture.u_control.bank_state[0]), int'(dut.u_capture.u_control.bank_state[1]));
    end

    // Read the counters before the stop
    for (int link = 0; link < 2; link++) read_register(link ? RX_LOSSES_REG : TX_LOSSES_REG, losses[link]);
    read_register(SNAPSHOTS_REG, snapshots_before);
    read_register(DISCARDS_REG, discards_before);
    read_register(CORRELATED_REG, correlated_before);

    // Place each return at its worst phase, then the stop inside the TX window of the capture
    // A short slot can pass while the counters are read, and the capture then moves to the next slot.
    // With both banks in use the stop comes at once, and the returns follow the outage at their worst phase.
    // With rx_returns_last the RX clock returns at its first slot pulse after the TX clock's return.
    slot_ns = real'(SLOT_TX) * 8.0 * 1000.0 / 491.52;
    capture_slot = (resume_kind == "banks") ? tx_drv.current_slot() : first_capture_slot;
    stop_ns = 0.0;
    while (stop_ns < $realtime + 1000.0) begin
      capture_slot++;
      window_ns = (resume_kind == "banks") ? $realtime + 1000.0 :
                                             word_time(0, capture_slot * SLOT_TX + 2 * int'(case_start[0]));
      first_return = 1.0e18;
      for (int link = 0; link < 2; link++) begin
        edge_back[link]    = !lose[link];
        pulse_passed[link] = !lose[link];
        pulse_time[link]   = 0.0;
        return_slot[link]  = -1;
        if (!lose[link]) continue;
        return_slot[link] = capture_slot + 1;
        while (word_time(link, return_slot[link] * (link ? SLOT_RX : SLOT_TX)) - 1000.0 * resume_lead_us <
               window_ns + 3000.0 + outage_ns)
          return_slot[link]++;
        return_ns[link] = word_time(link, return_slot[link] * (link ? SLOT_RX : SLOT_TX)) - 1000.0 * resume_lead_us;
      end
      if (rx_returns_last) begin
        while (return_ns[1] < return_ns[0]) begin
          return_slot[1]++;
          return_ns[1] = word_time(1, return_slot[1] * SLOT_RX) - 1000.0 * resume_lead_us;
        end
        while (return_ns[1] - return_ns[0] > slot_ns) begin
          return_slot[1]--;
          return_ns[1] = word_time(1, return_slot[1] * SLOT_RX) - 1000.0 * resume_lead_us;
        end
      end
      for (int link = 0; link < 2; link++)
        if (lose[link] && return_ns[link] < first_return) first_return = return_ns[link];
      stop_ns = first_return - outage_ns;
      if (resume_kind != "banks" && stop_ns > window_ns + 0.5 * real'(N_BASIS) * 1000.0 / 30.72)
        stop_ns = window_ns + 0.5 * real'(N_BASIS) * 1000.0 / 30.72;
    end
    if (resume_kind == "banks")
      $display("[%t] resume: the clocks stop with both banks in use, returns planned on slot %0d", $realtime,
               return_slot[lose[0] ? 0 : 1]);
    else
      $display("[%t] resume: first snapshot accepted, the clocks stop in the capture of TX slot %0d", $realtime,
               capture_slot);

    // Stop the clocks
    #(stop_ns - $realtime);
    clear_events();
    any_back     = 0;
    resume_watch = 1;
    stopped_at   = $realtime;
    if (lose[0]) tx_drv.stop_clock(1.0e12);
    if (lose[1]) rx_drv.stop_clock(1.0e12);
    if (resume_kind == "banks") begin
      $display("[%t] resume: %s stopped with both banks in use, returns planned %s later", $realtime,
               lose[0] && lose[1] ? "both clocks" : lose[0] ? "TX clock" : "RX clock", us(first_return - $realtime));
      if (dut.u_capture.u_control.armed || int'(dut.u_capture.u_control.bank_state[0]) < 2 ||
          int'(dut.u_capture.u_control.bank_state[1]) < 2)
        fail({what, ": a bank was free or armed when the clock stopped"});
    end else begin
      $display("[%t] resume: %s stopped %s into the TX window of slot %0d, returns planned %s later", $realtime,
               lose[0] && lose[1] ? "both clocks" : lose[0] ? "TX clock" : "RX clock", us($realtime - window_ns),
               capture_slot, us(first_return - $realtime));
      if (!dut.u_capture.u_control.armed) fail({what, ": no bank was armed when the clock stopped"});
    end
    if (lose[0] && lose[1])
      $display("[%t] resume: the RX clock returns %s after the TX clock", $realtime, us(return_ns[1] - return_ns[0]));
    if (!dut.u_correlator.running) fail({what, ": the correlator was idle when the clock stopped"});

    // Return each clock at its own worst phase
    fork
      if (lose[0]) return_clock(0, return_slot[0]);
      if (lose[1]) return_clock(1, return_slot[1]);
    join_none

    // Read STATUS and the counters every 50 us until every returned link has passed its pulse
    addresses = '{STATUS_REG, SNAPSHOTS_REG, DISCARDS_REG, CORRELATED_REG};
    polls = 0;
    last_answer = $realtime;
    longest_gap = 0.0;
    correlated = correlated_before;
    refuse_written = 0;
    stops_saved    = 0;
    first_stop     = 1.0e18;
    while (!(pulse_passed[0] && pulse_passed[1])) begin
      // Write the START_OFFSET that the card must refuse with the RX pulse this late
      if (resume_kind == "refuse" && !refuse_written && $realtime - stopped_at >= 40_000.0) begin
        write_register(START_REG, 32'(refuse_start));
        refuse_written = 1;
        $display("[%t] resume: START_OFFSET %0d written %s into the outage, S + L %0d", $realtime, refuse_start,
                 us($realtime - stopped_at), refuse_start + int'(case_lag[0]));
      end
      for (int a = 0; a < 4; a++) begin
        outage_read(addresses[a], what, value, answered);
        polls++;
        if (answered - last_answer > longest_gap) longest_gap = answered - last_answer;
        last_answer = answered;
        if ($realtime - stopped_at < 40_000.0) continue;
        case (a)
          0: begin
            if (value[8] || !value[9])
              fail($sformatf("%s: STATUS %h during the outage (clk_corr reset or PHY clock)", what, value));
            for (int link = 0; link < 2; link++) begin
              if (lose[link] && !edge_back[link] && value[4 * link +: 3] != 3'b000)
                fail($sformatf("%s: STATUS %h shows the lost %s link present, aligned or locked", what, value,
                               link ? "RX" : "TX"));
              if (!lose[link] && value[4 * link +: 3] != 3'b111)
                fail($sformatf("%s: STATUS %h shows the running %s link down", what, value, link ? "RX" : "TX"));
            end
          end
          1: if (value != snapshots_before)
               fail($sformatf("%s: SNAPSHOTS went from %0d to %0d during the outage", what, snapshots_before, value));
          2: if (value != discards_before + 32'(outage_discards))
               fail($sformatf("%s: DISCARDS went from %0d to %0d during the outage, expected %0d more", what,
                              discards_before, value, outage_discards));
          default: begin
            if (value < correlated) fail($sformatf("%s: CORRELATED fell from %0d to %0d", what, correlated, value));
            if (value > correlated_before + 1)
              fail($sformatf("%s: CORRELATED went from %0d to %0d during the outage", what, correlated_before, value));
            correlated = value;
          end
        endcase
      end

      // Keep the first stop, which a clock that stops again in qualification overwrites
      if (!stops_saved) begin
        for (int link = 0; link < 2; link++)
          if (lose[link] && (link ? rx_drv.stop_time : tx_drv.stop_time) < first_stop)
            first_stop = link ? rx_drv.stop_time : tx_drv.stop_time;
        stops_saved = 1;
      end
      for (int wait_us = 0; wait_us < 50 && !(pulse_passed[0] && pulse_passed[1]); wait_us++) #1000;
    end
    sets_in_outage = int'(correlated - correlated_before);
    if (resume_kind == "refuse" && !refuse_written) fail({what, ": the outage ended before the refused setting was written"});
    resume_from = 1.0e18;
    stopped_at  = 1.0e18;
    for (int link = 0; link < 2; link++) begin
      if (!lose[link]) continue;
      if ((link ? rx_drv.resume_time : tx_drv.resume_time) < resume_from)
        resume_from = link ? rx_drv.resume_time : tx_drv.resume_time;
      if ((link ? rx_drv.stop_time : tx_drv.stop_time) < stopped_at)
        stopped_at = link ? rx_drv.stop_time : tx_drv.stop_time;
    end
    if (first_stop < stopped_at) stopped_at = first_stop;
    $display("[%t] resume: %0d reads during the outage, every one answered, longest gap between replies %s",
             $realtime, polls, us(longest_gap));

    // Refuse case: watch the card refuse two tokens, then write the legal START_OFFSET back
    legal_from = 0.0;
    if (resume_kind == "refuse") begin
      while (limit_refusals < 2 && $realtime - resume_from < 2_000_000.0) #1000;
      read_register(SNAPSHOTS_REG, value);
      $display("[%t] resume: %0d tokens refused over the limit by %s after the return, %0d error completions, SNAPSHOTS %0d",
               $realtime, limit_refusals, us($realtime - resume_from), error_completions, value);
      if (limit_refusals < 2) fail({what, ": the card did not refuse two tokens within 2 ms of the return"});
      if (value != snapshots_before)
        fail($sformatf("%s: SNAPSHOTS went from %0d to %0d with the setting over the limit", what,
                       snapshots_before, value));
      legal_from = $realtime;
      write_register(START_REG, case_start[0]);
      $display("[%t] resume: START_OFFSET %0d written back, S + L %0d", $realtime, case_start[0],
               case_start[0] + case_lag[0]);
    end

    // Time from the first returning edge to the next accepted snapshot, polled at the register
    // With both banks in use the new bank also waits for the correlator, up to one snapshot time.
    poll_ns = (resume_kind == "banks") ? 12_000_000.0 : 2_000_000.0;
    value = snapshots_before;
    while (value == snapshots_before && $realtime - resume_from < poll_ns + (legal_from > 0.0 ? legal_from - resume_from : 0.0)) begin
      #1000;
      read_register(SNAPSHOTS_REG, value);
    end
    register_full = $realtime - resume_from;
    if (value == snapshots_before) fail($sformatf("%s: no snapshot accepted within %s", what, us(poll_ns)));
    refusals = limit_refusals;
    read_register(DISCARDS_REG, discards);
    if (discards != discards_before + 32'(outage_discards + refusals))
      fail($sformatf("%s: DISCARDS went from %0d to %0d, expected %0d more", what, discards_before, discards,
                     outage_discards + refusals));
    if (error_completions != refusals)
      fail($sformatf("%s: %0d error completions from the RX engine after the return, %0d refusals over the limit",
                     what, error_completions, refusals));
    if (resume_kind != "refuse" && tokens_refused != 0)
      fail($sformatf("%s: %0d RX tokens refused after the return", what, tokens_refused));
    if (tokens_refused != limit_refusals)
      fail($sformatf("%s: %0d RX tokens refused after the return, %0d of them over the limit", what, tokens_refused,
                     limit_refusals));
    if (rx_windows == 0) fail({what, ": no RX window written after the return"});
    for (int link = 0; link < 2; link++) begin
      read_register(link ? RX_LOSSES_REG : TX_LOSSES_REG, value);
      if (value != losses[link] + 32'(lose[link]))
        fail($sformatf("%s: %s clock losses went from %0d to %0d", what, link ? "RX" : "TX", losses[link], value));
    end

    // Worst phase: the pulse after the edge passed before alignment, and the counter started on the next one
    for (int link = 0; link < 2; link++) begin
      real lead, wait_ns;
      if (!lose[link]) continue;
      lead    = event_aligned[link] - pulse_time[link];
      wait_ns = event_counting[link] - pulse_time[link];
      $display("[%t] resume: %s pulse word %s before alignment, slot counter started %s after that pulse", $realtime,
               link ? "RX" : "TX", us(lead), us(wait_ns));
      if (event_aligned[link] == 0.0 || lead <= 0.0 || wait_ns < slot_ns - 500.0 || wait_ns > slot_ns + 2000.0)
        fail($sformatf("%s: the %s clock did not return at the worst phase", what, link ? "RX" : "TX"));
    end

    // Pulse offset of the capture after the return, RX against TX
    delta_ns = 0.0;
    if (event_window > 0.0) begin
      longint slot;
      slot = take_words[0] / SLOT_TX;
      delta_ns = real'(take_words[0] - slot * SLOT_TX) * 8.0 * 1000.0 / 491.52 -
                 real'(take_words[1] - slot * SLOT_RX) * 16.0 * 1000.0 / 491.52;
    end

    // Timeline from the first returning edge
    $display("[%t] resume: timeline from the first returning edge at %s", $realtime, us(resume_from));
    $display("    clocks stopped            %s", after_return(stopped_at));
    for (int link = 0; link < 2; link++) begin
      if (!lose[link]) continue;
      $display("    %s edge returns           %s", link ? "RX" : "TX",
               after_return(link ? rx_drv.resume_time : tx_drv.resume_time));
      $display("    %s clock present          %s", link ? "RX" : "TX", after_return(event_present[link]));
      $display("    %s domain reset released  %s", link ? "RX" : "TX", after_return(event_released[link]));
      $display("    %s pulse word passes      %s", link ? "RX" : "TX", after_return(pulse_time[link]));
      $display("    %s aligned                %s", link ? "RX" : "TX", after_return(event_aligned[link]));
      $display("    %s slot counter started   %s", link ? "RX" : "TX", after_return(event_counting[link]));
      $display("    %s slot lock              %s", link ? "RX" : "TX", after_return(event_locked[link]));
    end
    $display("    arm request               %s", after_return(event_arm));
    $display("    TX window pulse taken     %s", after_return(event_window));
    $display("    bank full                 %s (SNAPSHOTS seen %s)", after_return(event_full), us(register_full));
    if (event_discard > 0.0) $display("    discard after the return  %s", after_return(event_discard));
    if (resume_kind == "requalify")
      for (int link = 0; link < 2; link++)
        if (lose[link])
          $display("    %s clock ran %s from %s, before the final return", link ? "RX" : "TX",
                   us(glitch_stop[link] - glitch_edge[link]), after_return(glitch_edge[link]));
    if (resume_kind == "banks") $display("    bank released             %s", after_return(release_at_arm));
    if (legal_from > 0.0) $display("    legal setting written     %s", after_return(legal_from));

    // The resume runs from the first returning edge, from the release of a bank when the correlator held both,
    // or from the write that makes the setting legal
    full_from = resume_from;
    from_what = "the first returning edge";
    if (resume_kind == "banks" && release_at_arm > full_from) begin
      full_from = release_at_arm;
      from_what = "the release of a bank";
    end
    if (resume_kind == "refuse") begin
      full_from = legal_from;
      from_what = "the write of the legal setting";
    end
    if (event_full == 0.0 || event_full - full_from > 1_000_000.0)
      fail($sformatf("%s: first bank full %s after %s, limit 1 ms", what,
                     event_full == 0.0 ? "never" : us(event_full - full_from), from_what));
    if (full_take[0] < 0 || full_take[1] != full_take[0])
      fail($sformatf("%s: the bank that became full holds TX slot %0d and RX slot %0d", what, full_take[0],
                     full_take[1]));

    // Check a set that completed in the outage, before the next one replaces it
    first_seq = 16'(snapshots_before);
    if (correlated > correlated_before) begin
      check_readable_set({what, ", completed in the outage"}, seq, correlated);
      if (seq - first_seq < 16'h8000)
        fail($sformatf("%s: map set %0d completed in the outage, after snapshot %0d", what, seq, first_seq));
    end

    // Check every map set up to the first one captured after the return
    // A short set completes faster than the testbench reads one, so only the full size reads every set.
    full_size = N_LAG >= 512;
    reached = 0;
    for (int round = 0; round < 4 && !reached; round++) begin
      wait_correlated(correlated + 1, what, value);
      if (value <= correlated) return;
      if (full_size && value > correlated + 1)
        fail($sformatf("%s: CORRELATED jumped from %0d to %0d", what, correlated, value));
      check_readable_set($sformatf("%s, map set %0d", what, value), seq, correlated);
      reached = seq - first_seq < 16'h8000;
      if (full_size && reached && seq != first_seq)
        fail($sformatf("%s: map set %0d was read in place of %0d, the first captured after the return", what, seq, first_seq));
    end
    if (!reached) fail($sformatf("%s: no map set from snapshot %0d on within 4 sets", what, first_seq));
    if (!set_time.exists(int'(first_seq))) fail($sformatf("%s: no completion recorded for map set %0d", what, first_seq));
    else $display("    map set %0d complete        %s", first_seq, after_return(set_time[int'(first_seq)]));
    if (full_size && sets_done != sets_checked)
      fail($sformatf("%s: %0d map sets completed and %0d were checked", what, sets_done, sets_checked));

    $display("RESUME %s: outage %s, bank full %s, map set %s, SNAPSHOTS %s, %0d reads in the outage, longest gap %s, %0d sets completed in the outage, RX pulse %.2f us after TX",
             what, us(resume_from - stopped_at), after_return(event_full),
             set_time.exists(int'(first_seq)) ? after_return(set_time[int'(first_seq)]) : "none", us(register_full),
             polls, us(longest_gap), sets_in_outage, delta_ns / 1000.0);
    $display("RESUME %s: case kind %s, bank full %s after %s, S + L %0d with the card accepting up to %0d at the last token, %0d RX tokens, %0d refused over the limit, %0d sets checked",
             what, resume_kind, us(event_full - full_from), from_what, token_sum, largest_sum, tokens_seen,
             limit_refusals, sets_checked);
  endtask
