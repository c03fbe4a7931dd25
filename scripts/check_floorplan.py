import argparse
import bisect
import fnmatch
import json
import os
import re
import sys

import odb

RESULTS = "build/pse/results/asap7/pse/base"

UTILIZATION_PCT = 46.0
# The outline is frozen at RTL freeze, while the scan netlist still moves a little after it
# (resynthesis before the outline is renewed, ECO cells). Macros hold three quarters of the
# occupied area, and one point of utilization is about 9% of the standard-cell area. A larger
# miss means that the outline no longer follows the netlist.
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.3
MACRO_COUNT = 20
ORIENTATIONS = ("R0", "MY", "MX", "R180")
MACRO_SPACING_UM = 14.0
# flush macros keep one M4 pitch between them, corners included
FLUSH_CLEARANCE_UM = 0.048
PIN_EDGE_CLEARANCE_UM = 20.0
ROUTING_LAYERS = ("M2", "M7")
RESERVED_LAYER = "M7"
CHAIN_COUNT = 16

PIN_GROUPS = [
    ("west", 0, ("M4", "M6"), ["s0_axis_*"]),
    ("west", 1, ("M4", "M6"), ["s1_axis_*"]),
    ("east", 0, ("M4", "M6"), ["m0_axis_*", "m0_desc_*"]),
    ("east", 1, ("M4", "M6"), ["m1_axis_*", "m1_desc_*"]),
    ("north", None, ("M5",), ["s_axil_*", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n",
                              "scan_en", "scan_in*", "scan_out*"]),
]

results = []


def report(name, misses, summary):
    results.append((name, misses))
    if misses:
        print(f"FAIL {name}: {len(misses)} miss{'es' if len(misses) > 1 else ''}")
        for miss in misses[:20]:
            print(f"     {miss}")
        if len(misses) > 20:
            print(f"     ... and {len(misses) - 20} more")
    else:
        print(f"PASS {name}: {summary}")


def plain(name):
    return name.replace("\\", "")


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL input: {path} does not exist")
        sys.stdout.flush()
        os._exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_settings(path):
    if not os.path.isfile(path):
        return None
    settings = {}
    for line in open(path):
        # a speed grade's settings include release 1.0's and override them
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))) or {})
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(?:\?=|:=|=)\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def overlaps(self, other):
        return (min(self.x1, other.x1) > max(self.x0, other.x0)
                and min(self.y1, other.y1) > max(self.y0, other.y0))


def um(value):
    return value / DBU


# outline
def check_outline(block, floorplan_block):
    die = block.getDieArea()
    width, height = um(die.dx()), um(die.dy())
    row_height = um(block.getRows()[0].getSite().getHeight())
    misses = []
    if abs(height - ASPECT * width) > row_height:
        misses.append(f"die {width:.3f} x {height:.3f} um has aspect {height / width:.4f}, "
                      f"not {ASPECT} within one row ({row_height} um of height)")
    report("aspect", misses, f"die {width:.3f} x {height:.3f} um, aspect {height / width:.4f}")

    core = block.getCoreArea()
    floorplan_core = floorplan_block.getCoreArea()
    misses = []
    if (core.xMin(), core.yMin(), core.xMax(), core.yMax()) != (
            floorplan_core.xMin(), floorplan_core.yMin(), floorplan_core.xMax(), floorplan_core.yMax()):
        misses.append("the placed core differs from the floorplan's")
    cell_area = 0.0
    macro_area = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.isCore() and master.getType() != "CORE_WELLTAP" and not master.isFiller():
            cell_area += area
    core_area = um(core.dx()) * um(core.dy())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append(f"scan netlist fills {utilization:.2f}% of the core ({cell_area:.0f} um2 of cells, "
                      f"{macro_area:.0f} um2 of macros, {core_area:.0f} um2 of core), "
                      f"not {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%")
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or (master.isCore() and not master.isFiller()):
            placed += um(master.getWidth()) * um(master.getHeight())
    report("utilization", misses,
           f"scan netlist {utilization:.2f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), "
           f"{100.0 * placed / core_area:.2f}% as placed with taps and buffers")


