// Refused writes of START_OFFSET and LAG_OFFSET

  // Resume limit of the RX engine, and the lower limit of the register file
  localparam int OFFSET_SUM_LIMIT   = 5621;
  localparam int REGISTER_SUM_LIMIT = 5618;
  localparam int OFFSET_REQUESTS  = 7;

  typedef struct {
    logic [31:0] address;
    int          count;
    logic [31:0] words [2];
    string       what;
  } offset_request_t;

  // From START_OFFSET 64 and LAG_OFFSET 0 to 100 and 40, through refusals
  offset_request_t offset_requests [OFFSET_REQUESTS] = '{
    '{START_REG, 1, '{32'd3000, 32'd0},    "START_OFFSET 3000"},
    '{LAG_REG,   1, '{32'd2619, 32'd0},    "LAG_OFFSET 2619, sum 5619"},
    '{LAG_REG,   1, '{32'd2618, 32'd0},    "LAG_OFFSET 2618, sum exactly 5618"},
    '{START_REG, 1, '{32'd3001, 32'd0},    "START_OFFSET 3001, sum 5619"},
    '{START_REG, 2, '{32'd2000, 32'd3619}, "START_OFFSET 2000 then LAG_OFFSET 3619, the second refused"},
    '{START_REG, 2, '{32'd100,  32'd4000}, "START_OFFSET 100 then LAG_OFFSET 4000, refused only in the other order"},
    '{START_REG, 2, '{32'd2000, 32'd40},   "START_OFFSET 2000 then LAG_OFFSET 40, the first refused"}
  };

  task automatic scenario_offset_limit();
    bit          ok, found, matched;
    int          refused;
    logic [7:0]  status;
    logic [31:0] start, lag, next_start, next_lag;
    logic [31:0] value, address;
    logic [15:0] seq;
    offset_request_t request;
    bring_up(ok);
    if (!ok) return;
    start = case_start[0];
    lag   = case_lag[0];

    for (int k = 0; k < OFFSET_REQUESTS; k++) begin
      request = offset_requests[k];

      // Expected outcome: words in address order, each against the values the words before it left
      next_start = start;
      next_lag   = lag;
      refused    = 0;
      for (int w = 0; w < request.count; w++) begin
        address = request.address + 4 * w;
        value   = request.words[w] & 32'hFFF;
        if (address == START_REG) begin
          if (value + next_lag > REGISTER_SUM_LIMIT) refused++;
          else next_start = value;
        end else if (address == LAG_REG) begin
          if (next_start + value > REGISTER_SUM_LIMIT) refused++;
          else next_lag = value;
        end
      end

      host.claim();
      for (int w = 0; w < request.count; w++) host.write_data[w] = request.words[w];
      host.send_claimed(8'd2, request.count, request.address, seq);
      host.wait_response(seq, host.timeout_ns, found);
      status = host.last_status;
      if (!found) begin
        fail($sformatf("%s: no response", request.what));
        continue;
      end
      read_register(START_REG, value);
      read_register(LAG_REG, address);
      if (status != ((refused != 0) ? 8'd4 : 8'd0) || value != next_start || address != next_lag)
        fail($sformatf("%s: status %0d, START_OFFSET %0d, LAG_OFFSET %0d, expected status %0d, %0d and %0d",
                       request.what, status, value, address, (refused != 0) ? 4 : 0, next_start, next_lag));
      else
        $display("[%t] %s: status %0d, START_OFFSET %0d, LAG_OFFSET %0d as expected", $realtime, request.what,
                 status, value, address);

      // Carry on from the values the specification gives, whatever the card holds
      start = next_start;
      lag   = next_lag;
    end

    // Put the card on those values, so the snapshot check below still runs where a refusal failed
    read_register(START_REG, value);
    read_register(LAG_REG, address);
    if (value != start || address != lag) begin
      note($sformatf("card holds START_OFFSET %0d and LAG_OFFSET %0d, writing %0d and %0d for the snapshot check",
                     value, address, start, lag));
      write_register(LAG_REG, lag);
      write_register(START_REG, start);
    end

    // A snapshot armed after the writes carries the accepted values
    check_set_after_event("after the offset writes", matched);
    if (matched && (held_settings[31:20] != start[11:0] || held_settings[11:0] != lag[11:0]))
      fail($sformatf("after the offset writes: the map set carries start offset %0d and lag offset %0d, expected %0d and %0d",
                     held_settings[31:20], held_settings[11:0], start, lag));
  endtask
