// Host register file, clk_host

module host_regs
  import host_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           access,
  input  logic           write,
  input  logic [11:0]    address,
  input  logic [31:0]    write_data,
  output logic [31:0]    read_data,
  output logic           bad_address,
  output logic           busy,
  output logic           refused,

  output host_settings_t settings,
  input  host_status_t   status,
  output logic [47:0]    card_mac,
  output logic [31:0]    card_ip,

  input  logic           phy_clock_present,
  input  logic [15:0]    phy_clock_losses,
  input  logic           count_rx_frame,
  input  logic           count_fcs,
  input  logic           count_length,
  input  logic           count_checksum,
  input  logic           count_dropped,
  input  logic           count_overflow,
  input  logic           count_tx_frame,
  input  logic           count_report_sent,
  input  logic           count_report_dropped,
  output logic [47:0]    report_mac,

  output logic           mdio_start,
  output logic           mdio_write,
  output logic [4:0]     mdio_phy,
  output logic [4:0]     mdio_register,
  output logic [15:0]    mdio_write_data,
  input  logic           mdio_busy,
  input  logic [15:0]    mdio_read_data
);

  localparam logic [11:0] A_ID             = 12'h000;
  localparam logic [11:0] A_VERSION        = 12'h004;
  localparam logic [11:0] A_CONTROL        = 12'h008;
  localparam logic [11:0] A_STATUS         = 12'h00C;
  localparam logic [11:0] A_NCO_INCREMENT  = 12'h010;
  localparam logic [11:0] A_NORM_SHIFT     = 12'h014;
  localparam logic [11:0] A_BASIS_SELECT   = 12'h018;
  localparam logic [11:0] A_TX_GENERATION  = 12'h01C;
  localparam logic [11:0] A_START_OFFSET   = 12'h020;
  localparam logic [11:0] A_LAG_OFFSET     = 12'h024;
  localparam logic [11:0] A_MAP_SHIFT      = 12'h028;
  localparam logic [11:0] A_INTERNAL_DELAY = 12'h02C;
  localparam logic [11:0] A_PEAK_THRESHOLD = 12'h030;
  localparam logic [11:0] A_REPORT_IP      = 12'h034;
  localparam logic [11:0] A_REPORT_PORT    = 12'h038;
  localparam logic [11:0] A_TX_WORD_ERR    = 12'h040;
  localparam logic [11:0] A_RX_WORD_ERR    = 12'h044;
  localparam logic [11:0] A_TX_CLK_LOSSES  = 12'h048;
  localparam logic [11:0] A_RX_CLK_LOSSES  = 12'h04C;
  localparam logic [11:0] A_MAC_HIGH       = 12'h050;
  localparam logic [11:0] A_MAC_LOW        = 12'h054;
  localparam logic [11:0] A_IP_ADDRESS     = 12'h058;
  localparam logic [11:0] A_MDIO_COMMAND   = 12'h060;
  localparam logic [11:0] A_MDIO_DATA      = 12'h064;
  localparam logic [11:0] A_PHY_CLK_LOSSES = 12'h068;
  localparam logic [11:0] A_RX_FRAMES      = 12'h06C;
  localparam logic [11:0] A_RX_FCS_ERRORS  = 12'h070;
  localparam logic [11:0] A_RX_LEN_ERRORS  = 12'h074;
  localparam logic [11:0] A_RX_SUM_ERRORS  = 12'h078;
  localparam logic [11:0] A_RX_DROPPED     = 12'h07C;
  localparam logic [11:0] A_RX_OVERFLOWS   = 12'h080;
  localparam logic [11:0] A_TX_FRAMES      = 12'h084;
  localparam logic [11:0] A_REPORT_MAC_HIGH = 12'h088;
  localparam logic [11:0] A_REPORT_MAC_LOW  = 12'h08C;
  localparam logic [11:0] A_REPORT_DROPS    = 12'h090;
  localparam logic [11:0] A_REPORTS_SENT    = 12'h094;
  localparam logic [11:0] A_PULSE_OFFSET    = 12'h098;
  localparam logic [11:0] A_PULSE_REFERENCE = 12'h09C;
  localparam logic [11:0] A_PULSE_TOLERANCE = 12'h0A0;
  localparam logic [11:0] A_PULSE_EXCURSIONS = 12'h0A4;

  logic [4:0]  control;
  logic [15:0] mac_high;
  logic [31:0] mac_low;
  logic [31:0] rx_frames, fcs_errors, length_errors, checksum_errors, dropped, overflows, tx_frames;
  logic [31:0] report_drops, reports_sent;
  logic        mdio_busy_shown;
  logic [15:0] mdio_data_shown;

  assign card_mac = {mac_high, mac_low};

  assign settings.run             = control[0];
  assign settings.map_hold        = control[1];
  assign settings.corr_soft_reset = control[2];
  assign settings.tx_soft_reset   = control[3];
  assign settings.rx_soft_reset   = control[4];

  wire [31:0] control_word = {21'd0, control[4:2], 6'd0, control[1:0]};
  wire [31:0] status_word  = {19'd0, status.pulse_valid, status.resume_refused, status.pulse_excursion,
                              phy_clock_present, status.corr_in_reset,
                              1'b0, status.rx_slot_lock, status.rx_aligned, status.rx_clock_present,
                              1'b0, status.tx_slot_lock, status.tx_aligned, status.tx_clock_present};
  wire [31:0] norm_word    = {17'd0, settings.norm_shift[3], 1'b0, settings.norm_shift[2], 1'b0,
                              settings.norm_shift[1], 1'b0, settings.norm_shift[0]};

  // Decode reads. The data arrives two cycles after the access, through a
  // registered eight-way pick and then a registered six-way pick, because a
  // single 42-way multiplexer does not close at the clk_host margin. The
  // first pick takes a registered copy of the address bits, which the engine
  // offers a cycle ahead of the access.
  localparam int READ_WORDS  = 48;
  localparam int READ_GROUPS = READ_WORDS / 8;

  logic [63:0] target;

  // Give every group its own copy of the word index, and keep the copies
  // from being merged
  logic [2:0] word_select [READ_GROUPS];

  for (genvar g = 0; g < READ_GROUPS; g++) begin : select_copy
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) word_select[g] <= '0;
      else     word_select[g] <= address[4:2];
    end
  end

  logic [31:0] words [READ_WORDS];

  always_comb begin
    words = '{default: '0};
    words[A_ID[7:2]] = CARD_ID;
    words[A_VERSION[7:2]] = MAP_VERSION;
    words[A_CONTROL[7:2]] = control_word;
    words[A_STATUS[7:2]] = status_word;
    words[A_NCO_INCREMENT[7:2]] = settings.nco_increment;
    words[A_NORM_SHIFT[7:2]] = norm_word;
    words[A_BASIS_SELECT[7:2]] = {24'd0, settings.basis_select};
    words[A_TX_GENERATION[7:2]] = {24'd0, settings.tx_generation};
    words[A_START_OFFSET[7:2]] = {20'd0, settings.start_offset};
    words[A_LAG_OFFSET[7:2]] = {20'd0, settings.lag_offset};
    words[A_MAP_SHIFT[7:2]] = {27'd0, settings.map_shift};
    words[A_INTERNAL_DELAY[7:2]] = {8'd0, settings.internal_delay};
    words[A_PEAK_THRESHOLD[7:2]] = settings.peak_threshold;
    words[A_REPORT_IP[7:2]] = settings.report_ip;
    words[A_REPORT_PORT[7:2]] = {16'd0, settings.report_port};
    words[A_TX_WORD_ERR[7:2]] = status.tx_word_errors;
    words[A_RX_WORD_ERR[7:2]] = status.rx_word_errors;
    words[A_TX_CLK_LOSSES[7:2]] = {16'd0, status.tx_clock_losses};
    words[A_RX_CLK_LOSSES[7:2]] = {16'd0, status.rx_clock_losses};
    words[A_MAC_HIGH[7:2]] = {16'd0, mac_high};
    words[A_MAC_LOW[7:2]] = mac_low;
    words[A_IP_ADDRESS[7:2]] = card_ip;
    words[A_MDIO_COMMAND[7:2]] = {mdio_busy_shown, 20'd0, mdio_write, mdio_phy, mdio_register};
    words[A_MDIO_DATA[7:2]] = {mdio_data_shown, mdio_write_data};
    words[A_PHY_CLK_LOSSES[7:2]] = {16'd0, phy_clock_losses};
    words[A_RX_FRAMES[7:2]] = rx_frames;
    words[A_RX_FCS_ERRORS[7:2]] = fcs_errors;
    words[A_RX_LEN_ERRORS[7:2]] = length_errors;
    words[A_RX_SUM_ERRORS[7:2]] = checksum_errors;
    words[A_RX_DROPPED[7:2]] = dropped;
    words[A_RX_OVERFLOWS[7:2]] = overflows;
    words[A_TX_FRAMES[7:2]] = tx_frames;
    words[A_REPORT_MAC_HIGH[7:2]] = {16'd0, report_mac[47:32]};
    words[A_REPORT_MAC_LOW[7:2]] = report_mac[31:0];
    words[A_REPORT_DROPS[7:2]] = report_drops;
    words[A_REPORTS_SENT[7:2]] = reports_sent;
    words[A_PULSE_OFFSET[7:2]] = {status.pulse_valid, 15'd0, status.pulse_offset};
    words[A_PULSE_REFERENCE[7:2]] = {settings.pulse_enable, 15'd0, settings.pulse_reference};
    words[A_PULSE_TOLERANCE[7:2]] = {16'd0, settings.pulse_tolerance};
    words[A_PULSE_EXCURSIONS[7:2]] = status.pulse_excursions;
  end

  logic [31:0] group_word [READ_GROUPS];
  logic [31:0] group_pick [READ_GROUPS];

  always_comb
    for (int g = 0; g < READ_GROUPS; g++) group_pick[g] = words[g * 8 + int'(word_select[g])];

  // Give each byte of the answer its own copy of the group index
  logic [2:0] group_select [4];

  for (genvar b = 0; b < 4; b++) begin : group_copy
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) group_select[b] <= '0;
      else     group_select[b] <= address[7:5];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_word <= '{default: '0};
      read_data  <= '0;
    end else begin
      for (int g = 0; g < READ_GROUPS; g++) group_word[g] <= group_pick[g];
      for (int b = 0; b < 4; b++)
        read_data[8 * b +: 8] <= group_select[b] < 3'(READ_GROUPS) ? group_word[group_select[b]][8 * b +: 8] : 8'd0;
    end
  end

  // Decode the address into registers. The engine offers it a cycle ahead
  // of the access and holds it until the access is over, so the decodes hold
  // for the access and the two cycles after it.
  logic        address_bad, address_mdio;

  always_comb begin
    address_bad = 1'b0;
    case (address)
        A_ID, A_VERSION, A_CONTROL, A_STATUS, A_NCO_INCREMENT,
        A_NORM_SHIFT, A_BASIS_SELECT, A_TX_GENERATION, A_START_OFFSET, A_LAG_OFFSET,
        A_MAP_SHIFT, A_INTERNAL_DELAY, A_PEAK_THRESHOLD, A_REPORT_IP, A_REPORT_PORT,
        A_TX_WORD_ERR, A_RX_WORD_ERR, A_TX_CLK_LOSSES, A_RX_CLK_LOSSES, A_MAC_HIGH,
        A_MAC_LOW, A_IP_ADDRESS, A_MDIO_COMMAND, A_MDIO_DATA, A_PHY_CLK_LOSSES,
        A_RX_FRAMES, A_RX_FCS_ERRORS, A_RX_LEN_ERRORS, A_RX_SUM_ERRORS, A_RX_DROPPED,
        A_RX_OVERFLOWS, A_TX_FRAMES, A_REPORT_MAC_HIGH, A_REPORT_MAC_LOW, A_REPORT_DROPS,
        A_REPORTS_SENT, A_PULSE_OFFSET, A_PULSE_REFERENCE, A_PULSE_TOLERANCE,
        A_PULSE_EXCURSIONS: ;
      default: address_bad = 1'b1;
    endcase

    // Refuse writes to read-only registers
    if (write) begin
      case (address)
        A_CONTROL, A_NCO_INCREMENT, A_NORM_SHIFT, A_BASIS_SELECT, A_START_OFFSET,
        A_LAG_OFFSET, A_MAP_SHIFT, A_INTERNAL_DELAY, A_PEAK_THRESHOLD, A_REPORT_IP,
        A_REPORT_PORT, A_MAC_HIGH, A_MAC_LOW, A_IP_ADDRESS, A_MDIO_COMMAND,
        A_MDIO_DATA, A_REPORT_MAC_HIGH, A_REPORT_MAC_LOW, A_PULSE_REFERENCE,
        A_PULSE_TOLERANCE: ;
        default: address_bad = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bad_address  <= 1'b0;
      address_mdio <= 1'b0;
      target       <= '0;
    end else begin
      bad_address  <= address_bad;
      address_mdio <= address == A_MDIO_COMMAND;
      target       <= '0;
      if (address[11:8] == 4'd0 && address[1:0] == 2'd0) target[address[7:2]] <= 1'b1;
    end
  end

  // Register each accepted write and perform it a cycle later on the one-hot
  // decode of its address, which still holds then. Whether a write changes
  // the generator settings is compared byte by byte as it is accepted and
  // joined as it is performed. The settings cannot change in between,
  // because the engine never offers an access in the cycle that performs the
  // previous write.
  wire [3:0][2:0] norm_offered = {write_data[14:12], write_data[10:8], write_data[6:4], write_data[2:0]};

  logic        write_pending, mdio_pending;
  logic [31:0] write_word;
  logic        generator_change;
  logic [3:0]  nco_differs;
  logic        norm_differs, basis_differs;

  // Hold an MDIO command until the previous one has finished
  wire mdio_accept = access && write && !bad_address && !busy && address_mdio;

  assign busy = write && address_mdio && mdio_busy_shown;

  // Copy the master's busy flag and read data into the register file, so no
  // master state reaches the read pick through logic. The copied flag rises
  // in the cycle after the command's access, two cycles ahead of the
  // master's, and falls a cycle after it. The master's read data never
  // changes on the edge that ends its frame, so the copied data is final
  // whenever the copied flag shows idle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mdio_busy_shown <= 1'b0;
      mdio_data_shown <= '0;
    end else begin
      mdio_busy_shown <= mdio_accept || mdio_pending || mdio_start || mdio_busy;
      mdio_data_shown <= mdio_read_data;
    end
  end

  // Keep the room that each offset leaves the other under the resume limit,
  // so a write of either is judged with one compare. An offset write is
  // compared with the rooms at its access, judged in the cycle after and
  // performed in the next. The rooms trail the offsets by a cycle, and the
  // engine offers the next write of a request ten cycles after the last.
  logic [12:0] start_room, lag_room;
  logic        offset_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_room <= 13'(OFFSET_SUM_LIMIT);
      lag_room   <= 13'(OFFSET_SUM_LIMIT - 64);
    end else begin
      start_room <= 13'(OFFSET_SUM_LIMIT) - {1'b0, settings.lag_offset};
      lag_room   <= 13'(OFFSET_SUM_LIMIT) - {1'b0, settings.start_offset};
    end
  end

  logic start_over, lag_over;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_over <= 1'b0;
      lag_over   <= 1'b0;
    end else begin
      start_over <= {1'b0, write_data[11:0]} > start_room;
      lag_over   <= {1'b0, write_data[11:0]} > lag_room;
    end
  end

  wire offset_over = (target[A_START_OFFSET[7:2]] && start_over) || (target[A_LAG_OFFSET[7:2]] && lag_over);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pending    <= 1'b0;
      mdio_pending     <= 1'b0;
      refused          <= 1'b0;
      offset_pending   <= 1'b0;
      write_word       <= '0;
      nco_differs      <= '0;
      norm_differs     <= 1'b0;
      basis_differs    <= 1'b0;
    end else begin
      write_pending    <= access && write && !bad_address && !busy;
      mdio_pending     <= mdio_accept;
      refused          <= write_pending && offset_over;
      offset_pending   <= write_pending && !offset_over &&
                          (target[A_START_OFFSET[7:2]] || target[A_LAG_OFFSET[7:2]]);
      write_word       <= write_data;
      for (int b = 0; b < 4; b++)
        nco_differs[b] <= write_data[8 * b +: 8] != settings.nco_increment[8 * b +: 8];
      norm_differs     <= norm_offered != settings.norm_shift;
      basis_differs    <= write_data[7:0] != settings.basis_select;
    end
  end

  assign generator_change = (target[A_NCO_INCREMENT[7:2]] && |nco_differs) ||
                            (target[A_NORM_SHIFT[7:2]] && norm_differs) ||
                            (target[A_BASIS_SELECT[7:2]] && basis_differs);

  wire [3:0][2:0] norm_new = {write_word[14:12], write_word[10:8], write_word[6:4], write_word[2:0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control                 <= '0;
      settings.nco_increment  <= '0;
      settings.norm_shift     <= '0;
      settings.basis_select   <= '0;
      settings.tx_generation  <= '0;
      settings.start_offset   <= 12'd64;
      settings.lag_offset     <= '0;
      settings.map_shift      <= '0;
      settings.internal_delay <= '0;
      settings.peak_threshold <= '0;
      settings.report_ip      <= '0;
      settings.report_port    <= '0;
      settings.pulse_enable   <= 1'b0;
      settings.pulse_reference <= '0;
      settings.pulse_tolerance <= '0;
      mac_high                <= DEFAULT_MAC[47:32];
      mac_low                 <= DEFAULT_MAC[31:0];
      card_ip                 <= DEFAULT_IP;
      mdio_start              <= 1'b0;
      mdio_write              <= 1'b0;
      mdio_phy                <= '0;
      mdio_register           <= '0;
      mdio_write_data         <= '0;
      report_mac              <= '0;
    end else begin
      mdio_start <= 1'b0;
      if (write_pending) begin
        if (generator_change) settings.tx_generation <= settings.tx_generation + 8'd1;
        if (target[A_CONTROL[7:2]])         control <= {write_word[10:8], write_word[1:0]};
        if (target[A_NCO_INCREMENT[7:2]])   settings.nco_increment <= write_word;
        if (target[A_NORM_SHIFT[7:2]])      settings.norm_shift <= norm_new;
        if (target[A_BASIS_SELECT[7:2]])    settings.basis_select <= write_word[7:0];
        if (target[A_MAP_SHIFT[7:2]])       settings.map_shift <= write_word[4:0];
        if (target[A_INTERNAL_DELAY[7:2]])  settings.internal_delay <= write_word[23:0];
        if (target[A_PEAK_THRESHOLD[7:2]])  settings.peak_threshold <= write_word;
        if (target[A_REPORT_IP[7:2]])       settings.report_ip <= write_word;
        if (target[A_REPORT_PORT[7:2]])     settings.report_port <= write_word[15:0];
        if (target[A_PULSE_REFERENCE[7:2]]) begin
          settings.pulse_enable    <= write_word[31];
          settings.pulse_reference <= write_word[15:0];
        end
        if (target[A_PULSE_TOLERANCE[7:2]]) settings.pulse_tolerance <= write_word[15:0];
        if (target[A_MAC_HIGH[7:2]])        mac_high <= write_word[15:0];
        if (target[A_MAC_LOW[7:2]])         mac_low <= write_word;
        if (target[A_IP_ADDRESS[7:2]])      card_ip <= write_word;
        if (target[A_MDIO_COMMAND[7:2]]) begin
          mdio_register <= write_word[4:0];
          mdio_phy      <= write_word[9:5];
          mdio_write    <= write_word[10];
          mdio_start    <= 1'b1;
        end
        if (target[A_MDIO_DATA[7:2]])       mdio_write_data <= write_word[15:0];
        if (target[A_REPORT_MAC_HIGH[7:2]]) report_mac[47:32] <= write_word[15:0];
        if (target[A_REPORT_MAC_LOW[7:2]])  report_mac[31:0] <= write_word;
      end
      if (offset_pending) begin
        if (target[A_START_OFFSET[7:2]]) settings.start_offset <= write_word[11:0];
        if (target[A_LAG_OFFSET[7:2]])   settings.lag_offset <= write_word[11:0];
      end
    end
  end

  // Frame counters
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_frames       <= '0;
      fcs_errors      <= '0;
      length_errors   <= '0;
      checksum_errors <= '0;
      dropped         <= '0;
      overflows       <= '0;
      tx_frames       <= '0;
      report_drops    <= '0;
      reports_sent    <= '0;
    end else begin
      if (count_rx_frame) rx_frames       <= rx_frames + 1'b1;
      if (count_fcs)      fcs_errors      <= fcs_errors + 1'b1;
      if (count_length)   length_errors   <= length_errors + 1'b1;
      if (count_checksum) checksum_errors <= checksum_errors + 1'b1;
      if (count_dropped)  dropped         <= dropped + 1'b1;
      if (count_overflow) overflows       <= overflows + 1'b1;
      if (count_tx_frame) tx_frames       <= tx_frames + 1'b1;
      if (count_report_dropped) report_drops <= report_drops + 1'b1;
      if (count_report_sent)    reports_sent <= reports_sent + 1'b1;
    end
  end

endmodule
