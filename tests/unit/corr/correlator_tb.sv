// Correlator unit testbench

`timescale 1ns / 1ps

module correlator_tb;
  import pim_pkg::*;

  localparam int PASS_CYCLES     = N_RX + LANES - 1;
  localparam int SNAPSHOT_CYCLES = STREAMS * LAG_BLOCKS * PASS_CYCLES;
  localparam int MAX_SETS        = 16;
  localparam int PEAK_LATENCY    = 5;

  // ---------------------------------------------------------------------
  // Clock, reset and results

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Report one mismatch, up to a limit per test
  task automatic fail(input string what);
    errors++;
    if (errors <= 40) $display("  error at cycle %0d: %s", cycle, what);
  endtask

  // Count failures of the read-port checks apart, so each reports its own result
  typedef enum int { CHECK_WAIT, CHECK_BURST, CHECK_DATA, CHECK_ORDER, CHECK_BRIDGE } check_t;

  int check_failures [5] = '{0, 0, 0, 0, 0};

  task automatic fail_check(input check_t which, input string what);
    check_failures[which]++;
    fail(what);
  endtask

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("test %s: pass", name);
    end else begin
      failed++;
      $display("test %s: FAIL (%0d errors)", name, errors - errors_before);
    end
  endtask

  // ---------------------------------------------------------------------
  // Device under test

  logic        ready_valid;
  logic        ready_bank;
  logic [META_W-1:0] ready_meta;
  logic        take;
  logic        release_en;
  logic        release_bank;
  logic        rd_bank;
  logic [2:0]  basis_rd_stream;
  logic [10:0] basis_rd_addr;
  iq16_t       basis_rd_data;
  logic [9:0]  rx_rd_addr;
  iq16_t       rx_rd_data [RX_BRANCHES];
  logic        captured = 1'b0;
  logic        discarded = 1'b0;
  logic [2:0]  discard_cause = '0;
  logic        wrong_tag = 1'b0;
  logic [4:0]  map_shift = '0;
  logic        map_hold = 1'b0;
  logic        peak_rd_en = 1'b0;
  logic        peak_rd_bank = 1'b0;
  logic [13:0] peak_rd_addr = '0;
  logic [35:0] peak_rd_data;
  logic        stream_done;
  logic [2:0]  stream_done_stream;
  logic        stream_done_bank;
  logic [META_W-1:0] stream_done_meta;
  logic        cbus_req = 1'b0;
  logic        cbus_we = 1'b0;
  logic [31:0] cbus_addr = '0;
  logic [31:0] cbus_wdata = '0;
  logic        cbus_ack;
  logic        cbus_err;
  logic [35:0] cbus_rdata;

  // Route the corr bus from the testbench master or from the host bridge
  logic        bridge_on = 1'b0;
  logic        bridge_req;
  logic        bridge_we;
  logic [31:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        corr_req;
  logic        corr_we;
  logic [31:0] corr_addr;
  logic [31:0] corr_wdata;

  assign corr_req   = bridge_on ? bridge_req   : cbus_req;
  assign corr_we    = bridge_on ? bridge_we    : cbus_we;
  assign corr_addr  = bridge_on ? bridge_addr  : cbus_addr;
  assign corr_wdata = bridge_on ? bridge_wdata : cbus_wdata;

  correlator dut (
    .cbus_req(corr_req),
    .cbus_we(corr_we),
    .cbus_addr(corr_addr),
    .cbus_wdata(corr_wdata),
    .*
  );

  // ---------------------------------------------------------------------
  // Snapshot sets: data, settings and expected words

  logic [31:0] set_basis  [MAX_SETS][STREAMS][N_BASIS];
  logic [31:0] set_rx     [MAX_SETS][RX_BRANCHES][N_RX];
  logic [META_W-1:0] set_meta [MAX_SETS];
  logic [35:0] set_expect [MAX_SETS][MAPS][N_LAG];
  int          set_saturations [MAX_SETS];
  int          set_shift  [MAX_SETS];
  logic [35:0] set_file_maps [MAX_SETS][MAPS][N_LAG];
  bit          set_has_file [MAX_SETS];
  int          set_count = 0;

  // Round half up, then saturate to 18 bits
  function automatic logic [17:0] map_value(input longint value, input int shift, output bit saturated);
    longint rounded;
    rounded = (shift == 0) ? value : (value + (64'sd1 <<< (shift - 1))) >>> shift;
    saturated = 1'b0;
    if (rounded > 131071) begin
      saturated = 1'b1;
      return 18'h1FFFF;
    end
    if (rounded < -131072) begin
      saturated = 1'b1;
      return 18'h20000;
    end
    return 18'(rounded);
  endfunction

  // Compute the expected words of a set from the window formula
  task automatic compute_expected(input int set, input int shift);
    longint re, im, a, b, c, d;
    bit sat_i, sat_q;
    set_shift[set] = shift;
    set_saturations[set] = 0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int r = 0; r < RX_BRANCHES; r++) begin
        for (int k = 0; k < N_LAG; k++) begin
          re = 0;
          im = 0;
          for (int n = 0; n < N_RX; n++) begin
            a = longint'($signed(set_rx[set][r][n][31:16]));
            b = longint'($signed(set_rx[set][r][n][15:0]));
            c = longint'($signed(set_basis[set][s][n + N_LAG - k][31:16]));
            d = longint'($signed(set_basis[set][s][n + N_LAG - k][15:0]));
            re += a * c + b * d;
            im += b * c - a * d;
          end
          if (re >= (64'sd1 <<< 42) || re < -(64'sd1 <<< 42)) fail("reference accumulator beyond 43 bits");
          set_expect[set][4*s + r][k] = {map_value(re, shift, sat_i), map_value(im, shift, sat_q)};
          if (sat_i || sat_q) set_saturations[set]++;
        end
      end
    end
  endtask

  function automatic logic [15:0] random_sample(input int bits);
    logic signed [31:0] value;
    value = $signed($urandom) >>> (32 - bits);
    return value[15:0];
  endfunction

  // Fill a set with random samples of the given width
  // Give every set its own selection in the top bits of its meta data
  function automatic logic [19:0] selection_of(input int set);
    return 20'(set * 185747 + 1);
  endfunction

  // Pulse mark and offset of a set, a different pair for each
  function automatic logic [16:0] pulse_of(input int set);
    return 17'(set * 40503 + 3);
  endfunction

  task automatic make_random_set(input int set, input int amplitude_bits, input logic [47:0] meta);
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < N_BASIS; j++)
        set_basis[set][s][j] = {random_sample(amplitude_bits), random_sample(amplitude_bits)};
    for (int r = 0; r < RX_BRANCHES; r++)
      for (int n = 0; n < N_RX; n++)
        set_rx[set][r][n] = {random_sample(amplitude_bits), random_sample(amplitude_bits)};
    set_meta[set] = {pulse_of(set), selection_of(set), meta};
    set_has_file[set] = 1'b0;
  endtask

  // Fill a set with one constant sample, the extreme case of the accumulators
  task automatic make_constant_set(input int set, input logic [31:0] basis, input logic [31:0] rx,
                                   input logic [47:0] meta);
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < N_BASIS; j++) set_basis[set][s][j] = basis;
    for (int r = 0; r < RX_BRANCHES; r++)
      for (int n = 0; n < N_RX; n++) set_rx[set][r][n] = rx;
    set_meta[set] = {pulse_of(set), selection_of(set), meta};
    set_has_file[set] = 1'b0;
  endtask

  // Load a case written by the model
  logic [255:0] file_basis [N_BASIS];
  logic [127:0] file_rx    [N_RX];
  logic [35:0]  file_maps  [MAPS * N_LAG];

  function automatic bit load_case(input int set, input string folder, output int shift);
    int fd;
    string line;
    int address, value;
    shift = 0;
    fd = $fopen({folder, "/basis.hex"}, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    fd = $fopen({folder, "/rx.hex"}, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    fd = $fopen({folder, "/maps.hex"}, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    $readmemh({folder, "/basis.hex"}, file_basis);
    $readmemh({folder, "/rx.hex"}, file_rx);
    $readmemh({folder, "/maps.hex"}, file_maps);
    for (int j = 0; j < N_BASIS; j++)
      for (int s = 0; s < STREAMS; s++) set_basis[set][s][j] = file_basis[j][255 - 32*s -: 32];
    for (int n = 0; n < N_RX; n++)
      for (int r = 0; r < RX_BRANCHES; r++) set_rx[set][r][n] = file_rx[n][127 - 32*r -: 32];
    for (int m = 0; m < MAPS; m++)
      for (int k = 0; k < N_LAG; k++) set_file_maps[set][m][k] = file_maps[m*N_LAG + k];

    // Take the map shift and offsets from the register writes of the case
    set_meta[set] = {pulse_of(set), selection_of(set), 16'(set), 12'd64, 12'd0, 8'd0};
    fd = $fopen({folder, "/config.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd)) begin
        if ($sscanf(line, "%h %h", address, value) == 2) begin
          case (address)
            32'h28: shift = value & 31;
            32'h20: set_meta[set][31:20] = 12'(value);
            32'h24: set_meta[set][19:8]  = 12'(value);
            default: ;
          endcase
        end
      end
      $fclose(fd);
    end
    set_has_file[set] = 1'b1;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Capture model: two banks, hand-over and read ports with 3 cycles of latency

  typedef enum int { BANK_FREE, BANK_READY, BANK_TAKEN } bank_state_t;

  bank_state_t bank_state [2];
  int          bank_set   [2];
  int          ready_queue [$];
  int          pending_sets [$];
  int          fill_delay = 20;
  int          fill_wait [2];
  int          take_history [$];
  int          sets_finished = 0;
  int          streams_finished = 0;
  longint      take_cycles [$];
  int          release_count = 0;
  int          take_count = 0;

  assign ready_valid = ready_queue.size() != 0;
  assign ready_bank  = ready_valid ? 1'(ready_queue[0]) : 1'b0;

  // Present the meta data of the ready bank from the falling edge. The queue
  // is popped with a blocking assignment on the rising edge, and a continuous
  // assignment of the 68-bit word raced with the correlator's sampling of it.
  always @(negedge clk) ready_meta = ready_valid ? set_meta[bank_set[ready_queue[0]]] : '0;

  // Free both banks, as a clk_corr reset does
  task automatic capture_reset();
    for (int k = 0; k < 2; k++) begin
      bank_state[k] = BANK_FREE;
      fill_wait[k] = fill_delay;
    end
    ready_queue.delete();
    take_history.delete();
    sets_finished = 0;
    streams_finished = 0;
  endtask

  initial capture_reset();

  always @(posedge clk) begin
    captured <= 1'b0;
    if (rst) begin
      capture_reset();
    end else begin
      if (take) begin
        if (!ready_valid) fail("take without a ready bank");
        else begin
          bank_state[ready_queue[0]] = BANK_TAKEN;
          compute_expected(bank_set[ready_queue[0]], int'(map_shift));
          take_history.push_back(bank_set[ready_queue[0]]);
          take_cycles.push_back(cycle);
          take_count++;
          void'(ready_queue.pop_front());
        end
      end
      if (release_en) begin
        if (bank_state[release_bank] != BANK_TAKEN) fail($sformatf("release of bank %0d, not taken", release_bank));
        bank_state[release_bank] = BANK_FREE;
        fill_wait[release_bank] = fill_delay;
        release_count++;
      end

      // Fill a free bank with the next pending set
      for (int k = 0; k < 2; k++) begin
        if (bank_state[k] == BANK_FREE && pending_sets.size() != 0) begin
          if (fill_wait[k] > 0) fill_wait[k]--;
          else begin
            bank_set[k] = pending_sets.pop_front();
            bank_state[k] = BANK_READY;
            ready_queue.push_back(k);
            captured <= 1'b1;
          end
        end
      end
    end
  end

  // Answer reads with random words unless the bank is taken and the address in range
  logic        read_bank_delay [2];
  logic [2:0]  read_stream_delay [2];
  logic [10:0] read_basis_delay [2];
  logic [9:0]  read_rx_delay [2];

  always @(posedge clk) begin
    read_bank_delay[0]   <= rd_bank;
    read_stream_delay[0] <= basis_rd_stream;
    read_basis_delay[0]  <= basis_rd_addr;
    read_rx_delay[0]     <= rx_rd_addr;
    read_bank_delay[1]   <= read_bank_delay[0];
    read_stream_delay[1] <= read_stream_delay[0];
    read_basis_delay[1]  <= read_basis_delay[0];
    read_rx_delay[1]     <= read_rx_delay[0];

    if (bank_state[read_bank_delay[1]] == BANK_TAKEN && int'(read_basis_delay[1]) < N_BASIS)
      basis_rd_data <= set_basis[bank_set[read_bank_delay[1]]][read_stream_delay[1]][read_basis_delay[1]];
    else
      basis_rd_data <= $urandom;
    for (int r = 0; r < RX_BRANCHES; r++) begin
      if (bank_state[read_bank_delay[1]] == BANK_TAKEN && int'(read_rx_delay[1]) < N_RX)
        rx_rd_data[r] <= set_rx[bank_set[read_bank_delay[1]]][r][read_rx_delay[1]];
      else
        rx_rd_data[r] <= $urandom;
    end
  end

  // ---------------------------------------------------------------------
  // Write monitor: every map word of every set, at the map store port

  logic [35:0] shadow [2][MAP_WORDS];
  bit          shadow_written [2][MAP_WORDS];
  int          published_sets [$];
  int          checked_sets = 0;

  // Fail on a read of the word being written, which the block RAMs leave undefined
  int collisions = 0;

  always @(posedge clk) begin
    if (dut.u_store.g_bank[0].u_bank.wr_en_q[0] && dut.u_store.g_bank[0].u_bank.rd_en_q[0]
        && dut.u_store.g_bank[0].u_bank.wr_addr_q[0] == dut.u_store.g_bank[0].u_bank.rd_addr_q[0]) begin
      collisions++;
      fail($sformatf("bank 0 read and write of address %0d in one cycle", dut.u_store.g_bank[0].u_bank.rd_addr_q[0]));
    end
    if (dut.u_store.g_bank[1].u_bank.wr_en_q[0] && dut.u_store.g_bank[1].u_bank.rd_en_q[0]
        && dut.u_store.g_bank[1].u_bank.wr_addr_q[0] == dut.u_store.g_bank[1].u_bank.rd_addr_q[0]) begin
      collisions++;
      fail($sformatf("bank 1 read and write of address %0d in one cycle", dut.u_store.g_bank[1].u_bank.rd_addr_q[0]));
    end
  end

  // Record writes, then check every set at its publication point
  always @(posedge clk) begin
    int set;
    if (!rst && dut.write_tag.write) begin
      if (int'(dut.write_tag.addr[8:0]) >= N_LAG) fail($sformatf("write to discarded lag %0d", dut.write_tag.addr[8:0]));
      shadow[dut.write_bank][dut.write_tag.addr] = dut.write_word;
      shadow_written[dut.write_bank][dut.write_tag.addr] = 1'b1;
    end
    if (!rst && dut.set_done) begin
      if (sets_finished >= take_history.size()) fail("map set finished with no snapshot taken");
      else begin
        set = take_history[sets_finished];
        check_shadow(dut.write_bank, set);
        if (int'(dut.saturation_total) != set_saturations[set])
          fail($sformatf("set %0d: %0d saturated words, expected %0d", set, dut.saturation_total, set_saturations[set]));
        published_sets.push_back(set);
      end
      sets_finished++;
    end
  end

  // Compare a finished set in the shadow against its expected words
  task automatic check_shadow(input int bank, input int set);
    int bad = 0;
    for (int m = 0; m < MAPS; m++)
      for (int k = 0; k < N_LAG; k++) begin
        if (!shadow_written[bank][m*MAP_STRIDE + k] || shadow[bank][m*MAP_STRIDE + k] !== set_expect[set][m][k]) begin
          bad++;
          if (bad <= 4) fail($sformatf("set %0d map %0d lag %0d: written %h, expected %h", set, m, k,
                                       shadow[bank][m*MAP_STRIDE + k], set_expect[set][m][k]));
        end
        if (set_has_file[set] && set_expect[set][m][k] !== set_file_maps[set][m][k]) begin
          bad++;
          if (bad <= 4) fail($sformatf("set %0d map %0d lag %0d: testbench %h, model file %h", set, m, k,
                                       set_expect[set][m][k], set_file_maps[set][m][k]));
        end
      end
    for (int w = 0; w < MAP_WORDS; w++) shadow_written[bank][w] = 1'b0;
    checked_sets++;
  endtask

  // ---------------------------------------------------------------------
  // Assertions on the hand-over and the drain

  always @(posedge clk) begin
    if (!rst) begin
      // A drain must finish before the next one starts, or two passes mix
      if (dut.drain_start && (dut.drain_active || dut.pick_tag.valid || dut.select_tag.valid || dut.round_tag.valid || dut.shift_tag.valid))
        fail("drain started while the previous one was busy");
      if (cbus_ack && !corr_req) fail("cbus_ack without a request");
    end
    if (rst && (take || release_en || cbus_ack)) fail("port active during reset");
  end

  // Release 4 cycles and publication 39 cycles after the last read address
  localparam int RELEASE_LATENCY = 4;
  localparam int PUBLISH_LATENCY = 39;

  longint last_read_cycle = -1000;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.issue_final) last_read_cycle = cycle;
      if (release_en && cycle - last_read_cycle != RELEASE_LATENCY)
        fail($sformatf("release %0d cycles after the last read", cycle - last_read_cycle));
      if (dut.set_done && cycle - last_read_cycle != PUBLISH_LATENCY)
        fail($sformatf("set published %0d cycles after the last read", cycle - last_read_cycle));
    end
  end

  // ---------------------------------------------------------------------
  // Corr bus master

  task automatic cbus_access(input logic we, input logic [31:0] address, output logic [35:0] data,
                             output logic error);
    int waited = 0;
    cbus_req   = 1'b1;
    cbus_we    = we;
    cbus_addr  = address;
    cbus_wdata = 32'hA5A5_0000 ^ address;
    do begin
      @(negedge clk);
      waited++;
    end while (!cbus_ack && waited < 200);
    if (!cbus_ack) fail($sformatf("no cbus_ack for address %h", address));
    data  = cbus_rdata;
    error = cbus_err;

    // Drop the request after the acknowledge cycle, as a registered master does
    @(posedge clk);
    #1 cbus_req = 1'b0;
    @(negedge clk);
    if (cbus_ack) fail("second cbus_ack for one request");
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [35:0] value);
    logic [35:0] data;
    logic error;
    cbus_access(1'b0, address, data, error);
    if (error) fail($sformatf("register %h answered an error", address));
    else if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  task automatic expect_error(input logic we, input logic [31:0] address);
    logic [35:0] data;
    logic error;
    cbus_access(we, address, data, error);
    if (!error) fail($sformatf("%s of %h answered without an error", we ? "write" : "read", address));
  endtask

  // Read every valid word of the readable set through the bus
  task automatic expect_map_words(input int set);
    logic [35:0] data;
    logic error;
    int bad = 0;
    for (int m = 0; m < MAPS; m++)
      for (int k = 0; k < N_LAG; k++) begin
        cbus_access(1'b0, 32'h10000 + 4 * (m*MAP_STRIDE + k), data, error);
        if (error || data !== set_expect[set][m][k]) begin
          bad++;
          if (bad <= 4) fail($sformatf("bus read of map %0d lag %0d: %h (error %b), expected %h",
                                       m, k, data, error, set_expect[set][m][k]));
        end
      end
  endtask

  // Read one word over the corr bus and check it, setting ok if it was answered
  int host_answer_worst = 0;

  task automatic host_read_word(input int set, input int word, output bit ok);
    logic [35:0] data;
    logic error;
    longint requested;
    int map, lag;
    map = word / N_LAG;
    lag = word % N_LAG;
    requested = cycle;
    cbus_access(1'b0, 32'h10000 + 4 * (map*MAP_STRIDE + lag), data, error);
    if (int'(last_ack_cycle - requested) > host_answer_worst) host_answer_worst = int'(last_ack_cycle - requested);
    ok = last_ack_cycle >= requested;
    if (error || data !== set_expect[set][map][lag])
      fail_check(CHECK_DATA, $sformatf("host read of map %0d lag %0d: %h (error %b), expected %h",
                                       map, lag, data, error, set_expect[set][map][lag]));
  endtask

  // ---------------------------------------------------------------------
  // Host bridge from clk_host, 125 MHz against the 90 MHz of clk_corr

  localparam real HOST_HALF_PERIOD = 5.0 * 90.0 / 125.0;

  logic        clk_host = 1'b0;
  logic        host_rst = 1'b1;
  logic        bridge_start = 1'b0;
  logic        bridge_more = 1'b0;
  logic        bridge_continues = 1'b0;
  logic [31:0] bridge_address = '0;
  logic        bridge_done;
  logic [1:0]  bridge_result;
  logic [35:0] bridge_data;

  always #(HOST_HALF_PERIOD) clk_host = ~clk_host;

  initial begin
    repeat (4) @(posedge clk_host);
    host_rst = 1'b0;
  end

  cbus_bridge u_bridge (
    .clk(clk_host),
    .rst(host_rst),
    .corr_in_reset(1'b0),
    .start(bridge_start),
    .more(bridge_more),
    .continues(bridge_continues),
    .write(1'b0),
    .address(bridge_address),
    .write_data(32'd0),
    .done(bridge_done),
    .result(bridge_result),
    .read_data(bridge_data),
    .clk_corr(clk),
    .rst_corr(rst),
    .cbus_req(bridge_req),
    .cbus_we(bridge_we),
    .cbus_addr(bridge_addr),
    .cbus_wdata(bridge_wdata),
    .cbus_ack(cbus_ack),
    .cbus_err(cbus_err),
    .cbus_rdata(cbus_rdata)
  );

  // The host engine starts the next map word 3 clk_host cycles after done,
  // passing through STORE_Q and NEXT to ACCESS.
  localparam int HOST_WORD_GAP = 3;

  // Read map store word w through the bridge, as the host engine does, and
  // set ok if it was answered. continues marks word w - 1 of the same request
  // as read before it, and more marks word w + 1 to follow. Lags at N_LAG and
  // above of a short build are never written, so only their answer is checked.
  task automatic bridge_read_word(input int set, input int word, input int gap, input bit continues, input bit more,
                                  output bit ok);
    int map, lag;
    int waited = 0;
    map = word / MAP_STRIDE;
    lag = word % MAP_STRIDE;
    repeat (gap) @(negedge clk_host);
    bridge_start     = 1'b1;
    bridge_more      = more;
    bridge_continues = continues;
    bridge_address   = 32'h10000 + 4 * (map*MAP_STRIDE + lag);
    @(negedge clk_host);
    bridge_start     = 1'b0;
    bridge_more      = 1'b0;
    bridge_continues = 1'b0;
    while (!bridge_done && waited < 10000) begin
      @(negedge clk_host);
      waited++;
    end
    ok = bridge_done && bridge_result == 2'd0;
    if (!bridge_done) fail_check(CHECK_BRIDGE, $sformatf("no answer through the bridge for map %0d lag %0d", map, lag));
    else if (bridge_result != 2'd0 || (lag < N_LAG && bridge_data !== set_expect[set][map][lag]))
      fail_check(CHECK_DATA, $sformatf("bridge read of map %0d lag %0d: %h (result %0d), expected %h",
                                       map, lag, bridge_data, bridge_result, set_expect[set][map][lag]));
  endtask

  function automatic logic [35:0] map_status(input int set, input int bank);
    return {4'd0, set_meta[set][47:32], 14'd0, 1'(bank), 1'b1};
  endfunction

  task automatic expect_readable(input int set, input int bank);
    expect_register(32'h100C, map_status(set, bank));
    expect_register(32'h1010, {4'd0, 11'd0, set_meta[set][84], set_meta[set][31:20], set_meta[set][7:0]});
    expect_register(32'h1014, {4'd0, 20'd0, set_meta[set][19:8]});
    expect_register(32'h1018, 36'(set_saturations[set]));
    expect_register(32'h101C, {16'd0, set_meta[set][67:48]});
    expect_register(32'h1020, {4'd0, 15'd0, set_meta[set][84:68]});
  endtask

  // ---------------------------------------------------------------------
  // Peak-side reader: reads the four maps of each finished stream

  typedef struct {
    int          set;
    int          map;
    int          lag;
  } peak_read_t;

  peak_read_t peak_queue [$];
  peak_read_t peak_flight [PEAK_LATENCY];
  bit         peak_flight_valid [PEAK_LATENCY];
  bit         peak_reader_on = 1'b0;
  int         peak_checked = 0;
  int         peak_bank_of_set [MAX_SETS];

  // Free read cycle of every 16, at a fixed phase as in the peak unit
  int         peak_free_phase = 0;
  bit         peak_full_rate = 1'b0;
  int         peak_full_set = 0;

  initial for (int i = 0; i < PEAK_LATENCY; i++) peak_flight_valid[i] = 1'b0;

  // Queue reads of a stream's maps when the correlator reports it done
  always @(posedge clk) begin
    int set;
    if (!rst && stream_done) begin
      if (streams_finished / STREAMS >= take_history.size()) fail("stream done with no snapshot in work");
      else if (peak_reader_on) begin
        set = take_history[streams_finished / STREAMS];
        if (int'(stream_done_stream) != streams_finished % STREAMS) fail("streams done out of order");
        if (stream_done_meta !== set_meta[set]) fail($sformatf("stream done with meta %h, expected %h", stream_done_meta, set_meta[set]));
        peak_bank_of_set[set] = int'(stream_done_bank);
        for (int r = 0; r < RX_BRANCHES; r++)
          for (int k = 0; k < N_LAG; k++)
            peak_queue.push_back('{set: set, map: 4*int'(stream_done_stream) + r, lag: k});
      end
      streams_finished++;
    end
  end

  always @(negedge clk) begin
    peak_read_t next;
    bit issue;
    // Check the word that left the store this cycle
    if (peak_flight_valid[PEAK_LATENCY-1]) begin
      next = peak_flight[PEAK_LATENCY-1];
      if (peak_rd_data !== set_expect[next.set][next.map][next.lag])
        fail_check(CHECK_DATA, $sformatf("peak read set %0d map %0d lag %0d: %h, expected %h", next.set, next.map, next.lag,
                       peak_rd_data, set_expect[next.set][next.map][next.lag]));
      peak_checked++;
    end
    for (int i = PEAK_LATENCY - 1; i > 0; i--) begin
      peak_flight[i] = peak_flight[i-1];
      peak_flight_valid[i] = peak_flight_valid[i-1];
    end
    peak_flight_valid[0] = 1'b0;
    peak_rd_en = 1'b0;

    // Read every allowed cycle at full rate, else three in four from the queue
    if (int'(cycle % 16) == peak_free_phase) begin
      issue = 1'b0;
    end else if (peak_full_rate) begin
      next  = '{set: peak_full_set, map: int'($urandom % MAPS), lag: int'($urandom % N_LAG)};
      issue = 1'b1;
    end else begin
      issue = peak_queue.size() != 0 && ($urandom % 4) != 0;
      if (issue) next = peak_queue.pop_front();
    end

    if (issue) begin
      peak_rd_en   = 1'b1;
      peak_rd_bank = 1'(peak_bank_of_set[next.set]);
      peak_rd_addr = 14'(next.map * MAP_STRIDE + next.lag);
      peak_flight[0] = next;
      peak_flight_valid[0] = 1'b1;
    end
  end

  // Count host reads held back by the arbiter
  int host_waits = 0;

  always @(posedge clk) if (dut.host_rd_req && !dut.host_rd_grant) host_waits++;

  // Check every host word and every meeting at the map store port
  localparam int WORD_WAIT_LIMIT  = 16;
  localparam int BURST_WORDS      = 128;

  // Bound a burst on the corr bus: the first word is granted within 16 cycles
  // of its request, each later word 16 cycles after the one before, and the
  // last is acknowledged 6 cycles after its grant (four of block RAM read, one
  // to register the word, one for the acknowledge).
  localparam int FREE_PERIOD      = 16;
  localparam int READ_LATENCY     = 6;
  localparam int BURST_LIMIT      = FREE_PERIOD * BURST_WORDS + READ_LATENCY;

  // Bound a burst through the bridge: the corr bus bound, up to 4 clk_corr
  // cycles for the request to cross and be copied, 4 more from the last
  // acknowledge to the reply level, and 5 clk_host cycles. Four of them let
  // the reply cross and raise done, and the testbench starts and looks for
  // done on falling edges, which adds two half cycles.
  localparam real BRIDGE_LIMIT_NS = (BURST_LIMIT + 8) * 10.0 + 5 * 2.0 * HOST_HALF_PERIOD;

  int     host_wait = 0;
  int     host_wait_worst = 0;
  longint last_grant_cycle = 0;
  int     host_words = 0;
  int     host_words_held = 0;
  int     meetings = 0;

  function automatic logic [14:0] bank_read(input logic bank);
    return bank ? {dut.u_store.g_bank[1].bank_rd_en, dut.u_store.g_bank[1].bank_rd_addr}
                : {dut.u_store.g_bank[0].bank_rd_en, dut.u_store.g_bank[0].bank_rd_addr};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      host_wait = 0;
    end else if (dut.host_rd_req) begin
      // Serve the peak side first when both read one bank in a cycle, the host at once otherwise
      if (peak_rd_en && peak_rd_bank == dut.read_bank) begin
        meetings++;
        if (dut.host_rd_grant) fail_check(CHECK_ORDER, "host granted in a cycle in which the peak side reads its bank");
        if (bank_read(dut.read_bank) !== {1'b1, peak_rd_addr})
          fail_check(CHECK_ORDER, $sformatf("bank %0d reads %h in a meeting, peak address %h", dut.read_bank,
                                            bank_read(dut.read_bank), peak_rd_addr));
      end else if (!dut.host_rd_grant) begin
        fail_check(CHECK_ORDER, "host held back with the peak side off its bank");
      end

      if (dut.host_rd_grant) begin
        last_grant_cycle = cycle;
        host_words++;
        if (host_wait != 0) host_words_held++;
        if (host_wait > host_wait_worst) host_wait_worst = host_wait;
        host_wait = 0;
      end else begin
        host_wait++;
        if (host_wait == WORD_WAIT_LIMIT + 1)
          fail_check(CHECK_WAIT, $sformatf("host word at address %0d not granted within %0d cycles",
                                           dut.host_rd_addr, WORD_WAIT_LIMIT));
      end
    end
  end

  // Note the cycle of every acknowledge, for the burst times
  longint last_ack_cycle = 0;

  always @(posedge clk) if (cbus_ack) last_ack_cycle = cycle;

  // ---------------------------------------------------------------------
  // Tasks and functions

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_published(input int count, input int limit);
    int waited = 0;
    while (published_sets.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (published_sets.size() < count)
      fail($sformatf("only %0d of %0d map sets finished", published_sets.size(), count));
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(cycles);
    @(posedge clk);
    #1 rst = 1'b0;
    published_sets.delete();
    peak_queue.delete();
    pending_sets.delete();
  endtask

  // ---------------------------------------------------------------------
  // Tests

  int burst_worst = 0;
  int burst_grant_worst = 0;
  realtime bridge_worst = 0;

  task automatic finish_check(input string name, input check_t which);
    if (check_failures[which] == 0) begin
      passed++;
      $display("test %s: pass", name);
    end else begin
      failed++;
      $display("test %s: FAIL (%0d errors)", name, check_failures[which]);
    end
  endtask

  string case_folder;
  int    case_shift;
  bit    have_case;

  initial begin
    int errors_at_start;
    int set;
    logic [35:0] data;
    logic error;
    longint spacing;
    int takes_before;
    int first_fast_set;
    int releases_before;
    bit word_ok;

    if (!$value$plusargs("case=%s", case_folder)) case_folder = "";
    $display("sizes: N_RX %0d, N_LAG %0d, %0d lag blocks, %0d cycles a pass, %0d cycles a snapshot",
             N_RX, N_LAG, LAG_BLOCKS, PASS_CYCLES, SNAPSHOT_CYCLES);

    // Access in the first cycle after reset
    errors_at_start = errors;
    wait_cycles(5);
    @(posedge clk);
    #1 rst = 1'b0;
    cbus_access(1'b0, 32'h1000, data, error);
    if (error || data !== '0) fail($sformatf("first access after reset: %h, error %b", data, error));
    expect_register(32'h100C, '0);
    expect_register(32'h1008, '0);
    finish_test("first_access_after_reset", errors_at_start);

    // Errors and the empty map set
    errors_at_start = errors;
    expect_error(1'b1, 32'h1000);
    expect_error(1'b1, 32'h10000);
    expect_error(1'b0, 32'h1024);
    expect_error(1'b0, 32'h103C);
    expect_error(1'b0, 32'h1060);
    expect_error(1'b0, 32'h1002);
    expect_error(1'b0, 32'h0FFC);
    expect_error(1'b0, 32'h0000);
    expect_error(1'b0, 32'h20000);
    expect_error(1'b0, 32'h10001);
    expect_error(1'b0, 32'h8001_0000);
    expect_register(32'h10000, '0);
    expect_register(32'h1FFFC, '0);
    finish_test("bus_errors_and_empty_set", errors_at_start);

    // Discard causes: cause c c + 1 times, two back to back, and three wrong tags
    errors_at_start = errors;
    for (int c = 0; c < 7; c++) begin
      for (int n = 0; n <= c; n++) begin
        @(negedge clk);
        discarded     = 1'b1;
        discard_cause = 3'(c);
        wrong_tag     = n == 0 && c < 3;
        if (n != 0) begin
          @(negedge clk);
          discarded = 1'b0;
          wrong_tag = 1'b0;
        end
      end
      @(negedge clk);
      discarded = 1'b0;
      wrong_tag = 1'b0;
      wait_cycles(3);
    end
    expect_register(32'h1004, 36'd28);
    for (int c = 0; c < 7; c++) expect_register(32'h1040 + 32'(4 * c), 36'(c + 1));
    expect_register(32'h105C, 36'd3);
    $display("discard causes: DISCARDS and the seven cause counters read back");
    finish_test("discard_causes", errors_at_start);

    // One snapshot from the model case, or random when the case is missing
    errors_at_start = errors;
    set = set_count++;
    have_case = case_folder != "" && load_case(set, case_folder, case_shift);
    if (case_folder != "" && !have_case) fail({"case files missing in ", case_folder});
    if (!have_case) begin
      make_random_set(set, 16, {16'h0101, 12'd64, 12'd7, 8'd3});
      case_shift = 13;
    end
    $display("single snapshot: %s, map shift %0d", have_case ? case_folder : "random vectors", case_shift);
    map_shift = 5'(case_shift);
    pending_sets.push_back(set);
    wait_published(1, SNAPSHOT_CYCLES + 500);
    wait_cycles(10);
    if (release_count != 1) fail($sformatf("%0d releases after one snapshot", release_count));
    if (bank_state[0] != BANK_FREE) fail("bank 0 not free after the snapshot");
    expect_register(32'h1000, 36'd1);
    expect_register(32'h1008, 36'd1);
    expect_readable(set, 0);
    expect_map_words(set);
    finish_test(have_case ? "model_case" : "single_random", errors_at_start);

    // Back-to-back snapshots at full rate, with the peak reader and host reads on the same bank
    errors_at_start = errors;
    peak_reader_on = 1'b1;
    fill_delay = 0;
    take_cycles.delete();
    first_fast_set = set_count;
    for (int i = 0; i < 4; i++) begin
      set = set_count++;
      if (i == 1) make_constant_set(set, 32'h8000_8000, 32'h8000_8000, {16'(set), 12'd100, 12'd200, 8'd9});
      else make_random_set(set, (i == 2) ? 10 : 16, {16'(set), 12'(set * 3), 12'(4095 - set), 8'(set)});
      pending_sets.push_back(set);
    end
    map_shift = 5'd14;
    fork
      begin
        // Change the map shift in the middle of the snapshots; each set keeps the one of its take
        wait_cycles(SNAPSHOT_CYCLES / 2);
        map_shift = 5'd0;
        wait_cycles(SNAPSHOT_CYCLES);
        map_shift = 5'd31;
        wait_cycles(SNAPSHOT_CYCLES);
        map_shift = 5'd9;
      end
      begin
        // Keep the host reading the readable set meanwhile
        for (int i = 0; i < 3 * SNAPSHOT_CYCLES / 10; i++) cbus_access(1'b0, 32'h10000 + 4 * ($urandom % MAP_WORDS), data, error);
      end
      wait_published(5, 5 * SNAPSHOT_CYCLES + 500);
    join
    // The last stream_done follows the publication by a cycle
    wait_cycles(2);
    wait (peak_queue.size() == 0);
    wait_cycles(PEAK_LATENCY + 2);
    if (take_cycles.size() != 4) fail($sformatf("%0d takes, expected 4", take_cycles.size()));
    for (int i = 1; i < take_cycles.size(); i++) begin
      spacing = take_cycles[i] - take_cycles[i-1];
      if (spacing != SNAPSHOT_CYCLES) fail($sformatf("takes %0d cycles apart, expected %0d", spacing, SNAPSHOT_CYCLES));
    end
    $display("back-to-back: takes %0d cycles apart, %0d peak reads checked", SNAPSHOT_CYCLES, peak_checked);
    if (peak_checked != 4 * MAPS * N_LAG) fail($sformatf("%0d peak reads checked, expected %0d", peak_checked, 4 * MAPS * N_LAG));
    if (release_count != 5) fail($sformatf("%0d releases, expected 5", release_count));
    expect_register(32'h1000, 36'd5);
    expect_register(32'h1008, 36'd5);
    expect_readable(set, 0);
    finish_test("back_to_back", errors_at_start);

    // Saturation counting over the sets above
    errors_at_start = errors;
    if (set_saturations[first_fast_set + 1] != MAPS * N_LAG) fail("constant set did not saturate every word");
    if (set_saturations[first_fast_set + 2] != 0) fail("small set saturated");
    if (set_saturations[first_fast_set] == 0 || set_saturations[first_fast_set] == MAPS * N_LAG)
      fail("random set at map shift 14 did not saturate in part");
    $display("saturated words in the back-to-back sets: %0d %0d %0d %0d", set_saturations[first_fast_set],
             set_saturations[first_fast_set + 1], set_saturations[first_fast_set + 2], set_saturations[first_fast_set + 3]);
    finish_test("saturation_count", errors_at_start);

    // Hold the readable set while two more are correlated
    errors_at_start = errors;
    map_hold = 1'b1;
    peak_reader_on = 1'b0;
    for (int i = 0; i < 2; i++) begin
      make_random_set(set_count, 16, {16'(100 + i), 12'd1, 12'd2, 8'd3});
      pending_sets.push_back(set_count++);
    end
    wait_published(7, 3 * SNAPSHOT_CYCLES + 500);
    wait_cycles(50);
    expect_register(32'h1008, 36'd7);
    expect_readable(set, 0);

    // Read the held bank from both sides at once, so the arbiter has to wait the host
    peak_bank_of_set[set] = 0;
    for (int m = 0; m < MAPS; m++)
      for (int k = 0; k < N_LAG; k++) peak_queue.push_back('{set: set, map: m, lag: k});
    peak_checked = 0;
    host_waits = 0;
    expect_map_words(set);
    wait (peak_queue.size() == 0);
    wait_cycles(10);
    if (peak_checked != MAPS * N_LAG) fail($sformatf("%0d peak reads of the held set, expected %0d", peak_checked, MAPS * N_LAG));
    if (host_waits == 0) fail("host reads never waited for the peak side");
    $display("held set read from both sides, host waited %0d cycles", host_waits);
    map_hold = 1'b0;
    make_random_set(set_count, 12, {16'h0BEE, 12'd5, 12'd6, 8'd7});
    pending_sets.push_back(set_count++);
    wait_published(8, 2 * SNAPSHOT_CYCLES + 500);
    wait_cycles(50);
    expect_readable(set_count - 1, 1);
    expect_map_words(set_count - 1);
    finish_test("map_hold", errors_at_start);

    // Reset in the middle of a pass: banks freed, nothing partial readable
    errors_at_start = errors;
    make_random_set(set_count, 16, {16'h0D00, 12'd1, 12'd1, 8'd1});
    pending_sets.push_back(set_count++);
    takes_before = take_count;
    wait (take_count == takes_before + 1);
    wait_cycles(3 * SNAPSHOT_CYCLES / 5 + 17);
    apply_reset(3);
    cbus_access(1'b0, 32'h100C, data, error);
    if (error || data !== '0) fail($sformatf("MAP_STATUS after reset: %h, error %b", data, error));
    expect_register(32'h1008, '0);
    expect_register(32'h10000, '0);
    if (bank_state[0] != BANK_FREE || bank_state[1] != BANK_FREE) fail("banks not freed by the reset");
    make_random_set(set_count, 16, {16'h0D01, 12'd2, 12'd2, 8'd2});
    pending_sets.push_back(set_count++);
    wait_published(1, SNAPSHOT_CYCLES + 500);
    wait_cycles(20);
    expect_register(32'h1008, 36'd1);
    expect_readable(set_count - 1, 0);
    expect_map_words(set_count - 1);
    finish_test("reset_mid_pass", errors_at_start);

    // Reset while the last pass drains: the finished reads must not publish
    errors_at_start = errors;
    make_random_set(set_count, 16, {16'h0D02, 12'd3, 12'd3, 8'd3});
    pending_sets.push_back(set_count++);
    releases_before = release_count;
    wait (release_count == releases_before + 1);
    wait_cycles(15);
    if (!dut.drain_active) fail("reset not placed inside the last drain");
    apply_reset(2);
    cbus_access(1'b0, 32'h100C, data, error);
    if (error || data !== '0) fail($sformatf("MAP_STATUS after reset in the drain: %h", data));
    expect_register(32'h1008, '0);
    finish_test("reset_in_last_drain", errors_at_start);

    // Hold a set and read it from the peak side at its highest rate
    make_random_set(set_count, 16, {16'h0E00, 12'd4, 12'd5, 8'd6});
    pending_sets.push_back(set_count++);
    wait_published(1, SNAPSHOT_CYCLES + 500);
    set = set_count - 1;
    map_hold = 1'b1;
    wait_cycles(50);
    expect_readable(set, 0);

    // Time one burst on each path with the peak side idle, for reference
    begin
      longint started;
      realtime bridge_started;
      started = cycle;
      for (int i = 0; i < BURST_WORDS; i++) host_read_word(set, i, word_ok);
      $display("read port: %0d words on the corr bus with the peak side idle, %0d cycles",
               BURST_WORDS, last_ack_cycle - started);
      bridge_on = 1'b1;
      @(negedge clk_host);
      bridge_started = $realtime;
      for (int i = 0; i < BURST_WORDS; i++)
        bridge_read_word(set, i, i == 0 ? 0 : HOST_WORD_GAP, i != 0, i != BURST_WORDS - 1, word_ok);
      $display("read port: %0d words through the bridge with the peak side idle, %0.0f clk_corr cycles",
               BURST_WORDS, ($realtime - bridge_started) / 10.0);
      bridge_on = 1'b0;
      wait_cycles(10);
    end

    // Start the peak side at full rate on the held bank
    peak_free_phase = int'($urandom % 16);
    peak_bank_of_set[set] = 0;
    peak_full_set = set;
    peak_checked = 0;
    host_answer_worst = 0;
    host_words = 0;
    host_words_held = 0;
    host_wait_worst = 0;
    meetings = 0;
    peak_full_rate = 1'b1;
    $display("read port: peak side reads every cycle but cycle %0d of every 16", peak_free_phase);

    // Single host words at random phases
    for (int i = 0; i < 400; i++) begin
      wait_cycles(int'($urandom % 40));
      host_read_word(set, int'($urandom % (MAPS * N_LAG)), word_ok);
    end
    $display("read port: %0d host words, %0d held back, longest wait %0d cycles, longest answer %0d cycles",
             host_words, host_words_held, host_wait_worst, host_answer_worst);

    // Bursts of 128 words from the fastest corr bus master
    for (int burst = 0; burst < 16; burst++) begin
      longint started;
      int first, elapsed, granted;
      word_ok = 1'b1;
      wait_cycles(int'($urandom % 40));
      first = int'($urandom % (MAPS * N_LAG));
      started = cycle;
      for (int i = 0; i < BURST_WORDS && word_ok; i++) host_read_word(set, (first + i) % (MAPS * N_LAG), word_ok);
      if (!word_ok) fail_check(CHECK_BURST, $sformatf("burst %0d stopped at an unanswered word", burst));
      elapsed = int'(last_ack_cycle - started);
      granted = int'(last_grant_cycle - started);
      burst_worst = elapsed > burst_worst ? elapsed : burst_worst;
      burst_grant_worst = granted > burst_grant_worst ? granted : burst_grant_worst;
      if (elapsed > BURST_LIMIT)
        fail_check(CHECK_BURST, $sformatf("burst %0d of %0d words from word %0d: last word granted after %0d cycles, answered after %0d",
                                          burst, BURST_WORDS, first, granted, elapsed));
    end
    $display("read port: 16 bursts of %0d words on the corr bus, last word granted after at most %0d cycles, answered after at most %0d, bound %0d",
             BURST_WORDS, burst_grant_worst, burst_worst, BURST_LIMIT);

    // Bursts of 128 words through the host bridge
    bridge_on = 1'b1;
    for (int burst = 0; burst < 4; burst++) begin
      realtime started, elapsed_ns;
      int first;
      word_ok = 1'b1;
      wait_cycles(int'($urandom % 40));
      @(negedge clk_host);
      first = int'($urandom % (MAP_WORDS - BURST_WORDS + 1));

      // Start two bursts at lag 0, so a short build checks their written lags
      if (burst < 2) first = first / MAP_STRIDE * MAP_STRIDE;
      started = $realtime;
      for (int i = 0; i < BURST_WORDS && word_ok; i++)
        bridge_read_word(set, first + i, i == 0 ? 0 : HOST_WORD_GAP, i != 0, i != BURST_WORDS - 1, word_ok);
      if (!word_ok) fail_check(CHECK_BRIDGE, $sformatf("bridge burst %0d stopped at an unanswered word", burst));
      elapsed_ns = $realtime - started;
      bridge_worst = elapsed_ns > bridge_worst ? elapsed_ns : bridge_worst;
      if (elapsed_ns > BRIDGE_LIMIT_NS)
        fail_check(CHECK_BRIDGE, $sformatf("bridge burst %0d of %0d words from word %0d took %0.1f clk_corr cycles, bound %0.1f",
                                           burst, BURST_WORDS, first, elapsed_ns / 10.0, BRIDGE_LIMIT_NS / 10.0));
    end
    bridge_on = 1'b0;
    $display("read port: 4 bursts of %0d words through the bridge, longest %0.1f clk_corr cycles, bound %0.1f",
             BURST_WORDS, bridge_worst / 10.0, BRIDGE_LIMIT_NS / 10.0);

    // Let the last peak reads return, then judge each check
    peak_full_rate = 1'b0;
    wait_cycles(PEAK_LATENCY + 2);
    $display("read port: %0d peak words checked, %0d meetings, %0d host words, longest wait %0d cycles",
             peak_checked, meetings, host_words, host_wait_worst);
    if (meetings == 0) fail_check(CHECK_ORDER, "the peak side and the host never met");
    if (host_wait_worst < WORD_WAIT_LIMIT - 4) fail_check(CHECK_WAIT, "no host word waited near the limit");
    if (peak_checked < 10 * BURST_WORDS * 16) fail_check(CHECK_DATA, "too few peak words checked");
    finish_check("host_word_wait", CHECK_WAIT);
    finish_check("burst_128_corr_bus", CHECK_BURST);
    finish_check("read_data_both_sides", CHECK_DATA);
    finish_check("peak_side_first", CHECK_ORDER);
    finish_check("burst_128_host_bridge", CHECK_BRIDGE);
    map_hold = 1'b0;

    $display("%0d map sets checked word for word at the store port", checked_sets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "correlator unit tests failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd200 * SNAPSHOT_CYCLES * 10);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
