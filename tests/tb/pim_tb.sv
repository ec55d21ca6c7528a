// Top-level testbench of the card

module pim_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;
  import pim_pkg::*;

  localparam int MAX_CASES = 20;
  localparam int SET_WORDS = MAPS * N_LAG;

  // Registers
  localparam logic [31:0] ID_REG          = 32'h0000;
  localparam logic [31:0] VERSION_REG     = 32'h0004;
  localparam logic [31:0] CONTROL_REG     = 32'h0008;
  localparam logic [31:0] STATUS_REG      = 32'h000C;
  localparam logic [31:0] NCO_REG         = 32'h0010;
  localparam logic [31:0] NORM_REG        = 32'h0014;
  localparam logic [31:0] BASIS_REG       = 32'h0018;
  localparam logic [31:0] GENERATION_REG  = 32'h001C;
  localparam logic [31:0] START_REG       = 32'h0020;
  localparam logic [31:0] LAG_REG         = 32'h0024;
  localparam logic [31:0] SHIFT_REG       = 32'h0028;
  localparam logic [31:0] DELAY_REG       = 32'h002C;
  localparam logic [31:0] THRESHOLD_REG   = 32'h0030;
  localparam logic [31:0] REPORT_IP_REG   = 32'h0034;
  localparam logic [31:0] REPORT_PORT_REG = 32'h0038;
  localparam logic [31:0] TX_ERRORS_REG   = 32'h0040;
  localparam logic [31:0] RX_ERRORS_REG   = 32'h0044;
  localparam logic [31:0] TX_LOSSES_REG   = 32'h0048;
  localparam logic [31:0] RX_LOSSES_REG   = 32'h004C;
  localparam logic [31:0] MAC_HIGH_REG        = 32'h0050;
  localparam logic [31:0] MAC_LOW_REG         = 32'h0054;
  localparam logic [31:0] IP_ADDRESS_REG      = 32'h0058;
  localparam logic [31:0] RX_FRAMES_REG       = 32'h006C;
  localparam logic [31:0] RX_FCS_REG          = 32'h0070;
  localparam logic [31:0] RX_LENGTH_REG       = 32'h0074;
  localparam logic [31:0] RX_CHECKSUM_REG     = 32'h0078;
  localparam logic [31:0] RX_DROPPED_REG      = 32'h007C;
  localparam logic [31:0] REPORT_MAC_HIGH_REG = 32'h0088;
  localparam logic [31:0] REPORT_MAC_LOW_REG  = 32'h008C;
  localparam logic [31:0] REPORT_DROPS_REG    = 32'h0090;
  localparam logic [31:0] REPORTS_SENT_REG    = 32'h0094;
  localparam logic [31:0] SNAPSHOTS_REG   = 32'h1000;
  localparam logic [31:0] DISCARDS_REG    = 32'h1004;
  localparam logic [31:0] CORRELATED_REG  = 32'h1008;
  localparam logic [31:0] MAP_STATUS_REG  = 32'h100C;
  localparam logic [31:0] MAP_META_REG    = 32'h1010;
  localparam logic [31:0] MAP_LAG_REG     = 32'h1014;
  localparam logic [31:0] MAP_SELECTION_REG = 32'h101C;

  localparam logic [31:0] RUN        = 32'h0001;
  localparam logic [31:0] HOLD       = 32'h0002;
  localparam logic [31:0] CORR_RESET = 32'h0100;
  localparam logic [31:0] TX_RESET   = 32'h0200;
  localparam logic [31:0] RX_RESET   = 32'h0400;
  localparam logic [31:0] LINKS_UP   = 32'h0000_0077;

  localparam logic [4:0]  PHY_ADDRESS = 5'd1;

  // Card and its surroundings
  logic        clk25 = 0;
  logic        tx_clk, rx_clk;
  logic [16:0] tx_lanes;
  logic [8:0]  rx_lanes;
  logic        rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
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

  mdio_phy #(.ADDRESS(PHY_ADDRESS)) phy_management (.mdc(mdc), .mdio(mdio), .reset_n(phy_reset_n));

  rgmii_gap_check gap_check (.txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl));

  // Optional workaround: the EHXPLLL model holds an output low while its ENCLK pin is 0, and the
  // top level ties every ENCLK pin to 0, so no PLL clock runs without this
  initial begin
    if ($test$plusargs("force_pll_enable")) begin
      $display("[%t] NOTE forcing ENCLKOP and ENCLKOS of both PLLs high", $realtime);
      force dut.u_pll_corr.ENCLKOP = 1'b1;
      force dut.u_pll_host.ENCLKOP = 1'b1;
      force dut.u_pll_host.ENCLKOS = 1'b1;
    end
  end

