# Registered frame kinds in the parser, framer fields held from the start

Changes against run 01:

- `eth_rx` registers the frame kinds (`is_arp`, `is_ipv4`) with the
  ethertype bytes and the protocol flags with the protocol byte, instead of
  comparing the ethertype and protocol registers in every enable.
- The byte strobe is split into `in_start` and `in_later`, both registered
  from the FIFO, so the field enables no longer wait for the first-byte flag,
  and the CRC of the first byte starts from a constant.
- The FCS is judged a cycle later from the CRC register, and the length
  judgement is registered in four parts and joined a cycle later.
- `eth_tx` holds the frame kind, addresses and length in its own registers,
  loaded as the frame starts.

The parser also restarts its byte count at every first byte. Before, a frame
of 4,095 bytes or more left the count stuck at its top, and every later frame
was counted as a length error until a clk_host reset. The unit testbench now
sends a frame of 4,200 payload bytes and then a request. Built with the
parser of run 01, it reports `FAIL request after a frame above 4,095 bytes
answered no response`, and the counter checks after it fail too.

## Figures

| Figure | Run 01 seed 1 | Run 01 seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,266 | 5,266 | 5,201 | 5,201 |
| FF | 4,090 | 4,090 | 4,286 | 4,286 |
| fmax `clk`, routed | 131.79 MHz | 133.05 MHz | 98.08 MHz | 133.53 MHz |

## Worst paths

Seed 1 got worse. The load enable of the held fields (`state == IDLE &&
start`) came from one bit of the framer's state register, which now drove
617 loads, and router2 took 5.67 ns for that net and 3.65 ns for the next:

    clk-to-q 0.40  0.40  u_eth_tx.stage_lane...TRELLIS_FF.Q
    routing  5.67  6.07  (44,54) -> (65,50)
    routing  3.65  9.90  (65,50) -> (45,56)
    setup    0.00 10.20
    0.75 ns logic, 9.44 ns routing

Seed 2 ends at the write enable of the receive descriptor RAM (52 loads),
after the judgement registers are joined into `accept`:

    clk-to-q 0.40  0.40  u_eth_rx.decide_destination_bad...Q
    routing  3.88  7.22  u_eth_rx.accept (59,52) -> (70,50)
    setup    0.27  7.49  u_eth_rx.descriptors.0.19$DPRAM_COMB3.WRE
    1.02 ns logic, 6.47 ns routing

The parser paths of run 01 are gone from the top of both seeds. High-fanout
nets are now the cause: router2 routes a net of several hundred loads in 4 to
6 ns out of context.
