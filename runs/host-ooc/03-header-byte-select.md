# Header bytes picked as sent, no 400-bit header register

Changes against run 02:

- `eth_tx` no longer loads a 400-bit header shift register in its BUILD
  state. The header fields stay in the registers that follow the inputs while
  the framer is idle, and each header byte is picked as it is sent, one of
  eight within each group in stage two and the group in stage three. The
  output bytes keep their cycle.
- The held fields follow the inputs whenever the framer is idle, so their
  enable is one state decode.
- `eth_rx` joins the judgement registers that do not depend on the checksum
  folds a cycle early (`judge_clean`), so the descriptor write enable is one
  gate.
- `host_engine` decodes the opcode as it takes a request (`op_read`,
  `op_write`, `op_map`).

## Figures

| Figure | Run 02 seed 1 | Run 02 seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,201 | 5,201 | 5,121 | 5,121 |
| FF | 4,286 | 4,286 | 4,037 | 4,037 |
| fmax `clk`, routed | 98.08 MHz | 133.53 MHz | 138.35 MHz | 133.64 MHz |

## Worst paths

Seed 1 runs in the MDIO master from the MDC divider through the end-of-half
compare into the enable of the 64-bit frame shift register (71 loads):

    clk-to-q 0.40  0.40  ...mdio_master divider TRELLIS_FF.Q
    routing  0.73  3.13  (52,33) -> (50,35)
    routing  3.92  7.23  (50,35) -> (42,37)
    1.12 ns logic, 6.11 ns routing

Seed 2 runs from the header byte index, whose bits each load 56 group
multiplexers, into the group byte registers:

    clk-to-q 0.40  0.40  u_eth_tx.header_index...Q
    routing  2.41  2.80  (67,59) -> (66,54)
    routing  1.88  4.86  (66,54) -> (66,49)
    setup    0.00  7.48  u_eth_tx.group_byte[3]...M
    1.25 ns logic, 6.23 ns routing
