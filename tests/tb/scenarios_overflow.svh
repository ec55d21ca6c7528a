// Receive frame slots full

  localparam logic [31:0] RX_OVERFLOWS_REG = 32'h0080;

  // Send register reads back to back behind a 128-word map read, which takes the host port about 23 us, so that
  // the four frame slots fill. Every good request is either answered or counted once in RX_OVERFLOWS, and the
  // responses that then leave back to back must keep the interframe gap.
  task automatic scenario_rx_overflow();
    localparam int READS = 16;
    bit          ok, found;
    logic [31:0] identity, overflows_before, overflows_after;
    logic [15:0] burst;
    logic [15:0] seq [READS];
    int          answered;
    bring_up(ok);
    if (!ok) return;
    wait_register(MAP_STATUS_REG, 32'h1, 32'h1, patience_ns, "rx_overflow: a readable map set", ok);
    if (!ok) return;
    read_register(ID_REG, identity);
    read_register(RX_OVERFLOWS_REG, overflows_before);

    // Queue the map read and the register reads without waiting
    host.send_request(8'd3, 128, 32'h0, burst);
    for (int k = 0; k < READS; k++) host.send_request(8'd1, 1, ID_REG, seq[k]);
    $display("[%t] rx_overflow: map read of 128 words and %0d register reads queued back to back", $realtime, READS);

    // Collect the responses
    host.wait_response(burst, 200_000.0, found);
    if (!found) fail("rx_overflow: the map read got no response");
    else if (host.last_status != 0) fail($sformatf("rx_overflow: the map read returned status %0d", host.last_status));
    answered = 0;
    for (int k = 0; k < READS; k++) begin
      host.wait_response(seq[k], 20_000.0, found);
      if (!found) continue;
      answered++;
      if (host.last_status != 0 || host.last_data[0] !== identity)
        fail($sformatf("rx_overflow: read %0d returned status %0d and %h, expected 0 and %h", k, host.last_status,
                       host.last_data[0], identity));
    end

    // Dropped requests counted exactly once each
    read_register(RX_OVERFLOWS_REG, overflows_after);
    $display("[%t] rx_overflow: %0d of %0d register reads answered, RX_OVERFLOWS %0d to %0d", $realtime, answered,
             READS, overflows_before, overflows_after);
    if (answered == READS) fail("rx_overflow: every request was answered, so the frame slots never filled");
    if (overflows_after - overflows_before != 32'(READS - answered))
      fail($sformatf("rx_overflow: %0d requests got no response, RX_OVERFLOWS rose by %0d", READS - answered,
                     $signed(overflows_after - overflows_before)));
  endtask
