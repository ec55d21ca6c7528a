# Settings crossing bench: a repeated write read as out of order

`tests/unit/lib/run.sh` runs every crossing bench on seed 1 and on one seed
drawn for the run. During the planted-fault runs `tb_settings_sync` failed
on seed 58,690 (`LIB_SEEDS=58690` repeats it):

    error (values) at 564530714 ps: dst_updated with ada0e05c (write 2823) after write 2824
    FAIL two writes on consecutive source cycles, 0 to 15 cycles into a transfer, the second new or back: every update is a word the source wrote, in order (3 errors)

## Cause

The failing round writes P, then B some cycles later, then P again on the
next source cycle. The destination took P (write 2822) only after the second
P (write 2824) had been logged, and the bench matched each update to the
latest write of its value, so the first update was taken as write 2824 and
the following, correct update of B (write 2823) was reported as out of
order. The crossing's own behaviour was right: the order of the updates was
P, B, P, as written. The log of write times around the error showed this.

## Fix

Each update is now matched to the first write of its value at or after the
write last taken, and to the latest earlier write only where there is none,
which is still reported as out of order. The reload check matches from the
reload floor in the same way. The repeat check is unchanged: a second update
of the word in effect with no new write of it still fails.

| Bench | Seeds 2 to 1,001 failing |
|---|---|
| before (commit 3ac8dca) | 245 |
| after (commit 4e2c06d) | 0 |

Both were run as `build/lib/tb_settings_sync/tb +seed=N`, eight at a time.
With the fix, `LIB_SEEDS="1 58690 7 123 4242 31337 60001 999" sh
tests/unit/lib/run.sh` passed 2,422 checks, the corrupted reference and the
planted held-copy fault still among the failures the script requires. No
RTL changed, and the random second seed of earlier CI runs had not drawn a
failing value.
