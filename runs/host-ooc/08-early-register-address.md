# Register address a cycle ahead, one-hot read pick

Changes against run 07:

- `host_engine` loads the register file's address copy a cycle ahead of the
  access, in JUDGE for the first word and in the cycle that leads to NEXT for
  the others. The copy holds until the access is over, so every registered
  decode in `host_regs` is ready in the access cycle and stays for the two
  cycles after it.
- `host_regs` makes the first read pick an AND-OR of the word array on the
  registered one-hot decode (`target`) instead of an eight-way multiplexer
  on the address bits. The second pick and the read latency are unchanged.

## Figures

| Figure | Run 07 seed 1 | Run 07 seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,272 | 5,272 | 5,150 | 5,150 |
| FF | 4,091 | 4,091 | 4,109 | 4,109 |
| fmax `clk`, routed | 127.29 MHz | 141.66 MHz | 152.00 MHz | 133.78 MHz |

## Worst paths

The register file is off the top on both seeds. Both worst paths start at
the parser's byte register `in_byte`, which loads every field capture,
every address compare, the three checksum adders and the CRC, and router2
took 2.36 ns and 3.72 ns for it.

Seed 1 ends at `mac_ours`, after the compare of the byte with the five MAC
bytes picked by position:

    clk-to-q 0.40  0.40  u_eth_rx.in_byte_TRELLIS_FF_Q_4.Q
    routing  2.36  2.76  u_eth_rx.b[1] (48,48) -> (65,45)
    routing  1.14  5.61  (61,45) -> (68,41)
    setup    0.00  6.58  eth_rx mac_ours .DI
    1.14 ns logic, 5.44 ns routing

Seed 2 ends at `l4_sum`, through the byte-lane choice and the 32-bit carry
chain:

    clk-to-q 0.40  0.40  u_eth_rx.in_byte_TRELLIS_FF_Q_3.Q
    routing  3.72  4.12  u_eth_rx.b[2] (33,53) -> (67,51)
    logic    0.33  6.22  carry chain, rtl/host/eth_rx.sv (l4_sum)
    setup    0.00  7.47  eth_rx l4_sum .DI
    1.83 ns logic, 5.64 ns routing
