"""Written cases against the model, from the link files and register writes"""

import json
import pathlib

import numpy as np
import pytest

from pim import correlator, generator, link, peak
from pim.hexfiles import iq_lines, map_lines, read_lines

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
NAMES = ["short_basic", "short_offsets", "full_basic", "short_cross", "short_cross_c6", "full_cross"]


def registers(folder):
    values = {}
    for line in read_lines(folder / "config.txt"):
        address, value = line.split()
        values[int(address, 16)] = int(value, 16)
    return values


def expected_files(folder):
    record = json.loads((folder / "case.json").read_text())
    sizes = correlator.Sizes(record["sizes"]["n_rx"], record["sizes"]["n_lag"],
                             record["sizes"]["slot_tx"], record["sizes"]["slot_rx"])
    regs = registers(folder)
    shifts = [(regs[0x14] >> (4 * b)) & 7 for b in range(4)]

    # Rebuild the basis from the TX link slot
    frame, tx_i, tx_q = link.parse_tx_link(read_lines(folder / "tx_link.hex"))
    assert frame[0] == link.TX_PULSE and (frame[1:] == link.TX_IDLE).all()
    basis_i, basis_q, _ = generator.periodic_basis(tx_i, tx_q, regs[0x10], shifts, basis_select=regs.get(0x18, 0))

    frame, rx_i, rx_q = link.parse_rx_link(read_lines(folder / "rx_link.hex"))
    assert frame[0] == link.RX_PULSE and (frame[1:] == link.RX_IDLE).all()
    window_r, window_b, (acc_re, acc_im) = correlator.snapshot(rx_i, rx_q, basis_i, basis_q, regs[0x20], regs[0x24], sizes)
    map_re, map_im, _ = correlator.map_words(acc_re, acc_im, regs[0x28])
    found = peak.detect_all(map_re, map_im, regs[0x24], regs[0x2C], regs[0x30],
                            selection=(regs.get(0x18, 0), tuple(shifts)))
    return {
        "basis.hex": iq_lines(*window_b),
        "rx.hex": iq_lines(*window_r),
        "maps.hex": map_lines(map_re, map_im),
        "detections.hex": [d.line() for d in found],
    }, sizes, record


def differences(folder, expected):
    return [name for name, lines in expected.items() if read_lines(folder / name) != lines]


@pytest.mark.parametrize("name", NAMES)
def test_case_files_match_model(name):
    folder = CASES / name
    expected, sizes, record = expected_files(folder)
    assert differences(folder, expected) == []
    assert len(read_lines(folder / "tx_link.hex")) == sizes.slot_tx
    assert len(read_lines(folder / "rx_link.hex")) == sizes.slot_rx
    assert len(expected["basis.hex"]) == sizes.n_basis and len(expected["rx.hex"]) == sizes.n_rx
    assert len(expected["maps.hex"]) == 32 * sizes.n_lag
    assert sum(record["expected"]["map_saturations"]) == 0


@pytest.mark.parametrize("name", NAMES)
def test_planted_sources_are_detected(name):
    record = json.loads((CASES / name / "case.json").read_text())
    found = record["expected"]["detections"]
    # A source whose product the case's selection does not correlate has no map of its own
    for source in (s for s in record["sources"] if s.get("selected", True)):
        hits = [d for d in found if d["map"] == source["map"] and abs(d["delay_samples"] - source["delay"]) <= 0.1]
        assert len(hits) == 1, source


def test_comparison_catches_one_changed_map_word(tmp_path):
    folder = CASES / "short_basic"
    expected, _, _ = expected_files(folder)
    expected["maps.hex"] = list(expected["maps.hex"])
    word = int(expected["maps.hex"][100], 16) ^ 1
    expected["maps.hex"][100] = f"{word:09X}"
    assert differences(folder, expected) == ["maps.hex"]


def test_total_size_of_cases():
    total = sum(p.stat().st_size for p in CASES.rglob("*") if p.is_file())
    assert total < 25e6
