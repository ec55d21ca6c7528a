// Scenarios of the top-level testbench, included in pim_tb

  // Load the main case, the optional second slot image and the race cases
  task automatic load_cases(output bit ok);
    string main_case, alternate, race_list, line;
    int    fd;
    bit    loaded;
    ok = 0;
    if (!$value$plusargs("case=%s", main_case)) main_case = "tests/cases/short_basic";
    load_case(main_case, loaded);
    if (!loaded) return;
    tx_drv.load({main_case, "/tx_link.hex"}, 0, loaded);
    if (!loaded) return;
    rx_drv.load({main_case, "/rx_link.hex"}, 0, loaded);
    if (!loaded) return;

    // Second slot image with the same settings, sent in a pattern shared by both links
    if ($value$plusargs("alternate=%s", alternate)) begin
      load_case(alternate, loaded);
      if (!loaded) return;
      if (case_start[1] != case_start[0] || case_lag[1] != case_lag[0] || case_nco[1] != case_nco[0] ||
          case_norm[1] != case_norm[0] || case_shift[1] != case_shift[0]) begin
        fail($sformatf("%s does not have the settings of %s", alternate, main_case));
        return;
      end
      if (case_start[0] < FILTER_SPAN || case_start[0] + N_BASIS + FILTER_SPAN > SLOT_BASIS ||
          case_start[0] + N_LAG + case_lag[0] + N_RX > SLOT_RX) begin
        fail("the windows of the main case leave the slot, so two slot images cannot alternate");
        return;
      end
      tx_drv.load({alternate, "/tx_link.hex"}, 1, loaded);
      if (!loaded) return;
      rx_drv.load({alternate, "/rx_link.hex"}, 1, loaded);
      if (!loaded) return;
      alternating = 1;
    end

    // Cases on the same link data with other settings
    if ($value$plusargs("race_list=%s", race_list)) begin
      load_case_list(race_list, main_case, loaded);
      if (!loaded) return;
    end
    if ($value$plusargs("report_list=%s", race_list)) begin
      load_case_list(race_list, main_case, loaded);
      if (!loaded) return;
    end
`ifndef PIM_TB_NETLIST
    if ($test$plusargs("cross_list=")) begin
      load_cross_cases(loaded);
      if (!loaded) return;
    end
`endif
    ok = 1;
  endtask

  task automatic load_case_list(input string list, input string main_case, output bit ok);
    string line;
    int    fd;
    bit    loaded;
    ok = 0;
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
      if (case_shift[cases-1] != case_shift[0] || case_basis[cases-1] != case_basis[0]) begin
        fail($sformatf("%s differs from %s in MAP_SHIFT or BASIS_SELECT", line, main_case));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    ok = 1;
  endtask

  task automatic run_scenario();
    case (scenario)
      "basic":        scenario_basic();
      "power_up":     scenario_basic();
      "retrain":      scenario_retrain();
      "reset_alone":  scenario_reset_alone();
      "pulse_errors": scenario_pulse_errors();
      "config_race":  scenario_config_race();
      "clock_loss":   scenario_clock_loss();
      "rxc_stop":     scenario_rxc_stop();
      "report":       scenario_report();
      "protocol":     scenario_protocol();
      "calibrated":   scenario_calibrated();
      "mdio":         scenario_mdio();
      "offset_limit": scenario_offset_limit();
      "back_to_back_meta": scenario_back_to_back_meta();
      "pulse_offset_lead", "pulse_offset_lag", "pulse_offset_late": scenario_pulse_offset();
      "tx_tail_error": scenario_tx_tail_error();
      "tx_flag_word":  scenario_tx_flag_word();
      "tx_flag_sweep": scenario_tx_flag_sweep();
      "map_swap":     scenario_map_swap();
      "rx_overflow":  scenario_rx_overflow();
