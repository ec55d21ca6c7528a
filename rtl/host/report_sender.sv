// Report stream sender, clk_host

module report_sender
  import host_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          corr_reset,

  input  logic                          det_valid,
  input  logic [peak_pkg::REPORT_W-1:0] det_data,
  input  logic                          det_last,
  output logic                          det_ready,

  input  logic [31:0]                   report_ip,
  input  logic [15:0]                   report_port,
  input  logic [47:0]                   report_mac,
  input  logic [47:0]                   card_mac,
  input  logic [31:0]                   card_ip,

  input  logic                          write_blocked,
  output logic                          mem_we,
  output logic [9:0]                    mem_address,
  output logic [31:0]                   mem_data,

  output logic                          frame_request,
  input  logic                          frame_grant,
  input  logic                          frame_done,
  output logic [47:0]                   frame_card_mac,
  output logic [31:0]                   frame_card_ip,
  output logic [47:0]                   frame_peer_mac,
  output logic [31:0]                   frame_peer_ip,
  output logic [15:0]                   frame_peer_port,
  output logic [63:0]                   frame_header,
  output logic [15:0]                   frame_udp_length,
  output logic [15:0]                   frame_fragment,
  output logic                          frame_first,
  output logic [11:0]                   frame_data_start,
  output logic [10:0]                   frame_data_length,

  output logic                          count_sent,
  output logic                          count_dropped
);

  // A snapshot holds at most 32 maps of four detections
  localparam int          MAX_RECORDS   = 128;
  localparam logic [9:0]  REPORT_BASE   = 10'd256;
  localparam logic [11:0] FIRST_DATA    = 12'd1464;
  localparam logic [11:0] FRAGMENT_DATA = 12'd1480;
  localparam logic [12:0] FRAGMENT_STEP = 13'd185;

  typedef enum logic [2:0] {FREE, FILL, WRITE, CLOSE, SIZE, PREP, REQUEST, SENDING} report_state_t;

  peak_pkg::report_t word;
  assign word = peak_pkg::report_t'(det_data);

  report_state_t state;
  logic          ready;
  logic          discarding;
  logic [7:0]    records;
  logic          records_full;
  logic [191:0]  record_bits;
  logic [31:0]   record_words [6];
  logic [2:0]    word_index;
  logic [9:0]    write_address;
  logic [15:0]   sequence_number;
  logic [7:0]    generation;
  logic          incomplete, empty;
  logic          pulse_mark;
  logic [15:0]   pulse_offset;
  logic [11:0]   remaining;
  logic [12:0]   fragment_offset;
  logic [11:0]   fragment_limit;
  logic          last_fragment;
  logic          more_fragments;
  logic          port_unset;

  // Taken word, judged a cycle after it is taken
  logic          held, held_drop, held_last, held_empty;

  // Record count steps, decided a cycle ahead
  logic          count_record, restart;

  // End of a fragment, a cycle after the framer's
  logic          fragment_done;

  wire take    = det_valid && ready;
  wire sending = state == SIZE || state == PREP || state == REQUEST || state == SENDING;

  // A clk_corr reset cuts the snapshot being filled, because the peak unit
  // and the detection FIFO lose its remaining words. A report whose last word
  // is already held (WRITE of the last record, CLOSE and after) is whole and
  // is still sent.
  wire report_cut = state == FREE || state == FILL || (state == WRITE && !held_last);

  // Hold det_ready low in reset and for a cycle after it, and while clk_corr
  // is in reset, so no word is taken while either side is cleared. It is low
  // for the cycle after every take, in WRITE and in CLOSE, and it is a
  // register.
  assign det_ready = ready;

  assign mem_we      = state == WRITE && !write_blocked;
  assign mem_address = write_address;
  assign mem_data    = record_words[word_index];

  assign frame_request    = state == REQUEST;
  assign frame_header     = {sequence_number, generation, 5'd0, pulse_mark, empty, incomplete, records,
                             8'd0, pulse_offset};
  assign frame_fragment   = {2'b00, more_fragments, fragment_offset};
  assign frame_first      = fragment_offset == 13'd0;

  wire [11:0] record_bytes = {1'b0, records, 3'b000} + {records, 4'b0000};

  // Follow the offered word while ready, so the taken word is held from the
  // next cycle on and no take decision sits on the 192 enables of the record.
  // The six words are picked by index, not shifted, so the reply port's
  // write does not reach those enables either.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_bits <= '0;
      held_last   <= 1'b0;
      held_empty  <= 1'b0;
    end else if (ready) begin
      record_bits <= {(192 - peak_pkg::DETECTION_W)'(0), word.detection};
      held_last   <= det_last;
      held_empty  <= word.empty;
    end
  end

  always_comb
    for (int w = 0; w < 6; w++) record_words[w] = record_bits[191 - 32 * w -: 32];

  // Note with each word whether it falls in a snapshot being dropped, as
  // the state stood when it was taken
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held      <= 1'b0;
      held_drop <= 1'b0;
    end else begin
      held      <= take;
      held_drop <= discarding || sending;
    end
  end

  // Load the header fields from every word of the snapshot being filled
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sequence_number <= '0;
      generation      <= '0;
      incomplete      <= 1'b0;
      empty           <= 1'b0;
      pulse_mark      <= 1'b0;
      pulse_offset    <= '0;
    end else if (take && !discarding && !sending) begin
      sequence_number <= word.seq;
      generation      <= word.generation;
      incomplete      <= word.incomplete;
      empty           <= word.empty;
      pulse_mark      <= word.pulse_mark;
      pulse_offset    <= word.pulse_offset;
    end
  end

  // Step the record count and restart the buffer a cycle after the
  // decision. No word is judged before then, because a word taken in the
  // cycle after the decision is judged in the cycle after that.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      records       <= '0;
      records_full  <= 1'b0;
      write_address <= REPORT_BASE;
    end else begin
      if (restart) begin
        records       <= '0;
        records_full  <= 1'b0;
      end else if (count_record) begin
        records       <= records + 8'd1;
        records_full  <= records == 8'(MAX_RECORDS - 1);
      end
      if (restart)     write_address <= REPORT_BASE;
      else if (mem_we) write_address <= write_address + 10'd1;
    end
  end

  // Judge the fragment size in SIZE, a cycle ahead of PREP
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_fragment <= 1'b0;
      fragment_done <= 1'b0;
    end else begin
      last_fragment <= remaining <= fragment_limit;
      fragment_done <= state == SENDING && frame_done;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= FREE;
      ready             <= 1'b0;
      discarding        <= 1'b0;
      count_record      <= 1'b0;
      restart           <= 1'b0;
      word_index        <= '0;
      remaining         <= '0;
      fragment_offset   <= '0;
      fragment_limit    <= FIRST_DATA;
      more_fragments    <= 1'b0;
      port_unset        <= 1'b1;
      frame_card_mac    <= '0;
      frame_card_ip     <= '0;
      frame_peer_mac    <= '0;
      frame_peer_ip     <= '0;
      frame_peer_port   <= '0;
      frame_udp_length  <= '0;
      frame_data_start  <= '0;
      frame_data_length <= '0;
      count_sent        <= 1'b0;
      count_dropped     <= 1'b0;
    end else begin
      ready         <= !take;
      port_unset    <= report_port == 16'd0;
      count_record  <= 1'b0;
      restart       <= 1'b0;
      count_sent    <= 1'b0;
      count_dropped <= 1'b0;

      // Drop every word of a snapshot that arrived while the buffer was sent
      if (held && held_drop) begin
        discarding <= !held_last;
        if (held_last) count_dropped <= 1'b1;
      end

      case (state)
        FREE, FILL: begin
          if (held && !held_drop) begin
            if (held_empty) begin
              state <= held_last ? CLOSE : FILL;
              ready <= !held_last;
            end else if (records_full) begin
              discarding    <= !held_last;
              count_dropped <= held_last;
              restart       <= 1'b1;
              state         <= FREE;
            end else begin
              count_record <= 1'b1;
              word_index   <= '0;
              state        <= WRITE;
              ready        <= 1'b0;
            end
          end
        end

        // Store a record as six big-endian words, yielding to reply writes
        WRITE: begin
          ready <= 1'b0;
          if (mem_we) begin
            word_index <= word_index + 3'd1;
            if (word_index == 3'd5) begin
              state <= held_last ? CLOSE : FILL;
              ready <= !held_last;
            end
          end
        end

        // Take the destination, or drop the snapshot when no port is set
        CLOSE: begin
          if (port_unset) begin
            count_dropped <= 1'b1;
            restart       <= 1'b1;
            state         <= FREE;
          end else begin
            frame_card_mac   <= card_mac;
            frame_card_ip    <= card_ip;
            frame_peer_mac   <= report_mac;
            frame_peer_ip    <= report_ip;
            frame_peer_port  <= report_port;
            frame_udp_length <= 16'd16 + {4'd0, record_bytes};
            frame_data_start <= '0;
            remaining        <= record_bytes;
            fragment_offset  <= '0;
            fragment_limit   <= FIRST_DATA;
            state            <= SIZE;
          end
        end

        // Cut the datagram into IPv4 fragments of at most 1,480 bytes
        SIZE: state <= PREP;

        PREP: begin
          more_fragments    <= !last_fragment;
          frame_data_length <= last_fragment ? remaining[10:0] : fragment_limit[10:0];
          state             <= REQUEST;
        end

        REQUEST: begin
          if (frame_grant) state <= SENDING;
        end

        SENDING: begin
          if (fragment_done) begin
            if (more_fragments) begin
              frame_data_start <= frame_data_start + {1'b0, frame_data_length};
              remaining        <= remaining - {1'b0, frame_data_length};
              fragment_offset  <= fragment_offset + FRAGMENT_STEP;
              fragment_limit   <= FRAGMENT_DATA;
              state            <= SIZE;
            end else begin
              count_sent <= 1'b1;
              restart    <= 1'b1;
              state      <= FREE;
            end
          end
        end

        default: state <= FREE;
      endcase

      // Drop the cut snapshot and count it nowhere
      if (corr_reset) begin
        ready      <= 1'b0;
        discarding <= 1'b0;
        if (report_cut) begin
          restart <= 1'b1;
          state   <= FREE;
        end
      end
    end
  end

endmodule
