// TX error flag over the words that a window depends on

  localparam logic [31:0] DISCARD_TX_WINDOW_REG = 32'h1048;

  // Basis sample n depends on TX words 2n - 41 to 2n + 41 (Card Specification, section Error flags)
  localparam int DEPENDENCE_WORDS = 41;

  // Counters are read at this TX word of a slot, after its capture has completed near word 400 and well before
  // the next one completes
  localparam int COUNT_WORD = 600;

  // First and last TX word that the basis window of case 0 depends on, counted from the pulse word
  function automatic int dependence_first();
    return tx_window_start() - DEPENDENCE_WORDS;
  endfunction

  function automatic int dependence_last();
    return tx_window_end() - 2 + DEPENDENCE_WORDS;
  endfunction

  typedef struct {
    logic [31:0] snapshots;
    logic [31:0] discards;
    logic [31:0] tx_window;
    logic [31:0] tx_errors;
  } flag_counts_t;

  task automatic read_flag_counts(output flag_counts_t counts);
    read_register(SNAPSHOTS_REG, counts.snapshots);
    read_register(DISCARD_TX_WINDOW_REG, counts.tx_window);
    read_register(DISCARDS_REG, counts.discards);
    read_register(TX_ERRORS_REG, counts.tx_errors);
  endtask

  // The reported input: in every slot the TX word 30 TX samples before window sample 0 carries frame word 0x00
  // and -32768 + j32767 on every branch (tx_link_bad_word.hex of the case)
  task automatic scenario_tx_flag_word();
    localparam int SLOTS = 12;
    bit           ok, matched;
    string        bad_image, clean_image;
    longint       slot;
    flag_counts_t earlier, later;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "clean TX slots", matched);
    if (!matched) return;

    // Swap in the slot image with the bad word after this slot's word 98 has gone out
    clean_image = {case_name[0], "/tx_link.hex"};
    bad_image   = {case_name[0], "/tx_link_bad_word.hex"};
    slot = tx_drv.current_slot() + 1;
    wait_slot_position(0, slot, COUNT_WORD);
    tx_drv.load(bad_image, 0, ok);
    if (!ok) return;
    read_flag_counts(earlier);
    $display("[%t] bad word at TX sample %0d in slots %0d to %0d, window depends on TX samples %0d to %0d",
             $realtime, tx_window_start() - 30, slot + 1, slot + SLOTS, dependence_first(), dependence_last());

    // Back to the clean image after the last bad slot's capture
    wait_slot_position(0, slot + SLOTS, COUNT_WORD);
    tx_drv.load(clean_image, 0, ok);
    if (!ok) return;
    read_flag_counts(later);
    $display("[%t] bad word in %0d slots: SNAPSHOTS %0d to %0d, DISCARDS %0d to %0d, DISCARD_TX_WINDOW %0d to %0d, TX word errors %0d to %0d",
             $realtime, SLOTS, earlier.snapshots, later.snapshots, earlier.discards, later.discards, earlier.tx_window,
             later.tx_window, earlier.tx_errors, later.tx_errors);
    if (later.tx_errors - earlier.tx_errors != SLOTS)
      fail($sformatf("bad word: %0d bad frame words sent, TX_WORD_ERRORS rose by %0d", SLOTS,
                     later.tx_errors - earlier.tx_errors));
    if (later.snapshots != earlier.snapshots)
      fail($sformatf("bad word at TX sample %0d: %0d snapshots accepted in %0d slots, DISCARD_TX_WINDOW rose by %0d",
                     tx_window_start() - 30, later.snapshots - earlier.snapshots, SLOTS,
                     later.tx_window - earlier.tx_window));
    if (later.tx_window - earlier.tx_window != later.discards - earlier.discards)
      fail($sformatf("bad word: DISCARDS rose by %0d, DISCARD_TX_WINDOW by %0d", later.discards - earlier.discards,
                     later.tx_window - earlier.tx_window));

    // Both banks can be busy with clean snapshots for the first two slots, and every later slot is armed again
    if (later.tx_window - earlier.tx_window < SLOTS - 2)
      fail($sformatf("bad word: %0d captures discarded under DISCARD_TX_WINDOW in %0d slots, expected at least %0d",
                     later.tx_window - earlier.tx_window, SLOTS, SLOTS - 2));
    check_set_after_event("clean TX slots after the bad word", matched);
  endtask

  // A single bad frame word with clean data at one position per slot, over the TX words that the window depends
  // on. Every capture of such a slot must be discarded under DISCARD_TX_WINDOW. With +flag_positions=all (and
  // with --long) every position is taken, otherwise the first 16, every 12th after them and the last.
  task automatic scenario_tx_flag_sweep();
    localparam int TRIES = 3;
    bit           ok, matched, every;
    string        which;
    int           todo [$];
    int           tries [int];
    int           position, next_position, sent, tested, escaped, latest, word;
    longint       slot;
    flag_counts_t at_start, earlier, later;
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "clean TX slots", matched);
    if (!matched) return;

    // Positions
    every = long_run;
    if ($value$plusargs("flag_positions=%s", which)) every = which == "all";
    for (int p = dependence_first(); p <= dependence_last(); p++)
      if (every || p < dependence_first() + 16 || (p - dependence_first()) % 12 == 4 || p == dependence_last())
        todo.push_back(p);
    foreach (todo[k]) tries[todo[k]] = 0;
    $display("[%t] sweep of %0d positions from TX sample %0d to %0d, one a slot", $realtime, todo.size(),
             dependence_first(), dependence_last());

    // First bad word, then one slot at a time, each bad word sent a slot ahead
    slot = tx_drv.current_slot() + 2;
    position = todo.pop_front();
    tx_drv.corrupt_word(slot, position, 0);
    sent = 1;
    wait_slot_position(0, slot - 1, COUNT_WORD);
    read_flag_counts(at_start);
    earlier = at_start;
    tested  = 0;
    escaped = 0;
    latest  = 0;
    while (position >= 0) begin
      next_position = (todo.size() > 0) ? todo.pop_front() : -1;
      if (next_position >= 0) begin
        tx_drv.corrupt_word(slot + 1, next_position, 0);
        sent++;
      end
      wait_slot_position(0, slot, COUNT_WORD);
      read_register(SNAPSHOTS_REG, later.snapshots);
      read_register(DISCARD_TX_WINDOW_REG, later.tx_window);

      // The reads must end before the next slot's bad word, so that a position can be sent again there
      word = int'(tx_drv.current_word() - slot * SLOT_TX);
      if (word > latest) latest = word;
      if (word >= SLOT_TX + dependence_first()) begin
        fail($sformatf("sweep: the reads for TX sample %0d ended at word %0d of the next slot, too late to tell the slots apart",
                       position, word - SLOT_TX));
        return;
      end

      // Judge the capture of this slot, and send a position again when its slot had none
      tries[position]++;
      if (later.snapshots != earlier.snapshots) begin
        escaped++;
        fail($sformatf("sweep: bad frame word at TX sample %0d: capture accepted (SNAPSHOTS +%0d), DISCARD_TX_WINDOW +%0d",
                       position, later.snapshots - earlier.snapshots, later.tx_window - earlier.tx_window));
      end else if (later.tx_window - earlier.tx_window > 1) begin
        fail($sformatf("sweep: DISCARD_TX_WINDOW rose by %0d in the slot with the bad word at TX sample %0d",
                       later.tx_window - earlier.tx_window, position));
      end else if (later.tx_window == earlier.tx_window) begin
        if (tries[position] < TRIES) todo.push_back(position);
        else fail($sformatf("sweep: no capture in %0d slots with the bad word at TX sample %0d", TRIES, position));
        if (next_position < 0 && todo.size() > 0) begin
          next_position = todo.pop_front();
          tx_drv.corrupt_word(slot + 1, next_position, 0);
          sent++;
        end
      end else tested++;
      earlier = later;
      position = next_position;
      slot++;
    end

    // Totals over the sweep
    wait_slot_position(0, slot, COUNT_WORD);
    read_flag_counts(later);
    $display("[%t] sweep: %0d positions discarded under DISCARD_TX_WINDOW, %0d accepted; DISCARDS %0d to %0d, DISCARD_TX_WINDOW %0d to %0d, TX word errors %0d to %0d; reads ended by TX word %0d of their slot",
             $realtime, tested, escaped, at_start.discards, later.discards, at_start.tx_window, later.tx_window,
             at_start.tx_errors, later.tx_errors, latest);
    if (later.tx_errors - at_start.tx_errors != sent)
      fail($sformatf("sweep: %0d bad frame words sent, TX_WORD_ERRORS rose by %0d", sent,
                     later.tx_errors - at_start.tx_errors));
    if (later.discards - at_start.discards != later.tx_window - at_start.tx_window)
      fail($sformatf("sweep: DISCARDS rose by %0d, DISCARD_TX_WINDOW by %0d", later.discards - at_start.discards,
                     later.tx_window - at_start.tx_window));
    check_set_after_event("clean TX slots after the sweep", matched);
  endtask
