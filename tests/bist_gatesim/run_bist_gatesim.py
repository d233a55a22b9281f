#!/usr/bin/env python3
# Memory BIST simulation of the final netlists

import argparse
import gzip
import hashlib
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from reset_xcheck import ROOT, model_files, prepare_cells  # noqa: E402
from scan_flush import drop_timing_gates, parse_module, read_modules  # noqa: E402

BENCH = ROOT / "tests/bist_gatesim/bist_gatesim_tb.sv"
SDF_LOADER = ROOT / "tests/bist_gatesim/bist_gatesim_sdf.sv"
LANES = 8
BANKS = 6
COUNTER_BANKS = 3
DONE_LIMIT = 8000
CASE_LINE = re.compile(r"^\s*(\w+)\s*=\s*(.*?)\s*$")
FAULT = re.compile(r"^lane (\d+) bank (\d+) address (\d+) bit (\d+) value ([01])$")
EXPECT = re.compile(r"^macro (\d+) address (\d+)$")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f"bist {time.strftime('%H:%M:%S')} {text}", flush=True)


# March C- as the specification states it
# Two backgrounds, solid then checkerboard, each with up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
# down(r1,w0) up(r0) over addresses 0 to 255. A bank with fewer words takes part at its own
# addresses only. Bit i of the pattern at address a is data ^ (background & (i[0] ^ a[0])).

ELEMENTS = (
    (False, (("w", 0),)),
    (False, (("r", 0), ("w", 1))),
    (False, (("r", 1), ("w", 0))),
    (True, (("r", 0), ("w", 1))),
    (True, (("r", 1), ("w", 0))),
    (False, (("r", 0),)),
)


def bank_shape(bank):
    """Return (words, bits) of a bank: 0 to 2 are 256x128 counter banks, 3 to 5 64x256 weight banks."""
    return (256, 128) if bank < COUNTER_BANKS else (64, 256)


def pattern(data, background, address, width):
    even = data ^ (background & (address & 1))
    odd = data ^ (background & (~address & 1))
    word = 0
    for i in range(width):
        if (odd if i & 1 else even):
            word |= 1 << i
    return word


def first_failure(bank, faults):
    """Return the address of the first wrong read in march order, or None, for stuck-at read bits."""
    words, width = bank_shape(bank)
    memory = {}
    for background in (0, 1):
        for descending, operations in ELEMENTS:
            addresses = range(255, -1, -1) if descending else range(256)
            for address in addresses:
                if address >= words:
                    continue
                for operation, data in operations:
                    expected = pattern(data, background, address, width)
                    if operation == "w":
                        memory[address] = expected
                        continue
                    word = memory[address]
                    for fault_address, bit, value in faults:
                        if fault_address == address:
                            word = (word | (1 << bit)) if value else (word & ~(1 << bit))
                    if word != expected:
                        return address
    return None


# Case files

def read_case(path):
    """Return the case as a dict: description, start, faults [(lane, bank, address, bit, value)], overrides."""
    case = {"name": path.stem, "description": "", "start": None, "faults": [], "overrides": {}}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = CASE_LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot parse {raw!r}")
        key, value = match.groups()
        if key == "description":
            case["description"] = value
        elif key == "start" and value in ("pin", "packet"):
            case["start"] = value
        elif key == "fault" and FAULT.match(value):
            lane, bank, address, bit, stuck = (int(field) for field in FAULT.match(value).groups())
            words, width = bank_shape(bank)
            if lane >= LANES or bank >= BANKS or address >= words or bit >= width:
                raise ValueError(f"{path}:{number}: no such bit: {value}")
            case["faults"].append((lane, bank, address, bit, stuck))
        elif key == "expect" and EXPECT.match(value):
            macro, address = (int(field) for field in EXPECT.match(value).groups())
            case["overrides"][macro] = address
        else:
            raise ValueError(f"{path}:{number}: cannot parse {raw!r}")
    if case["start"] is None:
        raise ValueError(f"{path}: no start line")
    if len(case["faults"]) > 4:
        raise ValueError(f"{path}: more than the fault models' 4 faults")
    return case