`ifndef PIM_TB_NETLIST
  // Planted fault: the peak unit keeps reading streams that a newer map set overwrites
  initial begin
    if ($test$plusargs("force_peak_stream_intact")) begin
      $display("[%t] NOTE forcing the peak unit's stream_intact high", $realtime);
      force dut.u_peak.stream_intact = 1'b1;
    end
  end
`endif

  // Raise every domain reset once at power-on
  // A reset synchronizer that starts at 1 in a two-state simulation never
  // triggers posedge rst, so its domain would keep its random start values up
  // to its first clock edge. Hold the four synchronizers at 0 for 1 ns, before
  // any clock runs, and then set them, as configuration does in the device.
  // A netlist needs none of this, since its flip-flops start at their reset values.
`ifndef PIM_TB_NETLIST
  initial begin
    force dut.u_rst_host.chain = '0;
    force dut.u_rst_corr.chain = '0;
    force dut.u_rst_tx.chain   = '0;
    force dut.u_rst_rx.chain   = '0;
    #1;
    force dut.u_rst_host.chain = '1;
    force dut.u_rst_corr.chain = '1;
    force dut.u_rst_tx.chain   = '1;
    force dut.u_rst_rx.chain   = '1;
    release dut.u_rst_host.chain;
    release dut.u_rst_corr.chain;
    release dut.u_rst_tx.chain;
    release dut.u_rst_rx.chain;
  end
`endif

  // Oscillator, 25 MHz plus 20 ppm
  always #(20.0 / (1.0 + 20.0e-6)) clk25 = ~clk25;

  // Run options
  string       scenario = "basic";
  int unsigned seed = 1;
  int unsigned state;
  bit          long_run = 0;
  bit          phy_early = 0;
  int          spoiled = -1;
  logic [31:0] held_settings;
  logic [7:0]  held_generation;
  real         tx_start_ns;
  real         rx_offset_ns;

  // Cases: expected map sets and the settings each was made for
  int          cases = 0;
  string       case_name     [MAX_CASES];
  logic [35:0] expected      [MAX_CASES][SET_WORDS];
  logic [31:0] case_start    [MAX_CASES];
  logic [31:0] case_lag      [MAX_CASES];
  logic [31:0] case_nco      [MAX_CASES];
  logic [31:0] case_norm     [MAX_CASES];
  logic [31:0] case_basis    [MAX_CASES];
  logic [31:0] case_shift    [MAX_CASES];
  logic [31:0] case_threshold[MAX_CASES];
  logic [31:0] case_delay    [MAX_CASES];
  int          case_detections[MAX_CASES];
  logic [189:0] case_record  [MAX_CASES][128];
  int          config_count  [MAX_CASES];
  logic [31:0] config_address[MAX_CASES][32];
  logic [31:0] config_value  [MAX_CASES][32];
  bit          alternating = 0;

  // Generator settings of every generation the card reported
  bit          generation_known [256];
  logic [31:0] generation_nco   [256];
  logic [31:0] generation_norm  [256];
  logic [31:0] generation_basis [256];
  logic [31:0] shadow_nco = 0, shadow_norm = 0, shadow_basis = 0;
  logic [31:0] control = 0;

  // Waits for a map set or for slot lock; a full-size snapshot takes about 8 ms
  real         patience_ns = (N_LAG > 100) ? 40_000_000.0 : 3_000_000.0;

  // Results
  int          sets_checked = 0;
  int          sets_matched = 0;
  logic [35:0] got [SET_WORDS];
  int          held_case;
  logic [15:0] held_seq;
  bit          ready = 0;

  // Loop bounds kept in variables, so the simulator does not unroll loops around host accesses
  int          map_count = MAPS;
  int          lag_count = N_LAG;
  int          kinds = 5;
  int          two = 2;

  function automatic string us(real ns);
    return $sformatf("%.1f us", ns / 1000.0);
  endfunction

  // Case files
  function automatic string strip(string line);
    string s;
    s = line;
    while (s.len() > 0 && (s[s.len() - 1] == 8'h0A || s[s.len() - 1] == 8'h0D || s[s.len() - 1] == 8'h20))
      s = s.substr(0, s.len() - 2);
    return s;
  endfunction

  task automatic load_case(input string directory, output bit ok);
    int          fd;
    int          count;
    int          index;
    string       line;
    logic [35:0] word;
    logic [31:0] address, value;
    ok = 0;
    if (cases == MAX_CASES) begin
      fail("too many cases");
      return;
    end
    index = cases;
    case_name[index]  = directory;
    case_start[index] = 64;
    case_lag[index]   = 0;
    case_nco[index]   = 0;
    case_norm[index]  = 0;
    case_basis[index] = 0;
    case_shift[index] = 0;
    case_threshold[index] = 0;
    case_delay[index] = 0;
    case_detections[index] = -1;
    config_count[index] = 0;

    // Register writes in order
    fd = $fopen({directory, "/config.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/config.txt", directory));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line = strip(line);
      if (line.len() == 0) continue;
      if ($sscanf(line, "%h %h", address, value) != 2 || config_count[index] == 32) begin
        fail($sformatf("%s/config.txt: cannot parse '%s'", directory, line));
        $fclose(fd);
        return;
      end
      config_address[index][config_count[index]] = address;
      config_value[index][config_count[index]]    = value;
      config_count[index]++;
      case (address)
        START_REG: case_start[index] = value;
        LAG_REG:   case_lag[index]   = value;
        NCO_REG:   case_nco[index]   = value;
        NORM_REG:  case_norm[index]  = value;
        BASIS_REG: case_basis[index] = value;
        SHIFT_REG: case_shift[index] = value;
        THRESHOLD_REG: case_threshold[index] = value;
        DELAY_REG: case_delay[index] = value;
        default: ;
      endcase
    end
    $fclose(fd);

    // Expected maps, N_LAG lines per map
    fd = $fopen({directory, "/maps.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/maps.hex", directory));
      return;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line = strip(line);
      if (line.len() == 0) continue;
      if (line.len() != 9 || $sscanf(line, "%h", word) != 1) begin
        fail($sformatf("%s/maps.hex line %0d is not 9 hex digits", directory, count + 1));
        $fclose(fd);
        return;
      end
      if (count < SET_WORDS) expected[index][count] = word;
      count++;
    end
    $fclose(fd);
    if (count != SET_WORDS) begin
      fail($sformatf("%s/maps.hex has %0d lines, expected %0d", directory, count, SET_WORDS));
      return;
    end

    // Detections, where the case has them
    fd = $fopen({directory, "/detections.hex"}, "r");
    if (fd != 0) begin
      count = 0;
      while (!$feof(fd)) begin
        logic [189:0] record;
        line = "";
        if ($fgets(line, fd) == 0) break;
        line = strip(line);
        if (line.len() == 0) continue;
        if (line.len() != 48 || $sscanf(line, "%h", record) != 1 || count == 128) begin
          fail($sformatf("%s/detections.hex line %0d is not one of at most 128 records of 48 hex digits", directory,
                         count + 1));
          $fclose(fd);
          return;
        end
        case_record[index][count] = record;
        count++;
      end
      $fclose(fd);
      case_detections[index] = count;
    end
    cases++;
    ok = 1;
    $display("[%t] case %0d: %s, start offset %0d, lag offset %0d, NCO %h, norm shift %h, map shift %0d", $realtime,
             index, directory, case_start[index], case_lag[index], case_nco[index], case_norm[index][15:0],
             case_shift[index]);
  endtask

  // Register access with bookkeeping of the generator settings
  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] earlier, after;
    logic [31:0] previous;
    bit          generator_setting;
    generator_setting = address == NCO_REG || address == NORM_REG || address == BASIS_REG;
    if (generator_setting) host.reg_read(GENERATION_REG, earlier);
    host.reg_write(address, value);
    if (address == CONTROL_REG) control = value;
    if (!generator_setting) return;

    // TX_GENERATION counts changes only
    previous = (address == NCO_REG) ? shadow_nco : (address == NORM_REG) ? shadow_norm : shadow_basis;
    host.reg_read(GENERATION_REG, after);
    if (after[7:0] != earlier[7:0] + 8'(previous != value))
      fail($sformatf("TX_GENERATION went from %0d to %0d on writing %h to %h (was %h)", earlier[7:0], after[7:0],
                     value, address, previous));
    if (address == NCO_REG)   shadow_nco   = value;
    if (address == NORM_REG)  shadow_norm  = value;
    if (address == BASIS_REG) shadow_basis = value;
    generation_known[after[7:0]] = 1;
    generation_nco[after[7:0]]   = shadow_nco;
    generation_norm[after[7:0]]  = shadow_norm;
    generation_basis[after[7:0]] = shadow_basis;
  endtask

  task automatic read_register_direct(input logic [31:0] address, output logic [31:0] value);
    host.reg_read(address, value);
    if (host.last_ok && $isunknown(value)) fail($sformatf("read of %h returned unknown bits %h", address, value));
  endtask

  // Hand reads, and the writes of the newer scenarios, to one process. Verilator inlines a task at every call
  // site, and this keeps the compiled model small. Calls must never overlap, so the one forked scenario reads
  // from one branch only.
  bit          access_go   = 0;
  bit          access_done = 0;
  bit          access_busy = 0;
  bit          access_write;
  logic [31:0] access_address;
  logic [31:0] access_value;

  initial forever begin
    wait (access_go);
    access_go = 0;
    if (access_write) write_register(access_address, access_value);
    else              read_register_direct(access_address, access_value);
    access_done = 1;
  end

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data);
    if (access_busy) fail($sformatf("access to %h overlaps another", address));
    access_busy    = 1;
    access_write   = write;
    access_address = address;
    access_value   = data;
    access_go      = 1;
    wait (access_done);
    access_done = 0;
    access_busy = 0;
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    access(0, address, 32'h0);
    value = access_value;
  endtask

  task automatic agent_write(input logic [31:0] address, input logic [31:0] value);
    access(1, address, value);
  endtask

  // Wait for a register field to reach a value
  task automatic wait_register(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input real limit_ns, input string what, output bit ok);
    logic [31:0] data;
    real         start;
    start = $realtime;
    ok    = 0;
    while ($realtime - start < limit_ns) begin
      read_register(address, data);
      if ((data & mask) == value) begin
        ok = 1;
        return;
      end
      #2000;
    end
    fail($sformatf("%s: not reached in %s (register %h is %h)", what, us(limit_ns), address, data));
  endtask

  task automatic wait_links(input string what, output bit ok);
    real start;
    start = $realtime;
    wait_register(STATUS_REG, LINKS_UP, LINKS_UP, patience_ns, {what, ": links aligned and in slot lock"}, ok);
    if (ok) $display("[%t] %s: links up after %s", $realtime, what, us($realtime - start));
  endtask

  // Wait until CORRELATED passes a count, and note when it did and whether it was seen below
  real         correlated_at;
  logic [31:0] correlated_count;
  bit          correlated_waited;

  task automatic wait_correlated(input logic [31:0] target, input string what, output logic [31:0] count);
    real start;
    start = $realtime;
    count = 0;
    correlated_waited = 0;
    while ($realtime - start < patience_ns) begin
      read_register(CORRELATED_REG, count);
      if (count >= target) begin
        correlated_at    = $realtime;
        correlated_count = count;
        return;
      end
      correlated_waited = 1;
      #2000;
    end
    fail($sformatf("%s: CORRELATED stayed at %0d, waited for %0d", what, count, target));
  endtask

  // Read the held map set and compare it with every case made for the settings it reports
  task automatic check_held_set(input string what, output bit matched);
    logic [31:0] map_status, map_status_after, meta, lag;
    logic [7:0]  generation;
    int          candidates;
    int          best_case, best_errors, errors_here;
    bit          ok;
    matched = 0;
    held_case = -1;
    sets_checked++;

    read_register(MAP_STATUS_REG, map_status);
    read_register(MAP_META_REG, meta);
    read_register(MAP_LAG_REG, lag);
    if (!map_status[0]) begin
      fail($sformatf("%s: MAP_STATUS %h shows no readable map set under hold", what, map_status));
      return;
    end
    generation = meta[7:0];
    held_seq = map_status[31:16];
    held_settings = {meta[19:0], lag[11:0]};
    held_generation = generation;
    if (!generation_known[generation]) begin
      fail($sformatf("%s: MAP_META reports generation %0d, which the card never reported", what, generation));
      return;
    end

    // Read every lag of every map, at most 128 words a request
    for (int m = 0; m < map_count; m++) begin
      for (int first = 0; first < lag_count; first += 128) begin
        int count;
        count = (lag_count - first < 128) ? lag_count - first : 128;
        host.map_read(m * MAP_STRIDE + first, count, ok);
        if (!ok) return;
        for (int k = 0; k < count; k++) begin
          logic [31:0] word_i, word_q;
          word_i = host.last_data[2*k];
          word_q = host.last_data[2*k+1];
          if ($isunknown({word_i, word_q}) || word_i[31:17] != {15{word_i[17]}} || word_q[31:17] != {15{word_q[17]}})
            fail($sformatf("%s: map %0d lag %0d is not a sign-extended 18-bit pair (%h %h)", what, m, first + k,
                           word_i, word_q));
          got[m * N_LAG + first + k] = {word_i[17:0], word_q[17:0]};
        end
      end
    end
    read_register(MAP_STATUS_REG, map_status_after);
    if (map_status_after != map_status)
      fail($sformatf("%s: MAP_STATUS moved from %h to %h under hold", what, map_status, map_status_after));

    // Compare with the cases for these settings
    candidates  = 0;
    best_case   = -1;
    best_errors = SET_WORDS + 1;
    for (int c = 0; c < cases; c++) begin
      if (case_start[c][11:0] != meta[19:8] || case_lag[c][12:0] != lag[12:0] ||
          case_nco[c] != generation_nco[generation] || case_norm[c] != generation_norm[generation] ||
          case_basis[c] != generation_basis[generation])
        continue;
      candidates++;
      errors_here = 0;
      for (int w = 0; w < SET_WORDS; w++) if (got[w] !== expected[c][w]) errors_here++;
      if (errors_here < best_errors) begin
        best_errors = errors_here;
        best_case   = c;
      end
    end
    if (candidates == 0) begin
      fail($sformatf("%s: no case for start offset %0d, lag offset %0d, generation %0d (NCO %h, norm shift %h)",
                     what, meta[19:8], lag[12:0], generation, generation_nco[generation],
                     generation_norm[generation][15:0]));
      return;
    end
    if (best_errors == 0) begin
      matched = 1;
      held_case = best_case;
      sets_matched++;
      $display("[%t] %s: map set %0d (start %0d, lag %0d, generation %0d) matches %s", $realtime, what,
               map_status[31:16], meta[19:8], lag[12:0], generation, case_name[best_case]);
      return;
    end
    fail($sformatf("%s: map set %0d differs from %s in %0d of %0d words", what, map_status[31:16],
                   case_name[best_case], best_errors, SET_WORDS));
    begin
      int shown;
      shown = 0;
      for (int w = 0; w < SET_WORDS && shown < 8; w++) begin
        if (got[w] !== expected[best_case][w]) begin
          $display("    map %0d lag %0d: card %h, model %h", w / N_LAG, w % N_LAG, got[w], expected[best_case][w]);
          shown++;
        end
      end
    end
  endtask

  // Hold the next map set that completes after CORRELATED reaches a count, check it, release
  task automatic check_next_set(input logic [31:0] target, input string what, output bit matched);
    logic [31:0] count;
    matched = 0;
    wait_correlated(target, what, count);
    if (count < target) return;
    write_register(CONTROL_REG, control | HOLD);
    check_held_set(what, matched);
    write_register(CONTROL_REG, control & ~HOLD);
  endtask

  // A set captured after an event: two banks may hold older snapshots
  task automatic check_set_after_event(input string what, output bit matched);
    logic [31:0] count;
    read_register(CORRELATED_REG, count);
    check_next_set(count + 3, what, matched);
  endtask

  // Start both links and wait until the register port answers
  task automatic start_card(output bit ok);
    logic [31:0] value;
    bit          found;
    logic [7:0]  status;
    real         start;
    ok = 0;

    tx_drv.configure(tx_start_ns, seed * 2 + 1, seed, 1);
    rx_drv.configure(tx_start_ns + rx_offset_ns, seed * 2 + 2, seed, 1);
    tx_drv.started = 1;
    rx_drv.started = 1;
    $display("[%t] links start at %s (TX) and %s (RX), %s", $realtime, us(tx_start_ns),
             us(tx_start_ns + rx_offset_ns), alternating ? "two slot images" : "one slot image");

    // PHY released from reset, then the register port answers
    start = $realtime;
    #1000;
    if (phy_reset_n !== 1'b0) fail($sformatf("phy_reset_n is %b after power-on, expected 0", phy_reset_n));
    if (!phy_early) begin
      while (phy_reset_n !== 1'b1 && $realtime - start < 20_000_000.0) #1000;
      if (phy_reset_n !== 1'b1) begin
        fail("phy_reset_n never released");
        return;
      end
      $display("[%t] phy_reset_n released after %s", $realtime, us($realtime - start));
    end
    found = 0;
    while (!found && $realtime - start < 2_000_000.0) begin
      host.try_access(8'd1, ID_REG, 0, 20_000.0, found, status, value);
      if (found && status != 0) found = 0;
    end
    if (!found) begin
      fail("register port never answered");
      return;
    end
    ready = 1;
    host.port.check_x = 1;
    $display("[%t] register port answers after %s", $realtime, us($realtime - start));
    if (value !== 32'h5049_4D43) fail($sformatf("ID reads %h", value));
    read_register(VERSION_REG, value);
    if (value !== 32'h0001_0002) fail($sformatf("VERSION reads %h", value));
    read_register(GENERATION_REG, value);
    generation_known[value[7:0]] = 1;
    generation_nco[value[7:0]]   = 0;
    generation_norm[value[7:0]]  = 0;
    generation_basis[value[7:0]] = 0;
    ok = 1;
  endtask

  // Bring the card up with the settings of case 0
  task automatic bring_up(output bit ok);
    logic [31:0] value;
    bit          found;
    start_card(ok);
    if (!ok) return;
    ok = 0;
    wait_links("bring-up", found);
    if (!found) return;

    // Case settings, run last
    for (int i = 0; i < config_count[0]; i++) write_register(config_address[0][i], config_value[0][i]);
    for (int i = 0; i < config_count[0]; i++) begin
      read_register(config_address[0][i], value);
      if (value !== config_value[0][i])
        fail($sformatf("register %h reads %h after writing %h", config_address[0][i], value, config_value[0][i]));
    end
    if (!control[0]) write_register(CONTROL_REG, control | RUN);
    ok = 1;
  endtask

  // Flush the log every 20 us, so progress shows while the output goes to a pipe
  initial forever begin
    #20_000;
    $fflush();
  end

  // Unknown values on the card's outputs once it is up
  always @(posedge clk25) begin
    if (ready && $isunknown({rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n}))
      fail($sformatf("unknown value on a card output: txc %b tx_ctl %b mdc %b phy_reset_n %b",
                     rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n));
  end

`ifndef PIM_TB_NETLIST
  // Map store: every word that the peak unit reads belongs to the map set it works on. Each word remembers the
  // snapshot that wrote it last, tagged with the clk_corr reset count, since the block RAMs keep their contents
  // through a reset. A read of a word that a newer set has already written, or a read that meets the write of the
  // same word, fails. The correlator writes one map set per snapshot, so a set that starts writing a bank while
  // the peak unit still works on the older set there is counted, which at the short size is normal operation.
  int          map_resets = 0;
  int          map_writer [2][MAP_WORDS];
  int          peak_reads = 0;
  int          peak_stale_reads = 0;
  int          peak_behind = 0;
  int          bank_writer [2] = '{-1, -1};
  bit          corr_in_reset = 1;

  function automatic int writer_tag(logic [15:0] seq);
    return (map_resets << 16) | int'(seq);
  endfunction

  initial for (int b = 0; b < 2; b++) for (int w = 0; w < MAP_WORDS; w++) map_writer[b][w] = -1;

  always @(posedge dut.clk_corr) begin
    logic        write, read, write_bank, read_bank;
    logic [13:0] write_address, read_address;
    logic [15:0] write_seq, read_seq;
    int          tag;
    if (dut.rst_corr !== 1'b0) begin
      if (!corr_in_reset) map_resets++;
      corr_in_reset = 1;
    end else begin
      corr_in_reset = 0;
      write         = dut.u_correlator.u_store.wr_en;
      write_bank    = dut.u_correlator.u_store.wr_bank;
      write_address = dut.u_correlator.u_store.wr_addr;
      write_seq     = dut.u_correlator.drain_info.final_pass ? dut.u_correlator.meta_done.seq
                                                             : dut.u_correlator.meta_work.seq;
      read          = dut.u_correlator.u_store.peak_rd_en;
      read_bank     = dut.u_correlator.u_store.peak_rd_bank;
      read_address  = dut.u_correlator.u_store.peak_rd_addr;
      read_seq      = dut.u_peak.work.seq;

      // Reads against the words as they stand before this cycle's write
      if (read) begin
        peak_reads++;
        tag = map_writer[read_bank][read_address];
        if (write && write_bank == read_bank && write_address == read_address) begin
          peak_stale_reads++;
          if (peak_stale_reads <= 5)
            fail($sformatf("map store: the peak unit reads word %0d of bank %0d in the cycle the correlator writes it",
                           read_address, read_bank));
        end else if (tag != writer_tag(read_seq)) begin
          peak_stale_reads++;
          if (peak_stale_reads <= 5)
            fail($sformatf("map store: the peak unit reads word %0d of bank %0d for snapshot %0d, but %s", read_address,
                           read_bank, read_seq, (tag < 0 || (tag >> 16) != map_resets) ?
                           "no snapshot has written it since the last clk_corr reset" :
                           $sformatf("snapshot %0d wrote it last", tag & 16'hFFFF)));
        end
      end

      if (write) begin
        tag = writer_tag(write_seq);
        if (bank_writer[write_bank] != tag) begin
          if (dut.u_peak.work_active && dut.u_peak.work_bank == write_bank && read_seq != write_seq) peak_behind++;
          bank_writer[write_bank] = tag;
        end
        map_writer[write_bank][write_address] = tag;
      end
    end
  end

  function automatic void map_store_summary();
    $display("[%t] map store: %0d peak unit reads checked, %0d of them stale, %0d map sets started in a bank the peak unit still worked on",
             $realtime, peak_reads, peak_stale_reads, peak_behind);
    if (peak_stale_reads > 5) fail($sformatf("map store: %0d stale peak unit reads in all", peak_stale_reads));

    // Check that the peak unit keeps up at the full size, where Card Interfaces relies on it
    if (N_LAG > 100 && peak_behind != 0)
      fail($sformatf("map store: the peak unit fell a whole map set behind %0d times at the full size", peak_behind));
  endfunction
`else
  function automatic void map_store_summary();
  endfunction
`endif

  `include "scenarios.svh"
  // The resume and cross-term scenarios probe internal signals, which a netlist lacks
`ifndef PIM_TB_NETLIST
  `include "scenarios_resume.svh"
  `include "scenarios_cross.svh"
  `include "scenarios_cross_full.svh"
  `include "scenarios_guard.svh"
  `include "scenarios_corr_reset_report.svh"
  `include "scenarios_excursion.svh"
`endif

  initial begin
    bit ok;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    long_run = $test$plusargs("long");
    phy_early = $test$plusargs("phy_early");
    state = seed_state(seed, 7);
    state = next_random(state);
    tx_start_ns = 500.0 + real'(in_range(state, 0, 1000));
    state = next_random(state);
    rx_offset_ns = 200.0 + real'(in_range(state, 0, 1000));
    void'($value$plusargs("rx_offset_ns=%f", rx_offset_ns));
    for (int g = 0; g < 256; g++) generation_known[g] = 0;
    $display("[%t] scenario %s, seed %0d, RX link %.0f ns after TX", $realtime, scenario, seed, rx_offset_ns);

    load_cases(ok);

    // Spoil one expected word, to show that the map comparison fails
    if ($value$plusargs("spoil_expected=%d", spoiled) && ok) begin
      for (int c = 0; c < cases; c++) expected[c][spoiled] = expected[c][spoiled] ^ 36'h1;
      $display("[%t] NOTE expected word %0d spoiled in every case", $realtime, spoiled);
    end

    // Spoil one bit of one expected detection record (bit 0 unless named), to show that the report comparison fails
    if ($value$plusargs("spoil_detection=%d", spoiled) && ok) begin
      int spoiled_bit;
      spoiled_bit = 0;
      void'($value$plusargs("spoil_bit=%d", spoiled_bit));
      for (int c = 0; c < cases; c++)
        if (spoiled < case_detections[c]) case_record[c][spoiled][spoiled_bit] = ~case_record[c][spoiled][spoiled_bit];
      $display("[%t] NOTE bit %0d of expected detection %0d spoiled in every case", $realtime, spoiled_bit, spoiled);
    end
`ifndef PIM_TB_NETLIST
    if (ok && scenario.len() > 6 && scenario.substr(0, 5) == "guard_") run_guard_scenario();
    else
`endif
    if (ok) run_scenario();
    finish_scenario();
  end

  initial begin
    real limit_us;
    limit_us = 20_000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("scenario %s ran past its limit of %.0f us", scenario, limit_us));
    finish_scenario();
  end

  task automatic finish_scenario();
    if (host.duplicates != 0) fail($sformatf("%0d responses were delivered twice", host.duplicates));
    if (host.unexpected != 0) fail($sformatf("%0d responses answered no request", host.unexpected));
    map_store_summary();
    gap_check.summary();
`ifndef PIM_TB_NETLIST
    guard_summary();
`endif
    $display("[%t] %0d requests, %0d responses, %0d map sets checked, %0d matched", $realtime, host.requests,
             host.responses, sets_checked, sets_matched);
    $display("SCENARIO %s %s: %0d errors, %s simulated, seed %0d", scenario, (errors == 0) ? "PASS" : "FAIL",
             errors, us($realtime), seed);
    $finish;
  endtask

endmodule
