"""Checks of the flow's own checkers, each shown to fail on bad input"""

import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import floorplan  # noqa: E402
import mutants  # noqa: E402


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


# Synthesis log check

CLEAN_LOG = "3.1. Executing HIERARCHY pass\nNo latch inferred for signal `\\x' from process\nEnd of script.\n"


def test_synth_log_clean_passes(tmp_path):
    log = tmp_path / "yosys.log"
    log.write_text(CLEAN_LOG)
    assert run("check_synth.py", log).returncode == 0


def test_synth_log_latch_fails(tmp_path):
    log = tmp_path / "yosys.log"
    log.write_text("Latch inferred for signal `\\top.\\state' from process\nEnd of script.\n")
    assert run("check_synth.py", log).returncode == 1


def test_synth_log_undriven_fails(tmp_path):
    log = tmp_path / "yosys.log"
    log.write_text("Warning: Wire top.\\a is used but has no driver.\nEnd of script.\n")
    assert run("check_synth.py", log).returncode == 1


def test_synth_log_truncated_fails(tmp_path):
    log = tmp_path / "yosys.log"
    log.write_text("3.1. Executing HIERARCHY pass\n")
    assert run("check_synth.py", log).returncode == 1


def test_synth_log_missing_fails(tmp_path):
    assert run("check_synth.py", tmp_path / "absent.log").returncode == 1


# Clock summary of nextpnr reports

def write_report(path, fmax):
    path.write_text(json.dumps({"fmax": fmax, "utilization": {}}))
    return path


def test_timing_met_passes(tmp_path):
    report = write_report(tmp_path / "r.json", {"clk": {"achieved": 95.0, "constraint": 90.0}})
    assert run("timing_summary.py", report).returncode == 0


def test_timing_missed_fails(tmp_path):
    report = write_report(tmp_path / "r.json", {"clk": {"achieved": 89.9, "constraint": 90.0}})
    assert run("timing_summary.py", report).returncode == 1


def test_timing_without_fmax_fails(tmp_path):
    report = tmp_path / "r.json"
    report.write_text(json.dumps({"utilization": {}}))
    assert run("timing_summary.py", report).returncode == 1


def test_timing_unreadable_fails(tmp_path):
    report = tmp_path / "r.json"
    report.write_text("{ not json")
    assert run("timing_summary.py", report).returncode == 1


# Planted-fault operators

def test_operators_change_their_lines():
    assert mutants.apply_operator("equal_to_not_equal", "if (a == b) begin") == "if (a != b) begin"
    assert mutants.apply_operator("and_to_or", "x = a && b;") == "x = a || b;"
    assert mutants.apply_operator("constant_plus_one", "count <= 4'd9;") == "count <= 4'd10;"
    assert mutants.apply_operator("drop_termination", 'IOBUF PORT "a" IO_TYPE=LVDS DIFFRESISTOR=100;') == \
        'IOBUF PORT "a" IO_TYPE=LVDS;'


def test_operator_that_does_not_apply_gives_none():
    assert mutants.apply_operator("equal_to_not_equal", "x <= y;") is None


def test_plant_fails_when_the_line_is_gone(tmp_path):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl/a.sv").write_text("assign x = a && b;\n")
    row = {"file": "rtl/a.sv", "line": "assign y = c && d;", "occurrence": "1", "operator": "and_to_or"}
    assert not mutants.plant(row, tmp_path)
    row["line"] = "assign x = a && b;"
    assert mutants.plant(row, tmp_path)
    assert (tmp_path / "rtl/a.sv").read_text() == "assign x = a || b;\n"


def test_select_and_flow_operators_change_their_lines():
    assert mutants.apply_operator("swap_select", "partner_i <= previous_copy ? previous_i : next_i;") == \
        "partner_i <= previous_copy ? next_i : previous_i;"
    assert mutants.apply_operator("swap_select", "assign y = s ? {a, b} : c;") is None
    assert mutants.apply_operator("speed_grade_6", "DEVICE := --85k --package CABGA756 --speed 8") == \
        "DEVICE := --85k --package CABGA756 --speed 6"
    assert mutants.apply_operator("drop_nowidelut", "synth_ecp5 -top pim_top -nowidelut -json x") == \
        "synth_ecp5 -top pim_top -json x"


def test_hand_operators_change_their_lines():
    assert mutants.apply_operator("constant_to_zero", "  localparam int TOKEN_LATENCY    = 38;") == \
        "  localparam int TOKEN_LATENCY    = 0;"
    assert mutants.apply_operator("peak_selection_from_register", "    .selection(stream_done_meta[67:48]),") == \
        "    .selection({settings.basis_select, stream_done_meta[59:48]}),"
    assert mutants.apply_operator("peak_selection_from_register", "    .seq(stream_done_meta[47:32]),") is None


# Planted-fault runner on a small repository of its own

