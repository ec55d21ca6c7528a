"""Paths named in the documents"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import doc_paths  # noqa: E402


def test_every_named_path_exists():
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "doc_paths.py")],
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0, result.stdout


def test_missing_run_record_is_found(tmp_path):
    (tmp_path / "runs" / "accuracy").mkdir(parents=True)
    (tmp_path / "runs" / "accuracy" / "accuracy.md").write_text("record\n")
    (tmp_path / "runs" / "gen-ooc").mkdir()
    (tmp_path / "runs" / "gen-ooc" / "10-products.md").write_text("record\n")
    (tmp_path / "doc.rst").write_text(
        "Shown by ``runs/accuracy/accuracy.md``, ``runs/gen-ooc/10``, ``runs/rates/``"
        " and ``runs/retrain/01-offset.md``.\n")
    absent = doc_paths.missing(tmp_path, ["doc.rst"])
    assert absent == [("doc.rst", "runs/rates/"), ("doc.rst", "runs/retrain/01-offset.md")]
