// Four-state run of the card from power-on

module tb_four_state;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;
  import pim_pkg::*;

  localparam int SET_WORDS   = MAPS * N_LAG;
  localparam int MAX_RECORDS = 128;

  localparam logic [31:0] ID_REG              = 32'h0000;
  localparam logic [31:0] CONTROL_REG         = 32'h0008;
  localparam logic [31:0] STATUS_REG          = 32'h000C;
  localparam logic [31:0] REPORT_IP_REG       = 32'h0034;
  localparam logic [31:0] REPORT_PORT_REG     = 32'h0038;
  localparam logic [31:0] REPORT_MAC_HIGH_REG = 32'h0088;
  localparam logic [31:0] REPORT_MAC_LOW_REG  = 32'h008C;
  localparam logic [31:0] REPORTS_SENT_REG    = 32'h0094;
  localparam logic [31:0] CORRELATED_REG      = 32'h1008;
  localparam logic [31:0] MAP_STATUS_REG      = 32'h100C;
  localparam logic [31:0] MAP_META_REG        = 32'h1010;
  localparam logic [31:0] MAP_LAG_REG         = 32'h1014;

  localparam logic [31:0] RUN      = 32'h0001;
  localparam logic [31:0] HOLD     = 32'h0002;
  localparam logic [31:0] LINKS_UP = 32'h0000_0077;

  // Every register of the register map: 0x00 to 0x38, 0x40 to 0x58, 0x60 to 0x94, 0x1000 to 0x1018
  localparam int REGISTERS = 43;

  function automatic logic [31:0] register_address(int index);
    if (index < 15) return 32'(index * 4);
    if (index < 22) return 32'h40 + 32'((index - 15) * 4);
    if (index < 36) return 32'h60 + 32'((index - 22) * 4);
    return 32'h1000 + 32'((index - 36) * 4);
  endfunction

  // Card and its surroundings
  logic        clk25 = 1'b0;
  wire         tx_clk, rx_clk;
  wire  [16:0] tx_lanes;
  wire  [8:0]  rx_lanes;
  wire         rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         mdc, phy_reset_n;
  tri1         mdio;

  pim_top dut (
    .clk25(clk25),
    .tx_clk_p(tx_clk), .tx_frame_p(tx_lanes[0]), .tx_data_p(tx_lanes[16:1]),
    .rx_clk_p(rx_clk), .rx_frame_p(rx_lanes[0]), .rx_data_p(rx_lanes[8:1]),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n));

  link_driver #(.LANES(17), .WORD_BITS(8), .SLOT(SLOT_TX), .IDLE(16'(TX_IDLE)), .PULSE(16'(TX_PULSE)), .NAME("tx"))
    tx_drv (.clk_out(tx_clk), .lane_out(tx_lanes));
  link_driver #(.LANES(9), .WORD_BITS(16), .SLOT(SLOT_RX), .IDLE(RX_IDLE), .PULSE(RX_PULSE), .NAME("rx"))
    rx_drv (.clk_out(rx_clk), .lane_out(rx_lanes));

  udp_host host (.rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
                 .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  // Oscillator, 25 MHz plus 20 ppm
  always #(20.0 / (1.0 + 20.0e-6)) clk25 = ~clk25;

  real limit_us = 3000.0;

  function automatic string us(real ns);
    return $sformatf("%.1f us", ns / 1000.0);
  endfunction

  function automatic string when(real ns);
    if (ns < 0.0) return "never";
    return us(ns);
  endfunction

  // Assertion and release of each domain reset, seen inside the card
  bit  host_asserted = 0, corr_asserted = 0, tx_asserted = 0, rx_asserted = 0;
  real host_release = -1.0, corr_release = -1.0, tx_release = -1.0, rx_release = -1.0;

  always @(dut.rst_host) begin
    if (dut.rst_host === 1'b1) host_asserted = 1;
    if (dut.rst_host === 1'b0 && host_asserted) host_release = $realtime;
  end

  always @(dut.rst_corr) begin
    if (dut.rst_corr === 1'b1) corr_asserted = 1;
    if (dut.rst_corr === 1'b0 && corr_asserted) corr_release = $realtime;
  end

  always @(dut.rst_tx) begin
    if (dut.rst_tx === 1'b1) tx_asserted = 1;
    if (dut.rst_tx === 1'b0 && tx_asserted) tx_release = $realtime;
  end

  always @(dut.rst_rx) begin
    if (dut.rst_rx === 1'b1) rx_asserted = 1;
    if (dut.rst_rx === 1'b0 && rx_asserted) rx_release = $realtime;
  end

  // The device applies the asynchronous set of the clk_host and clk_corr
  // reset synchronizers as a level, present from configuration on. An event
  // simulator sees no edge on a level that holds from time zero, and the
  // synchronizer clocks start only at PLL lock, after the power-on reset has
  // ended, so neither domain would ever be reset. With +power_on_edge the run
  // opens with a 1 ns low pulse on both synchronizer inputs to give that level
  // an edge. The names are those of the elaborated netlist.
  initial begin
    if ($test$plusargs("power_on_edge")) begin
      force dut.\u_rst_host.rst_in  = 1'b0;
      force dut.\u_rst_corr.rst_in  = 1'b0;
      #1;
      release dut.\u_rst_host.rst_in ;
      release dut.\u_rst_corr.rst_in ;
      $display("[%t] NOTE reset synchronizer inputs pulsed low for 1 ns at power-on", $realtime);
    end
  end

  // Flush the log now and then, so progress shows while it goes to a file
  initial forever begin
    #20_000;
    $fflush();
  end

  // Every output pin, checked at each change from the clk_host reset release on
  wire [8:0] pins = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio, phy_reset_n};
  bit        checking = 0;
  int        pin_events = 0;
  int        unknown_events = 0;

  always @(pins or checking) begin
    if (checking) begin
      pin_events++;
      if ($isunknown(pins)) begin
        unknown_events++;
        if (unknown_events <= 10)
          fail($sformatf("unknown output: txc %b tx_ctl %b txd %b mdc %b mdio %b phy_reset_n %b", rgmii_txc,
                         rgmii_tx_ctl, rgmii_txd, mdc, mdio, phy_reset_n));
      end
    end
  end

  // Time from power-on at which each pin is first known
  real known_at [9];

  initial for (int p = 0; p < 9; p++) known_at[p] = -1.0;

  always @(pins) begin
    for (int p = 0; p < 9; p++) if (known_at[p] < 0.0 && !$isunknown(pins[p])) known_at[p] = $realtime;
  end

  // Case: link data, settings, expected maps and detections
  string       case_dir = "tests/cases/short_basic";
  string       link_dir = "";
  int          config_count = 0;
  logic [31:0] config_address [32];
  logic [31:0] config_value [32];
  logic [35:0] expected [SET_WORDS];
  logic [189:0] expected_record [MAX_RECORDS];
  int          expected_records = -1;

  function automatic string strip(string line);
    string s;
    s = line;
    while (s.len() > 0 && (s[s.len() - 1] == 8'h0A || s[s.len() - 1] == 8'h0D || s[s.len() - 1] == 8'h20))
      s = s.substr(0, s.len() - 2);
    return s;
  endfunction

  task automatic load_case(output bit ok);
    int          fd;
    int          count;
    string       line;
    logic [31:0] address, value;
    logic [35:0] word;
    logic [189:0] record;
    ok = 0;

    // Register writes in order
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/config.txt", case_dir));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line = strip(line);
      if (line.len() == 0) continue;
      if ($sscanf(line, "%h %h", address, value) != 2 || config_count == 32) begin
        fail($sformatf("%s/config.txt: cannot parse '%s'", case_dir, line));
        $fclose(fd);
        return;
      end
      config_address[config_count] = address;
      config_value[config_count]   = value;
      config_count++;
    end
    $fclose(fd);

    // Expected map set, N_LAG lines a map
    fd = $fopen({case_dir, "/maps.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/maps.hex", case_dir));
      return;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line = strip(line);
      if (line.len() == 0) continue;
      if (line.len() != 9 || $sscanf(line, "%h", word) != 1) begin
        fail($sformatf("%s/maps.hex line %0d is not 9 hex digits", case_dir, count + 1));
        $fclose(fd);
        return;
      end
      if (count < SET_WORDS) expected[count] = word;
      count++;
    end
    $fclose(fd);
    if (count != SET_WORDS) begin
      fail($sformatf("%s/maps.hex has %0d lines, expected %0d", case_dir, count, SET_WORDS));
      return;
    end

    // Expected detections
    fd = $fopen({case_dir, "/detections.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/detections.hex", case_dir));
      return;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line = strip(line);
      if (line.len() == 0) continue;
      if (line.len() != 48 || $sscanf(line, "%h", record) != 1 || count == MAX_RECORDS) begin
        fail($sformatf("%s/detections.hex line %0d is not one of at most %0d records", case_dir, count + 1,
                       MAX_RECORDS));
        $fclose(fd);
        return;
      end
      expected_record[count] = record;
      count++;
    end
    $fclose(fd);
    expected_records = count;

    // Slot images of both links
    tx_drv.load({link_dir, "/tx_link.hex"}, 0, ok);
    if (!ok) return;
    rx_drv.load({link_dir, "/rx_link.hex"}, 0, ok);
    if (!ok) return;
    $display("[%t] case %s: %0d register writes, %0d map words, %0d detections, links from %s", $realtime, case_dir,
             config_count, SET_WORDS, expected_records, link_dir);
  endtask

  // Plant unknowns on the phy_reset_n register and the TX clock loss counter,
  // to show that the pin check and the register check see them
  initial begin
    real probe_us;
    if ($value$plusargs("probe_unknown_us=%f", probe_us)) begin
      #(probe_us * 1000.0);
      $display("[%t] NOTE forcing phy_reset_n and the TX clock loss counter unknown for 100 ns", $realtime);
      force dut.u_host.phy_reset_n = 1'bx;
      force dut.\u_tx_monitor.clock_losses  = 16'hxxxx;
      #100;
      release dut.u_host.phy_reset_n;
      release dut.\u_tx_monitor.clock_losses ;
    end
  end

  // Plant unknowns on the map read data while the last map is read, and on
  // the generation register of the report from the end of the map set on
  bit probe_registers = 0, probe_map = 0, probe_report = 0;

  task automatic plant_report();
    $display("[%t] NOTE forcing the generation register of the report stream unknown", $realtime);
    force dut.u_host.\u_report.generation  = 8'hxx;
  endtask

  // Plant unknowns on the reply read data of one response frame, from its
  // first payload read to its end, and check that this frame is caught and
  // that every frame after it leaves the card whole
  task automatic probe_transmit_path();
    logic [15:0] seq;
    bit          found;
    int          errors_before, unknown_before, frames_before;

    // Plant on the reply of one ID read
    unknown_before = unknown_events;
    host.send_request(8'd1, 1, ID_REG, seq);
    wait (dut.u_host.reply_read_enable === 1'b1);
    $display("[%t] NOTE forcing the reply read data unknown for one frame", $realtime);
    force dut.u_host.reply_rdata = 32'hxxxx_xxxx;
    @(posedge dut.u_host.tx_done);
    release dut.u_host.reply_rdata;

    // The pin check must see the frame, and its answer must be lost or unknown
    host.wait_response(seq, 20_000.0, found);
    if (unknown_events == unknown_before)
      fail("the planted frame left the pins known");
    else if (found && !$isunknown(host.last_data[0]))
      fail($sformatf("the planted frame was answered with known data %h", host.last_data[0]));
    else if (found)
      $display("[%t] planted frame caught: %0d unknown pin changes, answer %h", $realtime,
               unknown_events - unknown_before, host.last_data[0]);
    else
      $display("[%t] planted frame caught: %0d unknown pin changes, answer lost", $realtime,
               unknown_events - unknown_before);

    // Every register again, each reply checked as before
    errors_before  = errors;
    unknown_before = unknown_events;
    frames_before  = host.port.frames_received;
    read_all(corr_release >= 0.0 && $realtime > corr_release + 1000.0);
    $display("[%t] after the planted frame: %0d frames, %0d errors, %0d unknown pin changes", $realtime,
             host.port.frames_received - frames_before, errors - errors_before, unknown_events - unknown_before);
  endtask

  // Register access; each answer is counted once and judged for unknown status and data
  int          reads = 0, answered = 0, corr_busy = 0, rounds = 0;
  logic [31:0] control = 32'h0;

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit ok);
    logic [15:0] seq;
    bit          found;
    ok    = 0;
    value = 32'hxxxx_xxxx;
    host.claim();
    host.write_data[0] = data;
    host.send_claimed(write ? 8'd2 : 8'd1, 1, address, seq);
    host.wait_response(seq, 200_000.0, found);
    if (!write) reads++;
    if (!found) begin
      fail($sformatf("%s of %h not answered", write ? "write" : "read", address));
    end else if ($isunknown(host.last_status)) begin
      fail($sformatf("%s of %h answered an unknown status", write ? "write" : "read", address));
    end else if (host.last_status != 8'd0) begin
      fail($sformatf("%s of %h answered status %0d", write ? "write" : "read", address, host.last_status));
    end else if (!write && $isunknown(host.last_data[0])) begin
      fail($sformatf("read of %h answered unknown bits %h", address, host.last_data[0]));
    end else begin
      answered++;
      value = write ? data : host.last_data[0];
      ok    = 1;
    end
    if (write && address == CONTROL_REG) control = data;
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    bit ok;
    access(0, address, 32'h0, value, ok);
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          ok;
    access(1, address, data, value, ok);
  endtask

  // Every register once; status 3 is accepted at 0x1000 and above while clk_corr is in reset
  task automatic read_all(input bit corr_up);
    logic [15:0] seq;
    bit          found;
    logic [31:0] value;
    for (int r = 0; r < REGISTERS; r++) begin
      host.send_request(8'd1, 1, register_address(r), seq);
      host.wait_response(seq, 200_000.0, found);
      reads++;
      value = host.last_data[0];
      if (!found) begin
        fail($sformatf("read of %h not answered", register_address(r)));
      end else if ($isunknown(host.last_status)) begin
        fail($sformatf("read of %h answered an unknown status", register_address(r)));
      end else if (host.last_status == 8'd3 && register_address(r) >= 32'h1000 && !corr_up) begin
        corr_busy++;
      end else if (host.last_status != 8'd0) begin
        fail($sformatf("read of %h answered status %0d", register_address(r), host.last_status));
      end else if ($isunknown(value)) begin
        fail($sformatf("read of %h answered unknown bits %h", register_address(r), value));
        if (probe_registers) finish_run();
      end else begin
        answered++;
      end
    end
    rounds++;
  endtask

  // Wait until a register field reaches a value, reading it every step
  task automatic wait_register(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] target,
                               input real step_ns, input real limit_ns, input string what, output bit ok);
    logic [31:0] value;
    real         start;
    start = $realtime;
    ok    = 0;
    while (!ok && $realtime - start < limit_ns) begin
      read_register(address, value);
      if (!$isunknown(value) && (value & mask) == target) ok = 1;
      else #(step_ns);
    end
    if (ok) $display("[%t] %s after %s (register %h reads %h)", $realtime, what, us($realtime - start), address,
                     value);
    else fail($sformatf("%s: not reached in %s (register %h reads %h)", what, us(limit_ns), address, value));
  endtask

  // Set run and clear it in the next request, so that one snapshot is armed
  task automatic arm_one_snapshot();
    logic [15:0] seq_set, seq_clear;
    host.claim();
    host.write_data[0] = control | RUN;
    host.send_claimed(8'd2, 1, CONTROL_REG, seq_set);
    host.claim();
    host.write_data[0] = control & ~RUN;
    host.send_claimed(8'd2, 1, CONTROL_REG, seq_clear);
    control = control & ~RUN;
    check_write_answer(seq_set, "setting run");
    check_write_answer(seq_clear, "clearing run");
    $display("[%t] one snapshot armed", $realtime);
  endtask

  task automatic check_write_answer(input logic [15:0] seq, input string what);
    bit found;
    host.wait_response(seq, 200_000.0, found);
    if (!found) fail($sformatf("CONTROL write %s not answered", what));
    else if ($isunknown(host.last_status)) fail($sformatf("CONTROL write %s answered an unknown status", what));
    else if (host.last_status != 0) fail($sformatf("CONTROL write %s answered status %0d", what, host.last_status));
    else answered++;
  endtask

  // Map words, read under hold and judged for unknown bits and against the model
  int          map_words = 0, map_unknown = 0, map_differ = 0;
  logic [35:0] got [SET_WORDS];

  task automatic read_map_set();
    logic [31:0] map_status, meta, lag;
    bit          ok;
    write_register(CONTROL_REG, control | HOLD);
    read_register(MAP_STATUS_REG, map_status);
    read_register(MAP_META_REG, meta);
    read_register(MAP_LAG_REG, lag);
    if ($isunknown(map_status) || !map_status[0]) begin
      fail($sformatf("MAP_STATUS %h shows no readable map set under hold", map_status));
      return;
    end
    $display("[%t] map set %0d held (generation %0d, start %0d, lag %0d)", $realtime, map_status[31:16], meta[7:0],
             meta[19:8], lag[11:0]);
    for (int m = 0; m < MAPS; m++) begin
      if (probe_map && m == MAPS - 1) begin
        $display("[%t] NOTE forcing the map read data unknown while map %0d is read", $realtime, m);
        force dut.u_host.cbus_rdata = 36'hx_xxxx_xxxx;
      end
      host.map_read(m * MAP_STRIDE, N_LAG, ok);
      if (probe_map && m == MAPS - 1) release dut.u_host.cbus_rdata;
      if (!ok || $isunknown(host.last_status)) begin
        fail($sformatf("map read of map %0d failed", m));
        continue;
      end
      for (int k = 0; k < N_LAG; k++) begin
        logic [31:0] word_i, word_q;
        int          w;
        w      = m * N_LAG + k;
        word_i = host.last_data[2*k];
        word_q = host.last_data[2*k+1];
        got[w] = {word_i[17:0], word_q[17:0]};
        map_words++;
        if ($isunknown({word_i, word_q})) begin
          map_unknown++;
          if (map_unknown <= 10) fail($sformatf("map %0d lag %0d has unknown bits: %h %h", m, k, word_i, word_q));
        end else if (word_i[31:17] != {15{word_i[17]}} || word_q[31:17] != {15{word_q[17]}}) begin
          fail($sformatf("map %0d lag %0d is not a sign-extended 18-bit pair (%h %h)", m, k, word_i, word_q));
        end else if (got[w] !== expected[w]) begin
          map_differ++;
          if (map_differ <= 10)
            fail($sformatf("map %0d lag %0d: card %h, model %h", m, k, got[w], expected[w]));
        end
      end
    end
    $display("[%t] %0d map words read, %0d unknown, %0d differ from the model", $realtime, map_words, map_unknown,
             map_differ);

    // End the map probe once its check has fired, since the rest is the traffic run
    if (probe_map) finish_run();
    write_register(CONTROL_REG, control & ~HOLD);
  endtask

  // Report bytes: every byte of the datagram, judged for unknown bits, and the records against the model
  int report_bytes = 0, report_unknown = 0;

  task automatic check_report();
    int slot;
    if ($test$plusargs("probe_datagram")) begin
      $display("[%t] NOTE setting byte 100 of the received datagram unknown", $realtime);
      host.datagram[100] = 8'hxx;
    end
    for (int i = 0; i < host.datagram_length; i++) begin
      report_bytes++;
      if ($isunknown(host.datagram[i])) begin
        report_unknown++;
        if (report_unknown <= 10) fail($sformatf("report byte %0d is unknown (%h)", i, host.datagram[i]));
      end
    end
    slot = 0;
    $display("[%t] report of snapshot %0d: %0d bytes in %0d fragment(s), %0d records, flags %b", $realtime,
             host.report_seq[slot], host.datagram_length, host.report_pieces[slot], host.report_count[slot],
             host.report_flags[slot][1:0]);
    if (host.report_count[slot] != expected_records)
      fail($sformatf("report carries %0d records, the model %0d", host.report_count[slot], expected_records));
    for (int r = 0; r < host.report_count[slot] && r < expected_records; r++)
      if (host.report_record[slot][r] !== expected_record[r]) begin
        fail($sformatf("report record %0d: card %h, model %h", r, host.report_record[slot][r], expected_record[r]));
        break;
      end
  endtask

  initial begin
    bit          found, ok;
    logic [7:0]  status;
    logic [31:0] value;
    real         start;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("links=%s", link_dir));
    void'($value$plusargs("limit_us=%f", limit_us));
    if (link_dir == "") link_dir = case_dir;
    probe_registers = $test$plusargs("probe_unknown_us");
    probe_map    = $test$plusargs("probe_map");
    probe_report = $test$plusargs("probe_report");
    $display("[%t] four-state run with link traffic, limit %.0f us", $realtime, limit_us);

    // Both links play the case's slot image from 0.7 and 1.3 us, on drifting clocks
    load_case(ok);
    if (!ok) finish_run();
    tx_drv.configure(700.0, 3, 1, 1);
    rx_drv.configure(1300.0, 4, 1, 1);
    tx_drv.started = 1;
    rx_drv.started = 1;

    // Wait for the clk_host reset to end, then check every pin from there
    wait (host_release >= 0.0);
    if (!corr_asserted) fail("the clk_corr reset was never asserted");
    checking = 1;
    $display("[%t] clk_host reset released, pins checked from here", $realtime);

    // First answer of the register port
    found = 0;
    start = $realtime;
    while (!found && $realtime - start < 200_000.0) begin
      host.try_access(8'd1, ID_REG, 0, 20_000.0, found, status, value);
      if (found && status != 0) found = 0;
    end
    if (!found) begin
      fail("register port never answered");
      finish_run();
    end
    $display("[%t] register port answers, ID %h", $realtime, value);
    host.port.check_x = 1;

    // Every register before any write
    read_all(corr_release >= 0.0 && $realtime > corr_release + 1000.0);
    $display("[%t] round %0d: %0d reads, %0d answered, %0d refused while clk_corr was in reset", $realtime, rounds,
             reads, answered, corr_busy);

    // The register probe ends here if no unknown answer ended it before
    if (probe_registers) finish_run();

    // So does the transmit path probe, after one planted frame and a round
    if ($test$plusargs("probe_transmit")) begin
      probe_transmit_path();
      finish_run();
    end

    // Links aligned and in slot lock
    wait_register(STATUS_REG, LINKS_UP, LINKS_UP, 5_000.0, 300_000.0, "links aligned and in slot lock", ok);
    if (!ok) finish_run();

    // Case settings, run left clear, and the report destination
    for (int i = 0; i < config_count; i++) begin
      if (config_address[i] == CONTROL_REG) continue;
      write_register(config_address[i], config_value[i]);
      read_register(config_address[i], value);
      if (value !== config_value[i])
        fail($sformatf("register %h reads %h after writing %h", config_address[i], value, config_value[i]));
    end
    write_register(REPORT_MAC_HIGH_REG, {16'h0, host.report_mac[47:32]});
    write_register(REPORT_MAC_LOW_REG, host.report_mac[31:0]);
    write_register(REPORT_IP_REG, host.report_ip);
    write_register(REPORT_PORT_REG, {16'h0, host.report_port});
    host.report_open = 1;
    $display("[%t] settings of the case written, reports go to port %0d", $realtime, host.report_port);

    // One snapshot through capture, correlator and peak unit
    arm_one_snapshot();
    wait_register(CORRELATED_REG, 32'hFFFF_FFFF, 32'd1, 10_000.0, 500_000.0, "map set complete", ok);
    if (ok) begin
      if (probe_report) plant_report();
      read_map_set();
    end

    // The report probe stops both link clocks once the map set is read, since
    // the links have no part in the report and the run is far quicker without them
    if ($test$plusargs("stop_links")) begin
      $display("[%t] NOTE stopping both link clocks", $realtime);
      tx_drv.stop_clock(1.0e9);
      rx_drv.stop_clock(1.0e9);
    end

    // The report leaves the card once the peak unit has gone through every map
    start = $realtime;
    while (host.reports_received == 0 && $realtime - start < 2_000_000.0 && !(probe_report && unknown_events > 0))
      #10_000;
    if (probe_report) #50_000;
    if (host.reports_received == 0) fail($sformatf("no report within %s of the map set", us(2_000_000.0)));
    else check_report();

    // End the report probe here, since its generation register stays unknown
    if (probe_report) finish_run();
    #20_000;
    read_register(REPORTS_SENT_REG, value);
    if (value !== 32'd1 || host.reports_received != 1)
      fail($sformatf("REPORTS_SENT reads %h, %0d reports received, expected one", value, host.reports_received));

    // Every register after the traffic
    read_all(1);
    read_register(STATUS_REG, value);
    $display("[%t] round %0d: %0d reads, %0d answered, STATUS %h", $realtime, rounds, reads, answered, value);
    if ((value & LINKS_UP) != LINKS_UP && !$test$plusargs("stop_links"))
      fail($sformatf("links not aligned and in slot lock at the end (STATUS %h)", value));
    finish_run();
  end

  task automatic finish_run();
    checking = 0;
    $display("[%t] resets last released: clk_host %s, clk_corr %s, sclk_tx %s, sclk_rx %s", $realtime,
             when(host_release), when(corr_release), when(tx_release), when(rx_release));
    $display("[%t] pins first known: txc %s, tx_ctl %s, txd %s, mdc %s, mdio %s, phy_reset_n %s", $realtime,
             when(known_at[8]), when(known_at[7]), when(known_at[3]), when(known_at[2]), when(known_at[1]),
             when(known_at[0]));
    if (corr_release < 0.0 || tx_release < 0.0 || rx_release < 0.0) fail("a domain reset was never released");
    if (map_words == 0) fail("no map word was read");
    if (report_bytes == 0) fail("no report byte was received");
    $display("[%t] checked: %0d pin changes (%0d unknown), %0d register answers, %0d map words (%0d unknown), %0d report bytes (%0d unknown)",
             $realtime, pin_events, unknown_events, answered, map_words, map_unknown, report_bytes, report_unknown);
    $display("FOUR_STATE %s: %0d errors, %0d pin changes, %0d register answers, %0d map words, %0d report bytes, %s simulated",
             (errors == 0) ? "PASS" : "FAIL", errors, pin_events, answered, map_words, report_bytes, us($realtime));
    $finish;
  endtask

  initial begin
    #1;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    if (host_release < 0.0) fail(host_asserted ? "the clk_host reset was never released" : "the clk_host reset was never asserted");
    fail($sformatf("run passed its limit of %.0f us", limit_us));
    finish_run();
  end

endmodule
