#!/usr/bin/env python3
# Flat timing runs

import argparse
import os
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "mbist", "shift"]
CORNERS = ["SS", "FF"]
CORE_LIMIT = 4
STATUS = {0: "PASS", 1: "FAIL", 3: "NOT SIGN-OFF"}
TIMING_FIGURES = ["setup_wns_ps", "setup_tns_ps", "setup_violations",
                  "hold_wns_ps", "hold_tns_ps", "hold_violations"]
CLOCK_FIGURES = ["clock_sinks", "clock_unreached_sinks", "clock_insertion_min_ps",
                 "clock_insertion_mean_ps", "clock_insertion_max_ps", "clock_skew_ps",
                 "clock_worst_group_offset_ps"]
OTHER_FIGURES = ["constraint_gaps", "parasitics", "clocks", "runtime_s", "verdict"]

print_lock = threading.Lock()


def say(message):
    with print_lock:
        print(f"flat {time.strftime('%H:%M:%S')} {message}", flush=True)


def default(variable, path):
    return os.environ.get(variable) or str(ROOT / path)


def arguments():
    parser = argparse.ArgumentParser(description="Time the top and its lanes flat, one mode and corner a session.")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--top-netlist", default=default("FLAT_TOP_NETLIST", "build/signoff/cmd_top/layout/final.v"))
    parser.add_argument("--lane-netlist", default=default("FLAT_LANE_NETLIST", "build/signoff/cmd_lane/layout/final.v"))
    parser.add_argument("--top-spef", default=default("FLAT_TOP_SPEF_DIR", "build/signoff/cmd_top/parasitics"),
                        help="folder that holds the top's CORNER.spef")
    parser.add_argument("--lane-spef", default=default("FLAT_LANE_SPEF_DIR", "build/signoff/cmd_lane/parasitics"),
                        help="folder that holds the lane's CORNER.spef")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time the wires as ideal; the figures are then no sign-off figures")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="keep the clocks ideal, for netlists without a tree; no sign-off figures")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, 2 to 4 (about 10 GB each)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    parser.add_argument("--out", default=default("FLAT_OUT", "build/flat"))
    parser.add_argument("--paths", type=int, default=10, help="worst endpoints listed for setup and hold")
    return parser.parse_args()


def tool_command(threads):
    if shutil.which("sta"):
        return ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads)]
    if shutil.which("openroad"):
        return ["openroad", "-no_init", "-exit", "-threads", str(threads)]
    return None


