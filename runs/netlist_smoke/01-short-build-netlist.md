# Smoke test of the synthesized netlist, short build

`make netlist-smoke` synthesizes the whole card with the commands of
`flow/synth.ys`, changed only by the `PIM_SHORT` define and the output folder
(`flow/netlist_synth.sh` derives the script and prints the difference), writes
the mapped netlist with `write_verilog -noattr`, and runs the top-level
testbench's `basic` and `spoiled_model` scenarios on it in place of the RTL
(`tests/tb/run.sh --netlist`). The record is of the working tree of commit
c1be46c with the netlist smoke and four-state changes applied (not yet
committed).

The short build was chosen because the testbench, its cases and the model's
short maps are made for it. It keeps every unit of the card, with the
snapshot sizes of `PIM_SHORT` (64 RX samples, 24 lags, 1,024-sample TX
slots). The full-size netlist was not simulated: its `basic` run covers
20.7 ms, which took 328 s on the RTL, and the netlist runs about 23 times
slower than the RTL here.

## What is simulated

| Cell | Count | Model |
|---|---|---|
| LUT4 | 16,910 | `cells_sim.v` of the installed Yosys, read from its share folder |
| CCU2C | 12,267 | same |
| TRELLIS_FF | 48,198 | same, each starting at its REGSET value |
| TRELLIS_DPR16X4 | 1,592 | same |
| DP16KD | 99 | `sim/ecp5/DP16KD.v` |
| MULT18X18D | 120 | `sim/ecp5/MULT18X18D.v` |
| EHXPLLL, CLKDIVF, ECLKSYNCB, IDDRX2F, IDDRX1F, ODDRX1F, DELAYG, DCCA | 2, 2, 2, 26, 5, 6, 5, 4 | `sim/ecp5` |
| `$_TBUF_` (MDIO) | 1 | `simcells.v` of the installed Yosys |

The EBR modes were read off the netlist's parameters, and the DP16KD model
implements these and stops on any other.

| Memories | EBR | Width | Write mode | Output | Initial contents |
|---|---|---|---|---|---|
| Snapshot buffers (`u_capture`) | 20 | 36, pseudo dual port | NORMAL | NOREG | none |
| Map store slices (`u_correlator.u_store`) | 72 | 1 | READBEFOREWRITE | NOREG | none |
| Host frame slots (`u_host.slot_ram`) | 4 | 2 | READBEFOREWRITE | NOREG | none |
| Host reply buffer (`u_host.reply_ram`) | 2 | 18, byte enables | READBEFOREWRITE | NOREG | none |
| NCO table (`u_generators.u_nco.u_table`) | 1 | 18 | NORMAL | OUTREG | sine table |

Every EBR has RST and CS tied low and CSDECODE "0b000". All 120 MULT18X18D
(72 in the correlator lanes, 44 in the generators, 4 in the peak unit) have
their A and B input registers and their output register on CLK0, CE0 high,
RST0 low, both operands signed and no pipeline register. That is the pipeline
of the behavioural branch of `dsp_multiply`, two cycles from operands to
product. `rtl/gen/ecp5_mult18x18d.sv` only declares the primitive's pins, so
the MULT18X18D model was written for this run.

## Results

| Step | Result | Time |
|---|---|---|
| Synthesis (`flow/netlist_synth.sh`) | 0 problems from `flow/check_synth.py` | 423 s |
| Verilator build of the netlist and testbench (`-O1`, 4 jobs) | built | 1,105 s |
| `basic` | pass, both map sets equal to the model | 636.9 us simulated in 173 s |
| `spoiled_model` (word 100 of every expected set changed) | both map sets failed on that word, as required | 157 s |
| `basic` on the RTL, same seed | pass | 636.9 us simulated in 6 s |

The whole target took 31 minutes. Lines from its output:

    netlist_synth: done in 423 s
    tb: built in 1105 s
    tb: basic PASS (0 errors, 636.9 us simulated, seed 1, 173 s)
    [ 359650.0 ns]           ERROR first map set: map set 0 differs from .../build/tb/cases/short_alternate in 1 of 768 words
    [ 629450.0 ns]           ERROR second map set: map set 11 differs from .../tests/cases/short_basic in 1 of 768 words
    tb: spoiled_model PASS (both map sets failed on the spoiled word, 157 s)
    2 passed, 0 failed

The netlist and the RTL gave the same log line for line, up to the DP16KD
reports below:

    [  22450.0 ns] register port answers after 22.4 us
    [  54400.0 ns] bring-up: links up after 29.1 us
    [ 359650.0 ns] first map set: map set 0 (start 64, lag 0, generation 2) matches .../build/tb/cases/short_alternate
    [ 629450.0 ns] second map set: map set 11 (start 64, lag 0, generation 2) matches .../tests/cases/short_basic
    [ 634000.0 ns] SNAPSHOTS 23, DISCARDS 0
    SCENARIO basic PASS: 0 errors, 636.9 us simulated, seed 1

An earlier build of the same netlist at Verilator's default `-Os` took
4,359 s, 73 minutes of it on one group of evaluation functions, and ran
`basic` in 129 s. `tests/tb/run.sh` now compiles a netlist at `-O1`.

## Read and write of one word at once

The DP16KD model reported two memories whose ports read and write the same
word on the same clk_host edge:

    [21732.0 ns] DP16KD pim_tb.dut.u_host.reply_ram.0.0.report_collision: word 0 read and written by the two ports at once
    [69652.0 ns] DP16KD pim_tb.dut.u_host.slot_ram.0.0.report_collision: word 4096 read and written by the two ports at once

The RTL of both memories reads the old word in that case, and so does the
model. The Yosys EBR mapping declares no behaviour between the two ports of a
DP16KD, and the device's outcome was not established here. A build by hand
with a copy of the model that returns the inverted word on every such read
(not committed) also passed `basic`, with both map sets equal to the model and
the same log, so in this scenario the host port makes no use of the word read
at a collision. The other scenarios were not run that way.

## Not checked

- Only `basic` and `spoiled_model` ran on the netlist, and only at the short
  size. The fault scenarios were not run on it.
- Verilator is a two-state simulator with no delays, so the run shows the
  netlist's function, not its timing or its handling of unknowns.
- The DP16KD model's pin roles at 36 bits and its byte enables follow the Yosys
  EBR mapping for the device. A mistake shared by that mapping and the model
  would not show. Neither model has a test of its own.
