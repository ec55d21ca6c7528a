# Registered det_ready and a held kind for the report identification

Changes against run 05:

- `report_sender` registers `det_ready` as the WRITE and CLOSE states are
  entered and left. Its value in every cycle, the cycle after reset included,
  is the same as before.
- `eth_tx` takes the first-fragment condition for `report_identification`
  from its held kind flags instead of from `report_first`.

## Figures

| Figure | Run 05 seed 1 | Run 05 seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,334 | 5,334 | 5,245 | 5,245 |
| FF | 4,079 | 4,079 | 4,079 | 4,079 |
| fmax `clk`, routed | 138.64 MHz | 145.48 MHz | 145.92 MHz | 119.83 MHz |

## Worst paths

Seed 1 runs from the held write address of the register file through its
12-bit decode into the enable of a 12-bit setting:

    clk-to-q 0.40  0.40  host_regs write register .Q
    routing  2.35  2.74  (58,45) -> (59,43)
    routing  1.69  6.85  (56,47) -> (54,43)
    setup    0.00  6.85  host_regs setting .CE
    0.94 ns logic, 5.92 ns routing

Seed 2 fell to 119.83 MHz. The path runs from the receive slot ring's tail
pointer (3.39 ns to its loads, which include the descriptor RAM address)
through `slot_ready` into the enable of the engine's request register, about
200 bits loaded when the engine takes a request:

    clk-to-q 0.40  0.40  u_eth_rx.tail_TRELLIS_FF_Q.Q
    routing  3.39  3.78  u_eth_rx.tail[0] (59,27) -> (59,47)
    routing  2.86  8.35  (55,39) -> (57,50)
    setup    0.00  8.35  u_engine request register .CE
    0.75 ns logic, 7.59 ns routing

The path existed before. The placement of this seed stretched the tail
pointer net, which carries two gates and two long wires to a wide enable.
