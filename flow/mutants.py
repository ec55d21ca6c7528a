#!/usr/bin/env python3
"""Planted faults that the checks must catch

Rows live in flow/mutants.tsv and are only ever added. `--draw N` adds N
rows: from the RTL by default (with one constraint row unless --rtl-only),
from one unit with --unit, from lines that match a pattern with --match, or
from the constraints or the flow settings with --source. `--run` plants each
active row's fault in a copy of the tree and runs the checks that its row
names, in order, until one fails, or with --check one named check alone.
A row whose line can no longer be found fails the run, because the fault
must follow its line through renames and moves by hand.
"""

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "flow/mutants.tsv"
COLUMNS = ["id", "file", "occurrence", "operator", "check", "status", "line"]

# Operators on RTL lines: name, pattern, replacement
RTL_OPERATORS = [
    ("equal_to_not_equal", r"(?<![=!<>])==(?!=)", "!="),
    ("not_equal_to_equal", r"!=(?!=)", "=="),
    ("plus_to_minus", r"(?<=\w|\)) \+ (?=[\w(])", " - "),
    ("minus_to_plus", r"(?<=\w|\)) - (?=[\w(])", " + "),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("negate_condition", r"\bif \((.*)\)\s*(begin)?\s*$", r"if (!(\1)) \2"),
    ("constant_plus_one", r"(?<![\w'.])(\d+)'d(\d+)\b", None),
    ("swap_select", r"\? ([\w.]+(?:\[[^\]]*\])?) : ([\w.]+(?:\[[^\]]*\])?)(?=;|\)|,)", r"? \2 : \1"),
]

# Operators on RTL lines that only a structural check can see, never drawn
STRUCTURE_OPERATORS = [
    ("last_index_to_first", r"\[(\w+) ?- ?1\]", "[0]"),
]

# Operators for faults that were first planted by hand, never drawn
HAND_OPERATORS = [
    ("constant_to_zero", r"(=\s*)\d+;", r"\g<1>0;"),
    ("peak_selection_from_register", r"\.selection\(stream_done_meta\[67:48\]\)",
     ".selection({settings.basis_select, stream_done_meta[59:48]})"),
]

