# Crossing Library

Every signal that changes clock in the card passes through one of these
modules, or through `capture_handshake` and `cbus_bridge`, which follow the
same rules. The Card Specification, section Clock crossings, lists which
crossing uses which module and the routed-delay bound of each.

| File | Module | Content |
|---|---|---|
| `sync_bits.sv` | `sync_bits` | two flip-flops marked `async_reg` per bit, for single bits and gray codes |
| `reset_sync.sv` | `reset_sync` | three stages, asynchronous assertion, release on the clock |
| `gray_count_sync.sv` | `gray_count_sync` | event counter carried to another clock in gray code |
| `async_fifo.sv` | `async_fifo` | dual-clock FIFO with gray pointers, both sides reset together |
| `settings_sync.sv` | `settings_sync` | held settings, synchronized update, reload after a destination reset |

## Settings crossing

The source keeps a held copy of its settings and toggles a request level for
each new copy, and the destination applies a copy only while `dst_idle` is
high. One signal, `dst_take`, enables the whole copy and the acknowledge, so
`dst_idle` must come from registers of the destination clock that no other
domain's reset clears asynchronously. The source registers its live settings twice and their compare with the
held copy before it decides on a copy, and registers the decision, so every
path from the live settings ends in a flip-flop and one flip-flop drives the
enables of the held copy. After each release of its reset the destination counts a gray-coded
reload number, and it loads only a copy that carries its current number, so
an answer to an earlier reload is never taken however many resets came
first. The Card Specification, section Settings crossing, gives the registers
and the 14 destination plus 5 source cycles within which the load follows a
release.

## Tests

`tests/unit/lib/run.sh` builds each testbench in Verilator and runs it on
seed 1 and on one drawn seed (`LIB_SEEDS` repeats a run), then once with a
corrupted reference, which must fail a check. It ends with the crossing check
of the library, `tests/unit/lib/crossings.sh`, which synthesizes
`tests/unit/lib/crossing_top.sv` (one instance of each module between two
clocks) with Yosys and runs `flow/crossing_check.py` on the netlist.

The settings testbench resets the destination two, three and nine times
before the source answers, with the next reset 1 to 8 destination cycles
after each release, 6 rounds each, and checks that every load holds the
settings and generation written before its release and that the last write
is loaded within the bound. On the earlier one-bit reload level this part
failed 6 to 8 of its 24 load checks (one per reset count and spacing) on
seeds 1, 2 and 3, each time by loading the answer to an earlier release, and
it passes on the reload number.

Throughout every part the testbench also checks that the held word and its
number never change at a source edge while a transfer is pending, from the
toggle of the request level until the destination acknowledges it. One part
writes twice on consecutive source cycles, 0 to 15 cycles into a transfer,
the second time a new value or the value before the first write, and
requires the last write to be loaded and no value to be applied twice.
`run.sh` then builds the testbench once more on a copy of `settings_sync.sv`
whose held copy follows the live settings while a transfer is pending, and
requires that check to fail. On seed 1 it failed in 37 parts of the
testbench, with 45 errors in the first.

## Known issues

1. The reload number is 3 bits, so a copy made before the latest release
   would load if eight releases of the destination passed while that copy
   was crossing. Each release takes at least three destination cycles plus
   its reset, and a copy is either seen or dropped within a few cycles of
   both clocks, so this cannot happen at the card's clocks, and no test
   reaches it.
2. The crossing check does not show that a multi-bit `sync_bits` carries a
   gray code or a quasi-static value, nor that the reader of an `async_fifo`
   word checks `rd_empty`.
