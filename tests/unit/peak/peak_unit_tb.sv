// Peak unit testbench

`timescale 1ns / 1ps

module peak_unit_tb;
  import pim_pkg::*;
  import peak_pkg::*;

  localparam int READ_LATENCY = 5;
  localparam int MAX_CASES = 8;
  localparam int MAX_SNAPSHOTS = 64;
  localparam int MAX_RECORDS = 128;
  localparam int SETTLE_LIMIT = 2_000_000;

  // ---------------------------------------------------------------------
  // Clocks and resets

  logic clk = 1'b0;
  logic clk_host = 1'b0;
  logic rst = 1'b1;
  logic rst_host = 1'b1;

  always #5.556 clk = !clk;
  always #4.0 clk_host = !clk_host;

  // ---------------------------------------------------------------------
  // Device under test

  logic                peak_rd_en;
  logic                peak_rd_bank;
  logic [13:0]         peak_rd_addr;
  logic [35:0]         peak_rd_data;
  logic                stream_done = 1'b0;
  logic [2:0]          stream_done_stream = '0;
  logic                stream_done_bank = 1'b0;
  logic                snapshot_take = 1'b0;
  logic [31:0]         peak_threshold = '0;
  logic [23:0]         internal_delay = '0;
  logic [11:0]         lag_offset = '0;
  logic [15:0]         seq = '0;
  logic [7:0]          generation = '0;
  logic [19:0]         selection = '0;
  logic [15:0]         pulse_offset = '0;
  logic                pulse_mark = 1'b0;
  logic                det_valid;
  logic [REPORT_W-1:0] det_data;
  logic                det_last;
  logic                det_ready = 1'b0;

  peak_unit #(.READ_LATENCY(READ_LATENCY)) dut (.*);

  // ---------------------------------------------------------------------
  // Map store model with the read latency of the correlator's map store

  logic [35:0] store [2][MAP_WORDS];
  logic [13:0] read_addr [READ_LATENCY-1];
  logic        read_bank [READ_LATENCY-1];

  always_ff @(posedge clk) begin
    read_addr[0] <= peak_rd_addr;
    read_bank[0] <= peak_rd_bank;
    for (int d = 1; d < READ_LATENCY - 1; d++) begin
      read_addr[d] <= read_addr[d-1];
      read_bank[d] <= read_bank[d-1];
    end
    peak_rd_data <= store[read_bank[READ_LATENCY-2]][read_addr[READ_LATENCY-2]];
  end

  // ---------------------------------------------------------------------
  // Cases and plan

  int          case_count = 0;
  logic [35:0] case_maps [MAX_CASES][MAP_WORDS];
  logic [DETECTION_W-1:0] case_records [MAX_CASES][MAX_RECORDS];
  int          case_record_count [MAX_CASES];
  logic [11:0] case_lag_offset [MAX_CASES];
  logic [23:0] case_internal_delay [MAX_CASES];
  logic [31:0] case_threshold [MAX_CASES];
  logic [11:0] case_shifts [MAX_CASES];
  logic [7:0]  case_basis_select [MAX_CASES];
  string       case_name [MAX_CASES];

  int          snapshot_count = 0;
  int          plan_case [MAX_SNAPSHOTS];
  logic        plan_bank [MAX_SNAPSHOTS];
  logic [15:0] plan_seq [MAX_SNAPSHOTS];
  logic [7:0]  plan_generation [MAX_SNAPSHOTS];
  logic [19:0] plan_selection [MAX_SNAPSHOTS];
  logic [15:0] plan_pulse_offset [MAX_SNAPSHOTS];
  logic        plan_pulse_mark [MAX_SNAPSHOTS];
  bit          plan_override [MAX_SNAPSHOTS];
  longint      plan_first_event [MAX_SNAPSHOTS];
  longint      plan_last_event [MAX_SNAPSHOTS];

  int passed = 0;
  int failed = 0;

  function automatic void fail(input string message);
    $display("FAIL: %s", message);
    failed++;
  endfunction

  task automatic load_case(input string folder);
    int     file;
    int     code;
    string  line;
    logic [35:0] word;
    logic [DETECTION_W-1:0] record;
    int     index;
    logic [31:0] address, value;

    if (case_count == MAX_CASES) $fatal(1, "too many cases");
    case_name[case_count] = folder;

    // Maps, one lag a line, map-major
    file = $fopen({folder, "/maps.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/maps.hex", folder);
    for (int a = 0; a < MAP_WORDS; a++) case_maps[case_count][a] = 'x;
    index = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      if (index >= MAPS * N_LAG) $fatal(1, "%s/maps.hex has more than %0d lines", folder, MAPS * N_LAG);
      case_maps[case_count][(index / N_LAG) * MAP_STRIDE + index % N_LAG] = word;
      index++;
    end
    $fclose(file);
    if (index != MAPS * N_LAG) $fatal(1, "%s/maps.hex has %0d lines, expected %0d", folder, index, MAPS * N_LAG);

    // Expected records
    file = $fopen({folder, "/detections.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/detections.hex", folder);
    index = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 48) continue;
      code = $sscanf(line, "%h", record);
      if (code != 1) $fatal(1, "%s/detections.hex: unparsed line %s", folder, line);
      if (index >= MAX_RECORDS) $fatal(1, "too many records in %s", folder);
      case_records[case_count][index] = record;
      index++;
    end
    $fclose(file);
    case_record_count[case_count] = index;

    // Settings
    case_lag_offset[case_count] = 'x;
    case_internal_delay[case_count] = 'x;
    case_threshold[case_count] = 'x;
    case_shifts[case_count] = 'x;
    case_basis_select[case_count] = '0;
    file = $fopen({folder, "/config.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/config.txt", folder);
    while ($fscanf(file, "%h %h", address, value) == 2) begin
      case (address)
        32'h14: case_shifts[case_count] = {value[14:12], value[10:8], value[6:4], value[2:0]};
        32'h18: case_basis_select[case_count] = value[7:0];
        32'h24: case_lag_offset[case_count] = value[11:0];
        32'h2C: case_internal_delay[case_count] = value[23:0];
        32'h30: case_threshold[case_count] = value;
        default: ;
      endcase
    end
    $fclose(file);
    if ($isunknown({case_lag_offset[case_count], case_internal_delay[case_count], case_threshold[case_count],
                    case_shifts[case_count]}))
      $fatal(1, "%s/config.txt misses a peak setting", folder);

    $display("case %0d: %s, %0d expected records", case_count, folder, index);
    case_count++;
  endtask

  // Give every snapshot its own pulse offset, and a mark opposite to the one before
  task automatic pick_pulse(input int n);
    bit used;
    do begin
      plan_pulse_offset[n] = 16'($urandom);
      used = 1'b0;
      for (int m = 0; m < n; m++) if (plan_pulse_offset[m] == plan_pulse_offset[n]) used = 1'b1;
    end while (used);
    plan_pulse_mark[n] = n == 0 ? 1'($urandom) : !plan_pulse_mark[n-1];
  endtask

  task automatic read_plan(input string path);
    int    file;
    string keyword;
    string folder;
    int    number, bank, sequence_number, gen;
    logic [19:0] override;
    bit    override_next;

    override_next = 1'b0;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open plan %s", path);
    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "case") begin
        if ($fscanf(file, "%s", folder) != 1) $fatal(1, "plan: case without folder");
        load_case(folder);
      end else if (keyword == "selection") begin
        // The next snapshot takes this selection in place of its case's own
        if ($fscanf(file, "%h", override) != 1) $fatal(1, "plan: selection without value");
        override_next = 1'b1;
      end else if (keyword == "snapshot") begin
        if ($fscanf(file, "%d %d %d %d", number, bank, sequence_number, gen) != 4) $fatal(1, "plan: bad snapshot line");
        if (number >= case_count) $fatal(1, "plan: snapshot of unknown case %0d", number);
        plan_case[snapshot_count] = number;
        plan_bank[snapshot_count] = 1'(bank);
        plan_seq[snapshot_count] = 16'(sequence_number);
        plan_generation[snapshot_count] = 8'(gen);
        plan_override[snapshot_count] = override_next;
        plan_selection[snapshot_count] = override_next ? override
                                                       : {case_basis_select[number], case_shifts[number]};
        override_next = 1'b0;
        pick_pulse(snapshot_count);
        snapshot_count++;
      end else begin
        $fatal(1, "plan: unknown keyword %s", keyword);
      end
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------
  // Read-slot rule: at least one free cycle in every 16

  int busy_run = 0;
  int slot_violations = 0;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (peak_rd_en) begin
      busy_run <= busy_run + 1;
      if (busy_run + 1 >= 16 && slot_violations < 5) $display("FAIL: map store read 16 cycles in a row at cycle %0d", cycle);
      if (busy_run + 1 >= 16) slot_violations <= slot_violations + 1;
    end else begin
      busy_run <= 0;
    end
  end

  // The registered stream decisions of the unit equal their definitions
  int decision_violations = 0;

  always @(posedge clk) begin
    if (!rst) begin
      bit intact;
      intact = dut.work_progress.written <= {1'b0, dut.stream};
      if (dut.stream_intact != intact || dut.map_abort != (dut.walk == 2'd2 && !intact)) begin
        if (decision_violations < 5)
          $display("FAIL: stream decision at cycle %0d: intact %0d abort %0d, written %0d stream %0d walk %0d",
                   cycle, dut.stream_intact, dut.map_abort, dut.work_progress.written, dut.stream, dut.walk);
        decision_violations++;
      end
    end
  end

  // The sidelobe mask lookup of every accepted detection is current in S_MASK
  int mask_checks = 0;
  int mask_violations = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_map.state.name() == "S_MASK") begin
      for (int d = 0; d < int'(dut.u_map.accepted_count); d++) begin
        int distance;
        int scale;
        distance = int'(dut.u_map.current_lag) - int'(dut.u_map.accepted_lag[d]);
        if (distance < 0) distance = -distance;
        scale = peak_coeffs_pkg::MASK[distance <= peak_coeffs_pkg::GUARD ? distance : 0];
        mask_checks++;
        if (dut.u_map.mask_near_of[d] != (distance <= peak_coeffs_pkg::GUARD) ||
            int'(dut.u_map.mask_scale_of[d]) != scale) begin
          if (mask_violations < 5)
            $display("FAIL: mask lookup %0d at cycle %0d: near %0d scale %0d, lags %0d and %0d", d, cycle,
                     dut.u_map.mask_near_of[d], dut.u_map.mask_scale_of[d], dut.u_map.current_lag,
                     dut.u_map.accepted_lag[d]);
          mask_violations++;
        end
      end
    end
  end

  // No report word is offered while the host side is in reset, nor from the
  // fourth clk_host edge of a clk_corr reset on, which is as soon as a
  // two-stage copy of that reset can hold the FIFO's read side. The check
  // starts after the first edge, since a reset that is high from time zero
  // reaches the flip-flops only on that edge.
  int reset_violations = 0;
  int corr_reset_edges = 0;
  bit host_edge_seen = 1'b0;

  always_ff @(posedge clk_host) begin
    host_edge_seen   <= 1'b1;
    corr_reset_edges <= rst ? corr_reset_edges + 1 : 0;
    if (host_edge_seen && (rst_host || corr_reset_edges >= 3) && det_valid)
      reset_violations <= reset_violations + 1;
  end

  // ---------------------------------------------------------------------
  // Host side: take report words with random stalls

  int          ready_percent = 100;
  bit          host_hold = 1'b0;
  report_t     received [$];
  logic        received_last [$];

  always @(posedge clk_host) begin
    if (det_valid && det_ready) begin
      received.push_back(report_t'(det_data));
      received_last.push_back(det_last);
    end
    det_ready <= !host_hold && ($urandom_range(99) < ready_percent);
  end

  // ---------------------------------------------------------------------
  // Stream timing

  longint stream_time_max = 0;

  // ---------------------------------------------------------------------
  // Stimulus

  int      interval;
  int      pause = 0;
  localparam int TAKE_LEAD = 12;
  int      reset_corr_at = -1;
  int      reset_before_snapshot = -1;
  int      reset_host_at = -1;
  int      reset_cycles = 40;
  int      settle;
  bit      allow_drops;
  bit      expect_drops;
  bit      require_last;
  bit      exact [MAX_SNAPSHOTS];
  longint  stream_budget = 0;
  longint  event_time [MAPS / RX_BRANCHES];

  // Load stream s of a snapshot into its bank, as the correlator does once stream s - 1 is done
  task automatic write_stream(input int snapshot, input int s);
    for (int w = 0; w < RX_BRANCHES * MAP_STRIDE; w++) begin
      store[plan_bank[snapshot]][s * RX_BRANCHES * MAP_STRIDE + w] =
        case_maps[plan_case[snapshot]][s * RX_BRANCHES * MAP_STRIDE + w];
    end
  endtask

  task automatic pulse(input int snapshot, input int s);
    int c;
    c = plan_case[snapshot];
    stream_done        <= 1'b1;
    stream_done_stream <= 3'(s);
    stream_done_bank   <= plan_bank[snapshot];
    if (s == 0) begin
      lag_offset     <= case_lag_offset[c];
      internal_delay <= case_internal_delay[c];
      peak_threshold <= case_threshold[c];
      seq            <= plan_seq[snapshot];
      generation     <= plan_generation[snapshot];
      selection      <= plan_selection[snapshot];
      pulse_offset   <= plan_pulse_offset[snapshot];
      pulse_mark     <= plan_pulse_mark[snapshot];
    end
    @(posedge clk);
    stream_done <= 1'b0;
    // Settings change freely between snapshots
    lag_offset     <= 12'($urandom);
    internal_delay <= 24'($urandom);
    peak_threshold <= $urandom;
    seq            <= 16'($urandom);
    generation     <= 8'($urandom);
    selection      <= 20'($urandom);
    pulse_offset   <= 16'($urandom);
    pulse_mark     <= 1'($urandom);
  endtask

  task automatic pulse_take();
    snapshot_take <= 1'b1;
    @(posedge clk);
    snapshot_take <= 1'b0;
  endtask

  task automatic run_corr_reset();
    $display("reset of clk_corr at cycle %0d", cycle);
    rst <= 1'b1;
    repeat (reset_cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Directed scenarios of map store ownership

  string scenario = "";
  string stream_rule [MAX_SNAPSHOTS];

  // Report stream s of snapshot n done, and start writing stream s + 1 into its bank
  task automatic finish_stream(input int n, input int s);
    if (s == 0) plan_first_event[n] = cycle;
    event_time[s] = cycle;
    pulse(n, s);
    if (s == STREAMS - 1) plan_last_event[n] = cycle;
    else write_stream(n, s + 1);
  endtask

  task automatic finish_streams(input int n, input int first, input int last, input int spacing);
    for (int s = first; s <= last; s++) begin
      repeat (spacing) @(posedge clk);
      finish_stream(n, s);
    end
  endtask

  // Take the next bank a few cycles before the last stream of snapshot n is done
  task automatic take_before_last(input int n, input int spacing, input string state, input bit reached);
    repeat (spacing - TAKE_LEAD) @(posedge clk);
    require_state(state, reached);
    pulse_take();
    repeat (TAKE_LEAD - 1) @(posedge clk);
    finish_stream(n, STREAMS - 1);
  endtask

  // A scenario that misses the state it is written for fails
  task automatic require_state(input string state, input bit reached);
    if (reached) begin
      $display("scenario at cycle %0d: %s", cycle, state);
      passed++;
    end else begin
      fail($sformatf("scenario missed its state at cycle %0d: %s", cycle, state));
    end
  endtask

  function automatic bit searching(input int n, input int s);
    return dut.walk == 2'd2 && dut.work.seq == plan_seq[n] && int'(dut.stream) == s;
  endfunction

  task automatic require_banks(input int count, input bit bank [3]);
    if (snapshot_count != count) $fatal(1, "scenario %s needs %0d snapshots", scenario, count);
    for (int n = 0; n < count; n++)
      if (plan_bank[n] != bank[n]) $fatal(1, "scenario %s needs snapshot %0d in bank %0d", scenario, n, bank[n]);
  endtask

  // The host holds the report FIFO full with snapshot 0. Snapshot 1 (bank 0)
  // comes at the short correlator's pace, so the take of snapshot 2 (bank 0)
  // overwrites its stream 0 while that stream is searched, and stream 0 of
  // snapshot 2 then overwrites its stream 1. The host lets go, and snapshot 2
  // goes on slowly enough that streams 2 to 7 of snapshot 1 stay intact.
  task automatic overwrite_mid_map();
    require_banks(3, '{1'b1, 1'b0, 1'b0});
    host_hold = 1'b1;

    // Fill the report FIFO
    pulse_take();
    write_stream(0, 0);
    finish_streams(0, 0, STREAMS - 1, 20000);
    repeat (30000) @(posedge clk);
    require_state("report FIFO full, unit idle", dut.fifo_full && dut.walk == 2'd0 && !dut.pending_valid);

    // Overwrite stream 0 in mid-map, then stream 1
    pulse_take();
    write_stream(1, 0);
    finish_streams(1, 0, STREAMS - 2, 300);
    take_before_last(1, 300, "stream 0 of snapshot 1 searched, report FIFO full",
                     searching(1, 0) && dut.fifo_full);
    write_stream(2, 0);
    repeat (300) @(posedge clk);
    require_state("stream 1 of snapshot 1 searched", searching(1, 1));
    finish_stream(2, 0);

    // Let go while streams 2 to 7 stay intact
    repeat (100) @(posedge clk);
    host_hold = 1'b0;
    finish_streams(2, 1, STREAMS - 1, 20000);

    stream_rule[0] = "ffffffff";
    stream_rule[1] = "ppffffff";
    stream_rule[2] = "ffffffff";
  endtask

  // The host holds the report FIFO, so the unit is still busy with snapshot 0
  // (bank 0) when snapshot 1 (bank 1) completes and the take of snapshot 2
  // (bank 0) overwrites stream 0 of snapshot 1 while it waits. The host lets
  // go, and stream 0 of snapshot 2 comes only after the unit has moved on to
  // snapshot 1, whose streams 1 to 7 are never overwritten.
  task automatic overwrite_pending();
    require_banks(3, '{1'b0, 1'b1, 1'b0});
    host_hold = 1'b1;

    // Stall the search of snapshot 0 after its stream 0
    pulse_take();
    write_stream(0, 0);
    finish_streams(0, 0, STREAMS - 2, 20000);
    take_before_last(0, 20000, "snapshot 0 stalled past its stream 0, report FIFO full",
                     dut.walk == 2'd2 && dut.work.seq == plan_seq[0] && dut.stream != 3'd0 && dut.fifo_full);
    write_stream(1, 0);

    // Overwrite stream 0 of the waiting snapshot
    finish_streams(1, 0, STREAMS - 2, 300);
    take_before_last(1, 300, "snapshot 1 waits while snapshot 0 is searched",
                     dut.work_active && dut.work.seq == plan_seq[0] && dut.pending_valid &&
                     dut.pending.seq == plan_seq[1]);
    write_stream(2, 0);

    // Let go, and finish stream 0 of snapshot 2 once the unit works on snapshot 1
    repeat (1000) @(posedge clk);
    host_hold = 1'b0;
    repeat (150000) @(posedge clk);
    require_state("unit moved on to snapshot 1", dut.work.seq == plan_seq[1] && !dut.pending_valid);
    finish_streams(2, 0, STREAMS - 1, 20000);

    stream_rule[0] = "ffffffff";
    stream_rule[1] = "nfffffff";
    stream_rule[2] = "ffffffff";
  endtask

  initial begin
    string plan;
    if (!$value$plusargs("plan=%s", plan)) $fatal(1, "no +plan");
    if (!$value$plusargs("interval=%d", interval)) interval = 20000;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    void'($value$plusargs("pause=%d", pause));
    void'($value$plusargs("reset_before_snapshot=%d", reset_before_snapshot));
    void'($value$plusargs("reset_host_at=%d", reset_host_at));
    void'($value$plusargs("stream_budget=%d", stream_budget));
    allow_drops = $test$plusargs("allow_drops");
    expect_drops = $test$plusargs("expect_drops");
    require_last = $test$plusargs("require_last");
    read_plan(plan);
    $display("plan %s: %0d snapshots, %0d cycles between streams, host ready %0d%%",
             plan, snapshot_count, interval, ready_percent);

    for (int b = 0; b < 2; b++) for (int a = 0; a < MAP_WORDS; a++) store[b][a] = '0;

    // Release the host side first, then clk_corr
    repeat (5) @(posedge clk_host);
    rst_host <= 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    if ($value$plusargs("scenario=%s", scenario)) begin
      case (scenario)
        "overwrite_mid_map":  overwrite_mid_map();
        "overwrite_pending":  overwrite_pending();
        default: $fatal(1, "unknown scenario %s", scenario);
      endcase

      // Demand every stream of every snapshot, which an overwritten one must fail
      if ($test$plusargs("demand_every_stream"))
        for (int n = 0; n < snapshot_count; n++) stream_rule[n] = "ffffffff";
    end else for (int n = 0; n < snapshot_count; n++) begin
      // Back to back, the correlator takes the next bank with the last pass of a snapshot
      if (n == 0 || pause > 0) begin
        repeat (pause) @(posedge clk);
        pulse_take();
      end
      for (int s = 0; s < STREAMS; s++) begin
        write_stream(n, s);
        for (int wait_cycle = 0; wait_cycle < interval; wait_cycle++) begin
          if (s == STREAMS - 1 && pause == 0 && n + 1 < snapshot_count && wait_cycle == interval - TAKE_LEAD) begin
            pulse_take();
            continue;
          end
          // Put the reset right before the pulse, so the pulse is the first cycle after it
          if (n == reset_before_snapshot && s == 0 && wait_cycle == interval - reset_cycles - 1) begin
            run_corr_reset();
            break;
          end
          @(posedge clk);
        end
        if (s == 0) plan_first_event[n] = cycle;
        event_time[s] = cycle;
        pulse(n, s);
        if (s == STREAMS - 1) plan_last_event[n] = cycle;
      end
    end

    // Let the last snapshot drain; a unit that never goes idle fails
    settle = 0;
    while (settle < SETTLE_LIMIT && (dut.walk != 0 || dut.pending_valid || det_valid)) begin
      @(posedge clk);
      settle++;
    end
    if (settle == SETTLE_LIMIT) fail($sformatf("unit still busy %0d cycles after the last pulse", SETTLE_LIMIT));
    repeat (200) @(posedge clk);
    check();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "peak unit testbench failed");
    $finish;
  end

  // clk_corr reset in mid-traffic
  initial begin
    @(negedge rst);
    if ($value$plusargs("reset_corr_at=%d", reset_corr_at) && reset_corr_at >= 0) begin
      wait (cycle >= reset_corr_at);
      @(posedge clk);
      run_corr_reset();
    end
  end

  // Host-side reset in mid-traffic, with a read in the first cycle after it
  initial begin
    @(negedge rst);
    if ($value$plusargs("reset_host_at=%d", reset_host_at) && reset_host_at >= 0) begin
      wait (cycle >= reset_host_at);
      @(posedge clk_host);
      $display("reset of clk_host at cycle %0d", cycle);
      rst_host <= 1'b1;
      repeat (reset_cycles) @(posedge clk_host);
      rst_host <= 1'b0;
      force det_ready = 1'b1;
      @(posedge clk_host);
      release det_ready;
    end
  end

  // Time each stream from its pulse to the end of its last map
  always @(posedge clk) begin
    if (dut.map_done && dut.branch == 2'(RX_BRANCHES - 1)) begin
      longint took;
      took = cycle - event_time[dut.stream];
      if (took > stream_time_max) stream_time_max = took;
    end
  end

  // ---------------------------------------------------------------------
  // Checks

  // Basis, partner and shifts of a map under a selection, as the interface specifies them
  function automatic logic [9:0] selection_fields(input logic [7:0] map, input logic [19:0] word);
    int branch, partner;
    logic [2:0] shift [4];
    for (int b = 0; b < 4; b++) shift[b] = word[3 * b +: 3];
    branch = map / 8;
    partner = word[16 + branch] ? (branch + 3) % 4 : (branch + 1) % 4;
    if (map[2] == 1'b0) return {2'd0, 2'd0, shift[branch], 3'd0};
    if (word[12 + branch] == 1'b0) return {2'd1, 2'd0, shift[branch], 3'd0};
    return {2'd2, 2'(partner), shift[branch], shift[partner]};
  endfunction

  // The case record, with the selection fields of an overriding selection
  function automatic detection_t expected_record(input int n, input int position);
    detection_t record;
    record = case_records[plan_case[n]][position];
    if (plan_override[n]) record[DETECTION_W-1 -: 10] = selection_fields(record.map, plan_selection[n]);
    return record;
  endfunction

  // Generation, pulse offset and pulse mark of every word are its snapshot's own
  function automatic bit header_matches(input int n, input int w, input report_t word);
    if (word.generation != plan_generation[n]) begin
      fail($sformatf("snapshot %0d word %0d: generation %0h, expected %0h", n, w, word.generation,
                     plan_generation[n]));
      return 1'b0;
    end
    if (word.pulse_offset != plan_pulse_offset[n] || word.pulse_mark != plan_pulse_mark[n]) begin
      fail($sformatf("snapshot %0d word %0d: pulse offset %04h mark %0d, expected %04h mark %0d", n, w,
                     word.pulse_offset, word.pulse_mark, plan_pulse_offset[n], plan_pulse_mark[n]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int find_snapshot(input logic [15:0] sequence_number);
    for (int n = 0; n < snapshot_count; n++) if (plan_seq[n] == sequence_number) return n;
    return -1;
  endfunction

  // Check a snapshot against the rule of each of its streams: f every record
  // of the stream, n none, p a leading part, which a stream overwritten while
  // it is searched may give
  task automatic check_rule(input int n, input report_t words [$], input bit closed);
    int    c;
    int    w;
    int    count;
    int    records;
    bit    partial;
    string rule;
    string counts;
    detection_t record;
    c = plan_case[n];
    rule = stream_rule[n];

    if (!closed) begin
      fail($sformatf("snapshot %0d (%s): no last word", n, case_name[c]));
      return;
    end
    foreach (words[v]) begin
      if (!header_matches(n, v, words[v])) return;
      if (v != words.size() - 1 && (words[v].empty || words[v].incomplete)) begin
        fail($sformatf("snapshot %0d: flag on word %0d before the last", n, v));
        return;
      end
    end
    partial = 1'b0;
    for (int s = 0; s < STREAMS; s++) if (rule[s] != "f") partial = 1'b1;
    records = words[words.size()-1].empty ? 0 : words.size();
    if (words[words.size()-1].empty && words.size() != 1) begin
      fail($sformatf("snapshot %0d (%s): empty word after records", n, case_name[c]));
      return;
    end

    // Walk the expected records stream by stream
    w = 0;
    counts = "";
    for (int s = 0; s < STREAMS; s++) begin
      count = 0;
      for (int position = 0; position < case_record_count[c]; position++) begin
        record = expected_record(n, position);
        if (int'(record.map) / RX_BRANCHES != s) continue;
        if (rule[s] != "n" && w < records && words[w].detection == record) begin
          w++;
          count++;
        end else if (rule[s] == "f") begin
          fail($sformatf("snapshot %0d (%s): record %0d of stream %0d missing, word %0d is %048h, rule %s",
                         n, case_name[c], position, s, w, w < records ? words[w].detection : '0, rule));
          return;
        end else begin
          break;
        end
      end
      counts = {counts, $sformatf(" %0d", count)};
    end
    if (w != records) begin
      fail($sformatf("snapshot %0d (%s): word %0d %048h is not allowed by rule %s", n, case_name[c], w,
                     words[w].detection, rule));
      return;
    end
    if (words[words.size()-1].incomplete != partial) begin
      fail($sformatf("snapshot %0d (%s): incomplete flag %0d, rule %s", n, case_name[c],
                     words[words.size()-1].incomplete, rule));
      return;
    end
    $display("snapshot %0d (%s, seq %0d): rule %s met, records by stream%s", n, case_name[c], plan_seq[n], rule,
             counts);
    if (partial) incomplete_count++;
    exact[n] = !partial;
    passed++;
  endtask

  task automatic check_snapshot(input int n, input report_t words [$], input bit closed);
    int  c;
    int  expected;
    int  position;
    bit  incomplete;
    bit  empty;
    if (stream_rule[n] != "") begin
      check_rule(n, words, closed);
      return;
    end
    c = plan_case[n];
    incomplete = !closed || words[words.size()-1].incomplete;
    empty = closed && words[words.size()-1].empty;

    foreach (words[w]) begin
      if (!header_matches(n, w, words[w])) return;
      if (w != words.size() - 1 && (words[w].empty || words[w].incomplete)) begin
        fail($sformatf("snapshot %0d: flag on word %0d before the last", n, w));
        return;
      end
    end

    if (!incomplete) begin
      expected = case_record_count[c];
      if (expected == 0) begin
        if (words.size() != 1 || !empty) begin
          fail($sformatf("snapshot %0d (%s): expected one empty word", n, case_name[c]));
        end else begin
          exact[n] = 1'b1;
          passed++;
        end
        return;
      end
      if (empty || words.size() != expected) begin
        fail($sformatf("snapshot %0d (%s): %0d records, expected %0d", n, case_name[c], empty ? 0 : words.size(), expected));
        return;
      end
      foreach (words[w]) begin
        if (words[w].detection != expected_record(n, w)) begin
          fail($sformatf("snapshot %0d (%s) record %0d:\n  got      %048h\n  expected %048h",
                         n, case_name[c], w, words[w].detection, expected_record(n, w)));
          return;
        end
      end
      $display("snapshot %0d (%s, seq %0d, selection %05h, pulse %04h mark %0d): %0d records match", n,
               case_name[c], plan_seq[n], plan_selection[n], plan_pulse_offset[n], plan_pulse_mark[n], expected);
      exact[n] = 1'b1;
      passed++;
    end else begin
      // Whatever is reported of a broken snapshot must be exact and in order
      position = 0;
      foreach (words[w]) begin
        if (words[w].empty) continue;
        while (position < case_record_count[c] && expected_record(n, position) != words[w].detection) position++;
        if (position == case_record_count[c]) begin
          fail($sformatf("snapshot %0d (%s): incomplete, record %0d %048h is not expected",
                         n, case_name[c], w, words[w].detection));
          return;
        end
        position++;
      end
      if (!allow_drops && !disturbed(n)) begin
        fail($sformatf("snapshot %0d (%s): incomplete", n, case_name[c]));
        return;
      end
      incomplete_count++;
      $display("snapshot %0d (%s, seq %0d): incomplete, %0d of %0d records, all expected",
               n, case_name[c], plan_seq[n], words.size() - (empty ? 1 : 0), case_record_count[c]);
      passed++;
    end
  endtask

  int     incomplete_count = 0;
  longint reset_time [$];

  always @(posedge rst) if (cycle > 0) reset_time.push_back(cycle);
  always @(posedge rst_host) if (cycle > 0) reset_time.push_back(cycle);

  // A snapshot is disturbed when a reset lands between its first pulse and its report
  function automatic bit disturbed(input int n);
    foreach (reset_time[r]) begin
      if (reset_time[r] >= plan_first_event[n] &&
          (n + 1 >= snapshot_count || reset_time[r] <= plan_last_event[n] + 2 * interval)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check();
    report_t words [$];
    bit      seen [MAX_SNAPSHOTS];
    int      current;
    int      dropped;
    int      broken;

    foreach (seen[n]) seen[n] = 1'b0;
    foreach (exact[n]) exact[n] = 1'b0;
    current = -1;
    for (int w = 0; w < received.size(); w++) begin
      int n;
      n = find_snapshot(received[w].seq);
      if (n < 0) begin
        fail($sformatf("report word %0d has unknown seq %0d", w, received[w].seq));
        continue;
      end
      if (current >= 0 && n != current) begin
        // A snapshot cut short by a reset has no last word
        check_snapshot(current, words, 1'b0);
        words.delete();
      end
      if (seen[n] && n != current) fail($sformatf("snapshot %0d reported twice", n));
      seen[n] = 1'b1;
      current = n;
      words.push_back(received[w]);
      if (received_last[w]) begin
        check_snapshot(n, words, 1'b1);
        words.delete();
        current = -1;
      end
    end
    if (current >= 0) check_snapshot(current, words, 1'b0);

    dropped = 0;
    for (int n = 0; n < snapshot_count; n++) begin
      if (!seen[n]) begin
        dropped++;
        if (!allow_drops && !disturbed(n)) fail($sformatf("snapshot %0d (seq %0d) never reported", n, plan_seq[n]));
      end
    end
    $display("%0d of %0d snapshots not reported, %0d incomplete", dropped, snapshot_count, incomplete_count);
    if (require_last) begin
      if (!exact[snapshot_count - 1]) fail("last snapshot not reported complete");
      else passed++;
    end
    if (expect_drops) begin
      broken = dropped + incomplete_count;
      if (broken == 0) fail("overrun expected, every snapshot was complete");
      else passed++;
    end

    if (slot_violations != 0) fail($sformatf("%0d read runs longer than 15 cycles", slot_violations));
    else passed++;
    if (reset_violations != 0) fail($sformatf("report word offered %0d times during a host reset", reset_violations));
    if (decision_violations != 0) fail($sformatf("%0d cycles with a wrong stream decision", decision_violations));
    else passed++;
    $display("mask lookups checked %0d", mask_checks);
    if (mask_violations != 0) fail($sformatf("%0d mask lookups not current in S_MASK", mask_violations));
    else passed++;
    $display("longest stream took %0d cycles", stream_time_max);
    if (stream_budget > 0) begin
      if (stream_time_max > stream_budget) fail($sformatf("stream took %0d cycles, budget %0d", stream_time_max, stream_budget));
      else passed++;
    end
  endtask

endmodule
