// Pulse-offset guard, discard causes and resets of one domain

  localparam logic [31:0] PULSE_OFFSET_REG     = 32'h0098;
  localparam logic [31:0] PULSE_REFERENCE_REG  = 32'h009C;
  localparam logic [31:0] PULSE_TOLERANCE_REG  = 32'h00A0;
  localparam logic [31:0] PULSE_EXCURSIONS_REG = 32'h00A4;
  localparam logic [31:0] MAP_PULSE_OFFSET_REG = 32'h1020;
  localparam logic [31:0] DISCARD_LINK_REG     = 32'h1040;
  localparam logic [31:0] WRONG_TAG_REG        = 32'h105C;
  localparam logic [31:0] GUARD_ENABLE         = 32'h8000_0000;
  localparam int          CAUSES               = 7;
  localparam int          SLOT_CYCLES          = 4 * SLOT_RX;

  // Cycle of both link clocks, and the token's latency lambda from the Card Specification, section Arming and
  // the pulse token, which places the half-slot edge of the pairing rule
  localparam real         LINK_CYCLE_NS        = 8.138;
  localparam real         LAMBDA_NS            = 1200.0;

  // Error bound of the Card Specification, section Error bound
  localparam real         BOUND_LOW            = -1.5;
  localparam real         BOUND_HIGH           = 1.0;

  string cause_names [CAUSES] = '{"domain reset or abort", "time-out", "TX window error", "RX window error",
                                  "late token", "resume-limit refusal", "generation mismatch"};

  // Offset of delta - d that the top level allows besides the bound, 0 unless +offset_constant gives one
  real         offset_constant = 0.0;

  // Pulse words at the link outputs, timed at the edge that samples them
  real         link_tx_pulses [$];
  real         link_rx_pulses [$];

  always @(posedge dut.sclk_tx)
    if (dut.tx_sample_valid === 1'b1 && dut.tx_sample_pulse === 1'b1) begin
      link_tx_pulses.push_back($realtime);
      if (link_tx_pulses.size() > 96) void'(link_tx_pulses.pop_front());
    end

  always @(posedge dut.sclk_rx)
    if (dut.rx_sample_valid === 1'b1 && dut.rx_sample_pulse === 1'b1) begin
      link_rx_pulses.push_back($realtime);
      if (link_rx_pulses.size() > 96) void'(link_rx_pulses.pop_front());
    end

  // True offset in cycles of the pair that the card must use for a TX pulse: the RX pulse in the half slot
  // that ends lambda after the half slot following the TX pulse. 1e9 when that RX pulse is not known.
  function automatic real paired_offset(real tx_ns);
    real half_ns;
    half_ns = real'(SLOT_CYCLES) * LINK_CYCLE_NS / 2.0;
    foreach (link_rx_pulses[r])
      if (link_rx_pulses[r] - tx_ns > LAMBDA_NS - half_ns && link_rx_pulses[r] - tx_ns <= LAMBDA_NS + half_ns)
        return (link_rx_pulses[r] - tx_ns) / LINK_CYCLE_NS;
    return 1.0e9;
  endfunction

  // Latest TX pulse at or before a time, or -1
  function automatic real tx_pulse_before(real at_ns);
    real found;
    found = -1.0;
    foreach (link_tx_pulses[t]) if (link_tx_pulses[t] <= at_ns) found = link_tx_pulses[t];
    return found;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit within_bound(real error);
    return error - offset_constant > BOUND_LOW && error - offset_constant <= BOUND_HIGH;
  endfunction

  // Slot markers, judged against the true offset while guard_judging is set
  bit          guard_judging = 0;
  int          markers_judged = 0;
  int          marker_misses = 0;
  real         marker_error_low = 1.0e9, marker_error_high = -1.0e9;
  real         last_marker_ns = 0.0;
  logic [15:0] last_marker_offset;
  logic        last_marker_outside;
  int          markers_outside = 0;

  always @(posedge dut.sclk_rx) begin
    if (dut.rst_rx === 1'b0 && dut.u_capture.marker_valid === 1'b1) begin
      real tx_ns, d, error;
      last_marker_ns      = $realtime;
      last_marker_offset  = dut.u_capture.marker_offset;
      last_marker_outside = dut.u_capture.marker_outside;
      if (last_marker_outside) markers_outside++;
      tx_ns = tx_pulse_before($realtime - 500.0);
      d     = (tx_ns < 0.0) ? 1.0e9 : paired_offset(tx_ns);
      if (guard_judging && d < 1.0e8) begin
        error = real'(signed16(last_marker_offset)) - d;
        markers_judged++;
        if (error < marker_error_low)  marker_error_low  = error;
        if (error > marker_error_high) marker_error_high = error;
        if (!within_bound(error)) begin
          marker_misses++;
          if (marker_misses <= 5)
            fail($sformatf("guard: slot marker offset %0d against a true offset of %.3f cycles, delta - d %.3f",
                           signed16(last_marker_offset), d, error));
        end
      end
    end
  end

  // Snapshots: the capture time of each accepted bank, joined at its take with its meta data and the true
  // offset of its TX slot
  typedef struct {
    real         captured_ns;
    logic [15:0] seq;
    logic [15:0] offset;
    logic        mark;
    int          start;
    int          lag;
    real         true_cycles;
    bit          judged;
  } guard_snapshot_t;

  real             capture_times [$];
  guard_snapshot_t guard_snapshots [$];
  int              snapshot_misses = 0;
  int              snapshots_judged = 0;

  always @(posedge dut.clk_corr) begin
    if (dut.rst_corr !== 1'b0) begin
      capture_times.delete();
    end else begin
      if (dut.u_capture.captured === 1'b1) capture_times.push_back($realtime);
      if (dut.u_capture.take === 1'b1 && capture_times.size() > 0) begin
        guard_snapshot_t s;
        real             tx_ns, window_ns;
        s.captured_ns = capture_times.pop_front();
        s.mark   = dut.u_capture.ready_meta[84];
        s.offset = dut.u_capture.ready_meta[83:68];
        s.seq    = dut.u_capture.ready_meta[47:32];
        s.start  = int'(dut.u_capture.ready_meta[31:20]);
        s.lag    = int'(dut.u_capture.ready_meta[19:8]);

        // The basis window ends before the bank is full, so its TX pulse is the last one before that
        window_ns     = real'(s.start + N_BASIS) * 1000.0 / 30.72;
        tx_ns         = tx_pulse_before(s.captured_ns - window_ns);
        s.true_cycles = (tx_ns < 0.0) ? 1.0e9 : paired_offset(tx_ns);
        s.judged      = guard_judging && s.true_cycles < 1.0e8;
        if (s.judged) begin
          snapshots_judged++;
          if (!within_bound(real'(signed16(s.offset)) - s.true_cycles)) begin
            snapshot_misses++;
            if (snapshot_misses <= 5)
              fail($sformatf("guard: snapshot %0d carries pulse offset %0d against a true offset of %.3f cycles",
                             s.seq, signed16(s.offset), s.true_cycles));
          end
        end
        guard_snapshots.push_back(s);
        if (guard_snapshots.size() > 256) void'(guard_snapshots.pop_front());
      end
    end
  end

  // Discards by cause and wrong-tag completions, as capture control reports them at its ports
  int          port_causes [CAUSES];
  int          port_discards = 0;
  int          port_wrong_tags = 0;

  initial foreach (port_causes[c]) port_causes[c] = 0;

  always @(posedge dut.clk_corr) begin
    if (dut.rst_corr === 1'b0) begin
      if (dut.u_capture.discarded === 1'b1) begin
        port_discards++;
        if (int'(dut.u_capture.discard_cause) < CAUSES) port_causes[dut.u_capture.discard_cause]++;
        else fail($sformatf("guard: discard with cause %0d", dut.u_capture.discard_cause));
      end
      if (dut.u_capture.wrong_tag === 1'b1) port_wrong_tags++;
    end
  end

  // Report headers: every report of a snapshot that the testbench saw taken carries its offset and mark
  int          headers_checked = 0;
  int          header_misses = 0;
  int          headers_seen = 0;
  bit          header_watch = 0;

  function automatic int snapshot_index(logic [15:0] seq);
    for (int k = guard_snapshots.size() - 1; k >= 0; k--) if (guard_snapshots[k].seq == seq) return k;
    return -1;
  endfunction

  initial forever begin
    wait (header_watch);
    while (headers_seen < host.reports_received) begin
      int slot, k;
      slot = headers_seen % host.REPORTS;
      headers_seen++;
      k = snapshot_index(host.report_seq[slot]);
      if (k < 0) continue;
      headers_checked++;
      if (host.report_pulse[slot] !== guard_snapshots[k].offset ||
          host.report_flags[slot][2] !== guard_snapshots[k].mark) begin
        header_misses++;
        fail($sformatf("guard: report of snapshot %0d carries offset %0d and mark %0d, its snapshot %0d and %0d",
                       host.report_seq[slot], signed16(host.report_pulse[slot]), host.report_flags[slot][2],
                       signed16(guard_snapshots[k].offset), guard_snapshots[k].mark));
      end
    end
    #2000;
  end

  // Send reports of every snapshot to the collector
  task automatic reports_on();
    write_register(REPORT_MAC_HIGH_REG, {16'h0, host.report_mac[47:32]});
    write_register(REPORT_MAC_LOW_REG, host.report_mac[31:0]);
    write_register(REPORT_IP_REG, host.report_ip);
    host.report_open = 1;
    write_register(REPORT_PORT_REG, {16'h0, host.report_port});
    header_watch = 1;
  endtask

  // With +report_headers any scenario sends reports once the register port answers, so that a full-size run
  // checks the offset in every report header
  initial begin
    if ($test$plusargs("report_headers")) begin
      wait (ready);
      guard_judging = 1;
      reports_on();
      $display("[%t] reports on, every report header and snapshot offset judged", $realtime);
    end
  end

  // Both links at one frequency, as the radio runs them, so that the true offset holds still
  task automatic links_without_drift();
    tx_drv.own_limit = 0.0;
    rx_drv.own_limit = 0.0;
    tx_drv.own_step  = 0.0;
    rx_drv.own_step  = 0.0;
  endtask

  // Wait for PULSE_OFFSET to read valid
  task automatic wait_pulse_valid(input string what, input real limit_ns, output logic [31:0] value, output bit ok);
    real start;
    start = $realtime;
    ok    = 0;
    while (!ok && $realtime - start < limit_ns) begin
      read_register(PULSE_OFFSET_REG, value);
      if (value[31]) ok = 1;
      else #2000;
    end
    if (!ok) fail($sformatf("%s: PULSE_OFFSET not valid within %s (%h)", what, us(limit_ns), value));
  endtask

  // Retrain the RX link by a clock stop of 30 us, with its pulse moved by a number of RX samples during the
  // stop (positive moves it later)
  real         relock_ns;

  task automatic retrain_rx(input int later_samples, input string what, output bit ok);
    rx_drv.stop_clock(30_000.0);
    #5000;
    rx_drv.abs_word -= later_samples;
    #26_000;
    wait_links(what, ok);
    relock_ns = $realtime;
  endtask

  // The first snapshot captured after a time, or -1
  function automatic int first_snapshot_after(real at_ns);
    for (int k = 0; k < guard_snapshots.size(); k++) if (guard_snapshots[k].captured_ns > at_ns) return k;
    return -1;
  endfunction

  // Hold the third map set after now, check it with the model, and read its pulse fields
  task automatic hold_set_after(input string what, output logic [15:0] seq, output logic [31:0] meta,
                                output logic [31:0] pulse);
    logic [31:0] count;
    bit          matched;
    read_register(CORRELATED_REG, count);
    wait_correlated(count + 3, what, count);
    write_register(CONTROL_REG, control | HOLD);
    check_held_set(what, matched);
    seq = held_seq;
    read_register(MAP_META_REG, meta);
    read_register(MAP_PULSE_OFFSET_REG, pulse);
    write_register(CONTROL_REG, control & ~HOLD);
  endtask

  // One step of a move scenario: retrain with a move, then judge what the guard shows
  task automatic move_step(input int later_samples, input bit enabled, input bit expect_mark, input string what);
    bit          ok;
    logic [31:0] excursions, excursions_after, status, value, meta, pulse;
    logic [15:0] seq;
    int          k, reports_before, marked, unmarked;
    real         step_start;
    reports_before = host.reports_received;
    step_start = $realtime;
    retrain_rx(later_samples, what, ok);
    if (!ok) return;
    read_register(PULSE_EXCURSIONS_REG, excursions);

    // The first snapshot captured after the relock carries its own offset
    wait_pulse_valid(what, 200_000.0, value, ok);
    hold_set_after(what, seq, meta, pulse);
    k = first_snapshot_after(rx_drv.resume_time);
    if (k < 0) fail({what, ": no snapshot captured after the relock"});
    else begin
      $display("[%t] %s: first snapshot after the relock %0d carries offset %0d (true %.3f cycles) and mark %0d, PULSE_OFFSET %0d",
               $realtime, what, guard_snapshots[k].seq, signed16(guard_snapshots[k].offset),
               guard_snapshots[k].true_cycles, guard_snapshots[k].mark, signed16(value[15:0]));
      if (!guard_snapshots[k].judged) fail({what, ": the first snapshot after the relock was not judged"});
      if (guard_snapshots[k].mark !== expect_mark)
        fail($sformatf("%s: first snapshot after the relock carries mark %0d, expected %0d", what,
                       guard_snapshots[k].mark, expect_mark));
    end

    // Registers of the held set, STATUS [10] and PULSE_EXCURSIONS
    k = snapshot_index(seq);
    if (meta[20] !== expect_mark || pulse[16] !== expect_mark)
      fail($sformatf("%s: map set %0d shows MAP_META %h and MAP_PULSE_OFFSET %h, expected mark %0d", what, seq, meta,
                     pulse, expect_mark));
    if (k >= 0 && pulse[15:0] !== guard_snapshots[k].offset)
      fail($sformatf("%s: MAP_PULSE_OFFSET %h of map set %0d, its snapshot carried %0d", what, pulse, seq,
                     signed16(guard_snapshots[k].offset)));
    read_register(STATUS_REG, status);
    read_register(PULSE_EXCURSIONS_REG, excursions_after);
    $display("[%t] %s: map set %0d MAP_META %h MAP_PULSE_OFFSET %h, STATUS %h, PULSE_EXCURSIONS %0d to %0d", $realtime,
             what, seq, meta, pulse, status, excursions, excursions_after);
    if (status[10] !== expect_mark) fail($sformatf("%s: STATUS [10] is %0d, expected %0d", what, status[10], expect_mark));
    if (expect_mark && excursions_after <= excursions)
      fail($sformatf("%s: PULSE_EXCURSIONS stayed at %0d after the relock", what, excursions));
    if (!expect_mark && excursions_after != excursions)
      fail($sformatf("%s: PULSE_EXCURSIONS went from %0d to %0d after the relock, %s", what, excursions,
                     excursions_after, enabled ? "inside the tolerance" : "with the guard disabled"));

    // Reports of snapshots after the relock carry the mark
    #100_000;
    marked = 0;
    unmarked = 0;
    for (int n = reports_before; n < host.reports_received; n++) begin
      int slot, s;
      slot = n % host.REPORTS;
      s = snapshot_index(host.report_seq[slot]);
      if (s < 0 || guard_snapshots[s].captured_ns < rx_drv.resume_time) continue;
      if (host.report_flags[slot][2]) marked++;
      else unmarked++;
    end
    $display("[%t] %s: %0d reports of snapshots after the relock marked, %0d unmarked", $realtime, what, marked,
             unmarked);
    if (marked + unmarked == 0) fail({what, ": no report of a snapshot after the relock"});
    else if ((expect_mark && unmarked != 0) || (!expect_mark && marked != 0))
      fail($sformatf("%s: %0d reports marked and %0d unmarked, expected every one %s", what, marked, unmarked,
                     expect_mark ? "marked" : "unmarked"));
  endtask

  // A retrain that moves the offset, marked with the guard enabled and not with it disabled (Design Review P2,
  // P6). guard_sample_move moves the RX pulse by one RX sample, guard_edge_move across the half-slot edge.
  task automatic scenario_guard_move();
    bit          ok;
    int          move;
    logic [31:0] value, reference;
    links_without_drift();
    if (tx_start_ns + rx_offset_ns < 500.0) tx_start_ns = 500.0 - rx_offset_ns;
    move = (scenario == "guard_edge_move") ? 31 : 1;
    bring_up(ok);
    if (!ok) return;
    guard_judging = 1;
    reports_on();
    report_threshold = case_threshold[0];

    // Reference at the measured offset, tolerance 2
    wait_pulse_valid("bring-up", 200_000.0, value, ok);
    if (!ok) return;
    reference = GUARD_ENABLE | {16'h0, value[15:0]};
    write_register(PULSE_TOLERANCE_REG, 32'd2);
    write_register(PULSE_REFERENCE_REG, reference);
    expect_register(PULSE_REFERENCE_REG, reference, "PULSE_REFERENCE");
    $display("[%t] %s: reference %0d cycles, tolerance 2, RX pulse moved by %0d samples in each retrain", $realtime,
             scenario, signed16(value[15:0]), move);

    move_step(move, 1, 1, $sformatf("guard enabled, RX pulse %0d samples later", move));
    move_step(-move, 1, 0, "guard enabled, RX pulse back");
    write_register(PULSE_REFERENCE_REG, reference & ~GUARD_ENABLE);
    move_step(move, 0, 0, $sformatf("guard disabled, RX pulse %0d samples later", move));
    move_step(-move, 0, 0, "guard disabled, RX pulse back");
  endtask

  // PULSE_OFFSET invalid through a clock outage of either link and valid after the relock, and the first
  // snapshot after each relock with its own offset (Design Review P2 and P5)
  task automatic scenario_guard_outage();
    bit          ok;
    logic [31:0] value, earlier, status, excursions, excursions_after;
    real         stop_at, valid_at;
    int          k, invalid_reads;
    string       what;
    links_without_drift();
    bring_up(ok);
    if (!ok) return;
    guard_judging = 1;
    wait_pulse_valid("bring-up", 200_000.0, earlier, ok);
    if (!ok) return;
    write_register(PULSE_TOLERANCE_REG, 32'd2);
    write_register(PULSE_REFERENCE_REG, GUARD_ENABLE | {16'h0, earlier[15:0]});
    read_register(PULSE_EXCURSIONS_REG, excursions);
    for (int rx = 1; rx >= 0; rx--) begin
      what = $sformatf("%s clock outage of 100 us", rx ? "RX" : "TX");
      stop_at = $realtime;
      if (rx) rx_drv.stop_clock(100_000.0);
      else    tx_drv.stop_clock(100_000.0);

      // Read through the outage once the clock has been missed
      invalid_reads = 0;
      #40_000;
      while ($realtime - stop_at < 95_000.0) begin
        read_register(PULSE_OFFSET_REG, value);
        read_register(STATUS_REG, status);
        invalid_reads++;
        if (value[31] || status[12])
          fail($sformatf("%s: PULSE_OFFSET %h and STATUS %h %s into the outage, valid bit set", what, value, status,
                         us($realtime - stop_at)));
        #5000;
      end

      // Valid again only from a marker after the relock
      wait_links(what, ok);
      if (!ok) return;
      relock_ns = $realtime;
      wait_pulse_valid(what, 200_000.0, value, ok);
      valid_at = $realtime;
      if (!ok) return;
      if (last_marker_ns < (rx ? rx_drv.resume_time : tx_drv.resume_time))
        fail($sformatf("%s: PULSE_OFFSET reads valid with no slot marker since the clock returned", what));
      $display("[%t] %s: %0d reads invalid during the outage, PULSE_OFFSET %0d valid %s after the stop, %0d before it",
               $realtime, what, invalid_reads, signed16(value[15:0]), us(valid_at - stop_at), signed16(earlier[15:0]));
      if ($signed(value[15:0]) - $signed(earlier[15:0]) > 1 || $signed(earlier[15:0]) - $signed(value[15:0]) > 1)
        fail($sformatf("%s: PULSE_OFFSET moved from %0d to %0d with the links unchanged", what,
                       signed16(earlier[15:0]), signed16(value[15:0])));
      check_set_after_event(what, ok);
      k = first_snapshot_after(rx ? rx_drv.resume_time : tx_drv.resume_time);
      if (k < 0) fail({what, ": no snapshot captured after the relock"});
      else begin
        $display("[%t] %s: first snapshot after the relock %0d carries offset %0d (true %.3f cycles) and mark %0d",
                 $realtime, what, guard_snapshots[k].seq, signed16(guard_snapshots[k].offset),
                 guard_snapshots[k].true_cycles, guard_snapshots[k].mark);
        if (!guard_snapshots[k].judged || guard_snapshots[k].mark)
          fail({what, ": the first snapshot after the relock was not judged or was marked"});
      end
    end

    // An unmoved offset is never marked
    read_register(STATUS_REG, status);
    read_register(PULSE_EXCURSIONS_REG, excursions_after);
    if (status[10] || excursions_after != excursions)
      fail($sformatf("outages: STATUS %h, PULSE_EXCURSIONS %0d to %0d with the offset unchanged", status, excursions,
                     excursions_after));
  endtask

  // Send a release write and an access right behind it, and return the access's answer
  task automatic release_then_read(input logic [31:0] release_value, input logic [31:0] address, input string what,
                                   output bit found, output logic [7:0] status, output logic [31:0] data);
    logic [15:0] write_seq, read_seq;
    bit          written;
    host.claim();
    host.write_data[0] = release_value;
    host.send_claimed(8'd2, 1, CONTROL_REG, write_seq);
    host.send_request(8'd1, 1, address, read_seq);
    control = release_value;
    host.wait_response(write_seq, host.timeout_ns, written);
    if (!written || host.last_status != 0) fail($sformatf("%s: release write failed", what));
    host.wait_response(read_seq, host.timeout_ns, found);
    status = host.last_status;
    data   = host.last_data[0];
  endtask

  // Cycles of clk_corr from the end of its reset to the next request of the corr bus
  real         corr_release_ns = 0.0;
  real         corr_request_ns = 0.0;
  real         corr_request_rise = 0.0;
  logic        corr_request_before = 1'b0;

  always @(negedge dut.rst_corr) corr_release_ns = $realtime;
  always @(posedge dut.clk_corr) begin
    if (dut.rst_corr === 1'b0 && dut.cbus_req === 1'b1 && corr_request_ns < corr_release_ns) corr_request_ns = $realtime;
    if (dut.cbus_req === 1'b1 && corr_request_before !== 1'b1) corr_request_rise = $realtime;
    corr_request_before = dut.cbus_req;
  end

  // Each domain reset alone in mid-traffic with an access right after it ends, the register file's sum limit,
  // and PULSE_REFERENCE kept through link resets and cleared by a clk_host reset
  task automatic scenario_guard_resets();
    bit          ok, found, any;
    logic [7:0]  status;
    logic [31:0] value, reference, snapshots;
    real         t0, corr_cycles, first_gap, request_ns, release_after;
    int          answered_zero, answered_three;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "before resets", ok);

    // Sum limit of the register file
    host.try_access(8'd2, START_REG, 32'd4095, host.timeout_ns, found, status, value);
    if (!found || status != 0) fail($sformatf("START_OFFSET 4095 answered status %0d", status));
    host.try_access(8'd2, LAG_REG, 32'd1524, host.timeout_ns, found, status, value);
    read_register(LAG_REG, value);
    if (!found || status != 4 || value != case_lag[0])
      fail($sformatf("LAG_OFFSET 1524 (sum 5,619) answered status %0d and left LAG_OFFSET %0d, expected 4 and %0d",
                     status, value, case_lag[0]));
    host.try_access(8'd2, LAG_REG, 32'd1523, host.timeout_ns, found, status, value);
    read_register(LAG_REG, value);
    if (!found || status != 0 || value != 1523)
      fail($sformatf("LAG_OFFSET 1523 (sum 5,618) answered status %0d and left LAG_OFFSET %0d", status, value));
    else $display("[%t] sum 5,619 refused with status 4, sum 5,618 taken", $realtime);
    write_register(LAG_REG, case_lag[0]);
    write_register(START_REG, case_start[0]);

    // Guard settings that the link resets must keep
    reference = GUARD_ENABLE | 32'h0000_7123;
    write_register(PULSE_REFERENCE_REG, reference);
    write_register(PULSE_TOLERANCE_REG, 32'd7);

    // sclk_tx and sclk_rx: the access right behind the release reads PULSE_OFFSET, which must be invalid
    for (int kind = 1; kind <= 2; kind++) begin
      logic [31:0] bit_mask;
      string       what;
      bit_mask = (kind == 1) ? TX_RESET : RX_RESET;
      what = (kind == 1) ? "sclk_tx soft reset" : "sclk_rx soft reset";
      random_wait(1, 20);
      write_register(CONTROL_REG, control | bit_mask);
      #5000;
      release_then_read(control & ~bit_mask, PULSE_OFFSET_REG, what, found, status, value);
      if (!found || status != 0 || value[31])
        fail($sformatf("%s: PULSE_OFFSET right after the release answered found %0d, status %0d, %h", what, found,
                       status, value));
      else $display("[%t] %s: PULSE_OFFSET right after the release reads %h, invalid", $realtime, what, value);
      expect_register(PULSE_REFERENCE_REG, reference, {what, ": PULSE_REFERENCE kept"});
      expect_register(PULSE_TOLERANCE_REG, 32'd7, {what, ": PULSE_TOLERANCE kept"});
      wait_links(what, ok);
      if (!ok) return;
      check_set_after_event(what, ok);
    end

    // clk_corr: reads swept across the end of a reset held by the PLL lock, the release 4 ns later each time,
    // half a clk_host cycle, so that one of them starts in the first cycle that the bridge can serve
    begin
      logic [15:0] seq;
      t0 = $realtime;
      host.send_request(8'd1, 1, SNAPSHOTS_REG, seq);
      host.wait_response(seq, host.timeout_ns, found);
      request_ns = corr_request_rise - t0;
      $display("[%t] clk_corr reset: a read reaches the corr bus %.1f ns after it is sent", $realtime, request_ns);
    end
    answered_zero  = 0;
    answered_three = 0;
    first_gap      = 1.0e9;
    for (int step = 0; step < 60; step++) begin
      logic [15:0] seq;
      force dut.corr_pll_lock = 1'b0;
      #3000;
      t0 = $realtime;
      host.send_request(8'd1, 1, SNAPSHOTS_REG, seq);
      release_after = request_ns - 250.0 + real'(step) * 4.0 - ($realtime - t0);
      if (release_after > 0.0) #(release_after);
      release dut.corr_pll_lock;
      host.wait_response(seq, host.timeout_ns, found);
      if (!found) begin
        fail($sformatf("clk_corr reset, step %0d: no answer", step));
        continue;
      end
      if (host.last_status == 3) answered_three++;
      else if (host.last_status == 0 && host.last_data[0] == 0) begin
        answered_zero++;
        corr_cycles = (corr_request_ns - corr_release_ns) / (1000.0 / 90.0);
        if (corr_request_ns > corr_release_ns && corr_cycles < first_gap) first_gap = corr_cycles;
      end else
        fail($sformatf("clk_corr reset, step %0d: SNAPSHOTS answered status %0d, %h", step, host.last_status,
                       host.last_data[0]));
      #2000;
    end
    $display("[%t] clk_corr reset: %0d reads answered status 3, %0d answered SNAPSHOTS 0, the earliest reached the corr bus %.1f cycles after the reset ended",
             $realtime, answered_three, answered_zero, first_gap);
    if (answered_three == 0 || answered_zero == 0)
      fail("clk_corr reset: the sweep did not cross the end of the reset");
    read_register(STATUS_REG, value);
    if (value[8]) fail($sformatf("clk_corr reset: STATUS %h after the sweep", value));
    check_set_after_event("clk_corr reset", ok);

    // clk_host: reset by its PLL lock; the read sent at the release is lost or answered from the defaults
    random_wait(1, 20);
    force dut.host_pll_lock = 1'b0;
    #3000;
    release dut.host_pll_lock;
    t0 = $realtime;

    // Reads from the release on, each given 5 us, until one is answered; the first answer must be right
    found = 0;
    for (int attempt = 0; attempt < 40 && !found; attempt++)
      host.try_access(8'd1, PULSE_REFERENCE_REG, 0, 5_000.0, found, status, value);
    if (!found) fail("clk_host reset: no read answered within 200 us of the release");
    else if (status != 0 || value != 0)
      fail($sformatf("clk_host reset: the first read answered after the release gave status %0d, %h", status, value));
    else $display("[%t] clk_host reset: the first read answered, %s after the release, reads PULSE_REFERENCE %h",
                  $realtime, us($realtime - t0), value);
    #20_000;
    control = 0;
    shadow_nco   = 0;
    shadow_norm  = 0;
    shadow_basis = 0;
    expect_register(PULSE_REFERENCE_REG, 32'h0, "clk_host reset: PULSE_REFERENCE cleared");
    expect_register(PULSE_TOLERANCE_REG, 32'h0, "clk_host reset: PULSE_TOLERANCE cleared");
    expect_register(VERSION_REG, 32'h0001_0002, "clk_host reset: VERSION");
    read_register(STATUS_REG, value);
    if (value[10]) fail($sformatf("clk_host reset: STATUS %h shows an excursion with the guard disabled", value));

    // Settings back, then a map set
    wait_links("clk_host reset", ok);
    if (!ok) return;
    for (int i = 0; i < config_count[0]; i++) write_register(config_address[0][i], config_value[0][i]);
    if (!control[0]) write_register(CONTROL_REG, control | RUN);
    check_set_after_event("clk_host reset", ok);
  endtask

  // Read the seven cause counters, DISCARDS and WRONG_TAG
  task automatic read_causes(output logic [31:0] counts [CAUSES + 2]);
    for (int c = 0; c < CAUSES; c++) read_register(DISCARD_LINK_REG + 32'(4 * c), counts[c]);
    read_register(DISCARDS_REG, counts[CAUSES]);
    read_register(WRONG_TAG_REG, counts[CAUSES + 1]);
  endtask

  // Judge one step of the discard scenario: each counter moved by what the ports showed, the counters sum to
  // DISCARDS, and the provoked cause moved
  task automatic judge_causes(input logic [31:0] earlier [CAUSES + 2], input int ports_before [CAUSES],
                              input int discards_before, input int wrong_before, input int cause, input bit other_ok,
                              input string what, output bit provoked);
    logic [31:0] later [CAUSES + 2];
    int          sum, moved;
    string       line;
    #30_000;
    read_causes(later);
    sum  = 0;
    line = "";
    for (int c = 0; c < CAUSES; c++) begin
      moved = int'(later[c] - earlier[c]);
      sum  += moved;
      if (moved != port_causes[c] - ports_before[c])
        fail($sformatf("%s: %s counter rose by %0d, capture control discarded %0d for it", what, cause_names[c],
                       moved, port_causes[c] - ports_before[c]));
      if (c != cause && moved != 0 && !(other_ok && c == 0))
        fail($sformatf("%s: %s counter rose by %0d", what, cause_names[c], moved));
      if (moved != 0) line = {line, $sformatf(" %s %0d", cause_names[c], moved)};
    end
    provoked = later[cause] != earlier[cause];
    if (int'(later[CAUSES] - earlier[CAUSES]) != sum || sum != port_discards - discards_before)
      fail($sformatf("%s: DISCARDS rose by %0d, the counters by %0d, capture control discarded %0d", what,
                     later[CAUSES] - earlier[CAUSES], sum, port_discards - discards_before));
    if (int'(later[CAUSES + 1] - earlier[CAUSES + 1]) != port_wrong_tags - wrong_before)
      fail($sformatf("%s: WRONG_TAG rose by %0d, %0d wrong-tag completions were dropped", what,
                     later[CAUSES + 1] - earlier[CAUSES + 1], port_wrong_tags - wrong_before));
    $display("[%t] %s: DISCARDS +%0d (%s ), WRONG_TAG +%0d", $realtime, what, later[CAUSES] - earlier[CAUSES], line,
             later[CAUSES + 1] - earlier[CAUSES + 1]);
  endtask

  logic [7:0]  forced_generation;

  // Every discard cause provoked and counted once under its own counter (Design Review P4)
  task automatic scenario_guard_discards();
    bit          ok, provoked;
    logic [31:0] earlier [CAUSES + 2];
    logic [31:0] value, status;
    int          ports_before [CAUSES];
    int          discards_before, wrong_before, total_wrong;
    longint      slot;
    string       what;
    links_without_drift();
    if (tx_start_ns + rx_offset_ns < 500.0) tx_start_ns = 500.0 - rx_offset_ns;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "before the discards", ok);
    total_wrong = port_wrong_tags;

    for (int cause = 0; cause < CAUSES; cause++) begin
      provoked = 0;
      for (int attempt = 0; attempt < 3 && !provoked; attempt++) begin
        read_causes(earlier);
        ports_before    = port_causes;
        discards_before = port_discards;
        wrong_before    = port_wrong_tags;
        random_wait(1, 10);
        case (cause)
          0: begin
            what = "RX soft reset while a bank is armed";
            write_register(CONTROL_REG, control | RX_RESET);
            #3000;
            write_register(CONTROL_REG, control & ~RX_RESET);
            wait_links(what, ok);
          end
          1: begin
            what = "pulse token lost in its crossing";
            force dut.u_capture.token_valid = 1'b0;
            #20_000;
            release dut.u_capture.token_valid;
            #40_000;
          end
          2: begin
            what = "bad TX frame word inside the basis window";
            slot = tx_drv.current_slot() + 1;
            tx_drv.corrupt_word(slot, (tx_window_start() + tx_window_end()) / 2, 0);
            wait_slot_position(0, slot + 1, 0);
          end
          3: begin
            what = "bad RX frame word inside the RX window";
            slot = rx_drv.current_slot() + 1;
            rx_drv.corrupt_word(slot, (rx_window_start() + rx_window_end()) / 2, 0);
            wait_slot_position(1, slot + 1, 0);
          end
          4: begin
            // The RX pulse leads, and START_OFFSET 64 opens its window before the token comes
            what = "START_OFFSET 64 with the RX pulse ahead";
            write_register(START_REG, 32'd64);
            value = earlier[4];
            for (int t = 0; t < 200 && value == earlier[4]; t++) begin
              #1000;
              read_register(DISCARD_LINK_REG + 32'd16, value);
            end
            write_register(START_REG, case_start[0]);
          end
          5: begin
            // Move the RX pulse 4 us later in a retrain, then ask for a sum that the RX engine must refuse
            what = "START_OFFSET + LAG_OFFSET 5,618 with the RX pulse behind";
            if (attempt == 0) begin
              retrain_rx(123, "RX pulse moved 4 us later", ok);
              read_causes(earlier);
              ports_before    = port_causes;
              discards_before = port_discards;
              wrong_before    = port_wrong_tags;
            end
            write_register(START_REG, 32'd4095);
            write_register(LAG_REG, 32'd1523);
            value = earlier[5];
            for (int t = 0; t < 200 && value == earlier[5]; t++) begin
              #1000;
              read_register(DISCARD_LINK_REG + 32'd20, value);
            end
            read_register(STATUS_REG, status);
            if (!status[11]) fail($sformatf("%s: STATUS %h does not show the refusal", what, status));
            write_register(LAG_REG, case_lag[0]);
            write_register(START_REG, case_start[0]);
          end
          default: begin
            what = "TX completion with another generation";
            forced_generation = ~dut.u_capture.tx_generation;
            force dut.u_capture.tx_generation = forced_generation;
            #20_000;
            release dut.u_capture.tx_generation;
          end
        endcase
        judge_causes(earlier, ports_before, discards_before, wrong_before, cause, cause == 5 && attempt == 0, what,
                     provoked);
        if (!provoked) $display("[%t] NOTE %s: not provoked in attempt %0d", $realtime, what, attempt + 1);
      end
      if (!provoked) fail($sformatf("%s: the %s counter never rose", what, cause_names[cause]));
      if (cause == 5) begin
        check_set_after_event("after the refusals", ok);
        read_register(STATUS_REG, status);
        if (status[11]) fail($sformatf("after the refusals: STATUS %h still shows the refusal", status));
      end
    end
    $display("[%t] %0d wrong-tag completions over the causes", $realtime, port_wrong_tags - total_wrong);
    if (port_wrong_tags == total_wrong) fail("no completion with a wrong tag was seen, so WRONG_TAG was not reached");
    check_set_after_event("after the discards", ok);
  endtask

  task automatic run_guard_scenario();
    void'($value$plusargs("offset_constant=%f", offset_constant));
    case (scenario)
      "guard_sample_move", "guard_edge_move": scenario_guard_move();
      "guard_outage":   scenario_guard_outage();
      "guard_resets":   scenario_guard_resets();
      "guard_discards": scenario_guard_discards();
      default:          fail($sformatf("unknown scenario %s", scenario));
    endcase
  endtask

  // Offsets and headers judged over the run
  function automatic void guard_summary();
    if (!guard_judging) return;
    $display("[%t] guard: %0d slot markers judged (delta - d %.3f to %.3f cycles), %0d snapshots judged, %0d report headers checked",
             $realtime, markers_judged, marker_error_low, marker_error_high, snapshots_judged, headers_checked);
    if (markers_judged == 0) fail("guard: no slot marker judged");
    if (snapshots_judged == 0) fail("guard: no snapshot offset judged");
    if (header_watch && headers_checked == 0) fail("guard: no report header checked");
  endfunction
