# Registered register-file decode, request followed while idle

Changes against run 06:

- `host_regs` decodes the access address into registers: the bad-address
  verdict, the MDIO command flag and a one-hot of the register index
  (`target`). A write is performed on the one-hot, so no 12-bit compare sits
  on the setting enables. The engine takes the bad-address verdict of a local
  access in LOCAL_WAIT instead of ACCESS. Its LOCAL_DONE decision falls in
  the same cycle as before.
- `host_engine` follows the head slot's descriptor while idle instead of
  loading it on `slot_ready`.

## Figures

| Figure | Run 06 seed 1 | Run 06 seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,245 | 5,245 | 5,272 | 5,272 |
| FF | 4,079 | 4,079 | 4,091 | 4,091 |
| fmax `clk`, routed | 145.92 MHz | 119.83 MHz | 127.29 MHz | 141.66 MHz |

## Worst paths

On both seeds the worst path now runs from the register file's address copy
through the first read pick into the group word registers, five LUT4s deep:

    clk-to-q 0.40  0.40  u_engine.register_address_TRELLIS_FF_Q_2.Q
    routing  2.46  2.86  (41,38) -> (53,57)
    routing  1.96  5.00  (53,57) -> (54,62)
    routing  1.12  6.92  (54,62) -> (49,60)
    setup    0.00  7.86  host_regs group word register .DI
    1.29 ns logic, 6.56 ns routing      (seed 1)

The eight-way pick on `address[4:2]` came out of synthesis as plain LUT4s,
five levels on this path, and each of those address bits loads at least one
LUT of each of the 160 group word bits.
