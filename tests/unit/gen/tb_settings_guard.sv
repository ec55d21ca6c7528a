// Basis guard after a settings update

module tb_settings_guard;
  import pim_pkg::*;

  localparam int SETTINGS_W    = 52;
  localparam int MAX_LINES     = 8192;
  localparam int MAX_SAMPLES   = 2048;
  localparam int MAX_FLAGS     = 16;
  localparam int MAX_POSITIONS = 1024;
  localparam int KINDS         = 8;
  localparam int NCO_KIND      = 4;
  localparam int ANCHOR_KIND   = 5;
  localparam int SELECT_KIND   = 6;

  // Every run goes on for this many samples past the pulse that ends the wait
  localparam int TAIL = FILTER_SPAN + 100;

  // Anchor delay of the rule. The wait after an update ends at the first
  // pulse that reaches the engine more than this many cycles after the
  // update flag, as the engine's own anchor count gives it.
  localparam int ANCHOR_CYCLES = 255;

  // The NCO reference takes the new increment this many cycles early. With
  // increments an odd multiple of 2^22 apart, both phases then agree from the
  // switched generator's change on, as if the new increment had always run.
  localparam int          NCO_LEAD_CYCLES = 1024;
  localparam logic [31:0] NCO_STEP        = 32'd333 << 22;

  logic  clk = 1'b0;
  logic  rst = 1'b1;
  logic  in_valid = 1'b0;
  logic  in_pulse = 1'b0;
  iq16_t in_sample [TX_BRANCHES];

  always #4 clk = !clk;

  // Settings crossings, both sides on one clock so that their latency is fixed
  logic [SETTINGS_W-1:0] switched_source, reference_source;
  logic [SETTINGS_W-1:0] switched_settings, reference_settings;
  logic                  switched_updated, reference_updated;
  logic                  capture_idle;

  /* verilator lint_off PINCONNECTEMPTY */
  settings_sync #(.WIDTH(SETTINGS_W)) u_switched_sync (
    .src_clk(clk), .src_rst(rst), .src_settings(switched_source),
    .dst_clk(clk), .dst_rst(rst), .dst_idle(capture_idle),
    .dst_settings(switched_settings), .dst_loaded(), .dst_updated(switched_updated));

  settings_sync #(.WIDTH(SETTINGS_W)) u_reference_sync (
    .src_clk(clk), .src_rst(rst), .src_settings(reference_source),
    .dst_clk(clk), .dst_rst(rst), .dst_idle(1'b1),
    .dst_settings(reference_settings), .dst_loaded(), .dst_updated(reference_updated));
  /* verilator lint_on PINCONNECTEMPTY */

  // Generators on the same stimulus, wired as in pim_top
  logic [2:0] switched_shift [TX_BRANCHES];
  logic [2:0] reference_shift [TX_BRANCHES];
  logic       switched_valid, switched_pulse, reference_valid, reference_pulse;
  iq16_t      switched_sample [STREAMS];
  iq16_t      reference_sample [STREAMS];

  for (genvar t = 0; t < TX_BRANCHES; t++) begin : unpack
    assign switched_shift[t]  = switched_settings[3 * t +: 3];
    assign reference_shift[t] = reference_settings[3 * t +: 3];
  end

  basis_generators switched (
    .clk, .rst, .in_valid, .in_pulse, .in_sample,
    .nco_increment(switched_settings[43:12]), .norm_shift(switched_shift), .basis_select(switched_settings[51:44]),
    .out_valid(switched_valid), .out_pulse(switched_pulse), .out_sample(switched_sample));

  basis_generators reference (
    .clk, .rst, .in_valid, .in_pulse, .in_sample,
    .nco_increment(reference_settings[43:12]), .norm_shift(reference_shift), .basis_select(reference_settings[51:44]),
    .out_valid(reference_valid), .out_pulse(reference_pulse), .out_sample(reference_sample));

  // Capture engine on the switched stream, for its clean-sample count
  logic                       token_send, complete_send, wr_en, wr_bank;
  logic [28:0]                token_data;
  logic [13:0]                complete_data;
  logic [$clog2(N_BASIS)-1:0] wr_index;
  iq16_t                      wr_data [STREAMS];

  capture_tx capture (
    .clk, .rst, .arm_valid(1'b0), .arm_data('0),
    .basis_valid(switched_valid), .basis_pulse(switched_pulse), .basis(switched_sample),
    .aligned(1'b1), .slot_lock(1'b1), .word_error(1'b0),
    .settings_updated(switched_updated), .generation('0), .capture_idle,
    .token_send, .token_data, .token_ready(1'b1),
    .complete_send, .complete_data, .complete_ready(1'b1),
    .wr_en, .wr_bank, .wr_index, .wr_data);

  // Compare the second decimators' sums ahead of their rounding as well. The
  // oldest sample of a window enters through the end taps, whose share of an
  // output is well below one LSB, so the rounded outputs alone can hide it.
  logic signed [37:0] switched_sum [TX_BRANCHES];
  logic signed [37:0] reference_sum [TX_BRANCHES];
  logic [3:0]         switched_tag [TX_BRANCHES];
  logic [3:0]         reference_tag [TX_BRANCHES];

  for (genvar t = 0; t < TX_BRANCHES; t++) begin : probe
    assign switched_sum[t]  = switched.branch[t].u_generator.u_second.sum;
    assign switched_tag[t]  = switched.branch[t].u_generator.u_second.sum_tag;
    assign reference_sum[t] = reference.branch[t].u_generator.u_second.sum;
    assign reference_tag[t] = reference.branch[t].u_generator.u_second.sum_tag;
  end

  // Read a hex field of a line
  function automatic logic [31:0] field(string line, int first, int digits);
    return 32'(line.substr(first, first + digits - 1).atohex());
  endfunction

  // Records of one run. Engine cycles are given at the generator output, one
  // cycle ahead of the engine's input register, like the update flag.
  bit                    recording = 1'b0;
  int                    kind;
  logic [SETTINGS_W-1:0] to_word;
  int                    now;
  int                    last_in, last_out;
  int                    change_cycle, reference_change;
  int                    flags, updates, nco_pulses;
  int                    flag_cycle [MAX_FLAGS];
  int                    flag_last_in [MAX_FLAGS];
  int                    flag_last_out [MAX_FLAGS];
  int                    update_cycle [MAX_FLAGS];
  int                    nco_pulse_cycle [MAX_FLAGS];
  int                    change_update, anchor_pulse;
  int                    steps, references;
  logic [31:0]           step_word [MAX_SAMPLES][STREAMS];
  logic [31:0]           reference_word [MAX_SAMPLES][STREAMS];
  int                    step_clean [MAX_SAMPLES];
  bit                    step_event [MAX_SAMPLES];
  bit                    step_pulse [MAX_SAMPLES];
  int                    step_cycle [MAX_SAMPLES];
  int                    groups [TX_BRANCHES];
  bit                    group_differs [TX_BRANCHES];
  bit                    sum_differs [TX_BRANCHES][MAX_SAMPLES];
  int                    lockstep_errors, phase_errors;
  bit                    phase_differed;

  always @(posedge clk) begin
    if (recording) begin
      now++;
      if (switched_valid !== reference_valid || switched_pulse !== reference_pulse) lockstep_errors++;
      if (in_valid) last_in = now;
      if (switched_valid) last_out = now;

      // Note the settings change and every update flag
      if (change_cycle < 0 && switched_settings == to_word) change_cycle = now;
      if (reference_change < 0 && reference_settings == to_word) reference_change = now;
      if (switched_updated && flags < MAX_FLAGS) begin
        flag_cycle[flags]    = now;
        flag_last_in[flags]  = last_in;
        flag_last_out[flags] = last_out;
        flags++;
      end
      if (switched.u_nco.valid && switched.u_nco.pulse && nco_pulses < MAX_FLAGS) begin
        nco_pulse_cycle[nco_pulses] = now;
        nco_pulses++;
      end

      // Take the update flag and each sample at the capture engine's input
      if (capture.updated_in && updates < MAX_FLAGS) begin
        update_cycle[updates] = now - 1;
        updates++;
        if (change_update < 0 && change_cycle >= 0) change_update = now - 1;
      end
      if (capture.valid_in && steps < MAX_SAMPLES) begin
        for (int s = 0; s < STREAMS; s++) step_word[steps][s] = capture.basis_in[s];
        step_clean[steps] = int'(capture.clean);
        step_event[steps] = capture.event_now;
        step_pulse[steps] = capture.pulse_in;
        step_cycle[steps] = now - 1;
        if (capture.pulse_in && change_update >= 0 && anchor_pulse < 0 &&
            now - 1 - change_update > ANCHOR_CYCLES) anchor_pulse = steps;
        steps++;
      end

      if (reference_valid && references < MAX_SAMPLES) begin
        for (int s = 0; s < STREAMS; s++) reference_word[references][s] = reference_sample[s];
        references++;
      end

      // Compare the four sums of each output (IM3 I, IM3 Q, IM5 I, IM5 Q)
      for (int t = 0; t < TX_BRANCHES; t++) begin
        if (switched_tag[t] !== reference_tag[t]) lockstep_errors++;
        if (switched_tag[t][3]) begin
          if (switched_sum[t] !== reference_sum[t]) group_differs[t] = 1'b1;
          if (switched_tag[t][1:0] == 2'd3) begin
            if (groups[t] < MAX_SAMPLES) sum_differs[t][groups[t]] = group_differs[t];
            groups[t]++;
            group_differs[t] = 1'b0;
          end
        end
      end

      // Check that the two NCO phases meet at the change and stay together
      if (kind == NCO_KIND && reference_change >= 0 && change_cycle < 0 &&
          switched.u_nco.phase != reference.u_nco.phase) phase_differed = 1'b1;
      if (kind == NCO_KIND && change_cycle >= 0 &&
          switched.u_nco.phase != reference.u_nco.phase) phase_errors++;
    end
  end

  // Stimulus
  int          lines = 0;
  logic [31:0] line_word [MAX_LINES][TX_BRANCHES];
  bit          line_pulse [MAX_LINES];
  int          gaps = 0;
  int          span = FILTER_SPAN;
  int          anchor_rule = 1;
  int          anchor_delay = ANCHOR_CYCLES;

  // Run until TAIL samples have followed the pulse that ends the wait after
  // the change, or until the stimulus ends
  task automatic drive(int switch_at, int reference_at, logic [SETTINGS_W-1:0] from_word);
    int line;
    int next_input;

    // Reset both generators, the engine and both crossings
    recording        = 1'b0;
    rst              <= 1'b1;
    in_valid         <= 1'b0;
    in_pulse         <= 1'b0;
    switched_source  <= from_word;
    reference_source <= reference_at < 0 ? to_word : from_word;
    repeat (32) @(posedge clk);

    now              = 0;
    last_in          = -1;
    last_out         = -1;
    change_cycle     = -1;
    reference_change = -1;
    change_update    = -1;
    anchor_pulse     = -1;
    flags            = 0;
    updates          = 0;
    nco_pulses       = 0;
    steps            = 0;
    references       = 0;
    lockstep_errors  = 0;
    phase_errors     = 0;
    phase_differed   = 1'b0;
    for (int t = 0; t < TX_BRANCHES; t++) begin
      groups[t]        = 0;
      group_differs[t] = 1'b0;
    end
    rst <= 1'b0;
    @(posedge clk);
    recording = 1'b1;

    // Drive one sample every second cycle or slower, and change the settings
    line       = 0;
    next_input = 0;
    for (int cycle = 0; line < lines + 1; cycle++) begin
      if (cycle > switch_at && anchor_pulse >= 0 && steps - anchor_pulse >= TAIL) break;
      if (cycle == next_input) begin
        in_valid <= line < lines;
        in_pulse <= line < lines ? line_pulse[line] : 1'b0;
        for (int t = 0; t < TX_BRANCHES; t++) in_sample[t] <= line < lines ? line_word[line][t] : '0;
        line++;
        next_input = cycle + 2;
        if (gaps != 0 && $urandom % 4 == 0) next_input += 1 + $urandom % 3;
      end else begin
        in_valid <= 1'b0;
        in_pulse <= 1'b0;
      end
      if (cycle == switch_at) switched_source <= to_word;
      if (cycle == reference_at) reference_source <= to_word;
      @(posedge clk);
    end
    recording = 1'b0;
  endtask

  // Results per kind
  string kind_name [KINDS] = '{"shift0", "shift1", "shift2", "shift3", "nco", "nco-anchor", "cross-next", "cross-prev"};
  int    runs [KINDS];
  int    worst_flag [KINDS];
  int    worst_flag_out [KINDS];
  int    worst_flag_cycles [KINDS];
  int    worst_anchor [KINDS];
  int    worst_anchor_out [KINDS];
  int    worst_anchor_cycles [KINDS];
  int    worst_accepted [KINDS];
  int    missed_runs [KINDS];
  int    missed_nearest [KINDS];
  int    missed_farthest [KINDS];
  int    flag_delays [$];
  int    first_pulse_delays [$];
  int    anchor_pulse_delays [$];
  int    waited_runs = 0;
  int    passed = 0;
  int    failed = 0;

  // Marks a run without a dependent sample at or after the anchoring pulse
  localparam int NONE = -MAX_SAMPLES;

  // Judge one run by the rule of the capture engine
  function automatic void judge(string label);
    int    flag, flag_index, first_after, window_pulse;
    int    first_delay, anchor_delay_seen;
    int    rule_run, accept_run, update_index, update_from;
    bit    rule_wait, accept_wait;
    int    last_flag, last_flag_out, last_flag_cycles;
    int    last_anchor, last_anchor_out, last_anchor_cycles;
    int    accepted_misses, count_errors, other_errors, since_pulse;
    string problems;

    problems = "";

    // Find the update flag of the change
    flag_index = -1;
    for (int f = 0; f < flags; f++)
      if (flag_index < 0 && change_cycle >= 0 && flag_cycle[f] >= change_cycle - 4) flag_index = f;
    if (change_cycle < 0) problems = {problems, " settings never changed;"};
    if (flag_index < 0) begin
      problems = {problems, " no update flag;"};
      flag = 0;
    end else begin
      flag = flag_cycle[flag_index];
      flag_delays.push_back(flag - change_cycle);
    end

    // Check the run itself
    if (change_update != flag)
      problems = {problems, $sformatf(" engine took the flag of cycle %0d at %0d;", flag, change_update)};
    if (anchor_pulse < 0) problems = {problems, " no slot pulse after the anchor delay;"};
    else if (steps - anchor_pulse < TAIL) problems = {problems, " run too short;"};
    if (kind == NCO_KIND && reference_change != change_cycle - NCO_LEAD_CYCLES)
      problems = {problems, $sformatf(" reference changed %0d cycles early;", change_cycle - reference_change)};
    if (kind == NCO_KIND && (phase_errors != 0 || !phase_differed))
      problems = {problems, $sformatf(" NCO phases apart on %0d cycles after the change (apart before: %0b);",
                                      phase_errors, phase_differed)};
    if (lockstep_errors != 0) problems = {problems, $sformatf(" %0d lockstep errors;", lockstep_errors)};
    for (int t = 0; t < TX_BRANCHES; t++)
      if (groups[t] < steps || groups[t] > steps + 1)
        problems = {problems, $sformatf(" %0d sums of branch %0d for %0d outputs;", groups[t], t, steps)};

    // A window can open on any pulse from the flag on, because an update is
    // taken only while the engine is idle
    first_after  = first_step_after(change_update);
    window_pulse = -1;
    for (int k = 0; k < steps; k++)
      if (window_pulse < 0 && step_pulse[k] && step_cycle[k] >= change_update) window_pulse = k;
    first_delay       = window_pulse < 0 ? -1 : step_cycle[window_pulse] - change_update;
    anchor_delay_seen = anchor_pulse < 0 ? -1 : step_cycle[anchor_pulse] - change_update;
    if (window_pulse >= 0) first_pulse_delays.push_back(first_delay);
    if (anchor_pulse >= 0) anchor_pulse_delays.push_back(anchor_delay_seen);
    if (window_pulse >= 0 && window_pulse != anchor_pulse) waited_runs++;

    // Count clean samples by the rule. The update is a bad event, and so is
    // every sample after it up to and including the first pulse that comes
    // more than ANCHOR_CYCLES after it. A sample is accepted when this count
    // or the engine's own reaches the guard. The count for acceptance can
    // take a shorter guard, a shorter anchor delay or no wait at all, to
    // show that the test catches each of them.
    rule_run           = 0;
    accept_run         = 0;
    rule_wait          = 1'b0;
    accept_wait        = 1'b0;
    update_index       = 0;
    update_from        = 0;
    last_flag          = 0;
    last_flag_out      = 0;
    last_flag_cycles   = 0;
    last_anchor        = NONE;
    last_anchor_out    = NONE;
    last_anchor_cycles = 0;
    accepted_misses    = 0;
    count_errors       = 0;
    other_errors       = 0;
    for (int k = 0; k < steps && k < references; k++) begin
      bit rule_event, accept_event, at_update, judged, out_diff, sum_diff;

      // Take updates that fell between samples
      while (update_index < updates && update_cycle[update_index] < step_cycle[k]) begin
        rule_run    = 0;
        accept_run  = 0;
        rule_wait   = 1'b1;
        accept_wait = 1'b1;
        update_from = update_cycle[update_index];
        update_index++;
      end
      at_update    = update_index < updates && update_cycle[update_index] == step_cycle[k];
      rule_event   = at_update || rule_wait;
      accept_event = at_update || (anchor_rule != 0 && accept_wait);

      if (step_clean[k] != (rule_run < FILTER_SPAN ? rule_run : FILTER_SPAN) || step_event[k] != rule_event)
        count_errors++;

      // Skip the other branches at the start, where the two crossings load
      // their first settings on different cycles
      out_diff = 1'b0;
      sum_diff = 1'b0;
      for (int s = 0; s < STREAMS; s++)
        if (step_word[k][s] !== reference_word[k][s]) begin
          if (kind < NCO_KIND && s / 2 != kind && step_cycle[k] > change_update - 256) other_errors++;
          out_diff = 1'b1;
        end
      for (int t = 0; t < TX_BRANCHES; t++)
        if (k < groups[t] && sum_differs[t][k]) begin
          if (kind < NCO_KIND && t != kind && step_cycle[k] > change_update - 256) other_errors++;
          sum_diff = 1'b1;
        end

      // The old phase runs until a pulse anchors the NCO, and a window can
      // open on the first pulse after the flag
      if (kind == ANCHOR_KIND) judged = window_pulse >= 0 && k >= window_pulse;
      else                     judged = change_update >= 0 && step_cycle[k] > change_update;

      // Number the last dependent sample from the flag (1 for the first
      // sample after it) and from the anchoring pulse (0 for the pulse)
      if (judged) begin
        if (sum_diff && k - first_after + 1 > last_flag) begin
          last_flag        = k - first_after + 1;
          last_flag_cycles = step_cycle[k] - change_update;
        end
        if (out_diff && k - first_after + 1 > last_flag_out) last_flag_out = k - first_after + 1;
        if (anchor_pulse >= 0 && sum_diff && k - anchor_pulse > last_anchor) begin
          last_anchor        = k - anchor_pulse;
          last_anchor_cycles = step_cycle[k] - step_cycle[anchor_pulse];
        end
        if (anchor_pulse >= 0 && out_diff && k - anchor_pulse > last_anchor_out) last_anchor_out = k - anchor_pulse;
        if ((sum_diff || out_diff) &&
            ((!accept_event && accept_run >= span) || (!step_event[k] && step_clean[k] >= span)))
          accepted_misses++;
      end

      // End the wait or restart it, then advance both counts
      if (at_update) begin
        rule_wait   = 1'b1;
        accept_wait = 1'b1;
        update_from = step_cycle[k];
        update_index++;
      end else if (step_pulse[k]) begin
        if (step_cycle[k] - update_from > ANCHOR_CYCLES) rule_wait = 1'b0;
        if (step_cycle[k] - update_from > anchor_delay) accept_wait = 1'b0;
      end
      rule_run   = rule_event ? 0 : rule_run + 1;
      accept_run = accept_event ? 0 : accept_run + 1;
    end
    if (count_errors != 0) problems = {problems, $sformatf(" %0d samples counted unlike the rule;", count_errors)};
    if (other_errors != 0) problems = {problems, $sformatf(" %0d differences in other branches;", other_errors)};
    if (last_flag == 0)
      problems = {problems, kind == ANCHOR_KIND ? " old phase not seen from the pulse on;" : " change not seen after the flag;"};
    if (accepted_misses != 0)
      problems = {problems, $sformatf(" %0d accepted samples still differ;", accepted_misses)};

    // Place the change against the last slot pulse at the NCO
    since_pulse = -1;
    for (int p = 0; p < nco_pulses; p++)
      if (nco_pulse_cycle[p] <= change_cycle) since_pulse = change_cycle - nco_pulse_cycle[p];

    $display("%-10s %s: flag %0d cycles after the settings, output phase %0d, input phase %0d, changed %0d cycles after an NCO pulse, pulses %0d and %0d cycles after the flag, last difference at sample %0d (sums) and %0d (outputs) after the flag, %0d cycles after it, and at sample %0d after the anchoring pulse, %0d cycles after it, margin %0d",
             kind_name[kind], label, flag - change_cycle,
             flag_index < 0 ? -1 : flag - flag_last_out[flag_index],
             flag_index < 0 ? -1 : flag - flag_last_in[flag_index],
             since_pulse, first_delay, anchor_delay_seen, last_flag, last_flag_out, last_flag_cycles,
             last_anchor, last_anchor_cycles, span - last_anchor);
    if (runs[kind] == 0 || last_flag > worst_flag[kind]) begin
      worst_flag[kind]        = last_flag;
      worst_flag_cycles[kind] = last_flag_cycles;
    end
    if (runs[kind] == 0 || last_flag_out > worst_flag_out[kind]) worst_flag_out[kind] = last_flag_out;
    if (runs[kind] == 0 || last_anchor > worst_anchor[kind]) begin
      worst_anchor[kind]        = last_anchor;
      worst_anchor_cycles[kind] = last_anchor_cycles;
    end
    if (runs[kind] == 0 || last_anchor_out > worst_anchor_out[kind]) worst_anchor_out[kind] = last_anchor_out;
    runs[kind]++;
    if (accepted_misses > worst_accepted[kind]) worst_accepted[kind] = accepted_misses;
    if (accepted_misses != 0) begin
      if (missed_runs[kind] == 0 || since_pulse < missed_nearest[kind]) missed_nearest[kind] = since_pulse;
      if (missed_runs[kind] == 0 || since_pulse > missed_farthest[kind]) missed_farthest[kind] = since_pulse;
      missed_runs[kind]++;
    end

    if (problems == "") passed++;
    else begin
      $display("FAIL %s %s:%s", kind_name[kind], label, problems);
      failed++;
    end
  endfunction

  // Cross terms on every branch, on the next or the previous partner. Take
  // IM5 on every branch instead when the case already uses that selection.
  function automatic logic [7:0] selection(int kind, logic [7:0] base);
    logic [7:0] all_cross;
    all_cross = kind == SELECT_KIND ? 8'h0F : 8'hFF;
    return base == all_cross ? 8'h00 : all_cross;
  endfunction

  // First engine step after a cycle
  function automatic int first_step_after(int cycle);
    for (int k = 0; k < steps; k++) if (step_cycle[k] > cycle) return k;
    return steps;
  endfunction

  initial begin
    string                 case_dir, line;
    int                    file;
    logic [31:0]           increment;
    int                    basis_choice = 0;
    logic [2:0]            shift [TX_BRANCHES];
    logic [SETTINGS_W-1:0] base_word;
    int                    switch_at = 1200;
    int                    phases = 8;
    int                    early = -1, late = -1, stride = 1;
    int                    pulse_at;
    int                    positions [$];
    string                 rule_note = "";

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case given");
    if (!$value$plusargs("increment=%d", increment)) $fatal(1, "no +increment given");
    for (int t = 0; t < TX_BRANCHES; t++) begin
      string name;
      int    value;
      name = $sformatf("shift%0d=%%d", t);
      if (!$value$plusargs(name, value)) $fatal(1, "no +shift%0d given", t);
      shift[t] = 3'(value);
    end
    void'($value$plusargs("select=%d", basis_choice));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("filter_span=%d", span));
    void'($value$plusargs("anchor_event=%d", anchor_rule));
    void'($value$plusargs("anchor_cycles=%d", anchor_delay));
    void'($value$plusargs("switch=%d", switch_at));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("early=%d", early));
    void'($value$plusargs("late=%d", late));
    void'($value$plusargs("stride=%d", stride));
    if (span < 1 || span > FILTER_SPAN) $fatal(1, "+filter_span must lie in 1 to %0d", FILTER_SPAN);
    if (stride < 1) $fatal(1, "+stride must be positive");
    if (anchor_delay < 0 || anchor_delay > ANCHOR_CYCLES)
      $fatal(1, "+anchor_cycles must lie in 0 to %0d", ANCHOR_CYCLES);
    if (anchor_rule == 0)
      rule_note = ", no wait after the update for acceptance";
    else if (anchor_delay != ANCHOR_CYCLES)
      rule_note = $sformatf(", anchor delay of %0d cycles for acceptance", anchor_delay);
    base_word = {8'(basis_choice), increment, shift[3], shift[2], shift[1], shift[0]};

    // Load the TX stimulus
    file = $fopen({case_dir, "/gen_in.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/gen_in.hex", case_dir);
    while ($fgets(line, file) > 0 && lines < MAX_LINES) begin
      if (line.len() < 33) continue;
      line_pulse[lines] = field(line, 0, 1) != 0;
      for (int t = 0; t < TX_BRANCHES; t++) line_word[lines][t] = field(line, 1 + 8 * t, 8);
      lines++;
    end
    $fclose(file);

    // Change on consecutive cycles from +switch, or on every +stride cycles
    // around the first slot pulse input after it
    if (early < 0 && late < 0) begin
      for (int phase = 0; phase < phases; phase++) positions.push_back(switch_at + phase);
      $display("%s: %0d input lines, changes from cycle %0d over %0d phases, guard %0d samples%0s%0s",
               case_dir, lines, switch_at, phases, span, gaps != 0 ? ", random input gaps" : "", rule_note);
    end else begin
      if (gaps != 0) $fatal(1, "+early and +late need a stimulus without gaps");
      pulse_at = -1;
      for (int l = switch_at / 2; l < lines && pulse_at < 0; l++) if (line_pulse[l]) pulse_at = 2 * l;
      if (pulse_at < 0) $fatal(1, "no slot pulse after cycle %0d in %s", switch_at, case_dir);
      for (int offset = -early; offset <= late; offset += stride) positions.push_back(pulse_at + offset);
      $display("%s: %0d input lines, changes from %0d cycles before to %0d after the slot pulse input at cycle %0d, every %0d cycles, guard %0d samples%0s",
               case_dir, lines, early, late, pulse_at, stride, span, rule_note);
    end
    if (positions.size() > MAX_POSITIONS) $fatal(1, "%0d change positions, at most %0d", positions.size(), MAX_POSITIONS);

    for (int k = 0; k < KINDS; k++) begin
      runs[k]           = 0;
      worst_accepted[k] = 0;
      missed_runs[k]    = 0;
    end

    // Change each setting both ways at every position
    for (kind = 0; kind < KINDS; kind++) begin
      if (gaps != 0 && kind == NCO_KIND) begin
        $display("%-10s skipped: input gaps break the phase match of its reference", kind_name[kind]);
        continue;
      end
      for (int direction = 0; direction < 2; direction++) begin
        foreach (positions[p]) begin
          logic [SETTINGS_W-1:0] other, from_word;
          int                    reference_at;
          string                 label;

          // The phase match of the NCO reference needs its lead clear of pulses
          if (kind == NCO_KIND && early >= 0 && positions[p] > pulse_at) continue;

          other = base_word;
          if (kind < NCO_KIND)         other[3 * kind +: 3] = 3'd7 - shift[kind];
          else if (kind < SELECT_KIND) other[43:12] = increment + NCO_STEP;
          else                         other[51:44] = selection(kind, 8'(basis_choice));
          from_word    = direction == 0 ? base_word : other;
          to_word      = direction == 0 ? other : base_word;
          reference_at = kind == NCO_KIND ? positions[p] - NCO_LEAD_CYCLES : -1;
          if (kind < NCO_KIND)
            label = $sformatf("%0d to %0d at cycle %0d", from_word[3 * kind +: 3], to_word[3 * kind +: 3],
                              positions[p]);
          else if (kind < SELECT_KIND)
            label = $sformatf("%08x to %08x at cycle %0d", from_word[43:12], to_word[43:12], positions[p]);
          else
            label = $sformatf("select %02x to %02x at cycle %0d", from_word[51:44], to_word[51:44], positions[p]);

          drive(positions[p], reference_at, from_word);
          judge(label);
        end
      end
    end

    // Report the worst cases
    for (int k = 0; k < KINDS; k++)
      if (runs[k] > 0)
        $display("%0s %-6s last dependent sample %0d (sums), %0d (outputs) after the update flag, %0d cycles after it; %0d (sums), %0d (outputs) after the anchoring pulse, %0d cycles after it, margin %0d against %0d, %0d runs",
                 k == ANCHOR_KIND ? "anchor" : "guard", kind_name[k], worst_flag[k], worst_flag_out[k],
                 worst_flag_cycles[k], worst_anchor[k], worst_anchor_out[k], worst_anchor_cycles[k],
                 span - worst_anchor[k], span, runs[k]);
    if (first_pulse_delays.size() > 0 && anchor_pulse_delays.size() > 0)
      $display("pulse first at the engine %0d to %0d cycles after the update flag, anchoring %0d to %0d cycles after it, a later pulse anchoring in %0d runs",
               first_pulse_delays.min()[0], first_pulse_delays.max()[0],
               anchor_pulse_delays.min()[0], anchor_pulse_delays.max()[0], waited_runs);
    for (int k = 0; k < KINDS; k++)
      if (missed_runs[k] > 0)
        $display("missed %-6s up to %0d accepted samples still differ, in %0d runs changed %0d to %0d cycles after the last slot pulse at the NCO",
                 kind_name[k], worst_accepted[k], missed_runs[k], missed_nearest[k], missed_farthest[k]);
    if (flag_delays.size() > 0)
      $display("flag %0d to %0d cycles after the settings register changes",
               flag_delays.min()[0], flag_delays.max()[0]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "settings guard failed");
    $finish;
  end

endmodule
