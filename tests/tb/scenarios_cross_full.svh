// Cross-term scenarios at the full size

  // Status flags of a report header: incomplete [0], empty [1]. The other header bits are not judged here.
  function automatic logic [1:0] report_status(logic [7:0] flags);
    return flags[1:0];
  endfunction

  // Datagram checker: every report whole and equal to the model of its own generation's selection
  bit          full_reports_on = 0;
  string       full_phase = "";
  int          full_reports_checked = 0;
  int          full_datagrams = 0;
  int          full_by_basis [3] = '{0, 0, 0};
  bit          full_seq_seen = 0;
  logic [15:0] full_last_seq;
  bit          full_checked_seq [int];

  function automatic void full_report_check(int slot, string what);
    logic [7:0]  generation;
    logic [15:0] step;
    int          c;
    generation = host.report_generation[slot];

    // Sequence numbers rise from one report to the next
    step = host.report_seq[slot] - full_last_seq;
    if (full_seq_seen && (step == 0 || step[15]))
      fail($sformatf("%s: report of snapshot %0d follows snapshot %0d", what, host.report_seq[slot], full_last_seq));
    full_seq_seen = 1;
    full_last_seq = host.report_seq[slot];

    // Count, status and every record against the model of the selection the generation names
    if (!generation_known[generation]) begin
      fail($sformatf("%s: report of snapshot %0d carries generation %0d, which the card never reported", what,
                     host.report_seq[slot], generation));
      return;
    end
    c = selection_case(generation_basis[generation], report_threshold);
    if (c < 0) begin
      fail($sformatf("%s: no case for BASIS_SELECT %h at threshold %0d", what, generation_basis[generation],
                     report_threshold));
      return;
    end
    if (host.report_count[slot] != case_detections[c] ||
        report_status(host.report_flags[slot]) != {case_detections[c] == 0, 1'b0} || !report_fits(slot, c, 1)) begin
      fail($sformatf("%s: report of snapshot %0d (generation %0d, BASIS_SELECT %h, %0d records, status %b) differs from %s",
                     what, host.report_seq[slot], generation, generation_basis[generation], host.report_count[slot],
                     report_status(host.report_flags[slot]), case_name[c]));
      show_report(slot, c);
      return;
    end
    full_checked_seq[int'(host.report_seq[slot])] = 1;
    full_datagrams++;
    for (int r = 0; r < host.report_count[slot]; r++)
      if (host.report_record[slot][r][189:188] < 3) full_by_basis[host.report_record[slot][r][189:188]]++;
  endfunction

  initial forever begin
    wait (full_reports_on);
    while (full_reports_on && full_reports_checked < host.reports_received) begin
      if (host.reports_received - full_reports_checked > host.REPORTS)
        fail($sformatf("%s: %0d reports arrived unchecked", full_phase, host.reports_received - full_reports_checked));
      full_report_check(full_reports_checked % host.REPORTS, full_phase);
      full_reports_checked++;
    end
    #5_000;
  end

  // Check the datagrams that arrive from now on, at the threshold that the card holds
  function automatic void full_reports_from_now(string phase);
    full_reports_checked = host.reports_received;
    full_phase           = phase;
    full_reports_on      = 1;
  endfunction

  // The report of a snapshot arrives within 3 ms and passes the checker
  task automatic expect_report(input logic [15:0] seq, input string what);
    real start;
    start = $realtime;
    while (!full_checked_seq.exists(int'(seq)) && $realtime - start < 3_000_000.0) #10_000;
    if (!full_checked_seq.exists(int'(seq)))
      fail($sformatf("%s: no report of snapshot %0d passed the checks within 3 ms", what, seq));
    else
      $display("[%t] %s: report of snapshot %0d equals the model", $realtime, what, seq);
  endtask

  function automatic bit full_cases_ready(logic [31:0] selections [2]);
    if (!cross_loaded) begin
      fail($sformatf("%s needs the cross-term cases of +cross_list", scenario));
      return 0;
    end
    for (int k = 0; k < two; k++)
      if (selection_case(selections[k], 32'd16) < 0) begin
        fail($sformatf("%s needs BASIS_SELECT %h at threshold 16", scenario, selections[k]));
        return 0;
      end
    return 1;
  endfunction

  // Bring the card up at another peak threshold than the main case's, so that no snapshot is searched at two
  function automatic void bring_up_threshold(logic [31:0] threshold);
    for (int i = 0; i < config_count[0]; i++)
      if (config_address[0][i] == THRESHOLD_REG) config_value[0][i] = threshold;
  endfunction

  function automatic void full_summary(string what);
    $display("[%t] %s: %0d datagrams equal to the model, records %0d IM3, %0d IM5, %0d cross term", $realtime, what,
             full_datagrams, full_by_basis[0], full_by_basis[1], full_by_basis[2]);
    if (full_by_basis[2] == 0) fail($sformatf("%s: no cross-term record was checked", what));
  endfunction

  // Every record of the running stream at the case's threshold, then every map's records at threshold 16
  task automatic scenario_full_cross_records();
    bit          ok, matched;
    logic [31:0] value, drops, drops_after;
    logic [31:0] selections [2];
    selections = '{case_basis[0], case_basis[0]};
    if (!full_cases_ready(selections)) return;
    cross_bring_up(ok);
    if (!ok) return;
    open_reports(case_threshold[0]);
    read_register(REPORT_DROPS_REG, drops);
    full_reports_from_now("running stream");

    // Two map sets and their reports at the case's threshold
    check_next_selection(1, "first map set", matched);
    expect_report(held_seq, "first map set");
    read_register(CORRELATED_REG, value);
    check_next_selection(value + 1, "second map set", matched);
    expect_report(held_seq, "second map set");

    // Threshold 16, from the first snapshot that starts after the write
    full_reports_on = 0;
    agent_write(THRESHOLD_REG, 32'd16);
    report_threshold = 32'd16;
    read_register(CORRELATED_REG, value);
    wait_correlated(value + 2, "threshold 16", value);
    full_reports_from_now("threshold 16");
    check_next_selection(value, "first map set at threshold 16", matched);
    expect_report(held_seq, "first map set at threshold 16");
    check_next_selection(value + 1, "second map set at threshold 16", matched);
    expect_report(held_seq, "second map set at threshold 16");
    #20_000;
    full_reports_on = 0;

    read_register(REPORT_DROPS_REG, drops_after);
    if (drops_after != drops) fail($sformatf("REPORT_DROPS rose from %0d to %0d", drops, drops_after));
    full_summary("full_cross_records");
  endtask

  // BASIS_SELECT written in running traffic while a snapshot is correlated: once before the peak unit takes the
  // snapshot's selection and once while it searches the snapshot's maps
  task automatic scenario_full_cross_select_race();
    bit          ok, matched, taken;
    logic [15:0] seq;
    logic [7:0]  generation, captured_generation;
    logic [31:0] value;
    logic [31:0] selections [2];
    int          delay_us [2] = '{100, 3000};
    int          changes, takes_before;
    real         start;
    string       what;
    selections = '{32'hC6, case_basis[0]};
    if (!full_cases_ready(selections)) return;
    bring_up_threshold(32'd16);
    cross_bring_up(ok);
    if (!ok) return;
    open_reports(32'd16);
    full_reports_from_now("select race");
    check_next_selection(1, "first map set", matched);
    read_register(GENERATION_REG, value);
    captured_generation = value[7:0];

    for (int round = 0; round < two; round++) begin
      what = $sformatf("round %0d, BASIS_SELECT %h to %h %0d us after the take", round,
                       generation_basis[captured_generation], selections[round], delay_us[round]);

      // Wait for the next take, then write while its snapshot is correlated
      takes_before = takes;
      start = $realtime;
      while (takes == takes_before && $realtime - start < patience_ns) #1000;
      if (takes == takes_before) begin
        fail($sformatf("%s: the correlator took no snapshot", what));
        return;
      end
      seq = taken_seq;
      #(1000.0 * delay_us[round]);
      changes = basis_changes;
      write_selection(selections[round], generation);
      read_register(CORRELATED_REG, value);

      // The write must land in the correlation of that snapshot, before or after the peak unit takes it
      if (basis_changes != changes + 1)
        fail($sformatf("%s: the register changed %0d times", what, basis_changes - changes));
      else if (!landed_correlating || landed_correlator_seq != seq)
        fail($sformatf("%s: the write landed outside the correlation of snapshot %0d (correlator %0d on %0d)", what,
                       seq, landed_correlating, landed_correlator_seq));
      else if ((landed_searching && landed_peak_seq == seq) != (round == 1))
        fail($sformatf("%s: the peak unit %s snapshot %0d when the write landed (%0d on %0d)", what,
                       (round == 1) ? "was not yet searching" : "had already taken", seq, landed_searching,
                       landed_peak_seq));
      else if (round == 1)
        $display("[%t] %s: the write landed while the correlator worked on snapshot %0d and the peak unit searched it",
                 $realtime, what, seq);
      else
        $display("[%t] %s: the write landed while the correlator worked on snapshot %0d, before the peak unit took it",
                 $realtime, what, seq);

      // The snapshot keeps the selection it was captured with
      wait_correlated(value + 1, what, value);
      check_snapshot(seq, captured_generation, what);

      // Later snapshots carry the old selection until the new one applies, and then the new one
      for (int k = 0; k < 3 && held_generation != generation; k++) begin
        read_register(CORRELATED_REG, value);
        check_next_selection(value + 1, $sformatf("%s, map set %0d after", what, k + 1), matched);
        if (held_generation != generation && held_generation != captured_generation)
          fail($sformatf("%s: a later map set carries generation %0d, neither %0d nor %0d", what, held_generation,
                         captured_generation, generation));
      end
      if (held_generation != generation)
        fail($sformatf("%s: three map sets after the write still carry generation %0d", what, held_generation));
      else
        expect_report(held_seq, $sformatf("%s, first map set of generation %0d", what, generation));
      captured_generation = generation;
    end
    #20_000;
    full_reports_on = 0;
    full_summary("full_cross_select_race");
  endtask

  // Note whether the TX soft reset bit rises while a capture writes its TX window
  logic tx_reset_before = 1'b0;
  bit   tx_reset_seen = 0;
  bit   tx_reset_in_window;

  always @(posedge dut.clk_host) begin
    if (dut.settings.tx_soft_reset === 1'b1 && tx_reset_before !== 1'b1) begin
      tx_reset_seen      = 1;
      tx_reset_in_window = dut.u_capture.u_tx.in_window === 1'b1;
    end
    tx_reset_before = dut.settings.tx_soft_reset;
  end

  // TX domain resets in running traffic with cross terms selected: a soft reset inside a capture's TX window, a
  // soft reset during which BASIS_SELECT changes, and a TX clock loss during which it changes back
  task automatic scenario_full_cross_tx_reset();
    bit          ok, matched;
    logic [31:0] value, losses, losses_after, discards, discards_after;
    real         start;
    logic [7:0]  generation;
    logic [31:0] selections [2];
    string       what;
    selections = '{case_basis[0], 32'hC6};
    if (!full_cases_ready(selections)) return;
    bring_up_threshold(32'd16);
    cross_bring_up(ok);
    if (!ok) return;
    open_reports(32'd16);
    full_reports_from_now("TX resets");
    check_next_selection(1, "before the resets", matched);

    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: begin
          what = "TX soft reset inside a capture's TX window";
          read_register(DISCARDS_REG, discards);
          start = $realtime;
          while (dut.u_capture.u_tx.in_window !== 1'b1 && $realtime - start < patience_ns) #100;
          tx_reset_seen = 0;
          write_register(CONTROL_REG, control | TX_RESET);
          if (!tx_reset_seen || !tx_reset_in_window)
            fail($sformatf("%s: the reset did not land while a capture wrote its TX window", what));
          #5000;
          read_register(STATUS_REG, value);
          if (value[1]) fail($sformatf("%s: STATUS %h still shows the TX link aligned", what, value));
          random_wait(0, 10);
          release_and_access(control & ~TX_RESET, SNAPSHOTS_REG, 0, what);
        end
        1: begin
          what = $sformatf("BASIS_SELECT %h written during a TX soft reset", selections[1]);
          write_register(CONTROL_REG, control | TX_RESET);
          #3000;
          write_selection(selections[1], generation);
          random_wait(0, 10);
          release_and_access(control & ~TX_RESET, GENERATION_REG, 0, what);
        end
        default: begin
          what = $sformatf("BASIS_SELECT %h written during a TX clock loss", selections[0]);
          read_register(TX_LOSSES_REG, losses);
          tx_drv.stop_clock(40_000.0);
          #25_000;
          read_register(STATUS_REG, value);
          if (value[0]) fail($sformatf("%s: STATUS %h still shows the TX clock present after 25 us", what, value));
          write_selection(selections[0], generation);
          #20_000;
        end
      endcase
      $display("[%t] %s done", $realtime, what);
      wait_links(what, ok);
      if (!ok) return;
      if (kind == 0) begin
        read_register(DISCARDS_REG, discards_after);
        if (discards_after == discards) fail($sformatf("%s: DISCARDS stayed at %0d", what, discards));
        else $display("[%t] %s: DISCARDS rose from %0d to %0d", $realtime, what, discards, discards_after);
      end
      if (kind == 2) begin
        read_register(TX_LOSSES_REG, losses_after);
        if (losses_after != losses + 1)
          fail($sformatf("%s: TX_CLOCK_LOSSES went from %0d to %0d", what, losses, losses_after));
      end

      // The first set after the event by its own generation, the third with the selection the register holds
      read_register(CORRELATED_REG, value);
      check_next_selection(value + 1, {what, ", first map set after"}, matched);
      check_next_selection(value + 3, {what, ", third map set after"}, matched);
      if (matched && generation_basis[held_generation] != shadow_basis)
        fail($sformatf("%s: the third set after the event carries BASIS_SELECT %h, the register holds %h", what,
                       generation_basis[held_generation], shadow_basis));
      expect_report(held_seq, {what, ", third map set after"});
    end
    #20_000;
    full_reports_on = 0;
    full_summary("full_cross_tx_reset");
  endtask