def write_plan(case, path):
    """Derive each faulty macro's first failing address and write the bench's plan."""
    by_macro = {}
    for lane, bank, address, bit, value in case["faults"]:
        by_macro.setdefault(lane * BANKS + bank, []).append((address, bit, value))
    expected = {}
    for macro, faults in sorted(by_macro.items()):
        address = first_failure(macro % BANKS, faults)
        if address is None:
            raise ValueError(f"{case['name']}: the faults of macro {macro} are never read wrong")
        expected[macro] = address
    for macro, address in case["overrides"].items():
        say(f"{case['name']}: macro {macro} expected at address {address} by the case, "
            f"{expected.get(macro)} by the march")
        expected[macro] = address
    lines = [f"# Plan of case {case['name']}, derived by tests/bist_gatesim/run_bist_gatesim.py",
             f"start {case['start']}"]
    lines += [f"fault {lane} {bank} {address} {bit} {value}" for lane, bank, address, bit, value in case["faults"]]
    lines += [f"expect {macro} {address}" for macro, address in sorted(expected.items())]
    path.write_text("\n".join(lines) + "\n")
    return expected


# Netlist contents

def check_netlists(top_netlist, lane_netlist):
    """Require eight lanes in the top and the six macros in the lane, under the names the bench plants faults by."""
    modules = read_modules([top_netlist, lane_netlist])
    for name in ("cmd_top", "cmd_lane"):
        if name not in modules:
            raise ValueError(f"module {name} not found in the netlists")
    lanes = sorted(instance for _, master, instance, _ in parse_module("cmd_top", modules["cmd_top"]).instances
                   if master == "cmd_lane")
    wanted = [f"u_lane{lane}" for lane in range(LANES)]
    if lanes != wanted:
        raise ValueError(f"cmd_top has lanes {' '.join(lanes) or 'none'}, expected {' '.join(wanted)}")
    macros = {instance: master for _, master, instance, _ in parse_module("cmd_lane", modules["cmd_lane"]).instances
              if master.startswith(("fakeram_", "fakeram7_"))}
    expected = {}
    for bank in range(BANKS):
        if bank < COUNTER_BANKS:
            expected[f"u_datapath.g_counter_bank[{bank}].u_cnt.u_macro"] = "fakeram_256x128"
        else:
            expected[f"u_datapath.g_weight_bank[{bank - COUNTER_BANKS}].u_wgt.u_macro"] = "fakeram7_64x256"
    if macros != expected:
        missing = sorted(set(expected) - set(macros))
        extra = sorted(set(macros) - set(expected))
        raise ValueError(f"cmd_lane macros differ: missing {missing or 'none'}, unexpected {extra or 'none'}")
    return len(lanes) * len(macros)


# Tools

def measured(command, log, timeout, cwd=ROOT):
    """Run a command under /usr/bin/time -v; return (status, seconds, peak MB, output)."""
    started = time.time()
    full = ["/usr/bin/time", "-v"] + [str(part) for part in command]
    try:
        result = subprocess.run(full, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=cwd)
        status, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        status, output = -1, output + f"\ntimed out after {timeout} s\n"
    seconds = time.time() - started
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", output)
    megabytes = int(peak.group(1)) / 1024 if peak else float("nan")
    log.write_text(" ".join(full) + "\n" + output)
    return status, seconds, megabytes, output


def scale_sdf(source, target):
    """Copy OpenSTA's SDF with every delay in ns.

    Icarus 13 ignores the TIMESCALE entry and reads each value in the unit of the cell's own
    timescale (1 ns for the ASAP7 models), so a file in ps would be read 1,000 times too slow.
    """
    triplet = re.compile(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]*)\)")

    def scaled(match):
        return "(" + ":".join(f"{float(value) / 1000:.6f}" if value else "" for value in match.groups()) + ")"

    lines = 0
    with gzip.open(source, "rt") as stream, open(target, "w") as out:
        for line in stream:
            if "(TIMESCALE" in line:
                if "1ps" not in line:
                    raise ValueError(f"{source}: expected TIMESCALE 1ps, found {line.strip()}")
                line = line.replace("1ps", "1ns")
            out.write(triplet.sub(scaled, line))
            lines += 1
    return lines