def small_repository(tmp_path, monkeypatch, rows):
    subprocess.run(["git", "init", "-q", str(tmp_path)], check=True)
    (tmp_path / "rtl/probe").mkdir(parents=True)
    (tmp_path / "rtl/probe/a.sv").write_text("assign x = a && b;\n")
    (tmp_path / "flow").mkdir()
    table = tmp_path / "flow/mutants.tsv"
    monkeypatch.setattr(mutants, "ROOT", tmp_path)
    monkeypatch.setattr(mutants, "TABLE", table)
    monkeypatch.setattr(mutants, "TIME_LIMIT_MARGIN", 5)
    monkeypatch.setattr(mutants, "CHECKS", {
        "finds-and": ["grep", "-q", "&&", "rtl/probe/a.sv"],
        "passes": ["true"],
        "fails": ["false"],
        "sleeps-on-or": ["sh", "-c", "grep -q '&&' rtl/probe/a.sv || sleep 60"],
    })
    mutants.save_table([dict(id=f"M{n:03d}", file="rtl/probe/a.sv", occurrence="1", operator="and_to_or",
                             check=check, status="active", line="assign x = a && b;")
                        for n, check in enumerate(rows, 1)])
    subprocess.run(["git", "add", "-A"], cwd=tmp_path, check=True)


def test_runner_judges_each_row_against_the_unchanged_tree(tmp_path, monkeypatch, capsys):
    small_repository(tmp_path, monkeypatch, ["passes+finds-and", "passes", "fails", "sleeps-on-or"])
    assert mutants.run(set(), 2, tmp_path / "outcomes.tsv") == 1
    outcomes = [line.split("\t") for line in (tmp_path / "outcomes.tsv").read_text().splitlines()[1:]]
    assert [(row[0], row[4], row[5]) for row in outcomes] == [
        ("M001", "caught", "finds-and"),
        ("M002", "missed", ""),
        ("M003", "error", "fails cannot judge the fault"),
        ("M004", "caught", "sleeps-on-or (time limit)"),
    ]
    assert "2 passed, 2 failed" in capsys.readouterr().out
    assert (tmp_path / "rtl/probe/a.sv").read_text() == "assign x = a && b;\n"


def test_runner_runs_an_active_row_with_a_reason(tmp_path, monkeypatch, capsys):
    small_repository(tmp_path, monkeypatch, ["passes"])
    rows = mutants.load_table()
    rows[0]["status"] = "active: no check of the row reaches the fault"
    mutants.save_table(rows)
    assert mutants.run(set(), 1) == 1
    assert "M001 MISSED" in capsys.readouterr().out


def test_runner_passes_when_every_row_is_caught(tmp_path, monkeypatch, capsys):
    small_repository(tmp_path, monkeypatch, ["finds-and"])
    assert mutants.run(set(), 1) == 0
    assert "1 passed, 0 failed" in capsys.readouterr().out


# Lint gate

