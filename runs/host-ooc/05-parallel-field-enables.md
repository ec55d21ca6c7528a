# Parallel field enables, kind flags and a register address copy

Changes against run 04:

- `eth_rx` takes every header field on its own position bit instead of in
  `case (1'b1)` chains, which is the same logic because the position register
  is one-hot or zero. It also registers `is_icmp` and `is_udp` with the
  ethertype and protocol bytes, so no enable combines the IPv4 flag and the
  protocol flag.
- `eth_tx` flags the end of the header, of the payload and of the body a
  cycle ahead (`header_more`, `data_more`, `body_last`).
- `report_sender` keeps a registered `records_full` in place of comparing
  the record count with 128.
- `host_engine` gives the register file its own copy of the access address
  (`register_address`, marked keep).

## Figures

| Figure | Run 04 seed 1 | Run 04 seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,263 | 5,263 | 5,334 | 5,334 |
| FF | 4,061 | 4,061 | 4,079 | 4,079 |
| fmax `clk`, routed | 126.86 MHz | 137.38 MHz | 138.64 MHz | 145.48 MHz |

## Worst paths

Seed 1 runs from the framer's state register through five LUTs into the
enable of `report_identification`, which waited for `report_first`, a
13-bit compare of the report sender's fragment offset:

    clk-to-q 0.40  0.40  u_eth_tx.state_TRELLIS_FF_Q.Q
    routing  1.51  4.03  (69,30) -> (53,29)
    routing  1.40  6.19  (53,29) -> (67,29)
    setup    0.00  7.21  eth_tx FSM register, 16 bits .CE
    1.29 ns logic, 5.92 ns routing

Seed 2 runs inside the report sender from its state register through
`det_ready` (3.45 ns of routing, because `take` enables every field of the
report header) back into its own state logic:

    clk-to-q 0.40  0.40  report_sender state .Q
    routing  3.45  4.58  det_ready (38,52) -> (57,53)
    routing  1.82  6.58  (57,53) -> (38,53)
    setup    0.00  6.87  report_sender register .DI
    0.94 ns logic, 5.94 ns routing