def compile_model(args, work):
    """Compile the bench, the macro models, the cell models and both netlists with Icarus."""
    cells = prepare_cells(work / "cells")
    drop_timing_gates(cells)
    sources = model_files() + [BENCH] + cells + [args.top_netlist, args.lane_netlist]
    image = work / "bench.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-o", image, "-s", "bist_gatesim_tb"]

    # Keep the cells' delay paths and the wires' delays for an annotated run
    # OpenSTA leaves the typical value of each triplet empty, so the corner's value is chosen here.
    if args.sdf:
        command += ["-gspecify", "-ginterconnect", f"-T{args.delays}", "-s", "bist_gatesim_sdf"]
        sources.append(SDF_LOADER)
    say(f"compile {len(sources)} files with Icarus" + (f", delay paths kept, {args.delays} delays" if args.sdf else ""))
    command += sources
    status, seconds, megabytes, output = measured(command, work / "compile.log", args.compile_timeout)
    figures = f"{seconds:.0f} s, peak {megabytes:.0f} MB"
    if status != 0 or not image.is_file():
        errors = [line for line in output.splitlines()
                  if line and "sorry: ifnone with an edge-sensitive path" not in line and ": warning: " not in line]
        for line in errors[-15:]:
            print(f"  {line}", flush=True)
        raise RuntimeError(f"Icarus compile failed after {figures}, log {work / 'compile.log'}")
    say(f"compiled in {figures}")
    return image, (seconds, megabytes)


# Runs

