// Host port

module host_port
  import host_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int CBUS_TIMEOUT     = 4096,
  parameter int RXC_QUALIFY      = 1024
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           clk_txc,

  input  logic           rgmii_rxc,
  input  logic           rgmii_rx_ctl,
  input  logic [3:0]     rgmii_rxd,
  output logic           rgmii_txc,
  output logic           rgmii_tx_ctl,
  output logic [3:0]     rgmii_txd,

  output logic           mdc,
  inout  wire            mdio,
  output logic           phy_reset_n,

  input  logic           clk_corr,
  input  logic           rst_corr,
  output logic           cbus_req,
  output logic           cbus_we,
  output logic [31:0]    cbus_addr,
  output logic [31:0]    cbus_wdata,
  input  logic           cbus_ack,
  input  logic           cbus_err,
  input  logic [35:0]    cbus_rdata,

  input  logic                          det_valid,
  input  logic [peak_pkg::REPORT_W-1:0] det_data,
  input  logic                          det_last,
  output logic                          det_ready,

  output host_settings_t settings,
  input  host_status_t   status
);

  // PHY receive clock monitor
  logic        rxc_toggle;
  logic        phy_clock_present;
  logic        fifo_rd_reset, fifo_wr_reset, parser_abort;
  logic [15:0] phy_clock_losses;

  rxc_monitor #(.QUALIFY_CYCLES(RXC_QUALIFY)) u_monitor (
    .clk(clk), .rst(rst), .rxc_toggle(rxc_toggle),
    .present(phy_clock_present), .fifo_rd_reset(fifo_rd_reset),
    .fifo_wr_reset(fifo_wr_reset), .parser_abort(parser_abort), .losses(phy_clock_losses));

  // Receive front end in clk_phy_rx
  logic        rst_phy_rx;
  logic        fifo_write, fifo_full;
  logic [10:0] fifo_write_data;

  reset_sync u_phy_rx_reset (.clk(rgmii_rxc), .rst_in(fifo_wr_reset), .rst_out(rst_phy_rx));

  rgmii_rx u_rgmii_rx (
    .rxc(rgmii_rxc), .rst(rst_phy_rx), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .rxc_toggle(rxc_toggle),
    .wr_en(fifo_write), .wr_data(fifo_write_data), .wr_full(fifo_full));

  // Frame crossing into clk_host
  logic        fifo_read, fifo_empty;
  logic [10:0] fifo_read_data;

  async_fifo #(.WIDTH(11), .ADDR_WIDTH(5)) u_rx_fifo (
    .wr_clk(rgmii_rxc), .wr_rst(rst_phy_rx), .wr_en(fifo_write),
    .wr_data(fifo_write_data), .wr_full(fifo_full),
    .rd_clk(clk), .rd_rst(fifo_rd_reset), .rd_en(fifo_read),
    .rd_data(fifo_read_data), .rd_empty(fifo_empty));

  // Receive parser
  logic [47:0]    card_mac;
  logic [31:0]    card_ip;
  logic           slot_ready, slot_release;
  logic [1:0]     head_slot;
  rx_descriptor_t head_descriptor;
  logic           slot_we;
  logic [12:0]    slot_waddr;
  logic [7:0]     slot_wdata;
  logic           count_rx_frame, count_fcs, count_length, count_checksum;
  logic           count_dropped, count_overflow, count_tx_frame;

  eth_rx u_eth_rx (
    .clk(clk), .rst(rst), .abort(parser_abort),
    .fifo_empty(fifo_empty), .fifo_data(fifo_read_data), .fifo_read(fifo_read),
    .card_mac(card_mac), .card_ip(card_ip),
    .slot_ready(slot_ready), .head_slot(head_slot), .head_descriptor(head_descriptor),
    .slot_release(slot_release),
    .ram_we(slot_we), .ram_waddr(slot_waddr), .ram_wdata(slot_wdata),
    .count_frame(count_rx_frame), .count_fcs(count_fcs), .count_length(count_length),
    .count_checksum(count_checksum), .count_dropped(count_dropped),
    .count_overflow(count_overflow));

  // Frame slots, four of 2,048 bytes. Both memories register their read data
  // twice, because the EBR clock-to-output time leaves no room for logic.
  // Each memory reads only while its reader uses the data, because write and
  // read use different DP16KD ports and a read of the word being written on
  // the same edge is undefined. In those cycles no write meets the read: the
  // parser writes only a free slot, the engine writes a reply only while the
  // framer is not sending one, and the report sender is idle during a report.
  logic [7:0]  slot_ram [8192];
  logic        slot_read_enable, tx_slot_read_enable;
  logic [12:0] slot_raddr;
  logic [7:0]  slot_read, slot_rdata;

  always_ff @(posedge clk) begin
    if (slot_we) slot_ram[slot_waddr] <= slot_wdata;
    if (slot_read_enable) slot_read <= slot_ram[slot_raddr];
    slot_rdata <= slot_read;
  end

  // Reply words in 0 to 255, report records from 256. Reply writes take the
  // port first and the report sender waits for a free cycle.
  logic [31:0] reply_ram [1024];
  logic        reply_read_enable;
  logic        reply_we;
  logic [7:0]  reply_waddr;
  logic [9:0]  reply_raddr;
  logic [31:0] reply_wdata, reply_read, reply_rdata;
  logic        report_we;
  logic [9:0]  report_waddr;
  logic [31:0] report_wdata;

  wire        memory_we    = reply_we || report_we;
  wire [9:0]  memory_waddr = reply_we ? {2'b00, reply_waddr} : report_waddr;
  wire [31:0] memory_wdata = reply_we ? reply_wdata : report_wdata;

  always_ff @(posedge clk) begin
    if (memory_we) reply_ram[memory_waddr] <= memory_wdata;
    if (reply_read_enable) reply_read <= reply_ram[reply_raddr];
    reply_rdata <= reply_read;
  end

  // Request engine
  logic        engine_reads_slot;
  logic [12:0] engine_slot_addr;
  logic        reg_access, reg_write, reg_bad_address, reg_busy, reg_refused;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data;
  logic        bus_start, bus_more, bus_continues, bus_write, bus_done;
  logic [31:0] bus_address, bus_write_data;
  logic [1:0]  bus_result;
  logic [35:0] bus_read_data;

  logic        tx_start, tx_done, engine_done;
  frame_kind_t tx_kind;
  logic [47:0] tx_card_mac, tx_peer_mac;
  logic [31:0] tx_card_ip, tx_peer_ip, tx_address;
  logic [15:0] tx_peer_port, tx_sequence, tx_icmp_checksum;
  logic [7:0]  tx_opcode, tx_status;
  logic [10:0] tx_data_length;
  logic [1:0]  tx_slot;
  logic [10:0] tx_slot_offset;

  host_engine u_engine (
    .clk(clk), .rst(rst),
    .slot_ready(slot_ready), .head_slot(head_slot), .head_descriptor(head_descriptor),
    .slot_release(slot_release),
    .slot_read_own(engine_reads_slot), .slot_read_address(engine_slot_addr),
    .slot_read_data(slot_rdata),
    .reply_we(reply_we), .reply_address(reply_waddr), .reply_word(reply_wdata),
    .reg_access(reg_access), .reg_write(reg_write), .reg_address(reg_address),
    .reg_write_data(reg_write_data), .reg_read_data(reg_read_data),
    .reg_bad_address(reg_bad_address), .reg_busy(reg_busy), .reg_refused(reg_refused),
    .bus_start(bus_start), .bus_more(bus_more), .bus_continues(bus_continues),
    .bus_write(bus_write), .bus_address(bus_address),
    .bus_write_data(bus_write_data), .bus_done(bus_done), .bus_result(bus_result),
    .bus_read_data(bus_read_data),
    .card_mac(card_mac), .card_ip(card_ip),
    .tx_start(tx_start), .tx_kind(tx_kind), .tx_card_mac(tx_card_mac), .tx_card_ip(tx_card_ip),
    .tx_peer_mac(tx_peer_mac), .tx_peer_ip(tx_peer_ip), .tx_peer_port(tx_peer_port),
    .tx_sequence(tx_sequence), .tx_opcode(tx_opcode), .tx_status(tx_status),
    .tx_address(tx_address), .tx_data_length(tx_data_length),
    .tx_icmp_checksum(tx_icmp_checksum), .tx_slot(tx_slot), .tx_done(engine_done));

  assign slot_raddr       = engine_reads_slot ? engine_slot_addr : {tx_slot, tx_slot_offset};
  assign slot_read_enable = engine_reads_slot || tx_slot_read_enable;

  // Registers and PHY management
  logic        count_report_sent, count_report_dropped;
  logic [47:0] report_mac;
  logic        mdio_start, mdio_write, mdio_busy;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;
  logic        mdio_out, mdio_enable;

  host_regs u_regs (
    .clk(clk), .rst(rst),
    .access(reg_access), .write(reg_write), .address(reg_address),
    .write_data(reg_write_data), .read_data(reg_read_data),
    .bad_address(reg_bad_address), .busy(reg_busy), .refused(reg_refused),
    .settings(settings), .status(status), .card_mac(card_mac), .card_ip(card_ip),
    .phy_clock_present(phy_clock_present), .phy_clock_losses(phy_clock_losses),
    .count_rx_frame(count_rx_frame), .count_fcs(count_fcs), .count_length(count_length),
    .count_checksum(count_checksum), .count_dropped(count_dropped),
    .count_overflow(count_overflow), .count_tx_frame(count_tx_frame),
    .count_report_sent(count_report_sent), .count_report_dropped(count_report_dropped),
    .report_mac(report_mac),
    .mdio_start(mdio_start), .mdio_write(mdio_write), .mdio_phy(mdio_phy),
    .mdio_register(mdio_register), .mdio_write_data(mdio_write_data),
    .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data));

  mdio_master u_mdio (
    .clk(clk), .rst(rst),
    .start(mdio_start), .write(mdio_write), .phy(mdio_phy), .register(mdio_register),
    .write_data(mdio_write_data), .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_enable(mdio_enable), .mdio_in(mdio));

  assign mdio = mdio_enable ? mdio_out : 1'bz;

  // Hold the PHY in reset for 10 ms after every clk_host reset
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_reset_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phy_reset_count <= '0;
      phy_reset_n     <= 1'b0;
    end else if (phy_reset_count == $bits(phy_reset_count)'(PHY_RESET_CYCLES)) begin
      phy_reset_n <= 1'b1;
    end else begin
      phy_reset_count <= phy_reset_count + 1'b1;
    end
  end

  // Corr bus bridge
  cbus_bridge #(.TIMEOUT_CYCLES(CBUS_TIMEOUT)) u_bridge (
    .clk(clk), .rst(rst), .corr_in_reset(status.corr_in_reset),
    .start(bus_start), .more(bus_more), .continues(bus_continues), .write(bus_write), .address(bus_address), .write_data(bus_write_data),
    .done(bus_done), .result(bus_result), .read_data(bus_read_data),
    .clk_corr(clk_corr), .rst_corr(rst_corr),
    .cbus_req(cbus_req), .cbus_we(cbus_we), .cbus_addr(cbus_addr), .cbus_wdata(cbus_wdata),
    .cbus_ack(cbus_ack), .cbus_err(cbus_err), .cbus_rdata(cbus_rdata));

  // Report stream
  logic        report_request, report_grant, report_done;
  logic [47:0] report_card_mac, report_peer_mac;
  logic [31:0] report_card_ip, report_peer_ip;
  logic [15:0] report_peer_port, report_udp_length, report_fragment;
  logic [63:0] report_header;
  logic        report_first;
  logic [11:0] report_data_start;
  logic [10:0] report_data_length;

  report_sender u_report (
    .clk(clk), .rst(rst), .corr_reset(status.corr_in_reset),
    .det_valid(det_valid), .det_data(det_data), .det_last(det_last), .det_ready(det_ready),
    .report_ip(settings.report_ip), .report_port(settings.report_port), .report_mac(report_mac),
    .card_mac(card_mac), .card_ip(card_ip),
    .write_blocked(reply_we), .mem_we(report_we), .mem_address(report_waddr), .mem_data(report_wdata),
    .frame_request(report_request), .frame_grant(report_grant), .frame_done(report_done),
    .frame_card_mac(report_card_mac), .frame_card_ip(report_card_ip),
    .frame_peer_mac(report_peer_mac), .frame_peer_ip(report_peer_ip),
    .frame_peer_port(report_peer_port), .frame_header(report_header),
    .frame_udp_length(report_udp_length), .frame_fragment(report_fragment),
    .frame_first(report_first), .frame_data_start(report_data_start),
    .frame_data_length(report_data_length),
    .count_sent(count_report_sent), .count_dropped(count_report_dropped));

  // Give the transmitter to a waiting reply first, then to a report fragment
  typedef enum logic [1:0] {OWNER_NONE, OWNER_ENGINE, OWNER_REPORT} owner_t;

  owner_t owner;
  logic   engine_waiting;
  logic   frame_start;

  assign report_grant = owner == OWNER_NONE && !engine_waiting && report_request;
  assign engine_done  = tx_done && owner == OWNER_ENGINE;
  assign report_done  = tx_done && owner == OWNER_REPORT;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      owner          <= OWNER_NONE;
      engine_waiting <= 1'b0;
      frame_start    <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      if (tx_start) engine_waiting <= 1'b1;
      case (owner)
        OWNER_NONE: begin
          if (engine_waiting) begin
            owner          <= OWNER_ENGINE;
            engine_waiting <= 1'b0;
            frame_start    <= 1'b1;
          end else if (report_request) begin
            owner       <= OWNER_REPORT;
            frame_start <= 1'b1;
          end
        end
        default: if (tx_done) owner <= OWNER_NONE;
      endcase
    end
  end

  // Copy the report select once per group of framer inputs, so no register
  // drives all 190 of their multiplexers. Each copy follows owner ==
  // OWNER_REPORT, and keep stops synthesis from merging the copies.
  localparam int SELECT_COPIES = 4;

  logic report_select [SELECT_COPIES];

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : select_copy
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst)                      report_select[c] <= 1'b0;
      else if (owner == OWNER_NONE) report_select[c] <= !engine_waiting && report_request;
      else if (tx_done)             report_select[c] <= 1'b0;
    end
  end

  // Transmit framer
  eth_tx u_eth_tx (
    .clk(clk), .rst(rst), .clk_txc(clk_txc),
    .start(frame_start),
    .kind(report_select[0] ? FRAME_REPORT : tx_kind),
    .card_mac(report_select[1] ? report_card_mac : tx_card_mac),
    .card_ip(report_select[1] ? report_card_ip : tx_card_ip),
    .peer_mac(report_select[2] ? report_peer_mac : tx_peer_mac),
    .peer_ip(report_select[3] ? report_peer_ip : tx_peer_ip),
    .peer_port(report_select[3] ? report_peer_port : tx_peer_port),
    .sequence_number(tx_sequence), .opcode(tx_opcode), .status(tx_status), .address(tx_address),
    .data_length(report_select[0] ? report_data_length : tx_data_length),
    .icmp_checksum(tx_icmp_checksum),
    .report_header(report_header), .report_udp_length(report_udp_length),
    .report_fragment(report_fragment), .report_first(report_first),
    .report_data_start(report_data_start),
    .done(tx_done),
    .slot_read_enable(tx_slot_read_enable), .slot_read_offset(tx_slot_offset),
    .slot_read_data(slot_rdata),
    .reply_read_enable(reply_read_enable), .reply_read_address(reply_raddr),
    .reply_read_data(reply_rdata),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd));

  assign count_tx_frame = tx_done;

endmodule