def lint(tmp_path, body):
    source = tmp_path / "probe.sv"
    source.write_text(body)
    files = tmp_path / "files.f"
    files.write_text(f"{source}\n")
    environment = {"LINT_FILES": str(files), "LINT_TOP": "probe", "PATH": __import__("os").environ["PATH"]}
    return subprocess.run(["bash", str(ROOT / "flow/lint.sh")], env=environment, cwd=ROOT,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def test_lint_passes_clean_module(tmp_path):
    result = lint(tmp_path, "module probe(input logic [3:0] a, output logic [3:0] y);\n"
                            "  assign y = a;\nendmodule\n")
    assert result.returncode == 0, result.stdout


def test_lint_fails_on_truncation(tmp_path):
    result = lint(tmp_path, "module probe(input logic [7:0] a, output logic [3:0] y);\n"
                            "  assign y = a;\nendmodule\n")
    assert result.returncode == 1, result.stdout


# Clock targets carried from placement to routing

PLACE_LOG = (
    "Info: Max frequency for clock                 '$glbnet$sclk_tx': 120.24 MHz (FAIL at 122.88 MHz)\n"
    "Info: Max frequency for clock                '$glbnet$clk_corr': 99.63 MHz (PASS at 90.00 MHz)\n"
)


def test_route_clocks_writes_targets(tmp_path):
    log = tmp_path / "place.log"
    log.write_text(PLACE_LOG)
    script = tmp_path / "clocks.py"
    assert run("route_clocks.py", log, script).returncode == 0
    text = script.read_text()
    assert "ctx.addClock('$glbnet$sclk_tx', 122.88)" in text
    assert "ctx.addClock('$glbnet$clk_corr', 90.0)" in text


def test_route_clocks_same_targets_pass(tmp_path):
    placed = tmp_path / "place.log"
    routed = tmp_path / "route.log"
    placed.write_text(PLACE_LOG)
    routed.write_text(PLACE_LOG.replace("120.24", "125.79").replace("FAIL", "PASS"))
    assert run("route_clocks.py", "--compare", placed, routed).returncode == 0


def test_route_clocks_lost_target_fails(tmp_path):
    placed = tmp_path / "place.log"
    routed = tmp_path / "route.log"
    placed.write_text(PLACE_LOG)
    routed.write_text(PLACE_LOG.replace("FAIL at 122.88", "PASS at 12.00"))
    assert run("route_clocks.py", "--compare", placed, routed).returncode == 1


def test_route_clocks_without_report_fails(tmp_path):
    log = tmp_path / "place.log"
    log.write_text("Info: Program finished normally.\n")
    assert run("route_clocks.py", log, tmp_path / "clocks.py").returncode == 1


def test_route_clocks_unparsed_line_fails(tmp_path):
    log = tmp_path / "place.log"
    log.write_text("Info: Max frequency for clock 'x': garbled\n")
    assert run("route_clocks.py", log, tmp_path / "clocks.py").returncode == 1


IDLE_PLACE = (
    "Info: constraining clock net 'clk_txc' to 125.00 MHz\n"
    + PLACE_LOG
    + "Info: Clock '$glbnet$clk_txc' has no interior paths\n"
)


def test_route_clocks_carries_clock_without_paths(tmp_path):
    log = tmp_path / "place.log"
    log.write_text(IDLE_PLACE)
    script = tmp_path / "clocks.py"
    assert run("route_clocks.py", log, script).returncode == 0
    assert "ctx.addClock('$glbnet$clk_txc', 125.0)" in script.read_text()


def test_route_clocks_clock_without_paths_kept_passes(tmp_path):
    placed = tmp_path / "place.log"
    routed = tmp_path / "route.log"
    placed.write_text(IDLE_PLACE)
    routed.write_text(IDLE_PLACE + "Info: constraining clock net '$glbnet$clk_txc' to 125.00 MHz\n")
    assert run("route_clocks.py", "--compare", placed, routed).returncode == 0


def test_route_clocks_clock_without_paths_lost_fails(tmp_path):
    # The routing log has the LPF's constraint on the net before promotion
    # only, which no longer reaches the global net
    placed = tmp_path / "place.log"
    routed = tmp_path / "route.log"
    placed.write_text(IDLE_PLACE)
    routed.write_text(IDLE_PLACE)
    assert run("route_clocks.py", "--compare", placed, routed).returncode == 1


# Hold and crossing check of a routed SDF

def ff_cell(name, hold=231):
    return f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:330:360) (300:330:360))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) ({hold}:{hold}:{hold}))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) ({hold}:{hold}:{hold}))
    )
    )
"""


def write_sdf(path, near=(500, 600), far=(900, 1000), crossing=(2000, 2100), extra=""):
    """Two clocks: a -> b and c -> d inside them, and a -> d across"""
    nets = [
        ("\\$gbuf\\$clk_x/CLKO", "a/CLK", (0, 0)), ("\\$gbuf\\$clk_x/CLKO", "b/CLK", (0, 0)),
        ("\\$gbuf\\$clk_y/CLKO", "c/CLK", (0, 0)), ("\\$gbuf\\$clk_y/CLKO", "d/CLK", (0, 0)),
        ("a/Q", "b/M", near), ("c/Q", "lut/A", far), ("lut/F", "d/M", (100, 100)),
        ("a/Q", "d/M", crossing),
    ]
    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)", "  (CELL",
             '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for source, sink, (low, high) in nets:
        lines.append(f"        (INTERCONNECT {source} {sink} ({low}:{low}:{high}) ({low}:{low}:{high}))")
    lines += ["      )", "    )", "    )"]
    cells = "".join(ff_cell(name) for name in "abcd")
    cells += """  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:160:170) (150:160:170))
      )
    )
    )
