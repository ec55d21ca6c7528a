// Bad TX frame words after the window

  // A window sample depends on TX words up to 41 words after its own, and the TX error flag must cover
  // them. The last window sample goes with TX words tx_window_end() - 2 and - 1, so the last word that the
  // window depends on is tx_window_end() + 39.
  // +tail_words=N moves both covered positions, and +tail_outside_words=N the outside one, to N words after the
  // window, to show that the checks fail.
  task automatic scenario_tx_tail_error();
    bit ok, matched;
    int near_words, far_words, outside_words;
    near_words    = 4;
    far_words     = 38;
    outside_words = 120;
    if ($value$plusargs("tail_words=%d", near_words)) far_words = near_words;
    void'($value$plusargs("tail_outside_words=%d", outside_words));
    bring_up(ok);
    if (!ok) return;
    check_next_set(1, "before the bad TX words", matched);

    repeated_frame_errors(0, tx_window_end() + near_words, 1,
                          $sformatf("TX bad frame word %0d basis samples after the window", near_words / 2 + 1));
    repeated_frame_errors(0, tx_window_end() + far_words, 1,
                          $sformatf("TX bad frame word %0d basis samples after the window", far_words / 2 + 1));

    // Beyond the generator latency the window has closed when the word arrives, about 2 us after its last sample
    repeated_frame_errors(0, tx_window_end() + outside_words, 0,
                          $sformatf("TX bad frame word %0d basis samples after the window", outside_words / 2 + 1));
    check_set_after_event("after the bad TX words", matched);
  endtask
