# Top floorplan check
#
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan_top.py --odb build/cmd_top/placed.odb
# Exits with 1 on a miss, and with 2 when the check can't run.

import argparse
import re
import sys
from pathlib import Path

import odb

CHANNEL_LIMIT_UM = 12.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
NOTCH_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
LANE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
PIN_CLEARANCE_UM = 0.1
LANE_COUNT = 8
EDGE_TOLERANCE_UM = 1.0
OUTLINE_TOLERANCE = 0.005
STATION_REACH_UM = 12.0
TOP_CHAIN_BITS = range(32, 36)
LANE_CHAINS = 4
CHAIN_BALANCE = 0.10
STREAM_PATTERNS = ("s_axis_", "m_axis_")
BOTTOM_PATTERNS = ("clk", "rst_n", "bist_", "scan_")

misses = []


def report(ok, text):
    print(f"check_floorplan_top: {'ok  ' if ok else 'MISS'} {text}", flush=True)
    if not ok:
        misses.append(text)


def fail_to_run(text):
    print(f"check_floorplan_top: cannot run: {text}", flush=True)
    sys.exit(2)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        fail_to_run(f"unexpected layer name {name}")
    return int(match.group(1))


def union_area(boxes):
    # Sweep the x breaks and merge the y spans of each strip
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_settings(root):
    settings = root / "flow" / "top" / "settings.tcl"
    config = root / "flow" / "top" / "config.mk"
    for path in (settings, config):
        if not path.is_file():
            fail_to_run(f"missing {path}")
    text = settings.read_text()
    values = {}
    for name in ("row_channel", "column_channel", "channel_limit"):
        match = re.search(rf"^set {name} ([0-9.]+)$", text, re.MULTILINE)
        if not match:
            fail_to_run(f"no value for {name} in {settings}")
        values[name] = float(match.group(1))
        report(values[name] <= CHANNEL_LIMIT_UM, f"setting {name} = {values[name]} um, at most {CHANNEL_LIMIT_UM}")
    match = re.search(r"^set signal_layers \{([^}]*)\}$", text, re.MULTILINE)
    if not match:
        fail_to_run(f"no signal_layers in {settings}")
    top_layer = match.group(1).split()[-1]
    report(top_layer == TOP_SIGNAL_LAYER, f"setting signal_layers ends on {top_layer}, the top signal layer is {TOP_SIGNAL_LAYER}")
    config_text = config.read_text()
    report(re.search(r"^export ADDITIONAL_LEFS = \$\(TOP_LANE_LEF\)", config_text, re.MULTILINE) is not None,
           "synthesis takes the lane as a hardened block (ADDITIONAL_LEFS is the lane LEF)")


def check_outline(block):
    die = block.getDieArea()
    width = die.dx() / units
    height = die.dy() / units
    report(abs(width - 2 * height) <= OUTLINE_TOLERANCE * width,
           f"die bounding box {width:.3f} x {height:.3f} um has W = 2H")
    notch = (die.xMin() + die.dx() // 2, die.yMin() + die.dy() // 2, die.xMax(), die.yMax())
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])

    # Obstructions on every layer
    # On M1 to M6 the obstructions start 0.1 um inside the notch's inner edges, where the pins end,
    # so that a wire on a pin's end keeps its spacing. The wire check below covers the whole notch.
    clearance = round(PIN_CLEARANCE_UM * units)
    boxes = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is None:
            continue
        inset = clearance if layer.getName() in LANE_LAYERS else 0
        region = (notch[0] + inset, notch[1] + inset, notch[2], notch[3])
        clipped = (max(box.xMin(), region[0]), max(box.yMin(), region[1]), min(box.xMax(), region[2]), min(box.yMax(), region[3]))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            boxes.setdefault(layer.getName(), []).append(clipped)
    for layer in NOTCH_LAYERS:
        inset = clearance if layer in LANE_LAYERS else 0
        area = (notch[2] - notch[0] - inset) * (notch[3] - notch[1] - inset)
        covered = union_area(boxes.get(layer, []))
        where = f", from {PIN_CLEARANCE_UM} um inside its inner edges" if inset else ""
        report(covered >= area, f"notch blocked on {layer} ({100.0 * covered / area:.1f}% covered{where})")

    # Placement blockage
    blocked = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        clipped = (max(box.xMin(), notch[0]), max(box.yMin(), notch[1]), min(box.xMax(), notch[2]), min(box.yMax(), notch[3]))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            blocked.append(clipped)
    covered = union_area(blocked)
    report(covered >= notch_area, f"notch blocked for placement ({100.0 * covered / notch_area:.1f}% covered)")

    # Nothing inside
    def inside(box):
        return box.xMax() > notch[0] and box.yMax() > notch[1] and box.xMin() < notch[2] and box.yMin() < notch[3]

    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and inside(inst.getBBox())]
    report(not cells, f"no cell in the notch ({len(cells)} found{': ' + cells[0] if cells else ''})")
    rows = [row.getName() for row in block.getRows() if inside(row.getBBox())]
    report(not rows, f"no row in the notch ({len(rows)} found)")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if inside(wire):
                    shapes += 1
        wire = net.getWire()
        if wire is not None:
            walker = odb.dbWireShapeItr()
            shape = odb.dbShape()
            walker.begin(wire)
            while walker.next(shape):
                if inside(shape.getBox()):
                    shapes += 1
    report(shapes == 0, f"no wire or strap in the notch ({shapes} found)")
    return notch