""" + extra
    path.write_text("\n".join(lines) + "\n" + cells + ")\n")
    return path


def write_route_log(path, x=1e6 / 960, y=1e6 / 1630):
    """Targets of 100 and 50 MHz, and the setup figures that write_sdf gives"""
    path.write_text(f"Info: Max frequency for clock '$glbnet$clk_x': {x:.2f} MHz (PASS at 100.00 MHz)\n"
                    f"Info: Max frequency for clock '$glbnet$clk_y': {y:.2f} MHz (PASS at 50.00 MHz)\n")
    return path


def test_sdf_timing_clean_passes(tmp_path):
    result = run("sdf_timing.py", write_sdf(tmp_path / "a.sdf"), "--log",
                 write_route_log(tmp_path / "route.log"), "--skew", "100")
    assert result.returncode == 0, result.stdout
    assert "clk_x        clk_y" in result.stdout


def test_sdf_timing_hold_miss_fails(tmp_path):
    # Slack of the a -> b path is 300 + 20 - 231 = 89 ps before skew
    sdf = write_sdf(tmp_path / "a.sdf", near=(20, 600))
    log = write_route_log(tmp_path / "route.log")
    assert run("sdf_timing.py", sdf, "--log", log, "--skew", "80").returncode == 0
    result = run("sdf_timing.py", sdf, "--log", log, "--skew", "100")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_sdf_timing_long_crossing_fails(tmp_path):
    sdf = write_sdf(tmp_path / "a.sdf", crossing=(9000, 9700))
    result = run("sdf_timing.py", sdf, "--log", write_route_log(tmp_path / "route.log"))
    assert result.returncode == 1, result.stdout


def test_sdf_timing_route_bound(tmp_path):
    # The a -> d crossing arrives at 2,100 ps plus the setup time
    sdf = write_sdf(tmp_path / "a.sdf")
    log = write_route_log(tmp_path / "route.log")
    result = run("sdf_timing.py", sdf, "--log", log, "--route-bound", "a:3000")
    assert result.returncode == 0, result.stdout
    assert "route bound of their own" in result.stdout
    result = run("sdf_timing.py", sdf, "--log", log, "--route-bound", "a:2000")
    assert result.returncode == 1, result.stdout
    result = run("sdf_timing.py", sdf, "--log", log, "--route-bound", "u_capture.u_marker.launch:3000")
    assert result.returncode == 1
    assert "no crossing path starts here" in result.stdout


def test_sdf_timing_setup_disagreement_fails(tmp_path):
    sdf = write_sdf(tmp_path / "a.sdf")
    result = run("sdf_timing.py", sdf, "--log", write_route_log(tmp_path / "route.log", x=900.0))
    assert result.returncode == 1
    assert "DIFFERS" in result.stdout


def test_sdf_timing_clock_without_paths_fails(tmp_path):
    log = write_route_log(tmp_path / "route.log")
    log.write_text(log.read_text() + "Info: Max frequency for clock '$glbnet$clk_z': 300.00 MHz "
                   "(PASS at 100.00 MHz)\n")
    assert run("sdf_timing.py", write_sdf(tmp_path / "a.sdf"), "--log", log).returncode == 1


def test_sdf_timing_unparsed_line_fails(tmp_path):
    sdf = write_sdf(tmp_path / "a.sdf", extra="  (CELL\n    (CELLTYPE \"X\")\n    (INSTANCE x)\n"
                    "    (PATHPULSE A F (1) (2))\n    )\n")
    result = run("sdf_timing.py", sdf, "--log", write_route_log(tmp_path / "route.log"))
    assert result.returncode == 1
    assert "unexpected line" in result.stdout


def test_sdf_timing_loop_fails(tmp_path):
    sdf = write_sdf(tmp_path / "a.sdf")
    sdf.write_text(sdf.read_text().replace(
        "        (INTERCONNECT lut/F d/M",
        "        (INTERCONNECT lut/F lut/A (10:10:10) (10:10:10))\n        (INTERCONNECT lut/F d/M"))
    result = run("sdf_timing.py", sdf, "--log", write_route_log(tmp_path / "route.log"))
    assert result.returncode == 1
    assert "loop" in result.stdout


def test_sdf_timing_missing_file_fails(tmp_path):
    result = run("sdf_timing.py", tmp_path / "absent.sdf", "--log", write_route_log(tmp_path / "route.log"))
    assert result.returncode == 1


# Seed table and the release rule on timing

SDF_TEXT = """sdf_timing: reading pim_top.sdf

Hold, with 300 ps of clock skew allowed
  clock         checks     <0   <100   <200   <300  worst ps  worst path
  clk_corr       28557      0    311    517    949        17  a/Q -> b/DI

Crossings: 661 checked pins, 16 clock pairs, bound min(T_src, T_dst)
  from         to            pins  over  latest ps  bound ps  latest path
  clk25        clk_corr         3     0       2179     11111  a -> b/LSR

Crossings with a route bound of their own
  launching cells                     pins  over  latest ps  bound ps  latest path
  u_capture.u_marker.launch              1     0       2096      3000  m -> s/M
  u_capture.u_token.req_level            1     0       1179      3000  r -> t/M

