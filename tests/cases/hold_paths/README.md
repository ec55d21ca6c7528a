# Hold path probe

A hand-written routed SDF of a small design on two clocks, with the placed
design and the routing log lines that `flow/sdf_timing.py` reads beside it.
clk_a holds a three-flop shift register (the first two flops in one slice,
the third in the next slice of the tile), a counter flop into a carry cell and
an EBR output into a flop. clk_b holds a flop through one LUT, and the last
shift register flop crosses into clk_b.

| File | Contents |
|---|---|
| `design.sdf` | every hold path met with 300 ps of skew allowed, the worst at 38 ps |
| `design_hold_fail.sdf` | the same, with the first shift register net shortened by 90 ps, so it misses hold by 52 ps |
| `routed.json` | sites and net names of the cells |
| `route.log` | the clock figures that nextpnr would log for `design.sdf` |
