# Byte copies for the sums and the CRC, address compares at the FIFO

Changes against run 08:

- `eth_rx` gives the three checksum adders and the CRC their own copies of
  the byte register (`sum_byte`, `crc_byte`, marked keep), so `in_byte`
  loads only the field captures.
- `eth_rx` compares each byte with the six MAC bytes, the four IP bytes and
  0xFF as it leaves the receive FIFO, and registers the results with the
  byte. The compare therefore sees the card's addresses of one cycle
  earlier than before. This is the state of the committed RTL.

## Figures

| Figure | Run 08 seed 1 | Run 08 seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,150 | 5,150 | 5,164 | 5,164 |
| FF | 4,109 | 4,109 | 4,120 | 4,120 |
| fmax `clk`, routed | 152.00 MHz | 133.78 MHz | 132.82 MHz (FAIL) | 146.18 MHz (FAIL) |
| fmax `rgmii_rxc`, routed | | | 188.68 MHz | 201.69 MHz |
| fmax `clk_corr`, routed | | | 203.09 MHz | 279.49 MHz |

## Worst paths

Seed 1 runs from the CRC's byte copy, which the placer put next to the
FIFO 24 columns away from the CRC logic, through the CRC tree:

    clk-to-q 0.40  0.40  u_eth_rx.crc_byte_TRELLIS_FF_Q_7.Q
    routing  3.15  3.55  (39,52) -> (63,52)
    routing  1.22  5.60  (63,52) -> (63,54)
    setup    0.00  7.53  u_eth_rx crc register .DI
    1.31 ns logic, 6.22 ns routing

Seed 2 runs from the FIFO's read pointer through the distributed RAM read
and the new address compares into the match registers:

    clk-to-q 0.40  0.40  u_rx_fifo.rd_bin_TRELLIS_FF_Q_3.Q
    routing  1.01  1.40  (45,45) -> (44,47)
    routing  2.52  5.12  fifo_read_data[5] (45,48) -> (44,55)
    setup    0.00  6.84  eth_rx match register .DI
    1.31 ns logic, 5.53 ns routing

## Where it stands

Eight rounds of RTL changes moved every worst path of run 01 off the top,
and the worst paths of each later run in turn. The best seed reached
152.00 MHz (run 08, seed 1) and the committed RTL gives 132.82 and
146.18 MHz, against 166.7 MHz. The remaining paths are two to four LUTs
deep and lose 5 to 6 ns in routing, mostly on nets that load 30 to 200 cells
spread over 20 to 35 columns. Which path is worst now changes from seed to
seed. Not tried: replicating the byte register per field group beyond the
two copies, a pipeline stage between the FIFO and the parser, and placement
constraints for the port.

## Not checked

Hold timing and the pin side of the DDR cells are not timed out of context.
Only the worst path of each clock is reported by nextpnr, so the paths
behind it were found from the netlist's logic depth and not from routed
delays.