def simulate(image, case, plan, work, args):
    """Run one case; return its outcome as a dict."""
    log = work / f"{case['name']}.log"
    command = ["stdbuf", "-oL", "vvp", "-n", image, f"+plan={plan}", f"+period_ns={args.period_ns}"]
    if args.sdf:
        command.append(f"+sdf={args.scaled_sdf}")
    say(f"{case['name']}: run, start by {case['start']}, planted faults: {len(case['faults'])}")
    started = time.time()
    lines = []
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        process = subprocess.Popen(["/usr/bin/time", "-v"] + [str(part) for part in command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        timer = threading.Timer(args.run_timeout, process.kill)
        timer.start()
        for line in process.stdout:
            stream.write(line)
            lines.append(line)
            if line.startswith(("[", "BIST GATESIM", "FIGURE")) or "error" in line.lower():
                say(f"{case['name']}: {line.rstrip()}")
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    output = "".join(lines)
    seconds = time.time() - started
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", output)
    cycles = re.search(r"^FIGURE bist_cycles (\d+)", output, re.M)
    verdict = re.findall(r"^BIST GATESIM (PASS|FAIL)", output, re.M)
    errors = re.findall(r"^\[\d+\] ERROR: (.*)$", output, re.M)
    outcome = {"case": case["name"], "status": status, "seconds": seconds,
               "megabytes": int(peak.group(1)) / 1024 if peak else float("nan"),
               "cycles": int(cycles.group(1)) if cycles else None, "errors": errors, "log": log}
    if timed_out:
        outcome["problem"] = f"timed out after {args.run_timeout} s"
    elif status != 0:
        outcome["problem"] = f"ended with status {status}"
    elif verdict != ["PASS"] or errors:
        outcome["problem"] = f"bench reports {'/'.join(verdict) or 'no verdict'} with {len(errors)} errors"
    elif outcome["cycles"] is None or outcome["cycles"] > DONE_LIMIT:
        outcome["problem"] = f"bist_done after {outcome['cycles']} cycles, the limit is {DONE_LIMIT}"
    else:
        outcome["problem"] = None
    return outcome


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST on the top and lane netlists.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--case", type=Path, action="append", required=True, help="case file; repeat for more")
    parser.add_argument("--build", type=Path, default=ROOT / "build/bist_gatesim")
    parser.add_argument("--period-ns", default="1.176")
    parser.add_argument("--jobs", type=int, default=3, help="runs side by side, one thread each")
    parser.add_argument("--compile-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=3600)
    parser.add_argument("--sdf", type=Path, help="OpenSTA SDF (.sdf.gz) of the flat design, for an annotated run")
    parser.add_argument("--delays", choices=("min", "max"), default="max", help="triplet value of an annotated run")
    parser.add_argument("--broken", type=int, metavar="MACRO",
                        help="expect every run to fail on this macro's address alone, for a case with a wrong expectation")
    args = parser.parse_args()

    work = args.build
    outcomes = []
    try:
        # Check the inputs and tools
        for tool in ("iverilog", "vvp", "stdbuf", "/usr/bin/time"):
            if not shutil.which(tool):
                raise RuntimeError(f"{tool} not found")
        for path in [args.top_netlist, args.lane_netlist, BENCH] + args.case:
            if not path.is_file():
                raise FileNotFoundError(f"{path} not found")
        args.top_netlist = args.top_netlist.resolve()
        args.lane_netlist = args.lane_netlist.resolve()
        work.mkdir(parents=True, exist_ok=True)
        for label, path in (("top", args.top_netlist), ("lane", args.lane_netlist)):
            digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
            say(f"{label} netlist {path}, sha256 {digest}")

        macros = check_netlists(args.top_netlist, args.lane_netlist)
        say(f"netlists hold {macros} macros in {LANES} lanes")

        # Convert the SDF
        if args.sdf:
            if not args.sdf.is_file():
                raise FileNotFoundError(f"{args.sdf} not found")
            args.scaled_sdf = work / "annotated.sdf"
            started = time.time()
            lines = scale_sdf(args.sdf, args.scaled_sdf)
            say(f"SDF {args.sdf} scaled to ns in {time.time() - started:.0f} s, {lines} lines")

        # Derive the expected results
        plans = []
        for path in args.case:
            case = read_case(path)
            plan = work / f"{case['name']}.plan"
            expected = write_plan(case, plan)
            text = ", ".join(f"macro {macro} at {address}" for macro, address in sorted(expected.items())) or "none"
            say(f"{case['name']}: {case['description']}; failing macros expected: {text}")
            plans.append((case, plan))

        image, build_figures = compile_model(args, work)

        # Run the cases side by side
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(simulate, image, case, plan, work, args) for case, plan in plans]
            outcomes = [future.result() for future in futures]
    except (OSError, ValueError, RuntimeError) as error:
        print(f"BIST GATESIM FAIL: {error}", flush=True)
        return 1

    # Summarize
    say("case                 cycles  result  wall s  peak MB")
    for outcome in outcomes:
        result = "FAIL" if outcome["problem"] else "PASS"
        cycles = outcome["cycles"] if outcome["cycles"] is not None else "-"
        say(f"{outcome['case']:<20} {cycles:>6}  {result:<6}  {outcome['seconds']:>6.0f}  {outcome['megabytes']:>7.0f}")
        if outcome["problem"]:
            say(f"{outcome['case']}: {outcome['problem']}, log {outcome['log']}")
            for error in outcome["errors"][:10]:
                say(f"{outcome['case']}:   {error}")
    say(f"Icarus compile {build_figures[0]:.0f} s, peak {build_figures[1]:.0f} MB")

    # Judge a broken case
    # Each run must fail, and its only errors must be the wrong address of the named macro.
    if args.broken is not None:
        wrong = re.compile(rf"^macro {args.broken} \(lane \d+ bank \d+\) reads fail 1 at address \d+, expected 1 at \d+$")
        for outcome in outcomes:
            if not outcome["problem"] or outcome["status"] != 0 or not outcome["errors"] \
                    or not all(wrong.match(error) for error in outcome["errors"]):
                print(f"BIST GATESIM BROKEN FAIL: {outcome['case']} did not fail on macro {args.broken} alone",
                      flush=True)
                return 1
        print(f"BIST GATESIM BROKEN PASS: the bench reports FAIL on macro {args.broken}'s wrong expectation alone",
              flush=True)
        return 0

    failed = [outcome["case"] for outcome in outcomes if outcome["problem"]]
    if failed:
        print(f"BIST GATESIM FAIL: {len(failed)} of {len(outcomes)} runs failed: {', '.join(failed)}", flush=True)
        return 1
    print(f"BIST GATESIM PASS: {len(outcomes)} runs, every macro as expected", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