`ifndef PIM_TB_NETLIST
      "resume":       scenario_resume();
      "cross_mixed":  scenario_cross_mixed();
      "cross_select_race": scenario_cross_select_race();
      "cross_tx_reset": scenario_cross_tx_reset();
      "full_cross_records":     scenario_full_cross_records();
      "full_cross_select_race": scenario_full_cross_select_race();
      "full_cross_tx_reset":    scenario_full_cross_tx_reset();
      "corr_reset_report":      scenario_corr_reset_report();
      "excursion_lock_loss":    scenario_excursion_lock_loss();
`endif
      default:        fail($sformatf("unknown scenario %s", scenario));
    endcase
  endtask

  // Random wait in microseconds
  task automatic random_wait(input int low_us, input int high_us);
    state = next_random(state);
    #(1000.0 * real'(in_range(state, low_us, high_us)));
  endtask

  // Wait until a link reaches a word position of its slot
  task automatic wait_slot_position(input bit rx, input longint slot, input int word);
    longint target;
    target = rx ? slot * SLOT_RX + word : slot * SLOT_TX + word;
    while ((rx ? rx_drv.abs_word : tx_drv.abs_word) < target) #100;
  endtask

  // Normal operation
  task automatic scenario_basic();
    bit          ok, matched;
    logic [31:0] snapshots, discards, value, first_count;
    real         first_at, rate, minimum_rate;
    bit          first_waited;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "first map set", matched);
    if ($test$plusargs("one_set")) return;
    first_at     = correlated_at;
    first_count  = correlated_count;
    first_waited = correlated_waited;
    read_register(CORRELATED_REG, value);
    check_next_set(value + 1, "second map set", matched);

    // Snapshot rate at the full size, from two completions that were each seen within 2 us
    if (N_LAG > 100) begin
      minimum_rate = 120.0;
      void'($value$plusargs("minimum_rate=%f", minimum_rate));
      rate = 1.0e9 * real'(correlated_count - first_count) / (correlated_at - first_at);
      $display("[%t] RATE map sets %0d to %0d completed %.1f us apart: %.1f snapshots a second, at least %.0f needed",
               $realtime, first_count, correlated_count, (correlated_at - first_at) / 1000.0, rate, minimum_rate);
      if (!first_waited || !correlated_waited)
        fail("a map set was complete before its wait began, so no rate was measured");
      else if (rate < minimum_rate) fail($sformatf("%.1f snapshots a second, below %.0f", rate, minimum_rate));
    end
    read_register(SNAPSHOTS_REG, snapshots);
    read_register(DISCARDS_REG, discards);
    $display("[%t] SNAPSHOTS %0d, DISCARDS %0d", $realtime, snapshots, discards);
    if (snapshots < 2) fail($sformatf("SNAPSHOTS reads %0d after two map sets", snapshots));
    read_register(TX_ERRORS_REG, value);
    if (value != 0) fail($sformatf("TX_WORD_ERRORS reads %0d on clean traffic", value));
    read_register(RX_ERRORS_REG, value);
    if (value != 0) fail($sformatf("RX_WORD_ERRORS reads %0d on clean traffic", value));
  endtask

  // Link retrains by clock stops and soft resets at random times
  task automatic scenario_retrain();
    bit          ok, matched;
    int          count;
    int          kind;
    int          stop_us;
    logic [31:0] tx_losses, rx_losses, tx_after, rx_after;
    string       what;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "before retrains", matched);
    count = long_run ? 16 : 5;
    for (int i = 0; i < count; i++) begin
      read_register(TX_LOSSES_REG, tx_losses);
      read_register(RX_LOSSES_REG, rx_losses);
      random_wait(0, 20);
      state   = next_random(state);
      kind    = in_range(state, 0, 4);
      state   = next_random(state);
      stop_us = in_range(state, 1, 40);
      case (kind)
        0: begin
          what = $sformatf("retrain %0d: TX clock stop of %0d us", i, stop_us);
          tx_drv.stop_clock(1000.0 * stop_us);
        end
        1: begin
          what = $sformatf("retrain %0d: RX clock stop of %0d us", i, stop_us);
          rx_drv.stop_clock(1000.0 * stop_us);
        end
        2: begin
          what = $sformatf("retrain %0d: both clocks stop, %0d us", i, stop_us);
          tx_drv.stop_clock(1000.0 * stop_us);
          random_wait(0, 5);
          rx_drv.stop_clock(1000.0 * stop_us);
        end
        3: begin
          what = $sformatf("retrain %0d: TX soft reset", i);
          write_register(CONTROL_REG, control | TX_RESET);
          random_wait(0, 5);
          write_register(CONTROL_REG, control & ~TX_RESET);
        end
        default: begin
          what = $sformatf("retrain %0d: RX soft reset", i);
          write_register(CONTROL_REG, control | RX_RESET);
          random_wait(0, 5);
          write_register(CONTROL_REG, control & ~RX_RESET);
        end
      endcase
      $display("[%t] %s", $realtime, what);
      if (kind <= 2) #(1000.0 * stop_us + 1000.0);
      wait_links(what, ok);
      if (!ok) return;

      // A stop of 20 us or more is a clock loss
      read_register(TX_LOSSES_REG, tx_after);
      read_register(RX_LOSSES_REG, rx_after);
      if (stop_us >= 20 && (kind == 0 || kind == 2) && tx_after != tx_losses + 1)
        fail($sformatf("%s: TX_CLOCK_LOSSES went from %0d to %0d", what, tx_losses, tx_after));
      if (stop_us >= 20 && (kind == 1 || kind == 2) && rx_after != rx_losses + 1)
        fail($sformatf("%s: RX_CLOCK_LOSSES went from %0d to %0d", what, rx_losses, rx_after));
      if (kind >= 3 && (tx_after != tx_losses || rx_after != rx_losses))
        fail($sformatf("%s: a soft reset counted as a clock loss", what));
      check_set_after_event(what, matched);
    end
  endtask

  // Send a release write and a read back to back, so the read meets the domain just out of reset
  task automatic release_and_access(input logic [31:0] release_value, input logic [31:0] address,
                                    input bit allow_reset_status, input string what);
    logic [15:0] write_seq, read_seq;
    bit          found;
    host.claim();
    host.write_data[0] = release_value;
    host.send_claimed(8'd2, 1, CONTROL_REG, write_seq);
    host.send_request(8'd1, 1, address, read_seq);
    control = release_value;
    host.wait_response(write_seq, host.timeout_ns, found);
    if (!found) fail($sformatf("%s: release write got no response", what));
    else if (host.last_status != 0) fail($sformatf("%s: release write returned status %0d", what, host.last_status));
    host.wait_response(read_seq, host.timeout_ns, found);
    if (!found) fail($sformatf("%s: access right after the release got no response", what));
    else if (!(host.last_status == 0 || (allow_reset_status && host.last_status == 3)))
      fail($sformatf("%s: access right after the release returned status %0d", what, host.last_status));
    else if (host.last_status == 0 && $isunknown(host.last_data[0]))
      fail($sformatf("%s: access right after the release returned %h", what, host.last_data[0]));
    else
      $display("[%t] %s: access right after the release answered status %0d, data %h", $realtime, what,
               host.last_status, host.last_data[0]);
  endtask

  // Each domain reset alone in mid-traffic
  task automatic scenario_reset_alone();
    bit          ok, matched, found;
    logic [7:0]  status;
    logic [31:0] value;
    string       what;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "before resets", matched);
    for (int round = 0; round < (long_run ? 3 : 1); round++) begin
      for (int kind = 0; kind < kinds; kind++) begin
        random_wait(1, 30);
        case (kind)
          0: begin
            what = "clk_corr soft reset";
            write_register(CONTROL_REG, control | CORR_RESET);
            #3000;
            host.try_access(8'd1, SNAPSHOTS_REG, 0, host.timeout_ns, found, status, value);
            if (!found) fail({what, ": access during reset got no response"});
            else if (status != 3) fail($sformatf("%s: access at 0x1000 during reset returned status %0d", what, status));
            read_register(STATUS_REG, value);
            if (!value[8]) fail($sformatf("%s: STATUS %h does not show clk_corr in reset", what, value));
            random_wait(0, 10);
            release_and_access(control & ~CORR_RESET, SNAPSHOTS_REG, 1, what);
            wait_register(STATUS_REG, 32'h100, 32'h0, 100_000.0, {what, ": clk_corr leaves reset"}, ok);
          end
          1, 2: begin
            what = (kind == 1) ? "sclk_tx soft reset" : "sclk_rx soft reset";
            write_register(CONTROL_REG, control | ((kind == 1) ? TX_RESET : RX_RESET));
            #5000;
            read_register(STATUS_REG, value);
            if ((kind == 1 && value[1]) || (kind == 2 && value[5]))
              fail($sformatf("%s: STATUS %h still shows the link aligned", what, value));
            read_register(SNAPSHOTS_REG, value);
            random_wait(0, 10);
            release_and_access(control & ~((kind == 1) ? TX_RESET : RX_RESET), SNAPSHOTS_REG, 0, what);
          end
          default: begin
            what = (kind == 3) ? "TX clock stop" : "RX clock stop";
            if (kind == 3) tx_drv.stop_clock(30_000.0);
            else           rx_drv.stop_clock(30_000.0);
            #25_000;
            read_register(STATUS_REG, value);
            if ((kind == 3 && value[0]) || (kind == 4 && value[4]))
              fail($sformatf("%s: STATUS %h still shows the clock present after 25 us", what, value));
            read_register(SNAPSHOTS_REG, value);
            #6000;
          end
        endcase
        $display("[%t] %s done", $realtime, what);
        wait_links(what, ok);
        if (!ok) return;
        check_set_after_event(what, matched);
      end
    end
  endtask

  // Word positions of the guarded ranges, in each link's own words
  function automatic int tx_window_start();
    return 2 * int'(case_start[0]);
  endfunction

  function automatic int tx_window_end();
    return 2 * (int'(case_start[0]) + N_BASIS);
  endfunction

  function automatic int rx_window_start();
    return int'(case_start[0]) + N_LAG + int'(case_lag[0]);
  endfunction

  function automatic int rx_window_end();
    return rx_window_start() + N_RX;
  endfunction

  // Bad frame words repeated over several slots at one position
  task automatic repeated_frame_errors(input bit rx, input int word, input bit in_window, input string what);
    localparam int REPEATS = 5;
    longint      slot;
    logic [31:0] snapshots, discards, errors_before, snapshots_after, discards_after, errors_after;
    slot = rx ? rx_drv.current_slot() : tx_drv.current_slot();
    for (int r = 1; r <= REPEATS; r++) begin
      if (rx) rx_drv.corrupt_word(slot + 1 + r, word, 0);
      else    tx_drv.corrupt_word(slot + 1 + r, word, 0);
    end
    wait_slot_position(rx, slot + 1, rx ? SLOT_RX * 6 / 10 : SLOT_TX * 6 / 10);
    read_register(SNAPSHOTS_REG, snapshots);
    read_register(DISCARDS_REG, discards);
    read_register(rx ? RX_ERRORS_REG : TX_ERRORS_REG, errors_before);
    wait_slot_position(rx, slot + 1 + REPEATS, rx ? SLOT_RX * 6 / 10 : SLOT_TX * 6 / 10);
    read_register(SNAPSHOTS_REG, snapshots_after);
    read_register(DISCARDS_REG, discards_after);
    read_register(rx ? RX_ERRORS_REG : TX_ERRORS_REG, errors_after);
    $display("[%t] %s: SNAPSHOTS %0d to %0d, DISCARDS %0d to %0d, word errors %0d to %0d", $realtime, what,
             snapshots, snapshots_after, discards, discards_after, errors_before, errors_after);
    if (errors_after != errors_before + REPEATS)
      fail($sformatf("%s: %0d bad frame words sent, word error count rose by %0d", what, REPEATS,
                     errors_after - errors_before));
    if (in_window && snapshots_after != snapshots)
      fail($sformatf("%s: %0d snapshots accepted although every window held a bad frame word", what,
                     snapshots_after - snapshots));
    if (in_window && discards_after == discards)
      fail($sformatf("%s: no snapshot discarded", what));
    if (!in_window && snapshots_after == snapshots)
      fail($sformatf("%s: no snapshot accepted although the bad words lie outside every guarded range", what));
    if (!in_window && discards_after != discards)
      fail($sformatf("%s: %0d snapshots discarded for bad words outside every guarded range", what,
                     discards_after - discards));
  endtask

  // One pulse fault: slot lock must drop, and nothing is accepted until it returns
  task automatic single_pulse_fault(input bit rx, input int kind, input string what);
    longint      slot;
    logic [31:0] snapshots, snapshots_after, value;
    bit          lock_lost, ok;
    real         start;
    slot = (rx ? rx_drv.current_slot() : tx_drv.current_slot()) + 2;
    case (kind)
      0: if (rx) rx_drv.drop_pulse(slot);           else tx_drv.drop_pulse(slot);
      1: if (rx) rx_drv.corrupt_pulse(slot);        else tx_drv.corrupt_pulse(slot);
      2: if (rx) rx_drv.displace_pulse(slot, 1);    else tx_drv.displace_pulse(slot, 1);
      3: if (rx) rx_drv.displace_pulse(slot, -1);   else tx_drv.displace_pulse(slot, -1);
      default: if (rx) rx_drv.displace_pulse(slot, rx_window_start() + 2);
               else    tx_drv.displace_pulse(slot, tx_window_start() + 2);
    endcase
    wait_slot_position(rx, slot - 1, rx ? SLOT_RX * 6 / 10 : SLOT_TX * 6 / 10);
    read_register(SNAPSHOTS_REG, snapshots);

    // Slot lock drops and returns
    wait_slot_position(rx, slot, 0);
    lock_lost = 0;
    start     = $realtime;
    while ($realtime - start < 200_000.0) begin
      read_register(STATUS_REG, value);
      if (!value[rx ? 6 : 2]) lock_lost = 1;
      else if (lock_lost) break;
      #1000;
    end
    read_register(SNAPSHOTS_REG, snapshots_after);
    $display("[%t] %s: slot lock %s, SNAPSHOTS %0d to %0d while it was clear", $realtime, what,
             lock_lost ? "dropped and returned" : "never dropped", snapshots, snapshots_after);
    if (!lock_lost) fail($sformatf("%s: STATUS never showed slot lock clear", what));
    else if (!value[rx ? 6 : 2]) fail($sformatf("%s: slot lock did not return in 200 us", what));
    if (snapshots_after != snapshots)
      fail($sformatf("%s: %0d snapshots accepted while slot lock was clear", what, snapshots_after - snapshots));
    wait_links(what, ok);
  endtask

  task automatic scenario_pulse_errors();
    bit    ok, matched;
    string link_name;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "before pulse errors", matched);
    for (int rx = 0; rx < two; rx++) begin
      link_name = rx ? "RX" : "TX";
      repeated_frame_errors(rx, rx ? rx_window_start() + 1 : tx_window_start() + 2, 1,
                            {link_name, " bad frame word just inside the window start"});
      repeated_frame_errors(rx, rx ? rx_window_end() - 2 : tx_window_end() - 3, 1,
                            {link_name, " bad frame word just inside the window end"});
      repeated_frame_errors(rx, rx ? SLOT_RX * 3 / 4 : SLOT_TX * 3 / 4, 0,
                            {link_name, " bad frame word outside the guarded range"});
      check_set_after_event({link_name, " bad frame words"}, matched);
      single_pulse_fault(rx, 0, {link_name, " pulse word dropped"});
      single_pulse_fault(rx, 1, {link_name, " pulse word corrupted"});
      single_pulse_fault(rx, 2, {link_name, " pulse word one word late"});
      single_pulse_fault(rx, 3, {link_name, " pulse word one word early"});
      single_pulse_fault(rx, 4, {link_name, " pulse word moved into the window"});
      check_set_after_event({link_name, " pulse faults"}, matched);
    end
  endtask

  // Offsets, NCO and normalization shifts written at random times while snapshots run
  bit race_done = 0;
  int race_writes = 0;

  task automatic race_writer();
    int          field, pick;
    logic [31:0] value;
    logic [31:0] address;
    string       name;
    while (!race_done) begin
      random_wait(3, 40);
      if (race_done) break;
      state = next_random(state);
      field = in_range(state, 0, 3);
      state = next_random(state);
      pick  = in_range(state, 0, cases - 1);
      case (field)
        0:       begin address = START_REG; value = case_start[pick]; name = "START_OFFSET";  end
        1:       begin address = LAG_REG;   value = case_lag[pick];   name = "LAG_OFFSET";    end
        2:       begin address = NCO_REG;   value = case_nco[pick];   name = "NCO_INCREMENT"; end
        default: begin address = NORM_REG;  value = case_norm[pick];  name = "NORM_SHIFT";    end
      endcase
      write_register(address, value);
      race_writes++;
      $display("[%t] race: %s set to %h", $realtime, name, value);
    end
  endtask

  // The TX domain takes generator settings only while its capture engine is idle, so random writes mostly
  // land just after a window and well ahead of the next one. Pause arming instead, then send the shift and
  // the resume together, so that the update lands about 1 us ahead of the pulse that opens the next window.
  task automatic norm_before_window(input int round, input int lead_words);
    string       what;
    logic [31:0] count, settled, earlier, after, value;
    logic [15:0] norm_seq, run_seq;
    longint      slot;
    bit          found, matched;
    real         start;
    what = $sformatf("shift ahead of window %0d", round);

    // Pause arming until the correlator has drained both banks
    write_register(CONTROL_REG, control & ~RUN);
    start = $realtime;
    read_register(CORRELATED_REG, count);
    settled = count + 1;
    while (settled != count && $realtime - start < 300_000.0) begin
      settled = count;
      #40_000;
      read_register(CORRELATED_REG, count);
    end
    if (settled != count) begin
      fail($sformatf("%s: CORRELATED still moving 300 us after arming stopped", what));
      return;
    end

    // Send the shift and the resume back to back, lead_words TX words ahead of a slot pulse at the pins
    value = shadow_norm;
    for (int c = 0; c < cases; c++) if (case_norm[c] != shadow_norm) value = case_norm[c];
    host.reg_read(GENERATION_REG, earlier);
    slot = tx_drv.current_slot() + 2;
    while (tx_drv.abs_word < slot * SLOT_TX - lead_words) #10;
    host.claim();
    host.write_data[0] = value;
    host.send_claimed(8'd2, 1, NORM_REG, norm_seq);
    host.claim();
    host.write_data[0] = control | RUN;
    host.send_claimed(8'd2, 1, CONTROL_REG, run_seq);
    control = control | RUN;
    host.wait_response(norm_seq, host.timeout_ns, found);
    if (!found || host.last_status != 0) fail($sformatf("%s: NORM_SHIFT write failed (found %0d)", what, found));
    host.wait_response(run_seq, host.timeout_ns, found);
    if (!found || host.last_status != 0) fail($sformatf("%s: CONTROL write failed (found %0d)", what, found));

    // Record the new generation
    host.reg_read(GENERATION_REG, after);
    if (after[7:0] != earlier[7:0] + 8'd1)
      fail($sformatf("%s: TX_GENERATION went from %0d to %0d on one change", what, earlier[7:0], after[7:0]));
    shadow_norm = value;
    generation_known[after[7:0]] = 1;
    generation_nco[after[7:0]]   = shadow_nco;
    generation_norm[after[7:0]]  = shadow_norm;
    generation_basis[after[7:0]] = shadow_basis;
    $display("[%t] %s: NORM_SHIFT set to %h and arming resumed %0d TX words ahead of a pulse", $realtime, what,
             value, lead_words);

    // The first set after the resume must carry the new shift
    check_next_set(count + 1, what, matched);
    if (held_generation != after[7:0])
      fail($sformatf("%s: the first set after the resume reports generation %0d, expected %0d", what,
                     held_generation, after[7:0]));
  endtask

  task automatic scenario_config_race();
    bit          ok, matched;
    logic [31:0] count;
    int          sets;
    int          settings_changed = 0;
    int          norm_changed = 0;
    int          rounds = 3;
    logic [31:0] first_settings;
    logic [31:0] smallest;
    if (cases < 4) begin
      fail($sformatf("config_race needs the race cases, %0d case(s) loaded", cases));
      return;
    end
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "before the race", matched);
    sets = long_run ? 16 : 6;
    first_settings = held_settings;
    fork
      race_writer();
      begin
        for (int i = 0; i < sets; i++) begin
          read_register(CORRELATED_REG, count);
          check_next_set(count + 1, $sformatf("race set %0d", i), matched);
          if (held_settings != first_settings) settings_changed++;
          if (generation_norm[held_generation] != case_norm[0]) norm_changed++;
        end
        race_done = 1;
      end
    join

    // Shift changes just ahead of a window, at the smallest start offset and three distances from the pulse
    smallest = case_start[0];
    for (int c = 0; c < cases; c++) if (case_start[c] < smallest) smallest = case_start[c];
    write_register(START_REG, smallest);
    for (int round = 0; round < rounds; round++) begin
      state = next_random(state);
      norm_before_window(round, 45 + 20 * round + in_range(state, 0, 19));
    end

    // The race must have reached the checked sets
    if (settings_changed == 0) fail("no checked set had settings other than the first one");
    read_register(SNAPSHOTS_REG, count);
    $display("[%t] %0d race writes, %0d of %0d checked sets with settings other than the first", $realtime,
             race_writes, settings_changed, sets);
    $display("[%t] %0d of %0d checked sets with a normalization shift other than %h", $realtime, norm_changed, sets,
             case_norm[0][15:0]);
    $display("[%t] SNAPSHOTS %0d", $realtime, count);
    read_register(DISCARDS_REG, count);
    $display("[%t] DISCARDS %0d", $realtime, count);
  endtask

  // Clock loss of 100 us (10 ms in the long run) in capture and in correlation
  task automatic scenario_clock_loss();
    bit          ok, matched, found;
    logic [31:0] snapshots, value, losses, losses_after;
    logic [7:0]  status;
    real         stop_ns, resume, start, latency;
    int          resumes;
    string       what;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "before clock loss", matched);
    stop_ns = long_run ? 10_000_000.0 : 100_000.0;
    for (int rx = 0; rx < two; rx++) begin
      for (int phase = 0; phase < two; phase++) begin
        what = $sformatf("%s clock lost for %s in %s", rx ? "RX" : "TX", us(stop_ns),
                         phase ? "correlation" : "capture");
        read_register(rx ? RX_LOSSES_REG : TX_LOSSES_REG, losses);
        resumes = rx ? rx_drv.resumes : tx_drv.resumes;
        if (phase == 0) begin
          // Stop inside the next window
          if (rx) rx_drv.stop_clock_at((rx_drv.current_slot() + 1) * SLOT_RX + (rx_window_start() + rx_window_end()) / 2,
                                       stop_ns);
          else    tx_drv.stop_clock_at((tx_drv.current_slot() + 1) * SLOT_TX + (tx_window_start() + tx_window_end()) / 2,
                                       stop_ns);
        end else begin
          // Stop as soon as a snapshot is accepted, while the correlator works on it
          read_register(SNAPSHOTS_REG, snapshots);
          value = snapshots;
          while (value == snapshots) read_register(SNAPSHOTS_REG, value);
          if (rx) rx_drv.stop_clock(stop_ns);
          else    tx_drv.stop_clock(stop_ns);
        end

        // The register port answers throughout
        start = $realtime;
        while ((rx ? rx_drv.resumes : tx_drv.resumes) == resumes) begin
          host.try_access(8'd1, ID_REG, 0, 20_000.0, found, status, value);
          if (!found || status != 0 || value !== 32'h5049_4D43)
            fail($sformatf("%s: ID access during the loss: found %0d, status %0d, data %h", what, found, status, value));
          host.try_access(8'd1, SNAPSHOTS_REG, 0, 20_000.0, found, status, value);
          if (!found || status != 0)
            fail($sformatf("%s: SNAPSHOTS access during the loss: found %0d, status %0d", what, found, status));
          if ($realtime - start > 40_000.0 && $realtime - (rx ? rx_drv.stop_time : tx_drv.stop_time) > 40_000.0 &&
              (rx ? rx_drv.gated : tx_drv.gated)) begin
            read_register(STATUS_REG, value);
            if (value[rx ? 4 : 0]) fail($sformatf("%s: STATUS %h shows the clock present 40 us into the loss", what, value));
          end
          #(long_run ? 200_000 : 5000);
        end
        resume = rx ? rx_drv.resume_time : tx_drv.resume_time;
        read_register(SNAPSHOTS_REG, snapshots);

        // Time from the first returning edge to the next accepted snapshot
        value = snapshots;
        while (value == snapshots && $realtime - resume < 2_000_000.0) begin
          #1000;
          read_register(SNAPSHOTS_REG, value);
        end
        latency = $realtime - resume;
        if (value == snapshots) fail($sformatf("%s: no snapshot accepted within 2 ms of the clock's return", what));
        else if (latency > 1_000_000.0) fail($sformatf("%s: next snapshot accepted %s after the clock returned, limit 1 ms",
                                                       what, us(latency)));
        else $display("[%t] %s: next snapshot accepted at most %s after the first returning edge", $realtime, what,
                      us(latency));
        read_register(rx ? RX_LOSSES_REG : TX_LOSSES_REG, losses_after);
        if (losses_after != losses + 1)
          fail($sformatf("%s: clock loss count went from %0d to %0d", what, losses, losses_after));
        check_set_after_event(what, matched);
      end
    end
  endtask

  // RXC stops in mid-frame and between frames; no response twice, no stale write replayed
  task automatic scenario_rxc_stop();
    bit          ok, found;
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] written;
    logic [15:0] seq;
    int          stop_ns;
    int          rounds;
    bring_up(ok);
    if (!ok) return;
    written = 32'h0000_0011;
    write_register(DELAY_REG, written);
    rounds = long_run ? 20 : 6;
    for (int i = 0; i < rounds; i++) begin
      state   = next_random(state);
      stop_ns = 1000 * in_range(state, 1, 30);

      // Several frames, then a stop between frames
      for (int f = 0; f < kinds - 1; f++) begin
        written = written + 32'h0000_0101;
        write_register(DELAY_REG, written);
      end
      read_register(DELAY_REG, value);
      host.port.stop_clock(real'(stop_ns));
      #(stop_ns + 20_000);
      read_register(DELAY_REG, value);
      if (host.last_ok && value !== written)
        fail($sformatf("RXC stop %0d between frames: INTERNAL_DELAY reads %h, last write %h", i, value, written));

      // A stop in mid-frame: the cut write must have no effect and no response
      host.claim();
      host.write_data[0] = written ^ 32'h00FF_0000;
      host.send_claimed(8'd2, 1, DELAY_REG, seq);
      while (!host.port.in_frame_out) #8;
      state = next_random(state);
      #(8.0 * in_range(state, 10, 60));
      host.port.stop_clock(real'(stop_ns));
      host.wait_response(seq, stop_ns + 20_000.0, found);
      if (found) fail($sformatf("RXC stop %0d in mid-frame: the cut write was answered (status %0d)", i, host.last_status));
      read_register(DELAY_REG, value);
      if (host.last_ok && value !== written)
        fail($sformatf("RXC stop %0d in mid-frame: INTERNAL_DELAY reads %h, last complete write %h", i, value, written));
      read_register(STATUS_REG, value);
      if (!value[9]) fail($sformatf("RXC stop %0d: STATUS %h does not show the PHY receive clock present", i, value));
      $display("[%t] RXC stop %0d of %0d us done", $realtime, i, stop_ns / 1000);
    end

    // Late duplicates would arrive here
    #50_000;
    if (host.port.frames_cut != rounds) fail($sformatf("%0d of %0d RXC stops cut a frame", host.port.frames_cut, rounds));
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // Report stream: the threshold, internal delay and generation the card holds, and the datagrams checked so far
  logic [31:0] report_threshold;
  logic [31:0] report_delay;
  logic [7:0]  report_generation;
  int          reports_checked = 0;
  int          reports_incomplete = 0;
  bit          report_seen = 0;
  logic [15:0] last_report_seq;
  bit          report_checking = 0;
  string       report_phase = "";

  // Case with the detections of a map image at the present threshold and internal delay
  function automatic int detection_case(int image);
    for (int c = 0; c < cases; c++) begin
      bit same;
      if (case_detections[c] < 0 || case_threshold[c] != report_threshold || case_delay[c] != report_delay ||
          case_start[c] != case_start[image] || case_lag[c] != case_lag[image])
        continue;
      same = 1;
      for (int w = 0; w < SET_WORDS; w++) if (expected[c][w] !== expected[image][w]) same = 0;
      if (same) return c;
    end
    return -1;
  endfunction

  // The records of a datagram are a case's detections, all of them or some in their order
  function automatic bit report_fits(int slot, int c, bit whole);
    int next;
    if (whole && host.report_count[slot] != case_detections[c]) return 0;
    next = 0;
    for (int r = 0; r < host.report_count[slot]; r++) begin
      while (next < case_detections[c] && case_record[c][next] !== host.report_record[slot][r]) begin
        if (whole) return 0;
        next++;
      end
      if (next == case_detections[c]) return 0;
      next++;
    end
    return 1;
  endfunction

  function automatic void show_report(int slot, int c);
    $display("    report of snapshot %0d: generation %0d, flags %b, %0d records; %s has %0d", host.report_seq[slot],
             host.report_generation[slot], host.report_flags[slot][1:0], host.report_count[slot],
             (c < 0) ? "no case" : case_name[c], (c < 0) ? 0 : case_detections[c]);
    for (int r = 0; c >= 0 && r < host.report_count[slot] && r < case_detections[c]; r++)
      if (host.report_record[slot][r] !== case_record[c][r]) begin
        $display("    first difference at record %0d: card %h, model %h", r, host.report_record[slot][r],
                 case_record[c][r]);
        break;
      end
  endfunction

  // Check every datagram received since the last call against every case at the present threshold
  function automatic void check_reports(string what);
    int          slot;
    int          fits;
    logic [15:0] step;
    if (host.reports_received - reports_checked > host.REPORTS) begin
      fail($sformatf("%s: %0d reports arrived unchecked, more than the ring holds", what,
                     host.reports_received - reports_checked));
      reports_checked = host.reports_received - host.REPORTS;
    end
    while (reports_checked < host.reports_received) begin
      slot = reports_checked % host.REPORTS;
      reports_checked++;
      if (host.report_flags[slot][0]) reports_incomplete++;
      $display("[%t] %s: report of snapshot %0d, %0d records, flags %b, %0d fragment(s)", $realtime, what,
               host.report_seq[slot], host.report_count[slot], host.report_flags[slot][1:0], host.report_pieces[slot]);

      // Snapshots in order, with gaps for skipped ones only
      step = host.report_seq[slot] - last_report_seq;
      if (report_seen && (step == 0 || step[15]))
        fail($sformatf("%s: report of snapshot %0d follows snapshot %0d", what, host.report_seq[slot], last_report_seq));
      report_seen     = 1;
      last_report_seq = host.report_seq[slot];
      if (host.report_generation[slot] != report_generation)
        fail($sformatf("%s: report of snapshot %0d carries generation %0d, the card holds %0d", what,
                       host.report_seq[slot], host.report_generation[slot], report_generation));

      // A complete report holds every detection of one image, an incomplete one some of them in order
      fits = -1;
      for (int c = 0; c < cases; c++)
        if (fits < 0 && case_detections[c] >= 0 && case_threshold[c] == report_threshold &&
            case_delay[c] == report_delay && report_fits(slot, c, !host.report_flags[slot][0]))
          fits = c;
      if (fits < 0) begin
        fail($sformatf("%s: report of snapshot %0d matches the detections of no case", what, host.report_seq[slot]));
        show_report(slot, detection_case(0));
      end
    end
  endfunction

  // Check datagrams as they arrive
  initial forever begin
    wait (report_checking);
    check_reports(report_phase);
    #5_000;
  end

  // Slot of the datagram of one snapshot, or -1
  function automatic int report_slot(logic [15:0] seq);
    for (int n = host.reports_received - 1; n >= 0 && n >= host.reports_received - host.REPORTS; n--)
      if (host.report_seq[n % host.REPORTS] == seq) return n % host.REPORTS;
    return -1;
  endfunction

  // Clear CONTROL.run and wait until CORRELATED stops moving
  task automatic stop_arming(input string what, output logic [31:0] count);
    logic [31:0] settled;
    real         start;
    agent_write(CONTROL_REG, control & ~RUN);
    start = $realtime;
    read_register(CORRELATED_REG, count);
    settled = count + 1;
    while (settled != count && $realtime - start < 400_000.0) begin
      settled = count;
      #60_000;
      read_register(CORRELATED_REG, count);
    end
    if (settled != count) fail($sformatf("%s: CORRELATED still moving 400 us after arming stopped", what));
  endtask

  // Set run and clear it one frame later, so that exactly one snapshot is armed and correlated
  task automatic single_snapshot(input string what, output bit ok);
    logic [31:0] earlier, later;
    logic [15:0] seq [2];
    bit          found;
    real         start;
    ok = 0;
    for (int attempt = 0; attempt < 3 && !ok; attempt++) begin
      read_register(CORRELATED_REG, earlier);
      for (int k = 0; k < two; k++) begin
        host.claim();
        host.write_data[0] = (k == 0) ? control | RUN : control & ~RUN;
        host.send_claimed(8'd2, 1, CONTROL_REG, seq[k]);
      end
      control = control & ~RUN;
      for (int k = 0; k < two; k++) begin
        host.wait_response(seq[k], host.timeout_ns, found);
        if (!found || host.last_status != 0) fail($sformatf("%s: write %0d of CONTROL failed", what, k));
      end

      // The armed capture completes within a slot and a snapshot time
      start = $realtime;
      later = earlier;
      while (later == earlier && $realtime - start < 200_000.0) begin
        #10_000;
        read_register(CORRELATED_REG, later);
      end
      #60_000;
      read_register(CORRELATED_REG, later);
      if (later == earlier + 1) ok = 1;
      else if (later != earlier) begin
        fail($sformatf("%s: CORRELATED rose by %0d after one pulse of run", what, later - earlier));
        return;
      end else $display("[%t] NOTE %s: no snapshot after a pulse of run, trying again", $realtime, what);
    end
    if (!ok) fail($sformatf("%s: no snapshot after three pulses of run", what));
  endtask

  // The report of the last completed map set is whole and carries the detections of that set's image
  task automatic check_last_report(input string what, output int slot);
    logic [31:0] map_status;
    bit          matched;
    int          model;
    real         start;
    slot = -1;
    read_register(MAP_STATUS_REG, map_status);
    if (!map_status[0]) begin
      fail($sformatf("%s: MAP_STATUS %h shows no completed map set", what, map_status));
      return;
    end
    start = $realtime;
    while (report_slot(map_status[31:16]) < 0 && $realtime - start < 3_000_000.0) #10_000;
    slot = report_slot(map_status[31:16]);
    if (slot < 0) begin
      fail($sformatf("%s: no report of snapshot %0d within 3 ms", what, map_status[31:16]));
      return;
    end
    agent_write(CONTROL_REG, control | HOLD);
    check_held_set(what, matched);
    agent_write(CONTROL_REG, control & ~HOLD);
    if (!matched) return;
    if (held_seq != map_status[31:16]) begin
      fail($sformatf("%s: the held map set is snapshot %0d, the last completed was %0d", what, held_seq,
                     map_status[31:16]));
      return;
    end
    model = detection_case(held_case);
    if (model < 0) begin
      fail($sformatf("%s: no model detections for %s at threshold %0d", what, case_name[held_case], report_threshold));
      return;
    end
    if (host.report_flags[slot] != ((case_detections[model] == 0) ? 8'h02 : 8'h00) ||
        host.report_generation[slot] != held_generation || !report_fits(slot, model, 1)) begin
      fail($sformatf("%s: report of snapshot %0d differs from the detections of %s (generation %0d)", what,
                     held_seq, case_name[model], held_generation));
      show_report(slot, model);
      return;
    end
    $display("[%t] %s: report of snapshot %0d, %0d records in %0d bytes and %0d fragment(s), matches %s", $realtime,
             what, held_seq, host.report_count[slot], host.report_bytes[slot], host.report_pieces[slot],
             case_name[model]);
  endtask

  task automatic scenario_report();
    bit          ok;
    int          slot;
    int          received;
    logic [31:0] value, drops, sent, drops_after, sent_after, taken, snapshots;
    logic [31:0] low_threshold;
    logic [31:0] destination [3];
    logic [31:0] destination_address [3];
    real         start;
    string       what;
    low_threshold = case_threshold[cases - 1];
    if (cases < 4 || case_detections[0] < 0 || case_detections[1] < 0 || low_threshold == case_threshold[0]) begin
      fail("report needs both slot images and their detections at a second threshold");
      return;
    end
    bring_up(ok);
    if (!ok) return;
    report_threshold = case_threshold[0];
    report_delay     = case_delay[0];
    read_register(GENERATION_REG, value);
    report_generation = value[7:0];

    // Destination first, REPORT_PORT still 0
    destination         = '{{16'h0, host.report_mac[47:32]}, host.report_mac[31:0], host.report_ip};
    destination_address = '{REPORT_MAC_HIGH_REG, REPORT_MAC_LOW_REG, REPORT_IP_REG};
    for (int k = 0; k < 3; k++) agent_write(destination_address[k], destination[k]);
    for (int k = 0; k < 3; k++) expect_register(destination_address[k], destination[k], "report destination");
    expect_register(REPORT_PORT_REG, 32'h0, "REPORT_PORT after reset");

    // Nothing is sent while REPORT_PORT is 0, and every reported snapshot counts as dropped
    report_checking = 1;
    report_phase    = "REPORT_PORT 0";
    read_register(REPORT_DROPS_REG, drops);
    #150_000;
    read_register(REPORT_DROPS_REG, drops_after);
    read_register(REPORTS_SENT_REG, sent_after);
    $display("[%t] REPORT_PORT 0: REPORT_DROPS %0d to %0d, REPORTS_SENT %0d, %0d report frames", $realtime, drops,
             drops_after, sent_after, host.report_frames);
    if (sent_after != 0 || host.report_frames != 0)
      fail($sformatf("REPORT_PORT 0: REPORTS_SENT reads %0d and %0d report frames arrived", sent_after,
                     host.report_frames));
    if (drops_after <= drops) fail($sformatf("REPORT_PORT 0: REPORT_DROPS stayed at %0d over 150 us", drops_after));

    // Reports of back-to-back snapshots, then whole reports at the two thresholds
    host.report_open = 1;
    value = {16'h0, host.report_port};
    agent_write(REPORT_PORT_REG, value);
    expect_register(REPORT_PORT_REG, value, "REPORT_PORT");
    for (int round = 0; round < two; round++) begin
      received = host.reports_received;
      read_register(REPORT_DROPS_REG, drops);
      read_register(REPORTS_SENT_REG, sent);
      if (round == 0) begin
        what = "end of the stream";
        report_phase = "back-to-back snapshots";
        #150_000;
        if (host.reports_received == 0) fail("back-to-back snapshots: no report in 150 us");
        report_phase = what;
        stop_arming(what, value);
      end else begin
        // At the low threshold a report exceeds one frame and leaves as IPv4 fragments
        what = "low threshold";
        report_phase = what;
        agent_write(THRESHOLD_REG, low_threshold);
        report_threshold = low_threshold;
        single_snapshot(what, ok);
        if (!ok) return;
      end
      check_last_report(what, slot);
      if (round == 1 && slot >= 0 && host.report_pieces[slot] < 2)
        fail($sformatf("%s: a report of %0d bytes arrived in one frame", what, host.report_bytes[slot]));
      read_register(REPORT_DROPS_REG, drops_after);
      read_register(REPORTS_SENT_REG, sent_after);
      $display("[%t] %s: %0d reports received, %0d incomplete, REPORTS_SENT %0d to %0d, REPORT_DROPS %0d to %0d",
               $realtime, what, host.reports_received - received, reports_incomplete, sent, sent_after, drops,
               drops_after);
      if (sent_after != host.reports_received || (round == 1 && (sent_after != sent + 1 || drops_after != drops)))
        fail($sformatf("%s: %0d reports received in all, REPORTS_SENT %0d to %0d, REPORT_DROPS %0d to %0d", what,
                       host.reports_received, sent, sent_after, drops, drops_after));
    end

    // Two snapshots in a row: a report that is still being sent when the next snapshot's first record
    // arrives costs that whole snapshot, so each snapshot is either sent or counted as dropped
    report_phase = "two snapshots";
    received = host.reports_received;
    drops    = drops_after;
    sent     = sent_after;
    read_register(CORRELATED_REG, taken);
    read_register(SNAPSHOTS_REG, snapshots);
    agent_write(CONTROL_REG, control | RUN);
    start = $realtime;
    value = snapshots;
    while (value == snapshots && $realtime - start < 200_000.0) read_register(SNAPSHOTS_REG, value);
    if (value == snapshots) fail("two snapshots: no snapshot accepted within 200 us of setting run");
    stop_arming("two snapshots", value);
    taken = value - taken;
    start = $realtime;
    value = drops;
    while (host.reports_received - received + value - drops != taken && $realtime - start < 3_000_000.0) begin
      #20_000;
      read_register(REPORT_DROPS_REG, value);
    end
    #20_000;
    read_register(REPORT_DROPS_REG, drops_after);
    read_register(REPORTS_SENT_REG, sent_after);
    $display("[%t] two snapshots: %0d map sets, %0d reports, REPORT_DROPS %0d to %0d, REPORTS_SENT %0d to %0d",
             $realtime, taken, host.reports_received - received, drops, drops_after, sent, sent_after);
    if (host.reports_received - received + drops_after - drops != taken || sent_after != host.reports_received)
      fail($sformatf("two snapshots: %0d map sets gave %0d reports and %0d drops, REPORTS_SENT %0d, %0d received",
                     taken, host.reports_received - received, drops_after - drops, sent_after, host.reports_received));
    #10_000;
    if (reports_checked != host.reports_received)
      fail($sformatf("%0d of %0d reports checked", reports_checked, host.reports_received));
  endtask

  // Requests that the card must refuse, with their status
  localparam int REFUSALS = 14;

  typedef struct {
    logic [7:0]  op;
    int          count;
    logic [31:0] address;
    int          words;
    logic [7:0]  status;
    string       what;
  } refusal_t;

  refusal_t refusals [REFUSALS] = '{
    '{8'd4, 1,   ID_REG,        0, 8'd1, "opcode 4"},
    '{8'd1, 0,   ID_REG,        0, 8'd1, "count 0"},
    '{8'd1, 129, ID_REG,        0, 8'd1, "count 129"},
    '{8'd1, 1,   ID_REG,        1, 8'd1, "read with a data word"},
    '{8'd3, 1,   32'd0,         1, 8'd1, "map read with a data word"},
    '{8'd2, 2,   START_REG,     1, 8'd1, "write of 2 words with 1 word of data"},
    '{8'd1, 1,   32'h2,         0, 8'd2, "read at an unaligned address"},
    '{8'd1, 2,   32'hFFFF_FFFC, 0, 8'd2, "read past the end of the address space"},
    '{8'd1, 1,   32'h3C,        0, 8'd2, "read of an undefined register"},
    '{8'd1, 3,   REPORT_IP_REG, 0, 8'd2, "read running into an undefined register"},
    '{8'd2, 1,   ID_REG,        1, 8'd2, "write to ID"},
    '{8'd3, 2,   32'd16383,     0, 8'd2, "map read past word 16,383"},
    '{8'd1, 1,   32'h1024,      0, 8'd2, "read of an undefined clk_corr register"},
    '{8'd2, 1,   SNAPSHOTS_REG, 1, 8'd2, "write to SNAPSHOTS"}
  };

  // Frames that the card must drop unanswered: fault of the PHY model and the register that counts it
  localparam int DAMAGED = 6;

  typedef struct {
    int          fault;
    logic [31:0] counter;
    string       what;
  } damaged_t;

  damaged_t damaged [DAMAGED] = '{
    '{6, RX_FCS_REG,      "request with a bad FCS"},
    '{1, RX_CHECKSUM_REG, "request with a bad IPv4 header checksum"},
    '{2, RX_CHECKSUM_REG, "request with a bad UDP checksum"},
    '{3, RX_LENGTH_REG,   "request whose UDP length disagrees with IPv4"},
    '{5, RX_LENGTH_REG,   "request padded to a frame of 1,546 bytes"},
    '{4, RX_DROPPED_REG,  "request to UDP port 19793"}
  };

  // ARP, ICMP echo, refused requests, damaged frames and new card addresses, with the links idle
  task automatic scenario_protocol();
    bit          ok, found;
    int          replies;
    int          steps;
    logic [31:0] value, count, frames, frames_after;
    logic [15:0] seq;
    logic [31:0] address_value [3];
    logic [31:0] address_register [3];
    start_card(ok);
    if (!ok) return;

    // ARP requests, broadcast and to the card's MAC, then one for another address
    steps = 3;
    for (int k = 0; k < steps; k++) begin
      replies = host.arp_replies;
      read_register(RX_DROPPED_REG, count);
      host.send_arp_request((k == 2) ? 32'hC0A8_3209 : host.card_ip, k != 1);
      #20_000;
      read_register(RX_DROPPED_REG, value);
      if (host.arp_replies != replies + ((k == 2) ? 0 : 1) || value != count + ((k == 2) ? 1 : 0))
        fail($sformatf("ARP request %0d: %0d replies, RX_DROPPED %0d to %0d", k, host.arp_replies - replies, count,
                       value));
      else $display("[%t] ARP request %0d answered as expected", $realtime, k);
    end

    // ICMP echo with 56 and 33 bytes of data, then one with a bad checksum
    for (int k = 0; k < steps; k++) begin
      replies = host.echo_replies;
      read_register(RX_CHECKSUM_REG, count);
      host.send_echo_request(16'h1234 + 16'(k), 16'(k + 1), (k == 1) ? 33 : 56, k == 2);
      #20_000;
      read_register(RX_CHECKSUM_REG, value);
      if (host.echo_replies != replies + ((k == 2) ? 0 : 1) || value != count + ((k == 2) ? 1 : 0))
        fail($sformatf("ICMP echo request %0d: %0d replies, RX_CHECKSUM_ERRORS %0d to %0d", k,
                       host.echo_replies - replies, count, value));
      else $display("[%t] ICMP echo request %0d answered as expected", $realtime, k);
    end

    // Refused requests, answered with their status and no data
    for (int k = 0; k < REFUSALS; k++) begin
      host.claim();
      for (int w = 0; w < 128; w++) host.write_data[w] = 32'h5A5A_0000 + w;
      host.raw_words = refusals[k].words;
      host.send_claimed(refusals[k].op, refusals[k].count, refusals[k].address, seq);
      host.wait_response(seq, host.timeout_ns, found);
      if (!found) fail($sformatf("%s: no response", refusals[k].what));
      else if (host.last_status != refusals[k].status)
        fail($sformatf("%s: answered with status %0d, expected %0d", refusals[k].what, host.last_status,
                       refusals[k].status));
      else $display("[%t] %s: refused with status %0d", $realtime, refusals[k].what, refusals[k].status);
    end
    expect_register(ID_REG, 32'h5049_4D43, "ID after a refused write");
    expect_register(START_REG, 32'd64, "START_OFFSET after a malformed write");

    // Damaged frames: unanswered, counted once, and not counted in RX_FRAMES, which counts each read itself
    for (int k = 0; k < DAMAGED; k++) begin
      read_register(damaged[k].counter, count);
      read_register(RX_FRAMES_REG, frames);
      host.claim();
      host.frame_fault = damaged[k].fault;
      host.send_claimed(8'd1, 1, ID_REG, seq);
      host.wait_response(seq, 20_000.0, found);
      read_register(damaged[k].counter, value);
      read_register(RX_FRAMES_REG, frames_after);
      if (found || value != count + 1 || frames_after != frames + 2)
        fail($sformatf("%s: answered %0d, register %h went from %0d to %0d, RX_FRAMES from %0d to %0d",
                       damaged[k].what, found, damaged[k].counter, count, value, frames, frames_after));
      else $display("[%t] %s: dropped and counted in register %h", $realtime, damaged[k].what, damaged[k].counter);
    end

    // New card addresses: each write's response leaves from the old ones, later traffic uses the new ones
    address_register = '{IP_ADDRESS_REG, MAC_LOW_REG, MAC_HIGH_REG};
    address_value    = '{32'hC0A8_320C, 32'h5049_4D0C, 32'h0000_0206};
    for (int round = 0; round < two; round++) begin
      for (int k = 0; k < steps; k++) begin
        agent_write(address_register[k], address_value[k]);
        if (k == 0) host.card_ip = address_value[k];
        if (k == 1) host.card_mac[31:0] = address_value[k];
        if (k == 2) host.card_mac[47:32] = address_value[k][15:0];
      end
      expect_register(ID_REG, 32'h5049_4D43, "ID at the new addresses");
      replies = host.arp_replies;
      host.send_arp_request(host.card_ip, 1);
      #20_000;
      if (host.arp_replies != replies + 1) fail($sformatf("ARP request for %h went unanswered", host.card_ip));
      $display("[%t] card at %h, %h", $realtime, host.card_mac, host.card_ip);

      // The old addresses no longer answer
      if (round == 0) begin
        host.card_mac = 48'h0200_5049_4D01;
        host.card_ip  = 32'hC0A8_3202;
        host.send_request(8'd1, 1, ID_REG, seq);
        host.wait_response(seq, 20_000.0, found);
        if (found) fail("a request to the old addresses was answered");
        host.card_mac = 48'h0206_5049_4D0C;
        host.card_ip  = 32'hC0A8_320C;
        address_value = '{32'hC0A8_3202, 32'h5049_4D01, 32'h0000_0200};
      end
    end
  endtask

`include "scenarios_calibrated.svh"
`include "scenarios_mdio.svh"
`include "scenarios_offset_limit.svh"
`include "scenarios_meta.svh"
`include "scenarios_pulse_offset.svh"
`include "scenarios_tx_tail.svh"
`include "scenarios_flag_span.svh"
`include "scenarios_map_swap.svh"
`include "scenarios_overflow.svh"
