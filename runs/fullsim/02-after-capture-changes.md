# Full-size snapshot after the capture engine changes

`bash tests/tb/run.sh --full` was run again on the RTL that adds the TX
capture engine's input registers, the per-branch normalization shift
register and the wait for an anchoring slot pulse after a settings update
(the RTL of commit 5458455, run from a copy of that tree before it was
committed). The setup is that of record 01.

| Figure | Record 01 (54fdebc) | This run |
|---|---|---|
| Result | pass, 0 errors | pass, 0 errors |
| Links up after power-on | 477.6 us | 477.6 us |
| First map set complete | 12,856.25 us | 12,856.45 us |
| Second map set complete | 20,721.85 us | 20,721.85 us |
| Time between consecutive map sets | 7,865.6 us | 7,865.4 us |
| Snapshot rate | 127.1 per second | 127.1 per second, against 120 |
| Wall time | 309 s after a 301 s build | 257 s after a 297 s build |

Both map sets equal the bit-exact model word for word. The first map set
completes 0.2 us later than in record 01, and the cause of that was not
traced; the rate is set by the correlator as before.

Not run at full size: the fault scenarios, as in record 01.
