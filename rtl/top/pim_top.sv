// PIM locator card top level

module pim_top
  import pim_pkg::*;
  import host_pkg::*;
(
  input  logic        clk25,

  input  logic        tx_clk_p,
  input  logic        tx_frame_p,
  input  logic [15:0] tx_data_p,

  input  logic        rx_clk_p,
  input  logic        rx_frame_p,
  input  logic [7:0]  rx_data_p,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);

  // Power-on reset in the oscillator domain, from the configuration values
  /* verilator lint_off PROCASSINIT */
  logic [7:0] por_count = '0;
  logic       rst_ref   = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk25) begin
    if (por_count != 8'hFF) por_count <= por_count + 8'd1;
    rst_ref <= (por_count != 8'hFF);
  end

  // Correlator PLL: 25 MHz / 5 x 18 = 90 MHz, VCO 450 MHz
  logic clk_corr;
  logic corr_pll_lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("ENABLED")
  ) u_pll_corr (
    .CLKI(clk25), .CLKFB(clk_corr), .RST(rst_ref), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_corr), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(corr_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Host PLL: 25 MHz x 5 = 125 MHz, VCO 625 MHz, CLKOS 90 degrees late for TXC
  logic clk_host;
  logic clk_txc;
  logic host_pll_lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5),
    .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("ENABLED")
  ) u_pll_host (
    .CLKI(clk25), .CLKFB(clk_host), .RST(rst_ref), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_host), .CLKOS(clk_txc), .CLKOS2(), .CLKOS3(),
    .LOCK(host_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Host and correlator resets
  host_settings_t settings;
  logic           rst_host;
  logic           rst_corr;

  logic           rst_host_sync;
  logic           rst_corr_sync;

  reset_sync u_rst_host (.clk(clk_host), .rst_in(rst_ref || !host_pll_lock), .rst_out(rst_host_sync));

  // The soft reset bit is a level held in clk_host, so it may enter the
  // asynchronous assert of the clk_corr reset synchronizer directly.
  reset_sync u_rst_corr (
    .clk(clk_corr),
    .rst_in(rst_ref || !corr_pll_lock || settings.corr_soft_reset),
    .rst_out(rst_corr_sync)
  );

  // Drive each domain reset on a global net. Thousands of flip-flops take it
  // at LSR, and a fabric route of that fan-out across the die is slower than
  // any clock period of the card.
  DCCA u_rst_host_global (.CLKI(rst_host_sync), .CE(1'b1), .CLKO(rst_host));
  DCCA u_rst_corr_global (.CLKI(rst_corr_sync), .CE(1'b1), .CLKO(rst_corr));

  // TX link
  logic        sclk_tx;
  logic        rst_tx;
  logic        tx_sclk_toggle;
  logic        tx_eclk_stop;
  logic        tx_gear_reset;
  logic        tx_domain_reset;
  logic        tx_clock_present;
  logic [15:0] tx_clock_losses;
  logic        tx_sample_valid;
  logic        tx_sample_pulse;
  iq16_t       tx_sample [TX_BRANCHES];
  logic        tx_aligned;
  logic        tx_slot_lock;
  logic        tx_word_error;

  tx_link u_tx_link (
    .pad_clk(tx_clk_p),
    .pad_lane({tx_data_p, tx_frame_p}),
    .eclk_stop(tx_eclk_stop),
    .gear_reset(tx_gear_reset),
    .rst(rst_tx),
    .sclk(sclk_tx),
    .sclk_toggle(tx_sclk_toggle),
    .sample_valid(tx_sample_valid),
    .sample_pulse(tx_sample_pulse),
    .sample(tx_sample),
    .aligned(tx_aligned),
    .slot_lock(tx_slot_lock),
    .word_error(tx_word_error)
  );

  link_monitor u_tx_monitor (
    .clk(clk_host),
    .rst(rst_host),
    .sclk_toggle(tx_sclk_toggle),
    .soft_reset(settings.tx_soft_reset),
    .clock_present(tx_clock_present),
    .eclk_stop(tx_eclk_stop),
    .gear_reset(tx_gear_reset),
    .domain_reset(tx_domain_reset),
    .clock_losses(tx_clock_losses)
  );

  logic        rst_tx_sync;

  reset_sync u_rst_tx (.clk(sclk_tx), .rst_in(tx_domain_reset), .rst_out(rst_tx_sync));
  DCCA u_rst_tx_global (.CLKI(rst_tx_sync), .CE(1'b1), .CLKO(rst_tx));

  // RX link
  logic        sclk_rx;
  logic        rst_rx;
  logic        rx_sclk_toggle;
  logic        rx_eclk_stop;
  logic        rx_gear_reset;
  logic        rx_domain_reset;
  logic        rx_clock_present;
  logic [15:0] rx_clock_losses;
  logic        rx_sample_valid;
  logic        rx_sample_pulse;
  iq16_t       rx_sample [RX_BRANCHES];
  logic        rx_aligned;
  logic        rx_slot_lock;
  logic        rx_word_error;

  rx_link u_rx_link (
    .pad_clk(rx_clk_p),
    .pad_lane({rx_data_p, rx_frame_p}),
    .eclk_stop(rx_eclk_stop),
    .gear_reset(rx_gear_reset),
    .rst(rst_rx),
    .sclk(sclk_rx),
    .sclk_toggle(rx_sclk_toggle),
    .sample_valid(rx_sample_valid),
    .sample_pulse(rx_sample_pulse),
    .sample(rx_sample),
    .aligned(rx_aligned),
    .slot_lock(rx_slot_lock),
    .word_error(rx_word_error)
  );

  link_monitor u_rx_monitor (
    .clk(clk_host),
    .rst(rst_host),
    .sclk_toggle(rx_sclk_toggle),
    .soft_reset(settings.rx_soft_reset),
    .clock_present(rx_clock_present),
    .eclk_stop(rx_eclk_stop),
    .gear_reset(rx_gear_reset),
    .domain_reset(rx_domain_reset),
    .clock_losses(rx_clock_losses)
  );

  logic        rst_rx_sync;

  reset_sync u_rst_rx (.clk(sclk_rx), .rst_in(rx_domain_reset), .rst_out(rst_rx_sync));
  DCCA u_rst_rx_global (.CLKI(rst_rx_sync), .CE(1'b1), .CLKO(rst_rx));

  // Generator settings into sclk_tx
  typedef struct packed {
    logic [31:0]     nco_increment;
    logic [3:0][2:0] norm_shift;
    logic [7:0]      basis_select;
    logic [7:0]      generation;
  } tx_settings_t;

  tx_settings_t tx_settings_host;
  tx_settings_t tx_settings;
  logic         tx_capture_idle;
  logic         tx_settings_updated;

  assign tx_settings_host = '{
    nco_increment: settings.nco_increment,
    norm_shift:    settings.norm_shift,
    basis_select:  settings.basis_select,
    generation:    settings.tx_generation
  };

  settings_sync #(.WIDTH($bits(tx_settings_t))) u_tx_settings (
    .src_clk(clk_host), .src_rst(rst_host), .src_settings(tx_settings_host),
    .dst_clk(sclk_tx), .dst_rst(rst_tx), .dst_idle(tx_capture_idle),
    .dst_settings(tx_settings), .dst_loaded(), .dst_updated(tx_settings_updated)
  );

  // Pulse-offset guard settings into sclk_rx
  typedef struct packed {
    logic        pulse_enable;
    logic [15:0] pulse_reference;
    logic [15:0] pulse_tolerance;
  } guard_settings_t;

  guard_settings_t guard_settings_host;
  guard_settings_t guard_settings;

  assign guard_settings_host = '{
    pulse_enable:    settings.pulse_enable,
    pulse_reference: settings.pulse_reference,
    pulse_tolerance: settings.pulse_tolerance
  };

  settings_sync #(.WIDTH($bits(guard_settings_t))) u_guard_settings (
    .src_clk(clk_host), .src_rst(rst_host), .src_settings(guard_settings_host),
    .dst_clk(sclk_rx), .dst_rst(rst_rx), .dst_idle(1'b1),
    .dst_settings(guard_settings), .dst_loaded(), .dst_updated()
  );

  // Capture and correlator settings into clk_corr
  typedef struct packed {
    logic        run;
    logic        map_hold;
    logic [11:0] start_offset;
    logic [11:0] lag_offset;
    logic [4:0]  map_shift;
    logic [7:0]  generation;
    logic [31:0] peak_threshold;
    logic [23:0] internal_delay;
  } corr_settings_t;

  corr_settings_t corr_settings_host;
  corr_settings_t corr_settings;

  assign corr_settings_host = '{
    run:          settings.run,
    map_hold:     settings.map_hold,
    start_offset: settings.start_offset,
    lag_offset:   settings.lag_offset,
    map_shift:      settings.map_shift,
    generation:     settings.tx_generation,
    peak_threshold: settings.peak_threshold,
    internal_delay: settings.internal_delay
  };

  settings_sync #(.WIDTH($bits(corr_settings_t))) u_corr_settings (
    .src_clk(clk_host), .src_rst(rst_host), .src_settings(corr_settings_host),
    .dst_clk(clk_corr), .dst_rst(rst_corr), .dst_idle(1'b1),
    .dst_settings(corr_settings), .dst_loaded(), .dst_updated()
  );

  // Basis generators
  logic [2:0] norm_shift [TX_BRANCHES];

  for (genvar branch = 0; branch < TX_BRANCHES; branch++) begin : g_norm_shift
    assign norm_shift[branch] = tx_settings.norm_shift[branch];
  end

  logic  basis_valid;
  logic  basis_pulse;
  iq16_t basis [STREAMS];

  basis_generators u_generators (
    .clk(sclk_tx),
    .rst(rst_tx),
    .in_valid(tx_sample_valid),
    .in_pulse(tx_sample_pulse),
    .in_sample(tx_sample),
    .nco_increment(tx_settings.nco_increment),
    .norm_shift(norm_shift),
    .basis_select(tx_settings.basis_select),
    .out_valid(basis_valid),
    .out_pulse(basis_pulse),
    .out_sample(basis)
  );

  // Snapshot capture
  logic [19:0]               tx_selection;
  logic                      ready_valid;
  logic                      ready_bank;
  logic [META_W-1:0]         ready_meta;
  logic                      take;
  logic                      release_en;
  logic                      release_bank;
  logic                      rd_bank;
  logic [2:0]                basis_rd_stream;
  logic [10:0]               basis_rd_addr;
  iq16_t                     basis_rd_data;
  logic [9:0]                rx_rd_addr;
  iq16_t                     rx_rd_data [RX_BRANCHES];
  logic                      captured;
  logic                      discarded;
  logic [2:0]                discard_cause;
  logic                      wrong_tag;
  logic                      resume_refused;
  logic                      marker_valid;
  logic [15:0]               marker_offset;
  logic                      marker_outside;

  // Selection as the generators use it, shift b at [3b+2:3b]
  assign tx_selection = {tx_settings.basis_select, tx_settings.norm_shift};

  snapshot_capture u_capture (
    .sclk_tx(sclk_tx),
    .rst_tx(rst_tx),
    .basis_valid(basis_valid),
    .basis_pulse(basis_pulse),
    .basis(basis),
    .tx_aligned(tx_aligned),
    .tx_slot_lock(tx_slot_lock),
    .tx_word_error(tx_word_error),
    .tx_settings_updated(tx_settings_updated),
    .tx_generation(tx_settings.generation),
    .tx_selection(tx_selection),
    .tx_capture_idle(tx_capture_idle),

    .sclk_rx(sclk_rx),
    .rst_rx(rst_rx),
    .rx_valid(rx_sample_valid),
    .rx_pulse(rx_sample_pulse),
    .rx_sample(rx_sample),
    .rx_aligned(rx_aligned),
    .rx_slot_lock(rx_slot_lock),
    .rx_word_error(rx_word_error),
    .pulse_enable(guard_settings.pulse_enable),
    .pulse_reference(guard_settings.pulse_reference),
    .pulse_tolerance(guard_settings.pulse_tolerance),
    .marker_valid(marker_valid),
    .marker_offset(marker_offset),
    .marker_outside(marker_outside),

    .clk_corr(clk_corr),
    .rst_corr(rst_corr),
    .run(corr_settings.run),
    .start_offset(corr_settings.start_offset),
    .lag_offset(corr_settings.lag_offset),
    .generation(corr_settings.generation),
    .ready_valid(ready_valid),
    .ready_bank(ready_bank),
    .ready_meta(ready_meta),
    .take(take),
    .release_en(release_en),
    .release_bank(release_bank),
    .rd_bank(rd_bank),
    .basis_rd_stream(basis_rd_stream),
    .basis_rd_addr(basis_rd_addr),
    .basis_rd_data(basis_rd_data),
    .rx_rd_addr(rx_rd_addr),
    .rx_rd_data(rx_rd_data),
    .captured(captured),
    .discarded(discarded),
    .discard_cause(discard_cause),
    .wrong_tag(wrong_tag),
    .resume_refused(resume_refused)
  );

  // Correlator, map store and clk_corr registers
  logic        cbus_req;
  logic        cbus_we;
  logic [31:0] cbus_addr;
  logic [31:0] cbus_wdata;
  logic        cbus_ack;
  logic        cbus_err;
  logic [35:0] cbus_rdata;

  logic        peak_rd_en;
  logic        peak_rd_bank;
  logic [13:0] peak_rd_addr;
  logic [35:0] peak_rd_data;
  logic        stream_done;
  logic [2:0]  stream_done_stream;
  logic        stream_done_bank;
  logic [META_W-1:0] stream_done_meta;

  correlator u_correlator (
    .clk(clk_corr),
    .rst(rst_corr),
    .ready_valid(ready_valid),
    .ready_bank(ready_bank),
    .ready_meta(ready_meta),
    .take(take),
    .release_en(release_en),
    .release_bank(release_bank),
    .rd_bank(rd_bank),
    .basis_rd_stream(basis_rd_stream),
    .basis_rd_addr(basis_rd_addr),
    .basis_rd_data(basis_rd_data),
    .rx_rd_addr(rx_rd_addr),
    .rx_rd_data(rx_rd_data),
    .captured(captured),
    .discarded(discarded),
    .discard_cause(discard_cause),
    .wrong_tag(wrong_tag),
    .map_shift(corr_settings.map_shift),
    .map_hold(corr_settings.map_hold),
    .peak_rd_en(peak_rd_en),
    .peak_rd_bank(peak_rd_bank),
    .peak_rd_addr(peak_rd_addr),
    .peak_rd_data(peak_rd_data),
    .stream_done(stream_done),
    .stream_done_stream(stream_done_stream),
    .stream_done_bank(stream_done_bank),
    .stream_done_meta(stream_done_meta),
    .cbus_req(cbus_req),
    .cbus_we(cbus_we),
    .cbus_addr(cbus_addr),
    .cbus_wdata(cbus_wdata),
    .cbus_ack(cbus_ack),
    .cbus_err(cbus_err),
    .cbus_rdata(cbus_rdata)
  );

  // Peak unit
  logic                         det_valid;
  logic [peak_pkg::REPORT_W-1:0] det_data;
  logic                         det_last;
  logic                         det_ready;

  peak_unit u_peak (
    .clk(clk_corr),
    .rst(rst_corr),
    .peak_rd_en(peak_rd_en),
    .peak_rd_bank(peak_rd_bank),
    .peak_rd_addr(peak_rd_addr),
    .peak_rd_data(peak_rd_data),
    .stream_done(stream_done),
    .stream_done_stream(stream_done_stream),
    .stream_done_bank(stream_done_bank),
    .snapshot_take(take),
    .peak_threshold(corr_settings.peak_threshold),
    .internal_delay(corr_settings.internal_delay),
    .lag_offset(stream_done_meta[19:8]),
    .seq(stream_done_meta[47:32]),
    .generation(stream_done_meta[7:0]),
    .selection(stream_done_meta[67:48]),
    .pulse_offset(stream_done_meta[83:68]),
    .pulse_mark(stream_done_meta[84]),
    .clk_host(clk_host),
    .rst_host(rst_host),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_last(det_last),
    .det_ready(det_ready)
  );

  // Status into clk_host
  host_status_t status;
  logic [3:0]   link_flags;
  logic         corr_in_reset;

  sync_bits #(.WIDTH(4)) u_link_flags (
    .clk(clk_host), .rst(rst_host),
    .in({tx_aligned, tx_slot_lock, rx_aligned, rx_slot_lock}),
    .out(link_flags)
  );

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_corr_reset_flag (
    .clk(clk_host), .rst(rst_host), .in(rst_corr), .out(corr_in_reset)
  );

  gray_count_sync #(.WIDTH(32)) u_tx_word_errors (
    .src_clk(sclk_tx), .src_rst(rst_tx), .src_event(tx_word_error),
    .dst_clk(clk_host), .dst_rst(rst_host), .dst_count(status.tx_word_errors)
  );

  gray_count_sync #(.WIDTH(32)) u_rx_word_errors (
    .src_clk(sclk_rx), .src_rst(rst_rx), .src_event(rx_word_error),
    .dst_clk(clk_host), .dst_rst(rst_host), .dst_count(status.rx_word_errors)
  );

  // Pulse offset of the last slot marker into clk_host
  logic        offset_arrived;
  logic [15:0] offset_at_host;

  capture_handshake #(.WIDTH(16)) u_pulse_offset (
    .src_clk(sclk_rx), .src_rst(rst_rx), .src_clear(1'b0), .src_send(marker_valid),
    .src_data(marker_offset), .src_ready(),
    .dst_clk(clk_host), .dst_rst(rst_host), .dst_clear(1'b0), .dst_valid(offset_arrived),
    .dst_data(offset_at_host));

  // Clear the valid bit while either link domain is in reset, and ignore
  // offsets for OFFSET_HOLD cycles after it ends. A marker launched before
  // the reset waits at most half a slot for its RX pulse and then takes a
  // few cycles to reach clk_host, well inside the hold, while a marker from
  // a link that was reset comes only after its slot lock, more than a slot
  // later. A reset of clk_host clears the bit as well.
  localparam int OFFSET_HOLD = 3 * SLOT_RX;

  logic [$clog2(OFFSET_HOLD + 1)-1:0] offset_hold;
  logic                               offset_valid;
  logic [15:0]                        offset_value;

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      offset_hold  <= '0;
      offset_valid <= 1'b0;
      offset_value <= '0;
    end else if (tx_domain_reset || rx_domain_reset) begin
      offset_hold  <= ($clog2(OFFSET_HOLD + 1))'(OFFSET_HOLD);
      offset_valid <= 1'b0;
    end else if (offset_hold != '0) begin
      offset_hold <= offset_hold - 1'b1;
    end else if (offset_arrived) begin
      offset_valid <= 1'b1;
      offset_value <= offset_at_host;
    end
  end

  // Excursion level and count of the slot markers into clk_host
  logic excursion_level, excursion_at_host, refused_at_host, tx_lock_at_rx;

  sync_bits u_tx_lock_at_rx (.clk(sclk_rx), .rst(rst_rx), .in(tx_slot_lock), .out(tx_lock_at_rx));

  // Clear the level while either link is out of slot lock, until a marker sets it again
  always_ff @(posedge sclk_rx or posedge rst_rx) begin
    if (rst_rx)                              excursion_level <= 1'b0;
    else if (!rx_slot_lock || !tx_lock_at_rx) excursion_level <= 1'b0;
    else if (marker_valid)                   excursion_level <= marker_outside;
  end

  sync_bits u_excursion_flag (
    .clk(clk_host), .rst(rst_host), .in(excursion_level), .out(excursion_at_host));

  gray_count_sync #(.WIDTH(32)) u_pulse_excursions (
    .src_clk(sclk_rx), .src_rst(rst_rx), .src_event(marker_valid && marker_outside),
    .dst_clk(clk_host), .dst_rst(rst_host), .dst_count(status.pulse_excursions)
  );

  sync_bits u_refused_flag (
    .clk(clk_host), .rst(rst_host), .in(resume_refused), .out(refused_at_host));

  assign status.pulse_valid     = offset_valid;
  assign status.pulse_offset    = offset_value;
  assign status.pulse_excursion = excursion_at_host && offset_valid;
  assign status.resume_refused  = refused_at_host;

  assign status.tx_clock_present = tx_clock_present;
  assign status.tx_aligned       = link_flags[3] && tx_clock_present;
  assign status.tx_slot_lock     = link_flags[2] && tx_clock_present;
  assign status.rx_clock_present = rx_clock_present;
  assign status.rx_aligned       = link_flags[1] && rx_clock_present;
  assign status.rx_slot_lock     = link_flags[0] && rx_clock_present;
  assign status.corr_in_reset    = corr_in_reset;
  assign status.tx_clock_losses  = tx_clock_losses;
  assign status.rx_clock_losses  = rx_clock_losses;

  // Host port
  host_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_host (
    .clk(clk_host),
    .rst(rst_host),
    .clk_txc(clk_txc),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .mdc(mdc),
    .mdio(mdio),
    .phy_reset_n(phy_reset_n),
    .clk_corr(clk_corr),
    .rst_corr(rst_corr),
    .cbus_req(cbus_req),
    .cbus_we(cbus_we),
    .cbus_addr(cbus_addr),
    .cbus_wdata(cbus_wdata),
    .cbus_ack(cbus_ack),
    .cbus_err(cbus_err),
    .cbus_rdata(cbus_rdata),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_last(det_last),
    .det_ready(det_ready),
    .settings(settings),
    .status(status)
  );

endmodule
