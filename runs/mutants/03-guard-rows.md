# Planted faults in the guard and discard-cause code, and every row in the release run

Nine rows were drawn on the new code of release 1.2 with `flow/mutants.py
--draw` narrowed by `--unit` and `--match` to the lines of the pulse-offset
measurement, the discard causes, the guard registers and the top-level
wiring (M038 to M046, seed 12). The two rows in the top level got a new
check, `guard-testbench`, which runs the five guard scenarios, because the
eight scenarios of the `testbench` check never enable the guard.

| Row | File | Fault | Outcome |
|---|---|---|---|
| M038 | `capture_rx.sv` | the marker's cycle count starts from `TOKEN_DELAY - 1` | caught by `unit-capture` |
| M039 | `capture_control.sv` | refusal cause taken for any matching RX completion | caught by `unit-capture` (discard priority bench) |
| M040 | `capture_rx.sv` | the marker's wait for the next pulse inverted | caught by `unit-capture` |
| M041 | `correlator.sv` | a cause counted whenever it is held, and every discard under every cause | caught by `unit-corr` |
| M042 | `correlator.sv` | each discard counted under the other causes | caught by `unit-corr` |
| M043 | `report_sender.sv` | a reserved bit of the header flags set | caught by `unit-host` |
| M044 | `host_regs.sv` | reset value of the LAG_OFFSET room raised | equivalent |
| M045 | `pim_top.sv` | STATUS [10] set whenever PULSE_OFFSET is valid | caught by `guard-testbench` |
| M046 | `pim_top.sv` | every slot marker counted as an excursion | caught by `guard-testbench` |

A first run of the nine rows at commit 5ee4830 found two that no check
caught. M039 changes the cause only when a generation-mismatch discard meets
an RX completion in the same clk_corr cycle, which no bench arranged, so
`tests/unit/capture/tb_discard_priority.sv` was written from the priority
list of Card Interfaces, section Discard counters: completions that meet in
one cycle for every pair of causes, a stale refusal beside a generation
discard, a time-out and a link loss beside other causes. It passes 25 of 25
checks on the design and fails 2 on M039. M044 raises a reset value that
the first clock after reset replaces, with START_OFFSET at its reset value
of 64, before any write can reach the register file, so it is marked
equivalent with that reason.

## Every row in the release run

`make mutants` in the release run (`runs/release/03-release-1.2-first-run.md`, commit
970809d) judged every active row: 41 of 41 caught in 4,468 s, M036 by `cross-testbench`, M045 and M046 by `guard-testbench`, every other row by a unit bench, the pin or crossing check or synthesis. Five rows are not judged:
M002, M011, M016 and M044 are equivalent and M034 does not build, each with
its reason in `flow/mutants.tsv`. M037, the RX engine's allowance set to 0,
is now caught by the capture unit's refusal-edge bench
(`runs/resume/03-refusal-edge-unit.md`), and M036, the peak unit's selection
from the live register, by the reduced-size cross-term scenarios.

Only seed 1 was run for every check, and the guard rows were drawn on one
seed of the draw.
