# Generator quarters, routed

The netlist of commit 315bb57 was placed with the floorplan of commit
ac2eedc (a quarter of the left half per generator, distributed RAMs free)
on seeds 1 to 3 (run "fp7"). The placed estimates rose for every domain
against the two halves of run 08:

| Seed | sclk_tx | sclk_rx | clk_host | clk_corr |
|---|---|---|---|---|
| 1 | 120.24 | 114.78 | 131.35 | 99.63 |
| 2 | 90.21 | 108.39 | 136.82 | 76.78 |
| 3 | 86.81 | 123.49 | 113.60 | 85.03 |

Placed estimates in MHz. In the placement of seed 1 the longest sclk_tx
nets were the NCO output copies, `u_generators.branch_cosine[0]`, 64 to 67
tiles from the NCO to the mixer of generator 3: synthesis had merged the
four per-branch copies into one. The longest sclk_rx nets ran 75 to 85 tiles
from the RX deframer's outputs to the RX capture engine's input registers.
Both were fixed in commit 81a8c2e (one kept copy of the NCO output inside
each generator's block, a second register stage at the RX capture inputs),
whose netlist is the subject of run 10.

## Routing

Router2 no longer converged as it did in run 07:

| Seed | Iteration 10 | Iteration 16 | Iteration 20 | Last |
|---|---|---|---|---|
| 1 | 3,477 | 2,325 | 2,304 | 2,543 at 22, stopped |
| 2 | 4,064 (iteration 9) | 2,843 (15) | 3,172 (22) | 3,446 at 24, stopped |

Overused wires. The iterations also took far longer than in run 07 (about
three minutes each from iteration 10 on, against ten seconds), so the runs
were stopped after 40 to 60 minutes of routing. Seed 3 was not routed. No
congestion map was written, so where the overuse sits was not read.

The placement of seed 1 was routed again with router1 from the same placed
design (two-stage flow, router setting of the placed design changed to
router1 by hand, because the setting written at placement overrides the
command line).

Router1 routed seed 1 to completion in 2,434 s (SA refinement of the
placement 700 s). Its routed figures:

| Clock | Target | Routed fmax | Run 07 | Result |
|---|---|---|---|---|
| sclk_tx | 122.88 | 135.12 | 84.92 | met |
| sclk_rx | 122.88 | 119.45 | 92.58 | missed |
| clk_host | 125 | 137.84 | 103.87 | met |
| clk_corr | 90 | 111.77 | 100.60 | met |
| rgmii_rxc | 125 | 157.53 | 145.35 | met |
| clk25 | 25 | 398.41 | 406.83 | met |

MHz, setup only. `flow/route_clocks.py --compare` found the same six clocks
and targets in the placement and routing logs. The worst paths:

| Clock | Delay | Routing | From | To |
|---|---|---|---|---|
| sclk_rx | 8.37 ns | 5.75 ns | `u_capture.u_rx.link_pulse` (77,29) | a clock enable of the RX capture engine (78,66), through its position compare and carry chain |
| clk_corr | 8.95 ns | 7.29 ns | capture control's discard decision (76,92) | the correlator's bank-ready register (95,38) |
| sclk_tx | 7.40 ns | 5.57 ns | TX deframer slot lock (29,48) | TX settings crossing (63,52) |
| clk_host | 7.26 ns | 5.24 ns | framer group index (97,44) | framer header byte (99,41) |

The one missed clock, sclk_rx, is limited by the RX capture engine's own
sample decision, whose cells the placer spread over 37 rows of the right
half. The engine has no box of its own yet. The wrapper script's last lines
(clock comparison and summary) failed on this run because `flow/pnr.sh` was
edited while it ran, so they were run by hand afterwards.

Its placement picture was replaced by that of run 10, since only the
current placement is kept.
