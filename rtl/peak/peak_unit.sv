// Peak, fractional delay and distance unit

module peak_unit
  import pim_pkg::*;
  import peak_pkg::*;
#(
  parameter int READ_LATENCY = 5,
  parameter int FIFO_ADDR_W  = 4
) (
  input  logic                clk,
  input  logic                rst,

  output logic                peak_rd_en,
  output logic                peak_rd_bank,
  output logic [13:0]         peak_rd_addr,
  input  logic [35:0]         peak_rd_data,
  input  logic                stream_done,
  input  logic [2:0]          stream_done_stream,
  input  logic                stream_done_bank,
  input  logic                snapshot_take,

  input  logic [31:0]         peak_threshold,
  input  logic [23:0]         internal_delay,
  input  logic [11:0]         lag_offset,
  input  logic [15:0]         seq,
  input  logic [7:0]          generation,
  input  logic [19:0]         selection,
  input  logic [15:0]         pulse_offset,
  input  logic                pulse_mark,

  input  logic                clk_host,
  input  logic                rst_host,
  output logic                det_valid,
  output logic [REPORT_W-1:0] det_data,
  output logic                det_last,
  input  logic                det_ready
);

  typedef struct packed {
    logic [11:0] lag_offset;
    logic [15:0] seq;
    logic [7:0]  generation;
    logic [19:0] selection;
    logic [31:0] threshold;
    logic [23:0] internal_delay;
  } snapshot_t;

  typedef struct packed {
    logic        mark;
    logic [15:0] offset;
  } pulse_t;

  // Progress of a snapshot in the map store. done counts its own complete
  // streams. written counts its leading streams that a newer snapshot may
  // have written over: a take starts stream 0 of a newer snapshot in a bank
  // not known yet, and a newer stream s done in the same bank means stream
  // s + 1 is being written.
  typedef struct packed {
    logic       bank;
    logic [3:0] done;
    logic [3:0] written;
  } progress_t;

  function automatic progress_t advance(input progress_t now, input logic take, input logic event_valid,
                                        input logic [2:0] event_stream, input logic event_bank);
    progress_t next;
    logic [3:0] reach;
    next  = now;
    reach = event_stream == 3'(STREAMS - 1) ? 4'(STREAMS) : 4'(event_stream) + 4'd2;
    if (take && next.written == '0) next.written = 4'd1;
    if (event_valid) begin
      if (now.done != 4'(STREAMS)) next.done = now.done + 4'd1;
      else if (event_bank == now.bank && reach > next.written) next.written = reach;
    end
    return next;
  endfunction

  // ---------------------------------------------------------------------
  // Snapshots in the map store

  logic      work_active;
  progress_t work_progress;
  snapshot_t work;
  pulse_t    work_pulse;

  logic      pending_valid;
  progress_t pending_progress;
  snapshot_t pending;
  pulse_t    pending_pulse;

  logic      take_pending;
  logic      work_finish;
  logic      work_bank;
  progress_t work_advanced;

  assign take_pending = !work_active && pending_valid && !stream_done && !snapshot_take;
  assign work_bank    = work_progress.bank;
  assign work_advanced = advance(work_progress, snapshot_take, stream_done, stream_done_stream, stream_done_bank);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      work_active      <= 1'b0;
      work_progress    <= '0;
      work             <= '0;
      work_pulse       <= '0;
      pending_valid    <= 1'b0;
      pending_progress <= '0;
      pending          <= '0;
      pending_pulse    <= '0;
    end else begin
      work_progress    <= work_advanced;
      pending_progress <= advance(pending_progress, snapshot_take, stream_done, stream_done_stream,
                                  stream_done_bank);

      // A newer snapshot replaces one that still waits
      if (stream_done && stream_done_stream == 3'd0) begin
        pending_valid    <= 1'b1;
        pending_progress <= '{bank: stream_done_bank, done: 4'd1, written: 4'd0};
        pending          <= '{lag_offset: lag_offset, seq: seq, generation: generation, selection: selection,
                              threshold: peak_threshold, internal_delay: internal_delay};
        pending_pulse    <= '{mark: pulse_mark, offset: pulse_offset};
      end

      if (work_finish) work_active <= 1'b0;

      if (take_pending) begin
        work_active   <= 1'b1;
        work_progress <= pending_progress;
        work          <= pending;
        work_pulse    <= pending_pulse;
        pending_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Streams and maps of the current snapshot

  typedef enum logic [1:0] {
    W_IDLE,
    W_WAIT,
    W_MAP,
    W_FINISH
  } walk_t;

  walk_t      walk;
  logic [2:0] stream;
  logic [1:0] branch;
  logic       stream_ready;
  logic       stream_intact;
  logic       incomplete;
  logic       pushed;
  logic       map_start;
  logic       map_abort;
  logic       map_done;

  assign stream_ready = work_progress.done > {1'b0, stream};

  // Output side
  logic        record_valid;
  detection_t  record;
  logic        record_ready;
  logic        held_valid;
  detection_t  held;
  logic        fifo_write;
  logic        fifo_last;
  logic        fifo_empty_record;
  logic        fifo_open;
  logic        fifo_full;
  logic        fifo_wr_rst_seen;

  // Take a word into the push register only when it is empty, so the FIFO
  // write pointer is driven from registers alone.
  logic    push_valid;
  report_t push_word;
  logic    push_last;

  assign fifo_open    = !push_valid;
  assign record_ready = walk == W_MAP && stream_intact && (!held_valid || fifo_open);
  assign work_finish  = walk == W_FINISH && fifo_open;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      walk       <= W_IDLE;
      stream     <= '0;
      branch     <= '0;
      incomplete <= 1'b0;
      pushed     <= 1'b0;
      map_start  <= 1'b0;
    end else begin
      map_start <= 1'b0;

      // Flag the snapshot when a host-side reset can drop its words
      if (fifo_write) pushed <= 1'b1;
      if (pushed && fifo_wr_rst_seen) incomplete <= 1'b1;

      case (walk)
        W_IDLE: begin
          if (take_pending) begin
            walk       <= W_WAIT;
            stream     <= '0;
            branch     <= '0;
            incomplete <= 1'b0;
            pushed     <= 1'b0;
          end
        end

        W_WAIT: begin
          if (!stream_intact) begin
            incomplete <= 1'b1;
            if (stream == 3'(STREAMS - 1)) walk <= W_FINISH;
            else                           stream <= stream + 3'd1;
          end else if (stream_ready) begin
            walk      <= W_MAP;
            branch    <= '0;
            map_start <= 1'b1;
          end
        end

        // Skip the rest of a stream once it can be overwritten
        W_MAP: begin
          if (map_abort) begin
            incomplete <= 1'b1;
            if (stream == 3'(STREAMS - 1)) walk <= W_FINISH;
            else begin
              walk   <= W_WAIT;
              stream <= stream + 3'd1;
            end
          end else if (map_done) begin
            if (branch != 2'(RX_BRANCHES - 1)) begin
              branch    <= branch + 2'd1;
              map_start <= 1'b1;
            end else if (stream == 3'(STREAMS - 1)) begin
              walk <= W_FINISH;
            end else begin
              walk   <= W_WAIT;
              stream <= stream + 3'd1;
            end
          end
        end

        W_FINISH: begin
          if (fifo_open) walk <= W_IDLE;
        end

        default: walk <= W_IDLE;
      endcase
    end
  end

  // Decide one cycle ahead whether the stream is intact, that is not yet
  // written over (work_progress.written <= stream), and whether the map
  // search stops. Both drive wide enables across the map search, so they
  // leave registers rather than the compare of the bookkeeping. The next
  // values below must follow the two blocks above exactly.
  logic [3:0] written_next;
  logic [2:0] stream_next;
  logic       stream_step;
  logic       mapping_next;
  logic       intact_next;

  always_comb begin
    written_next = take_pending ? pending_progress.written : work_advanced.written;
    stream_step  = stream != 3'(STREAMS - 1) &&
                   ((walk == W_WAIT && !stream_intact) ||
                    (walk == W_MAP && (map_abort || (map_done && branch == 2'(RX_BRANCHES - 1)))));
    if (walk == W_IDLE && take_pending) stream_next = '0;
    else if (stream_step)               stream_next = stream + 3'd1;
    else                                stream_next = stream;
    mapping_next = (walk == W_WAIT && stream_intact && stream_ready) ||
                   (walk == W_MAP && !map_abort && !(map_done && branch == 2'(RX_BRANCHES - 1)));
    intact_next  = written_next <= {1'b0, stream_next};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stream_intact <= 1'b1;
      map_abort     <= 1'b0;
    end else begin
      stream_intact <= intact_next;
      map_abort     <= mapping_next && !intact_next;
    end
  end

`ifdef FORMAL
  // Registered decisions equal their definitions
  always_comb begin
    assert (stream_intact == (work_progress.written <= {1'b0, stream}));
    assert (map_abort == (walk == W_MAP && !(work_progress.written <= {1'b0, stream})));
  end
`endif

  peak_map #(.READ_LATENCY(READ_LATENCY)) u_map (
    .clk(clk),
    .rst(rst),
    .start(map_start),
    .abort(map_abort),
    .map_index({stream, branch}),
    .bank(work_bank),
    .lag_offset(work.lag_offset),
    .threshold(work.threshold),
    .internal_delay(work.internal_delay),
    .selection(work.selection),
    .done(map_done),
    .rd_en(peak_rd_en),
    .rd_bank(peak_rd_bank),
    .rd_addr(peak_rd_addr),
    .rd_data(peak_rd_data),
    .record_valid(record_valid),
    .record(record),
    .record_ready(record_ready)
  );

  // ---------------------------------------------------------------------
  // Hold one record back, so the last of a snapshot can carry the flag

  assign fifo_write        = (record_valid && record_ready && held_valid) || work_finish;
  assign fifo_last         = walk == W_FINISH;
  assign fifo_empty_record = walk == W_FINISH && !held_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid <= 1'b0;
      held       <= '0;
    end else if (record_valid && record_ready) begin
      held_valid <= 1'b1;
      held       <= record;
    end else if (work_finish) begin
      held_valid <= 1'b0;
    end
  end

  report_t fifo_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      push_valid <= 1'b0;
      push_word  <= '0;
      push_last  <= 1'b0;
    end else if (fifo_write) begin
      push_valid <= 1'b1;
      push_word  <= fifo_word;
      push_last  <= fifo_last;
    end else if (push_valid && !fifo_full && !fifo_wr_rst_seen) begin
      push_valid <= 1'b0;
    end
  end

  assign fifo_word = '{
    pulse_mark:   work_pulse.mark,
    pulse_offset: work_pulse.offset,
    incomplete:   fifo_last && incomplete,
    empty:        fifo_empty_record,
    generation:   work.generation,
    seq:          work.seq,
    detection:    fifo_empty_record ? '0 : held
  };

  // ---------------------------------------------------------------------
  // Crossing to clk_host

  // Reset each side of the FIFO by its own domain alone, and hold both sides
  // empty on clock edges while either domain is in reset. The write side is
  // held from a copy of the clk_host reset and the read side from a copy of
  // that hold, so the read side is held from before a write pointer reset
  // can reach it until after the write side has been released. An
  // asynchronous reset from the other domain would change the flags at any
  // point of the cycle while the report sender and the push register read
  // them.
  logic fifo_rd_hold;

  sync_bits #(.RESET_VALUE(1'b1)) u_wr_hold (
    .clk(clk), .rst(rst), .in(rst_host), .out(fifo_wr_rst_seen));
  sync_bits #(.RESET_VALUE(1'b1)) u_rd_hold (
    .clk(clk_host), .rst(rst_host), .in(fifo_wr_rst_seen), .out(fifo_rd_hold));

  logic [REPORT_W:0] fifo_out;
  logic              fifo_empty;

  async_fifo #(.WIDTH(REPORT_W + 1), .ADDR_WIDTH(FIFO_ADDR_W), .PTR_STAGES(3)) u_fifo (
    .wr_clk(clk),
    .wr_rst(rst),
    .wr_clear(fifo_wr_rst_seen),
    .wr_en(push_valid && !fifo_wr_rst_seen),
    .wr_data({push_last, push_word}),
    .wr_full(fifo_full),
    .rd_clk(clk_host),
    .rd_rst(rst_host),
    .rd_clear(fifo_rd_hold),
    .rd_en(det_ready),
    .rd_data(fifo_out),
    .rd_empty(fifo_empty)
  );

  assign det_valid = !fifo_empty;
  assign det_last  = fifo_out[REPORT_W];
  assign det_data  = fifo_out[REPORT_W-1:0];

endmodule
