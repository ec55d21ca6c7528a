# Four-state run from power-on, on the elaborated design

Icarus 13 does not read the RTL of the card. On the short build it stops with
45 messages, all of them at unpacked array parameters (the coefficient
packages, `csd_sum` and the three filters) or at assignment patterns with keys,
member names or `default` (`correlator`, `csd_sum`, `eth_tx`, `host_regs`,
`peak_map`, `peak_unit`, `pim_top`). Rewriting those constructs, and showing
that Verilator and Yosys still build the same design, was not attempted. The
run instead simulates the design as Yosys elaborates it:
`tests/four_state/run.sh` (the `make four-state` target) takes the
`read_slang` and `hierarchy` lines of `flow/synth.ys`, adds `-DPIM_SHORT`,
runs `proc` and writes the result with `write_verilog`. This is the netlist
that `synth_ecp5` starts from. Every process is a register or a multiplexer,
the memories stay arrays, the hierarchy is flattened except for `host_port`,
and the device primitives stay instances, simulated with the models of
`sim/ecp5`. Because `read_slang` defines `SYNTHESIS`, the NCO table is the
DP16KD model and the 120 products are the MULT18X18D model. Three `$bwmux`
cells that the writer leaves as instances come from the Yosys generic cell
library (`simlib.v`).

The record is of the working tree of commit c1be46c with the netlist smoke
and four-state changes applied (not yet committed).

## Stimulus and checks

The oscillator runs at 25 MHz plus 20 ppm. Both links send the idle frame word
with a pulse word at the start of every slot and zero samples, the TX link from
0.7 us and the RX link from 1.3 us. The PHY model of the top-level testbench
carries UDP register requests, and the testbench reads all 43 registers of the
register map, one request each, round after round, until 200 us after the
clk_host reset is released. No register is written, so the capture engines,
the correlator and the peak unit stay idle.

| Check | Window |
|---|---|
| No output pin unknown (`rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd`, `mdc`, `mdio`, `phy_reset_n`), tested at every change of any of them | from the clk_host reset release to the end of the last round |
| Every register answered with a known status 0 and known data (status 3 accepted at 0x1000 and above only while clk_corr is in reset) | every round |
| No unknown bit on `rgmii_tx_ctl`, or on `rgmii_txd` inside a frame, on any TXC edge | from the first answer on |
| Every domain reset asserted and released, both links aligned and in slot lock at the end | end of run |

## Power-on needs an edge

The first runs never reset clk_host or clk_corr. Their reset synchronizers take
`rst_ref || !pll_lock` on an asynchronous set. That input is high from time
zero, and the PLL model starts the synchronizer clocks only at lock, after
`rst_ref` has fallen, so an event simulator sees neither an edge on the set
nor a clock while it is high. Every clk_host register stayed unknown and the
register port never answered:

    [  11596.0 ns]           ERROR unknown output: txc 0 tx_ctl x txd xxxx mdc x mdio x phy_reset_n x
    [  51596.0 ns]           ERROR register port never answered

The device applies the asynchronous set as a level from configuration on, so
this is a property of the simulation and not of the design. With
`+power_on_edge` the testbench pulses both synchronizer inputs low for 1 ns at
time zero, which gives the level an edge. `run.sh` always passes it.

The same gap exists in the Verilator top-level testbench, which starts every
register from a random value and sees no edge at time zero either, so whether
its card gets a power-on reset of clk_host and clk_corr depends on the seed.
A three-stage synchronizer alone, built with the testbench's Verilator options
and the PLL start order above, kept its random chain on seeds 1 to 4 (001, 111,
101 and 011, so two of the four seeds never assert the reset) and was set on
every seed with `--x-initial-edge`.

## Results

| Run | Result | Simulated | Wall time |
|---|---|---|---|
| `power_on`, `+power_on_edge` | pass: 0 unknown among 63,935 pin changes, 129 of 129 register reads answered with known data | 225.6 us | 507 s |
| `probe`, unknowns forced on the `phy_reset_n` register and the TX clock loss counter for 100 ns at 100 us | fail as required: `phy_reset_n x` caught by the pin check, `read of 00000048 answered unknown bits 0000xxxx` by the register check, 171 errors in all | 400.0 us (limit) | 877 s |
| no power-on edge (`+limit_us=100`, by hand) | fail: `the clk_host reset was never asserted` | 100.0 us (limit) | 104 s |

Lines from the `power_on` log:

    [  11596.0 ns] clk_host reset released, pins checked from here
    [  33046.0 ns] register port answers, ID 50494d43
    [ 225596.0 ns] round 3: 129 reads, 129 answered, 0 refused while clk_corr was in reset, STATUS 00000277
    [ 225596.0 ns] resets last released: clk_host 11.6 us, clk_corr 11.6 us, sclk_tx 22.1 us, sclk_rx 22.1 us
    [ 225596.0 ns] 63935 pin changes checked, 0 unknown
    FOUR_STATE PASS: 0 errors, 129 register answers, 225.6 us simulated

Elaboration took about 10 s, the Icarus build about 25 s, and the whole script
23 min 43 s.

## What the run does not show

- It is not the RTL. `proc` turns each `case` into a `$pmux`, which the writer
  emits as a `casez` function that returns the default input for an unknown
  select, so some unknown selects are hidden. The `if (rst)` of every
  asynchronous reset takes an unknown reset as no reset, as the RTL does.
- It is not the synthesized netlist either. The smoke test of that netlist runs
  in two-state Verilator.
- The primitive models decide their own handling of unknowns (DCCA takes an
  unknown CE as enabled).
- Only the register port and the pins are judged. The idle links carry no
  samples, no snapshot is armed, and no map word is read (map words before the
  first map set are unknown in simulation, the EBRs being cleared by the
  bitstream in the device).
- In the runs without the power-on edge the link domain resets were released
  at 0.7 and 1.3 us, as soon as the link clocks ran, because the link
  monitors were still unknown and an unknown reset input counts as no reset.
  With the edge the monitors are reset from 1 ns, and both link domain resets
  are asserted from 1 ns and released once, at 22.1 us. The internal state of
  the link domains is not examined.
- The window is 200 us from the clk_host reset release, at the short size
  (`PHY_RESET_CYCLES` of 2,000).
