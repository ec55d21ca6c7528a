#!/usr/bin/env python3
"""Full-size cases at the largest START_OFFSET + LAG_OFFSET that the card accepts

Writes full_resume_limit (sum 5,618, the register file's limit, for an RX
pulse no later than the TX pulse), full_resume_rx_late (sum 5,559, for an RX pulse 2 us after the TX
pulse) and full_resume_rx_lag (sum 1,755, for an RX pulse 125.5 us after the
TX pulse) with the bit-exact model:
    python3 tests/cases/full_resume_limit/write_case.py [NAME]...
"""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import write_vectors  # noqa: E402
from pim import correlator, scene  # noqa: E402

SUM_LIMIT = 5621
REGISTER_LIMIT = 5618
FIELD_LIMIT = 4095
RX_LATE_US = 2.0

# The RX pulse 0.67 us inside the latest offset that the half-slot rule accepts (125 us plus the token's 1.17 us).
# The sum stays 10 samples below the limit for that lag, because the card refuses about 2 samples short of the
# limit and the links drift against each other by a few samples over a run.
RX_LAG_US = 125.5
RX_LAG_START = 1000
RX_LAG_SUM = int(SUM_LIMIT - 30.72 * RX_LAG_US) - 10

# Both offsets are 12-bit fields, so START_OFFSET stops at 4,095 and LAG_OFFSET takes the rest
CASES = [
    ("full_resume_limit", 311, FIELD_LIMIT, REGISTER_LIMIT - FIELD_LIMIT),
    ("full_resume_rx_late", 312, FIELD_LIMIT, int(SUM_LIMIT - 30.72 * RX_LATE_US) - FIELD_LIMIT),
    ("full_resume_rx_lag", 313, RX_LAG_START, RX_LAG_SUM - RX_LAG_START),
]


def main():
    names = sys.argv[1:] or [name for name, *_ in CASES]
    for name, seed, start, lag in CASES:
        if name not in names:
            continue
        if start > FIELD_LIMIT or lag > FIELD_LIMIT or start + lag > REGISTER_LIMIT:
            sys.exit(f"write_case: {name} offsets do not fit their fields and the resume limit")

        # Plant the sources inside the lag range that the lag offset selects
        case = scene.Scene(
            sizes=correlator.FULL, seed=seed, carriers=write_vectors.WIDE_CARRIERS, tx_rms=6000,
            nco_offset_hz=-3e6, norm_shift=[1, 1, 1, 1], crest_db=8.0, start_offset=start, lag_offset=lag,
            internal_delay=int(30.5 * 256),
            sources=[scene.Source(0, 3, 0, lag + 157.3, 0.4, 25.0),
                     scene.Source(1, 5, 2, lag + 330.8, 1.9, 30.0),
                     scene.Source(3, 3, 3, lag + 501.2, -1.0, 20.0)])
        write_vectors.write_case(name, case)

        # Name this script as the writer
        path = write_vectors.CASES / name / "case.json"
        record = json.loads(path.read_text())
        record["written_by"] = "tests/cases/full_resume_limit/write_case.py"
        path.write_text(json.dumps(record, indent=2) + "\n")


if __name__ == "__main__":
    main()
