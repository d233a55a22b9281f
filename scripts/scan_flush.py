#!/usr/bin/env python3
# Scan chain flush on a stitched netlist

# Chain map: one line a chain, "CHAIN SCAN_IN SCAN_OUT LENGTH PARITY", '#' starts a comment.
# CHAIN counts from 0 without gaps, SCAN_IN and SCAN_OUT are top ports or port bits (scan_in[3]),
# LENGTH is the number of scan flops, and PARITY is 1 when scan_out carries the complement of the
# bit shifted in LENGTH cycles earlier (each SDFH flop passes its QN on, so chains can invert).
#
# Chain order: the report that the flow's stitching writes, one line a scan flop in shift order,
# "CHAIN INSTANCE". The map can be derived from the order reports of the top and of each hardened
# block (--chains, --block-chains) instead of being given with --map.

import argparse
import re
import subprocess
import sys
import threading
from pathlib import Path

from reset_xcheck import ROOT, model_files, prepare_cells

PORT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
PIN = re.compile(r"\s*,?\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
            "supply1", "tri", "wand", "wor", "parameter", "localparam", "specify", "endspecify"}
SCAN_PINS = ("SI", "SE", "CLK")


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


def read_order(path):
    """Return {chain: [instance names in shift order]} from a chain order report."""
    if not path.is_file():
        raise FileNotFoundError(f"{path} not found")
    chains = {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise ValueError(f"{path}:{number}: expected 'CHAIN INSTANCE', found {raw!r}")
        chains.setdefault(int(fields[0]), []).append(plain_name(fields[1]))
    if not chains:
        raise ValueError(f"{path}: no scan flops")
    return chains


def plain_name(name):
    """Drop the escapes of a database or Verilog name, so that both spellings compare equal."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


# Netlist reading
# The netlists are those that OpenROAD's write_verilog gives: one cell a statement, named pin
# connections, escaped names for hierarchical nets, and a few assign statements at most.

class Module:
    def __init__(self, name, header, statements):
        self.name = name
        self.header = header
        self.ports = {}
        self.declarations = []
        self.instances = []
        self.assigns = []
        for statement in statements:
            self.add(statement)

    def add(self, statement):
        text = statement.strip()
        if not text:
            return
        word = text.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            self.declarations.append(statement)
            for direction, width, names in declared_ports(text):
                for name in names:
                    self.ports[name] = (direction, width)
        elif word in KEYWORDS - {"assign"}:
            self.declarations.append(statement)
        elif word == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", text, re.S)
            if not match:
                raise ValueError(f"module {self.name}: cannot parse {text[:80]!r}")
            self.assigns.append((statement, net_keys(match.group(1)), net_keys(match.group(2))))
        else:
            match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
                                 r"\s*\((.*)\)", text, re.S)
            if not match:
                raise ValueError(f"module {self.name}: cannot parse {text[:80]!r}")
            pins = {}
            for pin, expression in pin_connections(match.group(3), self.name, match.group(2)):
                pins[pin] = net_keys(expression)
            self.instances.append((statement, plain_name(match.group(1)), plain_name(match.group(2)), pins))


def declared_ports(text):
    """Yield (direction, width, names) of one port declaration statement."""
    match = re.match(r"(input|output|inout)\s+(?:(?:wire|logic|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)",
                     text, re.S)
    if not match:
        return
    direction, msb, lsb, names = match.groups()
    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
    yield direction, width, [name.strip() for name in names.split(",") if name.strip()]


def pin_connections(text, module, instance):
    """Yield (pin, expression) of the named connections of one instance."""
    position = 0
    while True:
        match = PIN.match(text, position)
        if not match:
            if text[position:].strip(" \t\n,"):
                raise ValueError(f"module {module}: cannot parse the pins of {instance}")
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"module {module}: unbalanced pin connection on {instance}")
            if text[index] == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def net_keys(expression):
    """Return the nets that an expression names: escaped names whole, others without their bit select."""
    keys = set()
    for token in IDENTIFIER.findall(CONSTANT.sub(" ", expression)):
        keys.add(token[1:] if token.startswith("\\") else token)
    return keys


def read_modules(paths):
    """Return {name: text} of the modules that the files define."""
    texts = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+\\?(\S+?)\s*[(;#].*?^\s*endmodule\b", text, re.S | re.M):
            texts[match.group(1)] = match.group(0)
    return texts


def parse_module(name, text):
    """Split a module's text at its semicolons, keeping escaped names whole."""
    statements = []
    start = 0
    for match in re.finditer(r"\\\S*|;", text):
        if match.group(0) == ";":
            statements.append(text[start:match.start()])
            start = match.end()
    return Module(name, statements[0] + ";", statements[1:])


def cell_ports(paths):
    """Return {module: {port: direction}} of the cell and macro models."""
    ports = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*(?:primitive|module)\s+(\S+?)\s*(?:\((.*?)\))?\s*;(.*?)^\s*end(?:module|primitive)\b",
                                 text, re.S | re.M):
            name, header, body = match.groups()
            directions = {}
            for piece in (header or "").split(","):
                found = re.match(r"\s*(input|output|inout)\b.*?([A-Za-z_][A-Za-z0-9_]*)\s*$", piece, re.S)
                if found:
                    directions[found.group(2)] = found.group(1)
            for statement in body.split(";"):
                for direction, _, names in declared_ports(statement.strip()):
                    for port in names:
                        directions[port] = direction
            ports[name] = directions
    return ports


