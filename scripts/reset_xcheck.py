#!/usr/bin/env python3
# Reset X check in four-state simulation

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cmd_lane", "cmd_top")
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
MODEL_FILES = ("cmd_sram_fault_pkg.sv", "fakeram_256x128.sv", "fakeram7_64x256.sv")


def say(text):
    print(f"xcheck: {text}", flush=True)


def prepare_cells(folder):
    """Write run-time copies of the ASAP7 cell models for every threshold flavour.

    The kit ships the RVT models only, so the LVT and SLVT copies rename the modules and drop the
    UDPs that the RVT files already define. Every flop output gets 10 ps of delay, because with
    zero-delay gates a flop behind a deeper clock branch would capture its neighbour's new value.
    """
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for name in CELL_FILES:
        path = source / name
        if not path.is_file():
            raise FileNotFoundError(f"ASAP7 cell model {path} not found")
        text = path.read_text()
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        for flavour in ("R", "L", "SL"):
            copy = text
            if flavour != "R":
                copy = re.sub(r"^primitive\b.*?^endprimitive\b", "", copy, flags=re.S | re.M)
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", copy)
            target = folder / f"{Path(name).stem}_{flavour}.v"
            target.write_text(copy)
            written.append(target)
    return written


def model_files():
    files = [ROOT / "tb/models" / name for name in MODEL_FILES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError("macro model missing: " + ", ".join(missing))
    return files


def rtl_files(rtl, level="cmd_top"):
    files = [rtl / "cmd_tables_pkg.sv", rtl / "cmd_pkg.sv"]
    groups = ("common", "lane") if level == "cmd_lane" else ("common", "lane", "top")
    for group in groups:
        files += sorted((rtl / group).glob("*.sv"))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError("RTL file missing: " + ", ".join(missing))
    return files


def run(command, log, timeout):
    """Run one tool, keep its output in a log and return (status, output); a time-out is a failure."""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) \
            else (error.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        status = -1
    except OSError as error:
        output = f"cannot run {command[0]}: {error}\n"
        status = -1
    log.write_text(" ".join(str(part) for part in command) + "\n" + output)
    return status, output


BLACK_BOXES = """\
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
"""


def elaborate(level, files, work, timeout):
    """Elaborate the RTL with Yosys as the flow reads it, and write it as plain Verilog for Icarus.

    Icarus 13 cannot parse some SystemVerilog that the RTL uses (multi-dimensional packed arrays
    indexed by a variable, array parameters). Only proc runs after the read, so no optimisation
    turns an unknown into a constant, but every if and case becomes a multiplexer, which passes an
    unknown select on where the RTL would take the else branch.
    """
    work.mkdir(parents=True, exist_ok=True)
    boxes = work / "black_boxes.v"
    boxes.write_text(BLACK_BOXES)
    target = work / f"{level}_elaborated.v"
    if target.exists():
        target.unlink()
    script = (f"read_verilog -lib {boxes}; "
              f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {level} "
              + " ".join(str(path) for path in files)
              + f"; hierarchy -check -top {level}; proc; bwmuxmap; write_verilog -noattr {target}")
    say(f"{level}: elaborate with Yosys")
    status, output = run(["yosys", "-q", "-p", script], work / f"{level}.yosys.log", timeout)
    if status != 0 or not target.is_file():
        for line in [line for line in output.splitlines() if "rror" in line][:10]:
            print(f"  {line}")
        raise RuntimeError(f"{level}: Yosys elaboration failed, log {work / f'{level}.yosys.log'}")
    return target


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*module\s+\\?([A-Za-z0-9_$.]+)", line)
                if match:
                    names.add(match.group(1))
    return names


def check_level(level, sources, work, timeout):
    """Compile and run one level's bench; return a failure reason or None."""
    bench = ROOT / "tests/xcheck" / f"{level}_xcheck_tb.sv"
    if not bench.is_file():
        return f"bench {bench} missing"
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{level}.vvp"
    if image.exists():
        image.unlink()

    # Compile with Icarus
    say(f"{level}: compile {len(sources) + 1} files with Icarus")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", f"{level}_xcheck_tb"]
    command += [str(bench)] + [str(path) for path in sources]
    status, output = run(command, work / f"{level}.compile.log", timeout)
    errors = [line for line in output.splitlines()
              if line and "sorry: ifnone with an edge-sensitive path" not in line]
    if status != 0 or not image.is_file():
        for line in errors[:15]:
            print(f"  {line}")
        return f"{level}: Icarus compile failed (status {status}, log {work / f'{level}.compile.log'})"

    # Simulate
    say(f"{level}: simulate")
    status, output = run(["vvp", "-n", str(image)], work / f"{level}.run.log", timeout)
    for line in output.splitlines():
        if line.startswith(("xcheck:", "XCHECK")) or "error" in line.lower():
            print(f"  {line}", flush=True)
    if status != 0:
        return f"{level}: simulation ended with status {status}"
    if re.search(r"^XCHECK FAIL", output, re.M):
        return f"{level}: control output unknown after reset"
    if not re.search(rf"^XCHECK PASS {level}\b", output, re.M):
        return f"{level}: no XCHECK PASS line from the bench"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl/)")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="gate-level netlist; repeat it for a top and its lane")
    parser.add_argument("--level", choices=LEVELS + ("all",), default="all",
                        help="level to check (default: every level the sources define)")
    parser.add_argument("--elaborate", action="store_true",
                        help="simulate the RTL as Yosys elaborates it, for RTL that Icarus cannot parse")
    parser.add_argument("--build", type=Path, default=ROOT / "build/xcheck", help="work folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    failures = []
    levels = []
    label = ""
    try:
        # Collect sources for each level
        cells = prepare_cells(args.build / "cells")
        if args.netlist:
            netlists = [path.resolve() for path in args.netlist]
            missing = [str(path) for path in netlists if not path.is_file()]
            if missing:
                raise FileNotFoundError("netlist missing: " + ", ".join(missing))
            label = "netlist " + " ".join(path.name for path in netlists)
            defined = defined_modules(netlists)
            sources = {level: model_files() + cells + netlists for level in LEVELS}
            work = args.build / "netlist"
        else:
            rtl = Path(os.path.abspath(args.rtl))
            label = f"RTL in {rtl}"
            defined = defined_modules(rtl_files(rtl))
            gate = [path for path in cells if path.name == "asap7sc7p5t_SEQ_RVT_TT_220101_R.v"]
            sources = {level: model_files() + gate + rtl_files(rtl, level) for level in LEVELS}
            work = args.build / "rtl"
            if args.elaborate:
                label = f"RTL in {rtl}, elaborated by Yosys"
                work = args.build / "elaborated"

        # Choose levels
        if args.level == "all":
            levels = [level for level in LEVELS if level in defined]
        else:
            levels = [args.level]
        if not levels:
            raise RuntimeError("the sources define neither cmd_lane nor cmd_top")
        for level in levels:
            if level not in defined:
                raise RuntimeError(f"the sources do not define {level}")

        say(f"check {', '.join(levels)} on {label}")
        for level in levels:
            try:
                if args.elaborate and not args.netlist:
                    netlist = elaborate(level, rtl_files(rtl, level), work, args.timeout)
                    sources[level] = model_files() + gate + [netlist]
                reason = check_level(level, sources[level], work, args.timeout)
            except RuntimeError as error:
                reason = str(error)
            if reason:
                say(f"FAIL {reason}")
                failures.append(reason)
            else:
                say(f"{level}: pass")
    except (OSError, RuntimeError) as error:
        failures.append(str(error))
        say(f"FAIL {error}")

    if failures:
        print(f"RESET XCHECK FAIL: {len(failures)} problem(s): " + "; ".join(failures), flush=True)
        return 1
    print(f"RESET XCHECK PASS: {', '.join(levels)} on {label}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
