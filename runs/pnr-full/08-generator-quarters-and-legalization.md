# Generator quarters, and what stalls the legalizer

The netlist of commit 315bb57 (RX capture inputs registered, generators and
host port of e5c090d and ff51755, resets on global nets) was placed with the
fixes of run 07 on seeds 1 to 3 (run "fp4"), and then with a generator
quarter per branch (runs "fp5" to "fp7"). From fp4 on, `flow/pnr.sh` places
and routes in two nextpnr runs.

## Two-stage flow

The first routing stage aborted after 13 s on every seed:

    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: bel != BelId() (/.in/nextpnr/ecp5/pack.cc:2558)

because nextpnr packed the placed design again. With `--no-pack` it routes,
but with router1: the written design keeps the placer's settings, the
router among them, and they win over the command line. The placement stage
now names the router too. The clock constraints of the LPF are lost in the
written design, so `flow/route_clocks.py` carries the targets from the
placement log into the routing run and checks that the routing log reports
the same clocks. It failed as it should on the aborted runs (`no clock
report found`).

## Halves with the capture engines held (fp4)

| Seed | sclk_tx | sclk_rx | clk_host | clk_corr |
|---|---|---|---|---|
| 1 | 62.35 | 135.34 | 128.95 | 81.18 |
| 2 | 63.85 | 82.37 | 106.26 | 90.57 |
| 3 | 46.40 | 118.68 | 96.59 | 75.51 |

Placed estimates in MHz. sclk_tx fell below run 07. The longest sclk_tx
nets of seed 3 are the pointer and shift-enable copies of one second
decimator, 70 to 102 tiles long:

    (102, 'u_generators.branch[2].u_generator.u_second.pointer5[20]', (56, 8), (30, 84), ...)
    (91, 'u_generators.branch[2].u_generator.u_second.pointer3[30]', (50, 72), (16, 15), ...)

The placer spread the RAM segments of one generator over the whole left
half, so each copy of a pointer drives segments at both ends. Seed 2 was
routed with router2 and stood at 2,178 overused wires at iteration 25
(1,913 at 21) when it was stopped for the next floorplan.

## Generator quarters

Each generator was given a quarter of the left half (`flow/floorplan.py`).
Three variants stalled in strict legalization:

| Variant | Seeds | Result |
|---|---|---|
| Quarters, distributed RAM cells held by name, write ports free (fp5) | 1, 2, 3 | no progress after 18 minutes |
| Quarters, clusters held whole, write ports held (fp6) | 1, 2, 3 | no progress after 15 minutes |
| Halves, clusters held whole, write ports held | 1 | no progress after 15 minutes |
| Quarters, heap placer, RAM free | 1 | `Unable to find legal placement for cell '...u_second.segment[3].memory5.0.3$DPRAM_COMB0'` |
| Quarters, static placer, RAM free (fp7) | 1, 2, 3 | legalized |

The cluster check found no carry chain or RAM whose cells fall under two
regions, so a split cluster is not the cause. Every stalled variant held
distributed RAM cells to a region, and the halves of fp4, which legalized,
held only the RAM's LUT cells and by a much larger box. The floorplan now
leaves the 1,592 distributed RAMs free, with their write ports. They follow
their logic by connection.

The result of fp7 is run 09.
