#!/usr/bin/env python3
# Scan chain flush on a stitched netlist

# Chain map: one line a chain, "CHAIN SCAN_IN SCAN_OUT LENGTH PARITY", '#' starts a comment.
# CHAIN counts from 0 without gaps, SCAN_IN and SCAN_OUT are top ports or port bits (scan_in[3]),
# LENGTH is the number of scan flops, and PARITY is 1 when scan_out carries the complement of the
# bit shifted in LENGTH cycles earlier (each SDFH flop passes its QN on, so chains can invert).

import argparse
import re
import subprocess
import sys
from pathlib import Path

from reset_xcheck import ROOT, model_files, prepare_cells

PORT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")


def say(text):
    print(f"scan: {text}", flush=True)


def read_map(path):
    """Return the chains as (index, input port, input bit, output port, output bit, length, parity)."""
    chains = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: expected 5 fields, found {len(fields)}: {raw!r}")
        index, scan_in, scan_out, length, parity = fields
        source = PORT.match(scan_in)
        sink = PORT.match(scan_out)
        if not (index.isdigit() and length.isdigit() and parity in ("0", "1") and source and sink):
            raise ValueError(f"{path}:{number}: cannot parse {raw!r}")
        if int(length) == 0:
            raise ValueError(f"{path}:{number}: chain of length 0")
        chains.append((int(index), source.group(1), source.group(2), sink.group(1), sink.group(2),
                       int(length), int(parity)))
    chains.sort()
    if not chains:
        raise ValueError(f"{path}: no chains")
    if [chain[0] for chain in chains] != list(range(len(chains))):
        raise ValueError(f"{path}: chain indices are not 0 to {len(chains) - 1}")
    return chains


