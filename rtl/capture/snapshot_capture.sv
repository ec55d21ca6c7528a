// Snapshot buffers and capture control

module snapshot_capture
  import pim_pkg::*;
#(
  parameter longint CORR_CLOCK_HZ = 90_000_000
) (
  input  logic               sclk_tx,
  input  logic               rst_tx,
  input  logic               basis_valid,
  input  logic               basis_pulse,
  input  iq16_t              basis [STREAMS],
  input  logic               tx_aligned,
  input  logic               tx_slot_lock,
  input  logic               tx_word_error,
  input  logic               tx_settings_updated,
  input  logic [GEN_W-1:0]   tx_generation,
  input  logic [19:0]        tx_selection,
  output logic               tx_capture_idle,

  input  logic               sclk_rx,
  input  logic               rst_rx,
  input  logic               rx_valid,
  input  logic               rx_pulse,
  input  iq16_t              rx_sample [RX_BRANCHES],
  input  logic               rx_aligned,
  input  logic               rx_slot_lock,
  input  logic               rx_word_error,
  input  logic               pulse_enable,
  input  logic [15:0]        pulse_reference,
  input  logic [15:0]        pulse_tolerance,
  output logic               marker_valid,
  output logic [15:0]        marker_offset,
  output logic               marker_outside,

  input  logic               clk_corr,
  input  logic               rst_corr,
  input  logic               run,
  input  logic [11:0]        start_offset,
  input  logic [11:0]        lag_offset,
  input  logic [GEN_W-1:0]   generation,
  output logic               ready_valid,
  output logic               ready_bank,
  output logic [META_W-1:0]  ready_meta,
  input  logic               take,
  input  logic               release_en,
  input  logic               release_bank,
  input  logic               rd_bank,
  input  logic [2:0]         basis_rd_stream,
  input  logic [10:0]        basis_rd_addr,
  output iq16_t              basis_rd_data,
  input  logic [9:0]         rx_rd_addr,
  output iq16_t              rx_rd_data [RX_BRANCHES],
  output logic               captured,
  output logic               discarded,
  output logic [2:0]         discard_cause,
  output logic               wrong_tag,
  output logic               resume_refused
);

  // Each basis stream is held in a low part (indices below N_RX) and a high
  // part, so that {bank, index} addresses both without an adder
  localparam int LOW_W   = $clog2(N_RX);
  localparam int HIGH_W  = $clog2(N_LAG);
  localparam int INDEX_W = $clog2(N_BASIS);

  if (N_RX != 2 ** LOW_W || N_LAG > N_RX) begin : g_size_check
    $error("snapshot_capture needs N_RX a power of two and N_LAG at most N_RX");
  end

  // Three slots of RX samples at 30.72 Msps, counted in clk_corr cycles
  localparam longint TIMEOUT_CYCLES = 3 * SLOT_RX * CORR_CLOCK_HZ / 30_720_000;

  // Engine resets
  // A clk_corr reset also aborts both engines, so no capture armed before it
  // can complete afterwards. It reaches each engine through a synchronizer of
  // the engine's clock and clears the engine and its handshake ends
  // synchronously, because the registers that read them (the settings
  // crossing, the slot marker, the handshake levels) are not cleared with
  // them and must see the abort on a timed path. The link domain reset sets
  // the synchronizer asynchronously and still clears the handshake ends.
  logic engine_rst_tx, engine_rst_rx;

  sync_bits #(.RESET_VALUE(1'b1)) u_abort_tx (
    .clk(sclk_tx), .rst(rst_tx), .in(rst_corr), .out(engine_rst_tx));
  sync_bits #(.RESET_VALUE(1'b1)) u_abort_rx (
    .clk(sclk_rx), .rst(rst_rx), .in(rst_corr), .out(engine_rst_rx));

  // Link status in clk_corr
  logic [1:0] tx_status, rx_status;

  sync_bits #(.WIDTH(2)) u_tx_status (
    .clk(clk_corr), .rst(rst_corr), .in({tx_aligned, tx_slot_lock}), .out(tx_status));
  sync_bits #(.WIDTH(2)) u_rx_status (
    .clk(clk_corr), .rst(rst_corr), .in({rx_aligned, rx_slot_lock}), .out(rx_status));

  // Crossings
  logic        arm_send, arm_ready, arm_valid;
  logic [28:0] arm_data, arm_at_tx;
  logic        token_send, token_ready, token_valid;
  logic [28:0] token_data, token_at_rx;
  logic        tx_complete_send, tx_complete_ready, tx_complete_valid;
  logic [33:0] tx_complete_data, tx_complete_at_corr;
  logic        rx_complete_send, rx_complete_ready, rx_complete_valid;
  logic [23:0] rx_complete_data, rx_complete_at_corr;
  logic        marker_level, marker_at_rx;

  capture_handshake #(.WIDTH(29)) u_arm (
    .src_clk(clk_corr), .src_rst(rst_corr), .src_clear(1'b0), .src_send(arm_send),
    .src_data(arm_data), .src_ready(arm_ready),
    .dst_clk(sclk_tx), .dst_rst(rst_tx), .dst_clear(engine_rst_tx), .dst_valid(arm_valid),
    .dst_data(arm_at_tx));

  capture_handshake #(.WIDTH(29)) u_token (
    .src_clk(sclk_tx), .src_rst(rst_tx), .src_clear(engine_rst_tx), .src_send(token_send),
    .src_data(token_data), .src_ready(token_ready),
    .dst_clk(sclk_rx), .dst_rst(rst_rx), .dst_clear(engine_rst_rx), .dst_valid(token_valid),
    .dst_data(token_at_rx));

  // The slot marker leaves as the token's request level does
  capture_marker u_marker (
    .src_clk(sclk_tx), .src_level(marker_level),
    .dst_clk(sclk_rx), .dst_rst(rst_rx), .dst_clear(engine_rst_rx), .dst_event(marker_at_rx));

  // Hold each completion until the buffer writes behind it have landed
  localparam int WRITE_STAGES = 2;

  logic [WRITE_STAGES:0] tx_complete_age, rx_complete_age;
  logic                  tx_complete_go, rx_complete_go;
  logic                  tx_complete_free, rx_complete_free;

  always_ff @(posedge sclk_tx) begin
    if (engine_rst_tx) tx_complete_age <= '0;
    else               tx_complete_age <= {tx_complete_age[WRITE_STAGES-1:0], tx_complete_send};
  end

  always_ff @(posedge sclk_rx) begin
    if (engine_rst_rx) rx_complete_age <= '0;
    else               rx_complete_age <= {rx_complete_age[WRITE_STAGES-1:0], rx_complete_send};
  end

  assign tx_complete_go = tx_complete_send && tx_complete_age[WRITE_STAGES];
  assign rx_complete_go = rx_complete_send && rx_complete_age[WRITE_STAGES];

  capture_handshake #(.WIDTH(34)) u_tx_complete (
    .src_clk(sclk_tx), .src_rst(rst_tx), .src_clear(engine_rst_tx), .src_send(tx_complete_go),
    .src_data(tx_complete_data), .src_ready(tx_complete_free),
    .dst_clk(clk_corr), .dst_rst(rst_corr), .dst_clear(1'b0), .dst_valid(tx_complete_valid),
    .dst_data(tx_complete_at_corr));

  capture_handshake #(.WIDTH(24)) u_rx_complete (
    .src_clk(sclk_rx), .src_rst(rst_rx), .src_clear(engine_rst_rx), .src_send(rx_complete_go),
    .src_data(rx_complete_data), .src_ready(rx_complete_free),
    .dst_clk(clk_corr), .dst_rst(rst_corr), .dst_clear(1'b0), .dst_valid(rx_complete_valid),
    .dst_data(rx_complete_at_corr));

  assign tx_complete_ready = tx_complete_free && tx_complete_age[WRITE_STAGES];
  assign rx_complete_ready = rx_complete_free && rx_complete_age[WRITE_STAGES];

  // Engines
  logic               basis_wr_en, basis_wr_bank, rx_wr_en, rx_wr_bank;
  logic [INDEX_W-1:0] basis_wr_index;
  logic [LOW_W-1:0]   rx_wr_index;
  iq16_t              basis_wr_data [STREAMS];
  iq16_t              rx_wr_data [RX_BRANCHES];

  capture_tx u_tx (
    .clk(sclk_tx), .rst(engine_rst_tx),
    .arm_valid(arm_valid), .arm_data(arm_at_tx),
    .basis_valid(basis_valid), .basis_pulse(basis_pulse), .basis(basis),
    .aligned(tx_aligned), .slot_lock(tx_slot_lock), .word_error(tx_word_error),
    .settings_updated(tx_settings_updated), .generation(tx_generation),
    .selection(tx_selection), .capture_idle(tx_capture_idle), .marker_level(marker_level),
    .token_send(token_send), .token_data(token_data), .token_ready(token_ready),
    .complete_send(tx_complete_send), .complete_data(tx_complete_data),
    .complete_ready(tx_complete_ready),
    .wr_en(basis_wr_en), .wr_bank(basis_wr_bank), .wr_index(basis_wr_index),
    .wr_data(basis_wr_data));

  capture_rx u_rx (
    .clk(sclk_rx), .rst(engine_rst_rx),
    .token_in_valid(token_valid), .token_in_data(token_at_rx),
    .rx_valid(rx_valid), .rx_pulse(rx_pulse), .rx_sample(rx_sample),
    .aligned(rx_aligned), .slot_lock(rx_slot_lock), .word_error(rx_word_error),
    .marker_in(marker_at_rx), .pulse_enable(pulse_enable), .pulse_reference(pulse_reference),
    .pulse_tolerance(pulse_tolerance), .marker_valid(marker_valid), .marker_offset(marker_offset),
    .marker_outside(marker_outside),
    .complete_send(rx_complete_send), .complete_data(rx_complete_data),
    .complete_ready(rx_complete_ready),
    .wr_en(rx_wr_en), .wr_bank(rx_wr_bank), .wr_index(rx_wr_index), .wr_data(rx_wr_data));

  // Bank control
  capture_control #(.TIMEOUT_CYCLES(int'(TIMEOUT_CYCLES))) u_control (
    .clk(clk_corr), .rst(rst_corr),
    .run(run), .start_offset(start_offset), .lag_offset(lag_offset), .generation(generation),
    .tx_link_ok(&tx_status), .rx_link_ok(&rx_status),
    .arm_send(arm_send), .arm_data(arm_data), .arm_ready(arm_ready),
    .tx_complete_valid(tx_complete_valid), .tx_complete_data(tx_complete_at_corr),
    .rx_complete_valid(rx_complete_valid), .rx_complete_data(rx_complete_at_corr),
    .ready_valid(ready_valid), .ready_bank(ready_bank), .ready_meta(ready_meta),
    .take(take), .release_en(release_en), .release_bank(release_bank),
    .captured(captured), .discarded(discarded), .discard_cause(discard_cause),
    .wrong_tag(wrong_tag), .resume_refused(resume_refused));

  // Buffers
  // The read address goes straight to the EBR, and the EBR output is
  // registered before any mux, because the EBR clock-to-output delay leaves
  // no room for the stream mux in the same cycle.
  logic             low_write, high_write;
  logic [LOW_W:0]   low_write_addr, low_read_addr, rx_write_addr, rx_read_addr;
  logic [HIGH_W:0]  high_write_addr, high_read_addr;
  logic             high_at_data;
  logic [2:0]       stream_at_data, stream_at_word;
  logic [31:0]      low_data [STREAMS];
  logic [31:0]      high_data [STREAMS];
  logic [31:0]      basis_word [STREAMS];
  logic [31:0]      rx_data [RX_BRANCHES];
  logic [31:0]      rx_word [RX_BRANCHES];

  assign low_write       = basis_wr_en && basis_wr_index < INDEX_W'(N_RX);
  assign high_write      = basis_wr_en && basis_wr_index >= INDEX_W'(N_RX);
  assign low_write_addr  = {basis_wr_bank, basis_wr_index[LOW_W-1:0]};
  assign high_write_addr = {basis_wr_bank, basis_wr_index[HIGH_W-1:0]};
  assign low_read_addr   = {rd_bank, basis_rd_addr[LOW_W-1:0]};
  assign high_read_addr  = {rd_bank, basis_rd_addr[HIGH_W-1:0]};
  assign rx_write_addr   = {rx_wr_bank, rx_wr_index};
  assign rx_read_addr    = {rd_bank, rx_rd_addr[LOW_W-1:0]};

  for (genvar s = 0; s < STREAMS; s++) begin : g_basis
    capture_ram #(.DEPTH(2 * N_RX), .ADDR_W(LOW_W + 1), .WRITE_STAGES(WRITE_STAGES)) u_low (
      .wr_clk(sclk_tx), .wr_en(low_write), .wr_addr(low_write_addr), .wr_data(basis_wr_data[s]),
      .rd_clk(clk_corr), .rd_addr(low_read_addr), .rd_data(low_data[s]));
    capture_ram #(.DEPTH(2 ** (HIGH_W + 1)), .ADDR_W(HIGH_W + 1), .WRITE_STAGES(WRITE_STAGES)) u_high (
      .wr_clk(sclk_tx), .wr_en(high_write), .wr_addr(high_write_addr), .wr_data(basis_wr_data[s]),
      .rd_clk(clk_corr), .rd_addr(high_read_addr), .rd_data(high_data[s]));
  end

  for (genvar b = 0; b < RX_BRANCHES; b++) begin : g_rx
    capture_ram #(.DEPTH(2 * N_RX), .ADDR_W(LOW_W + 1), .WRITE_STAGES(WRITE_STAGES)) u_ram (
      .wr_clk(sclk_rx), .wr_en(rx_wr_en), .wr_addr(rx_write_addr), .wr_data(rx_wr_data[b]),
      .rd_clk(clk_corr), .rd_addr(rx_read_addr), .rd_data(rx_data[b]));
  end

  // Read pipeline, three cycles from address to data
  always_ff @(posedge clk_corr) begin
    high_at_data   <= basis_rd_addr[LOW_W];
    stream_at_data <= basis_rd_stream;
    stream_at_word <= stream_at_data;
    for (int s = 0; s < STREAMS; s++) basis_word[s] <= high_at_data ? high_data[s] : low_data[s];
    for (int b = 0; b < RX_BRANCHES; b++) rx_word[b] <= rx_data[b];
    basis_rd_data <= basis_word[stream_at_word];
    for (int b = 0; b < RX_BRANCHES; b++) rx_rd_data[b] <= rx_word[b];
  end

endmodule