# Cone of the shift path
# With scan_en high an SDFH cell takes SI whatever D holds, so the logic that only feeds D pins
# cannot change a shift. It is left out, which cuts the simulated cells to the chains, their clock
# and enable trees and the clock gates' enables.

def is_scan_flop(directions):
    return all(pin in directions for pin in ("D", *SCAN_PINS))


def shift_cone(module, cells, submodules, wanted_outputs):
    """Return (kept instance indices, input ports that the cone reaches, outputs asked of submodules)."""
    drivers = {}
    for index, (_, master, instance, pins) in enumerate(module.instances):
        directions = submodules.get(master, {}).get("ports") or cells.get(master)
        if directions is None:
            raise ValueError(f"module {module.name}: no model gives the pins of {master} ({instance})")
        for pin, keys in pins.items():
            if directions.get(pin) in ("output", "inout"):
                for key in keys:
                    drivers.setdefault(key, []).append((index, pin))
    assigned = {}
    for _, targets, sources in module.assigns:
        for key in targets:
            assigned.setdefault(key, set()).update(sources)

    pending = list(wanted_outputs)
    for _, master, _, pins in module.instances:
        if master in cells and is_scan_flop(cells[master]):
            for pin in SCAN_PINS:
                pending += pins.get(pin, [])
    seen = set()
    kept = set()
    asked = {}
    while pending:
        key = pending.pop()
        if key in seen:
            continue
        seen.add(key)
        pending += assigned.get(key, ())
        for index, pin in drivers.get(key, ()):
            _, master, _, pins = module.instances[index]
            if master in submodules:
                asked.setdefault(master, set()).add(pin)
                for port in submodules[master]["needs"].get(pin, ()):
                    pending += pins.get(port, [])
            elif index not in kept:
                directions = cells[master]
                inputs = SCAN_PINS if is_scan_flop(directions) else \
                    [pin for pin, direction in directions.items() if direction == "input"]
                for input_pin in inputs:
                    pending += pins.get(input_pin, [])
            kept.add(index)
    reached = {name for name, (direction, _) in module.ports.items() if direction == "input" and name in seen}
    return kept, reached, asked


