// Receive parser and frame slots, clk_host

module eth_rx
  import host_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           abort,

  input  logic           fifo_empty,
  input  logic [10:0]    fifo_data,
  output logic           fifo_read,

  input  logic [47:0]    card_mac,
  input  logic [31:0]    card_ip,

  output logic           slot_ready,
  output logic [1:0]     head_slot,
  output rx_descriptor_t head_descriptor,
  input  logic           slot_release,

  output logic           ram_we,
  output logic [12:0]    ram_waddr,
  output logic [7:0]     ram_wdata,

  output logic           count_frame,
  output logic           count_fcs,
  output logic           count_length,
  output logic           count_checksum,
  output logic           count_dropped,
  output logic           count_overflow
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1518;

  localparam logic [31:0] CRC_START = crc32_byte(32'hFFFF_FFFF, 8'd0);

  // Drain the FIFO every cycle
  assign fifo_read = !fifo_empty;

  // Register the FIFO output before any logic. The distributed RAM read and
  // its multiplexer use most of a cycle on their own.
  logic        raw_valid;
  logic [10:0] raw;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      raw_valid <= 1'b0;
      raw       <= '0;
    end else begin
      raw_valid <= fifo_read && !abort;
      raw       <= fifo_data;
    end
  end

  // Register the first-byte strobe, so no parser enable waits for the
  // first-byte flag
  logic       in_start, in_first, in_last, in_error;
  logic [7:0] in_byte;

  // Give the sums their own copy of the byte, because the byte register
  // otherwise loads every field, compare and adder of the parser. Both sit
  // in one process with keep, because keep on the variables does not stop
  // synthesis from merging them, and keep on one alone lets the other merge
  // into it.
  logic [7:0] sum_byte;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_byte  <= '0;
      sum_byte <= '0;
    end else begin
      in_byte  <= raw[7:0];
      sum_byte <= raw[7:0];
    end
  end

  // Form the byte's share of the CRC a cycle early. The CRC step is linear,
  // so crc32_byte(c, d) = crc32_byte(c, 0) ^ crc32_byte(0, d).
  logic [31:0] crc_term;

  // Compare each byte with the card's addresses a cycle before it is parsed
  logic [5:0] mac_match;
  logic [3:0] ip_match;
  logic       broadcast_match;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_start        <= 1'b0;
      in_first        <= 1'b0;
      in_last         <= 1'b0;
      in_error        <= 1'b0;
      crc_term        <= '0;
      mac_match       <= '0;
      ip_match        <= '0;
      broadcast_match <= 1'b0;
    end else begin
      in_start <= raw_valid && !abort && raw[10];
      {in_first, in_last, in_error} <= raw[10:8];
      crc_term <= crc32_byte(32'd0, raw[7:0]);
      for (int i = 0; i < 6; i++) mac_match[i] <= raw[7:0] == card_mac[47 - 8 * i -: 8];
      for (int i = 0; i < 4; i++) ip_match[i] <= raw[7:0] == card_ip[31 - 8 * i -: 8];
      broadcast_match <= raw[7:0] == 8'hFF;
    end
  end

  // Slot ring, filled at tail and served from head
  logic [2:0] head, tail;
  wire        ring_full = (tail - head) == 3'd4;

  assign slot_ready = head != tail;
  assign head_slot  = head[1:0];

  // Parser state
  logic        active, middle;
  logic [11:0] count;
  logic [31:0] crc;
  logic        no_slot;
  logic        mac_ours, mac_broadcast;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [7:0]  ethertype_byte;
  logic        is_arp, is_ipv4, is_icmp, is_udp, protocol_icmp, protocol_udp;
  logic        arp_fields_ok;
  logic        ip_ours;
  logic        ip_header_ok, ip_judged;
  logic [15:0] ip_total;
  logic [16:0] ip_last, ip_fcs_last;
  logic        ip_open, ip_covered;
  logic        long_enough, too_long;
  logic        ip_total_ok, udp_length_ok;
  logic [31:0] pseudo_total;
  logic [19:0] ip_sum;
  logic [31:0] l4_sum;
  logic [18:0] pseudo_sum;
  logic        icmp_echo;
  logic [15:0] icmp_checksum;
  logic [15:0] peer_port;
  logic        port_ours;
  logic [15:0] udp_length;
  logic        udp_checksum_zero;
  logic [15:0] sequence_number;
  logic [7:0]  opcode;
  logic [7:0]  word_count;
  logic [31:0] address;

  wire [11:0] pos    = in_first ? 12'd0 : count;
  wire [7:0]  b      = in_byte;
  wire        take   = in_start || middle;

  // Mark positions 1 to 49 one-hot, a byte ahead, for the header fields
  logic [49:1] position_hot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)           position_hot <= '0;
    else if (in_start) position_hot <= 49'd1;
    else if (middle)   position_hot <= position_hot << 1;
  end

  // The position and the regions below are only read for later bytes, so
  // they need no gate on the first-byte flag
  // Position 11 is only passed along the shift
  /* verilator lint_off UNUSEDSIGNAL */
  wire [49:1] here = position_hot;
  /* verilator lint_on UNUSEDSIGNAL */

  // Flag the bytes of the wide shifted fields a byte ahead, so each field's
  // enable reads one flag instead of a run of positions
  logic mac_field, ip_field, address_field;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mac_field     <= 1'b0;
      ip_field      <= 1'b0;
      address_field <= 1'b0;
    end else if (in_start) begin
      mac_field     <= 1'b0;
      ip_field      <= 1'b0;
      address_field <= 1'b0;
    end else if (middle) begin
      mac_field     <= |here[10:5] || (is_arp && |here[26:21]);
      ip_field      <= (is_arp && |here[30:27]) || (is_ipv4 && |here[28:25]);
      address_field <= is_udp && |here[48:45];
    end
  end

  // Compare a byte with the card's addresses by position
  wire mac_byte_ok = (here[1] && mac_match[1]) || (here[2] && mac_match[2]) ||
                     (here[3] && mac_match[3]) || (here[4] && mac_match[4]) ||
                     (here[5] && mac_match[5]);
  wire ip_byte_ok  = ((here[30] || here[38]) && ip_match[0]) ||
                     ((here[31] || here[39]) && ip_match[1]) ||
                     ((here[32] || here[40]) && ip_match[2]) ||
                     ((here[33] || here[41]) && ip_match[3]);

  // Regions of the frame by position, registered a byte ahead so no carry
  // chain sits between the position and the sums
  logic [5:0] region;
  wire        from_14 = region[0];
  wire        from_20 = region[1];
  wire        from_26 = region[2];
  wire        from_34 = region[3];
  wire        from_38 = region[4];
  wire        from_50 = region[5];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      region <= '0;
    end else if (in_start) begin
      region <= '0;
    end else if (middle) begin
      if (here[13]) region[0] <= 1'b1;
      if (here[19]) region[1] <= 1'b1;
      if (here[25]) region[2] <= 1'b1;
      if (here[33]) region[3] <= 1'b1;
      if (here[37]) region[4] <= 1'b1;
      if (here[49]) region[5] <= 1'b1;
    end
  end

  // Store the payload of an accepted kind. The address is only used with a
  // write, which never comes with the first byte, so it takes the count.
  wire        icmp_data   = is_icmp && from_38;
  wire        udp_data    = is_udp && from_50;
  wire [10:0] data_offset = count[10:0] - (is_icmp ? 11'd38 : 11'd50);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ram_we    <= 1'b0;
      ram_waddr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_we    <= middle && !no_slot && ip_open && !too_long && (icmp_data || udp_data);
      ram_waddr <= {tail[1:0], data_offset};
      ram_wdata <= b;
    end
  end

  // Follow the frame from its first byte to its last. The flag of a later
  // byte of an open frame is registered, not formed from the frame flag and
  // the byte strobe, because it enables hundreds of parser registers.
  wire active_next = abort ? 1'b0 : in_start ? !in_last : (middle && in_last) ? 1'b0 : active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active <= 1'b0;
      middle <= 1'b0;
    end else begin
      active <= active_next;
      middle <= raw_valid && !abort && !raw[10] && active_next;
    end
  end

  // Run the CRC, the count, the sums and the verdicts of each frame
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count             <= '0;
      crc               <= '1;
      no_slot           <= 1'b0;
      mac_ours          <= 1'b0;
      mac_broadcast     <= 1'b0;
      arp_fields_ok     <= 1'b0;
      ip_ours           <= 1'b0;
      ip_header_ok      <= 1'b0;
      ip_sum            <= '0;
      l4_sum            <= '0;
      pseudo_sum        <= '0;
      icmp_echo         <= 1'b0;
      port_ours         <= 1'b0;
    end else if (in_start) begin
      crc           <= CRC_START ^ crc_term;
      count         <= 12'd1;
      no_slot       <= ring_full;
      mac_ours      <= mac_match[0];
      mac_broadcast <= broadcast_match;
      arp_fields_ok <= 1'b1;
      ip_ours       <= 1'b1;
      ip_header_ok  <= 1'b1;
      ip_sum        <= '0;
      l4_sum        <= '0;
      pseudo_sum    <= '0;
      icmp_echo     <= 1'b1;
      port_ours     <= 1'b1;
    end else if (middle) begin
      crc <= crc32_byte(crc, 8'd0) ^ crc_term;
      if (count != 12'hFFF) count <= count + 12'd1;

      if (|here[5:1]) begin
        mac_ours      <= mac_ours && mac_byte_ok;
        mac_broadcast <= mac_broadcast && broadcast_match;
      end

      if (is_arp) begin
        if (|here[21:14])
          arp_fields_ok <= arp_fields_ok && b == (here[15] || here[21] ? 8'h01 :
                                                  here[16] ? 8'h08 :
                                                  here[18] ? 8'h06 :
                                                  here[19] ? 8'h04 : 8'h00);
        if (|here[41:38])
          ip_ours <= ip_ours && ip_byte_ok;
      end

      if (is_ipv4) begin
        if (from_14 && !from_34)
          ip_sum <= ip_sum + (count[0] ? {12'd0, sum_byte} : {4'd0, sum_byte, 8'd0});
        if (here[14]) ip_header_ok <= ip_header_ok && b == 8'h45;
        if (here[20]) ip_header_ok <= ip_header_ok && (b & 8'hBF) == 8'h00;
        if (here[21]) ip_header_ok <= ip_header_ok && b == 8'h00;
        if (from_26 && !from_34)
          pseudo_sum <= pseudo_sum + (count[0] ? {11'd0, sum_byte} : {3'd0, sum_byte, 8'd0});
        if (|here[33:30])
          ip_ours <= ip_ours && ip_byte_ok;
        if (from_34 && ip_open)
          l4_sum <= l4_sum + (count[0] ? {24'd0, sum_byte} : {16'd0, sum_byte, 8'd0});
      end

      if (is_icmp && (here[34] || here[35])) icmp_echo <= icmp_echo && b == (here[34] ? 8'd8 : 8'd0);

      if (is_udp && (here[36] || here[37]))
        port_ours <= port_ours && b == (here[36] ? REGISTER_PORT[15:8] : REGISTER_PORT[7:0]);
    end
  end

  // Capture the header fields. Every field is taken by its own one-hot
  // position, without a priority chain, because only one position bit is
  // ever set. The fields need no start value, because each frame loads
  // every field that its kind uses before its last byte.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      peer_mac          <= '0;
      peer_ip           <= '0;
      ethertype_byte    <= '0;
      is_arp            <= 1'b0;
      is_ipv4           <= 1'b0;
      is_icmp           <= 1'b0;
      is_udp            <= 1'b0;
      protocol_icmp     <= 1'b0;
      protocol_udp      <= 1'b0;
      ip_total          <= '0;
      icmp_checksum     <= '0;
      peer_port         <= '0;
      udp_length        <= '0;
      udp_checksum_zero <= 1'b0;
      sequence_number   <= '0;
      opcode            <= '0;
      word_count        <= '0;
      address           <= '0;
    end else if (middle) begin
      // Ethernet header
      if (mac_field) peer_mac <= {peer_mac[39:0], b};

      // Register the frame kinds with the bytes that set them. An ICMP or UDP
      // frame is an IPv4 frame with that protocol, as if the flags were
      // decoded from the ethertype and protocol registers.
      if (here[12] || here[13]) begin
        ethertype_byte <= b;
        is_arp         <= {ethertype_byte, b} == 16'h0806;
        is_ipv4        <= {ethertype_byte, b} == 16'h0800;
        is_icmp        <= {ethertype_byte, b} == 16'h0800 && protocol_icmp;
        is_udp         <= {ethertype_byte, b} == 16'h0800 && protocol_udp;
      end

      // ARP sender addresses and the IPv4 source address
      if (ip_field) peer_ip <= {peer_ip[23:0], b};

      // IPv4 header
      if (is_ipv4) begin
        if (here[16] || here[17]) ip_total <= {ip_total[7:0], b};
        if (here[23]) begin
          protocol_icmp <= b == 8'd1;
          protocol_udp  <= b == 8'd17;
          is_icmp       <= b == 8'd1;
          is_udp        <= b == 8'd17;
        end
      end

      // ICMP echo request
      if (is_icmp && (here[36] || here[37])) icmp_checksum <= {icmp_checksum[7:0], b};

      // UDP header and request header
      if (is_udp) begin
        if (here[34] || here[35]) peer_port <= {peer_port[7:0], b};
        if (here[38] || here[39]) udp_length <= {udp_length[7:0], b};
        if (here[40] || here[41]) udp_checksum_zero <= (here[40] || udp_checksum_zero) && b == 8'd0;
        if (here[42] || here[43]) sequence_number <= {sequence_number[7:0], b};
        if (here[44]) opcode <= b;
        if (here[45]) word_count <= b;
        if (address_field) address <= {address[23:0], b};
      end
    end
  end

  // Track the lengths a byte at a time, so the last byte only compares
  // registered values with its own position
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ip_last       <= '0;
      ip_fcs_last   <= '0;
      ip_open       <= 1'b0;
      ip_covered    <= 1'b0;
      long_enough   <= 1'b0;
      too_long      <= 1'b0;
      ip_total_ok   <= 1'b0;
      udp_length_ok <= 1'b0;
      pseudo_total  <= '0;
      ip_judged     <= 1'b0;
    end else begin
      // The header verdict is final from position 21, long before the last
      // byte of any frame that is not already too short
      ip_judged     <= is_ipv4 && ip_header_ok;
      ip_last       <= 17'd13 + {1'b0, ip_total};
      ip_fcs_last   <= 17'd17 + {1'b0, ip_total};
      ip_total_ok   <= ip_total >= 16'd28;
      pseudo_total  <= {13'd0, pseudo_sum} + {16'd0, udp_length} + 32'd17;
      udp_length_ok <= udp_length == ip_total - 16'd20 && udp_length >= 16'd16;
      if (in_start) begin
        ip_open     <= 1'b1;
        ip_covered  <= 1'b0;
        long_enough <= 1'b0;
        too_long    <= 1'b0;
      end else if (middle) begin
        // The IPv4 limits hold this frame's values from position 19 on
        if (from_20 && {5'd0, count} == ip_last)     ip_open    <= 1'b0;
        if (from_20 && {5'd0, count} == ip_fcs_last) ip_covered <= 1'b1;
        if (count == 12'(MIN_FRAME - 1))  long_enough <= 1'b1;
        if (count == 12'(MAX_FRAME))      too_long    <= 1'b1;
      end
    end
  end

  // Classify at the last byte
  wire        frame_end    = take && in_last;

  // Judge the lengths in four parts, joined a cycle later. The IPv4 and UDP
  // lengths are read at the offsets of a 20-byte header, so they are judged
  // only for a header that the header check accepts, and any other IPv4
  // frame counts as dropped.
  wire short_bad = !(long_enough || pos == 12'(MIN_FRAME - 1));
  wire long_bad  = too_long || pos == 12'(MAX_FRAME);
  wire ip_bad    = ip_judged && (!ip_total_ok || !(ip_covered || {5'd0, pos} == ip_fcs_last));
  wire udp_bad   = ip_judged && is_udp && !udp_length_ok;

  wire destination_ok =
      (is_arp && (mac_ours || mac_broadcast) && arp_fields_ok && ip_ours) ||
      (is_ipv4 && mac_ours && ip_header_ok && ip_ours &&
       ((is_icmp && icmp_echo) || (is_udp && port_ours)));

  logic           decide;
  logic           decide_error, decide_destination_bad, decide_no_slot;
  logic [3:0]     decide_length_bad;
  logic           decide_ipv4, decide_check_l4;
  logic [19:0]    decide_ip_sum;
  logic [31:0]    decide_l4_sum;
  rx_descriptor_t decide_descriptor;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decide                 <= 1'b0;
      decide_error           <= 1'b0;
      decide_length_bad      <= '0;
      decide_destination_bad <= 1'b0;
      decide_no_slot         <= 1'b0;
      decide_ipv4            <= 1'b0;
      decide_check_l4        <= 1'b0;
      decide_ip_sum          <= '0;
      decide_l4_sum          <= '0;
      decide_descriptor      <= '0;
    end else begin
      decide                 <= frame_end && !abort;
      decide_error           <= in_error;
      decide_length_bad      <= {short_bad, long_bad, ip_bad, udp_bad};
      decide_destination_bad <= !destination_ok;
      decide_no_slot         <= no_slot;
      decide_ipv4            <= is_ipv4;
      decide_check_l4        <= is_icmp || (is_udp && !udp_checksum_zero);
      decide_ip_sum          <= ip_sum;
      decide_l4_sum          <= l4_sum + (is_udp ? pseudo_total : 32'd0);

      decide_descriptor.kind          <= is_arp ? FRAME_ARP : is_icmp ? FRAME_ICMP : FRAME_UDP;
      decide_descriptor.peer_mac      <= peer_mac;
      decide_descriptor.peer_ip       <= peer_ip;
      decide_descriptor.peer_port     <= peer_port;
      decide_descriptor.sequence_number      <= sequence_number;
      decide_descriptor.opcode        <= opcode;
      decide_descriptor.count         <= word_count;
      decide_descriptor.address       <= address;
      decide_descriptor.data_length   <= is_icmp ? 11'(ip_total - 16'd24) : 11'(udp_length - 16'd16);
      decide_descriptor.icmp_checksum <= icmp_checksum;
    end
  end

  // A one's complement sum is all ones exactly when its first fold gives
  // 0x0FFFF or 0x1FFFE, which saves the second carry chain
  function automatic logic sums_to_ones(input logic [31:0] sum);
    logic [16:0] folded;
    folded = {1'b0, sum[15:0]} + {1'b0, sum[31:16]};
    return folded == 17'h0FFFF || folded == 17'h1FFFE;
  endfunction

  // Fold the checksums one cycle later. The CRC register still holds the
  // last byte's value here, because the frame end always loads it.
  logic judge, judge_fcs_bad, judge_length_bad, judge_destination_bad, judge_no_slot;
  logic judge_ip_sum_ok, judge_l4_sum_ok, judge_clean;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      judge                 <= 1'b0;
      judge_fcs_bad         <= 1'b0;
      judge_length_bad      <= 1'b0;
      judge_destination_bad <= 1'b0;
      judge_no_slot         <= 1'b0;
      judge_ip_sum_ok       <= 1'b0;
      judge_l4_sum_ok       <= 1'b0;
      judge_clean           <= 1'b0;
    end else begin
      judge                 <= decide && !abort;
      judge_fcs_bad         <= decide_error || crc != CRC_RESIDUE;
      judge_length_bad      <= |decide_length_bad;
      judge_destination_bad <= decide_destination_bad;
      judge_no_slot         <= decide_no_slot;
      judge_ip_sum_ok       <= !decide_ipv4 || sums_to_ones({12'd0, decide_ip_sum});
      judge_l4_sum_ok       <= !decide_check_l4 || sums_to_ones(decide_l4_sum);
      judge_clean           <= decide && !abort && !(|decide_length_bad) && !decide_destination_bad &&
                               !decide_no_slot;
    end
  end

  // Count and commit
  wire headers_ok = !judge_fcs_bad && !judge_length_bad && !judge_destination_bad;
  wire sums_ok    = judge_ip_sum_ok && judge_l4_sum_ok;

  // Join the registered parts so the slot commit has a single gate ahead of
  // its wide fan-out
  wire accept     = judge_clean && !judge_fcs_bad && sums_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_frame    <= 1'b0;
      count_fcs      <= 1'b0;
      count_length   <= 1'b0;
      count_checksum <= 1'b0;
      count_dropped  <= 1'b0;
      count_overflow <= 1'b0;
    end else begin
      count_fcs      <= judge && judge_fcs_bad;
      count_length   <= judge && !judge_fcs_bad && judge_length_bad;
      count_dropped  <= judge && !judge_fcs_bad && !judge_length_bad && judge_destination_bad;
      count_checksum <= judge && headers_ok && !sums_ok;
      count_overflow <= judge && headers_ok && sums_ok && judge_no_slot;
      count_frame    <= accept;
    end
  end

  // Commit an accepted frame a cycle after its verdict, with one copy of the
  // write strobe, the write slot and the read slot per quarter of the
  // descriptors, so no register drives all of their enables or read
  // selects. The descriptor still holds then, because the next frame loads no
  // field before its sixth byte. Keep stops synthesis from merging the
  // copies. The four descriptors are flip-flops, not a distributed RAM: a
  // write address register placed in the RAM's own slice left a hold path
  // below the clock skew allowance.
  localparam int DESCRIPTOR_W = $bits(rx_descriptor_t);
  localparam int QUARTERS     = 4;
  localparam int QUARTER_W    = (DESCRIPTOR_W + QUARTERS - 1) / QUARTERS;

  wire  [DESCRIPTOR_W-1:0] descriptor_in = decide_descriptor;
  logic [DESCRIPTOR_W-1:0] descriptor_out;
  logic                    commit;

  for (genvar q = 0; q < QUARTERS; q++) begin : descriptor_quarter
    localparam int LOW   = q * QUARTER_W;
    localparam int WIDTH = q == QUARTERS - 1 ? DESCRIPTOR_W - LOW : QUARTER_W;

    logic                  write;
    logic [1:0]            slot;
    logic [1:0]            read_slot;
    logic [3:0][WIDTH-1:0] entries;

    // slot holds tail[1:0] of the cycle before, which is tail[1:0] itself
    // whenever write is high, and read_slot counts as head[1:0] does
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        write     <= 1'b0;
        slot      <= '0;
        read_slot <= '0;
      end else begin
        write <= accept;
        slot  <= tail[1:0];
        if (slot_release) read_slot <= read_slot + 2'd1;
      end
    end

    // A packed vector, so that synthesis infers no memory
    always_ff @(posedge clk) begin
      for (int e = 0; e < 4; e++) begin
        if (write && slot == 2'(e)) entries[e] <= descriptor_in[LOW +: WIDTH];
      end
    end

    assign descriptor_out[LOW +: WIDTH] = entries[read_slot];
  end

  assign head_descriptor = rx_descriptor_t'(descriptor_out);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      commit <= 1'b0;
      head   <= '0;
      tail   <= '0;
    end else begin
      commit <= accept;
      if (commit)       tail <= tail + 3'd1;
      if (slot_release) head <= head + 3'd1;
    end
  end

endmodule