# Operators on constraint lines
LPF_OPERATORS = [
    ("io_type_lvds_to_lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("drop_termination", r"\s*DIFFRESISTOR=100", ""),
    ("lower_frequency", r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", None),
    ("move_ball_to_bank_2", r'SITE "[A-Z]+\d+"', 'SITE "K29"'),
]

# Operators on flow settings: the device, and the options of synthesis
FLOW_OPERATORS = [
    ("speed_grade_6", r"--speed 8\b", "--speed 6"),
    ("package_cabga381", r"--package CABGA756\b", "--package CABGA381"),
    ("device_45k", r"--85k\b", "--45k"),
    ("drop_nowidelut", r" -nowidelut\b", ""),
    ("drop_hierarchy_check", r"\bhierarchy -check\b", "hierarchy"),
]

# Files whose settings the flow operators are drawn from
FLOW_FILES = ["Makefile", "flow/synth.ys", "flow/pnr.sh"]

# Checks by name. A unit check runs tests/unit/<unit>/run.sh on the benches
# that compile the row's file and stops at its first failure. The testbench
# check stops at its first failing scenario too.
TESTBENCH_SCENARIOS = "basic,retrain,reset_alone,pulse_errors,config_race,clock_loss,rxc_stop,power_up"
TESTBENCH_JOBS = 2
CHECKS = {
    "lint": ["bash", "flow/lint.sh"],
    "testbench": ["bash", "tests/tb/run.sh", "--scenario", TESTBENCH_SCENARIOS, "--jobs", str(TESTBENCH_JOBS),
                  "--stop"],
    "cross-testbench": ["bash", "tests/tb/run.sh", "--scenario", "cross_mixed,cross_select_race,cross_tx_reset",
                        "--jobs", str(TESTBENCH_JOBS), "--stop"],
    "guard-testbench": ["bash", "tests/tb/run.sh", "--scenario",
                        "guard_sample_move,guard_edge_move,guard_outage,guard_resets,guard_discards",
                        "--jobs", str(TESTBENCH_JOBS), "--stop"],
    "pins": ["python3", "flow/check_pins.py", "flow/pim_card.lpf"],
    "crossings": ["sh", "tests/unit/lib/crossings.sh"],
    "flow-tests": ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/flow", "tests/pins"],
    "synth": ["bash", "-c", "make -s synth && make -s pack && python3 flow/crossing_check.py build/synth/pim_top.json"
              " && python3 tests/unit/ecp5/netlist_modes.py build/synth/pim_top.json"],
}

# Fixed seeds, so that a check on a fault and on the unchanged tree run alike
CHECK_ENVIRONMENT = {"LIB_SEEDS": "1 2", "SEEDS": "1 2", "SEED": "1", "TMPDIR": "/tmp",
                     "PYTHONDONTWRITEBYTECODE": "1"}

# A check on a fault that runs this long past its run on the unchanged tree is stopped
TIME_LIMIT_FACTOR = 3
TIME_LIMIT_MARGIN = 300

# Folder of the compiler cache of the testbench builds, or None
COMPILE_CACHE = None


def scenario_set(name):
    # The eight scenarios of the testbench check, the CI set of tests/tb/run.sh, or a list of names
    if name == "testbench":
        return TESTBENCH_SCENARIOS.split(",")
    if name == "ci":
        text = (ROOT / "tests/tb/run.sh").read_text()
        match = re.search(r'^CI_SCENARIOS="([^"]*)"', text, re.MULTILINE)
        if not match:
            raise SystemExit("mutants: no CI_SCENARIOS in tests/tb/run.sh")
        # The BFM self-test compiles no design file, so it is left out. The
        # eight scenarios of the testbench check go first.
        listed = [scenario for scenario in match.group(1).split() if scenario != "selftest"]
        eight = TESTBENCH_SCENARIOS.split(",")
        return eight + [scenario for scenario in listed if scenario not in eight]
    return [scenario for scenario in name.split(",") if scenario]


def set_testbench(scenarios, jobs):
    CHECKS["testbench"] = ["bash", "tests/tb/run.sh", "--scenario", ",".join(scenarios), "--jobs", str(jobs),
                           "--stop"]


def compiler_cache(command):
    """Compile through a cache keyed on the preprocessed source, for the Verilator builds of the testbench

    Make runs it as OBJCACHE. Every planted fault rebuilds the same testbench,
    and most generated files come out the same, so an object whose
    preprocessed source and options match one already built is copied.
    """
    folder = pathlib.Path(os.environ["MUTANTS_COMPILE_CACHE"])
    if "-o" not in command or "-c" not in command:
        return subprocess.run(command).returncode
    target = command[command.index("-o") + 1]

    # Preprocess without line markers, reading the precompiled header's source in its place
    options = []
    preprocess = []
    skip = False
    for index, argument in enumerate(command):
        if skip:
            skip = False
            continue
        if argument in ("-o", "-MF", "-MT"):
            skip = True
            continue
        if argument in ("-c", "-MMD", "-MP"):
            continue
        options.append(argument)
        if command[index - 1] == "-include" and argument.endswith((".fast", ".slow")):
            argument = argument.rsplit(".", 1)[0]
        preprocess.append(argument)
    result = subprocess.run(preprocess + ["-E", "-P"], stdout=subprocess.PIPE, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        return subprocess.run(command).returncode
    digest = hashlib.sha1("\0".join(options).encode() + b"\0" + result.stdout).hexdigest()
    cached = folder / f"{digest}.o"
    if cached.exists():
        shutil.copyfile(cached, target)
        return 0

    status = subprocess.run(command).returncode
    if status == 0:
        folder.mkdir(parents=True, exist_ok=True)
        temporary = folder / f"{digest}.{os.getpid()}"
        shutil.copyfile(target, temporary)
        os.replace(temporary, cached)
    return status


def load_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutants: malformed row: {line!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def save_table(rows):
    lines = ["# Planted faults, drawn by flow/mutants.py --draw; rows are only ever added",
             "#" + "\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(row[column] for column in COLUMNS))
    TABLE.write_text("\n".join(lines) + "\n")


def apply_operator(operator, text):
    # Return the mutated line, or None where the operator does not apply
    table = dict((name, (pattern, replacement)) for name, pattern, replacement
                 in RTL_OPERATORS + STRUCTURE_OPERATORS + HAND_OPERATORS + LPF_OPERATORS + FLOW_OPERATORS)
    pattern, replacement = table[operator]
    if operator == "constant_plus_one":
        match = re.search(pattern, text)
        if not match:
            return None
        value = int(match.group(2)) + 1
        return text[:match.start()] + f"{match.group(1)}'d{value}" + text[match.end():]
    if operator == "lower_frequency":
        match = re.search(pattern, text)
        if not match:
            return None
        lowered = float(match.group(3)) * 0.8
        return text[:match.start(3)] + f"{lowered:.3f}" + text[match.end(3):]
    mutated, count = re.subn(pattern, replacement, text, count=1)
    return mutated if count else None


def candidate_lines(path, operators, match=None):
    found = []
    seen = {}
    for text in path.read_text().splitlines():
        stripped = text.strip()
        seen[stripped] = seen.get(stripped, 0) + 1
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if match and not re.search(match, stripped):
            continue
        for name, _, _ in operators:
            if apply_operator(name, text) not in (None, text):
                found.append((stripped, seen[stripped], name))
    return found


def rtl_checks(file):
    # Lint, then the unit's own benches, then the top-level testbench
    unit = pathlib.Path(file).parts[1]
    if (ROOT / "tests/unit" / unit / "run.sh").exists():
        return f"lint+unit-{unit}+testbench"
    return "lint+testbench"


def draw(count, seed, source="rtl", unit=None, match=None, constraint=False):
    rows = load_table()
    generator = random.Random(seed)
    candidates = []
    if source == "rtl":
        # Draw only from committed files of the design's file list
        tracked = set(subprocess.run(["git", "ls-files", "rtl"], cwd=ROOT, stdout=subprocess.PIPE,
                                     text=True, check=True).stdout.split())
        listed = [name.strip() for name in (ROOT / "flow/files.f").read_text().splitlines()]
        sources = sorted(ROOT / name for name in listed
                         if name in tracked and name.endswith(".sv") and "pkg" not in name
                         and (unit is None or pathlib.Path(name).parts[1] == unit))
        for path in sources:
            for stripped, occurrence, name in candidate_lines(path, RTL_OPERATORS, match):
                candidates.append((path, stripped, occurrence, name))
    elif source == "constraints":
        path = ROOT / "flow/pim_card.lpf"
        candidates = [(path, *found) for found in candidate_lines(path, LPF_OPERATORS, match)]
    else:
        for name in FLOW_FILES:
            path = ROOT / name
            candidates += [(path, *found) for found in candidate_lines(path, FLOW_OPERATORS, match)]
    if len(candidates) < count:
        raise SystemExit(f"mutants: {len(candidates)} candidate lines, {count} asked for")
    print(f"mutants: drawing {count} of {len(candidates)} candidate lines")

    next_id = len(rows) + 1
    for path, stripped, occurrence, name in generator.sample(candidates, count):
        file = str(path.relative_to(ROOT))
        check = rtl_checks(file) if source == "rtl" else {"constraints": "pins", "flow": "flow-tests+synth"}[source]
        rows.append({"id": f"M{next_id:03d}", "file": file, "occurrence": str(occurrence),
                     "operator": name, "check": check, "status": "active", "line": stripped})
        print(f"mutants: {rows[-1]['id']} {name} in {file}: {stripped!r}")
        next_id += 1

    if constraint:
        lpf = ROOT / "flow/pim_card.lpf"
        stripped, occurrence, name = generator.choice(candidate_lines(lpf, LPF_OPERATORS))
        rows.append({"id": f"M{next_id:03d}", "file": "flow/pim_card.lpf", "occurrence": str(occurrence),
                     "operator": name, "check": "pins", "status": "active", "line": stripped})
    save_table(rows)
    print(f"mutants: table has {len(rows)} rows")


def plant(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    wanted = int(row["occurrence"])
    seen = 0
    for index, text in enumerate(lines):
        if text.strip() == row["line"]:
            seen += 1
            if seen == wanted:
                mutated = apply_operator(row["operator"], text.rstrip("\n"))
                if mutated is None:
                    return False
                lines[index] = mutated + "\n"
                path.write_text("".join(lines))
                return True
    return False


def snapshot(tree):
    # Copy the files that git knows of, as they stand in the working tree when the run starts
    if tree.exists():
        shutil.rmtree(tree)
    listed = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                            stdout=subprocess.PIPE, text=True, check=True).stdout.splitlines()
    for name in listed:
        source = ROOT / name
        if not source.is_file() or name.startswith("build"):
            continue
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def copy_tree(source, tree):
    # Copy the snapshot, so that every row and check sees the same files
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(source, tree, symlinks=True)
    (tree / "build").mkdir(parents=True, exist_ok=True)


def command_for(check, row):
    if check.startswith("unit-"):
        return ["bash", f"tests/unit/{check[5:]}/run.sh", "--file", row["file"], "--stop"]
    return CHECKS[check]


def run_command(command, tree, log, limit=None):
    # Run one check in its own process group; return status, seconds and whether it was stopped
    environment = dict(os.environ, **CHECK_ENVIRONMENT)
    if COMPILE_CACHE is not None:
        environment["MUTANTS_COMPILE_CACHE"] = str(COMPILE_CACHE)
        environment["OBJCACHE"] = f"{sys.executable} {ROOT / 'flow/mutants.py'} --compiler-cache"
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=tree, stdout=output, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        stopped = False
        while process.poll() is None:
            time.sleep(2)
            if limit is not None and time.monotonic() - start > limit:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                stopped = True
    return process.returncode, time.monotonic() - start, stopped


def tail(log, count=2):
    try:
        lines = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines() if line.strip()]
    except OSError:
        return "no log"
    return " | ".join(lines[-count:])


class Baselines:
    """Each distinct check command, run once on the unchanged tree by the first row that needs it"""

    def __init__(self, folder, source, keep):
        self.folder = folder
        self.source = source
        self.keep = keep
        self.results = {}
        self.events = {}
        self.lock = threading.Lock()

    def result(self, command):
        # Run the check on the unchanged tree, or wait for the row that runs it
        key = " ".join(command)
        with self.lock:
            owner = key not in self.events
            if owner:
                self.events[key] = threading.Event()
                index = len(self.events) - 1
        if not owner:
            self.events[key].wait()
            return self.results[key]
        tree = self.folder / f"baseline{index:02d}"
        log = self.folder / f"baseline{index:02d}.log"
        # A check that cannot run on the unchanged tree counts as failing there
        self.results[key] = (1, 0.0, log)
        try:
            copy_tree(self.source, tree)
            status, seconds, _ = run_command(command, tree, log)
            self.results[key] = (status, seconds, log)
            print(f"mutants: unchanged tree, {key}: {'pass' if status == 0 else 'FAIL'} in {seconds:.0f} s",
                  flush=True)
        finally:
            self.events[key].set()
            if not self.keep:
                shutil.rmtree(tree, ignore_errors=True)
        return self.results[key]


def check_one(row, baselines, folder, keep):
    # Plant one row's fault in a copy of the tree and run its checks until one fails
    tree = folder / row["id"]
    copy_tree(baselines.source, tree)
    try:
        return check_tree(row, baselines, folder, tree)
    finally:
        if not keep:
            shutil.rmtree(tree, ignore_errors=True)


def check_tree(row, baselines, folder, tree):
    start = time.monotonic()
    if not plant(row, tree):
        return "error", f"line not found in {row['file']}: {row['line']!r}", [], 0.0

    steps = []
    for check in row["check"].split("+"):
        command = command_for(check, row)
        base_status, base_seconds, base_log = baselines.result(command)
        if base_status != 0:
            steps.append(f"{check} fails on the unchanged tree ({tail(base_log)})")
            return "error", f"{check} cannot judge the fault", steps, time.monotonic() - start
        log = folder / f"{row['id']}.{check}.log"
        limit = TIME_LIMIT_FACTOR * base_seconds + TIME_LIMIT_MARGIN
        status, seconds, stopped = run_command(command, tree, log, limit)
        if stopped:
            steps.append(f"{check} stopped after {seconds:.0f} s, against {base_seconds:.0f} s unchanged")
            return "caught", f"{check} (time limit)", steps, time.monotonic() - start
        if status == 0:
            steps.append(f"{check} passed in {seconds:.0f} s")
            continue
        text = pathlib.Path(log).read_text(errors="replace")
        if check == "lint" and re.search(r"^%Error", text, re.MULTILINE):
            steps.append(f"lint found errors in {seconds:.0f} s ({tail(log, 1)})")
            return "not built", "the fault does not build", steps, time.monotonic() - start
        if check == "testbench":
            failures = re.findall(r"^tb: (\S+) FAIL (.*)$", text, re.MULTILINE)
            if any("build failed" in detail for _, detail in failures):
                steps.append(f"testbench build failed in {seconds:.0f} s")
                return "not built", "the fault does not build", steps, time.monotonic() - start
            if not failures:
                steps.append(f"testbench failed in {seconds:.0f} s with no failing scenario ({tail(log)})")
                return "error", "testbench failed with no failing scenario", steps, time.monotonic() - start
            # A scenario that ran past its simulated time limit is named as such
            names = [name + (" (time limit)" if "ran past its limit" in detail else "") for name, detail in failures]
            steps.append(f"testbench failed in {seconds:.0f} s: " +
                         "; ".join(f"{name} {detail}" for name, detail in failures))
            return "caught", "testbench: " + ", ".join(names), steps, time.monotonic() - start
        steps.append(f"{check} failed in {seconds:.0f} s ({tail(log)})")
        return "caught", check, steps, time.monotonic() - start
    return "missed", "", steps, time.monotonic() - start


def run(selected, workers, report=None, keep=False, only_check=None):
    rows = load_table()
    if not rows:
        print("mutants: the table is empty")
        return 1
    unknown = set(selected) - set(row["id"] for row in rows)
    if unknown:
        print(f"mutants: no such rows: {' '.join(sorted(unknown))}")
        return 1
    active = []
    for row in rows:
        if selected and row["id"] not in selected:
            continue
        if row["status"].split(":")[0] != "active":
            # Equivalent faults stay listed with their reason and are not run
            print(f"mutants: {row['id']} not run: {row['status']}")
            continue
        if only_check:
            row = dict(row, check=only_check)
        for check in row["check"].split("+"):
            if not check.startswith("unit-") and check not in CHECKS:
                print(f"mutants: {row['id']} names an unknown check {check}")
                return 1
            if check.startswith("unit-") and not (ROOT / f"tests/unit/{check[5:]}/run.sh").exists():
                print(f"mutants: {row['id']} names a unit without tests/unit/{check[5:]}/run.sh")
                return 1
        print(f"mutants: {row['id']} {row['operator']} in {row['file']}: {row['line']!r}, "
              f"checks {row['check']}", flush=True)
        active.append(row)
    # Rows named with --only run in the order given
    if selected:
        order = list(selected)
        active.sort(key=lambda row: order.index(row["id"]))
    if not active:
        print("mutants: no active row selected")
        print("0 passed, 1 failed")
        return 1

    if any("testbench" in row["check"].split("+") for row in active):
        print(f"mutants: testbench check: {' '.join(CHECKS['testbench'][2:])}", flush=True)
    folder = ROOT / "build/mutants"
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "source"
    snapshot(source)
    baselines = Baselines(folder, source, keep)
    print(f"mutants: {len(active)} rows, {workers} at a time; each check runs on the unchanged tree "
          f"before its first fault", flush=True)

    start = time.monotonic()
    outcomes = {}

    def judge(row):
        outcome = check_one(row, baselines, folder, keep)
        outcomes[row["id"]] = outcome
        state, detail, steps, seconds = outcome
        print(f"mutants: {row['id']} {state.upper() if state != 'caught' else state}"
              f"{' by ' + detail if state == 'caught' else (': ' + detail if detail else '')}"
              f" after {seconds:.0f} s", flush=True)
        for step in steps:
            print(f"mutants:   {step}", flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for future in [pool.submit(judge, row) for row in active]:
            future.result()

    counts = {}
    lines = []
    for row in active:
        state, detail, steps, seconds = outcomes[row["id"]]
        counts[state] = counts.get(state, 0) + 1
        lines.append("\t".join([row["id"], row["file"], row["operator"], row["check"], state, detail,
                                f"{seconds:.0f}", " / ".join(steps)]))
    if report:
        pathlib.Path(report).write_text("\t".join(["id", "file", "operator", "check", "outcome", "by",
                                                   "seconds", "steps"]) + "\n" + "\n".join(lines) + "\n")
    missed = [row["id"] for row in active if outcomes[row["id"]][0] != "caught"]
    print(f"mutants: {counts.get('caught', 0)} caught, {counts.get('missed', 0)} missed, "
          f"{counts.get('not built', 0)} not built, {counts.get('error', 0)} not judged, "
          f"in {time.monotonic() - start:.0f} s")
    if missed:
        print(f"mutants: not caught: {' '.join(missed)}")
    print(f"{counts.get('caught', 0)} passed, {len(missed)} failed")
    return 0 if not missed else 1


def main():
    # Make calls this script as OBJCACHE in front of the compiler
    if sys.argv[1:2] == ["--compiler-cache"]:
        return compiler_cache(sys.argv[2:])
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", type=int, help="add this many rows")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--source", choices=["rtl", "constraints", "flow"],
                        help="draw from the RTL, flow/pim_card.lpf or the flow settings")
    parser.add_argument("--unit", help="draw from rtl/UNIT only")
    parser.add_argument("--match", help="draw only lines that match this regular expression")
    parser.add_argument("--rtl-only", action="store_true",
                        help="with neither --source nor --unit, draw no extra constraint row")
    parser.add_argument("--run", action="store_true")
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--report", help="write every row's outcome to this file")
    parser.add_argument("--keep", action="store_true", help="keep each row's copy of the tree")
    parser.add_argument("--check", help="run every row against this check alone, in place of its own checks")
    parser.add_argument("--scenarios", default="testbench",
                        help="scenarios of the testbench check: testbench (eight), ci (the CI set of "
                             "tests/tb/run.sh) or a comma-separated list")
    parser.add_argument("--tb-jobs", type=int, default=TESTBENCH_JOBS,
                        help="build threads and scenarios side by side of each testbench check")
    parser.add_argument("--compile-cache", action="store_true",
                        help="share compiled objects between the testbench builds of every row")
    arguments = parser.parse_args()
    if arguments.check and not arguments.check.startswith("unit-") and arguments.check not in CHECKS:
        parser.error(f"unknown check {arguments.check}")
    set_testbench(scenario_set(arguments.scenarios), arguments.tb_jobs)
    if arguments.compile_cache:
        global COMPILE_CACHE
        COMPILE_CACHE = ROOT / "build/mutants/compile-cache"
    if arguments.draw:
        plain = arguments.source is None and arguments.unit is None and arguments.match is None
        draw(arguments.draw, arguments.seed, source=arguments.source or "rtl", unit=arguments.unit,
             match=arguments.match, constraint=plain and not arguments.rtl_only)
    if arguments.run:
        return run(list(dict.fromkeys(arguments.only)), arguments.workers, arguments.report, arguments.keep,
                   arguments.check)
    return 0


if __name__ == "__main__":
    sys.exit(main())