def prune(modules, top, cells, scan_outputs, target):
    """Write the shift cone of every module under top to one file.

    Returns the kept and total instances of each module, and the masters that the cone uses.
    """
    order = []

    def visit(name, trail):
        if name in trail:
            raise ValueError(f"module {name} instantiates itself")
        for _, master, _, _ in modules[name].instances:
            if master in modules and master not in order:
                visit(master, trail + (name,))
        if name not in order:
            order.append(name)

    visit(top, ())
    outputs = {name: {port for port in scan_outputs if port in modules[name].ports} for name in order}

    # Repeat until no module asks a submodule for an output that its cone left out
    for _ in range(len(order) + 2):
        summary = {}
        results = {}
        for name in order:
            module = modules[name]
            kept, reached, asked = shift_cone(module, cells, summary, outputs[name])
            results[name] = (kept, asked)
            ports = {port: direction for port, (direction, _) in module.ports.items()}
            summary[name] = {"ports": ports, "needs": {port: reached for port in outputs[name]}}
        grown = False
        for name in order:
            for master, pins in results[name][1].items():
                if not pins <= outputs[master]:
                    outputs[master] |= pins
                    grown = True
        if not grown:
            break
    else:
        raise ValueError("the shift cone did not settle")

    counts = {}
    masters = set()
    with open(target, "w") as stream:
        stream.write("// Shift cone of the netlist, written by scripts/scan_flush.py for one run\n\n")
        for name in order:
            module = modules[name]
            kept = results[name][0]
            stream.write(module.header + "\n")
            for statement in module.declarations:
                stream.write(statement + ";")
            for statement, _, _ in module.assigns:
                stream.write(statement + ";")
            for index in sorted(kept):
                stream.write(module.instances[index][0] + ";")
                masters.add(module.instances[index][1])
            stream.write("\nendmodule\n\n")
            counts[name] = (len(kept), len(module.instances))
    return counts, masters


# Chain map from the order reports

def derive_map(path, modules, cells, top, top_order, block_orders, scan_in, scan_out):
    """Write the chain map of top and its hardened blocks; return the lines."""
    lines = []

    def check_members(module, chains, source):
        scan_flops = {name for _, master, name, _ in module.instances if is_scan_flop(cells.get(master, {}))}
        listed = [name for members in chains.values() for name in members]
        unknown = [name for name in listed if name not in scan_flops]
        if unknown:
            raise ValueError(f"{source}: {len(unknown)} flops are no scan flop of {module.name}, first {unknown[0]}")
        if len(set(listed)) != len(listed):
            raise ValueError(f"{source}: a flop stands in two places")
        if len(listed) != len(scan_flops):
            raise ValueError(f"{source}: {len(listed)} flops listed, {module.name} has {len(scan_flops)} scan flops")

    if top_order:
        chains = read_order(top_order)
        check_members(modules[top], chains, top_order)
        for chain, members in chains.items():
            lines.append((chain, f"{scan_in}[{chain}]", f"{scan_out}[{chain}]", len(members)))

    # Number the block chains
    # Chain j of the block instance whose name ends in k takes bit k * n + j of the top's scan
    # ports, n being the block's chain count.
    for master, order_path in block_orders:
        if master not in modules:
            raise ValueError(f"module {master} not found in the netlists")
        chains = read_order(order_path)
        check_members(modules[master], chains, order_path)
        count = len(chains)
        if sorted(chains) != list(range(count)):
            raise ValueError(f"{order_path}: chains are not numbered 0 to {count - 1}")
        instances = [name for _, module_name, name, _ in modules[top].instances if module_name == master]
        if not instances:
            raise ValueError(f"{top} has no instance of {master}")
        for name in instances:
            number = re.search(r"(\d+)$", name)
            if not number:
                raise ValueError(f"instance {name} of {master} has no number at the end of its name")
            for chain, members in chains.items():
                bit = int(number.group(1)) * count + chain
                lines.append((bit, f"{scan_in}[{bit}]", f"{scan_out}[{bit}]", len(members)))

    # Set each parity from the length
    # Every SDFH flop passes its QN on, and the stitching puts no inverter between flops.
    lines.sort()
    text = ["# Chain map derived by scripts/scan_flush.py from the chain order reports"]
    text += [f"{bit} {port_in} {port_out} {length} {length % 2}" for bit, port_in, port_out, length in lines]
    path.write_text("\n".join(text) + "\n")
    return lines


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


def find_top(modules):
    """Return the one defined module that no other module instantiates."""
    used = {master for module in modules.values() for _, master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"cannot tell the top module among {', '.join(tops) or 'none'}: give --top")
    return tops[0]


