// Host port testbench

`timescale 1ns/1ps

module tb_host_port;
  import host_pkg::*;

  typedef byte unsigned bytes_t[$];
  typedef logic [31:0]  words_t[$];

  words_t none;

  localparam int PHY_RESET_CYCLES = 2000;
  localparam int CBUS_TIMEOUT     = 4096;

  localparam logic [47:0] HOST_MAC  = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_320A;
  localparam logic [15:0] HOST_PORT = 16'd40000;

  // Clocks
  logic clk = 1'b0, clk_txc = 1'b0, clk_corr = 1'b0, rxc = 1'b0;
  logic rxc_running = 1'b1;
  realtime rxc_half = 4.0008ns;

  always #4ns clk = ~clk;
  initial begin
    #2ns;
    forever #4ns clk_txc = ~clk_txc;
  end
  always #5.5555ns clk_corr = ~clk_corr;
  always begin
    #(rxc_half);
    if (rxc_running) rxc = ~rxc;
  end

  // Device under test
  logic           rst = 1'b1, rst_corr = 1'b1;
  logic           rx_ctl = 1'b0;
  logic [3:0]     rxd = '0;
  logic           txc, tx_ctl;
  logic [3:0]     txd;
  logic           mdc, phy_reset_n;
  wire            mdio;
  logic           cbus_req, cbus_we, cbus_ack = 1'b0, cbus_err = 1'b0;
  logic [31:0]    cbus_addr, cbus_wdata;
  logic [35:0]    cbus_rdata = '0;
  host_settings_t settings;
  host_status_t   status;
  logic           det_valid = 1'b0, det_last = 1'b0, det_ready;
  logic [peak_pkg::REPORT_W-1:0] det_data = '0;

  host_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES), .CBUS_TIMEOUT(CBUS_TIMEOUT)) dut (
    .clk(clk), .rst(rst), .clk_txc(clk_txc),
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .clk_corr(clk_corr), .rst_corr(rst_corr),
    .cbus_req(cbus_req), .cbus_we(cbus_we), .cbus_addr(cbus_addr), .cbus_wdata(cbus_wdata),
    .cbus_ack(cbus_ack), .cbus_err(cbus_err), .cbus_rdata(cbus_rdata),
    .det_valid(det_valid), .det_data(det_data), .det_last(det_last), .det_ready(det_ready),
    .settings(settings), .status(status));

  // Status inputs, with clk_corr reset carried into clk_host as the top level does
  logic [1:0] corr_reset_sync = 2'b11;

  always_ff @(posedge clk or posedge rst_corr) begin
    if (rst_corr) corr_reset_sync <= 2'b11;
    else          corr_reset_sync <= {corr_reset_sync[0], 1'b0};
  end

  assign status.tx_clock_present = 1'b1;
  assign status.tx_aligned       = 1'b0;
  assign status.tx_slot_lock     = 1'b1;
  assign status.rx_clock_present = 1'b0;
  assign status.rx_aligned       = 1'b1;
  assign status.rx_slot_lock     = 1'b0;
  assign status.corr_in_reset    = corr_reset_sync[1];
  assign status.tx_word_errors   = 32'h0000_1234;
  assign status.rx_word_errors   = 32'h0056_0000;
  assign status.tx_clock_losses  = 16'd7;
  assign status.rx_clock_losses  = 16'd9;

  // Guard status, set by the register tests
  logic        monitor_valid = 1'b0, monitor_excursion = 1'b0, monitor_refused = 1'b0;
  logic [15:0] monitor_offset = '0;
  logic [31:0] monitor_excursions = '0;

  assign status.pulse_valid      = monitor_valid;
  assign status.pulse_offset     = monitor_offset;
  assign status.pulse_excursion  = monitor_excursion;
  assign status.pulse_excursions = monitor_excursions;
  assign status.resume_refused   = monitor_refused;

  // Results
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string name, input string detail = "");
    if (condition) begin
      passed++;
      $display("[%0t] PASS %s", $realtime, name);
    end else begin
      failed++;
      $display("[%0t] FAIL %s %s", $realtime, name, detail);
    end
  endtask

  // CRC-32 of a byte string, written bit by bit from the polynomial
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] c = '1;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (c[0] ^ data[i][b]) c = (c >> 1) ^ 32'hEDB8_8320;
        else                   c = c >> 1;
      end
    end
    return ~c;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int length,
                                           input logic [31:0] start = 0);
    logic [31:0] s = start;
    for (int i = 0; i < length; i++)
      s += (i % 2 == 0) ? {data[first+i], 8'h00} : {8'h00, data[first+i]};
    while (s[31:16] != 0) s = s[15:0] + s[31:16];
    return s[15:0];
  endfunction

  function automatic void put16(ref bytes_t f, input logic [15:0] v);
    f.push_back(v[15:8]);
    f.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref bytes_t f, input logic [31:0] v);
    put16(f, v[31:16]);
    put16(f, v[15:0]);
  endfunction

  function automatic void put48(ref bytes_t f, input logic [47:0] v);
    put16(f, v[47:32]);
    put32(f, v[31:0]);
  endfunction

  function automatic logic [15:0] get16(input bytes_t f, input int i);
    return {f[i], f[i+1]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t f, input int i);
    return {f[i], f[i+1], f[i+2], f[i+3]};
  endfunction

  function automatic logic [47:0] get48(input bytes_t f, input int i);
    return {get16(f, i), get32(f, i + 2)};
  endfunction

  // Frame builders
  logic [47:0] card_mac = DEFAULT_MAC;
  logic [31:0] card_ip  = DEFAULT_IP;

  // Header options, when asked for, are NOPs closed by an EOL
  function automatic bytes_t ipv4_frame(input logic [7:0] protocol, input bytes_t body,
                                        input logic [47:0] dst_mac, input logic [31:0] dst_ip,
                                        input bit corrupt_header_sum = 0, input int option_words = 0);
    bytes_t f;
    logic [15:0] sum;
    int          header_length = 20 + 4 * option_words;
    put48(f, dst_mac);
    put48(f, HOST_MAC);
    put16(f, 16'h0800);
    f.push_back(8'(8'h45 + option_words));
    f.push_back(8'h00);
    put16(f, 16'(header_length + body.size()));
    put16(f, 16'h1c46);
    put16(f, 16'h4000);
    f.push_back(8'd64);
    f.push_back(protocol);
    put16(f, 16'h0000);
    put32(f, HOST_IP);
    put32(f, dst_ip);
    for (int i = 20; i < header_length; i++) f.push_back(i == header_length - 1 ? 8'h00 : 8'h01);
    sum = ~ones_sum(f, 14, header_length);
    if (corrupt_header_sum) sum ^= 16'h0100;
    f[24] = sum[15:8];
    f[25] = sum[7:0];
    foreach (body[i]) f.push_back(body[i]);
    return f;
  endfunction

  function automatic bytes_t udp_frame(input bytes_t payload, input logic [15:0] dst_port = REGISTER_PORT,
                                       input logic [47:0] dst_mac = 48'h0, input logic [31:0] dst_ip = 32'h0,
                                       input bit zero_sum = 0, input bit corrupt_sum = 0,
                                       input int option_words = 0);
    bytes_t u;
    logic [15:0] sum;
    logic [47:0] mac = dst_mac == 0 ? card_mac : dst_mac;
    logic [31:0] ip  = dst_ip == 0 ? card_ip : dst_ip;
    put16(u, HOST_PORT);
    put16(u, dst_port);
    put16(u, 16'(8 + payload.size()));
    put16(u, 16'h0000);
    foreach (payload[i]) u.push_back(payload[i]);
    if (!zero_sum) begin
      sum = ~ones_sum(u, 0, u.size(),
                      32'(HOST_IP[31:16]) + 32'(HOST_IP[15:0]) + 32'(ip[31:16]) + 32'(ip[15:0]) +
                      32'd17 + 32'(u.size()));
      if (sum == 0) sum = 16'hFFFF;
      if (corrupt_sum) sum ^= 16'h0001;
      u[6] = sum[15:8];
      u[7] = sum[7:0];
    end
    return ipv4_frame(8'd17, u, mac, ip, 0, option_words);
  endfunction

  function automatic bytes_t request_payload(input logic [15:0] seq, input logic [7:0] opcode,
                                             input logic [7:0] count, input logic [31:0] address,
                                             input words_t data);
    bytes_t p;
    put16(p, seq);
    p.push_back(opcode);
    p.push_back(count);
    put32(p, address);
    foreach (data[i]) put32(p, data[i]);
    return p;
  endfunction

  // Report words from a peak unit stand-in that holds every word until taken
  typedef struct packed {
    logic              last;
    peak_pkg::report_t word;
  } report_word_t;

  typedef report_word_t snapshot_t[$];

  report_word_t det_queue[$];
  int           det_taken_in_reset = 0;
  int           det_stall = 0, det_stall_max = 0;

  always @(posedge clk) begin
    if (det_valid && det_ready) begin
      void'(det_queue.pop_front());
      if (rst) det_taken_in_reset++;
    end
    if (det_valid && !det_ready && !rst) det_stall++;
    else                                 det_stall = 0;
    if (det_stall > det_stall_max) det_stall_max = det_stall;
    det_valid <= det_queue.size() != 0;
    if (det_queue.size() != 0) begin
      det_data <= det_queue[0].word;
      det_last <= det_queue[0].last;
    end
  end

  // Build a snapshot of random records, or the single empty word
  function automatic snapshot_t make_snapshot(input int records, input logic [15:0] seq,
                                              input logic [7:0] generation, input bit incomplete,
                                              input bit mark = 0, input logic [15:0] pulse_offset = '0);
    snapshot_t    words;
    report_word_t w;
    int           last = records == 0 ? 0 : records - 1;
    for (int r = 0; r <= last; r++) begin
      w.word            = '0;
      w.word.seq        = seq;
      w.word.generation = generation;
      w.word.empty      = records == 0;
      w.word.incomplete = incomplete && r == last;
      w.word.pulse_mark   = mark;
      w.word.pulse_offset = pulse_offset;
      if (records != 0)
        w.word.detection = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      w.last = r == last;
      words.push_back(w);
    end
    return words;
  endfunction

  // Expected report datagram payload of a snapshot
  function automatic bytes_t report_payload(input snapshot_t words);
    bytes_t       p;
    report_word_t tail = words[words.size() - 1];
    int           count = 0;
    foreach (words[i]) if (!words[i].word.empty) count++;
    put16(p, tail.word.seq);
    p.push_back(tail.word.generation);
    p.push_back({5'd0, tail.word.pulse_mark, tail.word.empty, tail.word.incomplete});
    p.push_back(8'(count));
    p.push_back(8'h00);
    put16(p, tail.word.pulse_offset);
    foreach (words[i]) begin
      if (!words[i].word.empty) begin
        logic [191:0] bits = 192'(words[i].word.detection);
        for (int b = 0; b < 24; b++) p.push_back(bits[191 - 8 * b -: 8]);
      end
    end
    return p;
  endfunction

  function automatic void send_snapshot(input snapshot_t words);
    foreach (words[i]) det_queue.push_back(words[i]);
  endfunction

  // RGMII receive stimulus, a byte per RXC cycle, each nibble centred on its edge
  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } rgmii_byte_t;

  rgmii_byte_t line_queue[$];
  rgmii_byte_t line_now = '0;

  always @(negedge rxc) begin
    #(rxc_half / 2);
    line_now = line_queue.size() != 0 ? line_queue.pop_front() : '0;
    rxd    = line_now.data[3:0];
    rx_ctl = line_now.dv;
  end

  always @(posedge rxc) begin
    #(rxc_half / 2);
    rxd    = line_now.data[7:4];
    rx_ctl = line_now.dv ^ line_now.er;
  end

  // A receive error goes on frame byte 20 with phy_error, or on the preamble
  // byte numbered by preamble_error (7 is the SFD)
  function automatic void queue_frame(input bytes_t frame, input bit bad_fcs = 0, input bit pad = 1,
                                      input int gap = 12, input bit phy_error = 0,
                                      input int preamble_error = -1);
    bytes_t f = frame;
    logic [31:0] fcs;
    if (pad) while (f.size() < 60) f.push_back(8'h00);
    fcs = crc32(f);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    put32(f, {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]});
    for (int i = 0; i < 7; i++) line_queue.push_back('{1'b1, preamble_error == i, 8'h55});
    line_queue.push_back('{1'b1, preamble_error == 7, 8'hD5});
    foreach (f[i]) line_queue.push_back('{1'b1, phy_error && i == 20, f[i]});
    for (int i = 0; i < gap; i++) line_queue.push_back('0);
  endfunction

  task automatic wait_line_idle();
    while (line_queue.size() != 0) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // RGMII transmit capture on both TXC edges
  bytes_t      tx_frames[$];
  bytes_t      tx_current;
  logic [3:0]  tx_low;
  logic        tx_enable_rise;
  bit          tx_in_frame = 0;
  int          tx_error_cycles = 0;

  always @(posedge txc) begin
    tx_low         = txd;
    tx_enable_rise = tx_ctl;
  end

  always @(negedge txc) begin
    if (tx_enable_rise != tx_ctl) tx_error_cycles++;
    if (tx_enable_rise) begin
      tx_current.push_back({txd, tx_low});
      tx_in_frame = 1;
    end else if (tx_in_frame) begin
      tx_frames.push_back(tx_current);
      tx_current  = {};
      tx_in_frame = 0;
    end
  end

  // Strip preamble and FCS of a captured frame; empty if either is wrong
  function automatic bytes_t unwrap(input bytes_t raw, output string problem);
    bytes_t f;
    logic [31:0] fcs;
    problem = "";
    if (raw.size() < 8 + 64) begin
      problem = $sformatf("short frame of %0d bytes", raw.size());
      return f;
    end
    for (int i = 0; i < 7; i++) if (raw[i] != 8'h55) problem = "bad preamble";
    if (raw[7] != 8'hD5) problem = "bad SFD";
    for (int i = 8; i < raw.size() - 4; i++) f.push_back(raw[i]);
    fcs = crc32(f);
    if ({raw[raw.size()-1], raw[raw.size()-2], raw[raw.size()-3], raw[raw.size()-4]} != fcs)
      problem = "bad FCS";
    return f;
  endfunction

  task automatic next_frame(output bytes_t f, output bit got, input realtime timeout = 50us);
    realtime limit = $realtime + timeout;
    got = 0;
    while (tx_frames.size() == 0 && $realtime < limit) #20ns;
    if (tx_frames.size() != 0) begin
      f   = tx_frames.pop_front();
      got = 1;
      if ($test$plusargs("trace")) begin
        $write("[%0t] frame of %0d bytes:", $realtime, f.size());
        for (int i = 0; i < f.size() && i < 72; i++) $write(" %02h", f[i]);
        $write("\n");
      end
    end
  endtask

  // Sequence numbers of every register response seen, to find replays
  int responses_by_sequence[int];
  int next_sequence = 16'h0100;

  // Check a register protocol response and return its data words
  function automatic string check_response(input bytes_t raw, input logic [15:0] seq,
                                           input logic [7:0] opcode, input logic [7:0] status_code,
                                           input int words, output words_t data,
                                           input bit check_address = 0, input logic [31:0] address = 0);
    bytes_t f;
    string  problem;
    int     ip_length, udp_length;
    data = {};
    f = unwrap(raw, problem);
    if (problem != "") return problem;
    if (get48(f, 0) != HOST_MAC) return "destination MAC";
    if (get48(f, 6) != card_mac) return "source MAC";
    if (get16(f, 12) != 16'h0800) return "ethertype";
    if (f[14] != 8'h45) return "IP version";
    if (ones_sum(f, 14, 20) != 16'hFFFF) return "IP header checksum";
    if (f[23] != 8'd17) return "IP protocol";
    if (get32(f, 26) != card_ip) return "source IP";
    if (get32(f, 30) != HOST_IP) return "destination IP";
    ip_length  = int'(get16(f, 16));
    udp_length = int'(get16(f, 38));
    if (get16(f, 34) != REGISTER_PORT) return "source port";
    if (get16(f, 36) != HOST_PORT) return "destination port";
    if (udp_length != 16 + 4 * words) return $sformatf("UDP length %0d", udp_length);
    if (ip_length != 20 + udp_length) return "IP length";
    if (get16(f, 42) != seq) return $sformatf("sequence %04h", get16(f, 42));
    if (f[44] != (opcode | 8'h80)) return $sformatf("opcode %02h", f[44]);
    if (f[45] != status_code) return $sformatf("status %0d, expected %0d", f[45], status_code);
    if (check_address && get32(f, 46) != address) return "address";
    for (int i = 0; i < words; i++) data.push_back(get32(f, 50 + 4 * i));
    return "";
  endfunction

  // Send one request and check its response
  task automatic transact(input string name, input logic [7:0] opcode, input logic [7:0] count,
                          input logic [31:0] address, input words_t write_data,
                          input logic [7:0] status_code, input int words, output words_t data,
                          input bit quiet = 0);
    bytes_t raw;
    bit     got;
    string  problem;
    logic [15:0] seq = 16'(next_sequence++);
    queue_frame(udp_frame(request_payload(seq, opcode, count, address, write_data)));
    next_frame(raw, got, 100us);
    if (!got) begin
      data = {};
      check(0, name, "no response");
      return;
    end
    responses_by_sequence[int'(seq)]++;
    problem = check_response(raw, seq, opcode, status_code, words, data, 1, address);
    if (!quiet || problem != "") check(problem == "", name, problem);
  endtask

  task automatic read_reg(input logic [31:0] address, output logic [31:0] value);
    words_t data;
    transact($sformatf("read %04h", address), 8'd1, 8'd1, address, none, 8'd0, 1, data, 1);
    value = data.size() == 1 ? data[0] : 'x;
  endtask

  task automatic write_reg(input logic [31:0] address, input logic [31:0] value);
    words_t data;
    transact($sformatf("write %04h", address), 8'd2, 8'd1, address, {value}, 8'd0, 0, data, 1);
  endtask

  task automatic expect_silence(input string name, input realtime span = 30us);
    bytes_t raw;
    bit     got;
    wait_line_idle();
    next_frame(raw, got, span);
    check(!got, name, "unexpected response");
  endtask

  // Receive counters, RX_FRAMES to RX_OVERFLOWS
  typedef logic [5:0][31:0] receive_counts_t;

  localparam int RX_FRAMES          = 0;
  localparam int RX_FCS_ERRORS      = 1;
  localparam int RX_LENGTH_ERRORS   = 2;
  localparam int RX_CHECKSUM_ERRORS = 3;
  localparam int RX_DROPPED         = 4;
  localparam int RX_OVERFLOWS       = 5;

  function automatic string counter_name(input int index);
    case (index)
      RX_FRAMES:          return "RX_FRAMES";
      RX_FCS_ERRORS:      return "RX_FCS_ERRORS";
      RX_LENGTH_ERRORS:   return "RX_LENGTH_ERRORS";
      RX_CHECKSUM_ERRORS: return "RX_CHECKSUM_ERRORS";
      RX_DROPPED:         return "RX_DROPPED";
      default:            return "RX_OVERFLOWS";
    endcase
  endfunction

  task automatic read_receive_counts(output receive_counts_t counts, output bit valid);
    words_t data;
    transact("read of the receive counters", 8'd1, 8'd6, 32'h006C, none, 8'd0, 6, data, 1);
    counts = '0;
    valid  = data.size() == 6;
    if (valid) foreach (data[i]) counts[i] = data[i];
  endtask

  // Send one frame between two reads of the receive counters, and require
  // exactly the counter `moved` to step by one. The second read is an
  // accepted frame itself, so it is taken off RX_FRAMES.
  task automatic receive_case(input string name, input bytes_t frame, input int moved,
                              input int preamble_error, output bytes_t reply, output bit got);
    receive_counts_t earlier, later;
    string           changes = "", answer;
    bit              counts_ok, earlier_valid, later_valid;
    read_receive_counts(earlier, earlier_valid);
    queue_frame(frame, 0, 1, 12, 0, preamble_error);
    wait_line_idle();
    next_frame(reply, got, 30us);
    read_receive_counts(later, later_valid);
    counts_ok = earlier_valid && later_valid;
    if (!counts_ok) changes = "counters not read, ";
    for (int i = 0; i < 6; i++) begin
      automatic int change = int'(later[i] - earlier[i]) - (i == RX_FRAMES ? 1 : 0);
      if (i != 0)       changes = {changes, ", "};
      if (change >= 0)  changes = {changes, $sformatf("%s +%0d", counter_name(i), change)};
      else              changes = {changes, $sformatf("%s %0d", counter_name(i), change)};
      if (change != (i == moved ? 1 : 0)) counts_ok = 0;
    end
    answer = got ? "answered" : "no answer";
    $display("  %s: %s, %s", name, answer, changes);
    if (moved == RX_FRAMES) check(got, $sformatf("%s answered", name), "no answer came");
    else                    check(!got, $sformatf("%s left unanswered", name), "an answer came");
    check(counts_ok, $sformatf("%s counted in %s alone", name, counter_name(moved)), {"changes: ", changes});
  endtask

  localparam logic [47:0] REPORT_MAC  = 48'h02_AA_BB_CC_DD_EE;
  localparam logic [31:0] REPORT_IP   = 32'hC0A8_3214;
  localparam logic [15:0] REPORT_PORT = 16'd40100;

  bit response_first;

  // Collect frames for a while, reassemble report fragments into datagrams
  // and keep every other frame as a register response
  task automatic gather(input bit response_wanted, output bytes_t datagram, output bytes_t response,
                        output string problem, output int fragments, input realtime timeout = 200us);
    bytes_t      raw, f, assembled;
    bit          got;
    int          expected_offset = 0;
    int          udp_length = 0;
    logic [15:0] identification = 0;
    realtime     limit = $realtime + timeout;
    bit          have_datagram = 0, have_response = 0;
    datagram  = {};
    response  = {};
    problem   = "";
    fragments = 0;
    while ((!have_datagram || (response_wanted && !have_response)) && $realtime < limit) begin
      next_frame(raw, got, limit - $realtime);
      if (!got) break;
      if (raw.size() < 14 || get48(raw, 8) != REPORT_MAC) begin
        response      = raw;
        have_response = 1;
        continue;
      end
      f = unwrap(raw, problem);
      if (problem != "") return;
      fragments++;
      if (get48(f, 6) != card_mac) begin problem = "report source MAC"; return; end
      if (get16(f, 12) != 16'h0800 || f[14] != 8'h45 || f[23] != 8'd17) begin problem = "report IPv4 header"; return; end
      if (ones_sum(f, 14, 20) != 16'hFFFF) begin problem = "report IP header checksum"; return; end
      if (get32(f, 26) != card_ip || get32(f, 30) != REPORT_IP) begin problem = "report IP addresses"; return; end
      begin
        automatic int          ip_length = int'(get16(f, 16));
        automatic logic [15:0] flags = get16(f, 20);
        automatic int          offset = 8 * int'(flags[12:0]);
        if (ip_length > 1500 || f.size() < 14 + ip_length) begin problem = $sformatf("IP length %0d", ip_length); return; end
        if (flags[14]) begin problem = "report fragment sets DF"; return; end
        if (offset != expected_offset) begin
          problem = $sformatf("fragment offset %0d, expected %0d", offset, expected_offset);
          return;
        end
        if (offset == 0) begin
          identification = get16(f, 18);
          assembled = {};
          if (get16(f, 34) != REGISTER_PORT || get16(f, 36) != REPORT_PORT) begin problem = "report UDP ports"; return; end
          if (get16(f, 40) != 16'h0000) begin problem = "report UDP checksum not zero"; return; end
          udp_length = int'(get16(f, 38));
        end else if (get16(f, 18) != identification) begin
          problem = "fragments of one datagram differ in identification";
          return;
        end
        for (int i = 0; i < ip_length - 20; i++) assembled.push_back(f[34 + i]);
        expected_offset += ip_length - 20;
        if (!flags[13]) begin
          if (assembled.size() != udp_length) begin
            problem = $sformatf("UDP length %0d, reassembled %0d", udp_length, assembled.size());
            return;
          end
          for (int i = 8; i < assembled.size(); i++) datagram.push_back(assembled[i]);
          have_datagram   = 1;
          response_first  = have_response;
          expected_offset = 0;
        end
      end
    end
    if (!have_datagram)
      problem = "no report datagram";
    else if (response_wanted && !have_response)
      problem = "missing register response";
  endtask

  function automatic string compare_payload(input bytes_t got, input bytes_t want);
    if (got.size() != want.size()) return $sformatf("payload of %0d bytes, expected %0d", got.size(), want.size());
    foreach (want[i]) if (got[i] != want[i]) return $sformatf("payload byte %0d is %02h, expected %02h", i, got[i], want[i]);
    return "";
  endfunction

  // Fake corr bus with variable latency, a scratch register and the map words
  int          corr_latency_max = 12;
  bit          corr_hang = 0;
  logic [31:0] corr_scratch = 32'h0;
  int          corr_requests = 0;
  int          corr_protocol_errors = 0;
  int          corr_wait = 0;
  bit          corr_acked = 0;
  bit          corr_ack_seen = 0;
  logic [64:0] corr_held;

  function automatic logic [35:0] map_word(input int w);
    logic [17:0] i_part = 18'(w * 37 - 100000);
    logic [17:0] q_part = 18'(131071 - w * 19);
    return {i_part, q_part};
  endfunction

  always @(posedge clk_corr) begin
    cbus_ack <= 1'b0;
    cbus_err <= 1'b0;
    if (rst_corr) begin
      corr_acked = 0;
      corr_ack_seen = 0;
      corr_wait = 0;
    end else if (cbus_req && !corr_acked) begin
      if (corr_wait == 0) begin
        corr_requests++;
        corr_held = {cbus_we, cbus_addr, cbus_wdata};
        corr_wait = 1 + $urandom_range(corr_latency_max);
      end else if ({cbus_we, cbus_addr, cbus_wdata} != corr_held) begin
        corr_protocol_errors++;
      end
      if (corr_wait == 1 && !corr_hang) begin
        corr_wait = 0;
        corr_acked = 1;
        cbus_ack <= 1'b1;
        if (cbus_we) begin
          if (cbus_addr == 32'h0000_1080) corr_scratch <= cbus_wdata;
          else cbus_err <= 1'b1;
        end else if (cbus_addr >= MAP_BASE && cbus_addr < MAP_BASE + 4 * MAP_WORDS) begin
          cbus_rdata <= map_word(int'((cbus_addr - MAP_BASE) >> 2));
        end else if (cbus_addr >= 32'h1000 && cbus_addr < 32'h1020) begin
          cbus_rdata <= {4'h0, 32'hC0DE_0000 | cbus_addr};
        end else if (cbus_addr == 32'h0000_1080) begin
          cbus_rdata <= {4'h0, corr_scratch};
        end else begin
          cbus_err <= 1'b1;
        end
      end else if (corr_wait > 1) begin
        corr_wait--;
      end
    end else if (corr_acked) begin
      // Skip the acknowledge cycle, then the request must be low
      if (corr_ack_seen && cbus_req) corr_protocol_errors++;
      if (corr_ack_seen) corr_acked = 0;
      corr_ack_seen = !corr_ack_seen;
    end
  end

  // Clause 22 PHY management model with a pull-up on MDIO
  logic [15:0] phy_registers [32];
  logic        phy_drive = 1'b0, phy_bit = 1'b1;
  int          phy_ones = 0, phy_index = -1;
  logic [13:0] phy_header;
  logic [15:0] phy_data;
  realtime     mdc_last_rise = 0, mdc_min_period = 1s;

  assign (weak1, weak0) mdio = 1'b1;
  assign mdio = phy_drive ? phy_bit : 1'bz;

  initial begin
    foreach (phy_registers[r]) phy_registers[r] = 16'(16'h1000 + r);
    phy_registers[2] = 16'h001C;
  end

  always @(posedge mdc) begin
    automatic logic sample = mdio;
    if (mdc_last_rise != 0 && $realtime - mdc_last_rise < mdc_min_period)
      mdc_min_period = $realtime - mdc_last_rise;
    mdc_last_rise = $realtime;

    if (phy_index < 0) begin
      if (sample) phy_ones++;
      else if (phy_ones >= 32) phy_index = 32;
      else phy_ones = 0;
      phy_header = '0;
    end else begin
      phy_index++;
      if (phy_index <= 45) phy_header = {phy_header[12:0], sample};
      if (phy_header[11:10] == 2'b10 && phy_index >= 46 && phy_index <= 62) begin
        // Read: drive the turnaround zero and the data after each rising edge
        fork
          begin
            #40ns;
            phy_drive = 1'b1;
            phy_bit   = phy_index == 46 ? 1'b0 : phy_registers[phy_header[4:0]][62 - phy_index];
          end
        join_none
      end
      if (phy_header[11:10] == 2'b01 && phy_index >= 48) phy_data = {phy_data[14:0], sample};
      if (phy_index == 63) begin
        if (phy_header[11:10] == 2'b01) phy_registers[phy_header[4:0]] = phy_data;
        fork
          begin
            #40ns;
            phy_drive = 1'b0;
          end
        join_none
        phy_index = -1;
        phy_ones  = 0;
      end
    end
  end

  // Watch for corr bus activity that no request caused
  int spurious_corr_requests = 0;
  bit expect_no_corr = 0;

  always @(posedge clk_corr) if (expect_no_corr && cbus_req) spurious_corr_requests++;

  // Flag every edge on which a block RAM word is both read and written. The
  // write and the read use different DP16KD ports, and the device does not
  // define what such a read returns.
  int ebr_collisions = 0;

  always @(posedge clk) begin
    if (dut.slot_we && dut.slot_read_enable && dut.slot_waddr == dut.slot_raddr) begin
      ebr_collisions++;
      if (ebr_collisions <= 5)
        $display("[%0t] FAIL frame slot word %0d read and written on one edge", $realtime, dut.slot_waddr);
    end
    if (dut.memory_we && dut.reply_read_enable && dut.memory_waddr == dut.reply_raddr) begin
      ebr_collisions++;
      if (ebr_collisions <= 5)
        $display("[%0t] FAIL reply word %0d read and written on one edge", $realtime, dut.memory_waddr);
    end
  end

  // Every copy of the framer's report select follows the transmit owner
  int select_mismatches = 0;

  always @(posedge clk)
    for (int c = 0; c < 4; c++)
      if (dut.report_select[c] != (dut.owner == 2'd2)) begin
        select_mismatches++;
        if (select_mismatches <= 5) $display("[%0t] FAIL report select copy %0d differs from the owner", $realtime, c);
      end

  // The engine copies the head descriptor on every cycle and relies on it
  // holding while a request is served
  int request_changes = 0;

  always @(posedge clk)
    if (dut.u_engine.state != 4'd0 && dut.u_engine.request != dut.head_descriptor) begin
      request_changes++;
      if (request_changes <= 5) $display("[%0t] FAIL head descriptor changed while served", $realtime);
    end

  // MDIO_COMMAND shows busy whenever a frame runs or waits to start, and
  // MDIO_DATA shows the master's read data whenever MDIO_COMMAND shows idle
  int mdio_stale = 0;

  always @(posedge clk)
    if (!dut.u_regs.mdio_busy_shown &&
        (dut.u_mdio.busy || dut.u_regs.mdio_start || dut.u_regs.mdio_pending ||
         dut.u_regs.mdio_data_shown != dut.u_mdio.read_data)) begin
      mdio_stale++;
      if (mdio_stale <= 5)
        $display("[%0t] FAIL MDIO_COMMAND shows idle with busy %b, start %b, pending %b, data %h of %h", $realtime,
                 dut.u_mdio.busy, dut.u_regs.mdio_start, dut.u_regs.mdio_pending, dut.u_regs.mdio_data_shown,
                 dut.u_mdio.read_data);
    end

  // Trace slot traffic
  always @(posedge clk) if ($test$plusargs("trace")) begin
    if (dut.u_eth_rx.accept) $display("[%0t] accept into slot %0d", $realtime, dut.u_eth_rx.tail);
    if (dut.slot_release) $display("[%0t] release slot %0d", $realtime, dut.u_eth_rx.head);
    if (dut.tx_start) $display("[%0t] transmit kind %0d", $realtime, dut.tx_kind);
    if (dut.count_fcs | dut.count_length | dut.count_checksum | dut.count_dropped | dut.count_overflow)
      $display("[%0t] drop fcs %0d length %0d checksum %0d destination %0d overflow %0d", $realtime,
               dut.count_fcs, dut.count_length, dut.count_checksum, dut.count_dropped, dut.count_overflow);
  end

  // Tests
  words_t      data;
  logic [31:0] value, reset_level;
  bytes_t      raw, frame;
  bit          got;
  string       problem;
  int          mismatches;
  bit          issued_first;
  int          stop_points[8] = '{0, 1, 2, 3, 4, 6, 8, 12};

  initial begin
    $display("[%0t] host port testbench", $realtime);
    if (crc32({8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) != 32'hCBF4_3926)
      $fatal(1, "testbench CRC-32 fails its check value");

    // Power-on
    #100ns;
    rst = 1'b0;
    repeat (3) @(posedge clk_corr);
    rst_corr = 1'b0;

    begin : phy_reset
      repeat (PHY_RESET_CYCLES - 10) @(posedge clk);
      reset_level = {31'd0, phy_reset_n};
      repeat (20) @(posedge clk);
      check(reset_level == 0 && phy_reset_n, "PHY reset held for its count then released");
    end

    wait (dut.phy_clock_present);
    check(1, "RXC qualified after power-on");

    // ARP
    begin : arp
      automatic bytes_t f;
      put48(f, 48'hFFFF_FFFF_FFFF);
      put48(f, HOST_MAC);
      put16(f, 16'h0806);
      put16(f, 16'h0001);
      put16(f, 16'h0800);
      f.push_back(8'd6);
      f.push_back(8'd4);
      put16(f, 16'h0001);
      put48(f, HOST_MAC);
      put32(f, HOST_IP);
      put48(f, 48'h0);
      put32(f, card_ip);
      queue_frame(f);
      next_frame(raw, got);
      frame = unwrap(raw, problem);
      if (!got) problem = "no reply";
      else if (problem == "") begin
        if (get48(frame, 0) != HOST_MAC || get48(frame, 6) != card_mac) problem = "MAC header";
        else if (get16(frame, 12) != 16'h0806 || get16(frame, 20) != 16'h0002) problem = "ARP opcode";
        else if (get48(frame, 22) != card_mac || get32(frame, 28) != card_ip) problem = "sender";
        else if (get48(frame, 32) != HOST_MAC || get32(frame, 38) != HOST_IP) problem = "target";
      end
      check(got && problem == "", "ARP request answered", problem);

      // Ask for another address
      f[38] = 8'd192;
      f[39] = 8'd168;
      f[40] = 8'd50;
      f[41] = 8'd3;
      queue_frame(f);
      expect_silence("ARP request for another address dropped");
    end

    // ICMP echo, odd and long payloads
    for (int n = 0; n < 2; n++) begin : icmp
      automatic int     length = n == 0 ? 37 : 1000;
      automatic bytes_t body;
      automatic logic [15:0] sum;
      body.push_back(8'd8);
      body.push_back(8'd0);
      put16(body, 16'h0000);
      put16(body, 16'h4242);
      put16(body, 16'(n + 1));
      for (int i = 0; i < length; i++) body.push_back(8'(i * 7 + 3));
      sum = ~ones_sum(body, 0, body.size());
      body[2] = sum[15:8];
      body[3] = sum[7:0];
      queue_frame(ipv4_frame(8'd1, body, card_mac, card_ip));
      next_frame(raw, got);
      frame = unwrap(raw, problem);
      if (!got) problem = "no reply";
      else if (problem == "") begin
        if (get48(frame, 0) != HOST_MAC) problem = "destination MAC";
        else if (ones_sum(frame, 14, 20) != 16'hFFFF) problem = "IP header checksum";
        else if (get16(frame, 16) != 16'(20 + body.size())) problem = "IP length";
        else if (get32(frame, 26) != card_ip || get32(frame, 30) != HOST_IP) problem = "IP addresses";
        else if (frame[34] != 0 || frame[35] != 0) problem = "ICMP type";
        else if (ones_sum(frame, 34, body.size()) != 16'hFFFF) problem = "ICMP checksum";
        else for (int i = 4; i < body.size(); i++)
          if (frame[34 + i] != body[i]) problem = $sformatf("echo data at %0d", i);
      end
      check(got && problem == "", $sformatf("ICMP echo of %0d data bytes", length), problem);
    end

    // Register write then read back
    write_reg(32'h0020, 32'h0000_0123);
    read_reg(32'h0020, value);
    check(value == 32'h123 && settings.start_offset == 12'h123, "START_OFFSET written and read back",
          $sformatf("%h", value));

    // Settings and generation count
    write_reg(32'h0010, 32'h1357_9BDF);
    write_reg(32'h0014, 32'h0000_7531);
    write_reg(32'h0018, 32'h0000_000A);
    read_reg(32'h001C, value);
    check(value == 3 && settings.tx_generation == 3, "TX_GENERATION counts three changes",
          $sformatf("%0d", value));
    check(settings.nco_increment == 32'h1357_9BDF && settings.norm_shift[0] == 1 &&
          settings.norm_shift[1] == 3 && settings.norm_shift[2] == 5 && settings.norm_shift[3] == 7 &&
          settings.basis_select == 8'h0A, "generator settings reach the outputs");
    write_reg(32'h0010, 32'h1357_9BDF);
    write_reg(32'h0014, 32'hFFFF_7531 & 32'h0000_7777);
    read_reg(32'h001C, value);
    check(value == 3, "rewriting the same values leaves TX_GENERATION", $sformatf("%0d", value));

    // BASIS_SELECT holds eight bits, and a change of any of them counts
    write_reg(32'h0018, 32'hFFFF_FFA5);
    read_reg(32'h0018, value);
    check(value == 32'h0000_00A5 && settings.basis_select == 8'hA5, "BASIS_SELECT reads back 0xA5, bits 31 to 8 zero",
          $sformatf("%h, output %h", value, settings.basis_select));
    read_reg(32'h001C, value);
    check(value == 4, "BASIS_SELECT change counts in TX_GENERATION", $sformatf("%0d", value));
    write_reg(32'h0018, 32'h0000_0025);
    read_reg(32'h001C, value);
    check(value == 5 && settings.basis_select == 8'h25, "change of BASIS_SELECT bit 7 alone counts",
          $sformatf("%0d, output %h", value, settings.basis_select));
    write_reg(32'h0018, 32'h0000_0025);
    write_reg(32'h0018, 32'h0000_0125);
    read_reg(32'h001C, value);
    check(value == 5 && settings.basis_select == 8'h25, "rewriting BASIS_SELECT, or changing bits 31 to 8 only, does not count",
          $sformatf("%0d, output %h", value, settings.basis_select));
    write_reg(32'h0018, 32'h0000_000A);
    read_reg(32'h001C, value);
    check(value == 6, "TX_GENERATION after BASIS_SELECT back to 0x0A", $sformatf("%0d", value));
    write_reg(32'h0008, 32'h0000_0703);
    check(settings.run && settings.map_hold && settings.corr_soft_reset && settings.tx_soft_reset &&
          settings.rx_soft_reset, "CONTROL bits reach the settings");
    read_reg(32'h0008, value);
    check(value == 32'h703, "CONTROL reads back", $sformatf("%h", value));
    write_reg(32'h0008, 32'h0);
    write_reg(32'h0028, 32'h0000_00FF);
    write_reg(32'h002C, 32'hFFAB_CDEF);
    write_reg(32'h0030, 32'hDEAD_BEEF);
    write_reg(32'h0034, 32'hC0A8_3264);
    write_reg(32'h0038, 32'h0001_5000);
    write_reg(32'h0024, 32'h0000_1FFF);

    // Multi-register read
    begin : multi
      automatic words_t expected = {CARD_ID, MAP_VERSION, 32'h0, 32'h0000_0225, 32'h1357_9BDF, 32'h0000_7531,
                          32'h0000_000A, 32'h6, 32'h123, 32'hFFF, 32'h1F, 32'h00AB_CDEF, 32'hDEAD_BEEF,
                          32'hC0A8_3264, 32'h0000_5000};
      transact("read of fifteen registers", 8'd1, 8'd15, 32'h0000, none, 8'd0, 15, data);
      mismatches = 0;
      foreach (expected[i]) if (data.size() != 15 || data[i] !== expected[i]) begin
        mismatches++;
        $display("  register %04h read %h expected %h", 4 * i, data.size() == 15 ? data[i] : 'x, expected[i]);
      end
      check(mismatches == 0, "fifteen registers match");
      transact("read of status counters", 8'd1, 8'd4, 32'h0040, none, 8'd0, 4, data);
      check(data.size() == 4 && data[0] == 32'h1234 && data[1] == 32'h0056_0000 && data[2] == 7 &&
            data[3] == 9, "word error and clock loss counters");
      check(settings.report_port == 16'h5000 && settings.lag_offset == 12'hFFF &&
            settings.map_shift == 5'h1F && settings.internal_delay == 24'hAB_CDEF,
            "narrow fields keep only their bits");
    end

    // Pulse-offset guard registers and the release 1.2 map
    begin : pulse_guard
      automatic logic [31:0] generation;
      $display("[%0t] pulse-offset guard registers", $realtime);
      read_reg(32'h0004, value);
      check(value == 32'h0001_0002, "VERSION reads 0x0001_0002", $sformatf("%h", value));

      // Each new STATUS bit alone
      read_reg(32'h000C, value);
      check(value == 32'h0000_0225, "STATUS with the guard bits clear", $sformatf("%h", value));
      monitor_excursion = 1'b1;
      read_reg(32'h000C, value);
      check(value == 32'h0000_0625, "STATUS [10] follows the pulse excursion", $sformatf("%h", value));
      monitor_excursion = 1'b0;
      monitor_refused   = 1'b1;
      read_reg(32'h000C, value);
      check(value == 32'h0000_0A25, "STATUS [11] follows the resume refusal", $sformatf("%h", value));
      monitor_refused = 1'b0;
      monitor_valid   = 1'b1;
      read_reg(32'h000C, value);
      check(value == 32'h0000_1225, "STATUS [12] follows PULSE_OFFSET valid", $sformatf("%h", value));

      // PULSE_OFFSET with and without its valid bit, PULSE_EXCURSIONS
      monitor_offset     = 16'hFF85;
      monitor_excursions = 32'hA5C3_0017;
      read_reg(32'h0098, value);
      check(value == 32'h8000_FF85, "PULSE_OFFSET reads the offset with [31] valid", $sformatf("%h", value));
      monitor_valid = 1'b0;
      read_reg(32'h0098, value);
      check(value == 32'h0000_FF85, "PULSE_OFFSET [31] clear while the offset is not valid",
            $sformatf("%h", value));
      read_reg(32'h00A4, value);
      check(value == 32'hA5C3_0017, "PULSE_EXCURSIONS reads the count", $sformatf("%h", value));

      // Reference and tolerance, none of them counted in TX_GENERATION
      read_reg(32'h001C, generation);
      write_reg(32'h009C, 32'hFFFF_8123);
      read_reg(32'h009C, value);
      check(value == 32'h8000_8123 && settings.pulse_enable && settings.pulse_reference == 16'h8123,
            "PULSE_REFERENCE keeps [31] and [15:0], bits 30 to 16 read 0",
            $sformatf("%h, enable %b, reference %h", value, settings.pulse_enable, settings.pulse_reference));
      write_reg(32'h009C, 32'h7FFF_0042);
      read_reg(32'h009C, value);
      check(value == 32'h0000_0042 && !settings.pulse_enable && settings.pulse_reference == 16'h0042,
            "PULSE_REFERENCE with the guard disabled",
            $sformatf("%h, enable %b, reference %h", value, settings.pulse_enable, settings.pulse_reference));
      write_reg(32'h00A0, 32'hABCD_1234);
      read_reg(32'h00A0, value);
      check(value == 32'h0000_1234 && settings.pulse_tolerance == 16'h1234,
            "PULSE_TOLERANCE keeps [15:0]", $sformatf("%h, output %h", value, settings.pulse_tolerance));
      read_reg(32'h001C, value);
      check(value == generation, "guard settings leave TX_GENERATION", $sformatf("%0d, was %0d", value, generation));

      // All four in one request, then the read-only ones refused
      monitor_valid = 1'b1;
      transact("read of the four guard registers", 8'd1, 8'd4, 32'h0098, none, 8'd0, 4, data);
      check(data.size() == 4 && data[0] == 32'h8000_FF85 && data[1] == 32'h0000_0042 &&
            data[2] == 32'h0000_1234 && data[3] == 32'hA5C3_0017, "four guard registers match");
      transact("write to PULSE_OFFSET refused", 8'd2, 8'd1, 32'h0098, {32'h1}, 8'd2, 0, data);
      transact("write to PULSE_EXCURSIONS refused", 8'd2, 8'd1, 32'h00A4, {32'h1}, 8'd2, 0, data);
      transact("read past PULSE_EXCURSIONS refused", 8'd1, 8'd5, 32'h0098, none, 8'd2, 0, data);
      transact("two-word write of reference and tolerance", 8'd2, 8'd2, 32'h009C,
               {32'h8000_FFFE, 32'h0000_0003}, 8'd0, 0, data);
      check(settings.pulse_enable && settings.pulse_reference == 16'hFFFE && settings.pulse_tolerance == 16'd3,
            "reference and tolerance written in one request");
    end

    // Refused requests
    begin : refused
      transact("undefined register", 8'd1, 8'd1, 32'h003C, none, 8'd2, 0, data);
      transact("write to a read-only register", 8'd2, 8'd1, 32'h0000, {32'h1}, 8'd2, 0, data);
      transact("unaligned address", 8'd1, 8'd1, 32'h0002, none, 8'd2, 0, data);
      transact("read that runs into a hole", 8'd1, 8'd16, 32'h0000, none, 8'd2, 0, data);
      transact("unknown opcode", 8'd5, 8'd1, 32'h0000, none, 8'd1, 0, data);
      transact("count of zero", 8'd1, 8'd0, 32'h0000, none, 8'd1, 0, data);
      transact("count of 129", 8'd1, 8'd129, 32'h0000, none, 8'd1, 0, data);
      transact("write with a missing word", 8'd2, 8'd2, 32'h0020, {32'h5}, 8'd1, 0, data);
      transact("read carrying data", 8'd1, 8'd1, 32'h0020, {32'h5}, 8'd1, 0, data);
      transact("map read past the end", 8'd3, 8'd100, 32'd16300, none, 8'd2, 0, data);
      read_reg(32'h0020, value);
      check(value == 32'h123, "refused writes left START_OFFSET", $sformatf("%h", value));
    end

    // Resume limit on START_OFFSET + LAG_OFFSET
    begin : offset_limit
      automatic logic [31:0] start_value, lag_value;
      $display("[%0t] resume limit of the offsets", $realtime);
      write_reg(32'h0024, 32'd2000);
      transact("START_OFFSET to a sum of 5,619 refused", 8'd2, 8'd1, 32'h0020, {32'd3619}, 8'd4, 0, data);
      read_reg(32'h0020, start_value);
      check(start_value == 32'h123 && settings.start_offset == 12'h123, "refused START_OFFSET keeps its value",
            $sformatf("%0d", start_value));
      transact("START_OFFSET to a sum of 5,618 taken", 8'd2, 8'd1, 32'h0020, {32'd3618}, 8'd0, 0, data);
      read_reg(32'h0020, start_value);
      check(start_value == 3618 && settings.start_offset == 12'd3618, "START_OFFSET at the limit written",
            $sformatf("%0d", start_value));
      transact("LAG_OFFSET to a sum of 5,619 refused", 8'd2, 8'd1, 32'h0024, {32'd2001}, 8'd4, 0, data);
      read_reg(32'h0024, lag_value);
      check(lag_value == 2000 && settings.lag_offset == 12'd2000, "refused LAG_OFFSET keeps its value",
            $sformatf("%0d", lag_value));
      transact("LAG_OFFSET lowered to 1,999", 8'd2, 8'd1, 32'h0024, {32'd1999}, 8'd0, 0, data);
      transact("LAG_OFFSET to a sum of 5,618 taken", 8'd2, 8'd1, 32'h0024, {32'd2000}, 8'd0, 0, data);
      read_reg(32'h0024, lag_value);
      check(lag_value == 2000 && settings.lag_offset == 12'd2000, "LAG_OFFSET at the limit written",
            $sformatf("%0d", lag_value));

      // The first word makes room for the second
      transact("START_OFFSET lowered, then LAG_OFFSET raised into the room", 8'd2, 8'd2, 32'h0020,
               {32'd1000, 32'd4000}, 8'd0, 0, data);
      check(settings.start_offset == 12'd1000 && settings.lag_offset == 12'd4000,
            "both words of the request written",
            $sformatf("%0d %0d", settings.start_offset, settings.lag_offset));

      // The room comes only from the second word, so the first is refused
      // and the words after it still run
      transact("START_OFFSET raised ahead of LAG_OFFSET lowered", 8'd2, 8'd3, 32'h0020,
               {32'd3000, 32'd1000, 32'd7}, 8'd4, 0, data);
      read_reg(32'h0020, start_value);
      read_reg(32'h0024, lag_value);
      read_reg(32'h0028, value);
      check(start_value == 1000 && lag_value == 1000 && value == 7,
            "refused first word kept, later words written",
            $sformatf("%0d %0d %0d", start_value, lag_value, value));
      check(settings.start_offset == 12'd1000 && settings.lag_offset == 12'd1000 && settings.map_shift == 5'd7,
            "settings follow the registers");

      write_reg(32'h0020, 32'h123);
      write_reg(32'h0024, 32'hFFF);
      write_reg(32'h0028, 32'h1F);
    end

    // Corr bus registers and a write
    begin : corr
      transact("corr register read", 8'd1, 8'd4, 32'h1000, none, 8'd0, 4, data);
      check(data.size() == 4 && data[0] == 32'hC0DE_1000 && data[3] == 32'hC0DE_100C,
            "corr register values");
      transact("corr register write", 8'd2, 8'd1, 32'h1080, {32'hA5A5_0F0F}, 8'd0, 0, data);
      transact("corr register read back", 8'd1, 8'd1, 32'h1080, none, 8'd0, 1, data);
      check(data.size() == 1 && data[0] == 32'hA5A5_0F0F, "corr scratch holds the write");
      transact("corr bus error", 8'd1, 8'd1, 32'h2000, none, 8'd2, 0, data);
      transact("mixed local and corr read", 8'd1, 8'd1, 32'h1004, none, 8'd0, 1, data);
    end

    // Map burst reads with variable acknowledge latency
    for (int n = 0; n < 3; n++) begin : map
      automatic int latency = n == 0 ? 0 : n == 1 ? 3 : 25;
      automatic int first   = n == 0 ? 100 : n == 1 ? 16384 - 128 : 0;
      corr_latency_max = latency;
      transact($sformatf("map read of 128 words, latency up to %0d", latency), 8'd3, 8'd128,
               32'(first), none, 8'd0, 256, data);
      mismatches = 0;
      for (int w = 0; w < 128 && data.size() == 256; w++) begin
        automatic logic [35:0] word = map_word(first + w);
        if (data[2*w] != {{14{word[35]}}, word[35:18]} || data[2*w+1] != {{14{word[17]}}, word[17:0]})
          mismatches++;
      end
      check(data.size() == 256 && mismatches == 0, "map words sign-extended I then Q",
            $sformatf("%0d mismatches", mismatches));
    end
    corr_latency_max = 12;
    check(corr_protocol_errors == 0, "corr bus held stable and released after each acknowledge");

    // Corr domain in reset
    begin : corr_reset
      automatic realtime start;
      rst_corr = 1'b1;
      repeat (4) @(posedge clk);
      start = $realtime;
      transact("corr read while clk_corr in reset", 8'd1, 8'd1, 32'h1000, none, 8'd3, 0, data);
      check($realtime - start < 5us, "status 3 answered at once", $sformatf("%0t", $realtime - start));
      transact("map read while clk_corr in reset", 8'd3, 8'd8, 32'd0, none, 8'd3, 0, data);
      transact("local read while clk_corr in reset", 8'd1, 8'd1, 32'h0000, none, 8'd0, 1, data);
      read_reg(32'h000C, value);
      check(value[8] == 1'b1, "STATUS shows clk_corr in reset");
      @(posedge clk_corr);
      rst_corr = 1'b0;
      transact("corr read after reset", 8'd1, 8'd1, 32'h1000, none, 8'd0, 1, data);
    end

    // Corr bus that never answers
    begin : corr_timeout
      automatic realtime start;
      corr_hang = 1;
      start = $realtime;
      transact("corr read with no acknowledge", 8'd1, 8'd1, 32'h1000, none, 8'd3, 0, data);
      check($realtime - start < 40us + CBUS_TIMEOUT * 8ns, "timeout bounds the wait");
      transact("second read while the first is unanswered", 8'd1, 8'd1, 32'h1000, none, 8'd3, 0, data);
      corr_hang = 0;
      repeat (100) @(posedge clk);
      transact("corr read after the late acknowledge", 8'd1, 8'd1, 32'h1004, none, 8'd0, 1, data);
      check(data.size() == 1 && data[0] == 32'hC0DE_1004, "late reply was not taken for the next read");
    end

    // Dropped frames
    begin : drops
      automatic logic [31:0] fcs0, len0, drop0, sum0;
      read_reg(32'h0070, fcs0);
      read_reg(32'h0074, len0);
      read_reg(32'h007C, drop0);
      read_reg(32'h0078, sum0);
      queue_frame(udp_frame(request_payload(16'h7001, 8'd1, 8'd1, 32'h0, none)), 1);
      expect_silence("bad FCS dropped");
      queue_frame(udp_frame(request_payload(16'h7002, 8'd1, 8'd1, 32'h0, none)), 0, 1, 12, 1);
      expect_silence("PHY receive error dropped");
      queue_frame(udp_frame(request_payload(16'h7003, 8'd1, 8'd1, 32'h0, none), REGISTER_PORT, 48'h02_00_50_49_4D_02));
      expect_silence("other MAC dropped");
      queue_frame(udp_frame(request_payload(16'h7004, 8'd1, 8'd1, 32'h0, none), REGISTER_PORT, 48'h0, 32'hC0A8_3203));
      expect_silence("other IP dropped");
      queue_frame(udp_frame(request_payload(16'h7005, 8'd1, 8'd1, 32'h0, none), 16'd19793));
      expect_silence("other port dropped");
      begin
        automatic bytes_t f = udp_frame(request_payload(16'h7006, 8'd1, 8'd1, 32'h0, none));
        f = f[0:45];
        queue_frame(f, 0, 0);
      end
      expect_silence("runt dropped");
      begin
        automatic bytes_t p;
        for (int i = 0; i < 1500; i++) p.push_back(8'(i));
        queue_frame(udp_frame(p));
      end
      expect_silence("giant dropped");
      begin
        automatic bytes_t p;
        for (int i = 0; i < 4200; i++) p.push_back(8'(i));
        queue_frame(udp_frame(p));
      end
      expect_silence("frame above 4,095 bytes dropped");
      transact("request after a frame above 4,095 bytes answered", 8'd1, 8'd1, 32'h0, none, 8'd0, 1, data, 0);
      begin
        automatic bytes_t f = udp_frame(request_payload(16'h7007, 8'd1, 8'd1, 32'h0, none));
        f[17] = f[17] + 8'd4;
        f[25] = f[25] - 8'd4;
        queue_frame(f);
      end
      expect_silence("IP length beyond the frame dropped");
      begin
        automatic bytes_t f = udp_frame(request_payload(16'h7008, 8'd1, 8'd1, 32'h0, none));
        queue_frame(ipv4_frame(8'd17, f[34:$], card_mac, card_ip, 1));
      end
      expect_silence("bad IP header checksum dropped");
      queue_frame(udp_frame(request_payload(16'h7009, 8'd1, 8'd1, 32'h0, none), REGISTER_PORT, 48'h0, 32'h0, 0, 1));
      expect_silence("bad UDP checksum dropped");
      read_reg(32'h0070, value);
      check(value - fcs0 == 2, "FCS and receive errors counted", $sformatf("%0d", value - fcs0));
      read_reg(32'h0074, value);
      check(value - len0 == 4, "length errors counted", $sformatf("%0d", value - len0));
      read_reg(32'h007C, value);
      check(value - drop0 == 3, "other destinations counted", $sformatf("%0d", value - drop0));
      read_reg(32'h0078, value);
      check(value - sum0 == 2, "checksum errors counted", $sformatf("%0d", value - sum0));
      transact("zero UDP checksum accepted", 8'd1, 8'd1, 32'h0, none, 8'd0, 1, data, 0);
    end

    // IPv4 header options, with every length and checksum consistent
    begin : ipv4_options
      automatic bytes_t body, reply, f;
      automatic logic [15:0] sum, seq;
      $display("[%0t] IPv4 header options", $realtime);

      seq = 16'(next_sequence++);
      receive_case("register read with IHL 6", udp_frame(request_payload(seq, 8'd1, 8'd1, 32'h0, none),
                   REGISTER_PORT, 48'h0, 32'h0, 0, 0, 1), RX_DROPPED, -1, reply, got);
      seq = 16'(next_sequence++);
      receive_case("register read with IHL 15", udp_frame(request_payload(seq, 8'd1, 8'd1, 32'h0, none),
                   REGISTER_PORT, 48'h0, 32'h0, 0, 0, 10), RX_DROPPED, -1, reply, got);

      // Control without options
      seq = 16'(next_sequence++);
      receive_case("register read with IHL 5", udp_frame(request_payload(seq, 8'd1, 8'd1, 32'h0, none)),
                   RX_FRAMES, -1, reply, got);
      if (got) begin
        problem = check_response(reply, seq, 8'd1, 8'd0, 1, data);
        check(problem == "" && data[0] == CARD_ID, "register read with IHL 5 answered with ID", problem);
        responses_by_sequence[int'(seq)]++;
      end

      // ICMP echo request with and without options
      body.push_back(8'd8);
      body.push_back(8'd0);
      put16(body, 16'h0000);
      put16(body, 16'h4243);
      put16(body, 16'h0001);
      for (int i = 0; i < 32; i++) body.push_back(8'(i * 5 + 1));
      sum = ~ones_sum(body, 0, body.size());
      body[2] = sum[15:8];
      body[3] = sum[7:0];
      receive_case("ICMP echo with IHL 6", ipv4_frame(8'd1, body, card_mac, card_ip, 0, 1),
                   RX_DROPPED, -1, reply, got);
      receive_case("ICMP echo with IHL 5", ipv4_frame(8'd1, body, card_mac, card_ip),
                   RX_FRAMES, -1, reply, got);
      if (got) begin
        f = unwrap(reply, problem);
        if (problem == "" && (f[34] != 8'd0 || ones_sum(f, 34, body.size()) != 16'hFFFF)) problem = "ICMP reply";
        check(problem == "", "ICMP echo with IHL 5 answered with an echo reply", problem);
      end
    end

    // Receive error on one preamble byte, the SFD and the frame clean
    begin : preamble_receive_error
      automatic bytes_t reply;
      automatic logic [15:0] seq;
      automatic int error_bytes[5] = '{0, 3, 6, 7, -1};
      $display("[%0t] receive error in the preamble", $realtime);
      foreach (error_bytes[n]) begin
        automatic string name = error_bytes[n] < 0 ? "register read with a clean preamble" :
                                error_bytes[n] == 7 ? "register read with RX_ER on the SFD" :
                                $sformatf("register read with RX_ER on preamble byte %0d", error_bytes[n]);
        seq = 16'(next_sequence++);
        receive_case(name, udp_frame(request_payload(seq, 8'd1, 8'd1, 32'h0, none)),
                     error_bytes[n] < 0 ? RX_FRAMES : RX_FCS_ERRORS, error_bytes[n], reply, got);
        if (got) responses_by_sequence[int'(seq)]++;
        if (got && error_bytes[n] < 0) begin
          problem = check_response(reply, seq, 8'd1, 8'd0, 1, data);
          check(problem == "" && data[0] == CARD_ID, $sformatf("%s answered with ID", name), problem);
        end
      end
    end

    // Back-to-back requests at the minimum gap
    begin : back_to_back
      automatic logic [15:0] first = 16'(next_sequence);
      automatic int          good = 0;
      for (int i = 0; i < 4; i++) begin
        automatic words_t w = {32'(i + 5)};
        queue_frame(udp_frame(request_payload(16'(next_sequence++), i % 2 ? 8'd1 : 8'd2, 8'd1,
                                              32'h0030, i % 2 ? none : w)));
      end
      for (int i = 0; i < 4; i++) begin
        next_frame(raw, got);
        if (got) begin
          responses_by_sequence[int'(first) + i]++;
          problem = check_response(raw, 16'(first + i), i % 2 ? 8'd1 : 8'd2, 8'd0, i % 2, data);
          if (problem == "" && (i % 2 == 0 || data[0] == 32'(i + 4))) good++;
          else $display("  response %0d: %s", i, problem);
        end
      end
      check(good == 4, "four back-to-back requests answered in order", $sformatf("%0d good", good));
    end

    // Frame slots full
    begin : overflow
      automatic logic [31:0] over0;
      automatic int          answered = 0;
      read_reg(32'h0080, over0);
      corr_latency_max = 60;
      for (int i = 0; i < 7; i++)
        queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd3, 8'd128, 32'd0, none)));
      for (int i = 0; i < 7; i++) begin
        next_frame(raw, got, 200us);
        if (got) answered++;
      end
      corr_latency_max = 12;
      read_reg(32'h0080, value);
      check(answered + (value - over0) == 7 && value != over0,
            "requests beyond the free slots dropped and counted",
            $sformatf("%0d answered, %0d dropped", answered, value - over0));
    end

    // RXC stops in mid-frame
    begin : rxc_mid_frame
      automatic logic [31:0] losses0;
      read_reg(32'h0068, losses0);
      write_reg(32'h0030, 32'h1111_0000);
      queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd2, 8'd1, 32'h0030, {32'h2222_0000})));
      repeat (60) @(posedge rxc);
      rxc_running = 1'b0;
      line_queue = {};
      #3us;
      check(!dut.phy_clock_present, "RXC loss seen");
      rxc_running = 1'b1;
      wait (dut.phy_clock_present);
      read_reg(32'h0030, value);
      check(value == 32'h1111_0000, "write cut by the RXC stop never ran", $sformatf("%h", value));
      read_reg(32'h0068, value);
      check(value == losses0 + 1, "PHY_CLOCK_LOSSES counted");
      check(tx_frames.size() == 0, "nothing extra answered after the stop");
    end

    // RXC stops in mid-frame and comes back with the rest of the frame
    begin : rxc_resume_tail
      queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd2, 8'd1, 32'h0030, {32'h3333_0000})));
      repeat (70) @(posedge rxc);
      rxc_running = 1'b0;
      #2us;
      rxc_running = 1'b1;
      wait (dut.phy_clock_present);
      wait_line_idle();
      read_reg(32'h0030, value);
      check(value == 32'h1111_0000, "tail of a cut frame ignored", $sformatf("%h", value));
    end

    // RXC stops at several points after three frames, the last with no gap behind it
    foreach (stop_points[n]) begin : rxc_after_frames
      automatic int answered = 0, duplicates = 0;
      automatic int seen[int];
      for (int i = 0; i < 3; i++)
        queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd1, 8'd2, 32'h0000, none)), 0, 1,
                    i == 2 ? 0 : 12);
      while (line_queue.size() != 0) @(posedge rxc);
      repeat (stop_points[n]) @(posedge rxc);
      rxc_running = 1'b0;
      #2us;
      rxc_running = 1'b1;
      wait (dut.phy_clock_present);
      for (int i = 0; i < 4; i++) begin
        next_frame(raw, got, 20us);
        if (got) begin
          answered++;
          seen[int'(get16(raw, 8 + 42))]++;
          responses_by_sequence[int'(get16(raw, 8 + 42))]++;
        end
      end
      foreach (seen[q]) if (seen[q] > 1) duplicates++;
      check(duplicates == 0 && answered >= 2 && answered <= 3 && (stop_points[n] < 8 || answered == 3),
            $sformatf("three frames, RXC stopped %0d cycles after the last, none answered twice",
                      stop_points[n]), $sformatf("%0d answered", answered));
    end

    // Frames arriving as the receive FIFO comes out of reset
    for (int offset = 0; offset <= 16; offset++) begin : rxc_release_sweep
      automatic int answered = 0, wrong = 0;
      rxc_running = 1'b0;
      #1us;
      rxc_running = 1'b1;
      wait (dut.fifo_rd_reset == 1'b0);
      repeat (offset) @(posedge rxc);
      queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd1, 8'd1, 32'h0000, none)));
      for (int i = 0; i < 2; i++) begin
        next_frame(raw, got, 10us);
        if (got) begin
          answered++;
          if (check_response(raw, 16'(next_sequence - 1), 8'd1, 8'd0, 1, data) != "") wrong++;
          responses_by_sequence[next_sequence - 1]++;
        end
      end
      check(wrong == 0 && answered <= 1 && (offset < 12 || answered == 1),
            $sformatf("frame %0d RXC cycles after the read-side release answered at most once", offset),
            $sformatf("%0d answered, %0d wrong", answered, wrong));
    end

    // Request at the first cycle after clk_corr reset ends, sweeping the release past the request
    begin : corr_release_sweep
      automatic int hits = 0, bad = 0, refused = 0;
      for (int delay = 0; delay < 48; delay++) begin
        issued_first = 0;
        rst_corr = 1'b1;
        repeat (8) @(posedge clk);
        queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd1, 8'd1, 32'h1008, none)));
        while (line_queue.size() > 24) @(posedge clk);
        fork
          begin
            repeat (delay) @(posedge clk);
            rst_corr = 1'b0;
          end
          begin
            // Note whether the bridge is asked in the first clk_host cycle out of reset
            @(negedge status.corr_in_reset);
            #1ps;
            issued_first = dut.bus_start;
          end
        join
        next_frame(raw, got, 100us);
        if (!got) bad++;
        else begin
          problem = check_response(raw, 16'(next_sequence - 1), 8'd1, 8'd0, 1, data);
          if (problem == "") begin
            if (data[0] != 32'hC0DE_1008) bad++;
          end else if (check_response(raw, 16'(next_sequence - 1), 8'd1, 8'd3, 0, data) == "") begin
            refused++;
          end else begin
            bad++;
          end
        end
        if (issued_first) begin
          hits++;
          $display("  delay %0d: bridge asked in the first cycle, %s", delay,
                   problem == "" ? "served" : "refused with status 3");
        end
      end
      $display("  %0d refused with status 3, %0d served", refused, 48 - refused - bad);

      // Anchor the release on the engine taking the request, so the bridge is asked in the
      // first clk_host cycle that sees the domain out of reset
      for (int delay = 0; delay < 4; delay++) begin
        issued_first = 0;
        rst_corr = 1'b1;
        repeat (8) @(posedge clk);
        queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd1, 8'd1, 32'h1008, none)));
        wait (dut.u_engine.state == 4'd1);
        fork
          begin
            repeat (delay) @(posedge clk);
            #1ns;
            rst_corr = 1'b0;
          end
          begin
            @(negedge status.corr_in_reset);
            #1ps;
            issued_first = dut.bus_start;
          end
        join
        next_frame(raw, got, 100us);
        problem = got ? check_response(raw, 16'(next_sequence - 1), 8'd1, 8'd0, 1, data) : "no response";
        if (problem != "" && got && check_response(raw, 16'(next_sequence - 1), 8'd1, 8'd3, 0, data) == "")
          problem = "status 3";
        else if (problem == "" && data[0] != 32'hC0DE_1008)
          problem = "wrong data";
        if (problem != "" && problem != "status 3") bad++;
        if (issued_first) begin
          hits++;
          $display("  release %0d cycles after the engine took the request: bridge asked in the first cycle, %s",
                   delay, problem == "" ? "served" : "refused with status 3");
        end
      end
      check(bad == 0, "requests around the clk_corr release answered correctly or with status 3",
            $sformatf("%0d bad", bad));
      check(hits > 0, "a request met the first clk_host cycle after the clk_corr reset",
            $sformatf("%0d hits", hits));
      check(refused > 0 && refused < 48, "the sweep covers both refused and served requests");
      transact("corr read after the sweep", 8'd1, 8'd1, 32'h1000, none, 8'd0, 1, data);
    end

    // clk_corr reset in the middle of a map read
    begin : corr_reset_mid
      corr_latency_max = 30;
      queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd3, 8'd128, 32'd0, none)));
      wait (corr_requests > 0);
      begin
        automatic int seen = corr_requests;
        wait (corr_requests > seen + 40);
      end
      rst_corr = 1'b1;
      #200ns;
      rst_corr = 1'b0;
      next_frame(raw, got);
      problem = got ? check_response(raw, 16'(next_sequence - 1), 8'd3, 8'd3, 0, data) : "no response";
      check(problem == "", "map read cut by a clk_corr reset answers status 3", problem);
      corr_latency_max = 12;
      transact("map read after the cut", 8'd3, 8'd16, 32'd500, none, 8'd0, 32, data);
      check(data.size() == 32 && data[0] == {{14{map_word(500)[35]}}, map_word(500)[35:18]},
            "map data after the cut");
    end

    // clk_host reset in the middle of a response, and a frame as it ends
    begin : host_reset_mid
      corr_latency_max = 2;
      queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd3, 8'd128, 32'd0, none)));
      wait (tx_ctl == 1'b1);
      #2us;
      rst = 1'b1;
      #1us;
      tx_frames  = {};
      check(tx_ctl == 1'b0, "transmitter idle during clk_host reset");
      expect_no_corr = 1;
      queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd1, 8'd1, 32'h0000, none)));
      while (line_queue.size() > 40) @(posedge rxc);
      @(posedge clk);
      rst = 1'b0;
      wait_line_idle();
      next_frame(raw, got, 20us);
      tx_current  = {};
      tx_in_frame = 0;
      check(!got, "frame arriving as clk_host reset ends is not taken");
      check(settings.start_offset == 12'd64 && settings.tx_generation == 0, "settings back to defaults");
      check(!settings.pulse_enable && settings.pulse_reference == 0 && settings.pulse_tolerance == 0,
            "guard settings cleared by the clk_host reset",
            $sformatf("enable %b, reference %h, tolerance %h", settings.pulse_enable,
                      settings.pulse_reference, settings.pulse_tolerance));
      #20us;
      check(spurious_corr_requests == 0, "no corr request after the clk_host reset");
      expect_no_corr = 0;
      wait (dut.phy_clock_present);
      corr_latency_max = 12;
      transact("register read after clk_host reset", 8'd1, 8'd1, 32'h0000, none, 8'd0, 1, data);
      transact("PULSE_REFERENCE and PULSE_TOLERANCE read 0 after clk_host reset", 8'd1, 8'd2, 32'h009C,
               none, 8'd0, 2, data);
      check(data.size() == 2 && data[0] == 0 && data[1] == 0, "guard registers at their reset values",
            data.size() == 2 ? $sformatf("%h %h", data[0], data[1]) : "no data");
      transact("corr read after clk_host reset", 8'd1, 8'd1, 32'h1000, none, 8'd0, 1, data);
    end

    // PHY management
    begin : mdio_access
      write_reg(32'h0064, 32'h0000_BEEF);
      write_reg(32'h0060, 32'h0000_0424);
      do read_reg(32'h0060, value); while (value[31]);
      check(phy_registers[4] == 16'hBEEF, "MDIO write reaches PHY register 4",
            $sformatf("%h", phy_registers[4]));
      write_reg(32'h0060, 32'h0000_0022);
      do read_reg(32'h0060, value); while (value[31]);
      read_reg(32'h0064, value);
      check(value == 32'h001C_BEEF, "MDIO read returns PHY register 2", $sformatf("%h", value));
      check(mdc_min_period >= 400ns, "MDC at 2.5 MHz or below", $sformatf("%0t", mdc_min_period));
    end

    // Card address registers
    begin : addresses
      write_reg(32'h0058, 32'hC0A8_324D);
      card_ip = 32'hC0A8_324D;
      read_reg(32'h0000, value);
      check(value == CARD_ID, "register read at the new IP address");
      card_ip = DEFAULT_IP;
      queue_frame(udp_frame(request_payload(16'(next_sequence++), 8'd1, 8'd1, 32'h0000, none)));
      expect_silence("old IP address no longer answered");
      card_ip = 32'hC0A8_324D;
      write_reg(32'h0054, 32'h5049_4D77);
      card_mac = 48'h0200_5049_4D77;
      write_reg(32'h0050, 32'h0000_0612);
      card_mac = 48'h0612_5049_4D77;
      read_reg(32'h0054, value);
      check(value == 32'h5049_4D77, "register read at the new MAC address");
      write_reg(32'h0058, DEFAULT_IP);
      card_ip = DEFAULT_IP;
      write_reg(32'h0050, 32'h0000_0200);
      card_mac = 48'h0200_5049_4D77;
      write_reg(32'h0054, 32'h5049_4D01);
      card_mac = DEFAULT_MAC;
      read_reg(32'h0050, value);
      check(value == 32'h0000_0200, "default addresses restored");
    end

    // Report stream
    begin : reports
      automatic snapshot_t   snapshot, second;
      automatic bytes_t      datagram, response;
      automatic string       problem;
      automatic int          fragments;
      automatic logic [31:0] sent0, drops0;
      automatic words_t      data;

      write_reg(32'h0088, {16'd0, REPORT_MAC[47:32]});
      write_reg(32'h008C, REPORT_MAC[31:0]);
      write_reg(32'h0034, REPORT_IP);
      write_reg(32'h0038, {16'd0, REPORT_PORT});
      transact("report MAC registers read", 8'd1, 8'd2, 32'h0088, none, 8'd0, 2, data);
      check(data.size() == 2 && data[0] == {16'd0, REPORT_MAC[47:32]} && data[1] == REPORT_MAC[31:0],
            "REPORT_MAC_HIGH and REPORT_MAC_LOW hold the written address");
      read_reg(32'h0094, sent0);
      read_reg(32'h0090, drops0);
      wait_line_idle();

      // Several records in one datagram, each right-aligned in 24 bytes
      check(peak_pkg::DETECTION_W <= 192, "detection record fits 24 bytes",
            $sformatf("%0d bits", peak_pkg::DETECTION_W));
      $display("  detection record %0d bits, sent with %0d zero bits ahead of it",
               peak_pkg::DETECTION_W, 192 - peak_pkg::DETECTION_W);
      snapshot = make_snapshot(5, 16'h1234, 8'h56, 0, 1, 16'hFF3A);
      send_snapshot(snapshot);
      gather(0, datagram, response, problem, fragments);
      #1us;
      if (problem == "") problem = compare_payload(datagram, report_payload(snapshot));
      check(problem == "" && fragments == 1, "five records arrive as one datagram", problem);
      check(datagram.size() >= 8 && datagram[3] == 8'h04 && datagram[5] == 8'h00 &&
            datagram[6] == 8'hFF && datagram[7] == 8'h3A,
            "header carries the pulse mark in flags [2], byte 5 zero, offset 0xFF3A in bytes 6 and 7",
            datagram.size() >= 8 ? $sformatf("%h %h %h %h", datagram[3], datagram[5], datagram[6], datagram[7])
                                 : "short datagram");

      // All 128 records, cut into IPv4 fragments
      snapshot = make_snapshot(128, 16'h1235, 8'h56, 0, 0, 16'h0123);
      send_snapshot(snapshot);
      gather(0, datagram, response, problem, fragments);
      #1us;
      if (problem == "") problem = compare_payload(datagram, report_payload(snapshot));
      check(problem == "" && fragments == 3, "128 records arrive as one datagram in three fragments",
            $sformatf("%s, %0d fragments", problem, fragments));

      // Empty snapshot
      snapshot = make_snapshot(0, 16'h1236, 8'h57, 0, 1, 16'h8001);
      send_snapshot(snapshot);
      gather(0, datagram, response, problem, fragments);
      #1us;
      if (problem == "") problem = compare_payload(datagram, report_payload(snapshot));
      check(problem == "" && datagram.size() == 8 && datagram[3] == 8'h06 && datagram[4] == 0 &&
            datagram[6] == 8'h80 && datagram[7] == 8'h01,
            "empty snapshot gives a header with the empty flag, its pulse mark and offset, and no records", problem);

      // Incomplete snapshot
      snapshot = make_snapshot(3, 16'h1237, 8'h57, 1, 0, 16'h7FFE);
      send_snapshot(snapshot);
      gather(0, datagram, response, problem, fragments);
      #1us;
      if (problem == "") problem = compare_payload(datagram, report_payload(snapshot));
      check(problem == "" && datagram[3] == 8'h01 && datagram[4] == 3 && datagram[6] == 8'h7F &&
            datagram[7] == 8'hFE, "incomplete flag and pulse offset carried into the header", problem);

      read_reg(32'h0094, value);
      check(value == sent0 + 4, "REPORTS_SENT counts four reports", $sformatf("%0d", value - sent0));

      // No port set, so the snapshot is dropped and counted
      write_reg(32'h0038, 32'd0);
      send_snapshot(make_snapshot(7, 16'h1238, 8'h57, 0));
      wait (det_queue.size() == 0);
      expect_silence("nothing sent while REPORT_PORT is zero");
      read_reg(32'h0090, value);
      check(value == drops0 + 1, "REPORT_DROPS counts the snapshot", $sformatf("%0d", value - drops0));
      write_reg(32'h0038, {16'd0, REPORT_PORT});
      wait_line_idle();

      // Second snapshot while the first is still sent
      snapshot = make_snapshot(128, 16'h1239, 8'h58, 0, 0, 16'h00C8);
      second   = make_snapshot(2, 16'h123A, 8'h58, 0, 1, 16'h5555);
      send_snapshot(snapshot);
      send_snapshot(second);
      gather(0, datagram, response, problem, fragments);
      #1us;
      if (problem == "") problem = compare_payload(datagram, report_payload(snapshot));
      check(problem == "", "first of two back-to-back snapshots sent whole", problem);
      wait (det_queue.size() == 0);
      expect_silence("snapshot that met a busy buffer is not sent");
      read_reg(32'h0090, value);
      check(value == drops0 + 2, "REPORT_DROPS counts the snapshot that met a busy buffer",
            $sformatf("%0d", value - drops0));

      // Register request while a report is sent
      snapshot = make_snapshot(128, 16'h123B, 8'h59, 0);
      send_snapshot(snapshot);
      wait (dut.report_select[0]);
      queue_frame(udp_frame(request_payload(16'h7777, 8'd1, 8'd1, 32'h0000, none)));
      gather(1, datagram, response, problem, fragments);
      if (problem == "") problem = compare_payload(datagram, report_payload(snapshot));
      check(problem == "", "report sent whole around a register request", problem);
      check(response_first, "register response sent ahead of the last report fragment");
      if (response.size() != 0) begin
        problem = check_response(response, 16'h7777, 8'd1, 8'd0, 1, data);
        check(problem == "" && data.size() == 1 && data[0] == CARD_ID,
              "register request during a report answered", problem);
      end else begin
        check(0, "register request during a report answered", "no response");
      end
      check(det_stall_max <= 24, "det_ready never held low for more than 24 cycles",
            $sformatf("%0d cycles", det_stall_max));

      // Report words waiting through a clk_host reset
      @(posedge clk);
      rst = 1'b1;
      snapshot = make_snapshot(4, 16'h123C, 8'h5A, 0);
      send_snapshot(snapshot);
      #2us;
      check(det_taken_in_reset == 0 && det_queue.size() == 4, "no report word taken during clk_host reset",
            $sformatf("%0d taken", det_taken_in_reset));
      @(posedge clk);
      rst = 1'b0;
      repeat (3) @(posedge clk);
      check(det_queue.size() < 4, "report words taken within three cycles of the reset release",
            $sformatf("%0d left", det_queue.size()));
      wait (det_queue.size() == 0);
      wait (dut.phy_clock_present);
      wait_line_idle();
      #2us;
      tx_frames = {};
      read_reg(32'h0090, value);
      check(value == 1, "snapshot held through the reset counted as dropped, REPORT_PORT being zero",
            $sformatf("%0d", value));
      write_reg(32'h0088, {16'd0, REPORT_MAC[47:32]});
      write_reg(32'h008C, REPORT_MAC[31:0]);
      write_reg(32'h0034, REPORT_IP);
      write_reg(32'h0038, {16'd0, REPORT_PORT});
      snapshot = make_snapshot(6, 16'h123D, 8'h5A, 0);
      send_snapshot(snapshot);
      gather(0, datagram, response, problem, fragments);
      #1us;
      if (problem == "") problem = compare_payload(datagram, report_payload(snapshot));
      check(problem == "", "report sent after the clk_host reset", problem);
      read_reg(32'h0094, value);
      check(value == 1, "REPORTS_SENT restarts from zero after the reset", $sformatf("%0d", value));
      write_reg(32'h0038, 32'd0);
    end

    // Replays
    begin : replays
      automatic int duplicates = 0;
      foreach (responses_by_sequence[s]) if (responses_by_sequence[s] > 1) duplicates++;
      check(duplicates == 0, "no request answered twice", $sformatf("%0d sequences", duplicates));

      // The replay check must see a frame that really arrives twice
      begin
        automatic bytes_t f = udp_frame(request_payload(16'(next_sequence), 8'd1, 8'd1, 32'h0000, none));
        automatic int     copies[int];
        queue_frame(f);
        queue_frame(f);
        for (int i = 0; i < 2; i++) begin
          next_frame(raw, got);
          if (got) copies[int'(get16(raw, 8 + 42))]++;
        end
        duplicates = 0;
        foreach (copies[s]) if (copies[s] > 1) duplicates++;
        check(duplicates == 1, "replay check flags a frame sent twice");
      end
    end

    check(tx_error_cycles == 0, "TX_CTL error bit never set");
    check(ebr_collisions == 0, "no block RAM word read and written on one edge",
          $sformatf("%0d edges", ebr_collisions));
    check(select_mismatches == 0, "every report select copy followed the transmit owner",
          $sformatf("%0d cycles", select_mismatches));
    check(request_changes == 0, "head descriptor held while each request was served",
          $sformatf("%0d cycles", request_changes));
    check(mdio_stale == 0, "MDIO_COMMAND never showed idle over a running or waiting frame or stale data",
          $sformatf("%0d cycles", mdio_stale));
    check(corr_protocol_errors == 0, "corr bus protocol kept throughout");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host port testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("[%0t] FAIL testbench time limit", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
