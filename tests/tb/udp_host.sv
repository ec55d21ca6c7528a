// UDP host with the register protocol

module udp_host (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;

  localparam logic [15:0] CARD_PORT = 16'd19792;
  localparam int          RING      = 64;
  localparam int          MAX_WORDS = 256;

  rgmii_port #(.NAME("host")) port (
    .out_clk(rxc), .out_ctl(rx_ctl), .out_data(rxd),
    .in_clk(txc),  .in_ctl(tx_ctl),  .in_data(txd));

  // Addresses
  logic [47:0] host_mac  = 48'h02_00_00_00_00_02;
  logic [31:0] host_ip   = 32'hC0A8_3201;
  logic [15:0] host_port = 16'd40000;
  logic [47:0] card_mac  = 48'h02_00_50_49_4D_01;
  logic [31:0] card_ip   = 32'hC0A8_3202;

  // Request bookkeeping per sequence number
  logic [15:0] next_seq = 16'd1;
  logic [7:0]  request_op      [65536];
  logic [31:0] request_address [65536];
  logic [7:0]  request_count   [65536];
  bit          request_sent    [65536];
  int          response_count  [65536];

  // Responses, kept in a ring
  int          ring_next = 0;
  int          ring_size = RING;
  logic [15:0] ring_seq    [RING];
  bit          ring_valid  [RING];
  logic [7:0]  ring_status [RING];
  int          ring_words  [RING];
  logic [31:0] ring_data   [RING][MAX_WORDS];
  real         ring_time   [RING];

  // Results of the last finished request
  logic [7:0]  last_status;
  bit          last_ok;
  logic [31:0] last_data [MAX_WORDS];
  real         last_latency;
  real         timeout_ns = 200_000.0;

  int requests  = 0;
  int responses = 0;
  int duplicates = 0;
  int unexpected = 0;
  int arp_requests = 0;
  int other_frames = 0;
  int frames_seen = 0;
  logic [15:0] ip_id = 16'h100;

  // Report stream destination as written to the card, and the datagrams received from it
  localparam int REPORTS     = 64;
  localparam int MAX_RECORDS = 128;

  bit          report_open = 0;
  logic [47:0] report_mac  = 48'h02_00_00_00_00_03;
  logic [31:0] report_ip   = 32'hC0A8_3203;
  logic [15:0] report_port = 16'd40100;

  int           reports_received = 0;
  int           report_frames    = 0;
  logic [15:0]  report_seq        [REPORTS];
  logic [7:0]   report_generation [REPORTS];
  logic [7:0]   report_flags      [REPORTS];
  logic [15:0]  report_pulse      [REPORTS];
  int           report_count      [REPORTS];
  int           report_pieces     [REPORTS];
  int           report_bytes      [REPORTS];
  logic [189:0] report_record     [REPORTS][MAX_RECORDS];

  // Build a whole Ethernet, IPv4 and UDP frame in the port's stage
  logic [7:0] payload [1600];

  // Fault of the next frame: 1 IPv4 header checksum, 2 UDP checksum, 3 UDP length two bytes too long, 4 port 19793,
  // 5 payload padded to 1,500 bytes, 6 FCS
  int frame_fault = 0;

  task automatic send_udp(input int length, input logic [15:0] destination_port);
    int          total;
    logic [31:0] sum;
    if (frame_fault == 4) destination_port++;
    if (frame_fault == 5) begin
      for (int i = length; i < 1500; i++) payload[i] = 8'h00;
      length = 1500;
    end
    if (frame_fault == 6) port.corrupt_next_fcs = 1;
    total = 20 + 8 + length;
    for (int i = 0; i < 6; i++) port.stage[i]     = card_mac[8*(5-i) +: 8];
    for (int i = 0; i < 6; i++) port.stage[6 + i] = host_mac[8*(5-i) +: 8];
    port.stage[12] = 8'h08;
    port.stage[13] = 8'h00;

    // IPv4 header
    port.stage[14] = 8'h45;
    port.stage[15] = 8'h00;
    port.stage[16] = total[15:8];
    port.stage[17] = total[7:0];
    port.stage[18] = ip_id[15:8];
    port.stage[19] = ip_id[7:0];
    ip_id++;
    port.stage[20] = 8'h40;
    port.stage[21] = 8'h00;
    port.stage[22] = 8'd64;
    port.stage[23] = 8'd17;
    port.stage[24] = 8'h00;
    port.stage[25] = 8'h00;
    for (int i = 0; i < 4; i++) port.stage[26 + i] = host_ip[8*(3-i) +: 8];
    for (int i = 0; i < 4; i++) port.stage[30 + i] = card_ip[8*(3-i) +: 8];
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {port.stage[i], port.stage[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    port.stage[24] = ~sum[15:8];
    port.stage[25] = ~sum[7:0] ^ ((frame_fault == 1) ? 8'h01 : 8'h00);

    // UDP header and payload, checksum over the pseudo-header
    port.stage[34] = host_port[15:8];
    port.stage[35] = host_port[7:0];
    port.stage[36] = destination_port[15:8];
    port.stage[37] = destination_port[7:0];
    port.stage[38] = 8'(((8 + length) >> 8));
    port.stage[39] = 8'((8 + length));
    port.stage[40] = 8'h00;
    port.stage[41] = 8'h00;
    for (int i = 0; i < length; i++) port.stage[42 + i] = payload[i];
    sum = host_ip[31:16] + host_ip[15:0] + card_ip[31:16] + card_ip[15:0] + 32'd17 + 32'(8 + length);
    for (int i = 34; i < 42 + length; i += 2)
      sum += {port.stage[i], (i + 1 < 42 + length) ? port.stage[i+1] : 8'h00};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum[15:0] == 16'hFFFF) sum = 0;
    port.stage[40] = ~sum[15:8];
    port.stage[41] = ~sum[7:0];
    if (frame_fault == 2) port.stage[41] ^= ({port.stage[40], port.stage[41] ^ 8'h10} == 16'h0) ? 8'h20 : 8'h10;
    if (frame_fault == 3) port.stage[39] = port.stage[39] + 8'd2;
    frame_fault = 0;
    port.send_staged(42 + length);
  endtask

  // Queue one register protocol request; data words come from write_data
  logic [31:0] write_data [128];

  // Data words of the next request when they must not follow its opcode and count
  int raw_words = -1;

  task automatic queue_request(input logic [7:0] op, input int count, input logic [31:0] address,
                               output logic [15:0] seq);
    int length;
    seq = next_seq;
    next_seq++;
    if (next_seq == 0) next_seq = 1;
    payload[0] = seq[15:8];
    payload[1] = seq[7:0];
    payload[2] = op;
    payload[3] = 8'(count);
    for (int i = 0; i < 4; i++) payload[4 + i] = address[8*(3-i) +: 8];
    length = 8;
    if (op == 8'd2 || raw_words >= 0) begin
      if (raw_words >= 0) length = 8 + 4 * raw_words;
      else                length = 8 + 4 * count;
      for (int w = 0; w < (length - 8) / 4; w++)
        for (int i = 0; i < 4; i++) payload[8 + 4*w + i] = write_data[w][8*(3-i) +: 8];
    end
    raw_words = -1;
    request_op[seq]      = op;
    request_address[seq] = address;
    request_count[seq]   = 8'(count);
    request_sent[seq]    = 1;
    response_count[seq]  = 0;
    requests++;
    send_udp(length, CARD_PORT);
  endtask

  // Wait for the response to seq; found is clear on a time-out
  task automatic await_response(input logic [15:0] seq, input real limit_ns, output bit found);
    real start;
    start = $realtime;
    found = 0;
    while (!found && $realtime - start < limit_ns) begin
      for (int r = 0; r < ring_size; r++) begin
        if (ring_valid[r] && ring_seq[r] == seq) begin
          found        = 1;
          ring_valid[r] = 0;
          last_status  = ring_status[r];
          last_latency = ring_time[r] - start;
          for (int w = 0; w < ring_words[r]; w++) last_data[w] = ring_data[r][w];
        end
      end
      if (!found) #50;
    end
  endtask

  // One process builds every request frame, so each call site stays small in the compiled model.
  // Building takes no simulated time, so no caller waits long for the agent.
  bit          agent_busy = 0;
  bit          agent_go   = 0;
  bit          agent_done = 0;
  logic [7:0]  agent_op;
  int          agent_count;
  logic [31:0] agent_address;
  logic [15:0] agent_seq;

  initial begin
    forever begin
      wait (agent_go);
      agent_go = 0;
      queue_request(agent_op, agent_count, agent_address, agent_seq);
      agent_done = 1;
    end
  end

  // Take the agent; a caller that fills write_data must hold it first
  task automatic claim();
    while (agent_busy) wait (!agent_busy);
    agent_busy = 1;
  endtask

  task automatic call_agent();
    agent_go = 1;
    wait (agent_done);
    agent_done = 0;
    agent_busy = 0;
  endtask

  task automatic send_claimed(input logic [7:0] op, input int count, input logic [31:0] address,
                              output logic [15:0] seq);
    agent_op      = op;
    agent_count   = count;
    agent_address = address;
    call_agent();
    seq = agent_seq;
  endtask

  task automatic send_request(input logic [7:0] op, input int count, input logic [31:0] address,
                              output logic [15:0] seq);
    claim();
    send_claimed(op, count, address, seq);
  endtask

  // Results stay in last_status and last_data until the next call
  task automatic wait_response(input logic [15:0] seq, input real limit_ns, output bit found);
    await_response(seq, limit_ns, found);
  endtask

  // Plain accesses; a time-out or an error status fails the test
  task automatic reg_write(input logic [31:0] address, input logic [31:0] value);
    logic [15:0] seq;
    bit          found;
    claim();
    write_data[0] = value;
    send_claimed(8'd2, 1, address, seq);
    wait_response(seq, timeout_ns, found);
    if (!found) fail($sformatf("host: write of %h to %h timed out (seq %0d)", value, address, seq));
    else if (last_status != 0) fail($sformatf("host: write of %h to %h returned status %0d", value, address, last_status));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] value);
    logic [15:0] seq;
    bit          found;
    send_request(8'd1, 1, address, seq);
    wait_response(seq, timeout_ns, found);
    value   = 32'hXXXX_XXXX;
    last_ok = 0;
    if (!found) fail($sformatf("host: read of %h timed out (seq %0d)", address, seq));
    else if (last_status != 0) fail($sformatf("host: read of %h returned status %0d", address, last_status));
    else begin
      value   = last_data[0];
      last_ok = 1;
    end
  endtask

  // Map words come back as I then Q in last_data[2w] and last_data[2w+1]
  task automatic map_read(input int first_word, input int count, output bit ok);
    logic [15:0] seq;
    bit          found;
    ok = 0;
    send_request(8'd3, count, 32'(first_word), seq);
    wait_response(seq, timeout_ns, found);
    if (!found) fail($sformatf("host: map read of %0d words at %0d timed out (seq %0d)", count, first_word, seq));
    else if (last_status != 0) fail($sformatf("host: map read at %0d returned status %0d", first_word, last_status));
    else ok = 1;
  endtask

  // Access that may legally fail; the caller judges the status
  task automatic try_access(input logic [7:0] op, input logic [31:0] address, input logic [31:0] value,
                            input real limit_ns, output bit found, output logic [7:0] status,
                            output logic [31:0] data);
    logic [15:0] seq;
    claim();
    write_data[0] = value;
    send_claimed(op, 1, address, seq);
    wait_response(seq, limit_ns, found);
    status = last_status;
    data   = last_data[0];
  endtask

  // Receive path
  logic [7:0] rx [2048];
  int         rx_length;

  task automatic send_arp_reply(input logic [47:0] target_mac, input logic [31:0] target_ip);
    for (int i = 0; i < 6; i++) port.stage[i]     = target_mac[8*(5-i) +: 8];
    for (int i = 0; i < 6; i++) port.stage[6 + i] = host_mac[8*(5-i) +: 8];
    port.stage[12] = 8'h08; port.stage[13] = 8'h06;
    port.stage[14] = 8'h00; port.stage[15] = 8'h01;
    port.stage[16] = 8'h08; port.stage[17] = 8'h00;
    port.stage[18] = 8'd6;  port.stage[19] = 8'd4;
    port.stage[20] = 8'h00; port.stage[21] = 8'h02;
    for (int i = 0; i < 6; i++) port.stage[22 + i] = host_mac[8*(5-i) +: 8];
    for (int i = 0; i < 4; i++) port.stage[28 + i] = host_ip[8*(3-i) +: 8];
    for (int i = 0; i < 6; i++) port.stage[32 + i] = target_mac[8*(5-i) +: 8];
    for (int i = 0; i < 4; i++) port.stage[38 + i] = target_ip[8*(3-i) +: 8];
    port.send_staged(42);
  endtask

  // ARP request from the host, broadcast or to the card's MAC
  int arp_replies = 0;

  task automatic send_arp_request(input logic [31:0] target_ip, input bit broadcast);
    for (int i = 0; i < 6; i++) port.stage[i]     = broadcast ? 8'hFF : card_mac[8*(5-i) +: 8];
    for (int i = 0; i < 6; i++) port.stage[6 + i] = host_mac[8*(5-i) +: 8];
    port.stage[12] = 8'h08; port.stage[13] = 8'h06;
    port.stage[14] = 8'h00; port.stage[15] = 8'h01;
    port.stage[16] = 8'h08; port.stage[17] = 8'h00;
    port.stage[18] = 8'd6;  port.stage[19] = 8'd4;
    port.stage[20] = 8'h00; port.stage[21] = 8'h01;
    for (int i = 0; i < 6; i++) port.stage[22 + i] = host_mac[8*(5-i) +: 8];
    for (int i = 0; i < 4; i++) port.stage[28 + i] = host_ip[8*(3-i) +: 8];
    for (int i = 0; i < 6; i++) port.stage[32 + i] = 8'h00;
    for (int i = 0; i < 4; i++) port.stage[38 + i] = target_ip[8*(3-i) +: 8];
    port.send_staged(42);
  endtask

  // ICMP echo request; the reply must return identifier, sequence number and data
  int          echo_replies = 0;
  logic [15:0] echo_identifier;
  logic [15:0] echo_number;
  int          echo_length;
  logic [7:0]  echo_data [1024];

  task automatic send_echo_request(input logic [15:0] identifier, input logic [15:0] number, input int length,
                                   input bit bad_checksum);
    int          total;
    logic [31:0] sum;
    total = 20 + 8 + length;
    echo_identifier = identifier;
    echo_number     = number;
    echo_length     = length;
    for (int i = 0; i < 6; i++) port.stage[i]     = card_mac[8*(5-i) +: 8];
    for (int i = 0; i < 6; i++) port.stage[6 + i] = host_mac[8*(5-i) +: 8];
    port.stage[12] = 8'h08; port.stage[13] = 8'h00;
    port.stage[14] = 8'h45; port.stage[15] = 8'h00;
    port.stage[16] = total[15:8]; port.stage[17] = total[7:0];
    port.stage[18] = ip_id[15:8]; port.stage[19] = ip_id[7:0];
    ip_id++;
    port.stage[20] = 8'h00; port.stage[21] = 8'h00;
    port.stage[22] = 8'd64; port.stage[23] = 8'd1;
    port.stage[24] = 8'h00; port.stage[25] = 8'h00;
    for (int i = 0; i < 4; i++) port.stage[26 + i] = host_ip[8*(3-i) +: 8];
    for (int i = 0; i < 4; i++) port.stage[30 + i] = card_ip[8*(3-i) +: 8];
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {port.stage[i], port.stage[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    port.stage[24] = ~sum[15:8];
    port.stage[25] = ~sum[7:0];

    // Echo request: type 8, code 0, checksum over the whole message
    port.stage[34] = 8'd8; port.stage[35] = 8'd0;
    port.stage[36] = 8'h00; port.stage[37] = 8'h00;
    port.stage[38] = identifier[15:8]; port.stage[39] = identifier[7:0];
    port.stage[40] = number[15:8]; port.stage[41] = number[7:0];
    for (int i = 0; i < length; i++) begin
      echo_data[i] = 8'(identifier + 16'(7 * i));
      port.stage[42 + i] = echo_data[i];
    end
    sum = 0;
    for (int i = 34; i < 42 + length; i += 2) sum += {port.stage[i], (i + 1 < 42 + length) ? port.stage[i+1] : 8'h00};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    port.stage[36] = ~sum[15:8];
    port.stage[37] = ~sum[7:0] ^ (bad_checksum ? 8'h04 : 8'h00);
    port.send_staged(42 + length);
  endtask

  // Echo reply: type 0, code 0, a good checksum, and the request's identifier, number and data
  task automatic parse_echo_reply(input int base, input int length);
    logic [31:0] sum;
    echo_replies++;
    sum = 0;
    for (int i = base; i < base + length; i += 2) sum += {rx[i], (i + 1 < base + length) ? rx[i+1] : 8'h00};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (rx[base] != 8'd0 || rx[base+1] != 8'd0 || sum[15:0] != 16'hFFFF) begin
      fail($sformatf("host: ICMP reply of type %0d, code %0d, checksum sum %h", rx[base], rx[base+1], sum[15:0]));
      return;
    end
    if ({rx[base+4], rx[base+5]} != echo_identifier || {rx[base+6], rx[base+7]} != echo_number ||
        length != 8 + echo_length) begin
      fail($sformatf("host: echo reply %h/%0d with %0d data bytes, request was %h/%0d with %0d",
                     {rx[base+4], rx[base+5]}, {rx[base+6], rx[base+7]}, length - 8, echo_identifier, echo_number,
                     echo_length));
      return;
    end
    for (int i = 0; i < echo_length; i++)
      if (rx[base + 8 + i] !== echo_data[i]) begin
        fail($sformatf("host: echo reply data byte %0d is %h, request had %h", i, rx[base + 8 + i], echo_data[i]));
        return;
      end
  endtask

  function automatic logic [47:0] mac_at(int offset);
    return {rx[offset], rx[offset+1], rx[offset+2], rx[offset+3], rx[offset+4], rx[offset+5]};
  endfunction

  function automatic logic [31:0] word_at(int offset);
    return {rx[offset], rx[offset+1], rx[offset+2], rx[offset+3]};
  endfunction

  // Report datagrams, reassembled one at a time from fragments sent in order
  logic [7:0]  datagram [3200];
  int          datagram_length = 0;
  int          datagram_pieces = 0;
  bit          datagram_open   = 0;
  logic [15:0] datagram_id;

  task automatic parse_report_frame();
    int          total;
    int          piece;
    int          offset;
    bit          more;
    logic [31:0] sum;
    report_frames++;
    if (!report_open) begin
      fail($sformatf("host: report frame to %h, %h while REPORT_PORT is 0", mac_at(0), word_at(30)));
      return;
    end
    if (mac_at(0) !== report_mac) begin
      fail($sformatf("host: report frame to MAC %h, REPORT_MAC is %h", mac_at(0), report_mac));
      return;
    end

    // IPv4 header, with the frame padded only up to the minimum
    total = {rx[16], rx[17]};
    if (rx[14] != 8'h45 || total < 28 || rx_length != ((14 + total < 60) ? 60 : 14 + total)) begin
      fail($sformatf("host: report frame of %0d bytes with IPv4 version and length %h, total length %0d", rx_length,
                     rx[14], total));
      return;
    end
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {rx[i], rx[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum[15:0] != 16'hFFFF) begin
      fail($sformatf("host: report frame with a wrong IPv4 header checksum (sum %h)", sum[15:0]));
      return;
    end
    if (rx[23] != 8'd17 || word_at(26) !== card_ip || word_at(30) !== report_ip) begin
      fail($sformatf("host: report frame of protocol %0d from %h to %h, expected UDP from %h to %h", rx[23],
                     word_at(26), word_at(30), card_ip, report_ip));
      return;
    end

    // Fragment fields
    more   = rx[20][5];
    offset = 8 * int'({rx[20][4:0], rx[21]});
    piece  = total - 20;
    if (rx[20][7] || piece > 1480 || (more && piece % 8 != 0) || offset + piece > 3200) begin
      fail($sformatf("host: report fragment with flags %b, offset %0d and %0d bytes", rx[20][7:5], offset, piece));
      datagram_open = 0;
      return;
    end
    if (offset == 0) begin
      if (datagram_open) fail($sformatf("host: report datagram %h ended after %0d bytes", datagram_id, datagram_length));
      datagram_open   = 1;
      datagram_id     = {rx[18], rx[19]};
      datagram_length = 0;
      datagram_pieces = 0;
    end else if (!datagram_open || {rx[18], rx[19]} != datagram_id || offset != datagram_length) begin
      fail($sformatf("host: report fragment %h at offset %0d, expected %h at %0d", {rx[18], rx[19]}, offset,
                     datagram_id, datagram_length));
      datagram_open = 0;
      return;
    end
    for (int i = 0; i < piece; i++) datagram[offset + i] = rx[34 + i];
    datagram_length = offset + piece;
    datagram_pieces++;
    if (!more) begin
      datagram_open = 0;
      finish_report();
    end
  endtask

  task automatic finish_report();
    int          count;
    int          slot;
    logic [7:0]  flags;
    logic [191:0] record;

    // UDP header: port 19792 to REPORT_PORT, checksum 0
    if (datagram_length < 16 || {datagram[4], datagram[5]} != 16'(datagram_length)) begin
      fail($sformatf("host: report datagram of %0d bytes with UDP length %0d", datagram_length,
                     {datagram[4], datagram[5]}));
      return;
    end
    if ({datagram[0], datagram[1]} != CARD_PORT || {datagram[2], datagram[3]} != report_port ||
        {datagram[6], datagram[7]} != 16'h0000) begin
      fail($sformatf("host: report from port %0d to %0d with checksum %h, expected %0d to %0d with 0",
                     {datagram[0], datagram[1]}, {datagram[2], datagram[3]}, {datagram[6], datagram[7]}, CARD_PORT,
                     report_port));
      return;
    end

    // Report header and records
    flags = datagram[11];
    count = datagram[12];
    if (datagram_length != 16 + 24 * count || count > MAX_RECORDS || datagram[13] != 0 ||
        flags[7:3] != 0 || flags[1] != (count == 0)) begin
      fail($sformatf("host: report of %0d bytes with %0d records, flags %b, byte 5 %h", datagram_length - 8,
                     count, flags, datagram[13]));
      return;
    end
    if ((datagram_length > 1480) != (datagram_pieces > 1)) begin
      fail($sformatf("host: report datagram of %0d bytes sent in %0d fragments", datagram_length, datagram_pieces));
      return;
    end
    slot = reports_received % REPORTS;
    for (int r = 0; r < count; r++) begin
      for (int i = 0; i < 24; i++) record[8*(23-i) +: 8] = datagram[16 + 24*r + i];
      if (record[191:190] != 0) fail($sformatf("host: report record %0d has %h in its 2 top bits", r, record[191:190]));
      report_record[slot][r] = record[189:0];
    end
    report_seq[slot]        = {datagram[8], datagram[9]};
    report_generation[slot] = datagram[10];
    report_flags[slot]      = flags;
    report_pulse[slot]      = {datagram[14], datagram[15]};
    report_count[slot]      = count;
    report_pieces[slot]     = datagram_pieces;
    report_bytes[slot]      = datagram_length - 8;
    reports_received++;
  endtask

  task automatic parse_frame(input real arrival);
    logic [15:0] ethertype;
    logic [31:0] sum;
    int          header;
    int          total;
    int          udp_length;
    int          payload_length;
    int          base;
    logic [15:0] seq;
    logic [7:0]  op;
    int          words;
    int          slot;

    frames_seen++;
    if (rx_length < 14) begin
      fail($sformatf("host: frame of %0d bytes", rx_length));
      return;
    end
    if (mac_at(6) !== card_mac) begin
      fail($sformatf("host: frame from MAC %h, expected %h", mac_at(6), card_mac));
      return;
    end
    ethertype = {rx[12], rx[13]};

    // ARP
    if (ethertype == 16'h0806) begin
      if (rx_length < 42 || {rx[14], rx[15], rx[16], rx[17], rx[18], rx[19]} !== 48'h0001_0800_0604) begin
        fail("host: malformed ARP frame");
        return;
      end
      if ({rx[20], rx[21]} == 16'h0001 && word_at(38) == host_ip) begin
        arp_requests++;
        send_arp_reply(mac_at(22), word_at(28));
      end else if ({rx[20], rx[21]} == 16'h0002) begin
        arp_replies++;
        if (mac_at(0) !== host_mac || mac_at(22) !== card_mac || word_at(28) !== card_ip || mac_at(32) !== host_mac ||
            word_at(38) !== host_ip)
          fail($sformatf("host: ARP reply to %h says %h is at %h, for %h at %h", mac_at(0), word_at(28), mac_at(22),
                         word_at(38), mac_at(32)));
      end else begin
        other_frames++;
      end
      return;
    end
    if (ethertype != 16'h0800) begin
      other_frames++;
      note($sformatf("host: frame with ethertype %h ignored", ethertype));
      return;
    end

    // Report frames: another destination, a fragment, or UDP to another port
    if (mac_at(0) !== host_mac || word_at(30) !== host_ip || ({rx[20], rx[21]} & 16'h3FFF) != 0 ||
        (rx[23] == 8'd17 && {rx[36], rx[37]} != host_port)) begin
      parse_report_frame();
      return;
    end

    // IPv4 header
    header = 4 * int'(rx[14][3:0]);
    total  = {rx[16], rx[17]};
    if (rx[14][7:4] != 4 || header < 20 || total < header + 8 || 14 + total > rx_length) begin
      fail($sformatf("host: malformed IPv4 header (version %0d, header %0d, total %0d, frame %0d)",
                     rx[14][7:4], header, total, rx_length));
      return;
    end
    sum = 0;
    for (int i = 14; i < 14 + header; i += 2) sum += {rx[i], rx[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum[15:0] != 16'hFFFF) begin
      fail($sformatf("host: IPv4 header checksum wrong (sum %h)", sum[15:0]));
      return;
    end
    if (({rx[20], rx[21]} & 16'hBFFF) != 16'h0000 || !rx[20][6]) begin
      fail($sformatf("host: reply with flags and fragment offset %h, expected don't-fragment alone", {rx[20], rx[21]}));
      return;
    end
    if (word_at(26) !== card_ip || word_at(30) !== host_ip) begin
      fail($sformatf("host: IPv4 frame from %h to %h", word_at(26), word_at(30)));
      return;
    end
    if (rx[23] == 8'd1) begin
      parse_echo_reply(14 + header, total - header);
      return;
    end
    if (rx[23] != 8'd17) begin
      other_frames++;
      note($sformatf("host: IPv4 protocol %0d ignored", rx[23]));
      return;
    end

    // UDP header
    base       = 14 + header;
    udp_length = {rx[base+4], rx[base+5]};
    if (udp_length != total - header) begin
      fail($sformatf("host: UDP length %0d in an IPv4 payload of %0d", udp_length, total - header));
      return;
    end
    if ({rx[base+6], rx[base+7]} != 16'h0000) begin
      sum = card_ip[31:16] + card_ip[15:0] + host_ip[31:16] + host_ip[15:0] + 32'd17 + 32'(udp_length);
      for (int i = base; i < base + udp_length; i += 2)
        sum += {rx[i], (i + 1 < base + udp_length) ? rx[i+1] : 8'h00};
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      if (sum[15:0] != 16'hFFFF) begin
        fail("host: UDP checksum wrong");
        return;
      end
    end
    if ({rx[base], rx[base+1]} != CARD_PORT || {rx[base+2], rx[base+3]} != host_port) begin
      other_frames++;
      note($sformatf("host: UDP from port %0d to %0d ignored", {rx[base], rx[base+1]}, {rx[base+2], rx[base+3]}));
      return;
    end

    // Register protocol response
    base += 8;
    payload_length = udp_length - 8;
    if (payload_length < 8) begin
      fail($sformatf("host: response of %0d bytes", payload_length));
      return;
    end
    seq = {rx[base], rx[base+1]};
    op  = rx[base+2];
    responses++;
    if (!request_sent[seq]) begin
      unexpected++;
      fail($sformatf("host: response to seq %0d, which was never sent", seq));
      return;
    end
    response_count[seq]++;
    if (response_count[seq] > 1) begin
      duplicates++;
      fail($sformatf("host: response to seq %0d delivered %0d times", seq, response_count[seq]));
      return;
    end
    if (op != (request_op[seq] | 8'h80)) begin
      fail($sformatf("host: seq %0d answered with opcode %h, request was %h", seq, op, request_op[seq]));
      return;
    end
    if (word_at(base + 4) !== request_address[seq]) begin
      fail($sformatf("host: seq %0d echoes address %h, request was %h", seq, word_at(base + 4), request_address[seq]));
      return;
    end
    words = 0;
    if (rx[base+3] != 8'd0 && payload_length != 8) begin
      fail($sformatf("host: seq %0d answered with status %0d and %0d bytes of data", seq, rx[base+3], payload_length - 8));
      return;
    end
    if (rx[base+3] == 8'd0) begin
      case (request_op[seq])
        8'd1: words = request_count[seq];
        8'd3: words = 2 * request_count[seq];
        default: words = 0;
      endcase
      if (payload_length != 8 + 4 * words) begin
        fail($sformatf("host: seq %0d response carries %0d bytes of data, expected %0d",
                       seq, payload_length - 8, 4 * words));
        return;
      end
    end
    slot = ring_next;
    ring_next = (ring_next + 1) % RING;
    ring_seq[slot]    = seq;
    ring_status[slot] = rx[base+3];
    ring_words[slot]  = words;
    ring_time[slot]   = arrival;
    for (int w = 0; w < words; w++) ring_data[slot][w] = word_at(base + 8 + 4*w);
    ring_valid[slot]  = 1;
  endtask

  initial begin
    for (int s = 0; s < RING; s++) ring_valid[s] = 0;
    forever begin
      if (port.received_lengths.size() == 0) begin
        #20;
      end else begin
        real arrival;
        rx_length = port.received_lengths.pop_front();
        arrival   = port.received_times.pop_front();
        for (int i = 0; i < rx_length; i++) begin
          logic [7:0] b;
          b = port.received_bytes.pop_front();
          if (i < 2048) rx[i] = b;
        end
        parse_frame(arrival);
      end
    end
  end

endmodule
