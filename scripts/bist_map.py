#!/usr/bin/env python3
# MBIST address map

import argparse
import csv
import hashlib
import re
import sys
import textwrap
from pathlib import Path

from scan_flush import parse_module, pin_connections, plain_name, read_modules

ROOT = Path(__file__).resolve().parent.parent
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TABLE_LINES = set()
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")

# March C- as the controller steps it
# Each element gives its address order and its operations at every address, with the data of
# the pattern (0 or 1) that a write stores or a read expects.
MARCH = [("up", ["w0"]), ("up", ["r0", "w1"]), ("up", ["r1", "w0"]),
         ("down", ["r0", "w1"]), ("down", ["r1", "w0"]), ("up", ["r0"])]
BACKGROUNDS = ["solid", "checkerboard"]


def say(text):
    print(f"bist_map: {text}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def find(pattern, text, source, group=1):
    """Return one group of the first match, or fail naming what the RTL no longer holds."""
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        raise ValueError(f"{source}: no match for {pattern!r}, so the map no longer follows the RTL")
    return match.group(group)


# RTL facts
# The map takes its numbering from the RTL: the controller's lane and bank counts and select
# decode, the datapath's bank order and instance names, the wrappers' address and word widths.

def read_rtl(rtl):
    files = {name: (rtl / name).read_text() for name in (
        "cmd_pkg.sv", "top/cmd_mbist_ctrl.sv", "top/cmd_top.sv", "lane/cmd_lane.sv",
        "lane/cmd_lane_datapath.sv", "common/cmd_sram_256x128.sv", "common/cmd_sram_64x256.sv",
        "common/cmd_sram_collar.sv")}
    ctrl = files["top/cmd_mbist_ctrl.sv"]
    top = files["top/cmd_top.sv"]
    datapath = files["lane/cmd_lane_datapath.sv"]
    facts = {
        "models": int(find(r"parameter\s+int\s+N_MODELS\s*=\s*(\d+)\s*;", files["cmd_pkg.sv"], "cmd_pkg.sv")),
        "lanes": int(find(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", ctrl, "cmd_mbist_ctrl.sv")),
        "banks": int(find(r"localparam\s+int\s+BANKS\s*=\s*(\d+)\s*;", ctrl, "cmd_mbist_ctrl.sv")),
        "datapath": find(r"^\s*cmd_lane_datapath\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", files["lane/cmd_lane.sv"],
                         "cmd_lane.sv"),
    }

    # Check the select decode, lane = sel / 6 and bank = sel % 6
    find(rf"select_lane_full\s*=\s*select_q\s*/\s*6'd{facts['banks']}\s*;", ctrl, "cmd_mbist_ctrl.sv", 0)
    find(rf"select_bank\s*<=\s*3'\(select_q\s*-\s*select_lane_full\s*\*\s*6'd{facts['banks']}\)", ctrl,
         "cmd_mbist_ctrl.sv", 0)

    # Check the march steps and the two backgrounds
    find(r"logic\s*\[7:0\]\s*address_count\s*;", ctrl, "cmd_mbist_ctrl.sv", 0)
    find(r"two_ops\s*=\s*element\s*!=\s*3'd0\s*&&\s*element\s*!=\s*3'd5\s*;", ctrl, "cmd_mbist_ctrl.sv", 0)
    find(r"step_data\s*=\s*two_ops\s*&\s*\(second_op\s*\^\s*\(element\s*==\s*3'd2\s*\|\|\s*element\s*==\s*3'd4\)\)",
         ctrl, "cmd_mbist_ctrl.sv", 0)
    find(r"descending\s*=\s*element\s*==\s*3'd3\s*\|\|\s*element\s*==\s*3'd4\s*;", ctrl, "cmd_mbist_ctrl.sv", 0)
    find(r"march_done\s*=\s*element_done\s*&&\s*element\s*==\s*3'd5\s*&&\s*background\s*;", ctrl,
         "cmd_mbist_ctrl.sv", 0)
    find(r"pattern_even\s*=\s*bist_cmd_data\s*\^\s*\(bist_cmd_bg\s*&\s*bist_cmd_addr\[0\]\)", files[
        "common/cmd_sram_collar.sv"], "cmd_sram_collar.sv", 0)

    # Take the result latency from the top's stations
    stations = find(r"localparam\s+logic\s*\[4\*LANES-1:0\]\s*STATIONS\s*=\s*\{([^}]*)\}", top, "cmd_top.sv")
    depths = [int(value) for value in re.findall(r"4'd(\d+)", stations)]
    stages = int(find(r"localparam\s+int\s+LANE_RESULT_STAGES\s*=\s*(\d+)\s*;", top, "cmd_top.sv"))
    find(r"RESULT_LATENCY\s*=\s*2\s*\*\s*MAX_STATIONS\s*\+\s*LANE_RESULT_STAGES\s*;", top, "cmd_top.sv", 0)
    find(r"\.RESULT_LATENCY\s*\(RESULT_LATENCY\)", top, "cmd_top.sv", 0)
    facts["result_latency"] = 2 * max([1] + depths) + stages

    # Name the banks in datapath order
    kinds = []
    for label, scope, instance, fail_index in (
            ("counter", "g_counter_bank", "u_cnt", r"macro_fail\[m\]"),
            ("weight", "g_weight_bank", "u_wgt", r"macro_fail\[MODELS\+j\]")):
        wrapper = find(rf"begin\s*:\s*{scope}\b.*?^\s*(cmd_sram_\w+)\s+{instance}\s*\(", datapath,
                       "cmd_lane_datapath.sv")
        find(rf"{instance}\s*\(.*?\.bist_fail\s*\({fail_index}\)", datapath, "cmd_lane_datapath.sv", 0)
        text = files[f"common/{wrapper}.sv"]
        kinds.append({
            "kind": label, "scope": scope, "instance": instance, "wrapper": wrapper,
            "macro": find(r"^\s*(fakeram\w*)\s+\w+\s*\(", text, f"{wrapper}.sv"),
            "macro_instance": find(r"^\s*fakeram\w*\s+(\w+)\s*\(", text, f"{wrapper}.sv"),
            "width": int(find(r"\.WIDTH\s*\((\d+)\)", text, f"{wrapper}.sv")),
            "address_bits": int(find(r"\.ADDR_BITS\s*\((\d+)\)", text, f"{wrapper}.sv")),
        })
    facts["kinds"] = kinds
    return facts


def expected_macros(facts):
    """Return the map's rows as the RTL numbers them."""
    counter, weight = facts["kinds"]
    per_lane = [(m, counter, m) for m in range(facts["models"])]
    per_lane += [(facts["models"] + j, weight, j) for j in range(facts["banks"] - facts["models"])]
    rows = []
    for lane in range(facts["lanes"]):
        for bank, kind, index in per_lane:
            path = f"{facts['datapath']}.{kind['scope']}[{index}].{kind['instance']}.{kind['macro_instance']}"
            rows.append({"select": lane * facts["banks"] + bank, "lane": f"u_lane{lane}", "bank": bank,
                         "kind": kind, "path": f"u_lane{lane}/{path}"})
    return rows


# Netlist macros
# A macro is any instance whose master is neither an ASAP7 cell nor a module of the netlists.

def width(expression, declared):
    expression = expression.strip()
    if expression.startswith("{"):
        return len(TOKEN.findall(expression[1:-1]))
    return declared.get(expression.lstrip("\\").strip(), 1)


def declared_widths(module):
    """Return the widths of the module's vector nets and ports by name."""
    widths = {}
    for statement in module.declarations:
        match = re.match(r"\s*(?:input|output|inout|wire)\s+(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)",
                         statement, re.S)
        if match:
            for name in match.group(3).split(","):
                widths[name.strip().lstrip("\\")] = abs(int(match.group(1)) - int(match.group(2))) + 1
    return widths


def netlist_macros(paths, top):
    modules = {name: parse_module(name, text) for name, text in read_modules(paths).items()}
    if top not in modules:
        raise ValueError(f"module {top} not found in {', '.join(str(path) for path in paths)}")
    found = {}

    def visit(name, prefix, trail):
        if name in trail:
            raise ValueError(f"module {name} instantiates itself")
        declared = declared_widths(modules[name])
        for statement, master, instance, _ in modules[name].instances:
            if master in modules:
                visit(master, f"{prefix}{instance}/", trail + (name,))
            elif not CELL.search(master):
                body = re.search(r"\((.*)\)\s*$", statement.strip(), re.S)
                pins = dict(pin_connections(body.group(1), name, instance)) if body else {}
                found[prefix + plain_name(instance)] = {
                    "master": master,
                    "address_bits": width(pins["addr_in"], declared) if "addr_in" in pins else None,
                    "width": width(pins["rd_out"], declared) if "rd_out" in pins else None,
                }

    visit(top, "", ())
    return found


def recorded_cycles(table, level):
    """Return the recorded start-to-done figure of the bench from the runs table."""
    with open(table, newline="") as stream:
        for row in csv.DictReader(stream):
            if row.get("name") == level and row.get("figure") == "bench_bist_cycles":
                return int(float(row["value"]))
    raise ValueError(f"{table}: no bench_bist_cycles row for {level}")


def cycle_limit(limits):
    text = limits.read_text()
    return int(find(r'figure\s*=\s*"bench_bist_cycles"\s*\n\s*max\s*=\s*(\d+)', text, str(limits)))


def write_csv(path, rows, march_cycles):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write("# Generated by scripts/bist_map.py (make bist-map): do not edit\n")
        writer = csv.writer(stream)
        writer.writerow(["bist_sel", "lane_instance", "bank", "bank_kind", "macro_instance", "macro_master",
                         "words", "bits", "bist_fail_addr_bits", "algorithm", "backgrounds", "march_cycles",
                         "macro_operations"])
        for row in rows:
            kind = row["kind"]
            words = 2 ** kind["address_bits"]
            writer.writerow([row["select"], row["lane"], row["bank"], kind["kind"], row["path"], kind["macro"],
                             words, kind["width"], f"{kind['address_bits'] - 1}:0", "March C-",
                             " ".join(BACKGROUNDS), march_cycles, operations(words)])


def operations(words):
    return len(BACKGROUNDS) * sum(len(steps) for _, steps in MARCH) * words


def table(header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = " ".join("=" * size for size in widths)
    out = [rule, " ".join(str(item).ljust(size) for item, size in zip(header, widths)).rstrip(), rule]
    out += [" ".join(str(item).ljust(size) for item, size in zip(line, widths)).rstrip() for line in lines]
    TABLE_LINES.update(out)
    return out + [rule]


def write_rst(path, rows, facts, figures, sources, command):
    counter, weight = facts["kinds"]
    steps = sum(len(operations_) for _, operations_ in MARCH)
    lines = [
        f".. Generated by scripts/bist_map.py ({command}). Do not edit: run it again.",
        "",
        "MBIST address map",
        "=================",
        "",
        f"The MBIST controller ``u_mbist_ctrl`` in ``cmd_top`` tests all {len(rows)} SRAM macros at once, "
        f"{facts['banks']} in each of the {facts['lanes']} lanes. Each macro sits in a wrapper with its own "
        "collar, which compares the read data and keeps a fail flag and the first failing address. "
        "The test pins name a macro by its ``bist_sel`` code.",
        "",
        "Reading a result",
        "----------------",
        "",
        "You start a test with a rising edge on ``bist_start`` or a write to the BIST_START register. "
        "Once ``bist_done`` is high, ``bist_pass`` is high when no macro failed. To read one macro, "
        "drive its code on ``bist_sel`` and wait 32 cycles. ``bist_fail`` then shows its fail flag and "
        "``bist_fail_addr`` its first failing word address. A macro that passed reads 0 on both pins.",
        "",
        f"The code is ``{facts['banks']} * lane + bank``. Banks 0 to {facts['models'] - 1} are the counter "
        f"banks and banks {facts['models']} to {facts['banks'] - 1} the weight banks. Codes "
        f"{len(rows)} to 63 select no macro.",
        "",
        f"The address on ``bist_fail_addr`` is the word address of the first wrong read in march order, "
        "which need not be the lowest failing address. A counter bank fills bits "
        f"{counter['address_bits'] - 1}:0. A weight bank fills bits {weight['address_bits'] - 1}:0 and "
        f"bits 7:{weight['address_bits']} read 0.",
        "",
        "Test sequence",
        "-------------",
        "",
        f"The controller runs March C- ({steps}N) once with a solid background and once with a checkerboard, "
        "one command a cycle to every collar at once. Bit ``i`` of the pattern at address ``a`` is "
        "``data ^ (background & (i[0] ^ a[0]))``, where ``background`` is 0 for the solid pass and 1 for "
        "the checkerboard.",
        "",
    ]
    elements = [(index, order, ", ".join(ops)) for index, (order, ops) in enumerate(MARCH)]
    lines += table(["Element", "Address order", "Operations at each address"], elements)
    lines += [
        "",
        f"Every element walks addresses 0 to 255. A weight bank has {2 ** weight['address_bits']} words, "
        "so it takes part in the commands to its own addresses only and idles through the rest.",
        "",
    ]
    lines += table(["Quantity", "Cycles", "Source"], [
        ("March commands", f"{figures['march']:,}", f"{len(BACKGROUNDS)} x {steps} x 256, from cmd_mbist_ctrl"),
        ("Start to done, least", f"{figures['least']:,}",
         f"the controller's waits at a result latency of {facts['result_latency']}"),
        ("Start to done, recorded", f"{figures['recorded']:,}", "the top's sign-off bench on the RTL (runs table)"),
        ("Start to done, limit", f"{figures['limit']:,}", "the specification's"),
    ])
    lines += [
        "",
        "The least figure counts the controller's own waits, with every lane ready at once. The recorded "
        f"figure is {figures['recorded'] - figures['least']} cycles longer, which the lanes' stop and the "
        "path of the start from its pin take up. That split was not measured.",
        "",
        "Macro map",
        "---------",
        "",
        f"Paths run from ``cmd_top``. Inside a lane the flow flattens the hierarchy, so the part after the "
        "lane instance is one escaped name in the netlist.",
        "",
    ]
    lines += table(["bist_sel", "Lane", "Bank", "Kind", "Macro instance", "Words x bits", "bist_fail_addr bits"], [
        (row["select"], row["lane"], row["bank"], row["kind"]["kind"], f"``{row['path']}``",
         f"{2 ** row['kind']['address_bits']} x {row['kind']['width']}",
         f"{row['kind']['address_bits'] - 1}:0") for row in rows])
    lines += [
        "",
        "Sources",
        "-------",
        "",
        "The numbering, names, sizes and sequence come from the RTL, and every macro of the netlists below "
        "matches one row, with the same master and port widths.",
        "",
    ]
    lines += table(["Netlist", "SHA-256, first 16 digits"], [(f"``{name}``", sha[:16]) for name, sha in sources])
    path.write_text("\n".join(wrap(lines)) + "\n")


def wrap(lines):
    """Fill the paragraphs to 100 columns, leaving tables and comments as they are."""
    out = []
    for line in lines:
        if len(line) <= 100 or line.startswith(("=", "..")) or line in TABLE_LINES:
            out.append(line)
        else:
            out += textwrap.wrap(line, 100, break_long_words=False, break_on_hyphens=False)
    return out


def main():
    parser = argparse.ArgumentParser(description="Write the MBIST address map and check it against the netlists.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--runs", type=Path, default=ROOT / "runs/signoff.csv")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/cmd_top.limits.toml")
    parser.add_argument("--doc", type=Path, help="reStructuredText map to write")
    parser.add_argument("--csv", type=Path, help="full map to write")
    parser.add_argument("--command", default="make bist-map", help="command named in the document")
    args = parser.parse_args()

    try:
        # Read the RTL
        say(f"reading the RTL under {args.rtl}")
        facts = read_rtl(args.rtl)
        rows = expected_macros(facts)
        say(f"RTL: {facts['lanes']} lanes of {facts['banks']} banks, {facts['models']} counter banks, "
            f"{len(rows)} macros")

        # Compare with the netlists
        for path in (args.top_netlist, args.lane_netlist):
            if not path.is_file():
                raise FileNotFoundError(f"{path} not found")
        say(f"reading {args.top_netlist} and {args.lane_netlist}")
        found = netlist_macros([args.top_netlist, args.lane_netlist], "cmd_top")
        say(f"netlists: {len(found)} macros")
        mapped = {row["path"]: row for row in rows}
        faults = [f"netlist macro {path} ({found[path]['master']}) is not in the map"
                  for path in sorted(set(found) - set(mapped))]
        faults += [f"map macro {path} is not in the netlist" for path in sorted(set(mapped) - set(found))]
        for path in sorted(set(found) & set(mapped)):
            kind = mapped[path]["kind"]
            seen = found[path]
            if (seen["master"], seen["address_bits"], seen["width"]) != (kind["macro"], kind["address_bits"],
                                                                          kind["width"]):
                faults.append(f"{path}: netlist has {seen['master']} with {seen['address_bits']} address and "
                              f"{seen['width']} data bits, the RTL {kind['macro']} with {kind['address_bits']} "
                              f"and {kind['width']}")
        for fault in faults[:20]:
            say(f"FAULT {fault}")
        if faults:
            raise ValueError(f"{len(faults)} differences between the map and the netlists")

        # Count the cycles
        # With a round trip of the result latency plus one, the controller stays a round trip and one
        # cycle in hand-over and in drain, a round trip and two cycles on each bank it collects, and a
        # round trip and four cycles in release. The start, the quiet check and bist_done's register
        # take a cycle each.
        steps = sum(len(operations_) for _, operations_ in MARCH)
        march = len(BACKGROUNDS) * steps * 256
        trip = facts["result_latency"] + 1
        least = 1 + 1 + (trip + 1) + march + (trip + 1) + facts["banks"] * (trip + 2) + (trip + 4) + 1
        recorded = recorded_cycles(args.runs, "cmd_top")
        limit = cycle_limit(args.limits)
        say(f"cycles: march {march}, least start to done {least}, recorded {recorded}, limit {limit}")
        if not least <= recorded <= limit:
            raise ValueError(f"recorded {recorded} cycles lie outside {least} to {limit}")

        # Write the map
        sources = [(str(path), digest(path)) for path in (args.top_netlist, args.lane_netlist)]
        figures = {"march": march, "least": least, "recorded": recorded, "limit": limit}
        if args.doc:
            write_rst(args.doc, rows, facts, figures, sources, args.command)
            say(f"wrote {args.doc}")
        if args.csv:
            write_csv(args.csv, rows, march)
            say(f"wrote {args.csv}")
    except (OSError, ValueError, KeyError) as error:
        print(f"BIST MAP FAIL: {error}", flush=True)
        return 1
    print(f"BIST MAP PASS: {len(rows)} macros, each in the map and the netlists", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
