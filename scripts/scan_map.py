#!/usr/bin/env python3
# Scan chain map

import argparse
import hashlib
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

from reset_xcheck import ROOT, model_files, prepare_cells
from scan_flush import cell_ports, is_scan_flop, parse_module, pin_connections, plain_name, read_modules, read_order

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
ELEMENT = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")


def say(text):
    print(f"scan_map: {text}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def net_name(expression):
    """Return one net's name without the escape, so that both spellings compare equal."""
    text = expression.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def bits(expression):
    """Return the nets of a connection, least significant bit first."""
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(item) for item in reversed(ELEMENT.findall(text[1:-1]))]
    return [net_name(text)]


# Connectivity of one module
# Nets are keyed by name, bus bits as NAME[i]. A driver is (instance, pin, bit); a module input
# port bit has no driver and ends a trace.

class Netlist:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.masters = {}
        self.inputs = {}
        self.drivers = {}
        self.aliases = {}
        self.flops = set()
        for statement, master, instance, _ in module.instances:
            body = re.search(r"\((.*)\)\s*$", statement.strip(), re.S)
            pins = {pin: bits(expression) for pin, expression in pin_connections(body.group(1), module.name, instance)}
            self.masters[instance] = master
            directions = blocks.get(master) or cells.get(master)
            if directions is None:
                raise ValueError(f"module {module.name}: no model gives the pins of {master} ({instance})")
            if master in cells and is_scan_flop(directions):
                self.flops.add(instance)
            self.inputs[instance] = pins
            for pin, nets in pins.items():
                if directions.get(pin) == "output":
                    for bit, net in enumerate(nets):
                        self.drivers[net] = (instance, pin, bit)

        # Treat a plain assign as a wire
        for statement, _, _ in module.assigns:
            match = re.fullmatch(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*", statement, re.S)
            if match:
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))

    def source(self, net):
        """Follow a net back through buffers and inverters; return (instance, pin, bit, inversions, net)."""
        inversions = 0
        for _ in range(1000):
            if net in self.aliases:
                net = self.aliases[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, None, inversions, net
            instance, pin, bit = driver
            master = self.masters[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.inputs[instance]["A"][0]
                continue
            return instance, pin, bit, inversions, net
        raise ValueError(f"module {self.module.name}: a buffer loop behind {net}")

    def pin_net(self, instance, pin, bit=0):
        nets = self.inputs[instance].get(pin)
        if not nets or bit >= len(nets):
            raise ValueError(f"{instance} has no connection on {pin}[{bit}]")
        return nets[bit]


def trace_chain(netlist, chain, members, scan_in, scan_out):
    """Check one chain's order against the netlist; return its inversions from scan_in to scan_out."""
    if not members:
        raise ValueError(f"chain {chain} is empty")
    for name in members:
        if name not in netlist.flops:
            raise ValueError(f"chain {chain}: {name} is no scan flop of {netlist.module.name}")
    inversions = 0
    expected = None
    for position, flop in enumerate(members):
        instance, pin, _, inverted, net = netlist.source(netlist.pin_net(flop, "SI"))
        found = f"{instance}/{pin}" if instance else f"port bit {net}"
        if position == 0:
            if instance is not None or net != scan_in:
                raise ValueError(f"chain {chain}: the first flop {flop} takes SI from {found}, not {scan_in}")
        elif instance != expected:
            raise ValueError(f"chain {chain}: flop {position} ({flop}) takes SI from {found}, "
                             f"not from flop {position - 1} ({expected})")
        inversions += inverted + (1 if pin == "QN" else 0)
        expected = flop
    instance, pin, _, inverted, net = netlist.source(scan_out)
    if instance != expected:
        found = f"{instance}/{pin}" if instance else f"port bit {net}"
        raise ValueError(f"chain {chain}: {scan_out} comes from {found}, not from the last flop {expected}")
    return inversions + inverted + (1 if pin == "QN" else 0)


def check_complete(netlist, chains, source):
    listed = [name for members in chains.values() for name in members]
    if len(set(listed)) != len(listed):
        raise ValueError(f"{source}: a flop stands in two places")
    left = netlist.flops - set(listed)
    if left:
        raise ValueError(f"{source}: {len(left)} scan flops of {netlist.module.name} are in no chain, "
                         f"first {sorted(left)[0]}")


def unit(name):
    """Return the first scope of a flattened instance name, or the register for one at the top."""
    scope = re.split(r"\.(?![^\[]*\])", name)[0]
    return scope if scope != name else "(own registers)"


# Documents

TABLE_LINES = set()


def table(header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = " ".join("=" * size for size in widths)
    out = [rule, " ".join(str(item).ljust(size) for item, size in zip(header, widths)).rstrip(), rule]
    out += [" ".join(str(item).ljust(size) for item, size in zip(line, widths)).rstrip() for line in lines]
    TABLE_LINES.update(out)
    return out + [rule]


def wrap(lines):
    out = []
    for line in lines:
        if len(line) <= 100 or line.startswith(("=", "..")) or line in TABLE_LINES:
            out.append(line)
        else:
            out += textwrap.wrap(line, 100, break_long_words=False, break_on_hyphens=False)
    return out


def write_order(path, chains, sources, command):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        stream.write(f"# Generated by scripts/scan_map.py ({command}): do not edit\n")
        stream.write("# Scan flops of every chain in shift order, position 0 next to scan_in.\n")
        stream.write("# Lines: CHAIN POSITION INSTANCE; instance paths from cmd_top.\n")
        for name, sha in sources:
            stream.write(f"# source {name} sha256 {sha}\n")
        for chain in chains:
            stream.write(f"# chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['level']}, "
                         f"{chain['length']} flops, {chain['segment']}\n")
            for position, flop in enumerate(chain["flops"]):
                stream.write(f"{chain['index']} {position} {flop}\n")


def write_rst(path, chains, lane_chains, top_chains, sources, command, order_name):
    lines = [
        f".. Generated by scripts/scan_map.py ({command}). Do not edit: run it again.",
        "",
        "Scan chains",
        "===========",
        "",
        f"``cmd_top`` has {len(chains)} scan chains, shifted on ``clk`` at 100 MHz with ``scan_en`` high. "
        f"Each lane instance ``u_lane0`` to ``u_lane7`` holds four of them, and the top logic holds "
        f"four. Chain ``4k+j`` runs from ``scan_in[4k+j]`` through lane chain ``j`` of ``u_lane<k>`` "
        f"to ``scan_out[4k+j]``, and only buffers and inverters lie between the top's ports and the lane's. "
        f"Chains 32 to 35 hold only top flops.",
        "",
        "Every scan flop is an SDFH cell, which passes its inverted output on. A chain whose inversions "
        "add up to an odd number returns at ``scan_out`` the complement of the bit shifted in as many "
        "cycles before as the chain is long.",
        "",
        "Chains",
        "------",
        "",
    ]
    lines += table(["Chain", "scan_in", "scan_out", "Level", "Segment", "Length", "Inverting"], [
        (chain["index"], f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", chain["level"], chain["segment"],
         f"{chain['length']:,}", "yes" if chain["inversions"] % 2 else "no") for chain in chains])
    lines += [
        "",
        "Lane chains",
        "-----------",
        "",
        "The eight lanes hold the same chains. Names are those inside ``cmd_lane``. Below ``cmd_top``, put the "
        "lane instance in front (``u_lane3/u_ctrl...``). Position 0 is the flop next to ``scan_in``.",
        "",
    ]
    lines += table(["Lane chain", "Length", "First flop", "Last flop"], [
        (index, f"{len(members):,}", f"``{members[0]}``", f"``{members[-1]}``")
        for index, members in sorted(lane_chains.items())])
    lines += [
        "",
        "The flops of a chain are stitched by location, so the units interleave along it. Each lane chain "
        "holds these numbers of flops of each unit.",
        "",
    ]
    units = sorted({unit(name) for members in lane_chains.values() for name in members})
    lines += table(["Unit"] + [f"Chain {index}" for index in sorted(lane_chains)], [
        [f"``{name}``" if not name.startswith("(") else name] +
        [f"{Counter(unit(flop) for flop in lane_chains[index])[name]:,}" for index in sorted(lane_chains)]
        for name in units])
    lines += [
        "",
        "Top chains",
        "----------",
        "",
    ]
    lines += table(["Chain", "Length", "First flop", "Last flop"], [
        (index, f"{len(members):,}", f"``{members[0]}``", f"``{members[-1]}``")
        for index, members in sorted(top_chains.items())])
    lines += [
        "",
        "Full order",
        "----------",
        "",
        f"The complete order of all {sum(chain['length'] for chain in chains):,} flops, one line a flop with "
        f"the lane flops named from ``cmd_top``, is written with the hand-off views as ``{order_name}`` "
        "(``make handoff``). It is not kept in the repository.",
        "",
        "Sources",
        "-------",
        "",
        "The order comes from the stitching reports of the scan stage. It was traced flop by flop through "
        "the netlists below, from each SI pin back through buffers and inverters to the flop before, and "
        "from each top port to the lane pin.",
        "",
    ]
    lines += table(["File", "SHA-256, first 16 digits"], [(f"``{name}``", sha[:16]) for name, sha in sources])
    path.write_text("\n".join(wrap(lines)) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain map and check it against the netlists.")
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="final netlist; repeat it for the top and the lane")
    parser.add_argument("--chains", type=Path, help="chain order report of the top module")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE=FILE",
                        help="chain order report of a hardened block inside the top")
    parser.add_argument("--top", default="cmd_top")
    parser.add_argument("--doc", type=Path, help="reStructuredText map to write")
    parser.add_argument("--order", type=Path, help="full order to write")
    parser.add_argument("--build", type=Path, default=ROOT / "build/handoff_work/scan_map")
    parser.add_argument("--command", default="make scan-map", help="command named in the documents")
    args = parser.parse_args()

    try:
        for path in args.netlist + ([args.chains] if args.chains else []):
            if not path.is_file():
                raise FileNotFoundError(f"{path} not found")

        # Read the cells and the netlists
        cells = cell_ports(prepare_cells(args.build / "cells")) | cell_ports(model_files())
        say(f"reading {', '.join(str(path) for path in args.netlist)}")
        modules = {name: parse_module(name, text) for name, text in read_modules(args.netlist).items()}
        if args.top not in modules:
            raise ValueError(f"module {args.top} not found in the netlists")
        blocks = {name: {port: direction for port, (direction, _) in module.ports.items()}
                  for name, module in modules.items()}
        top = Netlist(modules[args.top], cells, blocks)
        sources = [(str(path), digest(path)) for path in args.netlist]
        chains = []

        # Trace the top's own chains
        top_chains = {}
        if args.chains:
            top_chains = read_order(args.chains)
            sources.append((str(args.chains), digest(args.chains)))
            check_complete(top, top_chains, args.chains)
            for index, members in sorted(top_chains.items()):
                scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
                inversions = trace_chain(top, index, members, scan_in, scan_out)
                chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "level": args.top,
                               "segment": "top", "length": len(members), "inversions": inversions,
                               "flops": members})
            say(f"{args.top}: {len(top_chains)} chains traced, {sum(map(len, top_chains.values()))} flops")
        elif top.flops:
            raise ValueError(f"{args.top} has {len(top.flops)} scan flops and no chain order report")

        # Trace each block's chains, then its ports at the top
        # Chain j of the block instance whose name ends in k takes bit k * n + j of the top's scan
        # ports, n being the block's chain count, as the stitching numbers them.
        lane_chains = {}
        for entry in args.block_chains:
            master, _, order_path = entry.partition("=")
            if master not in modules or not order_path:
                raise ValueError(f"--block-chains {entry}: give MODULE=FILE with the module in the netlists")
            block = Netlist(modules[master], cells, blocks)
            block_chains = read_order(Path(order_path))
            sources.append((order_path, digest(order_path)))
            check_complete(block, block_chains, order_path)
            count = len(block_chains)
            if sorted(block_chains) != list(range(count)):
                raise ValueError(f"{order_path}: chains are not numbered 0 to {count - 1}")
            inside = {index: trace_chain(block, index, members, f"scan_in[{index}]", f"scan_out[{index}]")
                      for index, members in sorted(block_chains.items())}
            say(f"{master}: {count} chains traced, {sum(map(len, block_chains.values()))} flops")
            lane_chains = block_chains
            instances = sorted((int(re.search(r"(\d+)$", name).group(1)), name)
                               for name, kind in top.masters.items() if kind == master)
            if not instances:
                raise ValueError(f"{args.top} has no instance of {master}")
            for number, name in instances:
                for index, members in sorted(block_chains.items()):
                    bit = number * count + index
                    scan_in, scan_out = f"scan_in[{bit}]", f"scan_out[{bit}]"
                    driver, _, _, into, net = top.source(top.pin_net(name, "scan_in", index))
                    if driver is not None or net != scan_in:
                        raise ValueError(f"{name}/scan_in[{index}] comes from {driver or net}, not {scan_in}")
                    driver, pin, pin_bit, out, _ = top.source(scan_out)
                    if (driver, pin, pin_bit) != (name, "scan_out", index):
                        raise ValueError(f"{scan_out} comes from {driver}/{pin}[{pin_bit}], "
                                         f"not {name}/scan_out[{index}]")
                    chains.append({"index": bit, "scan_in": scan_in, "scan_out": scan_out, "level": master,
                                   "segment": f"{name} chain {index}", "length": len(members),
                                   "inversions": into + inside[index] + out,
                                   "flops": [f"{name}/{flop}" for flop in members]})
            say(f"{args.top}: ports of {len(instances)} {master} instances traced")

        # Check the numbering
        chains.sort(key=lambda chain: chain["index"])
        indices = [chain["index"] for chain in chains]
        if indices != list(range(len(chains))):
            raise ValueError(f"chain numbers are not 0 to {len(chains) - 1}: {indices}")

        # Write the map
        if args.order:
            write_order(args.order, chains, sources, args.command)
            say(f"wrote {args.order}")
        if args.doc:
            write_rst(args.doc, chains, lane_chains, top_chains, sources, args.command,
                      args.order.name if args.order else "scan_order.txt")
            say(f"wrote {args.doc}")
        for chain in chains:
            say(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['segment']}, "
                f"{chain['length']} flops, {chain['inversions']} inversions")
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN MAP FAIL: {error}", flush=True)
        return 1
    print(f"SCAN MAP PASS: {len(chains)} chains, every flop in its place", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
