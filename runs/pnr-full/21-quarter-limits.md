# Flip-flop limits of the generator quarters

`flow/floorplan.py` refused a region only above 85% of its logic cells, so a
host-port region at the top centre that took tiles from generator quarter 1
would have passed it and stalled strict legalization until the placement
limit of `flow/pnr.sh`. Every generator quarter now has its own flip-flop
limit, checked before any cell is constrained.

## Derivation

| Placement | Quarter fill | Strict legalization |
|---|---|---|
| First release 1.0 attempt, quarters to column 64 | 63 to 69% | stopped, every seed |
| Release 1.0, quarters to column 72 | 56 to 62.1% | passed, four seeds |
| Run 18, cross term, quarters to column 76 | 63.8, 61.1, 58.5, 56.5% | stopped, both seeds |
| Run 19 and release 1.1, quarters meeting at column 39 and row 48 | 60.0, 60.6, 60.4, 61.5% | passed, eight placements |

Which cluster stopped the legalizer was never found, so any quarter at 63%
or more may stall it, and no quarter has been placed between 62.1% and 63%.
Each limit is the fill at which its quarter legalized on every release 1.1
seed, rounded up to a tenth of a percent: 60.1, 60.6, 60.4 and 61.6% for
generators 0 to 3.

## Runs

The RTL at the head of the branch (869dc2a) does not elaborate, because the
peak unit's record assignment does not yet cover the new `pulse_mark` field
of its package (`rtl/peak/peak_unit.sv:295: error: member 'pulse_mark' is not
covered by any assignment pattern key`). Its logic is otherwise that of
release 1.1, so the netlist was synthesized from bd1eae1 with
`flow/synth.ys`: 19,373 LUT4, 12,296 CCU2C, 54,786 flip-flops and 128
MULT18X18D, the release 1.1 figures.

    python3 flow/floorplan.py build-flow/src-bd1eae1/build/synth/pim_top.json
    floorplan: generator0     TRELLIS_FF      7846 of  13072 ( 60.0%)
    floorplan: generator1     TRELLIS_FF      7710 of  12728 ( 60.6%)
    floorplan: generator2     TRELLIS_FF      7710 of  12768 ( 60.4%)
    floorplan: generator3     TRELLIS_FF      7646 of  12432 ( 61.5%)
    floorplan: every generator quarter within its flip-flop limit
    floorplan: pass

The check took 48 s. The placement of seed 1 on the same netlist (run 20)
printed the same fills before it placed.

With generator 1's box starting at row 12 instead of row 2, as a host-port
region over rows 2 to 11 would need, the same netlist is refused:

    floorplan: generator1     TRELLIS_FF      7710 of  10064 ( 76.6%)
    floorplan: generator1 holds 7710 of 10064 flip-flops (76.61%), above its limit of 60.60%
    floorplan: FAIL (nextpnr status 125)

| Case | 85% rule alone | With the quarter limits |
|---|---|---|
| Release 1.1 netlist, committed floorplan | pass | pass |
| Same, generator 1 from row 12 (76.6%) | pass | refused |
| 9,000 flip-flops planted in generator 1 (70.7%), `tests/flow` | pass | refused, before any placer starts |
| 7,000 flip-flops planted in generator 1 (55.0%), `tests/flow` | pass | pass |

## Not checked

The fills between each limit and 63% were never placed, so the limits may be
lower than the legalizer needs. The stalls are attributed to fill from the
figures alone. The check counts flip-flops only, and the LUT fill of the
quarters (54.0 to 56.3%) has no limit of its own beyond 85%.
