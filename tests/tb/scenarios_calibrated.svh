// Reports with a lag offset, a start offset and a fractional internal delay

  // Distance in mm from a record's delay, by the peak unit's rule
  function automatic logic [31:0] formula_distance(logic [23:0] delay, logic [23:0] internal_delay);
    longint product;
    product = (longint'(delay) - longint'(internal_delay)) * 64'sd319778622;
    return 32'((product + (64'sd1 <<< 23)) >>> 24);
  endfunction

  // Check each record of a report against the distance rule and the lag range, and count the signs.
  // +spoil_rule=N adds N / 256 sample to the internal delay of the rule, to show that the check fails.
  task automatic check_record_fields(input int slot, input string what, inout int negative, inout int positive);
    logic [189:0] record;
    logic [23:0]  delay, rule_delay;
    logic [31:0]  distance, expected;
    int           wrong, outside, spoil;
    spoil = 0;
    void'($value$plusargs("spoil_rule=%d", spoil));
    rule_delay = report_delay[23:0] + 24'(spoil);
    wrong   = 0;
    outside = 0;
    for (int r = 0; r < host.report_count[slot]; r++) begin
      record   = host.report_record[slot][r];
      delay    = record[167:144];
      distance = record[143:112];
      expected = formula_distance(delay, rule_delay);
      if (distance !== expected) begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("%s: record %0d has delay %h and distance %0d mm, the rule gives %0d mm", what, r, delay,
                         $signed(distance), $signed(expected)));
      end
      if (delay < 24'(256 * case_lag[0]) || delay >= 24'(256 * (case_lag[0] + N_LAG))) begin
        outside++;
        if (outside == 1)
          fail($sformatf("%s: record %0d has delay %h outside lags %0d to %0d", what, r, delay, case_lag[0],
                         case_lag[0] + N_LAG - 1));
      end
      if ($signed(distance) < 0) negative++;
      else                       positive++;
    end
    if (wrong + outside > 0)
      $display("[%t] %s: %0d of %0d records break the distance rule, %0d lie outside the lags", $realtime, what,
               wrong, host.report_count[slot], outside);
  endtask

  task automatic scenario_calibrated();
    bit          ok;
    int          slot;
    int          negative, positive;
    logic [31:0] value;
    logic [31:0] low_threshold;
    logic [31:0] destination [3];
    logic [31:0] destination_address [3];
    string       what;
    low_threshold = case_threshold[cases - 1];
    if (cases < 2 || case_detections[0] < 1 || case_detections[cases - 1] < 1 || case_lag[0] == 0 ||
        case_start[0] == 64 || case_delay[0][7:0] == 0 || low_threshold == case_threshold[0]) begin
      fail({"calibrated needs a case with a lag offset, a start offset other than 64 and an internal delay with a ",
            "fraction, with its detections at a second threshold"});
      return;
    end
    bring_up(ok);
    if (!ok) return;
    report_threshold = case_threshold[0];
    report_delay     = case_delay[0];
    read_register(GENERATION_REG, value);
    report_generation = value[7:0];
    $display("[%t] calibrated: start offset %0d, lag offset %0d, internal delay %h (%.4f samples)", $realtime,
             case_start[0], case_lag[0], case_delay[0], real'(case_delay[0]) / 256.0);

    // Report destination, then reports of back-to-back snapshots until arming stops
    destination         = '{{16'h0, host.report_mac[47:32]}, host.report_mac[31:0], host.report_ip};
    destination_address = '{REPORT_MAC_HIGH_REG, REPORT_MAC_LOW_REG, REPORT_IP_REG};
    for (int k = 0; k < 3; k++) agent_write(destination_address[k], destination[k]);
    report_checking  = 1;
    report_phase     = "calibrated stream";
    host.report_open = 1;
    agent_write(REPORT_PORT_REG, {16'h0, host.report_port});
    stop_arming("calibrated stream", value);

    // One whole report at each threshold, every record equal to the model's
    negative = 0;
    positive = 0;
    for (int round = 0; round < two; round++) begin
      what = (round == 0) ? "calibrated" : "calibrated, low threshold";
      report_phase = what;
      if (round == 1) begin
        agent_write(THRESHOLD_REG, low_threshold);
        report_threshold = low_threshold;
      end
      single_snapshot(what, ok);
      if (!ok) return;
      check_last_report(what, slot);
      if (slot < 0) return;
      check_record_fields(slot, what, negative, positive);
    end
    #10_000;
    if (reports_checked != host.reports_received)
      fail($sformatf("%0d of %0d reports checked", reports_checked, host.reports_received));
    $display("[%t] calibrated: %0d records checked against the distance rule, %0d at a negative distance", $realtime,
             negative + positive, negative);
    if (negative == 0 || positive == 0)
      fail($sformatf("calibrated: %0d negative and %0d positive distances, both signs needed", negative, positive));
  endtask
