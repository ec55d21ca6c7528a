"""Line coverage report, shown to fail on bad input"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import coverage_report  # noqa: E402

SOURCE = ["// Counter", "module counter;", "  always_ff @(posedge clk)", "    count <= count + 1;",
          "endmodule", ""]
HEADER = "//      // verilator_coverage annotation"


def annotate(counts):
    """Annotate SOURCE in the form of verilator_coverage, counts keyed by line number."""
    lines = [HEADER]
    for number, text in enumerate(SOURCE, start=1):
        if number in counts:
            mark, count = counts[number]
            lines.append(f"{mark}{count:06d} {text}")
        else:
            lines.append(f"        {text}")
    lines.append("        ")
    return "\n".join(lines) + "\n"


def make_tree(tmp_path, files, summary):
    """A checkout with the excluded files, the given RTL files and their annotation."""
    for key in coverage_report.EXCLUDED:
        (tmp_path / key).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / key).write_text("package p;\nendpackage\n")
    annotated = tmp_path / "annotated"
    annotated.mkdir()
    for key, counts in files.items():
        (tmp_path / key).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / key).write_text("\n".join(SOURCE))
        if counts is not None:
            (annotated / pathlib.Path(key).name).write_text(annotate(counts))
    (tmp_path / "annotate.log").write_text(summary)
    write_points(tmp_path, ["line", "branch"])
    return annotated


def write_points(tmp_path, types):
    records = [f"C '\x01f\x02rtl/a/one.sv\x01l\x023\x01t\x02{kind}\x01S\x023\x01h\x02top' 1" for kind in types]
    (tmp_path / "merged.dat").write_text("\n".join(["# SystemC::Coverage-3", *records]) + "\n")


def run(tmp_path, annotated, target=90):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "coverage_report.py"), "--root", str(tmp_path),
                           "--merged", str(tmp_path / "merged.dat"), "--annotated", str(annotated), "--summary", str(tmp_path / "annotate.log"),
                           "--target", str(target)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


COVERED = {3: (" ", 12), 4: (" ", 12)}
MISSED = {3: (" ", 12), 4: ("%", 0)}
PARTIAL = {3: (" ", 12), 4: ("~", 3)}


def test_full_coverage_passes(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED}, "Total coverage (2/2) 100.00%\n")
    result = run(tmp_path, annotated)
    assert result.returncode == 0, result.stdout
    assert "2 of 2 lines with every point hit, 100.0%" in result.stdout


def test_below_target_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED, "rtl/a/two.sv": MISSED},
                          "Total coverage (3/4) 75.00%\n")
    result = run(tmp_path, annotated)
    assert result.returncode == 1
    assert "3 of 4 lines with every point hit, 75.0%" in result.stdout and "below the target" in result.stdout


def test_partial_line_is_not_covered(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": PARTIAL}, "Total coverage (1/2) 50.00%\n")
    result = run(tmp_path, annotated, target=60)
    assert result.returncode == 1
    assert "1 of 2 lines" in result.stdout


def test_figure_is_never_rounded_up(tmp_path):
    files = {f"rtl/a/f{index}.sv": COVERED for index in range(1, 10)}
    files["rtl/a/f10.sv"] = {3: (" ", 5), 4: ("%", 0)}
    files["rtl/a/f11.sv"] = {3: ("%", 0), 4: ("%", 0)}
    annotated = make_tree(tmp_path, files, "Total coverage (19/22) 86.00%\n")
    result = run(tmp_path, annotated, target=86.4)
    assert result.returncode == 1
    assert "19 of 22 lines with every point hit, 86.3%" in result.stdout


def test_unparsed_line_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED}, "Total coverage (2/2) 100.00%\n")
    text = (annotated / "one.sv").read_text().replace(" 000012   always", "?000012   always")
    (annotated / "one.sv").write_text(text)
    result = run(tmp_path, annotated)
    assert result.returncode == 1 and "unparsed line" in result.stdout


def test_annotation_of_another_source_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED}, "Total coverage (2/2) 100.00%\n")
    (tmp_path / "rtl/a/one.sv").write_text("\n".join(SOURCE).replace("count + 1", "count + 2"))
    result = run(tmp_path, annotated)
    assert result.returncode == 1 and "differs" in result.stdout


def test_disagreement_with_verilator_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": MISSED}, "Total coverage (2/2) 100.00%\n")
    result = run(tmp_path, annotated)
    assert result.returncode == 1 and "Verilator reports" in result.stdout


def test_missing_summary_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED}, "")
    result = run(tmp_path, annotated)
    assert result.returncode == 1 and "no line total" in result.stdout


def test_empty_annotation_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": None}, "Total coverage (0/0) 0.00%\n")
    result = run(tmp_path, annotated)
    assert result.returncode == 1


def test_unmeasured_rtl_file_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED, "rtl/a/unbuilt.sv": None},
                          "Total coverage (2/2) 100.00%\n")
    result = run(tmp_path, annotated)
    assert result.returncode == 1 and "rtl/a/unbuilt.sv has procedural code but no line points" in result.stdout


def test_structural_file_is_listed_not_counted(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED}, "Total coverage (2/2) 100.00%\n")
    (tmp_path / "rtl/a/wires.sv").write_text("// Wires\nmodule wires;\n  assign a = b;  // always\nendmodule\n")
    result = run(tmp_path, annotated)
    assert result.returncode == 0, result.stdout
    assert "rtl/a/wires.sv: instances and continuous assignments only" in result.stdout


def test_empty_data_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED}, "Total coverage (2/2) 100.00%\n")
    (tmp_path / "merged.dat").write_text("")
    result = run(tmp_path, annotated)
    assert result.returncode == 1 and "no coverage header" in result.stdout


def test_data_without_points_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED}, "Total coverage (2/2) 100.00%\n")
    write_points(tmp_path, [])
    result = run(tmp_path, annotated)
    assert result.returncode == 1 and "no coverage points" in result.stdout


def test_other_coverage_type_fails(tmp_path):
    annotated = make_tree(tmp_path, {"rtl/a/one.sv": COVERED}, "Total coverage (2/2) 100.00%\n")
    write_points(tmp_path, ["line", "toggle"])
    result = run(tmp_path, annotated)
    assert result.returncode == 1 and "other coverage types: toggle" in result.stdout
