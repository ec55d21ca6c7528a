# Baseline with the static placer and router2

The host port of commit 26d6ac8, unchanged, placed and routed out of context
with the static placer and router2 on seeds 1 and 2, side by side on one
thread each. The earlier figure of 145.1 MHz in the unit README came from the
default heap placer and router1.

    bash tests/unit/host/synth.sh        # SEEDS="1 2", PLACER=static, ROUTER=router2

## Figures

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,266 | 5,266 |
| FF | 4,090 | 4,090 |
| EBR | 6 | 6 |
| fmax `clk`, routed | 131.79 MHz (FAIL) | 133.05 MHz (FAIL) |
| fmax `rgmii_rxc`, routed | 184.16 MHz | 187.55 MHz |
| fmax `clk_corr`, routed | 237.36 MHz | 279.88 MHz |

## Worst paths

Seed 1 runs from the transmitter owner register through the owner's
multiplexer in `host_port`, the frame kind decode and the length sum of the
framer's LENGTH state into `ip_length`:

    clk-to-q 0.40  0.40  ...TRELLIS_FF_Q_2.Q
    routing  1.75  2.14  (63,47) -> (42,47)
    routing  1.40  3.72  (42,47) -> (41,51)
    routing  1.00  4.90  u_eth_tx.data_length (41,51) -> (41,49)
    routing  1.24  6.51  (41,49) -> (42,52)
    setup    0.00  7.59  ...CCU2C_B1_S1_TRELLIS_FF
    2.09 ns logic, 5.50 ns routing

Seed 2 runs from the parser's first-byte flag through the frame position
multiplexer (`pos`) into the length judgement at the last byte:

    clk-to-q 0.40  0.40  u_eth_rx.in_first_TRELLIS_FF_Q.Q
    routing  2.35  2.74  (73,45) -> (75,54)
    routing  1.77  4.69  u_eth_rx.icmp_offset[0] (75,54) -> (69,54)
    setup    0.00  7.52  u_eth_rx.decide_length_bad_TRELLIS_FF_Q.M
    1.31 ns logic, 6.21 ns routing

The README named a third path of the same kind, from the ethertype register
through the `is_ipv4` and `is_arp` compares into the `peer_mac` capture. It
did not come up as the worst path on these two seeds.

## Causes

Routing is 70 to 85% of every worst path. Every parser enable combines the
byte strobe, the first-byte flag (about 200 loads), the position one-hot and a
16-bit ethertype or 8-bit protocol compare, so the enables of the captured
header fields are four to five LUTs deep. The framer takes the frame kind and
length through the owner's multiplexer in `host_port` and decodes them again
in every state. The FCS check compares the next CRC value, so the CRC tree and
a 32-bit compare sit in one cycle.

## Not checked

Hold timing and the pin side of the DDR cells are not timed out of context.