def drop_timing_gates(paths):
    """Remove the gates that only form timing check conditions from the run-time cell copies.

    Icarus evaluates them on every edge although it skips the specify blocks that read them, and in
    the sequential cells they outnumber the gates of the function. The delayed inputs that the
    function reads still come from the specify blocks, which stay.
    """
    for path in paths:
        text = path.read_text()
        lean = re.sub(r"^\s*// Additional timing gates\n.*?(?=^\s*specify\b)", "", text, flags=re.S | re.M)
        if lean != text:
            path.write_text(lean)


def run(command, log, timeout, echo=False):
    """Run one tool with its output in a log; with echo, print the bench's own lines as they come."""
    lines = []
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        except OSError as error:
            stream.write(f"cannot run {command[0]}: {error}\n")
            return -1, f"cannot run {command[0]}: {error}\n"
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            stream.write(line)
            lines.append(line)
            if echo and line.startswith(("scan:", "SCAN")):
                print(f"  {line}", end="", flush=True)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
        if timed_out:
            stream.write(f"timed out after {timeout} s\n")
            lines.append(f"timed out after {timeout} s\n")
            status = -1
    return status, "".join(lines)


def flush(args):
    netlists = [path.resolve() for path in args.netlist]
    for path in netlists:
        if not path.is_file():
            raise FileNotFoundError(f"{path} not found")
    if bool(args.map) == bool(args.chains or args.block_chains):
        raise ValueError("give either --map or the order reports (--chains, --block-chains)")
    work = args.build
    work.mkdir(parents=True, exist_ok=True)

    # Read the cell models and the netlists
    cell_files = prepare_cells(work / "cells")
    drop_timing_gates(cell_files)
    models = model_files()
    macros = cell_ports(models)
    cells = cell_ports(cell_files) | macros
    say(f"read {len(netlists)} netlists")
    texts = read_modules(netlists)
    modules = {name: parse_module(name, text) for name, text in texts.items()}
    top = args.top or find_top(modules)
    if top not in modules:
        raise ValueError(f"module {top} not found in the netlists")

    # Derive or read the chain map
    map_path = args.map
    if not map_path:
        map_path = work / "chains.map"
        blocks = []
        for entry in args.block_chains:
            master, _, order = entry.partition("=")
            if not order:
                raise ValueError(f"--block-chains takes MODULE=FILE, not {entry}")
            blocks.append((master, Path(order)))
        derive_map(map_path, modules, cells, top, args.chains, blocks, args.scan_in, args.scan_out)
        say(f"chain map derived into {map_path}")
    elif not map_path.is_file():
        raise FileNotFoundError(f"{map_path} not found")
    chains = read_map(map_path)
    ports = modules[top].ports
    say(f"{top}: {len(chains)} chains from {map_path}, {sum(chain[5] for chain in chains)} scan flops")

    # Cut the netlist down to the shift cone
    if args.whole:
        design = netlists
        say("simulate the whole netlist")
    else:
        cone = work / "shift_cone.v"
        scan_outputs = {chain[3] for chain in chains}
        counts, masters = prune(modules, top, cells, scan_outputs, cone)
        for name, (kept, total) in counts.items():
            say(f"{name}: {kept} of {total} instances in the shift cone")
        design = [cone]

        # Leave out the macro models when no macro is in the cone
        if not masters & macros.keys():
            models = []

    # Write the wrapper and the chain table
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
    sources = models + cell_files + design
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
                         work / "run.log", args.timeout, echo=True)
    if "timed out after" in output:
        return f"simulation timed out after {args.timeout} s, log {work / 'run.log'}"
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
                        help="stitched netlist; repeat it for a top and its hardened blocks")
    parser.add_argument("--map", type=Path, help="chain map (format at the head of this script)")
    parser.add_argument("--chains", type=Path, help="chain order report of the top module")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE=FILE",
                        help="chain order report of a hardened block inside the top")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--enable", default="scan_en", help="scan enable port")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port, for a derived map")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port, for a derived map")
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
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
    print(f"SCAN FLUSH PASS: every chain passes the pattern", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
