# Fraction correction and selection fields

Two changes of the peak unit were placed and routed out of context against
the RTL of commit b199205:

- Two states after the vertex divide look up the fraction correction (64
  entries of 3 bits, indexed by bits 7:2 of the raw vertex offset) and add it
  to the offset. Every candidate takes two cycles more.
- `peak_unit` takes `selection[19:0]` with `stream_done` of stream 0 and keeps
  it in the snapshot record beside the generation. `peak_map` decodes the
  basis, partner, shift and partner shift of each map into registers when the
  map starts, and the detection record grows from 180 to 190 bits, so the
  report FIFO is 10 bits wider.

Both RTL versions were run with the same script, seeds 1 and 2 side by side on
one thread each:

    tests/unit/peak/synth_ooc.sh 1 1
    tests/unit/peak/synth_ooc.sh 2 1

The script now writes each seed to its own folder (`build/peak/synth/seed1`,
`build/peak/synth/seed2`) and takes the thread count as its second argument,
so that the two seeds can run side by side. The figures of b199205 on one
thread are the same as those of the earlier record on two threads.

## Figures

| Figure | b199205, seed 1 | b199205, seed 2 | Change, seed 1 | Change, seed 2 |
|---|---|---|---|---|
| LUT4 | 4,638 | 4,638 | 4,730 | 4,730 |
| FF | 2,981 | 2,981 | 3,056 | 3,056 |
| LUT RAM (TRELLIS_RAMW) | 78 | 78 | 82 | 82 |
| MULT18X18D | 4 | 4 | 4 | 4 |
| clk fmax (goal 120 MHz) | 129.9 MHz | 135.6 MHz | 123.5 MHz | 131.6 MHz |
| clk_host fmax (goal 125 MHz) | 218.3 MHz | 224.9 MHz | 222.2 MHz | 226.0 MHz |

The goal of 120 MHz holds on both seeds. The longest full-size stream of
`full_sequence` in `tests/unit/peak/run.sh` went from 14,775 to 14,780
cycles, against a budget of 44,350.

## Worst path

The worst clk path is the same on both seeds as before the change: a clock
enable in `peak_map` decoded from the stream bookkeeping of `peak_unit`, with
a long route at the end. Seed 1:

    clk-to-q 0.40  0.40  peak_unit register beside snapshot_take (77,12) .Q
    routing  1.72  4.12  (77,11) -> (49,7)
    routing  1.06  5.36  (49,7) -> (69,7)
    routing  1.69  8.10  (69,7) -> (38,6)
    setup    0.00  8.10  u_map register .CE
    1.65 ns logic, 6.44 ns routing

Seed 2 starts at the `stream` register and ends at the same enable (7.60 ns,
1.65 ns logic, 5.94 ns routing). Neither path passes through the correction
or the selection decode. The loss of 6.4 MHz on seed 1 comes from placement,
because the path itself did not change.

## Not checked

The full image was not placed and routed with this change. `pim_top` still
leaves `selection` of the peak unit to be wired from the snapshot meta.
