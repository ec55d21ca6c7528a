"""Accuracy run on a few scenes"""

import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[2]


def load():
    spec = importlib.util.spec_from_file_location("accuracy", ROOT / "model/accuracy.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_short_run_passes_and_a_bias_fails(tmp_path):
    accuracy = load()
    options = ["--scenes", "4", "--sidelobe-scenes", "1", "--two-source-scenes", "1", "--cross-scenes", "8"]
    assert accuracy.main(options + ["--record", str(tmp_path / "good.md")]) == 0
    assert accuracy.main(options + ["--record", str(tmp_path / "bad.md"), "--fault", "0.15"]) == 1
    assert "MISS" not in (tmp_path / "good.md").read_text()
    bad = (tmp_path / "bad.md").read_text()
    assert "| Scene | Seed |" in bad and "--fault 0.15" in bad
    assert "| Scene | Seed | Map | b, n |" in bad
    assert (tmp_path / "good.csv").exists() is False and (tmp_path / "scenes.csv").exists()


def test_partner_coverage_check_fails_on_a_short_run(tmp_path, capsys):
    # Four cross-term scenes cannot cover the eight partner choices
    accuracy = load()
    options = ["--scenes", "1", "--sidelobe-scenes", "1", "--two-source-scenes", "1", "--cross-scenes", "4"]
    assert accuracy.main(options + ["--record", str(tmp_path / "short.md")]) == 1
    printed = capsys.readouterr().out
    assert "FAIL cross-term scenes cover all eight partner choices" in printed
    assert "PASS 4 of 4 cross-term delays" in printed