def check_lanes(block, notch):
    lanes = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(lanes) == LANE_COUNT, f"{len(lanes)} lane instances, {LANE_COUNT} expected")
    if not lanes:
        fail_to_run("no hardened block in the design")
    master = lanes[0].getMaster()
    lane_width = master.getWidth()
    lane_height = master.getHeight()
    die = block.getDieArea()

    # Pins on the bottom edge
    off_edge = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() > EDGE_TOLERANCE_UM * units:
                    off_edge.append(mterm.getName())
    report(not off_edge, f"lane signal pins on its bottom edge ({len(off_edge)} elsewhere{': ' + off_edge[0] if off_edge else ''})")

    # Routing over a lane on M7 only
    # The lane's obstructions and its own pins together must cover each lower layer.
    shapes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes.extend(mpin.getGeometry())
    for layer in LANE_LAYERS:
        boxes = []
        for shape in shapes:
            if shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer:
                boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        covered = union_area(boxes) / (lane_width * lane_height)
        report(covered >= 0.95, f"lane blocks {layer} over {100.0 * covered:.1f}% of its area")

    # Slots
    # Six equal slots across the lower arm and three across the upper arm. The lower lanes sit on
    # one row, the upper lanes on another, and every lane stands R0.
    lower = sorted((lane for lane in lanes if lane.getBBox().yMax() <= notch[1]), key=lambda lane: lane.getBBox().xMin())
    upper = sorted((lane for lane in lanes if lane.getBBox().yMin() >= notch[1] - lane_height // 2
                    and lane.getBBox().yMax() > notch[1]), key=lambda lane: lane.getBBox().xMin())
    report(len(lower) == 5 and len(upper) == 3, f"{len(lower)} lanes in the lower arm and {len(upper)} in the upper arm, 5 and 3 expected")
    for lane in lanes:
        report(lane.getOrient() == "R0", f"{lane.getName()} orientation {lane.getOrient()}")
        report(lane.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{lane.getName()} is fixed ({lane.getPlacementStatus()})")
    if len(lower) != 5 or len(upper) != 3:
        return lanes
    lower_y = {lane.getBBox().yMin() for lane in lower}
    upper_y = {lane.getBBox().yMin() for lane in upper}
    report(len(lower_y) == 1 and len(upper_y) == 1, "lanes of each arm share one row")
    pitch = (lower[-1].getBBox().xMin() - lower[0].getBBox().xMin()) / 5
    slots = [round((lane.getBBox().xMin() - lower[0].getBBox().xMin()) / pitch) for lane in lower]
    report(slots == [0, 1, 2, 4, 5], f"lower lanes in slots {slots}, the hub slot 3 right of the inner corner left free")
    upper_slots = [round((lane.getBBox().xMin() - lower[0].getBBox().xMin()) / pitch) for lane in upper]
    report(upper_slots == [0, 1, 2], f"upper lanes in slots {upper_slots}")
    hub_x = lower[0].getBBox().xMin() + 3 * pitch
    report(hub_x >= notch[0] and hub_x - lower[2].getBBox().xMax() <= CHANNEL_LIMIT_UM * units,
           f"hub slot at x = {hub_x / units:.3f} um, just right of the inner corner")
    for arm in (lower, upper):
        for left, right in zip(arm, arm[1:]):
            gap = right.getBBox().xMin() - left.getBBox().xMax()
            if right.getBBox().xMin() - left.getBBox().xMin() > 1.5 * pitch:
                gap = right.getBBox().xMin() - left.getBBox().xMax() - int(pitch)
            report(0 < gap <= CHANNEL_LIMIT_UM * units,
                   f"column channel {left.getName()} to {right.getName()} {gap / units:.3f} um")
    bottom = min(lower_y) - die.yMin()
    middle = min(upper_y) - (min(lower_y) + lane_height)
    report(0 < bottom <= CHANNEL_LIMIT_UM * units, f"bottom channel {bottom / units:.3f} um")
    report(0 < middle <= CHANNEL_LIMIT_UM * units, f"middle channel {middle / units:.3f} um")
    return lanes


def check_stations(block, lanes):
    # Every cell on a lane's signal pin stands in the channel just in front of those pins
    far = []
    for lane in lanes:
        box = lane.getBBox()
        for iterm in lane.getITerms():
            name = iterm.getMTerm().getName()
            net = iterm.getNet()
            if net is None or name == "clk" or name.startswith("scan_") or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                inst = other.getInst()
                if inst == lane:
                    continue
                location = inst.getBBox()
                if (location.yMax() > box.yMin() or location.yMin() < box.yMin() - STATION_REACH_UM * units
                        or location.xMin() < box.xMin() - STATION_REACH_UM * units
                        or location.xMax() > box.xMax() + STATION_REACH_UM * units):
                    far.append(f"{inst.getName()} on {lane.getName()}/{name}")
    report(not far, f"lane-side stations within {STATION_REACH_UM} um in front of their lane's pins ({len(far)} elsewhere{': ' + far[0] if far else ''})")


def check_pins(block, notch):
    die = block.getDieArea()
    tolerance = EDGE_TOLERANCE_UM * units
    misplaced = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            misplaced.append(f"{name} has no pin")
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER):
                    misplaced.append(f"{name} on {layer}")
                if name.startswith("s_axis_"):
                    ok = abs(box.xMax() - notch[0]) <= tolerance and box.yMin() >= notch[1]
                    side = "the notch's inner vertical edge"
                elif name.startswith("m_axis_"):
                    ok = abs(box.yMax() - notch[1]) <= tolerance and box.xMin() >= notch[0]
                    side = "the notch's inner horizontal edge"
                elif name.startswith(BOTTOM_PATTERNS):
                    ok = box.yMin() - die.yMin() <= tolerance
                    side = "the bottom edge"
                else:
                    ok = False
                    side = "no side named by the plan"
                if not ok:
                    misplaced.append(f"{name} off {side}")
                counted += 1
    report(counted > 0 and not misplaced, f"{counted} top pins on their sides and at most {TOP_SIGNAL_LAYER} "
           f"({len(misplaced)} misplaced{': ' + misplaced[0] if misplaced else ''})")


