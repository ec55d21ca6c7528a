// Pulse excursion bit through a loss of slot lock

  // Reads sent this long after the first missing pulse word are judged. The slot lock and the excursion bit reach
  // clk_host through their own synchronizers, and the TX lock may reach the excursion logic through the
  // generators, about 1.1 us later than it reaches STATUS.
  localparam real LOCK_SETTLE_NS = 2000.0;

  // The radio of one link stops sending its slot pulse word for a number of slots while the guard holds
  // STATUS [10] set. STATUS [10] must read clear while that link's slot lock reads clear, and may read set
  // again only after PULSE_EXCURSIONS has counted a marker outside the tolerance.
  task automatic excursion_through_lock_loss(input bit rx);
    localparam int DROPPED = 4;
    int          lock_bit, clear_reads, set_reads, reads;
    longint      slot;
    logic [31:0] status, excursions, excursions_at_loss;
    bit          lock_seen_clear, lock_back, set_again;
    real         loss_ns, back_ns;
    string       what;
    lock_bit = rx ? 6 : 2;
    what = $sformatf("%s slot pulse word missing for %0d slots", rx ? "RX" : "TX", DROPPED);

    // STATUS [10] set by the markers before the loss
    wait_register(STATUS_REG, 32'h0000_0400, 32'h0000_0400, 200_000.0, {what, ": STATUS [10] before the loss"},
                  set_again);
    if (!set_again) return;

    // Drop the pulse words, and judge every read sent from LOCK_SETTLE_NS after the first missing one
    slot = (rx ? rx_drv.current_slot() : tx_drv.current_slot()) + 2;
    for (int s = 0; s < DROPPED; s++) begin
      if (rx) rx_drv.drop_pulse(slot + s);
      else    tx_drv.drop_pulse(slot + s);
    end
    wait_slot_position(rx, slot, 1);
    loss_ns = $realtime;
    #(LOCK_SETTLE_NS);
    clear_reads = 0;
    set_reads = 0;
    reads = 0;
    lock_seen_clear = 0;
    lock_back = 0;
    set_again = 0;
    excursions_at_loss = 0;
    while (!set_again && $realtime - loss_ns < 400_000.0) begin
      read_register(STATUS_REG, status);
      read_register(PULSE_EXCURSIONS_REG, excursions);
      reads++;
      if (!status[lock_bit]) begin
        if (!lock_seen_clear) excursions_at_loss = excursions;
        lock_seen_clear = 1;
        clear_reads++;
        if (status[10]) begin
          set_reads++;
          if (set_reads <= 3)
            fail($sformatf("%s: STATUS %h %s after the first missing pulse, [%0d] slot lock clear and [10] set",
                           what, status, us($realtime - loss_ns), lock_bit));
        end
      end else if (lock_seen_clear) begin
        if (!lock_back) back_ns = $realtime;
        lock_back = 1;
        if (status[10]) begin
          set_again = 1;
          if (excursions == excursions_at_loss)
            fail($sformatf("%s: STATUS %h shows [10] set after the relock, PULSE_EXCURSIONS still %0d", what,
                           status, excursions));
        end
      end
      #1000;
    end
    $display("[%t] %s: %0d reads, %0d with slot lock clear, %0d of them with STATUS [10] set; PULSE_EXCURSIONS %0d to %0d from the loss to the first read with [10] set again",
             $realtime, what, reads, clear_reads, set_reads, excursions_at_loss, excursions);
    if (set_reads > 3) fail($sformatf("%s: STATUS [10] set in %0d of %0d reads with slot lock clear", what, set_reads,
                                      clear_reads));
    if (clear_reads < 10)
      fail($sformatf("%s: slot lock read clear in only %0d reads, too few to judge STATUS [10]", what, clear_reads));
    if (!lock_back) fail($sformatf("%s: slot lock did not return within 400 us", what));
    else if (!set_again) fail($sformatf("%s: STATUS [10] not set again within %s of the relock", what,
                                        us($realtime - back_ns)));
    else $display("[%t] %s: STATUS [10] set again %s after slot lock returned", $realtime, what,
                  us($realtime - back_ns));
  endtask

  // PULSE_REFERENCE 1,000 cycles from the measured offset with PULSE_TOLERANCE 1, so every marker lies outside
  // the tolerance, then a loss of slot lock on each link in turn
  task automatic scenario_excursion_lock_loss();
    bit          ok;
    logic [31:0] value;
    bring_up(ok);
    if (!ok) return;
    wait_pulse_valid("bring-up", 200_000.0, value, ok);
    if (!ok) return;
    write_register(PULSE_TOLERANCE_REG, 32'd1);
    write_register(PULSE_REFERENCE_REG, GUARD_ENABLE | {16'h0, value[15:0] + 16'd1000});
    $display("[%t] reference %0d cycles, 1,000 from the measured %0d, tolerance 1", $realtime,
             signed16(value[15:0] + 16'd1000), signed16(value[15:0]));
    for (int rx = 1; rx >= 0; rx--) excursion_through_lock_loss(rx);
  endtask
