// Corr bus bridge, clk_host to clk_corr

// The request and reply crossings are level handshakes whose level, data and
// synchronizer registers no reset touches. A reset on one side alone then
// never moves a level, so it can neither invent a transfer nor replay one.
// While a side is in reset it acknowledges and drops whatever arrives. One
// access is in flight at a time, and a tag counted from power-on travels with
// each request and its reply, so a reply that outlives a timeout or a reset
// is recognized and dropped.
//
// When the engine marks a read with more, the clk_corr side answers it and
// then reads the next word at once and holds it. A word takes about 17
// clk_corr cycles across and back, one more than the map store's free read
// slot leaves, so without the early read every word of a burst would wait a
// whole slot. Only an access marked as continuing the same request, at the
// held address, takes the held word. Any other request and a clk_corr reset
// discard it, and after a clk_host reset no access counts as continuing, so
// it never answers a later request.
module cbus_bridge #(
  parameter int TIMEOUT_CYCLES = 4096
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        corr_in_reset,

  input  logic        start,
  input  logic        more,
  input  logic        continues,
  input  logic        write,
  input  logic [31:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [1:0]  result,
  output logic [35:0] read_data,

  input  logic        clk_corr,
  input  logic        rst_corr,
  output logic        cbus_req,
  output logic        cbus_we,
  output logic [31:0] cbus_addr,
  output logic [31:0] cbus_wdata,
  input  logic        cbus_ack,
  input  logic        cbus_err,
  input  logic [35:0] cbus_rdata
);

  localparam logic [1:0] RESULT_OK          = 2'd0;
  localparam logic [1:0] RESULT_BUS_ERROR   = 2'd1;
  localparam logic [1:0] RESULT_UNAVAILABLE = 2'd2;

  localparam int REQUEST_W = 4 + 2 + 1 + 32 + 32;
  localparam int REPLY_W   = 4 + 1 + 36;

  // Corr side ready a few cycles after its reset
  logic [3:0] corr_settle;
  logic       corr_ready, corr_ready_at_host;

  always_ff @(posedge clk_corr or posedge rst_corr) begin
    if (rst_corr) corr_settle <= '0;
    else          corr_settle <= {corr_settle[2:0], 1'b1};
  end

  assign corr_ready = corr_settle[3];

  sync_bits u_ready_sync (.clk(clk), .rst(rst), .in(corr_ready), .out(corr_ready_at_host));

  wire corr_available = corr_ready_at_host && !corr_in_reset;

  // Handshake registers, set only at power-on
  // verilator lint_off PROCASSINIT
  logic [3:0]           tag = 4'd0;
  logic                 request_level = 1'b0;
  logic [REQUEST_W-1:0] request_held = '0;
  (* async_reg = "true" *) logic [1:0] request_at_corr = 2'b00;
  logic                 request_taken = 1'b0;
  (* async_reg = "true" *) logic [1:0] taken_at_host = 2'b00;
  logic                 reply_level = 1'b0;
  logic [REPLY_W-1:0]   reply_held = '0;
  (* async_reg = "true" *) logic [1:0] reply_at_host = 2'b00;
  logic                 reply_taken = 1'b0;
  (* async_reg = "true" *) logic [1:0] reply_taken_at_corr = 2'b00;
  // verilator lint_on PROCASSINIT

  // Request crossing, clk_host end
  logic waiting;
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] timer;

  wire request_ready = request_level == taken_at_host[1];
  wire can_issue     = corr_available && request_ready && !waiting;
  wire issue         = start && can_issue;

  // Pass on a continued read only when the word before it was answered
  logic chain_open;
  logic issued_more;

  always_ff @(posedge clk) begin
    taken_at_host <= {taken_at_host[0], request_taken};
    if (issue) begin
      tag           <= tag + 4'd1;
      request_held  <= {tag + 4'd1, more && !write, continues && chain_open && !write, write, address,
                        write_data};
      request_level <= !request_level;
    end
  end

  // Reply crossing, clk_host end
  wire                 reply_valid = reply_at_host[1] != reply_taken;
  wire [REPLY_W-1:0]   reply_at_host_data = reply_held;
  wire [3:0]           reply_tag = reply_at_host_data[REPLY_W-1 -: 4];

  always_ff @(posedge clk) begin
    reply_at_host <= {reply_at_host[0], reply_level};
    reply_taken   <= reply_at_host[1];
  end

  // Copy the held reply on the synchronized level alone and act on the copy
  // a cycle later, so that no enable of this domain reads clk_corr data. The
  // tag is compared as it is copied. A request issued in that cycle makes the
  // copy match nothing, because its reply cannot have come yet.
  logic                reply_copied;
  logic                reply_tag_match;
  logic                reply_error_copy;
  logic [35:0]         reply_data_copy;

  always_ff @(posedge clk) begin
    reply_copied <= reply_valid;
    if (reply_valid) begin
      reply_tag_match  <= reply_tag == tag && !issue;
      reply_error_copy <= reply_at_host_data[36];
      reply_data_copy  <= reply_at_host_data[35:0];
    end
  end

  // Host side
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting     <= 1'b0;
      timer       <= '0;
      done        <= 1'b0;
      result      <= RESULT_OK;
      read_data   <= '0;
      chain_open  <= 1'b0;
      issued_more <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start && !waiting) begin
        chain_open <= 1'b0;
        if (can_issue) begin
          waiting     <= 1'b1;
          timer       <= '0;
          issued_more <= more && !write;
        end else begin
          done   <= 1'b1;
          result <= RESULT_UNAVAILABLE;
        end
      end else if (waiting) begin
        timer <= timer + 1'b1;
        if (reply_copied && reply_tag_match) begin
          waiting    <= 1'b0;
          done       <= 1'b1;
          result     <= reply_error_copy ? RESULT_BUS_ERROR : RESULT_OK;
          read_data  <= reply_data_copy;
          chain_open <= issued_more && !reply_error_copy;
        end else if (!corr_available || timer == TIMEOUT_CYCLES[$bits(timer)-1:0]) begin
          waiting <= 1'b0;
          done    <= 1'b1;
          result  <= RESULT_UNAVAILABLE;
        end
      end
    end
  end

  // Corr side
  typedef enum logic [2:0] {CORR_IDLE, CORR_TAKEN, CORR_BUS, CORR_REPLY, CORR_FETCH} corr_state_t;

  corr_state_t corr_state;
  logic [3:0]  corr_tag;
  logic        corr_more;
  logic        corr_continues;
  logic        cbus_err_seen;
  logic [35:0] cbus_data_seen;
  logic        fetched;
  logic [31:0] fetched_address;
  logic        fetched_error;
  logic [35:0] fetched_data;

  wire request_pending = request_at_corr[1] != request_taken;
  wire corr_running    = corr_settle[0];
  wire take_request    = corr_running && corr_state == CORR_IDLE && request_pending;
  wire reply_ready     = reply_level == reply_taken_at_corr[1];
  wire send_reply      = corr_running && corr_state == CORR_REPLY && reply_ready;
  wire use_fetched     = fetched && corr_continues && !cbus_we && cbus_addr == fetched_address;

  // Acknowledge and drop requests while in reset
  always_ff @(posedge clk_corr) begin
    request_at_corr     <= {request_at_corr[0], request_level};
    reply_taken_at_corr <= {reply_taken_at_corr[0], reply_taken};
    if (!corr_running || take_request) request_taken <= request_at_corr[1];
    if (send_reply) begin
      reply_held  <= {corr_tag, cbus_err_seen, cbus_data_seen};
      reply_level <= !reply_level;
    end
  end

  always_ff @(posedge clk_corr or posedge rst_corr) begin
    if (rst_corr) begin
      corr_state      <= CORR_IDLE;
      corr_tag        <= '0;
      corr_more       <= 1'b0;
      corr_continues  <= 1'b0;
      cbus_req        <= 1'b0;
      cbus_we         <= 1'b0;
      cbus_addr       <= '0;
      cbus_wdata      <= '0;
      cbus_err_seen   <= 1'b0;
      cbus_data_seen  <= '0;
      fetched         <= 1'b0;
      fetched_address <= '0;
      fetched_error   <= 1'b0;
      fetched_data    <= '0;
    end else begin
      case (corr_state)
        // Copy the held request on the synchronized level alone and decide
        // on the copy a cycle later, so no decision reads clk_host data
        CORR_IDLE: begin
          if (take_request) begin
            {corr_tag, corr_more, corr_continues, cbus_we, cbus_addr, cbus_wdata} <= request_held;
            corr_state <= CORR_TAKEN;
          end
        end

        // Answer from the early read if the request continues at its
        // address, else drop that word and go to the bus
        CORR_TAKEN: begin
          fetched        <= 1'b0;
          cbus_err_seen  <= fetched_error;
          cbus_data_seen <= fetched_data;
          if (use_fetched) begin
            corr_state <= CORR_REPLY;
          end else begin
            cbus_req   <= 1'b1;
            corr_state <= CORR_BUS;
          end
        end

        CORR_BUS: begin
          if (cbus_ack) begin
            cbus_req       <= 1'b0;
            cbus_err_seen  <= cbus_err;
            cbus_data_seen <= cbus_rdata;
            corr_state     <= CORR_REPLY;
          end
        end

        // Send the reply, then read the next word if the request goes on
        CORR_REPLY: begin
          if (reply_ready) begin
            if (corr_more) begin
              cbus_req        <= 1'b1;
              cbus_addr       <= cbus_addr + 32'd4;
              fetched_address <= cbus_addr + 32'd4;
              corr_state      <= CORR_FETCH;
            end else begin
              corr_state <= CORR_IDLE;
            end
          end
        end

        default: begin
          if (cbus_ack) begin
            cbus_req      <= 1'b0;
            fetched       <= 1'b1;
            fetched_error <= cbus_err;
            fetched_data  <= cbus_rdata;
            corr_state    <= CORR_IDLE;
          end
        end
      endcase
    end
  end

endmodule