def check_scan(block, chain_map):
    print("check_floorplan_top: scan chains", flush=True)
    flops = []
    gates = []
    plain = []
    si_loads = {}
    passes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        pins = {iterm.getMTerm().getName(): iterm.getNet().getName()
                for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL"}
        if name.startswith("SDFH"):
            flops.append((inst.getName(), pins))
            si_loads.setdefault(pins.get("SI"), []).append(inst.getName())
        elif name.startswith("ICG"):
            gates.append((inst.getName(), pins))
        elif re.match(r"(DFF|DHL|DLL|ASYNC)", name):
            plain.append(inst.getName())
        elif set(pins) == {"A", "Y"}:
            passes.setdefault(pins["A"], []).append(pins["Y"])
    ports = {bterm.getName(): bterm.getNet().getName() for bterm in block.getBTerms() if bterm.getNet() is not None}

    # Nets that carry a signal through buffers and inverters
    def reach(net):
        found, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            stack.extend(passes.get(current, []))
        return found

    report(not plain, f"every flop of the top is a scan flop ({len(plain)} plain{': ' + plain[0] if plain else ''})")
    enable_nets = reach(ports.get("scan_en"))
    off = [name for name, pins in flops + gates if pins.get("SE") not in enable_nets]
    report(flops and not off, f"scan enable of {len(flops)} scan flops and {len(gates)} clock gates on scan_en "
           f"({len(off)} elsewhere{': ' + off[0] if off else ''})")

    # Top chains
    # Each chain is followed from its scan_in bit through SI and QN, buffers and inverters.
    drivers = {name: pins.get("QN") for name, pins in flops}
    orders = {}
    seen = set()
    for bit in TOP_CHAIN_BITS:
        net = ports.get(f"scan_in[{bit}]")
        out = ports.get(f"scan_out[{bit}]")
        order, ended = [], False
        while net is not None and out is not None:
            nets = reach(net)
            if out in nets:
                ended = True
                break
            loads = [flop for candidate in nets for flop in si_loads.get(candidate, [])]
            if len(loads) != 1 or loads[0] in seen:
                break
            seen.add(loads[0])
            order.append(loads[0])
            net = drivers[loads[0]]
        report(ended, f"chain {bit} runs from scan_in[{bit}] to scan_out[{bit}] through {len(order)} flops")
        if ended:
            orders[bit] = order
    report(len(orders) == len(TOP_CHAIN_BITS), f"{len(orders)} top chains, {len(TOP_CHAIN_BITS)} expected")
    report(len(seen) == len(flops), f"every scan flop on one top chain ({len(seen)} of {len(flops)})")
    lengths = [len(order) for order in orders.values()]
    mean = sum(lengths) / len(lengths) if lengths else 0
    spread = max(abs(length - mean) for length in lengths) / mean if mean else 1.0
    report(len(lengths) == len(TOP_CHAIN_BITS) and spread <= CHAIN_BALANCE,
           f"top chain lengths {lengths} within {100 * CHAIN_BALANCE:.0f}% of their mean ({100 * spread:.1f}%)")

    # Lane chains at the boundary
    # Bits 4k to 4k+3 of the scan ports go to lane k's own four chains.
    lanes = {}
    for inst in block.getInsts():
        match = re.search(r"(\d+)$", inst.getName())
        if inst.getMaster().isBlock() and match:
            lanes[int(match.group(1))] = inst
    wired = 0
    for bit in range(LANE_CHAINS * LANE_COUNT):
        lane = lanes.get(bit // LANE_CHAINS)
        if lane is None:
            continue
        lane_in = lane.findITerm(f"scan_in[{bit % LANE_CHAINS}]")
        lane_out = lane.findITerm(f"scan_out[{bit % LANE_CHAINS}]")
        if lane_in is None or lane_out is None or lane_in.getNet() is None or lane_out.getNet() is None:
            continue
        if (lane_in.getNet().getName() in reach(ports.get(f"scan_in[{bit}]"))
                and ports.get(f"scan_out[{bit}]") in reach(lane_out.getNet().getName())):
            wired += 1
    chains = wired + len(orders)
    expected = LANE_CHAINS * LANE_COUNT + len(TOP_CHAIN_BITS)
    report(chains == expected, f"{chains} scan chains at the boundary ({wired} through the lanes), {expected} expected")

    # Chain map
    # The map lists each chain's flops from scan_in to scan_out, one 'BIT NAME' line a flop.
    if not chain_map.is_file():
        fail_to_run(f"missing chain map {chain_map}")
    listed = {}
    for number, line in enumerate(chain_map.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+) (\S+)", line)
        if not match:
            fail_to_run(f"{chain_map} line {number} unparsed: {line!r}")
        listed.setdefault(int(match.group(1)), []).append(match.group(2))
    differing = [bit for bit in sorted(set(listed) | set(orders)) if listed.get(bit) != orders.get(bit)]
    report(not differing, f"chain map {chain_map.name} lists every top chain in its database order "
           f"({len(differing)} differ{': chain ' + str(differing[0]) if differing else ''})")


def check_layers(block):
    tech = block.getDataBase().getTech()
    top = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(top) if top > 0 else None
    report(layer is not None and layer.getName() == TOP_SIGNAL_LAYER,
           f"signal routing ends on {layer.getName() if layer else 'an unset layer'}, {TOP_SIGNAL_LAYER} expected")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            report(False, f"supply net {net_name} exists")
            continue
        layers = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
        for supply_layer in SUPPLY_LAYERS:
            report(supply_layer in layers, f"{net_name} has straps on {supply_layer}")
        report(TOP_SIGNAL_LAYER in layers, f"{net_name} has straps on {TOP_SIGNAL_LAYER} joining the lanes")


parser = argparse.ArgumentParser(description="Hold the top's placed database and flow settings to the floorplan targets")
parser.add_argument("--odb", required=True, type=Path)
parser.add_argument("--root", default=Path.cwd(), type=Path)
parser.add_argument("--chains", type=Path, help="chain map, scan_chains.txt beside the database unless given")
arguments = parser.parse_args()
if not arguments.odb.is_file():
    fail_to_run(f"missing {arguments.odb}")

print(f"check_floorplan_top: reading {arguments.odb}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, str(arguments.odb))
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail_to_run(f"{arguments.odb} holds no design")
top_block = chip.getBlock()
units = top_block.getDbUnitsPerMicron()

check_settings(arguments.root)
top_notch = check_outline(top_block)
top_lanes = check_lanes(top_block, top_notch)
check_stations(top_block, top_lanes)
check_pins(top_block, top_notch)
check_layers(top_block)
check_scan(top_block, arguments.chains or arguments.odb.parent / "scan_chains.txt")

if misses:
    print(f"check_floorplan_top: FAIL, {len(misses)} misses", flush=True)
    sys.exit(1)
print("check_floorplan_top: PASS", flush=True)
