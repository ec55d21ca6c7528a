# Early map read in the bridge and the 8-bit BASIS_SELECT

A 128-word map read through the bridge took up to 4,092 clk_corr cycles with
the peak unit at its full rate, because a word takes about 17 clk_corr
cycles to cross and come back and so missed every other free read slot of
the map store. The bridge now reads the next word of a map read on the
clk_corr side as soon as it has answered a word, and holds it for the next
access of the same request (Card Interfaces, section Map read timing). The
correlator unit testbench measured at most 2,065.0 clk_corr cycles against
the bound of 2,065.6 after the change.

Changes against the committed RTL (b199205):

- `cbus_bridge` gains the inputs `more` and `continues`. Its clk_corr side
  copies each request on the synchronized level, decides on the copy a
  cycle later, and holds one early word with its address. The request word
  grows from 69 to 71 bits.
- `host_engine` drives `bus_more` (`index + 1 != count` on a map read) and
  `bus_continues` (`index != 0` on a map read), and `host_port` wires them.
- BASIS_SELECT is 8 bits in `host_pkg` and `host_regs`, and a change of
  any of the 8 bits counts in TX_GENERATION.

    sh tests/unit/host/synth.sh        # SEEDS="1 2", PLACER=static, ROUTER=router2

The same script was also run on an export of b199205 (`git archive`), so
that the before figures come from this machine and these tools (Yosys 0.69,
nextpnr-0.11.1).

## Figures

| Figure | Run 12, seed 1 | Run 12, seed 2 | b199205, seed 1 | b199205, seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| LUT4 (CCU2C and DPR16X4 counted as two) | 5,204 | 5,204 | 5,162 | 5,162 | 5,379 | 5,379 |
| FF | 4,209 | 4,209 | 4,251 | 4,251 | 4,333 | 4,333 |
| EBR | 6 | 6 | 6 | 6 | 6 | 6 |
| fmax `clk`, routed | 160.38 MHz | 160.46 MHz | 141.78 MHz | 140.77 MHz | 165.84 MHz (FAIL) | 132.75 MHz (FAIL) |
| fmax `rgmii_rxc`, routed | 185.80 MHz | 187.02 MHz | 202.31 MHz | 190.84 MHz | 191.90 MHz | 206.74 MHz |
| fmax `clk_corr`, routed | 234.63 MHz | 295.33 MHz | 276.63 MHz | 286.29 MHz | 181.46 MHz | 193.84 MHz |

The figures of run 12 were not reproduced. The committed RTL, which carries
no host change after run 12, gave 5,162 LUT4 and 4,251 flip-flops instead
of 5,204 and 4,209, and 141.78 and 140.77 MHz instead of 160.38 and
160.46 MHz. Why the netlist differs was not found.

The change adds 217 LUT4 and 82 flip-flops, most of them in the held word
(36 data bits, 32 address bits), its 32-bit address compare and the
address increment. clk_corr falls to 181.46 and 193.84 MHz, on paths that
start at the bridge's corr bus address register, and stays well above its
120 MHz target.

## Worst paths

Neither worst path of clk_host passes through the bridge or the register
file. Seed 1 runs from the framer's header group register through its
byte pick into the carry chain of the length register:

    clk-to-q 0.40  0.40  u_eth_tx.group_byte[1] register .Q
    logic    0.35  5.34  carry chain, rtl/host/eth_tx.sv
    setup    0.00  6.03  u_eth_tx frame_data_length register
    1.68 ns logic, 4.35 ns routing

Seed 2 runs from a register of the hand-over between the engine and the
framer (Yosys named it after `slot_release`) through the engine's state
logic and the report sender into the same length register, with one wire of
3.91 ns:

    clk-to-q 0.40  0.40  register named slot_release_LUT4_Z_C... .Q
    routing  3.91  4.30  (64,47) -> (58,47)
    setup    0.00  7.53  u_eth_tx frame_data_length register
    1.06 ns logic, 6.47 ns routing

On b199205 the worst paths were of the same kind, from the parser's head
register to the engine's opcode flags (7.05 ns, 5.94 ns routing) on seed 1
and from the framer's state to the report sender (7.10 ns, 5.81 ns routing)
on seed 2.

## What limits it

The goal of 166.7 MHz stays missed, at 165.84 MHz on seed 1 and 132.75 MHz
on seed 2. The worst paths lie in the parser, the engine and the framer,
lose most of their delay in routing, and move by more than 30 MHz from one
seed to the other on a netlist that changed only in the bridge. No change
was tried to close the goal in this run.

## Other checks

`flow/crossing_check.py` on `build/host/synth/host_port_ooc.json` passed:
71 held-data inputs from clk to clk_corr and 41 from clk_corr to clk, each
loaded on an enable driven from its synchronized level. The host unit
testbench passed (`tests/unit/host/run.sh`, lint, 17 bridge checks and 166
port checks), and so did the correlator unit testbench
(`tests/unit/corr/run.sh`, 13 of 13).

## Not checked

Hold timing and the pin side of the DDR cells are not timed out of context.
The full image was not placed and routed with this change.
