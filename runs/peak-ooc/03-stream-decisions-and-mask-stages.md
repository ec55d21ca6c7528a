# Stream decisions and mask stages

In the release 1.1 image, clk_corr fell to 100.02 MHz on seed 1, and its
worst path ran from `u_peak.stream` to `u_peak.u_map.accepted_count` (10.00
ns, 8.34 ns of it routing). `stream` is compared with the bookkeeping count
`work_progress.written` to decide whether the stream is still intact, and
that decision forms `map_abort` and `record_ready`. `map_abort` selects the
next value of every register of the map search, so the compare sat in front
of a net that spreads over the whole unit.

Three versions of the unit were placed and routed out of context with
`tests/unit/peak/synth_ooc.sh SEED 1`, seeds 1 to 3, one thread each:

- 614b1a5, the unit with the pulse offset and mark in its report words.
- 8eb6e7a registers `stream_intact` and `map_abort` one cycle ahead. Their
  next values are formed from the next values of `work_progress` and
  `stream`, so both registers equal the old compare in every cycle.
- de8e15d also splits the sidelobe mask lookup into a distance register and
  a mask register.

## Worst paths before the change

Seeds 2 and 3 of 614b1a5 ended where the full image did. The path started at
the stream bookkeeping of `peak_unit` and ran through six LUTs into a clock
enable of `peak_map`:

    seed 2
    clk-to-q 0.40  0.40  stream .Q (61,13)
    routing  1.25  3.82  (62,13) -> (48,9)
    routing  0.90  4.90  (48,9) -> (51,8)
    routing  2.09  7.89  (51,8) -> (22,3)
    setup    0.00  7.89  u_map register .CE
    1.48 ns logic, 6.42 ns routing

Seed 3 gave 7.76 ns on the same kind of path, into the enable of
`u_map.mac_point`. Seed 1 ended at the mask lookup instead. It subtracts the
candidate lag from each accepted lag both ways, compares, and looks up the
mask in one cycle (7.87 ns, 2.76 ns of it logic in four carry chains).

## After registering the decisions

No worst path of 8eb6e7a starts in the stream bookkeeping. Every seed ended
at the mask lookup (7.48 to 7.82 ns), so de8e15d gave it a second register
stage. The lookup is a multicycle path. The candidate lag changes only in
S_NEXT and the accepted lags only in S_EMIT, and the fetch of the
candidate's 17-word window lies between either and S_MASK. The registers
therefore settle long before S_MASK reads them. With de8e15d the worst paths
are the vertex offset of the fraction (seeds 1 and 2, 6.88 and 7.24 ns) and
the read issue's compare of a candidate lag (seed 3, 7.07 ns).

| Figure | 614b1a5 | 8eb6e7a | de8e15d |
|---|---|---|---|
| clk fmax, seed 1 (goal 120 MHz) | 127.1 MHz | 133.7 MHz | 145.4 MHz |
| clk fmax, seed 2 | 126.7 MHz | 127.8 MHz | 138.1 MHz |
| clk fmax, seed 3 | 128.8 MHz | 133.7 MHz | 141.4 MHz |
| clk_host fmax, seeds 1 to 3 (goal 125 MHz) | 218.7, 207.9, 210.4 MHz | 203.5, 230.2, 205.1 MHz | 208.8, 233.0, 225.0 MHz |
| LUT4 | 4,747 | 4,758 | 4,778 |
| FF | 3,107 | 3,109 | 3,149 |
| TRELLIS_RAMW, MULT18X18D | 86, 4 | 86, 4 | 86, 4 |

## Outputs unchanged

`tests/unit/peak/run.sh` passed 17 of 17 on de8e15d. Every report word of
every bench matched the model, and the longest full-size stream still took
14,780 cycles. The script now proves by induction, with Yosys `sat`, that
`stream_intact` and `map_abort` equal their definitions in every cycle. The
map search, the FIFO and the synchronizers are cut out of that proof, so
their outputs are free. The proof fails on a copy whose next stream misses
the step past a written-over stream, at the base case of length 5. The
testbench checks the same two equalities in every cycle, and that copy
failed `overwrite_pending` on them. It also checks the mask lookup of every
accepted detection in every S_MASK cycle (538 lookups in
`short_hold_stalls`, 980 in `overwrite_pending`). A copy that looked up the
distance from the delay base instead of the candidate lag failed there four
times.

## Not checked

The full image was not placed and routed with these changes, so the
clk_corr margin of the image on seed 1 is not known. The out-of-context
report gives only the worst path of each clock, so the delay of the
bookkeeping paths after the change was not measured. It is known only to be
below the worst path. Hold was not checked out of context.
