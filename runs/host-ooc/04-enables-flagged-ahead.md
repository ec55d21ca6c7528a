# End flags set a cycle ahead, group copies of the header index

Changes against run 03:

- `mdio_master` flags the last cycle of each MDC half period a cycle ahead
  (`half_done` is a register), so the enable of the 64-bit frame shift
  register is one gate.
- `eth_tx` gives each of the seven header byte groups its own copy of the
  low index bits and of the ARP flag (`group_index`, `group_arp`, marked
  keep so Yosys does not merge them).
- `host_regs` judges whether a write changes the generator settings as it
  accepts the write, from the offered address and data, instead of from the
  held write a cycle later. The settings cannot change in between, because
  the engine never offers a register access in the cycle that performs the
  previous write.
- `report_sender` follows the offered report word while it waits for one, so
  the 192-bit record register no longer waits for the take decision.

## Figures

| Figure | Run 03 seed 1 | Run 03 seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,121 | 5,121 | 5,263 | 5,263 |
| FF | 4,037 | 4,037 | 4,061 | 4,061 |
| fmax `clk`, routed | 138.35 MHz | 133.64 MHz | 126.86 MHz | 137.38 MHz |

## Worst paths

Seed 1 runs from the engine's `bus_address` into the read multiplexers of
the register file (`host_regs`, first read stage). The address register
loads the read multiplexers, the address decode, the corr bus request and
the next-address adder, and router2 took 3.96 ns for it:

    clk-to-q 0.40  0.40  u_engine.bus_address_TRELLIS_FF_Q_24.Q
    routing  3.96  4.35  bus_address[3] (75,48) -> (58,57)
    routing  1.71  7.08  (60,57) -> (69,54)
    setup    0.00  7.88  host_regs group word register .DI
    1.12 ns logic, 6.77 ns routing

Seed 2 runs from the parser's byte strobe into the enable of `udp_length`,
five LUTs deep, because the UDP fields were taken in a `case (1'b1)` whose
priority chain reaches back over every earlier position bit:

    clk-to-q 0.40  0.40  eth_rx in_start/in_later .Q
    routing  1.14  2.38  (60,40) -> (63,43)
    routing  1.39  6.26  (70,54) -> (63,42)
    setup    0.00  7.28  u_eth_rx.udp_length_TRELLIS_FF_Q_3.CE
    1.29 ns logic, 5.98 ns routing

The fixes of this run moved both worst paths of run 03 off the top, but
seed 1 fell because the next path, on the register address, is slower.
