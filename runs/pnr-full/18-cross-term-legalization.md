# Legalization with the cross-term generators

The RTL of commit 5facd00 (the cross term in the generators, the selection
carried with each snapshot, the registered settings decision and the bridge
read-ahead) was synthesized and placed on seeds 1 and 2 side by side with
`flow/pnr.sh`, with the generator quarters first widened to column 76 (each
quarter two columns wider than at release 1.0). Synthesis gave 19,345 LUT4,
12,247 CCU2C, 54,378 flip-flops, 1,596 TRELLIS_DPR16X4, 143 DP16KD and 128
MULT18X18D, 3,045 flip-flops more than release 1.0.

The floorplan's fill report before placement, seed 1:

    floorplan: generator0     TRELLIS_FF      7744 of  12136 ( 63.8%)
    floorplan: generator1     TRELLIS_FF      7616 of  12464 ( 61.1%)
    floorplan: generator2     TRELLIS_FF      7616 of  13024 ( 58.5%)
    floorplan: generator3     TRELLIS_FF      7552 of  13376 ( 56.5%)
    floorplan: tx_control     TRELLIS_FF       888 of   1496 ( 59.4%)

Both seeds failed in the static placer's strict legalization, after 1,030 s
and 1,200 s:

    Info: Strict legalising 43964 cells...
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

## Cause

The legalizer does not name the cluster it could not place. Two regions had
grown beyond the fill at which release 1.0 legalized on four seeds (at most
62.1% of the flip-flops of a generator quarter, 48.1% of the TX control
box). Generator 0 holds the NCO and its control besides its own branch, and
reached 63.8%, the range (63 to 69%) in which every seed of run 17's
floorplan stopped. The TX control box gained the registered live and
candidate copies of the TX settings crossing (128 flip-flops) and the
selection that the TX capture engine latches and returns with its
completion, 169 flip-flops in all, and reached 59.4% of a box of 11 by 19
tiles.

## Fix

The quarters now meet at column 39 and row 48, which gives the top quarters
two more rows and the left quarters two more columns. The TX control box
grows to columns 60 to 74 and rows 39 to 59. The fill report of the next
placement (three seeds, same netlist):

| Region | Flip-flops | Before | After |
|---|---|---|---|
| generator0 | 7,744 | 63.8% | 59.2% |
| generator1 | 7,616 | 61.1% | 59.8% |
| generator2 | 7,616 | 58.5% | 59.6% |
| generator3 | 7,552 | 56.5% | 60.7% |
| tx_control | 888 | 59.4% | 38.9% |

All three seeds of that placement legalized (`Strict legalising` finished
and the placer went on to its refinement). The final generator RTL of
commit 3a42180 adds about 160 flip-flops a generator for timing, which the
release run places with this floorplan.

## Not checked

Which cluster the legalizer gave up on was not found, so the cause rests on
the fill figures and the earlier stalls, not on the failing cell.
