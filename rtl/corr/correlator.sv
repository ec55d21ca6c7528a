// Correlator, map store and clk_corr registers

module correlator
  import pim_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        ready_valid,
  input  logic        ready_bank,
  input  logic [META_W-1:0] ready_meta,
  output logic        take,
  output logic        release_en,
  output logic        release_bank,
  output logic        rd_bank,
  output logic [2:0]  basis_rd_stream,
  output logic [10:0] basis_rd_addr,
  input  iq16_t       basis_rd_data,
  output logic [9:0]  rx_rd_addr,
  input  iq16_t       rx_rd_data [RX_BRANCHES],

  input  logic        captured,
  input  logic        discarded,
  input  logic [2:0]  discard_cause,
  input  logic        wrong_tag,
  input  logic [4:0]  map_shift,
  input  logic        map_hold,

  input  logic        peak_rd_en,
  input  logic        peak_rd_bank,
  input  logic [13:0] peak_rd_addr,
  output logic [35:0] peak_rd_data,
  output logic        stream_done,
  output logic [2:0]  stream_done_stream,
  output logic        stream_done_bank,
  output logic [META_W-1:0] stream_done_meta,

  input  logic        cbus_req,
  input  logic        cbus_we,
  input  logic [31:0] cbus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cbus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cbus_ack,
  output logic        cbus_err,
  output logic [35:0] cbus_rdata
);

  // A pass reads N_RX + LANES - 1 basis samples, the first LANES - 1 only
  // filling the chain. The basis index of a pass starts at N_LAG - k0 - 5.
  localparam int PASS_CYCLES = N_RX + LANES - 1;
  localparam int FILL_CYCLES = LANES - 1;
  localparam int LAST_BLOCK  = LAG_BLOCKS - 1;
  localparam int BASE_START  = N_LAG - FILL_CYCLES;

  localparam int CYCLE_W = $clog2(PASS_CYCLES + 1);
  localparam int BLOCK_W = $clog2(LAG_BLOCKS + 1);

  typedef struct packed {
    logic        pulse_mark;
    logic [15:0] pulse_offset;
    logic [19:0] selection;
    logic [15:0] seq;
    logic [11:0] start_offset;
    logic [11:0] lag_offset;
    logic [7:0]  generation;
  } meta_t;

  // Leave the lane data path out of reset; only its flags are reset
  logic active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) active <= 1'b0;
    else     active <= 1'b1;
  end

  // ---------------------------------------------------------------------
  // Pass sequencer

  logic                running;
  logic                bank;
  logic [2:0]          stream;
  logic [BLOCK_W-1:0]  block;
  logic [9:0]          lag_first;
  logic [CYCLE_W-1:0]  pass_cycle;
  logic signed [11:0]  basis_base;
  logic signed [11:0]  basis_index;
  logic [9:0]          rx_index;
  meta_t               meta_work;
  logic [4:0]          shift_work;

  // Keep every sequencer flag in a register, computed a cycle ahead, so that
  // take and the read addresses come straight from flops.
  logic pass_end, block_end, stream_end;
  logic issue_product, issue_first, issue_final;
  logic issue_last;

  assign issue_last = pass_end;

  // Take a ready bank when idle, or at once after the last read of a snapshot
  assign take = active && ready_valid && (!running || issue_final);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running       <= 1'b0;
      bank          <= 1'b0;
      stream        <= '0;
      block         <= '0;
      lag_first     <= '0;
      pass_cycle    <= '0;
      basis_base    <= 12'(BASE_START);
      basis_index   <= 12'(BASE_START);
      rx_index      <= '0;
      meta_work     <= '0;
      shift_work    <= '0;
      pass_end      <= 1'b0;
      block_end     <= LAST_BLOCK == 0;
      stream_end    <= 1'b0;
      issue_product <= 1'b0;
      issue_first   <= 1'b0;
      issue_final   <= 1'b0;
    end else begin
      if (take) begin
        running    <= 1'b1;
        bank       <= ready_bank;
        meta_work  <= ready_meta;
        shift_work <= map_shift;
      end else if (issue_final) begin
        running <= 1'b0;
      end

      if (!running || pass_end) begin
        pass_cycle    <= '0;
        rx_index      <= '0;
        pass_end      <= 1'b0;
        issue_product <= 1'b0;
        issue_first   <= 1'b0;
        issue_final   <= 1'b0;
        if (!running || block_end) begin
          block       <= '0;
          block_end   <= LAST_BLOCK == 0;
          lag_first   <= '0;
          basis_base  <= 12'(BASE_START);
          basis_index <= 12'(BASE_START);
          if (running) begin
            stream     <= stream_end ? 3'd0 : stream + 3'd1;
            stream_end <= stream == 3'(STREAMS - 2);
          end
        end else begin
          block       <= block + 1'b1;
          block_end   <= block == BLOCK_W'(LAST_BLOCK - 1);
          lag_first   <= lag_first + 10'(LANES);
          basis_base  <= basis_base - 12'(LANES);
          basis_index <= basis_base - 12'(LANES);
        end
      end else begin
        pass_cycle    <= pass_cycle + 1'b1;
        basis_index   <= basis_index + 12'sd1;
        rx_index      <= issue_product ? rx_index + 10'd1 : 10'd0;
        pass_end      <= pass_cycle == CYCLE_W'(PASS_CYCLES - 2);
        issue_final   <= pass_cycle == CYCLE_W'(PASS_CYCLES - 2) && block_end && stream_end;
        issue_first   <= pass_cycle == CYCLE_W'(FILL_CYCLES - 1);
        if (pass_cycle == CYCLE_W'(FILL_CYCLES - 1)) issue_product <= 1'b1;
      end
    end
  end

  // Read ports; a negative basis index only feeds discarded lags
  assign rd_bank         = bank;
  assign basis_rd_stream = stream;
  assign basis_rd_addr   = basis_index[11] ? 11'd0 : basis_index[10:0];
  assign rx_rd_addr      = rx_index;

  // ---------------------------------------------------------------------
  // Read latency and head stage

  typedef struct packed {
    logic product;
    logic first;
    logic last;
    logic final_pass;
    logic basis_zero;
    logic bank;
  } issue_t;

  localparam int READ_LATENCY = 3;

  issue_t issue_delay [READ_LATENCY];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int d = 0; d < READ_LATENCY; d++) issue_delay[d] <= '0;
    end else begin
      issue_delay[0] <= '{
        product:    issue_product,
        first:      issue_first,
        last:       issue_last,
        final_pass: issue_final,
        basis_zero: basis_index[11],
        bank:       bank
      };
      for (int d = 1; d < READ_LATENCY; d++) issue_delay[d] <= issue_delay[d-1];
    end
  end

  issue_t arrived;
  assign arrived = issue_delay[READ_LATENCY-1];

  // Form the basis sums once for all chains; zero the RX during chain fill
  logic signed [15:0] head_basis_i;
  logic signed [16:0] head_basis_sum;
  logic signed [16:0] head_basis_difference;
  logic signed [15:0] head_rx_i   [RX_BRANCHES];
  logic signed [15:0] head_rx_q   [RX_BRANCHES];
  logic signed [16:0] head_rx_sum [RX_BRANCHES];
  logic               head_first;
  logic               head_last;

  always_ff @(posedge clk) begin
    logic signed [15:0] c, d, a, b;
    c = arrived.basis_zero ? 16'sd0 : $signed(basis_rd_data.i);
    d = arrived.basis_zero ? 16'sd0 : $signed(basis_rd_data.q);
    head_basis_i          <= c;
    head_basis_sum        <= 17'(c) + 17'(d);
    head_basis_difference <= 17'(c) - 17'(d);
    for (int r = 0; r < RX_BRANCHES; r++) begin
      a = arrived.product ? $signed(rx_rd_data[r].i) : 16'sd0;
      b = arrived.product ? $signed(rx_rd_data[r].q) : 16'sd0;
      head_rx_i[r]   <= a;
      head_rx_q[r]   <= b;
      head_rx_sum[r] <= 17'(a) + 17'(b);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_first   <= 1'b0;
      head_last    <= 1'b0;
      release_en   <= 1'b0;
      release_bank <= 1'b0;
    end else begin
      head_first   <= arrived.first;
      head_last    <= arrived.last;
      release_en   <= arrived.final_pass;
      release_bank <= arrived.bank;
    end
  end

  // ---------------------------------------------------------------------
  // Lanes, one chain per RX branch

  // Link the drain chains of all lanes, chain 0 lane 0 at the head
  logic signed [ACC_W-1:0] drain_link_i [RX_BRANCHES+1];
  logic signed [ACC_W-1:0] drain_link_q [RX_BRANCHES+1];

  assign drain_link_i[RX_BRANCHES] = '0;
  assign drain_link_q[RX_BRANCHES] = '0;

  for (genvar r = 0; r < RX_BRANCHES; r++) begin : g_chain
    correlator_chain u_chain (
      .clk(clk),
      .rst(rst),
      .rx_i(head_rx_i[r]),
      .rx_q(head_rx_q[r]),
      .rx_sum(head_rx_sum[r]),
      .first(head_first),
      .last(head_last),
      .basis_i(head_basis_i),
      .basis_sum(head_basis_sum),
      .basis_difference(head_basis_difference),
      .drain_in_i(drain_link_i[r+1]),
      .drain_in_q(drain_link_q[r+1]),
      .drain_out_i(drain_link_i[r]),
      .drain_out_q(drain_link_q[r])
    );
  end

  // ---------------------------------------------------------------------
  // Drain

  // The drain registers are loaded 7 cycles after the head stage sees the
  // last flag: broadcast, multiplier input, product, copy, sum, accumulator,
  // drain. They shift toward the chain head in every other cycle, so the head
  // holds entry k (chain k / 6, lane k % 6) in cycle drain_start + 1 + k.
  localparam int DRAIN_DELAY = 6;

  typedef struct packed {
    logic [2:0]  stream;
    logic [9:0]  lag_first;
    logic        stream_last;
    logic        final_pass;
    logic [4:0]  shift;
  } pass_info_t;

  pass_info_t              pass_pending;
  pass_info_t              drain_info;
  meta_t                   meta_done;
  logic [DRAIN_DELAY-1:0]  last_delay;
  logic                    drain_start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pass_pending <= '0;
      meta_done    <= '0;
      last_delay   <= '0;
    end else begin
      if (issue_last) begin
        pass_pending <= '{
          stream:      stream,
          lag_first:   lag_first,
          stream_last: block_end,
          final_pass:  issue_final,
          shift:       shift_work
        };
      end
      if (issue_final) meta_done <= meta_work;
      last_delay <= {last_delay[DRAIN_DELAY-2:0], head_last};
    end
  end

  assign drain_start = last_delay[DRAIN_DELAY-1];

  // Walk the 24 drain entries, one a cycle, for their map addresses. The
  // rounding bias of the pass is registered with its info to keep the shift
  // decoder out of the rounding adder path.
  logic signed [ACC_W:0] round_bias;
  logic       drain_active;
  logic [1:0] drain_chain;
  logic [2:0] drain_lane;
  logic       drain_entry_last;

  assign drain_entry_last = drain_chain == 2'(RX_BRANCHES - 1) && drain_lane == 3'(LANES - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_chain  <= '0;
      drain_lane   <= '0;
      drain_info   <= '0;
      round_bias   <= '0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_chain  <= '0;
      drain_lane   <= '0;
      drain_info   <= pass_pending;
      round_bias   <= (pass_pending.shift == 5'd0) ? '0 : (ACC_W+1)'(1) << (pass_pending.shift - 5'd1);
    end else if (drain_active) begin
      if (drain_lane == 3'(LANES - 1)) begin
        drain_lane  <= '0;
        drain_chain <= drain_chain + 2'd1;
      end else begin
        drain_lane <= drain_lane + 3'd1;
      end
      if (drain_entry_last) drain_active <= 1'b0;
    end
  end

  // Round, shift and saturate each drained word
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        entry_last;
    logic [13:0] addr;
  } word_tag_t;

  word_tag_t               pick_tag, select_tag, round_tag, shift_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  word_tag_t               write_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [ACC_W-1:0] select_i, select_q;
  logic signed [ACC_W:0]   round_i, round_q;
  logic signed [ACC_W:0]   shift_i, shift_q;
  logic [9:0]              drain_lag;

  assign drain_lag = drain_info.lag_first + 10'(drain_lane);

  // Register the chain head twice to cross the die
  logic signed [ACC_W-1:0] head_word_i, head_word_q;

  always_ff @(posedge clk) begin
    head_word_i <= drain_link_i[0];
    head_word_q <= drain_link_q[0];
    select_i    <= head_word_i;
    select_q    <= head_word_q;
  end

  always_ff @(posedge clk) begin
    round_i <= (ACC_W+1)'(select_i) + round_bias;
    round_q <= (ACC_W+1)'(select_q) + round_bias;
    shift_i <= round_i >>> drain_info.shift;
    shift_q <= round_q >>> drain_info.shift;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pick_tag   <= '0;
      select_tag <= '0;
      round_tag  <= '0;
      shift_tag  <= '0;
    end else begin
      pick_tag <= '{
        valid:      drain_active,
        write:      drain_active && drain_lag < 10'(N_LAG),
        entry_last: drain_active && drain_entry_last,
        addr:       {drain_info.stream, drain_chain, 9'(drain_lag)}
      };
      select_tag <= pick_tag;
      round_tag  <= select_tag;
      shift_tag <= round_tag;
    end
  end

  // Saturate to 18 bits
  function automatic logic [MAP_W:0] saturate(input logic signed [ACC_W:0] value);
    logic fits;
    fits = value[ACC_W:MAP_W-1] == '0 || value[ACC_W:MAP_W-1] == '1;
    if (fits)             return {1'b0, value[MAP_W-1:0]};
    else if (value[ACC_W]) return {1'b1, 1'b1, {(MAP_W-1){1'b0}}};
    else                  return {1'b1, 1'b0, {(MAP_W-1){1'b1}}};
  endfunction

  logic [MAP_W:0] saturated_i, saturated_q;
  logic [35:0]    write_word;
  logic           write_saturated;

  assign saturated_i = saturate(shift_i);
  assign saturated_q = saturate(shift_q);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_tag       <= '0;
      write_saturated <= 1'b0;
    end else begin
      write_tag       <= shift_tag;
      write_saturated <= shift_tag.write && (saturated_i[MAP_W] || saturated_q[MAP_W]);
    end
  end

  always_ff @(posedge clk) begin
    write_word <= {saturated_i[MAP_W-1:0], saturated_q[MAP_W-1:0]};
  end

  // ---------------------------------------------------------------------
  // Map sets

  logic        write_bank;
  logic        readable;
  logic        read_bank;
  meta_t       map_meta;
  logic [15:0] saturation_count;
  logic [15:0] map_saturations;
  logic [15:0] saturation_total;
  logic        set_done;

  assign saturation_total = saturation_count + 16'(write_saturated);
  assign set_done         = write_tag.entry_last && drain_info.final_pass;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_bank         <= 1'b0;
      readable           <= 1'b0;
      read_bank          <= 1'b0;
      map_meta           <= '0;
      saturation_count   <= '0;
      map_saturations    <= '0;
      stream_done        <= 1'b0;
      stream_done_stream <= '0;
      stream_done_bank   <= 1'b0;
      stream_done_meta   <= '0;
    end else begin
      stream_done <= write_tag.entry_last && drain_info.stream_last;
      if (write_tag.entry_last && drain_info.stream_last) begin
        stream_done_stream <= drain_info.stream;
        stream_done_bank   <= write_bank;
        stream_done_meta   <= drain_info.final_pass ? meta_done : meta_work;
      end

      // Publish a finished set unless a readable one is held
      if (set_done) begin
        saturation_count <= '0;
        if (!map_hold || !readable) begin
          readable        <= 1'b1;
          read_bank       <= write_bank;
          write_bank      <= !write_bank;
          map_meta        <= meta_done;
          map_saturations <= saturation_total;
        end
      end else begin
        saturation_count <= saturation_total;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Map store

  logic        host_rd_req;
  logic [13:0] host_rd_addr;
  logic        host_rd_grant;
  logic        host_rd_valid;
  logic [35:0] host_rd_data;

  map_store u_store (
    .clk(clk),
    .rst(rst),
    .wr_en(write_tag.write),
    .wr_bank(write_bank),
    .wr_addr(write_tag.addr),
    .wr_data(write_word),
    .peak_rd_en(peak_rd_en),
    .peak_rd_bank(peak_rd_bank),
    .peak_rd_addr(peak_rd_addr),
    .peak_rd_data(peak_rd_data),
    .host_rd_req(host_rd_req),
    .host_rd_bank(read_bank),
    .host_rd_addr(host_rd_addr),
    .host_rd_grant(host_rd_grant),
    .host_rd_valid(host_rd_valid),
    .host_rd_data(host_rd_data)
  );

  // ---------------------------------------------------------------------
  // Registers and corr bus

  localparam int CAUSES = 7;

  logic [31:0] snapshot_count;
  logic [31:0] discard_count;
  logic [31:0] correlated_count;
  logic [31:0] cause_count [CAUSES];
  logic [31:0] wrong_tag_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snapshot_count   <= '0;
      discard_count    <= '0;
      correlated_count <= '0;
      cause_count      <= '{default: '0};
      wrong_tag_count  <= '0;
    end else begin
      if (captured)  snapshot_count   <= snapshot_count + 32'd1;
      if (discarded) discard_count    <= discard_count + 32'd1;
      if (set_done)  correlated_count <= correlated_count + 32'd1;
      if (wrong_tag) wrong_tag_count  <= wrong_tag_count + 32'd1;
      for (int c = 0; c < CAUSES; c++) begin
        if (discarded && discard_cause == 3'(c)) cause_count[c] <= cause_count[c] + 32'd1;
      end
    end
  end

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_MAP_REQUEST,
    BUS_MAP_WAIT,
    BUS_TURN
  } bus_state_t;

  bus_state_t  bus_state;
  logic        register_hit;
  logic        map_hit;
  logic [31:0] register_value;

  assign map_hit = cbus_addr[31:16] == 16'h0001 && cbus_addr[1:0] == 2'b00;

  always_comb begin
    register_hit   = 1'b1;
    register_value = '0;
    case (cbus_addr)
      32'h1000: register_value = snapshot_count;
      32'h1004: register_value = discard_count;
      32'h1008: register_value = correlated_count;
      32'h100C: register_value = {map_meta.seq, 14'd0, read_bank, readable};
      32'h1010: register_value = {11'd0, map_meta.pulse_mark, map_meta.start_offset, map_meta.generation};
      32'h1014: register_value = {20'd0, map_meta.lag_offset};
      32'h1018: register_value = {16'd0, map_saturations};
      32'h101C: register_value = {12'd0, map_meta.selection};
      32'h1020: register_value = {15'd0, map_meta.pulse_mark, map_meta.pulse_offset};
      32'h1040: register_value = cause_count[0];
      32'h1044: register_value = cause_count[1];
      32'h1048: register_value = cause_count[2];
      32'h104C: register_value = cause_count[3];
      32'h1050: register_value = cause_count[4];
      32'h1054: register_value = cause_count[5];
      32'h1058: register_value = cause_count[6];
      32'h105C: register_value = wrong_tag_count;
      default:  register_hit   = 1'b0;
    endcase
  end

  assign host_rd_req = bus_state == BUS_MAP_REQUEST;

  // Answer every request once, then skip a cycle so a held request is not served twice
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_state    <= BUS_IDLE;
      host_rd_addr <= '0;
      cbus_ack     <= 1'b0;
      cbus_err     <= 1'b0;
      cbus_rdata   <= '0;
    end else begin
      cbus_ack <= 1'b0;
      cbus_err <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (cbus_req) begin
            cbus_rdata <= '0;
            if (cbus_we || !(register_hit || map_hit)) begin
              cbus_ack  <= 1'b1;
              cbus_err  <= 1'b1;
              bus_state <= BUS_TURN;
            end else if (register_hit) begin
              cbus_ack   <= 1'b1;
              cbus_rdata <= {4'd0, register_value};
              bus_state  <= BUS_TURN;
            end else if (!readable) begin
              cbus_ack  <= 1'b1;
              bus_state <= BUS_TURN;
            end else begin
              host_rd_addr <= cbus_addr[15:2];
              bus_state    <= BUS_MAP_REQUEST;
            end
          end
        end
        BUS_MAP_REQUEST: if (host_rd_grant) bus_state <= BUS_MAP_WAIT;
        BUS_MAP_WAIT: begin
          if (host_rd_valid) begin
            cbus_ack   <= 1'b1;
            cbus_rdata <= host_rd_data;
            bus_state  <= BUS_TURN;
          end
        end
        BUS_TURN: bus_state <= BUS_IDLE;
      endcase
    end
  end

endmodule
