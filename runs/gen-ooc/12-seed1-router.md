# Seed 1 of the generators out of context

Run 11 left the generators with the cross term at 143.70 MHz on seed 1
against the 164 MHz goal, while seeds 2 and 3 reached 186.08 and 174.06 MHz.
`rtl/gen` and `flow/ooc/gen.sh` have not changed since that run (commit
3a42180), so seed 1 was run again with the command of run 11, and then with
router1 on the same seed:

    ROUTER=router2 OUT=build/gen-ooc flow/ooc/gen.sh basis_generators 1 static
    ROUTER=router1 OUT=build/gen-ooc flow/ooc/gen.sh basis_generators 1 static

## Router2 gives run 11 again

Synthesis gave the cell counts of run 11 (33,938 TRELLIS_COMB, 31,297
TRELLIS_FF, 1,460 TRELLIS_RAMW, 52 MULT18X18D, 1 DP16KD), the placed estimate
was 206.06 MHz, and router2 ended at 143.70 MHz on the path of run 11:

    clk-to-q 0.40  0.40  branch[3].u_generator.u_second.taps_TRELLIS_FF_Q_117.Q
    routing  5.17  5.57  taps[85] (84,90) -> (116,90)
    logic    0.35  5.92  u_second.u_sum.tree[1].node[14].next_CCU2C_S1 A1 -> FCO
    logic    0.72  6.64  carry chain of node[14].next, (116,90) -> (118,90)
    routing  0.31  6.96  node[14].next[24] (118,90) -> (118,90)
    setup    0.00  6.96  u_second.u_sum.tree[1].node[14].value_TRELLIS_FF_Q_6.M
    1.47 ns logic, 5.49 ns routing

The path is a tap register of the second decimator of branch 3 and one
leaf adder of its sum tree, a single carry chain of nine CCU2C between two
registers. In the netlist the tap bit has five sinks, in the leaf adders of
nodes 14, 30 and 37, because `csd_sum` gives each pair of digits of the
tap's coefficient a leaf adder of its own. Its logic (1.47 ns) leaves 4.6 ns of the
6.10 ns period for the route, and the placer's estimate of the whole design
was 206.06 MHz. The 5.17 ns route along row 90, 32 columns long, is
therefore the outcome of this run's placement and router2, not a depth of
logic that the RTL could cut. A register between the taps and the tree would
change the decimator's latency and with it the settings guard.

## Router1 meets the goal on the same placement

With router1 the placement was the same (placed estimate 206.06 MHz again)
and seed 1 reached 214.64 MHz. Its worst path was the mixer's barrel shifter
of branch 3 (4.66 ns, 1.58 ns logic, 3.08 ns routing), the path that ended
seeds 2 and 3 of run 11. The tap path was below 4.66 ns on this routing.

| Figure | Run 11, router2 | Router2 | Router1 |
|---|---|---|---|
| Placed estimate | 206.06 MHz | 206.06 MHz | 206.06 MHz |
| Routed fmax (goal 164 MHz) | 143.70 MHz | 143.70 MHz | 214.64 MHz |
| Worst path | tap to level-1 adder, 6.96 ns | the same, 6.96 ns | mixer shifter, 4.66 ns |
| Placement, routing | | 229 s, 98 s | 202 s, 134 s |

## The same cells in the full image

The full image is placed with the floorplan of `flow/floorplan.py`, which
holds every cell named `u_generators.branch[3].` to the region of generator
3, columns 40 to 76 and rows 49 to 93 (the neighbour vote moved 19 cells of
the whole image on seed 1, run 19 of `runs/pnr-full/`). The tap register and
the carry chains of nodes 14, 30 and 37 are named so, and the full flow
routes with router1. The full-image reports of release 1.1 give only the
worst path of each clock. On seed 1 the worst sclk_tx path was 5.08 ns
(196.93 MHz), in the TX link's deframer, so this path, which is an sclk_tx
path there, took at most 5.08 ns. On seeds 2 to 4 sclk_tx reached 177.37,
192.49 and 170.68 MHz, so it took at most 5.86 ns on every seed, below the
6.10 ns of the out-of-context goal.

The exact positions of these cells and the delay of this path in the full
image need a routed report of the full image with all paths, or the placed
design of seed 1, which the release run did not keep. That was not run here.

## What this decides

Seed 1 misses 164 MHz only with router2, on a single route of this
out-of-context placement. The path is not a design path, so `rtl/gen` was not
changed. The out-of-context record of the generators stays router2 (run 11),
so its seed 1 figure is still below the goal with that router.
`tests/unit/gen/run.sh` passed on this tree (49 passed, 0 failed, in 8
minutes 47 s).

## Not checked

Router2 was not run on seeds 2 and 3 again, and router1 was run on seed 1
only. Whether the two placements are cell for cell the same was not
compared; the equal placed estimates and the same seed and thread count are
the only evidence. The tap path's own delay under router1 is known only to
be below the worst path.
