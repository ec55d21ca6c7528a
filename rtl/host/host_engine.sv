// Request engine, clk_host

module host_engine
  import host_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           slot_ready,
  input  logic [1:0]     head_slot,
  input  rx_descriptor_t head_descriptor,
  output logic           slot_release,

  output logic           slot_read_own,
  output logic [12:0]    slot_read_address,
  input  logic [7:0]     slot_read_data,

  output logic           reply_we,
  output logic [7:0]     reply_address,
  output logic [31:0]    reply_word,

  output logic           reg_access,
  output logic           reg_write,
  output logic [11:0]    reg_address,
  output logic [31:0]    reg_write_data,
  input  logic [31:0]    reg_read_data,
  input  logic           reg_bad_address,
  input  logic           reg_busy,
  input  logic           reg_refused,

  output logic           bus_start,
  output logic           bus_more,
  output logic           bus_continues,
  output logic           bus_write,
  output logic [31:0]    bus_address,
  output logic [31:0]    bus_write_data,
  input  logic           bus_done,
  input  logic [1:0]     bus_result,
  input  logic [35:0]    bus_read_data,

  input  logic [47:0]    card_mac,
  input  logic [31:0]    card_ip,

  output logic           tx_start,
  output frame_kind_t    tx_kind,
  output logic [47:0]    tx_card_mac,
  output logic [31:0]    tx_card_ip,
  output logic [47:0]    tx_peer_mac,
  output logic [31:0]    tx_peer_ip,
  output logic [15:0]    tx_peer_port,
  output logic [15:0]    tx_sequence,
  output logic [7:0]     tx_opcode,
  output logic [7:0]     tx_status,
  output logic [31:0]    tx_address,
  output logic [10:0]    tx_data_length,
  output logic [15:0]    tx_icmp_checksum,
  output logic [1:0]     tx_slot,
  input  logic           tx_done
);

  localparam logic [7:0] OP_READ     = 8'd1;
  localparam logic [7:0] OP_WRITE    = 8'd2;
  localparam logic [7:0] OP_MAP_READ = 8'd3;

  typedef enum logic [3:0] {
    IDLE, TAKE, DISPATCH, JUDGE, CHECK, FETCH, ACCESS, LOCAL_WAIT, LOCAL_DONE, WAIT_BUS, STORE_Q, NEXT, SEND, SENDING
  } engine_state_t;

  engine_state_t  state;
  rx_descriptor_t request;
  logic [7:0]     index;
  logic [2:0]     fetch_step;
  logic [31:0]    word;
  logic [31:0]    next_address;
  logic           local_access;

  wire [7:0] count  = request.count;

  // Opcode decoded from the copy, in TAKE
  logic op_read, op_write, op_map;

  // Request checks
  wire        count_ok   = count != 8'd0 && count <= 8'(MAX_COUNT);
  wire [10:0] write_size = {1'b0, count, 2'b00};
  wire        shape_ok   = (op_read || op_map) ? request.data_length == 11'd0 :
                           op_write ? request.data_length == write_size : 1'b0;
  logic [32:0] map_end;
  logic        reg_wraps;
  wire         range_ok = op_map ? map_end <= 33'(MAP_WORDS) :
                          request.address[1:0] == 2'b00 && !reg_wraps;

  assign reg_write      = op_write;
  assign reg_write_data = word;
  assign reg_access     = state == ACCESS && local_access;

  assign bus_write      = op_write;
  assign bus_write_data = word;
  assign bus_start      = state == ACCESS && !local_access;
  // Flags of the first and the last word, set with the index, so that the
  // bridge's request register and NEXT read no carry chain
  logic first_word, last_word;

  assign bus_more       = op_map && !last_word;
  assign bus_continues  = op_map && !first_word;

  assign slot_read_own     = state == FETCH;
  assign slot_read_address = {head_slot, 1'b0, index, fetch_step[1:0]};

  wire [31:0] map_i = {{14{bus_read_data[35]}}, bus_read_data[35:18]};
  wire [31:0] map_q = {{14{bus_read_data[17]}}, bus_read_data[17:0]};

  wire [31:0] first_address = op_map ? MAP_BASE + {request.address[29:0], 2'b00} :
                                                      request.address;

  // Judge the request a cycle ahead of CHECK
  logic        request_malformed, request_out_of_range;
  logic        local_bad, local_busy;
  logic        any_refused;
  logic [31:0] start_address;

  // Give the register file its own copy of the address, a cycle ahead of
  // the access, so it can decode the address into registers before the
  // access. The copy is loaded in JUDGE for the first word and in the cycle
  // that leads to NEXT for the others, and holds until the access is over.
  logic [11:0] register_address;

  wire to_next = (state == LOCAL_DONE && !local_bad && !local_busy) ||
                 (state == WAIT_BUS && bus_done && bus_result == 2'd0) ||
                 state == STORE_Q;

  // Copy the head descriptor on every cycle, so its 200-bit load has no
  // enable. The copy holds while a request is served, because the head slot
  // and its descriptor do not change until the slot is released as the
  // engine returns to idle. The opcode is decoded from the copy, a cycle
  // later, because the descriptor memory's read already takes most of the
  // cycle behind the head pointer's fan-out.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request  <= '0;
      op_read  <= 1'b0;
      op_write <= 1'b0;
      op_map   <= 1'b0;
    end else begin
      request  <= head_descriptor;
      op_read  <= request.opcode == OP_READ;
      op_write <= request.opcode == OP_WRITE;
      op_map   <= request.opcode == OP_MAP_READ;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                  register_address <= '0;
    else if (state == JUDGE)  register_address <= start_address[11:0];
    else if (to_next)         register_address <= next_address[11:0];
  end

  assign reg_address = register_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      index          <= '0;
      first_word     <= 1'b1;
      last_word      <= 1'b0;
      fetch_step     <= '0;
      word           <= '0;
      bus_address    <= '0;
      next_address   <= '0;
      reply_we       <= 1'b0;
      reply_address  <= '0;
      reply_word     <= '0;
      tx_start       <= 1'b0;
      tx_status      <= STATUS_OK;
      tx_data_length <= '0;
      tx_card_mac    <= '0;
      tx_card_ip     <= '0;
      request_malformed    <= 1'b0;
      request_out_of_range <= 1'b0;
      map_end              <= '0;
      reg_wraps            <= 1'b0;
      local_access         <= 1'b0;
      local_bad            <= 1'b0;
      local_busy           <= 1'b0;
      any_refused          <= 1'b0;
      start_address        <= '0;
    end else begin
      reply_we     <= 1'b0;
      tx_start     <= 1'b0;

      case (state)
        IDLE: begin
          tx_card_mac <= card_mac;
          tx_card_ip  <= card_ip;
          if (slot_ready) state <= TAKE;
        end

        TAKE: state <= DISPATCH;

        DISPATCH: begin
          tx_status      <= STATUS_OK;
          tx_data_length <= request.data_length;
          index          <= '0;
          first_word     <= 1'b1;
          last_word      <= count == 8'd1;
          fetch_step     <= '0;
          any_refused    <= 1'b0;
          request_malformed    <= !count_ok || !shape_ok;
          map_end              <= {1'b0, request.address} + {25'd0, count};
          reg_wraps            <= 33'(request.address) + 33'({count - 8'd1, 2'b00}) > 33'h0_FFFF_FFFF;
          start_address        <= first_address;
          state          <= request.kind == FRAME_UDP ? JUDGE : SEND;
        end

        // Compare the request's last address a cycle after forming it
        JUDGE: begin
          request_out_of_range <= !range_ok;
          state                <= CHECK;
        end

        CHECK: begin
          tx_data_length <= '0;
          bus_address    <= start_address;
          next_address   <= start_address + 32'd4;
          local_access   <= start_address[31:12] == 20'd0;
          if (request_malformed) begin
            tx_status <= STATUS_MALFORMED;
            state     <= SEND;
          end else if (request_out_of_range) begin
            tx_status <= STATUS_BAD_ADDRESS;
            state     <= SEND;
          end else begin
            state <= op_write ? FETCH : ACCESS;
          end
        end

        // Collect one write word, each byte two cycles behind its address
        FETCH: begin
          fetch_step <= fetch_step + 3'd1;
          if (fetch_step >= 3'd2) word <= {word[23:0], slot_read_data};
          if (fetch_step == 3'd5) begin
            fetch_step <= '0;
            state      <= ACCESS;
          end
        end

        // Take a local register in one cycle, its address verdict one cycle
        // and its read data two cycles later
        ACCESS: begin
          reply_address <= index;
          local_busy    <= reg_busy;
          state         <= local_access ? LOCAL_WAIT : WAIT_BUS;
        end

        LOCAL_WAIT: begin
          local_bad <= reg_bad_address;
          state     <= LOCAL_DONE;
        end

        // Note a refused word and go on with the next one
        LOCAL_DONE: begin
          if (reg_refused) any_refused <= 1'b1;
          if (local_bad) begin
            tx_status <= STATUS_BAD_ADDRESS;
            state     <= SEND;
          end else if (local_busy) begin
            state <= ACCESS;
          end else begin
            reply_we   <= op_read;
            reply_word <= reg_read_data;
            state      <= NEXT;
          end
        end

        WAIT_BUS: begin
          if (bus_done) begin
            if (bus_result == 2'd0) begin
              reply_we      <= !op_write;
              reply_address <= op_map ? {index[6:0], 1'b0} : index;
              reply_word    <= op_map ? map_i : bus_read_data[31:0];
              state         <= op_map ? STORE_Q : NEXT;
            end else begin
              tx_status <= bus_result == 2'd1 ? STATUS_BAD_ADDRESS : STATUS_CORR_RESET;
              state     <= SEND;
            end
          end
        end

        STORE_Q: begin
          reply_we      <= 1'b1;
          reply_address <= {index[6:0], 1'b1};
          reply_word    <= map_q;
          state         <= NEXT;
        end

        NEXT: begin
          index        <= index + 8'd1;
          first_word   <= 1'b0;
          last_word    <= index + 8'd2 == count;
          bus_address  <= next_address;
          next_address <= next_address + 32'd4;
          local_access <= next_address[31:12] == 20'd0;
          if (last_word) begin
            tx_data_length <= op_read ? {1'b0, count, 2'b00} :
                              op_map ? {count[7:0], 3'b000} : 11'd0;
            if (any_refused) tx_status <= STATUS_REFUSED;
            state          <= SEND;
          end else begin
            state <= op_write ? FETCH : ACCESS;
          end
        end

        SEND: begin
          tx_start <= 1'b1;
          state    <= SENDING;
        end

        default: begin
          if (tx_done) state <= IDLE;
        end
      endcase
    end
  end

  // Free the slot as the engine returns to idle, so it never sees the old head
  assign slot_release = state == SENDING && tx_done;

  assign tx_kind          = request.kind;
  assign tx_peer_mac      = request.peer_mac;
  assign tx_peer_ip       = request.peer_ip;
  assign tx_peer_port     = request.peer_port;
  assign tx_sequence      = request.sequence_number;
  assign tx_opcode        = request.opcode;
  assign tx_address       = request.address;
  assign tx_icmp_checksum = request.icmp_checksum;
  assign tx_slot          = head_slot;

endmodule
