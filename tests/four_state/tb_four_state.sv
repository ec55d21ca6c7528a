// Four-state run of the card from power-on

// Idle traffic for one link: the idle frame word with a pulse word at the
// start of every slot, and zero samples. One bit per edge of the forwarded
// clock, each bit centred on its edge.
module idle_link #(
  parameter int          LANES     = 17,
  parameter int          WORD_BITS = 8,
  parameter int          SLOT      = 1024,
  parameter logic [15:0] IDLE      = 16'h00E4,
  parameter logic [15:0] PULSE     = 16'h005A,
  parameter real         BIT_NS    = 2.0345,
  parameter real         START_NS  = 700.0
) (
  output logic             pad_clk,
  output logic [LANES-1:0] pad_lane
);
  timeunit 1ns;
  timeprecision 1ps;

  int          sample_index = 0;
  int          bit_index = 0;
  logic [15:0] frame_word;

  initial begin
    pad_clk  = 1'b0;
    pad_lane = '0;
    #(START_NS);
    forever begin
      frame_word  = (sample_index % SLOT == 0) ? PULSE : IDLE;
      pad_lane[0] = frame_word[WORD_BITS - 1 - bit_index];
      #(BIT_NS / 2.0);
      pad_clk = ~pad_clk;
      #(BIT_NS / 2.0);
      bit_index++;
      if (bit_index == WORD_BITS) begin
        bit_index = 0;
        sample_index++;
      end
    end
  end

endmodule

module tb_four_state;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;
  import pim_pkg::*;

  localparam logic [31:0] ID_REG     = 32'h0000;
  localparam logic [31:0] STATUS_REG = 32'h000C;
  localparam logic [31:0] LINKS_UP   = 32'h0000_0077;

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

  idle_link #(.LANES(17), .WORD_BITS(8), .SLOT(SLOT_TX), .IDLE(16'(TX_IDLE)), .PULSE(16'(TX_PULSE)),
              .BIT_NS(2.03438), .START_NS(700.0)) tx_source (.pad_clk(tx_clk), .pad_lane(tx_lanes));
  idle_link #(.LANES(9), .WORD_BITS(16), .SLOT(SLOT_RX), .IDLE(RX_IDLE), .PULSE(RX_PULSE),
              .BIT_NS(2.03459), .START_NS(1300.0)) rx_source (.pad_clk(rx_clk), .pad_lane(rx_lanes));

  udp_host host (.rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
                 .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  // Oscillator, 25 MHz plus 20 ppm
  always #(20.0 / (1.0 + 20.0e-6)) clk25 = ~clk25;

  real window_us = 200.0;
  real limit_us  = 400.0;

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

  // Register answers
  int reads = 0, answered = 0, corr_busy = 0, rounds = 0;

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
      end else begin
        answered++;
      end
    end
    rounds++;
  endtask

  initial begin
    bit          found;
    logic [7:0]  status;
    logic [31:0] value;
    real         window_end;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("window_us=%f", window_us));
    void'($value$plusargs("limit_us=%f", limit_us));
    $display("[%t] four-state run, window of %.0f us after the clk_host reset release", $realtime, window_us);

    // Wait for the clk_host reset to end, then check every pin from there
    wait (host_release >= 0.0);
    if (!corr_asserted) fail("the clk_corr reset was never asserted");
    checking = 1;
    window_end = host_release + window_us * 1000.0;
    $display("[%t] clk_host reset released, pins checked from here", $realtime);

    // First answer of the register port
    found = 0;
    while (!found && $realtime < window_end) begin
      host.try_access(8'd1, ID_REG, 0, 20_000.0, found, status, value);
      if (found && status != 0) found = 0;
    end
    if (!found) fail("register port never answered");
    else $display("[%t] register port answers, ID %h", $realtime, value);
    host.port.check_x = 1;

    // Every register, round after round, until the window ends
    while (found && $realtime < window_end) begin
      read_all(corr_release >= 0.0 && $realtime > corr_release + 1000.0);
      host.reg_read(STATUS_REG, value);
      $display("[%t] round %0d: %0d reads, %0d answered, %0d refused while clk_corr was in reset, STATUS %h",
               $realtime, rounds, reads, answered, corr_busy, value);
    end
    if (found && (value & LINKS_UP) != LINKS_UP)
      fail($sformatf("links not aligned and in slot lock at the end of the window (STATUS %h)", value));
    checking = 0;

    // Summary
    $display("[%t] resets last released: clk_host %s, clk_corr %s, sclk_tx %s, sclk_rx %s", $realtime,
             when(host_release), when(corr_release), when(tx_release), when(rx_release));
    $display("[%t] pins first known: txc %s, tx_ctl %s, txd %s, mdc %s, mdio %s, phy_reset_n %s", $realtime,
             when(known_at[8]), when(known_at[7]), when(known_at[3]), when(known_at[2]), when(known_at[1]),
             when(known_at[0]));
    $display("[%t] %0d pin changes checked, %0d unknown", $realtime, pin_events, unknown_events);
    if (corr_release < 0.0 || tx_release < 0.0 || rx_release < 0.0) fail("a domain reset was never released");
    if (rounds < 2) fail($sformatf("only %0d rounds of register reads in the window", rounds));
    $display("FOUR_STATE %s: %0d errors, %0d register answers, %s simulated", (errors == 0) ? "PASS" : "FAIL",
             errors, answered, us($realtime));
    $finish;
  end

  initial begin
    #1;
    #(limit_us * 1000.0);
    if (host_release < 0.0) fail(host_asserted ? "the clk_host reset was never released" : "the clk_host reset was never asserted");
    fail($sformatf("run passed its limit of %.0f us", limit_us));
    $display("FOUR_STATE FAIL: %0d errors, %s simulated", errors, us($realtime));
    $finish;
  end

endmodule