def module_ports(netlists, top):
    """Return the direction and width of each port of the top module, from its declarations."""
    for path in netlists:
        text = path.read_text(errors="replace")
        match = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\((.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            continue
        ports = {}
        for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*);", match.group(1)):
            for name in names.split(","):
                name = name.strip().split()[-1] if name.strip() else ""
                if name:
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                    ports[name] = (direction, width)
        if not ports:
            raise ValueError(f"{path}: no port declarations found in module {top}")
        return ports
    raise ValueError(f"module {top} not found in the netlists")


def find_top(netlists):
    """Return the one defined module that no other module instantiates."""
    names = []
    text = ""
    for path in netlists:
        content = path.read_text(errors="replace")
        names += re.findall(r"^\s*module\s+\\?(\S+?)\s*\(", content, re.M)
        text += content
    tops = [name for name in names
            if not re.search(rf"^\s*\\?{re.escape(name)}\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M)]
    if len(tops) != 1:
        raise ValueError(f"cannot tell the top module among {', '.join(tops) or 'none'}: give --top")
    return tops[0]


def write_wrapper(path, top, ports, chains, clock, enable):
    """Connect the netlist's top to the bench: clock, scan enable high, chains, other inputs low."""
    drivers = {}
    for name, (direction, width) in ports.items():
        if direction == "input":
            drivers[name] = ["1'b0"] * width
    for port in (clock, enable):
        if port not in drivers:
            raise ValueError(f"the top has no input {port}")
    drivers[clock] = ["clk"]
    drivers[enable] = ["1'b1"]
    outputs = []
    for index, in_port, in_bit, out_port, out_bit, _, _ in chains:
        for port, direction in ((in_port, "input"), (out_port, "output")):
            if ports.get(port, ("", 0))[0] != direction:
                raise ValueError(f"chain {index}: the top has no {direction} {port}")
        in_width = ports[in_port][1]
        bit = int(in_bit or 0)
        if bit >= in_width or (in_bit is None and in_width != 1):
            raise ValueError(f"chain {index}: {in_port} has no bit {in_bit}")
        if drivers[in_port][bit] != "1'b0":
            raise ValueError(f"chain {index}: {in_port}[{bit}] drives two chains")
        drivers[in_port][bit] = f"chain_in[{index}]"
        out_width = ports[out_port][1]
        if int(out_bit or 0) >= out_width or (out_bit is None and out_width != 1):
            raise ValueError(f"chain {index}: {out_port} has no bit {out_bit}")
        outputs.append(f"  assign chain_out[{index}] = {out_port}_q" + (f"[{out_bit}];" if out_bit else ";"))

    lines = ["// Generated by scripts/scan_flush.py for one run: do not edit", "",
             "module scan_flush_dut #(", "  parameter int CHAINS = 1", ") (",
             "  input  logic              clk,", "  input  logic [CHAINS-1:0] chain_in,",
             "  output logic [CHAINS-1:0] chain_out", ");", ""]
    connections = []
    for name, (direction, width) in ports.items():
        lines.append(f"  wire [{width - 1}:0] {name}_q;")
        if direction == "input":
            lines.append(f"  assign {name}_q = {{{', '.join(reversed(drivers[name]))}}};")
        connections.append(f"    .{name}({name}_q)")
    lines += [""] + outputs + ["", f"  {top} u_top (", ",\n".join(connections), "  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, status = f"timed out after {timeout} s\n", -1
    except OSError as error:
        output, status = f"cannot run {command[0]}: {error}\n", -1
    log.write_text(" ".join(str(part) for part in command) + "\n" + output)
    return status, output


def flush(args):
    netlists = [path.resolve() for path in args.netlist]
    for path in netlists + [args.map]:
        if not path.is_file():
            raise FileNotFoundError(f"{path} not found")
    chains = read_map(args.map)
    top = args.top or find_top(netlists)
    ports = module_ports(netlists, top)
    say(f"{top}: {len(chains)} chains from {args.map}, {sum(chain[5] for chain in chains)} scan flops")

    # Write the wrapper and the chain table
    work = args.build
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "scan_flush_dut.sv"
    write_wrapper(wrapper, top, ports, chains, args.clock, args.enable)
    lengths = work / "lengths.hex"
    parities = work / "parities.hex"
    lengths.write_text("".join(f"{chain[5]:x}\n" for chain in chains))
    parities.write_text("".join(f"{chain[6]:x}\n" for chain in chains))

    # Compile with Icarus
    bench = ROOT / "tests/scan/scan_flush_tb.sv"
    if not bench.is_file():
        raise FileNotFoundError(f"{bench} not found")
    image = work / "scan_flush.vvp"
    if image.exists():
        image.unlink()
    sources = model_files() + prepare_cells(work / "cells") + netlists
    say(f"compile {len(sources) + 2} files with Icarus")
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb",
               "-P", f"scan_flush_tb.CHAINS={len(chains)}", str(bench), str(wrapper)] + [str(p) for p in sources]
    status, output = run(command, work / "compile.log", args.timeout)
    if status != 0 or not image.is_file():
        for line in [line for line in output.splitlines() if "ifnone" not in line][:15]:
            print(f"  {line}")
        return f"Icarus compile failed, log {work / 'compile.log'}"

    # Shift
    say("shift")
    status, output = run(["vvp", "-n", str(image), f"+lengths={lengths}", f"+parities={parities}"],
                         work / "run.log", args.timeout)
    for line in output.splitlines():
        if line.startswith(("scan:", "SCAN")):
            print(f"  {line}", flush=True)
    if status != 0:
        return f"simulation ended with status {status}, log {work / 'run.log'}"
    if re.search(r"^SCAN FAIL", output, re.M):
        return "a chain did not pass the pattern"
    if not re.search(rf"^SCAN PASS: {len(chains)} chains flushed", output, re.M):
        return "no SCAN PASS line from the bench"
    return None


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="stitched netlist; repeat it for a top and its lane")
    parser.add_argument("--map", type=Path, required=True, help="chain map (format at the head of this script)")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--enable", default="scan_en", help="scan enable port")
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        reason = flush(args)
    except (OSError, ValueError) as error:
        reason = str(error)
    if reason:
        print(f"SCAN FLUSH FAIL: {reason}", flush=True)
        return 1
    print(f"SCAN FLUSH PASS: every chain in {args.map} passes the pattern", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