# macros
def pin_edge(inst):
    box = inst.getBBox()
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        distances = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                     "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


def front(box, edge, depth):
    if edge == "west":
        return Box(box.x0 - depth, box.y0, box.x0, box.y1)
    if edge == "east":
        return Box(box.x1, box.y0, box.x1 + depth, box.y1)
    if edge == "south":
        return Box(box.x0, box.y0 - depth, box.x1, box.y0)
    return Box(box.x0, box.y1, box.x1, box.y1 + depth)


OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macro_count", [] if len(macros) == MACRO_COUNT else [f"{len(macros)} macros, not {MACRO_COUNT}"],
           f"{len(macros)} macros")

    misses = [f"{plain(inst.getName())} is {inst.getOrient()}" for inst in macros
              if inst.getOrient() not in ORIENTATIONS]
    report("macro_orientation", misses, f"all in {', '.join(ORIENTATIONS)}")

    core = block.getCoreArea()
    core_box = Box(um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
    boxes = {}
    edges = {}
    for inst in macros:
        box = inst.getBBox()
        boxes[inst.getName()] = Box(um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
        edges[inst.getName()] = pin_edge(inst)

    # pin edges face logic
    misses = []
    for name, box in boxes.items():
        edge = edges[name]
        ahead = front(box, edge, PIN_EDGE_CLEARANCE_UM)
        if ahead.x0 < core_box.x0 or ahead.x1 > core_box.x1 or ahead.y0 < core_box.y0 or ahead.y1 > core_box.y1:
            misses.append(f"{plain(name)} has its pins on its {edge} edge, within {PIN_EDGE_CLEARANCE_UM:.0f} um "
                          f"of the core edge")
        for other, other_box in boxes.items():
            if other != name and ahead.overlaps(other_box) and edges[other] != OPPOSITE[edge]:
                misses.append(f"{plain(name)} has its pins on its {edge} edge, facing the back of {plain(other)}")
    report("macro_pin_edges", misses, f"every pin edge has {PIN_EDGE_CLEARANCE_UM:.0f} um of logic in front")

    # Flush or far enough apart for taps. A gap narrower than one site, or lower than one row, holds
    # no cell and counts as flush, because macros snap to the track grid a few nanometres apart.
    site = block.getRows()[0].getSite()
    flush_x, flush_y = um(site.getWidth()), um(site.getHeight())
    misses = []
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        for other in names[index + 1:]:
            other_box = boxes[other]
            if box.overlaps(other_box):
                misses.append(f"{plain(name)} overlaps {plain(other)}")
                continue
            gaps = []
            if min(box.y1, other_box.y1) > max(box.y0, other_box.y0):
                gaps.append((max(other_box.x0 - box.x1, box.x0 - other_box.x1), flush_x))
            if min(box.x1, other_box.x1) > max(box.x0, other_box.x0):
                gaps.append((max(other_box.y0 - box.y1, box.y0 - other_box.y1), flush_y))
            for gap, flush in gaps:
                if flush <= gap < MACRO_SPACING_UM:
                    misses.append(f"{plain(name)} and {plain(other)} stand {gap:.3f} um apart")
            clearance = max(other_box.x0 - box.x1, box.x0 - other_box.x1, other_box.y0 - box.y1, box.y0 - other_box.y1)
            if clearance < FLUSH_CLEARANCE_UM - 0.0005:
                misses.append(f"{plain(name)} and {plain(other)} stand {clearance:.3f} um apart, under the "
                              f"{FLUSH_CLEARANCE_UM:.3f} um flush clearance")
        for side, gap, flush in (("west", box.x0 - core_box.x0, flush_x), ("east", core_box.x1 - box.x1, flush_x),
                                 ("south", box.y0 - core_box.y0, flush_y), ("north", core_box.y1 - box.y1, flush_y)):
            if gap < -0.0005:
                misses.append(f"{plain(name)} leaves the core on the {side}")
            elif flush <= gap < MACRO_SPACING_UM:
                misses.append(f"{plain(name)} stands {gap:.3f} um from the {side} core edge")
    report("macro_spacing", misses, f"flush with {FLUSH_CLEARANCE_UM:.3f} um between them or at least "
                                    f"{MACRO_SPACING_UM:.0f} um apart, core edges included")


# pins
def check_pins(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    centre = (die.yMin() + die.yMax()) / 2
    misses = []

    # the north group stays west of the macro row along the north edge, over standard-cell rows
    row = [inst.getBBox().xMin() for inst in block.getInsts()
           if inst.getMaster().isBlock() and um(core.yMax() - inst.getBBox().yMax()) < MACRO_SPACING_UM]
    north_limit = min(row) if row else die.xMin()
    if not row:
        misses.append("no macro stands along the north edge")
    placed = 0
    unmatched = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        group = next((group for group in PIN_GROUPS
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[3])), None)
        if group is None:
            unmatched.append(name)
            continue
        side, channel, layers, patterns = group
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes or any(bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED")
                             for bpin in bterm.getBPins()):
            misses.append(f"{name} is not placed")
            continue
        placed += 1
        for shape in shapes:
            layer = shape.getTechLayer().getName()
            touches = {"west": shape.xMin() <= die.xMin(), "east": shape.xMax() >= die.xMax(),
                       "north": shape.yMax() >= die.yMax(), "south": shape.yMin() <= die.yMin()}
            if not touches[side]:
                misses.append(f"{name} at ({um(shape.xMin()):.3f}, {um(shape.yMin()):.3f}) is not on the {side} edge")
            if layer not in layers:
                misses.append(f"{name} is on {layer}, not {' or '.join(layers)}")
            if channel == 0 and shape.yMin() < centre:
                misses.append(f"{name} of channel 0 lies in the south half")
            if channel == 1 and shape.yMax() > centre:
                misses.append(f"{name} of channel 1 lies in the north half")
            if side == "north" and shape.xMax() > north_limit:
                misses.append(f"{name} lies at x {um(shape.xMin()):.3f} um, over the macro row from "
                              f"{um(north_limit):.3f} um")
    misses += [f"{name} belongs to no pin group" for name in unmatched]
    report("pins", misses, f"{placed} ports: streams west and east by channel, the rest north "
                           f"and west of the macro row from {um(north_limit):.3f} um")


# routing layers and the M7 reservation
def check_settings(settings, path):
    if settings is None:
        report("routing_layers", [f"{path} does not exist"], "")
        return
    misses = []
    for key, wanted in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        value = settings.get(key)
        if value != wanted:
            misses.append(f"{key} is {value if value is not None else 'unset'} in {path}, not {wanted}")
    report("routing_layers", misses, f"{ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")


def covered(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            return False
        reach = max(reach, end)
    return reach >= high


def check_reservation(block, tech):
    layer = tech.findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    die = block.getDieArea()
    if grid is None:
        report("m7_reservation", [f"{RESERVED_LAYER} has no tracks"], "")
        return
    tracks = list(grid.getGridX())
    half = layer.getWidth() // 2
    shapes = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == RESERVED_LAYER:
            shapes.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    shapes.sort()
    starts = [shape[0] for shape in shapes]
    widest = max((shape[1] - shape[0] for shape in shapes), default=0)
    full = set()
    touched = set()
    for index, x in enumerate(tracks):
        spans = []
        first = bisect.bisect_left(starts, x - half - widest)
        for shape in shapes[first:bisect.bisect_left(starts, x + half)]:
            if shape[1] > x - half:
                touched.add(index)
                if shape[0] <= x - half and shape[1] >= x + half:
                    spans.append((shape[2], shape[3]))
        if spans and covered(spans, die.yMin(), die.yMax()):
            full.add(index)
    misses = []
    phases = [phase for phase in range(3) if all(index in full for index in range(phase, len(tracks), 3))]
    if not phases:
        best = max(range(3), key=lambda phase: len([i for i in full if i % 3 == phase]))
        open_tracks = [i for i in range(best, len(tracks), 3) if i not in full]
        misses.append(f"{len(open_tracks)} of {len(range(best, len(tracks), 3))} tracks of the best third "
                      f"are not obstructed over the whole die height, first at x {um(tracks[open_tracks[0]]):.3f} um")
    else:
        phase = phases[0]
        stray = sorted(i for i in touched if i % 3 != phase)
        if stray:
            misses.append(f"{len(stray)} {RESERVED_LAYER} tracks outside the reserved third are obstructed, "
                          f"first at x {um(tracks[stray[0]]):.3f} um")
        for net in block.getNets():
            if not net.getSigType() in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer().getName() != RESERVED_LAYER:
                        continue
                    for index in range(phase, len(tracks), 3):
                        x = tracks[index]
                        if wire.xMin() < x + half and wire.xMax() > x - half:
                            misses.append(f"{net.getName()} strap at x {um(wire.xMin()):.3f} um covers a reserved track")
    count = len(range(phases[0], len(tracks), 3)) if phases else 0
    report("m7_reservation", misses,
           f"{count} of {len(tracks)} {RESERVED_LAYER} tracks obstructed from die bottom to top, no strap on them")


# scan chains
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def pass_through(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential() or not PASS_THROUGH.match(master.getName()):
        return None
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


def sinks(net):
    found = []
    ports = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            onward = pass_through(iterm.getInst())
            if onward is not None:
                queue.append(onward)
            else:
                found.append(iterm)
    return found, ports


def clock_port(net, memo):
    path = []
    port = None
    while net is not None:
        if net.getId() in memo:
            port = memo[net.getId()]
            break
        path.append(net.getId())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            port = plain(ports[0].getName())
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif pass_through(inst) is not None:
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
        else:
            break
    for net_id in path:
        memo[net_id] = port
    return port


def check_scan(block, chain_file):
    scan_flops = {}
    others = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        if master.getName().startswith("ICG"):
            continue
        if inst.findITerm("SI") is not None and inst.findITerm("SE") is not None:
            scan_flops[inst.getName()] = inst
        else:
            others.append(f"{plain(inst.getName())} ({master.getName()})")
    report("full_scan", [f"{name} has no scan input" for name in others], f"{len(scan_flops)} scan flops")

    misses = []
    chains = []
    memo = {}
    member = {}
    for index in range(CHAIN_COUNT):
        start = block.findBTerm(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None or start.getNet() is None:
            misses.append(f"scan_in[{index}] is missing or unconnected")
            continue
        order = []
        net = start.getNet()
        ended = False
        while True:
            found, ports = sinks(net)
            stages = [iterm for iterm in found if iterm.getMTerm().getName() == "SI"]
            if len(stages) > 1:
                misses.append(f"chain {index} forks after {len(order)} stages into "
                              f"{', '.join(plain(s.getInst().getName()) for s in stages[:3])}")
                break
            if not stages:
                names = [plain(port.getName()) for port in ports]
                if end in names:
                    ended = True
                else:
                    misses.append(f"chain {index} stops after {len(order)} stages without reaching {end}"
                                  + (f" (reaches {', '.join(names)})" if names else ""))
                break
            inst = stages[0].getInst()
            if inst.getName() in member:
                misses.append(f"chain {index} reaches {plain(inst.getName())} again, already in chain "
                              f"{member[inst.getName()]}")
                break
            member[inst.getName()] = index
            order.append(inst)
            output = inst.findITerm("QN") or inst.findITerm("Q")
            net = output.getNet()
            if net is None:
                misses.append(f"chain {index} stops at {plain(inst.getName())}, whose output is unconnected")
                break
        if not ended:
            continue
        if not order:
            misses.append(f"chain {index} holds no flop")
            continue
        clocks = sorted({str(clock_port(inst.findITerm("CLK").getNet(), memo)) for inst in order})
        if len(clocks) != 1 or clocks[0] == "None":
            misses.append(f"chain {index} mixes clocks {', '.join(clocks)}")
        chains.append((index, clocks[0], order))
    left = [plain(name) for name in scan_flops if name not in member]
    if left:
        misses.append(f"{len(left)} scan flops are on no chain, {', '.join(left[:3])} among them")

    enable = block.findBTerm("scan_en")
    enabled = set()
    if enable is not None and enable.getNet() is not None:
        enabled = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in sinks(enable.getNet())[0]}
    for inst in block.getInsts():
        if inst.getName() in scan_flops or inst.getMaster().getName().startswith("ICG"):
            if (inst.getName(), "SE") not in enabled:
                misses.append(f"{plain(inst.getName())}/SE is not driven from scan_en")

    if chain_file and os.path.isfile(chain_file):
        listed = json.load(open(chain_file)).get("chains", [])
        if len(listed) != CHAIN_COUNT:
            misses.append(f"{chain_file} lists {len(listed)} chains, not {CHAIN_COUNT}")
        traced = {index: order for index, clock, order in chains}
        for position, entry in enumerate(listed):
            index = int(re.sub(r"\D", "", entry.get("scan_in", "")) or position)
            if index in traced and [plain(name) for name in entry.get("cells", [])] != [
                    plain(inst.getName()) for inst in traced[index]]:
                misses.append(f"chain {index} differs from {chain_file}")
    elif chain_file:
        misses.append(f"{chain_file} does not exist")

    lengths = [len(order) for index, clock, order in chains]
    domains = {}
    for index, clock, order in chains:
        domains[clock] = domains.get(clock, 0) + 1
    report("scan_chains", misses,
           f"{len(chains)} chains from scan_in to scan_out, {min(lengths, default=0)} to {max(lengths, default=0)} "
           f"flops, by clock: {', '.join(f'{clock} {count}' for clock, count in sorted(domains.items()))}")


def check_supplies(block):
    misses = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                misses.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} is on no {kind.lower()} net")
    report("supplies", misses, "every supply pin of every instance is on a supply net of its kind")


def check_macro_legality(block):
    die = block.getDieArea()
    misses = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            misses.append(f"{plain(inst.getName())} lies outside the die")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"{plain(inst.getName())} is {inst.getPlacementStatus()}, not fixed")
    report("macro_legality", misses, "every macro inside the die and fixed")


parser = argparse.ArgumentParser(description="Holds the placed database and the flow settings to the floorplan "
                                             "and scan targets. Exits 1 on any miss.")
parser.add_argument("--odb", default=f"{RESULTS}/3_place.odb", help="placed database")
parser.add_argument("--floorplan", default=f"{RESULTS}/2_1_floorplan.odb", help="scan netlist after the floorplan")
parser.add_argument("--config", default="flow/config.mk", help="flow settings")
parser.add_argument("--chains", default=f"{RESULTS}/scan_chains.json", help="the flow's chain list; '' to skip")
arguments = parser.parse_args()

db, block = load(arguments.odb)
floorplan_db, floorplan_block = load(arguments.floorplan)
DBU = block.getDbUnitsPerMicron()
print(f"checking {arguments.odb} and {arguments.config}")

check_outline(block, floorplan_block)
check_macros(block)
check_macro_legality(block)
check_supplies(block)
check_pins(block)
check_settings(read_settings(arguments.config), arguments.config)
check_reservation(block, db.getTech())
check_scan(block, arguments.chains)

failed = [name for name, misses in results if misses]
print(f"FLOORPLAN {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
sys.stdout.flush()
os._exit(1 if failed else 0)
