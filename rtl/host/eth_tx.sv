// Transmit framer and RGMII output, clk_host

module eth_tx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_txc,

  input  logic        start,
  input  frame_kind_t kind,
  input  logic [47:0] card_mac,
  input  logic [31:0] card_ip,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,
  input  logic [15:0] sequence_number,
  input  logic [7:0]  opcode,
  input  logic [7:0]  status,
  input  logic [31:0] address,
  input  logic [10:0] data_length,
  input  logic [15:0] icmp_checksum,
  input  logic [63:0] report_header,
  input  logic [15:0] report_udp_length,
  input  logic [15:0] report_fragment,
  input  logic        report_first,
  input  logic [11:0] report_data_start,
  output logic        done,

  output logic        slot_read_enable,
  output logic [10:0] slot_read_offset,
  input  logic [7:0]  slot_read_data,
  output logic        reply_read_enable,
  output logic [9:0]  reply_read_address,
  input  logic [31:0] reply_read_data,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  localparam int HEADER_BYTES = 50;
  localparam int MIN_CONTENT  = 60;
  localparam int GAP_BYTES    = 12;

  typedef enum logic [3:0] {IDLE, LENGTH, SUM, TOTAL, FOLD, CHECKSUM, BUILD, PREAMBLE, BODY, FCS_GAP} tx_state_t;

  // Byte sources of the second stage
  typedef enum logic [2:0] {SRC_NONE, SRC_CONST, SRC_HEADER, SRC_SLOT, SRC_REPLY, SRC_PAD, SRC_FCS} source_t;

  tx_state_t   state;
  logic [15:0] ip_identification;
  logic [15:0] report_identification;
  logic [15:0] ip_length;
  logic [19:0] sum_fixed, sum_addresses;
  logic [20:0] ip_total_sum;
  logic [16:0] icmp_total_sum;
  logic [16:0] ip_folded, icmp_folded;
  logic [15:0] ip_checksum;
  logic [15:0] icmp_reply_checksum;
  logic [5:0]  header_length, header_left;
  logic        header_more, data_more, body_last;
  logic        building, header_step, data_step;
  logic [10:0] frame_length, content_length, body_left;
  logic [10:0] data_length_sent, data_left;
  logic [10:0] data_offset;
  logic [9:0]  word_address;
  logic [3:0]  step;

  // Follow the frame's fields while idle and hold them from the start, which
  // keeps the owner's multiplexer in front of these inputs off the header
  logic        is_arp, is_icmp, is_report, is_later;
  logic [47:0] frame_card_mac, frame_peer_mac;
  logic [31:0] frame_card_ip, frame_peer_ip;
  logic [15:0] frame_peer_port;
  logic [10:0] frame_data_length;
  logic [15:0] identification, fragment;
  logic [63:0] udp_tail;

  wire report_kind = kind == FRAME_REPORT;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      is_arp            <= 1'b0;
      is_icmp           <= 1'b0;
      is_report         <= 1'b0;
      is_later          <= 1'b0;
      frame_card_mac    <= '0;
      frame_peer_mac    <= '0;
      frame_card_ip     <= '0;
      frame_peer_ip     <= '0;
      frame_peer_port   <= '0;
      frame_data_length <= '0;
      identification    <= '0;
      fragment          <= '0;
      udp_tail          <= '0;
    end else if (state == IDLE) begin
      is_arp            <= kind == FRAME_ARP;
      is_icmp           <= kind == FRAME_ICMP;
      is_report         <= report_kind;
      is_later          <= report_kind && !report_first;
      frame_card_mac    <= card_mac;
      frame_peer_mac    <= peer_mac;
      frame_card_ip     <= card_ip;
      frame_peer_ip     <= peer_ip;
      frame_peer_port   <= peer_port;
      frame_data_length <= data_length;

      // Every fragment of a report repeats the identification of its first,
      // even when a reply goes out between them
      identification <= report_kind && !report_first ? report_identification : ip_identification;

      // Replies never fragment. A report fragment after the first carries no UDP header.
      fragment <= report_kind ? report_fragment : 16'h4000;
      udp_tail <= report_kind ? report_header : {sequence_number, opcode | 8'h80, status, address};
    end
  end

  logic [15:0] udp_length;
  wire  [7:0]  protocol    = is_icmp ? 8'd1 : 8'd17;
  wire  [5:0]  kind_header = is_arp ? 6'd42 : is_icmp ? 6'd38 : is_later ? 6'd34 : 6'd50;
  wire [10:0] frame_bytes = {5'd0, kind_header} + (is_arp ? 11'd0 : frame_data_length);

  // Header of each kind, first byte in the top bits
  wire [HEADER_BYTES*8-1:0] arp_header = {
      frame_peer_mac, frame_card_mac, 16'h0806,
      16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
      frame_card_mac, frame_card_ip, frame_peer_mac, frame_peer_ip,
      64'd0};

  wire [HEADER_BYTES*8-1:0] ip_header = {
      frame_peer_mac, frame_card_mac, 16'h0800,
      8'h45, 8'h00, ip_length, identification, fragment, 8'd64, protocol, ip_checksum,
      frame_card_ip, frame_peer_ip,
      is_icmp ? {16'h0000, icmp_reply_checksum, 96'd0}
              : {REGISTER_PORT, frame_peer_port, udp_length, 16'h0000, udp_tail}};

  // Load the whole header as the frame is built and shift it out a byte at a
  // time, so no byte pick sits between the held fields and the output. Every
  // eight bytes have their own copy of the load, step and kind flags, so no
  // register drives all 400 bits.
  localparam int GROUPS = (HEADER_BYTES + 7) / 8;

  logic [7:0] header_bytes [HEADER_BYTES];
  logic [7:0] header_byte;
  logic       shift_load [GROUPS];
  logic       shift_step [GROUPS];
  logic       shift_arp [GROUPS];
  logic       header_next;

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADER_BYTES; i++) begin
      if (shift_load[i / 8])
        header_bytes[i] <= shift_arp[i / 8] ? arp_header[(HEADER_BYTES - 1 - i) * 8 +: 8]
                                            : ip_header[(HEADER_BYTES - 1 - i) * 8 +: 8];
      else if (shift_step[i / 8])
        header_bytes[i] <= i + 1 < HEADER_BYTES ? header_bytes[i + 1] : 8'd0;
    end
    header_byte <= header_bytes[0];
  end

  // Stage one: sequence the frame and address the payload memories
  source_t    stage_source;
  logic [7:0] stage_byte;
  logic [1:0] stage_lane;
  logic       stage_enable;

  // Read a payload memory only while this frame has payload left. The flag
  // is low between frames and in frames without payload.
  assign slot_read_enable   = data_more && is_icmp;
  assign slot_read_offset   = data_offset;
  assign reply_read_enable  = data_more && !is_icmp;
  assign reply_read_address = word_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= IDLE;
      ip_length         <= '0;
      udp_length        <= '0;
      sum_fixed         <= '0;
      sum_addresses     <= '0;
      ip_total_sum      <= '0;
      icmp_total_sum    <= '0;
      ip_folded         <= '0;
      icmp_folded       <= '0;
      ip_checksum       <= '0;
      icmp_reply_checksum <= '0;
      header_length     <= '0;
      body_last         <= 1'b0;
      frame_length      <= '0;
      content_length    <= '0;
      body_left         <= '0;
      data_length_sent  <= '0;
      step              <= '0;
      stage_source      <= SRC_NONE;
      stage_byte        <= '0;
      stage_lane        <= '0;
      stage_enable      <= 1'b0;
      done              <= 1'b0;
    end else begin
      done         <= 1'b0;
      stage_source <= SRC_NONE;
      stage_enable <= 1'b0;

      // The lane matters only for payload and FCS bytes, so it loads without
      // an enable
      stage_lane <= state == BODY ? data_offset[1:0] : step[1:0];

      case (state)
        IDLE: begin
          if (start) state <= LENGTH;
        end

        // Form the checksums over five cycles, one carry chain per cycle
        LENGTH: begin
          ip_length      <= is_icmp ? 16'd24 + {5'd0, frame_data_length} :
                            is_later ? 16'd20 + {5'd0, frame_data_length} : 16'd36 + {5'd0, frame_data_length};
          udp_length     <= is_report ? report_udp_length : 16'd16 + {5'd0, frame_data_length};
          sum_addresses  <= {4'd0, frame_card_ip[31:16]} + {4'd0, frame_card_ip[15:0]} +
                            {4'd0, frame_peer_ip[31:16]} + {4'd0, frame_peer_ip[15:0]};
          header_length  <= kind_header;
          data_length_sent <= is_arp ? 11'd0 : frame_data_length;
          frame_length   <= frame_bytes;
          state          <= SUM;
        end

        SUM: begin
          sum_fixed      <= 20'h04500 + {4'd0, ip_length} + {4'd0, identification} + {4'd0, fragment} +
                            {4'd0, 8'd64, protocol};
          content_length <= frame_length < 11'(MIN_CONTENT) ? 11'(MIN_CONTENT) : frame_length;
          state          <= TOTAL;
        end

        // Turn the echo request checksum into the reply's (RFC 1624, type 8 to 0)
        TOTAL: begin
          ip_total_sum   <= {1'b0, sum_fixed} + {1'b0, sum_addresses};
          icmp_total_sum <= {1'b0, ~icmp_checksum} + 17'h0F7FF;
          state          <= FOLD;
        end

        FOLD: begin
          ip_folded   <= {1'b0, ip_total_sum[15:0]} + {12'd0, ip_total_sum[20:16]};
          icmp_folded <= {1'b0, icmp_total_sum[15:0]} + {16'd0, icmp_total_sum[16]};
          state       <= CHECKSUM;
        end

        CHECKSUM: begin
          ip_checksum         <= ~(ip_folded[15:0] + {15'd0, ip_folded[16]});
          icmp_reply_checksum <= ~(icmp_folded[15:0] + {15'd0, icmp_folded[16]});
          state               <= BUILD;
        end

        BUILD: begin
          body_left <= content_length;
          body_last <= content_length == 11'd1;
          step      <= '0;
          state     <= PREAMBLE;
        end

        PREAMBLE: begin
          stage_source <= SRC_CONST;
          stage_enable <= 1'b1;
          stage_byte   <= step == 4'd7 ? 8'hD5 : 8'h55;
          step         <= step + 4'd1;
          if (step == 4'd7) state <= BODY;
        end

        // Count down the header, the payload and the whole body. Each count
        // carries a flag for its end, set a cycle ahead.
        BODY: begin
          stage_enable <= 1'b1;
          body_left    <= body_left - 11'd1;
          body_last    <= body_left == 11'd2;
          if (header_step) begin
            stage_source <= SRC_HEADER;
          end else if (data_step) begin
            stage_source <= is_icmp ? SRC_SLOT : SRC_REPLY;
          end else begin
            stage_source <= SRC_PAD;
          end
          if (body_last) begin
            step  <= '0;
            state <= FCS_GAP;
          end
        end

        // Send the FCS, then hold the interframe gap
        default: begin
          step <= step + 4'd1;
          if (step < 4'd4) begin
            stage_source <= SRC_FCS;
            stage_enable <= 1'b1;
          end
          if (step == 4'(4 + GAP_BYTES - 1)) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Count the identification in the frame's last cycle, on a flag registered
  // a cycle ahead, so that its enables decode no state
  logic gap_last, count_identification, keep_identification;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gap_last              <= 1'b0;
      count_identification  <= 1'b0;
      keep_identification   <= 1'b0;
      ip_identification     <= '0;
      report_identification <= '0;
    end else begin
      gap_last             <= state == FCS_GAP && step == 4'(4 + GAP_BYTES - 2);
      count_identification <= !is_arp && !is_later;
      keep_identification  <= is_report && !is_later;
      if (gap_last && count_identification) ip_identification <= ip_identification + 16'd1;
      if (gap_last && keep_identification)  report_identification <= ip_identification;
    end
  end

  // Step the header and payload counters on flags registered a cycle ahead,
  // so that their wide enables decode no state
  wire body_next = (state == PREAMBLE && step == 4'd7) || (state == BODY && !body_last);

  assign header_next = body_next && (state == PREAMBLE ? header_more : header_step && header_left != 6'd1);

  // Keep stops synthesis from merging the copies
  for (genvar g = 0; g < GROUPS; g++) begin : header_flags
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        shift_load[g] <= 1'b0;
        shift_step[g] <= 1'b0;
        shift_arp[g]  <= 1'b0;
      end else begin
        shift_load[g] <= state == CHECKSUM;
        shift_step[g] <= header_next;
        shift_arp[g]  <= is_arp;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      building    <= 1'b0;
      header_step <= 1'b0;
      data_step   <= 1'b0;
    end else begin
      building    <= state == CHECKSUM;
      header_step <= header_next;
      data_step   <= body_next && (state == PREAMBLE ? !header_more && data_more :
                                   (header_step && header_left == 6'd1 && data_more) ||
                                   (data_step && data_left != 11'd1));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      header_left  <= '0;
      header_more  <= 1'b0;
      data_offset  <= '0;
      data_left    <= '0;
      data_more    <= 1'b0;
      word_address <= '0;
    end else if (building) begin
      header_left  <= header_length;
      header_more  <= header_length != 6'd0;
      data_offset  <= '0;
      data_left    <= data_length_sent;
      data_more    <= data_length_sent != 11'd0;
      word_address <= is_report ? 10'd256 + 10'(report_data_start >> 2) : 10'd0;
    end else begin
      if (header_step) begin
        header_left  <= header_left - 6'd1;
        header_more  <= header_left != 6'd1;
      end
      if (data_step) begin
        data_offset <= data_offset + 11'd1;
        data_left   <= data_left - 11'd1;
        data_more   <= data_left != 11'd1;
        if (data_offset[1:0] == 2'd3) word_address <= word_address + 10'd1;
      end
    end
  end

  // Stage two: wait out the second register of the memory reads
  source_t    late_source;
  logic [7:0] late_byte;
  logic [1:0] late_lane;
  logic       late_enable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      late_source <= SRC_NONE;
      late_byte   <= '0;
      late_lane   <= '0;
      late_enable <= 1'b0;
    end else begin
      late_source <= stage_source;
      late_byte   <= stage_source == SRC_HEADER ? header_byte : stage_byte;
      late_lane   <= stage_lane;
      late_enable <= stage_enable;
    end
  end

  // Stage three: pick the byte
  logic [7:0]  body_byte;
  source_t     pick_source;
  logic [7:0]  pick_byte;
  logic [1:0]  pick_lane;
  logic        pick_enable;

  always_comb begin
    case (late_source)
      SRC_SLOT:  body_byte = slot_read_data;
      SRC_REPLY: body_byte = reply_read_data[31 - 8*late_lane -: 8];
      SRC_PAD:   body_byte = 8'h00;
      default:   body_byte = late_byte;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick_source <= SRC_NONE;
      pick_byte   <= '0;
      pick_lane   <= '0;
      pick_enable <= 1'b0;
    end else begin
      pick_source <= late_source;
      pick_byte   <= body_byte;
      pick_lane   <= late_lane;
      pick_enable <= late_enable;
    end
  end

  // Stage four: run the CRC
  logic [31:0] crc;
  logic [7:0]  out_byte;
  logic        out_enable;

  wire [31:0] fcs = ~crc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc        <= '1;
      out_byte   <= '0;
      out_enable <= 1'b0;
    end else begin
      out_enable <= pick_enable;
      case (pick_source)
        SRC_CONST: begin
          crc      <= '1;
          out_byte <= pick_byte;
        end
        SRC_FCS: begin
          out_byte <= fcs[8*pick_lane +: 8];
        end
        SRC_NONE: begin
          out_byte <= '0;
        end
        default: begin
          crc      <= crc32_byte(crc, pick_byte);
          out_byte <= pick_byte;
        end
      endcase
    end
  end

  // Drive the pins, low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.SCLK(clk), .RST(1'b0), .D0(out_byte[i]), .D1(out_byte[i+4]), .Q(rgmii_txd[i]));
  end
  ODDRX1F u_ctl (.SCLK(clk), .RST(1'b0), .D0(out_enable), .D1(out_enable), .Q(rgmii_tx_ctl));

  // Forward the 90-degree clock so TXC edges sit in the middle of each nibble
  ODDRX1F u_txc (.SCLK(clk_txc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