sdf_timing: pass
"""


def seed_folder(path, achieved=100.0, sdf=SDF_TEXT, status=0, fmax=None):
    path.mkdir()
    (path / "status").write_text(f"{status}\n")
    (path / "times").write_text("place 1500 0\nroute 2000 0\n")
    fmax = fmax or {"$glbnet$clk_corr": (achieved, 90.0)}
    report = {"fmax": {name: {"achieved": value, "constraint": target} for name, (value, target) in fmax.items()},
              "utilization": {"DP16KD": {"used": 143, "available": 208}}}
    (path / "report.json").write_text(json.dumps(report))
    (path / "sdf_timing.txt").write_text(sdf)
    return path


def four_seeds(tmp_path, **changes):
    """Seeds 1 to 4, each with the changes given for it by number"""
    return [seed_folder(tmp_path / f"seed{n}", **changes.get(f"seed{n}", {})) for n in (1, 2, 3, 4)]


def test_seeds_report_rule_met(tmp_path):
    result = run("seeds_report.py", *four_seeds(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "release rule on timing: met" in result.stdout


def test_seeds_report_committed_seed_missed_fails(tmp_path):
    folders = four_seeds(tmp_path, seed1={"achieved": 89.0})
    result = run("seeds_report.py", *folders)
    assert result.returncode == 1
    assert "release rule on timing: not met" in result.stdout


def test_seeds_report_missing_hold_section_fails(tmp_path):
    sdf = SDF_TEXT.replace("Hold, with", "Nothing, with")
    assert run("seeds_report.py", *four_seeds(tmp_path, seed1={"sdf": sdf})).returncode == 1


def test_seeds_report_unfinished_seed_counts_as_missed(tmp_path):
    first = seed_folder(tmp_path / "seed1")
    second = tmp_path / "seed2"
    second.mkdir()
    result = run("seeds_report.py", first, second)
    assert result.returncode == 1
    assert "did not finish" in result.stdout


# Margin bar of release 1.2

HOST_AND_CORR = {"$glbnet$clk_host": (131.25, 125.0), "$glbnet$clk_corr": (94.5, 90.0)}


def margin_rows(text):
    table = text[text.index("Margin above target"):]
    return [line for line in table.splitlines() if line.startswith("| ") and "Seed folder" not in line]


def test_margin_bar_passes_at_five_percent(tmp_path):
    print("clk_host at 131.25 of 125 and clk_corr at 94.5 of 90 MHz: exactly 5%, on seeds 1 and 3")
    low = {"$glbnet$clk_host": (130.0, 125.0), "$glbnet$clk_corr": (99.0, 90.0)}
    folders = four_seeds(tmp_path, seed1={"fmax": HOST_AND_CORR}, seed2={"fmax": low},
                         seed3={"fmax": HOST_AND_CORR}, seed4={"fmax": low})
    result = run("seeds_report.py", *folders)
    assert result.returncode == 0, result.stdout
    rows = margin_rows(result.stdout)
    assert rows[0].startswith(f"| {folders[0]} | +5.00 | +5.00 | 17 ps | met |")
    assert rows[1].startswith(f"| {folders[1]} | +4.00 | +10.00 | 17 ps | not met: clk_host 4.00% above")
    assert "committed seed meets the margin bar, 1 of 3 others meet it" in result.stdout
    assert result.stdout.rstrip().endswith("margin bar: PASS")


def test_margin_bar_fails_on_thin_committed_seed(tmp_path):
    print("the release 1.1 figures: clk_host 0.6% above its target on the committed seed")
    thin = {"$glbnet$clk_host": (125.80, 125.0), "$glbnet$clk_corr": (100.02, 90.0)}
    folders = four_seeds(tmp_path, seed1={"fmax": thin}, seed2={"fmax": HOST_AND_CORR},
                         seed3={"fmax": HOST_AND_CORR}, seed4={"fmax": HOST_AND_CORR})
    result = run("seeds_report.py", *folders)
    assert result.returncode == 1
    assert "release rule on timing: met" in result.stdout
    assert margin_rows(result.stdout)[0].startswith(f"| {folders[0]} | +0.64 | +11.13 | 17 ps | not met")
    assert "margin bar: FAIL (committed seed misses the bar)" in result.stdout


def test_margin_bar_fails_without_a_second_seed(tmp_path):
    low = {"$glbnet$clk_host": (131.0, 125.0), "$glbnet$clk_corr": (99.0, 90.0)}
    folders = four_seeds(tmp_path, seed1={"fmax": HOST_AND_CORR}, seed2={"fmax": low},
                         seed3={"fmax": low}, seed4={"fmax": low})
    result = run("seeds_report.py", *folders)
    assert result.returncode == 1
    assert "margin bar: FAIL (no other seed meets the bar)" in result.stdout


def test_margin_bar_fails_on_hold(tmp_path):
    print("a hold miss after the allowance on the committed seed")
    sdf = SDF_TEXT.replace("       17  a/Q", "       -4  a/Q").replace("0    311", "1    311")
    folders = four_seeds(tmp_path, seed1={"sdf": sdf})
    result = run("seeds_report.py", *folders)
    assert result.returncode == 1
    assert "margin bar: FAIL (committed seed misses the bar)" in result.stdout


def test_margin_bar_fails_on_smaller_allowance(tmp_path):
    sdf = SDF_TEXT.replace("Hold, with 300 ps", "Hold, with 0 ps")
    folders = four_seeds(tmp_path, seed1={"sdf": sdf}, seed2={"sdf": sdf}, seed3={"sdf": sdf}, seed4={"sdf": sdf})
    result = run("seeds_report.py", *folders)
    assert result.returncode == 1
    assert "hold checked with 0 ps of skew allowed, not 300" in result.stdout


def test_margin_bar_fails_on_crossing_over_bound(tmp_path):
    sdf = SDF_TEXT.replace("    3     0       2179", "    3     1      12179")
    folders = four_seeds(tmp_path, seed1={"sdf": sdf})
    result = run("seeds_report.py", *folders)
    assert result.returncode == 1
    assert "1 crossing pairs over their bound" in result.stdout


def test_margin_bar_fails_on_missing_seed(tmp_path):
    print("seed 4 was never run: three seeds meet the bar, but the bar fails")
    folders = four_seeds(tmp_path)
    result = run("seeds_report.py", *folders[:3], tmp_path / "seed5")
    assert result.returncode == 1
    assert "has no finished run" in result.stdout
    result = run("seeds_report.py", *folders[:3])
    assert result.returncode == 1
    assert "3 seeds given, 4 needed" in result.stdout


def test_margin_bar_counts_a_stopped_seed_as_a_miss(tmp_path):
    print("seed 4 stopped at the placement limit: a miss, while seeds 1 to 3 meet the bar")
    folders = four_seeds(tmp_path)
    (folders[3] / "status").write_text("124\n")
    (folders[3] / "report.json").unlink()
    (folders[3] / "sdf_timing.txt").unlink()
    result = run("seeds_report.py", *folders)
    assert result.returncode == 0, result.stdout
    assert margin_rows(result.stdout)[3].endswith("not met: flow status 124; no routed report (FileNotFoundError) |")
    assert "2 of 3 others meet it" in result.stdout


def test_margin_bar_fails_on_unparsed_report(tmp_path):
    print("a garbled hold row on seed 4 fails the bar although seeds 1 and 2 meet it")
    sdf = SDF_TEXT.replace("  clk_corr       28557", "  clk_corr  garbled 28557")
    result = run("seeds_report.py", *four_seeds(tmp_path, seed4={"sdf": sdf}))
    assert result.returncode == 1
    assert "unparsed or incomplete report" in result.stdout
    assert "1 unparsed lines in sdf_timing.txt" in result.stdout


def test_margin_bar_fails_on_route_bound(tmp_path):
    print("the marker route over its bound on seeds 1 and 2, and the section missing on seed 3")
    over = SDF_TEXT.replace("u_capture.u_marker.launch              1     0       2096",
                            "u_capture.u_marker.launch              1     1       3096")
    missing = SDF_TEXT.split("Crossings with a route bound")[0] + "sdf_timing: pass\n"
    result = run("seeds_report.py", *four_seeds(tmp_path, seed1={"sdf": over}, seed2={"sdf": over},
                                                 seed3={"sdf": missing}))
    assert result.returncode == 1, result.stdout
    assert "no route-bound section" in result.stdout


def test_margin_bar_fails_on_unreadable_routed_report(tmp_path):
    folders = four_seeds(tmp_path)
    (folders[2] / "report.json").write_text("{ not json")
    result = run("seeds_report.py", *folders)
    assert result.returncode == 1
    assert f"{folders[2]} has an unparsed or incomplete report" in result.stdout


# Planted-fault rows of CI

def ci_problems(ids, rows):
    table = dict((row["id"], row) for row in rows)
    problems = [f"{name} is not an active row" for name in ids
                if name not in table or table[name]["status"] != "active"]
    settings = [name for name in ids if name in table and
                (table[name]["file"] == "flow/pim_card.lpf" or not table[name]["file"].startswith("rtl/"))]
    if not settings:
        problems.append("no row in the constraints or flow settings")
    if len(ids) < 3:
        problems.append("fewer than three rows")
    return problems


def test_ci_rows_are_active_and_include_the_constraints():
    text = (ROOT / "flow/run_tests.sh").read_text()
    line = next(line for line in text.splitlines() if line.startswith("ci_rows="))
    ids = line.split("=", 1)[1].strip('"').split()
    assert ci_problems(ids, mutants.load_table()) == []


def test_ci_rows_check_fails_on_bad_lists():
    rows = mutants.load_table()
    assert ci_problems(["M001", "M003", "M005"], rows) == ["no row in the constraints or flow settings"]
    assert "M002 is not an active row" in ci_problems(["M002", "M004", "M001"], rows)
    assert "fewer than three rows" in ci_problems(["M004"], rows)


# Worst hold paths on the hand-written probe

HOLD_CASE = ROOT / "tests/cases/hold_paths"


def hold_rows(text, clock):
    lines = text.splitlines()
    start = lines.index(f"Worst hold paths of {clock}, slack after 300 ps of skew") + 2
    rows = []
    for line in lines[start:]:
        if not line.startswith("  "):
            break
        rows.append(line.split(None, 1))
    return [(int(slack), rest) for slack, rest in rows]


def test_hold_paths_name_their_structures():
    print("every hold path of the probe, worst first, with its cells, net and structure")
    result = run("sdf_timing.py", HOLD_CASE / "design.sdf", "--log", HOLD_CASE / "route.log", "--skew", "300",
                 "--netlist", HOLD_CASE / "routed.json")
    assert result.returncode == 0, result.stdout
    assert hold_rows(result.stdout, "clk_a") == [
        (17, "phase (TRELLIS_FF) -> ram/ADB4 (DP16KD), net phase[0], into an EBR input"),
        (38, "sr0 (TRELLIS_FF) -> sr1/M (TRELLIS_FF), net tap[0], flop to flop, one slice"),
        (78, "sr1 (TRELLIS_FF) -> sr2/M (TRELLIS_FF), net tap[1], flop to flop, one tile"),
        (118, "write_address (TRELLIS_FF) -> fifo$DPRAM_COMB0/WAD2 (TRELLIS_COMB), net write_address[2], "
              "into a distributed RAM write port"),
        (181, "count (TRELLIS_FF) -> sum/DI (TRELLIS_FF), net count[0], carry chain, 1 cell"),
        (3733, "ram (DP16KD) -> ram_q/M (TRELLIS_FF), net ram_data[0], from an EBR output, direct")]
    assert hold_rows(result.stdout, "clk_b") == [
        (189, "flag (TRELLIS_FF) -> flag_q/DI (TRELLIS_FF), net flag, through 1 LUT")]


def test_hold_paths_limited_and_unnamed_without_netlist():
    print("two paths a clock, nets named by their driver pin when no placed design is given")
    result = run("sdf_timing.py", HOLD_CASE / "design.sdf", "--log", HOLD_CASE / "route.log", "--skew", "300",
                 "--hold-paths", "2")
    assert result.returncode == 0, result.stdout
    rows = hold_rows(result.stdout, "clk_a")
    assert rows == [(17, "phase (TRELLIS_FF) -> ram/ADB4 (DP16KD), net phase/Q, into an EBR input"),
                    (38, "sr0 (TRELLIS_FF) -> sr1/M (TRELLIS_FF), net sr0/Q, flop to flop, direct")]


def test_hold_paths_failing_case():
    print("the shortened shift register net misses hold by 52 ps and heads the list")
    result = run("sdf_timing.py", HOLD_CASE / "design_hold_fail.sdf", "--log", HOLD_CASE / "route.log",
                 "--skew", "300", "--netlist", HOLD_CASE / "routed.json")
    assert result.returncode == 1
    assert result.stdout.rstrip().endswith("sdf_timing: FAIL")
    assert hold_rows(result.stdout, "clk_a")[0] == (
        -52, "sr0 (TRELLIS_FF) -> sr1/M (TRELLIS_FF), net tap[0], flop to flop, one slice")


def test_hold_probe_matches_its_generator(tmp_path):
    print("the committed probe files are what make_probe.py writes")
    copy = tmp_path / "hold_paths"
    shutil.copytree(HOLD_CASE, copy)
    subprocess.run([sys.executable, str(copy / "make_probe.py")], check=True, stdout=subprocess.PIPE)
    for name in ("design.sdf", "design_hold_fail.sdf", "routed.json"):
        assert (copy / name).read_text() == (HOLD_CASE / name).read_text(), name


def test_hold_paths_unreadable_netlist_fails(tmp_path):
    netlist = tmp_path / "routed.json"
    netlist.write_text("{ not json")
    result = run("sdf_timing.py", HOLD_CASE / "design.sdf", "--log", HOLD_CASE / "route.log",
                 "--netlist", netlist)
    assert result.returncode == 1
    assert "not a JSON design" in result.stdout


# Flip-flop limit of every generator quarter

# Flip-flops of the quarters and their sites, from the release 1.1 netlist
RELEASE_FILL = {"generator0": (7846, 13072), "generator1": (7710, 12728), "generator2": (7710, 12768),
                "generator3": (7646, 12432)}


def quarter_fill(changes=None):
    fill = dict(RELEASE_FILL, **(changes or {}))
    demand = {region: {"TRELLIS_FF": used} for region, (used, _) in fill.items()}
    capacity = {region: {"TRELLIS_FF": sites} for region, (_, sites) in fill.items()}
    return demand, capacity


def test_quarter_limits_hold_the_release_netlist_and_stay_below_the_stalls():
    print("the release 1.1 fill passes, and every limit lies below the 63% at which quarters stalled")
    assert floorplan.quarter_problems(*quarter_fill()) == []
    assert set(floorplan.QUARTER_LIMIT) == {f"generator{branch}" for branch in range(4)}
    for region, limit in floorplan.QUARTER_LIMIT.items():
        used, sites = RELEASE_FILL[region]
        assert used / sites <= limit < 0.63, region


def test_quarter_one_flip_flop_over_its_limit_fails():
    print("generator1 at 7,714 flip-flops, one above 60.6% of 12,728, is refused")
    assert floorplan.quarter_problems(*quarter_fill({"generator1": (7713, 12728)})) == []
    assert floorplan.quarter_problems(*quarter_fill({"generator1": (7714, 12728)})) == [
        "generator1 holds 7714 of 12728 flip-flops (60.61%), above its limit of 60.60%"]


def planted_netlist(path, count, branch=1):
    """Unconnected flip-flops named after one generator"""
    cells = {f"u_generators.branch[{branch}].planted[{index}]": {
        "type": "TRELLIS_FF", "port_directions": {"Q": "output"}, "connections": {"Q": [10 + index]}}
        for index in range(count)}
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells, "netnames": {}}
    path.write_text(json.dumps({"modules": {"top": top}}))
    return path


def test_floorplan_refuses_planted_quarter_before_placement(tmp_path):
    print("9,000 flip-flops of generator 1 (70.7%, below the general 85%) are refused by nextpnr's pre-place run")
    netlist = planted_netlist(tmp_path / "planted.json", 9000)
    result = run("floorplan.py", netlist)
    assert result.returncode == 1, result.stdout
    assert "floorplan: generator1 holds 9000 of 12728 flip-flops (70.71%), above its limit of 60.60%" \
        in result.stdout
    assert "over capacity" not in result.stdout

    # Run it as flow/pnr.sh does, and check that no placer started
    placed = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json",
                             str(netlist), "--pre-place", str(ROOT / "flow/floorplan.py"), "--placer", "static",
                             "--no-route", "--log", str(tmp_path / "place.log")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert placed.returncode != 0
    assert "generator1 holds 9000 of 12728 flip-flops" in placed.stdout
    assert "floorplan: 9000 cells constrained" not in placed.stdout
    log = (tmp_path / "place.log").read_text()
    assert "Running placer" not in log and "Placing" not in log and "placer" not in log.lower()


def test_floorplan_passes_planted_quarter_below_its_limit(tmp_path):
    result = run("floorplan.py", planted_netlist(tmp_path / "planted.json", 7000))
    assert result.returncode == 0, result.stdout
    assert "floorplan: generator1     TRELLIS_FF      7000 of  12728 ( 55.0%)" in result.stdout
    assert result.stdout.rstrip().endswith("floorplan: pass")


def test_floorplan_without_netlist_fails(tmp_path):
    result = run("floorplan.py", tmp_path / "absent.json")
    assert result.returncode == 1
    assert "no netlist" in result.stdout


# Constant nets split by zone

def carry_chain(cells, prefix, length, bits):
    carry = "0"
    for index in range(length):
        ports = {"A0": [next(bits)], "B0": [next(bits)], "C0": ["0"], "D0": ["1"], "A1": [next(bits)],
                 "B1": [next(bits)], "C1": ["0"], "D1": ["1"], "CIN": [carry], "S0": [next(bits)], "S1": [next(bits)],
                 "COUT": [next(bits)]}
        carry = ports["COUT"][0]
        cells[f"{prefix}[{index}]"] = {
            "type": "CCU2C", "connections": ports,
            "parameters": {"INIT0": "1001011010101010", "INIT1": "1001011010101010", "INJECT1_0": "NO",
                           "INJECT1_1": "NO"},
            "port_directions": {port: "output" if port in ("S0", "S1", "COUT") else "input" for port in ports}}


def constant_netlist(path):
    """Carry chains that start from the constant zero, and a synchronizer stage that takes it on DI"""
    cells = {}
    bits = iter(range(10, 100000))
    for branch in (0, 2):
        for count in range(16):
            carry_chain(cells, f"u_generators.branch[{branch}].count{count}", 2, bits)
    carry_chain(cells, "u_correlator.g_chain[1].u_chain.g_lane[2].u_lane.count", 2, bits)
    carry_chain(cells, "u_host.count", 2, bits)
    cells["u_peak.u_wr_reset.chain"] = {
        "type": "TRELLIS_FF", "parameters": {"GSR": "DISABLED", "REGSET": "RESET", "SRMODE": "ASYNC"},
        "port_directions": {"CLK": "input", "LSR": "input", "DI": "input", "Q": "output"},
        "connections": {"CLK": [next(bits)], "LSR": [next(bits)], "DI": ["0"], "Q": [next(bits)]}}
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells, "netnames": {}}
    path.write_text(json.dumps({"modules": {"top": top}}))
    return path


def test_floorplan_holds_the_constant_zero_driver_where_the_quarters_meet(tmp_path):
    print("the packer's constant-zero LUT and the synchronizer stage in its slice are held to the constant box")
    result = run("floorplan.py", constant_netlist(tmp_path / "constants.json"))
    assert result.returncode == 0, result.stdout
    assert "floorplan: $PACKER_GND held to constant with 1 flip-flops on its output" in result.stdout
    assert "floorplan: constant       TRELLIS_COMB       1 of    448 (  0.2%)" in result.stdout
    assert "floorplan: constant       TRELLIS_FF         1 of    448 (  0.2%)" in result.stdout


def test_constant_box_lies_where_the_quarters_meet_and_counts_against_none():
    print("the constant box touches every generator quarter and is counted against no quarter or half")
    x0, y0, x1, y1 = floorplan.REGIONS["constant"]
    quarters = [floorplan.REGIONS[f"generator{branch}"] for branch in range(4)]
    for qx0, qy0, qx1, qy1 in quarters:
        assert max(0, qx0 - x1, x0 - qx1) + max(0, qy0 - y1, y0 - qy1) <= 1
    assert "constant" not in floorplan.INSIDE and "constant" not in floorplan.QUARTER_LIMIT
