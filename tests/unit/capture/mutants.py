#!/usr/bin/env python3
"""Run the capture testbench on planted faults and require each to be caught

Give mutant numbers as arguments to run only those.
"""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
OUT = ROOT / "build" / "capture" / "mutants"

# name, file, original text, faulty text
MUTANTS = [
    ("source level cleared on reset", "capture_handshake.sv",
     "    if (src_send && src_ready) begin\n      held      <= src_data;",
     "    if (src_rst) begin\n      req_level <= 1'b0;\n      held      <= '0;\n"
     "    end else if (src_send && src_ready) begin\n      held      <= src_data;"),
    ("RX read data one cycle early", "snapshot_capture.sv",
     "rx_rd_data[b] <= rx_word[b];",
     "rx_rd_data[b] <= rx_data[b];"),
    ("half-slot rule off", "capture_rx.sv",
     "    recent   = pulse_now || since_recent;",
     "    recent   = 1'b0;"),
    ("tag not compared", "capture_control.sv",
     "rx_bank == armed_bank && rx_tag == armed_tag;",
     "rx_bank == armed_bank;"),
    ("filter-span guard off", "capture_tx.sv",
     "if (write_now && index == '0 && clean < CLEAN_W'(FILTER_SPAN)) error_next = 1'b1;",
     ""),
    ("generation not compared", "capture_control.sv",
     "tx_good  = tx_match && !tx_error && tx_gen == armed_gen;",
     "tx_good  = tx_match && !tx_error;"),
    ("late token accepted", "capture_rx.sv",
     "    late     = recent && !pulse_now && since_past;",
     "    late     = 1'b0;"),
    ("clk_corr reset leaves the engines running", "snapshot_capture.sv",
     ".clk(sclk_tx), .rst(rst_tx), .in(rst_corr), .out(engine_rst_tx));",
     ".clk(sclk_tx), .rst(rst_tx), .in(1'b0), .out(engine_rst_tx));"),
    ("window one sample late", "capture_rx.sv",
     "POS_W'(N_LAG) + POS_W'(token_in_data[11:0]);",
     "POS_W'(N_LAG) + POS_W'(token_in_data[11:0]) + 1'b1;"),
    ("no wait for an anchoring pulse after an update", "capture_tx.sv",
     "updated_in || anchor_wait;",
     "updated_in;"),
    ("anchor delay of 0", "capture_tx.sv",
     "localparam int ANCHOR_CYCLES = 255;",
     "localparam int ANCHOR_CYCLES = 0;"),
    ("selection of an earlier completion kept", "capture_control.sv",
     "tx_good ? tx_selection : armed_selection,",
     "armed_selection,"),
    ("selection left out of the TX completion", "capture_tx.sv",
     "{window_selection, bank, tag, generation, error_next};",
     "{20'd0, bank, tag, generation, error_next};"),
]


def main():
    caught = missed = 0
    chosen = {int(a) for a in sys.argv[1:]} or set(range(len(MUTANTS)))
    for number, (name, file, original, faulty) in enumerate(MUTANTS):
        if number not in chosen:
            continue
        work = OUT / f"m{number}"
        if work.exists():
            shutil.rmtree(work)
        shutil.copytree(ROOT / "rtl" / "capture", work / "rtl")
        target = work / "rtl" / file
        text = target.read_text()
        if text.count(original) != 1:
            print(f"mutant {name}: FAIL, its line is not found once in {file}")
            missed += 1
            continue
        target.write_text(text.replace(original, faulty))

        sources = [ROOT / "rtl" / "pim_pkg.sv", ROOT / "rtl" / "lib" / "sync_bits.sv",
                   ROOT / "rtl" / "lib" / "reset_sync.sv"]
        sources += sorted((work / "rtl").glob("capture_*.sv"))
        sources += [work / "rtl" / "snapshot_capture.sv",
                    ROOT / "tests" / "unit" / "capture" / "tb_snapshot_capture.sv"]
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "2", "-DPIM_SHORT", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "--top-module", "tb_snapshot_capture",
             "-Mdir", str(work / "obj"), "-o", "tb"] + [str(s) for s in sources],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"mutant {name}: FAIL, does not build")
            missed += 1
            continue
        try:
            run = subprocess.run([str(work / "obj" / "tb"), "+seed=1"], capture_output=True,
                                 text=True, timeout=900)
            log = run.stdout
            code = run.returncode
        except subprocess.TimeoutExpired:
            log, code = "", 1
        (work / "run.log").write_text(log)
        first = next((line for line in log.splitlines() if "FAIL" in line), "no failing check")
        if code != 0:
            print(f"mutant {name}: caught ({first.strip()})")
            caught += 1
        else:
            print(f"mutant {name}: FAIL, not caught")
            missed += 1
        sys.stdout.flush()

    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