def run_session(options, mode, corner, threads):
    name = f"{mode}_{corner}"
    out = Path(options.out)
    report = out / f"{name}.txt"
    log = out / f"{name}.log"
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP_NETLIST": str(Path(options.top_netlist).resolve()),
        "FLAT_LANE_NETLIST": str(Path(options.lane_netlist).resolve()),
        "FLAT_TOP_SPEF_DIR": str(Path(options.top_spef).resolve()),
        "FLAT_LANE_SPEF_DIR": str(Path(options.lane_spef).resolve()),
        "FLAT_PARASITICS": "none" if options.no_parasitics else "extracted",
        "FLAT_CLOCKS": "ideal" if options.ideal_clocks else "propagated",
        "FLAT_REPORT": str(report.resolve()),
        "FLAT_PATHS": str(options.paths),
    })
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    report.unlink(missing_ok=True)
    command = tool_command(threads) + [str(ROOT / "scripts" / "flat_timing.tcl")]
    say(f"{name}: starting {' '.join(command[:1])} with {threads} threads")
    started = time.time()
    status = None
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(options.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log_file.write(line)
            if line.startswith("flat "):
                say(f"{name}: {line.split(' ', 2)[2].rstrip()}")
        status = process.wait()
        timer.cancel()
    elapsed = time.time() - started
    if elapsed >= options.timeout:
        say(f"{name}: stopped after the time-out of {options.timeout} s")
        status = None
    return name, status, report, elapsed


# Read the figures that a session wrote at the end of its report
def read_figures(report):
    if not report.is_file():
        return None, "no report"
    figures = {}
    in_figures = False
    for line in report.read_text().splitlines():
        if line == "== Figures":
            in_figures = True
            continue
        if in_figures and line.strip():
            parts = line.split(" ", 1)
            if len(parts) != 2:
                return None, f"unparsed figure line: {line}"
            figures[parts[0]] = parts[1]
    if not in_figures:
        return None, "no figures section"
    return figures, ""


# Turn one session into a row, or explain why it can't count
def judge(name, status, report, figures, problem):
    if figures is None:
        return {"session": name, "verdict": "ERROR", "problem": problem or "session stopped"}
    if figures.get("verdict") == "ERROR":
        return {"session": name, "verdict": "ERROR", "problem": "the session stopped on a fault (see its report)"}
    needed = TIMING_FIGURES + OTHER_FIGURES
    if figures.get("clocks") == "propagated":
        needed = needed + CLOCK_FIGURES
    missing = [key for key in needed if key not in figures]
    if missing:
        return {"session": name, "verdict": "ERROR", "problem": f"figures missing: {', '.join(missing)}"}
    for key in TIMING_FIGURES + [key for key in CLOCK_FIGURES if key in figures]:
        try:
            float(figures[key])
        except ValueError:
            return {"session": name, "verdict": "ERROR", "problem": f"unparsed figure {key} {figures[key]}"}
    expected = STATUS.get(status)
    if expected != figures["verdict"]:
        return {"session": name, "verdict": "ERROR",
                "problem": f"exit status {status} does not match the verdict {figures['verdict']}"}
    failing = float(figures["setup_wns_ps"]) < 0 or float(figures["hold_wns_ps"]) < 0
    failing = failing or int(figures["constraint_gaps"]) or int(figures.get("clock_unreached_sinks", 0))
    if failing:
        if figures["verdict"] != "FAIL":
            return {"session": name, "verdict": "ERROR", "problem": "negative slack, a constraint gap or an unclocked sink without a FAIL verdict"}
    row = {"session": name}
    row.update(figures)
    return row


def write_summary(options, rows):
    columns = [("session", "session"), ("setup_wns_ps", "setup WNS"), ("setup_tns_ps", "setup TNS"),
               ("setup_violations", "fails"), ("hold_wns_ps", "hold WNS"), ("hold_tns_ps", "hold TNS"),
               ("hold_violations", "fails"), ("clock_insertion_min_ps", "clk min"),
               ("clock_insertion_mean_ps", "clk mean"), ("clock_insertion_max_ps", "clk max"),
               ("clock_skew_ps", "skew"), ("clock_worst_group_offset_ps", "offset"),
               ("runtime_s", "time s"), ("verdict", "verdict")]
    widths = [max(len(title), *(len(str(row.get(key, "-"))) for row in rows)) for key, title in columns]
    lines = ["Flat timing of cmd_top with its eight lanes",
             "",
             f"top netlist   {options.top_netlist}",
             f"lane netlist  {options.lane_netlist}",
             f"parasitics    {'none' if options.no_parasitics else f'{options.top_spef}, {options.lane_spef}'}",
             f"clocks        {'ideal' if options.ideal_clocks else 'propagated'}",
             "",
             "Times in ps. Clock figures are the arrival of the rising source edge at every register and",
             "SRAM clock pin of both levels; skew is the spread of those arrivals, and offset is the largest",
             "distance of a group's mean (a lane's registers or SRAMs) from the mean of the top's registers.",
             ""]
    lines.append("  ".join(title.rjust(width) for (key, title), width in zip(columns, widths)))
    for row in rows:
        lines.append("  ".join(str(row.get(key, "-")).rjust(width) for (key, title), width in zip(columns, widths)))
    lines.append("")
    for row in rows:
        if row.get("problem"):
            lines.append(f"{row['session']}: {row['problem']}")
    if options.no_parasitics or options.ideal_clocks:
        lines.append("These runs had no parasitics or no clock tree, so they are not sign-off figures.")
    verdicts = {row["verdict"] for row in rows}
    if "ERROR" in verdicts:
        overall = "ERROR"
    elif "FAIL" in verdicts:
        overall = "FAIL"
    elif "NOT SIGN-OFF" in verdicts:
        overall = "NOT SIGN-OFF"
    else:
        overall = "PASS"
    lines.append(f"flat timing: {overall}")
    text = "\n".join(lines) + "\n"
    (Path(options.out) / "summary.txt").write_text(text)
    print(text, end="")
    return overall


def main():
    options = arguments()
    if not 1 <= options.jobs <= CORE_LIMIT:
        sys.exit(f"flat: --jobs must be 1 to {CORE_LIMIT}")
    if tool_command(1) is None:
        print("flat: neither sta nor openroad is on the PATH")
        sys.exit(2)
    Path(options.out).mkdir(parents=True, exist_ok=True)
    threads = max(1, CORE_LIMIT // options.jobs)
    sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
    say(f"{len(sessions)} sessions, {options.jobs} at once, reports in {options.out}")
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda session: run_session(options, *session, threads), sessions))
    rows = []
    for name, status, report, elapsed in results:
        figures, problem = read_figures(report)
        row = judge(name, status, report, figures, problem)
        say(f"{name}: {row['verdict']} after {elapsed:.0f} s")
        rows.append(row)
    overall = write_summary(options, rows)
    sys.exit({"PASS": 0, "FAIL": 1, "ERROR": 2, "NOT SIGN-OFF": 3}[overall])


if __name__ == "__main__":
    main()
