// Reports after a clk_corr reset that cuts one, included in pim_tb

  real corr_reset_rise = 0.0;

  always @(posedge dut.rst_corr) corr_reset_rise = $realtime;

  // Set run and clear it in the next request, so that one snapshot is armed
  task automatic pulse_run(input string what);
    logic [15:0] seq [2];
    bit          found;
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
  endtask

  // Wait until the correlator publishes a map set, and take its sequence number
  task automatic wait_readable(input real limit_ns, output bit ok, output logic [15:0] seq, output real at);
    real start;
    start = $realtime;
    ok    = 0;
    seq   = 0;
    at    = 0.0;
    while (!ok && $realtime - start < limit_ns) begin
      @(posedge dut.clk_corr);
      if (dut.rst_corr === 1'b0 && dut.u_correlator.set_done === 1'b1) begin
        at = $realtime;
        #1;
        seq = dut.u_correlator.map_meta.seq;
        ok  = 1;
      end
    end
  endtask

  // One snapshot from a pulse of run, tried up to three times
  task automatic one_snapshot(input string what, output bit ok, output logic [15:0] seq, output real at);
    ok = 0;
    for (int attempt = 0; attempt < 3 && !ok; attempt++) begin
      pulse_run(what);
      wait_readable(200_000.0, ok, seq, at);
      if (!ok) $display("[%t] NOTE %s: no map set after a pulse of run, trying again", $realtime, what);
    end
    if (!ok) fail($sformatf("%s: no map set after three pulses of run", what));
    else $display("[%t] %s: map set of snapshot %0d readable", $realtime, what, seq);
  endtask

  // Wait for the datagram of one snapshot among those received since a count
  task automatic wait_report(input logic [15:0] seq, input int after, input real limit_ns, output int slot,
                             output real at);
    real start;
    start = $realtime;
    slot  = -1;
    at    = 0.0;
    while (slot < 0 && $realtime - start < limit_ns) begin
      for (int n = after; n < host.reports_received; n++)
        if (slot < 0 && host.report_seq[n % host.REPORTS] == seq) slot = n % host.REPORTS;
      if (slot < 0) #100;
    end
    at = $realtime;
  endtask

  // A datagram is the whole report of a case, header included
  function automatic bit whole_report(int slot, int c, logic [7:0] generation);
    return host.report_flags[slot][1:0] == ((case_detections[c] == 0) ? 2'b10 : 2'b00) &&
           host.report_generation[slot] == generation && report_fits(slot, c, 1);
  endfunction

  task automatic scenario_corr_reset_report();
    bit          ok;
    int          slot, b_case, b_count, c_count, a_whole;
    logic [15:0] seq_a, seq_b, seq_c;
    logic [31:0] value, drops, sent, drops_after, sent_after;
    logic [7:0]  generation;
    logic [31:0] destination [3];
    logic [31:0] destination_address [3];
    real         readable_at, report_at, report_time, aimed_at;
    int          received;
    string       what;

    // Case 0 at PEAK_THRESHOLD 0 with 128 records, case 1 on the same link data at 600
    if (cases != 2 || case_detections[0] != 128 || case_detections[1] < 0 || case_threshold[0] != 0 ||
        case_threshold[1] != 600) begin
      fail("corr_reset_report needs its case at threshold 0 with 128 records and its twin at 600");
      return;
    end
    bring_up(ok);
    if (!ok) return;
    stop_arming("bring-up", value);
    read_register(GENERATION_REG, value);
    generation       = value[7:0];
    report_delay     = case_delay[0];
    report_threshold = 0;

    // Report destination and port
    destination         = '{{16'h0, host.report_mac[47:32]}, host.report_mac[31:0], host.report_ip};
    destination_address = '{REPORT_MAC_HIGH_REG, REPORT_MAC_LOW_REG, REPORT_IP_REG};
    for (int k = 0; k < 3; k++) agent_write(destination_address[k], destination[k]);
    host.report_open = 1;
    agent_write(REPORT_PORT_REG, {16'h0, host.report_port});

    for (int round = 0; round < two; round++) begin
      b_case = round;
      what   = $sformatf("round %0d", round);
      agent_write(THRESHOLD_REG, 0);
      report_threshold = 0;
      #20_000;

      // Time a whole report at threshold 0 from its map set to its last fragment
      received = host.reports_received;
      one_snapshot({what, ", timing snapshot"}, ok, seq_a, readable_at);
      if (!ok) return;
      wait_report(seq_a, received, 3_000_000.0, slot, report_at);
      if (slot < 0) begin
        fail($sformatf("%s: no report of the timing snapshot %0d within 3 ms", what, seq_a));
        return;
      end
      if (!whole_report(slot, 0, generation)) begin
        fail($sformatf("%s: report of the timing snapshot %0d differs from %s", what, seq_a, case_name[0]));
        show_report(slot, 0);
      end
      report_time = report_at - readable_at;
      $display("[%t] %s: REPORT of snapshot %0d, %0d records, %s after its map set became readable", $realtime, what,
               seq_a, host.report_count[slot], us(report_time));
      #50_000;

      // Snapshot A, cut by a clk_corr reset halfway through its report
      read_register(REPORT_DROPS_REG, drops);
      read_register(REPORTS_SENT_REG, sent);
      received = host.reports_received;
      one_snapshot({what, ", snapshot A"}, ok, seq_a, readable_at);
      if (!ok) return;
      aimed_at = readable_at + report_time / 2.0;
      if (aimed_at > $realtime) #(aimed_at - $realtime);
      agent_write(CONTROL_REG, control | CORR_RESET);
      $display("[%t] %s: clk_corr reset: asserted %s after snapshot %0d became readable, %0d report(s) since",
               $realtime, what, us(corr_reset_rise - readable_at), seq_a, host.reports_received - received);
      if (corr_reset_rise < readable_at || corr_reset_rise > readable_at + 0.75 * report_time ||
          host.reports_received != received)
        fail($sformatf("%s: the clk_corr reset, %s after the map set, did not cut a report that takes %s", what,
                       us(corr_reset_rise - readable_at), us(report_time)));
      #5000;
      agent_write(CONTROL_REG, control & ~CORR_RESET);
      #20_000;
      agent_write(THRESHOLD_REG, case_threshold[b_case]);
      report_threshold = case_threshold[b_case];

      // Snapshot B on the same link data, then C to see that no later datagram carries A's records
      one_snapshot({what, ", snapshot B"}, ok, seq_b, readable_at);
      if (!ok) return;
      wait_report(seq_b, received, 3_000_000.0, slot, report_at);
      if (slot < 0) fail($sformatf("%s: no report of snapshot B (%0d) within 3 ms", what, seq_b));
      one_snapshot({what, ", snapshot C"}, ok, seq_c, readable_at);
      if (!ok) return;
      wait_report(seq_c, received, 3_000_000.0, slot, report_at);
      if (slot < 0) fail($sformatf("%s: no report of snapshot C (%0d) within 3 ms", what, seq_c));
      #50_000;
      read_register(REPORT_DROPS_REG, drops_after);
      read_register(REPORTS_SENT_REG, sent_after);

      // Every datagram since A: A's whole report at most, then B's and C's, each whole
      b_count = 0;
      c_count = 0;
      a_whole = 0;
      for (int n = received; n < host.reports_received; n++) begin
        slot = n % host.REPORTS;
        $display("[%t] %s: REPORT of snapshot %0d, %0d records, flags %b, %0d fragment(s)", $realtime, what,
                 host.report_seq[slot], host.report_count[slot], host.report_flags[slot][1:0],
                 host.report_pieces[slot]);
        if (host.report_seq[slot] == seq_b || host.report_seq[slot] == seq_c) begin
          if (host.report_seq[slot] == seq_b) b_count++;
          else                                c_count++;
          if (!whole_report(slot, b_case, generation)) begin
            fail($sformatf("%s: report of snapshot %s (%0d) is not the whole report of %s", what,
                           (host.report_seq[slot] == seq_b) ? "B" : "C", host.report_seq[slot], case_name[b_case]));
            show_report(slot, b_case);
          end
        end else if (host.report_seq[slot] == seq_a && b_count == 0 && c_count == 0 && a_whole == 0 &&
                     whole_report(slot, 0, generation)) begin
          a_whole++;
        end else begin
          fail($sformatf("%s: report of snapshot %0d with %0d records, neither A whole before B nor B or C", what,
                         host.report_seq[slot], host.report_count[slot]));
          show_report(slot, (host.report_seq[slot] == seq_a) ? 0 : b_case);
        end
      end
      if (b_count != 1 || c_count != 1)
        fail($sformatf("%s: %0d reports of snapshot B (%0d) and %0d of C (%0d), expected one each", what, b_count,
                       seq_b, c_count, seq_c));

      // Each datagram counts as sent, and the cut snapshot counts nowhere
      $display("[%t] %s: REPORTS_SENT %0d to %0d, REPORT_DROPS %0d to %0d, %0d datagrams, A %s", $realtime, what, sent,
               sent_after, drops, drops_after, host.reports_received - received, a_whole ? "whole" : "not sent");
      if (sent_after - sent != host.reports_received - received || drops_after != drops)
        fail($sformatf("%s: REPORTS_SENT rose by %0d and REPORT_DROPS by %0d for %0d datagrams", what,
                       sent_after - sent, drops_after - drops, host.reports_received - received));
    end
  endtask
