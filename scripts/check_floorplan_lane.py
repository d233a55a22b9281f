#!/usr/bin/env python3
"""Lane floorplan and scan check"""

import argparse
import os
import re
import statistics
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the specification
UTILISATION = 0.54
UTILISATION_TOLERANCE = 0.01
PIN_EDGE = "bottom"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SCAN_CHAINS = 4
SCAN_BALANCE = 0.10
HOLD_BUFFERS = 5
SLVT_SHARE = 0.28

# Dump what the checks need from a database, one record a line
DUMP = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]
proc box {b} { return "[$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
puts $out "dbu\t[$block getDbUnitsPerMicron]"
set buffer [[ord::get_db] findMaster $::env(CHECK_BUFFER)]
puts $out "buffer\t[expr {[$buffer getWidth] * [$buffer getHeight]}]"
puts $out "die\t[box [$block getDieArea]]"
puts $out "core\t[box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row\t[box [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts $out "blockage\t[box [$blockage getBBox]]\t[$blockage isSoft]\t[$blockage getMaxDensity]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set inputs 0
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set b [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$b xMin] + [$b xMax]) / 2.0}]
      incr pins
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        incr inputs
      }
    }
    puts $out "macro\t$name\t[$master getName]\t[$inst getOrient]\t[$inst getPlacementStatus]\t[box [$inst getBBox]]\t[expr {$pin_x / $pins}]\t$inputs"
    continue
  }
  puts $out "cell\t$name\t[$master getName]\t[$master getType]\t$area\t[$inst getPlacementStatus]"
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $out "pins\t$name\t[join $nets \t]"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      puts $out "port\t[$bterm getName]\t[$bterm getSigType]\t[$bterm getIoType]\t$net_name\t[[$b getTechLayer] getName]\t[box $b]"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      puts $out "supply\t[$net getName]\t[[$sbox getTechLayer] getName]"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts $out "routed\t[$net getName]"
  }
}
close $out
"""


def dump(database, buffer_cell):
    """Run OpenROAD on a database and return its records"""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        records = Path(folder) / "dump.tsv"
        script.write_text(DUMP)
        environment = dict(os.environ, CHECK_DB=str(database), CHECK_DUMP=str(records), CHECK_BUFFER=buffer_cell)
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", str(script)],
            env=environment, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not records.exists():
            sys.exit(f"check_floorplan_lane: could not read {database}\n{result.stdout}{result.stderr}")
        lines = [line.split("\t") for line in records.read_text().splitlines()]
    data = defaultdict(list)
    for fields in lines:
        data[fields[0]].append(fields[1:])
    return data


def read_settings(path):
    """Read the 'set NAME VALUE' lines of the flow settings"""
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, label, detail=""):
        state = "ok" if condition else "FAILED"
        print(f"check_floorplan_lane: {label}: {state}{' (' + detail + ')' if detail else ''}", flush=True)
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def numbers(fields):
    return [float(value) for value in fields]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(checks, settings):
    print("check_floorplan_lane: flow settings", flush=True)
    needed = ["lane_utilisation", "lane_min_layer", "lane_max_layer", "lane_pin_layer",
              "lane_scan_chains", "lane_scan_balance", "lane_macro_halo", "lane_hold_buffers",
              "lane_hold_buffer_cell", "lane_hold_strip_fill", "lane_tap_cell"]
    missing = [name for name in needed if name not in settings]
    checks.expect(not missing, "settings present", ", ".join(missing))
    if missing:
        return False
    checks.expect(float(settings["lane_utilisation"]) == UTILISATION, "planned utilisation setting",
                  settings["lane_utilisation"])
    low, high = settings["lane_min_layer"], settings["lane_max_layer"]
    checks.expect(low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high)
                  and high == LAYERS[-1], "routing layers", f"{low} to {high}")
    checks.expect(settings["lane_pin_layer"] in LAYERS, "pin layer", settings["lane_pin_layer"])
    checks.expect(int(settings["lane_scan_chains"]) == SCAN_CHAINS, "scan chain count setting",
                  settings["lane_scan_chains"])
    checks.expect(float(settings["lane_scan_balance"]) <= SCAN_BALANCE, "scan balance setting",
                  settings["lane_scan_balance"])
    checks.expect(int(settings["lane_hold_buffers"]) >= HOLD_BUFFERS, "hold buffers per macro input",
                  settings["lane_hold_buffers"])
    return True


def cell_areas(data):
    """Area in dbu squared of standard cells with taps, and of macros"""
    cells = sum(float(fields[3]) for fields in data["cell"])
    dbu = float(data["dbu"][0][0])
    macros = sum((box[2] - box[0]) * (box[3] - box[1])
                 for box in (numbers(fields[4].split()) for fields in data["macro"]))
    return cells, macros, dbu


def check_planned(checks, data, settings):
    print("check_floorplan_lane: planned utilisation", flush=True)
    cells, macros, dbu = cell_areas(data)
    core = numbers(data["core"][0][0].split())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilisation = (cells + macros) / core_area
    checks.expect(abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE, "planned utilisation",
                  f"{100 * utilisation:.1f}% of {core_area / dbu ** 2:.0f} um2")
    checks.expect(all(fields[1].startswith("SDF") or not re.match(r"(DFF|DHL|DLL)", fields[1])
                      for fields in data["cell"]), "every flop is a scan flop")


def check_macros(checks, data, settings):
    print("check_floorplan_lane: macros", flush=True)
    dbu = float(data["dbu"][0][0])
    core = numbers(data["core"][0][0].split())
    halo = float(settings["lane_macro_halo"]) * dbu
    macros = data["macro"]
    masters = sorted(fields[1] for fields in macros)
    checks.expect(masters == ["fakeram7_64x256"] * 3 + ["fakeram_256x128"] * 3, "three counter and three weight banks",
                  ", ".join(masters))
    rows = [numbers(fields[0].split()) for fields in data["row"]]
    blockages = [(numbers(fields[0].split()), fields[1], fields[2]) for fields in data["blockage"]]
    boxes = [numbers(fields[4].split()) for fields in macros]
    buffer_area = float(data["buffer"][0][0]) / dbu ** 2
    for fields in macros:
        name, master, orient, status = fields[0:4]
        box = numbers(fields[4].split())
        pin_x = float(fields[5])
        inputs = int(fields[6])
        checks.expect(status in ("FIRM", "LOCKED"), f"{name} fixed", status)
        checks.expect(orient in ("R0", "MY"), f"{name} upright, mirrored at most", orient)

        # Pins face the logic
        left = pin_x < (box[0] + box[2]) / 2
        edge = box[0] if left else box[2]
        front = [edge - 5 * dbu, box[1], edge, box[3]] if left else [edge, box[1], edge + 5 * dbu, box[3]]
        inside = core[0] <= front[0] and front[2] <= core[2]
        clear = not any(overlaps(front, other) for other in boxes if other != box)
        checks.expect(inside and clear, f"{name} pins face the logic", "left" if left else "right")

        # Flush with the core
        gap = min(box[0] - core[0], core[2] - box[2], core[3] - box[3], box[1] - core[1])
        checks.expect(gap <= 0.1 * dbu, f"{name} flush with a core edge", f"{gap / dbu:.3f} um")

        # Halo keeps rows away
        keep_out = [box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1]
        checks.expect(not any(overlaps(keep_out, row) for row in rows), f"{name} halo free of rows",
                      f"{halo / dbu:.2f} um")

        # Hold buffer room in front of the pins
        strip = [b for b, soft, density in blockages
                 if b[1] == box[1] and b[3] == box[3]
                 and (abs(b[2] - (edge - halo)) <= 0.5 * dbu if left else abs(b[0] - (edge + halo)) <= 0.5 * dbu)]
        width = sum(b[2] - b[0] for b in strip) / dbu
        room = width * (box[3] - box[1]) / dbu
        needed = inputs * HOLD_BUFFERS * buffer_area
        checks.expect(len(strip) == 1 and room * float(settings["lane_hold_strip_fill"]) >= needed - 1e-6,
                      f"{name} hold buffer room", f"{room:.1f} um2 for {inputs} inputs")


def check_pins(checks, data, settings):
    print("check_floorplan_lane: pins", flush=True)
    die = numbers(data["die"][0][0].split())
    faults = []
    supply_layers = set()
    ports = set()
    for name, sig_type, io_type, net, layer, box in data["port"]:
        box = numbers(box.split())
        ports.add(name)
        if sig_type in ("POWER", "GROUND"):
            supply_layers.add(layer)
            continue
        if layer not in LAYERS:
            faults.append(f"{name} on {layer}")
        if box[1] != die[1] or box[0] < die[0] or box[2] > die[2]:
            faults.append(f"{name} off the {PIN_EDGE} edge")
    checks.expect(not faults, f"signal pins on the {PIN_EDGE} edge on M1 to M6", "; ".join(faults[:5]))
    checks.expect({"VDD", "VSS"} <= ports and supply_layers == {"M6"}, "supply pins on M6 straps",
                  ", ".join(sorted(supply_layers)))
    layers = {fields[1] for fields in data["supply"]}
    checks.expect(layers <= set(LAYERS), "power grid on M1 to M6", ", ".join(sorted(layers)))
    checks.expect(not data["routed"], "no signal routing yet above the placement stage",
                  f"{len(data['routed'])} routed nets")


def check_cells(checks, data):
    print("check_floorplan_lane: cells", flush=True)
    cells = [fields for fields in data["cell"] if fields[2] == "CORE"]
    slvt = sum(1 for fields in cells if fields[1].endswith("_SL"))
    share = slvt / len(cells) if cells else 1
    checks.expect(share <= SLVT_SHARE, "SLVT share", f"{slvt} of {len(cells)} cells, {100 * share:.1f}%")
    placed, macros, dbu = cell_areas(data)
    core = numbers(data["core"][0][0].split())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check_floorplan_lane: placed utilisation {100 * (placed + macros) / core_area:.1f}%", flush=True)


def check_scan(checks, data, settings):
    print("check_floorplan_lane: scan chains", flush=True)
    drivers = {}
    si_loads = defaultdict(list)
    passes = defaultdict(list)
    enables = {}
    flops = []
    for fields in data["pins"]:
        name, connections = fields[0], dict(item.split("=", 1) for item in fields[1:] if item)
        if "SI" in connections and "QN" in connections:
            flops.append(name)
            si_loads[connections["SI"]].append(name)
            drivers[name] = connections["QN"]
            enables[name] = connections.get("SE")
        elif set(connections) == {"A", "Y"}:
            passes[connections["A"]].append(connections["Y"])
    ports = {fields[0]: fields[3] for fields in data["port"]}

    # Nets that carry a signal through buffers and inverters
    def reach(net):
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            found.append(current)
            stack.extend(passes.get(current, []))
        return found

    enable_nets = set(reach(ports.get("scan_en", "")))
    checks.expect(flops and all(enables[flop] in enable_nets for flop in flops),
                  "every scan enable on scan_en", f"{len(flops)} scan flops")
    lengths = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        net = ports.get(f"scan_in[{chain}]")
        out = ports.get(f"scan_out[{chain}]")
        length, ended = 0, False
        while net is not None:
            nets = reach(net)
            if out in nets:
                ended = True
                break
            loads = [flop for candidate in nets for flop in si_loads.get(candidate, [])]
            if len(loads) != 1 or loads[0] in seen:
                break
            seen.add(loads[0])
            length += 1
            net = drivers[loads[0]]
        checks.expect(ended, f"chain {chain} runs from scan_in to scan_out", f"{length} flops")
        lengths.append(length)
    checks.expect(len(seen) == len(flops), "every scan flop on one chain", f"{len(seen)} of {len(flops)}")
    mean = statistics.mean(lengths) if lengths else 0
    spread = max(abs(length - mean) for length in lengths) / mean if mean else 1
    checks.expect(spread <= SCAN_BALANCE, "chains within 10% of their mean",
                  f"lengths {lengths}, {100 * spread:.1f}%")


def main():
    build = os.environ.get("LANE_BUILD", "build/cmd_lane")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--planned", default=f"{build}/scan.odb", help="database before placement")
    parser.add_argument("--placed", default=f"{build}/placed.odb", help="placed database")
    parser.add_argument("--settings", default=str(ROOT / "flow/lane/settings.tcl"))
    arguments = parser.parse_args()

    checks = Checks()
    settings = read_settings(Path(arguments.settings))
    if check_settings(checks, settings):
        print(f"check_floorplan_lane: reading {arguments.planned}", flush=True)
        check_planned(checks, dump(arguments.planned, settings["lane_hold_buffer_cell"]), settings)
        print(f"check_floorplan_lane: reading {arguments.placed}", flush=True)
        placed = dump(arguments.placed, settings["lane_hold_buffer_cell"])
        check_macros(checks, placed, settings)
        check_pins(checks, placed, settings)
        check_cells(checks, placed)
        check_scan(checks, placed, settings)
    print(f"{checks.passed} passed, {checks.failed} failed", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
