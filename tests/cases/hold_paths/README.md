# Hold path probe

A small routed design on two clocks, written as nextpnr would write its SDF,
with the placed design and the routing log lines that `flow/sdf_timing.py`
reads beside it. `make_probe.py` writes the SDF files and `routed.json`;
`route.log` holds the setup figures that the check computes for
`design.sdf`.

clk_a holds a three-flop shift register (the first two flops in one slice,
the third in the next slice of the tile), a flop into an EBR address input, a
write address into a distributed RAM write port, a counter flop through a
carry cell and an EBR output into a flop. clk_b holds a flop through one
LUT, and the last shift register flop crosses into clk_b.

| File | Contents |
|---|---|
| `design.sdf` | every hold path met with 300 ps of skew allowed, the worst at 17 ps |
| `design_hold_fail.sdf` | the same, with the first shift register net 90 ps shorter, so it misses hold by 52 ps |
| `routed.json` | sites and net names of the cells |
| `route.log` | the clock figures that nextpnr would log for `design.sdf` |
