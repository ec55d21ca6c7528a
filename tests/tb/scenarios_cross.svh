// Cross-term basis at the top level

  // Where each BASIS_SELECT change lands: what the correlator and the peak unit work on when the register changes
  logic [7:0]  probe_basis;
  bit          probe_started = 0;
  int          basis_changes = 0;
  bit          landed_correlating;
  logic [15:0] landed_correlator_seq;
  bit          landed_searching;
  logic [15:0] landed_peak_seq;

  always @(posedge dut.clk_host) begin
    if (probe_started && dut.settings.basis_select !== probe_basis) begin
      basis_changes++;
      landed_correlating    = dut.u_correlator.running;
      landed_correlator_seq = dut.u_correlator.meta_work.seq;
      landed_searching      = dut.u_peak.work_active;
      landed_peak_seq       = dut.u_peak.work.seq;
    end
    probe_basis   = dut.settings.basis_select;
    probe_started = 1;
  end

  // Count the snapshots that the correlator takes, and note the last one
  int          takes = 0;
  logic [15:0] taken_seq;

  always @(posedge dut.clk_corr) begin
    if (dut.u_correlator.take === 1'b1) begin
      @(posedge dut.clk_corr);
      #1;
      taken_seq = dut.u_correlator.meta_work.seq;
      takes++;
    end
  end

  // Load the other selections of the main case's link data, before any expected record is spoiled
  bit cross_loaded = 0;

  task automatic load_cross_cases(output bit ok);
    string list, line;
    int    fd;
    bit    loaded;
    ok = 0;
    void'($value$plusargs("cross_list=%s", list));
    fd = $fopen(list, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", list));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line = strip(line);
      if (line.len() == 0) continue;
      load_case(line, loaded);
      if (!loaded) begin
        $fclose(fd);
        return;
      end
      if (case_start[cases-1] != case_start[0] || case_lag[cases-1] != case_lag[0] || case_nco[cases-1] != case_nco[0] ||
          case_norm[cases-1] != case_norm[0] || case_shift[cases-1] != case_shift[0] ||
          case_delay[cases-1] != case_delay[0] || case_detections[cases-1] < 0) begin
        fail($sformatf("%s differs from %s in more than BASIS_SELECT and PEAK_THRESHOLD, or has no detections", line,
                       case_name[0]));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    cross_loaded = 1;
    ok = 1;
  endtask

  // Case of a selection at a threshold, or -1
  function automatic int selection_case(logic [31:0] basis, logic [31:0] threshold);
    for (int c = 0; c < cases; c++)
      if (case_basis[c] == basis && case_threshold[c] == threshold && case_detections[c] >= 0) return c;
    return -1;
  endfunction

  // MAP_SELECTION of a generation: BASIS_SELECT at [19:12], the shift of branch b at [3b+2:3b]
  function automatic logic [31:0] selection_word(logic [7:0] generation);
    logic [31:0] word;
    word = {12'h0, generation_basis[generation][7:0], 12'h0};
    for (int b = 0; b < 4; b++) word[3*b +: 3] = generation_norm[generation][4*b +: 3];
    return word;
  endfunction

  // Count the records of a report by basis, and check the partner and both shifts against the selection
  int records_by_basis [3] = '{0, 0, 0};
  int partners_seen [4][4];

  function automatic void count_records(int slot, logic [7:0] generation, string what);
    logic [189:0] record;
    logic [7:0]   map, basis_select;
    int           branch, partner;
    basis_select = generation_basis[generation][7:0];
    for (int r = 0; r < host.report_count[slot]; r++) begin
      record = host.report_record[slot][r];
      map    = record[179:172];
      branch = map / 8;
      if (record[189:188] > 2) begin
        fail($sformatf("%s: record %0d has basis %0d", what, r, record[189:188]));
        continue;
      end
      records_by_basis[record[189:188]]++;
      if (map % 8 >= 4 && basis_select[branch]) begin
        partner = basis_select[4 + branch] ? (branch + 3) % 4 : (branch + 1) % 4;
        partners_seen[branch][partner]++;
      end
    end
  endfunction

  // A report against the detections of the selection of one generation, normally the one the report names
  function automatic bit report_of_generation(int slot, logic [7:0] generation, bit whole, string what);
    int c;
    if (!generation_known[generation]) begin
      fail($sformatf("%s: report of snapshot %0d is checked against generation %0d, which the card never reported",
                     what, host.report_seq[slot], generation));
      return 0;
    end
    c = selection_case(generation_basis[generation], report_threshold);
    if (c < 0) begin
      fail($sformatf("%s: no case for BASIS_SELECT %h at threshold %0d", what, generation_basis[generation],
                     report_threshold));
      return 0;
    end
    if (!report_fits(slot, c, whole && !host.report_flags[slot][0]) ||
        (whole && host.report_flags[slot] != ((case_detections[c] == 0) ? 8'h02 : 8'h00))) begin
      fail($sformatf("%s: report of snapshot %0d (generation %0d, BASIS_SELECT %h) differs from the detections of %s",
                     what, host.report_seq[slot], generation, generation_basis[generation], case_name[c]));
      show_report(slot, c);
      return 0;
    end
    if (whole) count_records(slot, generation, what);
    return 1;
  endfunction

  // Check every datagram as it arrives against its own generation's selection
  bit    cross_reports_on = 0;
  string cross_phase = "";
  int    cross_reports_checked = 0;

  initial forever begin
    wait (cross_reports_on);
    while (cross_reports_checked < host.reports_received) begin
      int slot;
      slot = cross_reports_checked % host.REPORTS;
      if (host.reports_received - cross_reports_checked > host.REPORTS)
        fail($sformatf("%s: %0d reports arrived unchecked", cross_phase, host.reports_received - cross_reports_checked));
      cross_reports_checked++;
      void'(report_of_generation(slot, host.report_generation[slot], 0, cross_phase));
    end
    #5_000;
  end

  // Send reports to the host model at a threshold
  task automatic open_reports(input logic [31:0] threshold);
    logic [31:0] destination [3];
    logic [31:0] destination_address [3];
    destination         = '{{16'h0, host.report_mac[47:32]}, host.report_mac[31:0], host.report_ip};
    destination_address = '{REPORT_MAC_HIGH_REG, REPORT_MAC_LOW_REG, REPORT_IP_REG};
    for (int k = 0; k < 3; k++) agent_write(destination_address[k], destination[k]);
    agent_write(THRESHOLD_REG, threshold);
    report_threshold = threshold;
    report_delay     = case_delay[0];
    host.report_open = 1;
    agent_write(REPORT_PORT_REG, {16'h0, host.report_port});
  endtask

  // Hold the last completed map set, compare it and MAP_SELECTION with the model
  task automatic check_held_selection(input string what, output bit matched);
    logic [31:0] selection;
    agent_write(CONTROL_REG, control | HOLD);
    check_held_set(what, matched);
    read_register(MAP_SELECTION_REG, selection);
    agent_write(CONTROL_REG, control & ~HOLD);
    if (!generation_known[held_generation]) return;
    if (selection !== selection_word(held_generation)) begin
      fail($sformatf("%s: MAP_SELECTION reads %h, generation %0d gives %h", what, selection, held_generation,
                     selection_word(held_generation)));
      matched = 0;
    end
  endtask

  // The next map set that completes after CORRELATED reaches a count, with MAP_SELECTION
  task automatic next_selection_body(input logic [31:0] target, input string what, output bit matched);
    logic [31:0] count;
    matched = 0;
    wait_correlated(target, what, count);
    if (count < target) return;
    check_held_selection(what, matched);
  endtask

  // The held set of the snapshot just correlated and its whole report, both against one selection
  task automatic snapshot_body(input logic [15:0] seq, input logic [7:0] generation, input string what);
    int  slot, c, errors;
    bit  matched;
    real start;
    start = $realtime;
    while (report_slot(seq) < 0 && $realtime - start < 3_000_000.0) #10_000;
    slot = report_slot(seq);
    if (slot < 0) begin
      fail($sformatf("%s: no report of snapshot %0d within 3 ms", what, seq));
      return;
    end
    check_held_selection(what, matched);
    if (held_seq != seq || held_generation != generation)
      fail($sformatf("%s: the held map set is snapshot %0d of generation %0d, expected %0d of generation %0d", what,
                     held_seq, held_generation, seq, generation));
    if (host.report_generation[slot] != generation)
      fail($sformatf("%s: report of snapshot %0d carries generation %0d, expected %0d", what, seq,
                     host.report_generation[slot], generation));

    // Compare the words read with the model of the expected selection, whatever the card reports
    c = selection_case(generation_basis[generation], report_threshold);
    errors = 0;
    if (c >= 0) for (int w = 0; w < SET_WORDS; w++) if (got[w] !== expected[c][w]) errors++;
    if (c >= 0 && errors != 0)
      fail($sformatf("%s: map set %0d differs from %s, the model of BASIS_SELECT %h, in %0d of %0d words", what, seq,
                     case_name[c], generation_basis[generation], errors, SET_WORDS));
    if (report_of_generation(slot, generation, 1, what))
      $display("[%t] %s: report of snapshot %0d, generation %0d, %0d records, matches BASIS_SELECT %h", $realtime,
               what, seq, host.report_generation[slot], host.report_count[slot], generation_basis[generation]);

    // Let the datagram checker finish before the threshold can change
    while (cross_reports_on && cross_reports_checked < host.reports_received) #1000;
  endtask

  // Arm exactly one snapshot and wait until the correlator takes it. The write that clears run leaves right behind
  // the one that sets it, so that only one arm is made.
  task automatic arm_body(input string what, output bit taken, output logic [15:0] seq);
    logic [15:0] request [2];
    bit          found;
    int          takes_before;
    real         start;
    taken = 0;
    seq   = 0;
    for (int attempt = 0; attempt < 3 && !taken; attempt++) begin
      takes_before = takes;
      for (int k = 0; k < two; k++) begin
        host.claim();
        host.write_data[0] = (k == 0) ? control | RUN : control & ~RUN;
        host.send_claimed(8'd2, 1, CONTROL_REG, request[k]);
      end
      control = control & ~RUN;
      for (int k = 0; k < two; k++) begin
        host.wait_response(request[k], host.timeout_ns, found);
        if (!found || host.last_status != 0) fail($sformatf("%s: write %0d of CONTROL failed", what, k));
      end
      start = $realtime;
      while (takes == takes_before && $realtime - start < 200_000.0) #100;
      taken = takes != takes_before;
      if (!taken) $display("[%t] NOTE %s: no snapshot after a pulse of run, trying again", $realtime, what);
    end
    if (!taken) begin
      fail($sformatf("%s: no snapshot after three pulses of run", what));
      return;
    end
    seq = taken_seq;
  endtask

  // Write BASIS_SELECT now and note the generation that the write makes
  task automatic write_selection(input logic [31:0] value, output logic [7:0] generation);
    logic [31:0] after;
    agent_write(BASIS_REG, value);
    read_register(GENERATION_REG, after);
    generation = after[7:0];
  endtask

  // Run the longer steps of the cross-term scenarios in one process. Verilator inlines a task at every call site,
  // and each of these holds a whole map set read.
  typedef enum {CROSS_BRING_UP, CROSS_NEXT_SET, CROSS_SNAPSHOT, CROSS_ARM} cross_job_t;

  cross_job_t  cross_job;
  bit          cross_go   = 0;
  bit          cross_done = 0;
  logic [31:0] cross_target;
  logic [15:0] cross_seq;
  logic [7:0]  cross_generation;
  string       cross_what;
  bit          cross_ok;

  initial forever begin
    wait (cross_go);
    cross_go = 0;
    case (cross_job)
      CROSS_BRING_UP: bring_up(cross_ok);
      CROSS_NEXT_SET: next_selection_body(cross_target, cross_what, cross_ok);
      CROSS_SNAPSHOT: snapshot_body(cross_seq, cross_generation, cross_what);
      default:        arm_body(cross_what, cross_ok, cross_seq);
    endcase
    cross_done = 1;
  end

  task automatic cross_service(input cross_job_t job);
    cross_job = job;
    cross_go  = 1;
    wait (cross_done);
    cross_done = 0;
  endtask

  task automatic cross_bring_up(output bit ok);
    cross_service(CROSS_BRING_UP);
    ok = cross_ok;
  endtask

  task automatic check_next_selection(input logic [31:0] target, input string what, output bit matched);
    cross_target = target;
    cross_what   = what;
    cross_service(CROSS_NEXT_SET);
    matched = cross_ok;
  endtask

  task automatic check_snapshot(input logic [15:0] seq, input logic [7:0] generation, input string what);
    cross_seq        = seq;
    cross_generation = generation;
    cross_what       = what;
    cross_service(CROSS_SNAPSHOT);
  endtask

  task automatic arm_one(input string what, output bit taken, output logic [15:0] seq);
    cross_what = what;
    cross_service(CROSS_ARM);
    taken = cross_ok;
    seq   = cross_seq;
  endtask

  function automatic void selection_summary(string what);
    string partners;
    partners = "";
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 4; n++)
        if (partners_seen[b][n] != 0) partners = {partners, $sformatf(" %0d-%0d:%0d", b, n, partners_seen[b][n])};
    $display("[%t] %s: %0d datagrams checked against their own generation", $realtime, what, cross_reports_checked);
    $display("[%t] %s: records of whole reports, %0d IM3, %0d IM5, %0d cross term; cross records by branch-partner%s",
             $realtime, what, records_by_basis[0], records_by_basis[1], records_by_basis[2], partners);
  endfunction

  // Mixed selections, maps and whole reports at both thresholds
  task automatic scenario_cross_mixed();
    bit          ok, matched;
    bit          taken;
    logic [15:0] seq;
    logic [7:0]  generation;
    logic [31:0] value;
    logic [31:0] selections [2];
    logic [31:0] thresholds [2];
    if (!cross_loaded) begin
      fail($sformatf("%s needs the cross-term cases of +cross_list", scenario));
      return;
    end
    selections = '{case_basis[0], 32'hC6};
    thresholds = '{case_threshold[0], 32'd16};
    for (int k = 0; k < two; k++)
      for (int t = 0; t < two; t++)
        if (selection_case(selections[k], thresholds[t]) < 0) begin
          fail($sformatf("cross_mixed needs BASIS_SELECT %h at threshold %0d", selections[k], thresholds[t]));
          return;
        end
    cross_bring_up(ok);
    if (!ok) return;
    for (int b = 0; b < 4; b++) for (int n = 0; n < 4; n++) partners_seen[b][n] = 0;
    open_reports(thresholds[0]);
    cross_phase      = "cross stream";
    cross_reports_on = 1;

    // Two map sets of the running stream
    check_next_selection(1, "first map set", matched);
    read_register(CORRELATED_REG, value);
    check_next_selection(value + 1, "second map set", matched);
    stop_arming("cross stream", value);
    #20_000;

    // Each selection at each threshold, one snapshot at a time
    for (int k = 0; k < two; k++) begin
      write_selection(selections[k], generation);
      for (int t = 0; t < two; t++) begin
        string what;
        what = $sformatf("BASIS_SELECT %h, threshold %0d", selections[k], thresholds[t]);
        agent_write(THRESHOLD_REG, thresholds[t]);
        report_threshold = thresholds[t];
        arm_one(what, taken, seq);
        if (!taken) return;
        check_snapshot(seq, generation, what);
      end
      agent_write(THRESHOLD_REG, thresholds[0]);
      report_threshold = thresholds[0];
    end
    #20_000;
    cross_reports_on = 0;
    selection_summary("cross_mixed");
    if (records_by_basis[2] == 0 || records_by_basis[1] == 0 || records_by_basis[0] == 0)
      fail("cross_mixed: some basis had no record to check");
  endtask

  // BASIS_SELECT written while a snapshot is correlated and while its maps are searched. Every snapshot must
  // carry the selection it was captured with. +race_expect_live checks each one against the selection just
  // written instead, so that the check must fail.
  localparam int SELECT_ROUNDS = 6;

  task automatic scenario_cross_select_race();
    bit          ok, taken, live;
    logic [15:0] seq;
    logic [7:0]  generation, captured_generation;
    logic [31:0] value;
    logic [31:0] order [SELECT_ROUNDS + 1] = '{32'h39, 32'h00, 32'h39, 32'hC6, 32'hF0, 32'hC6, 32'h39};
    int          delay_us [SELECT_ROUNDS] = '{0, 6, 150, 0, 400, 10};
    bit          in_correlation [SELECT_ROUNDS] = '{1, 1, 0, 1, 0, 1};
    int          correlating = 0, searching = 0;
    string       what, unit;
    if (!cross_loaded) begin
      fail($sformatf("%s needs the cross-term cases of +cross_list", scenario));
      return;
    end
    for (int k = 0; k <= SELECT_ROUNDS; k++)
      if (selection_case(order[k], 32'd16) < 0) begin
        fail($sformatf("cross_select_race needs BASIS_SELECT %h at threshold 16", order[k]));
        return;
      end
    if (case_basis[0] != order[0]) begin
      fail($sformatf("cross_select_race starts from BASIS_SELECT %h, the main case has %h", order[0], case_basis[0]));
      return;
    end
    live = $test$plusargs("race_expect_live");
    if (live) $display("[%t] NOTE each snapshot is checked against the selection written during it", $realtime);
    cross_bring_up(ok);
    if (!ok) return;
    for (int b = 0; b < 4; b++) for (int n = 0; n < 4; n++) partners_seen[b][n] = 0;
    open_reports(32'd16);
    cross_phase      = "select race";
    cross_reports_on = 1;
    stop_arming("select race", value);
    #20_000;
    read_register(GENERATION_REG, value);
    captured_generation = value[7:0];

    for (int round = 0; round < SELECT_ROUNDS; round++) begin
      int changes;
      what = $sformatf("round %0d, BASIS_SELECT %h to %h %0d us after the take", round, order[round], order[round + 1],
                       delay_us[round]);
      changes = basis_changes;
      arm_one(what, taken, seq);
      if (!taken) return;
      #(1000.0 * delay_us[round]);
      write_selection(order[round + 1], generation);

      // The write must land where the round aims it, on this snapshot
      if (basis_changes != changes + 1) fail($sformatf("%s: the register changed %0d times", what, basis_changes - changes));
      else if (in_correlation[round] && !(landed_correlating && landed_correlator_seq == seq))
        fail($sformatf("%s: the write landed outside the correlation of snapshot %0d (correlator %0d on %0d)", what,
                       seq, landed_correlating, landed_correlator_seq));
      else if (!in_correlation[round] && (landed_correlating || !landed_searching || landed_peak_seq != seq))
        fail($sformatf("%s: the write landed outside the peak search of snapshot %0d (correlator %0d, peak unit %0d on %0d)",
                       what, seq, landed_correlating, landed_searching, landed_peak_seq));
      else begin
        if (in_correlation[round]) correlating++;
        else                       searching++;
        unit = in_correlation[round] ? "correlator" : "peak unit";
        $display("[%t] %s: the write landed while the %s worked on snapshot %0d", $realtime, what, unit, seq);
      end

      // The snapshot keeps the selection it was captured with
      check_snapshot(seq, live ? generation : captured_generation, what);
      captured_generation = generation;
    end

    // One more snapshot under the last selection
    what = $sformatf("after the race, BASIS_SELECT %h", order[SELECT_ROUNDS]);
    arm_one(what, taken, seq);
    if (taken) check_snapshot(seq, captured_generation, what);
    cross_reports_on = 0;
    selection_summary("cross_select_race");
    $display("[%t] cross_select_race: %0d writes during a correlation, %0d during a peak search", $realtime, correlating,
             searching);
    if (correlating < 3 || searching < 2) fail("cross_select_race: the writes missed their snapshots");
  endtask

  // TX domain resets with cross terms selected: soft resets at a random time and in the TX window, a soft reset
  // during which BASIS_SELECT changes, and a TX clock loss during which it changes back
  task automatic scenario_cross_tx_reset();
    bit          ok, matched;
    logic [31:0] value, losses, losses_after;
    logic [7:0]  generation;
    logic [31:0] other;
    longint      slot;
    string       what;
    if (!cross_loaded) begin
      fail($sformatf("%s needs the cross-term cases of +cross_list", scenario));
      return;
    end
    other = 32'hC6;
    if (selection_case(other, case_threshold[0]) < 0 || selection_case(case_basis[0], 32'd16) < 0) begin
      fail("cross_tx_reset needs BASIS_SELECT C6 at the main threshold and the main case at threshold 16");
      return;
    end
    cross_bring_up(ok);
    if (!ok) return;
    for (int b = 0; b < 4; b++) for (int n = 0; n < 4; n++) partners_seen[b][n] = 0;
    open_reports(case_threshold[0]);
    cross_phase      = "TX resets";
    cross_reports_on = 1;
    check_next_selection(1, "before the resets", matched);

    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        0, 1: begin
          if (kind == 0) begin
            what = "TX soft reset at a random time";
            random_wait(1, 30);
          end else begin
            what = "TX soft reset in the TX window";
            slot = tx_drv.current_slot() + 1;
            wait_slot_position(0, slot, (tx_window_start() + tx_window_end()) / 2);
          end
          write_register(CONTROL_REG, control | TX_RESET);
          #5000;
          read_register(STATUS_REG, value);
          if (value[1]) fail($sformatf("%s: STATUS %h still shows the TX link aligned", what, value));
          random_wait(0, 10);
          release_and_access(control & ~TX_RESET, SNAPSHOTS_REG, 0, what);
        end
        2: begin
          what = $sformatf("BASIS_SELECT %h written during a TX soft reset", other);
          write_register(CONTROL_REG, control | TX_RESET);
          #3000;
          write_selection(other, generation);
          random_wait(0, 10);
          release_and_access(control & ~TX_RESET, GENERATION_REG, 0, what);
        end
        default: begin
          what = $sformatf("BASIS_SELECT %h written during a TX clock loss", case_basis[0]);
          read_register(TX_LOSSES_REG, losses);
          tx_drv.stop_clock(40_000.0);
          #25_000;
          read_register(STATUS_REG, value);
          if (value[0]) fail($sformatf("%s: STATUS %h still shows the TX clock present after 25 us", what, value));
          write_selection(case_basis[0], generation);
          #20_000;
        end
      endcase
      $display("[%t] %s done", $realtime, what);
      wait_links(what, ok);
      if (!ok) return;
      if (kind == 3) begin
        read_register(TX_LOSSES_REG, losses_after);
        if (losses_after != losses + 1) fail($sformatf("%s: TX_CLOCK_LOSSES went from %0d to %0d", what, losses,
                                                       losses_after));
      end

      // The next sets carry the selection that the register holds
      read_register(CORRELATED_REG, value);
      check_next_selection(value + 3, what, matched);
      if (matched && generation_basis[held_generation] != shadow_basis)
        fail($sformatf("%s: the set after the reset carries BASIS_SELECT %h, the register holds %h", what,
                       generation_basis[held_generation], shadow_basis));
    end

    // A whole report at the low threshold after the resets
    stop_arming("after the resets", value);
    #20_000;
    while (cross_reports_checked < host.reports_received) #1000;
    cross_reports_on = 0;
    agent_write(THRESHOLD_REG, 32'd16);
    report_threshold = 32'd16;
    begin
      bit          taken;
      logic [15:0] seq;
      read_register(GENERATION_REG, value);
      arm_one("after the resets, threshold 16", taken, seq);
      if (taken) check_snapshot(seq, value[7:0], "after the resets, threshold 16");
    end
    selection_summary("cross_tx_reset");
    if (records_by_basis[2] == 0) fail("cross_tx_reset: no cross-term record was checked");
  endtask
