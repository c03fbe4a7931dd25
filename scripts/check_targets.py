import argparse
import bisect
import math
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

RESULTS = "build/pse/results/asap7/pse/base"
LOGS = "build/pse/logs/asap7/pse/base"
FLOORPLAN_CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")

UTILIZATION_PCT = 46.0
# the scan netlist moves a little after the outline is frozen, and one point of utilization is
# about 9% of the standard-cell area
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.3
SLVT_LIMIT_PCT = 32.0
SLVT_SUFFIX = "_SL"
PORT_OFFSET_PCT = 5.0
# sign-off holds ASAP7 port registers to 30 ps, which is counted and shown but not judged here
SIGNOFF_PORT_OFFSET_PS = 30.0
CORNERS = ("slow", "fast")
RESERVED_LAYER = "M7"
ROUTING_LAYERS = ("M2", "M7")
CHECKS = ("outline", "slvt", "port_clock", "prefix_to_mask", "eco_room", "overflow", "m7_tracks", "pins",
          "routing_layers")
TIMED_CHECKS = ("port_clock", "prefix_to_mask")

# ECO 1 adds a compare and a select between the C2 and M0 registers of each channel
PREFIX_SLACK_PS = 50.0
PREFIX_CORNER = "slow"
CHANNELS = (0, 1)
PREFIX_LAUNCH = r"u_prefix_compare\.c2_|u_prefix_loop\.(prefix_q|match_q)"
PREFIX_CAPTURE = r"u_prefix_loop\.m0_(strip|strip_high|prefix)\["

# ECO 2 flops join existing leaves under the tree's cluster size, any leaf of the place's clock
# within the radius serving, since its arrival lies inside the tree's skew
CLUSTER_SIZE = 20
LEAF_RADIUS_UM = 20.0
ECO_PLACES = (
    ("channel 0 prefix compare", r"^u_channel0\.u_front\.u_prefix_compare\.", "core_clk"),
    ("channel 1 prefix compare", r"^u_channel1\.u_front\.u_prefix_compare\.", "core_clk"),
    ("channel 0 counters", r"^u_channel0\.u_counters\.", "core_clk"),
    ("channel 1 counters", r"^u_channel1\.u_counters\.", "core_clk"),
    ("register file, core_clk", r"^u_csr\.", "core_clk"),
    ("register file, cfg_clk", r"^u_csr\.", "cfg_clk"),
)

# scan_en is held at 0 by case analysis in the functional mode, so the scan enable pins that it
# reaches are on no functional port path
CONSTANT_PORTS = ("scan_en",)
RISING_FLOPS = re.compile(r"^(DFFH|SDFH)")

results = []


def report(name, misses, summary, lines=()):
    results.append((name, misses))
    if misses:
        print(f"FAIL {name}: {summary}{'; ' if summary else ''}{len(misses)} miss{'es' if len(misses) > 1 else ''}")
        for line in lines:
            print(f"     {line}")
        for miss in misses[:20]:
            print(f"     {miss}")
        if len(misses) > 20:
            print(f"     ... and {len(misses) - 20} more")
    else:
        print(f"PASS {name}: {summary}")
        for line in lines:
            print(f"     {line}")
    sys.stdout.flush()


def plain(name):
    return name.replace("\\", "")


def um(value):
    return value / DBU


def read_settings(path):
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


def flow_variables(names, config):
    command = ["make", "--no-print-directory", "-f", os.path.join(arguments.flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}"] + [f"print-{name}" for name in names]
    environment = {key: value for key, value in os.environ.items() if not key.startswith("MAKE")}
    done = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=120)
    values = {}
    for line in done.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise RuntimeError(f"the flow gives no {', '.join(missing)} ({done.stderr.strip()[-200:]})")
    return values


def area_of(master):
    return um(master.getWidth()) * um(master.getHeight())


# outline
def check_outline(block, floorplan_path, config_path):
    misses = []
    die = block.getDieArea()
    width, height = um(die.dx()), um(die.dy())
    row_height = um(block.getRows()[0].getSite().getHeight())
    if abs(height - ASPECT * width) > row_height:
        misses.append(f"die {width:.3f} x {height:.3f} um has aspect {height / width:.4f}, "
                      f"not {ASPECT} within one row ({row_height} um of height)")

    settings = read_settings(config_path)
    frozen = (settings.get("PSE_DIE_WIDTH"), settings.get("PSE_DIE_HEIGHT"))
    if None in frozen:
        misses.append(f"{config_path} sets no PSE_DIE_WIDTH and PSE_DIE_HEIGHT")
    elif abs(width - float(frozen[0])) > 0.0005 or abs(height - float(frozen[1])) > 0.0005:
        misses.append(f"die {width:.3f} x {height:.3f} um is not the frozen outline {frozen[0]} x {frozen[1]} um")

    floorplan = odb.dbDatabase.create()
    odb.read_db(floorplan, floorplan_path)
    floorplan_block = floorplan.getChip().getBlock()
    cell_area = 0.0
    macro_area = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area_of(master)
        elif master.isCore() and master.getType() != "CORE_WELLTAP" and not master.isFiller():
            cell_area += area_of(master)
    core = floorplan_block.getCoreArea()
    area = um(core.dx()) * um(core.dy())
    frozen_utilization = 100.0 * (cell_area + macro_area) / area
    if abs(frozen_utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append(f"scan netlist fills {frozen_utilization:.2f}% of the core ({cell_area:.0f} um2 of cells, "
                      f"{macro_area:.0f} um2 of macros, {area:.0f} um2 of core), "
                      f"not {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%")
    stage_core = block.getCoreArea()
    if (stage_core.xMin(), stage_core.yMin(), stage_core.xMax(), stage_core.yMax()) != (
            core.xMin(), core.yMin(), core.xMax(), core.yMax()):
        misses.append("the core differs from the floorplan's")

    occupied = sum(area_of(inst.getMaster()) for inst in block.getInsts()
                   if inst.getMaster().isBlock() or (inst.getMaster().isCore() and not inst.getMaster().isFiller()))
    stage_area = um(stage_core.dx()) * um(stage_core.dy())
    report("outline", misses,
           f"die {width:.3f} x {height:.3f} um, aspect {height / width:.4f}, scan netlist {frozen_utilization:.2f}% "
           f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), "
           f"{100.0 * occupied / stage_area:.2f}% in {arguments.stage} with tree, repair, taps and ties")


# threshold voltage mix
def check_slvt(block):
    basis = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE":
            continue
        basis += 1
        if master.getName().endswith(SLVT_SUFFIX):
            slvt += 1
    share = 100.0 * slvt / basis if basis else 100.0
    misses = []
    if not basis:
        misses.append("no standard cell is placed")
    elif share > SLVT_LIMIT_PCT:
        misses.append(f"{share:.2f}% of the cells are SLVT, above {SLVT_LIMIT_PCT:.0f}%")
    report("slvt", misses, f"{slvt} SLVT of {basis} placed standard cells ({share:.2f}%), "
                           f"fill, decap, tap, tie and macros not counted")


# port registers
def is_register(master):
    return master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG")


def port_registers(block, clock_ports):
    registers = {}
    gates = set()
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND") or name in clock_ports or name in CONSTANT_PORTS:
            continue
        if bterm.getNet() is None:
            continue
        seen = set()
        queue = [bterm.getNet()]
        forward = bterm.getIoType() == "INPUT"
        while queue:
            net = queue.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if forward != iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    continue
                if master.getName().startswith("ICG"):
                    gates.add(inst.getName())
                elif is_register(master):
                    registers.setdefault(inst.getName(), set()).add(name)
                else:
                    for other in inst.getITerms():
                        onward = other.isOutputSignal() if forward else other.isInputSignal()
                        if onward and other.getNet() is not None:
                            queue.append(other.getNet())
    return registers, gates


LATENCY_TCL = """
set found {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lappend found "[get_full_name [$pin instance]] $side [$path arrival] [$path tag]"
    }
    $paths finish
  }
}
join $found "\\n"
"""
TAG = re.compile(r"^\d+ (\S+) [\^v](?:min|max) (\S+) ([\^v]) \(clock (\w+)\)")


# An uncaught Tcl error ends the Python session with a crash, so every command runs under catch.
def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::check_result") != "0":
        raise RuntimeError(f"{command.strip().splitlines()[0]}: {design.evalTclString('set ::check_result')}")
    return design.evalTclString("set ::check_result")


def read_libraries(design, libraries, corners):
    tcl(design, f"define_corners {' '.join(corners)}")
    for corner in corners:
        for library in libraries[f"{corner.upper()}_LIB_FILES"]:
            tcl(design, f"read_liberty -corner {corner} {library}")


def load_timing(design, sdc_path, spef_path, libraries, corners):
    tcl(design, f"read_sdc {sdc_path}")
    tcl(design, "set_propagated_clock [all_clocks]")
    if spef_path:
        # sign-off's files name their own divider, which differs where flat names hold a slash
        divider = next((line.split()[1] for line in open(spef_path, errors="replace")
                        if line.startswith("*DIVIDER")), "/")
        for corner in corners:
            tcl(design, f"sta::set_path_divider {{{divider}}}")
            tcl(design, f"read_spef -corner {corner} {spef_path}")
            tcl(design, "sta::set_path_divider /")
        return f"extracted ({os.path.basename(spef_path)})"
    # clock wires on M5, as the clock tree stage estimates them
    tcl(design, f"source {libraries['SET_RC_TCL'][0]}")
    tcl(design, "set_wire_rc -clock -layer M5")
    tcl(design, "estimate_parasitics -placement")
    return f"placement estimate (no {arguments.stage}.spef)"


def check_port_clock(design, block, parasitics):
    misses = []
    tcl(design, "sta::worst_slack_cmd max")

    clocks = {}
    for line in tcl(design, "join [lmap clock [all_clocks] {list [get_name $clock] [$clock period] "
                            "[get_full_name [get_property $clock sources]] [$clock waveform]}] \\n").splitlines():
        name, period, source, rise, fall = line.replace("{", "").replace("}", "").split()
        clocks[name] = {"period": float(period) * 1e12, "source": source,
                        "edges": {"^": float(rise) * 1e12, "v": float(fall) * 1e12}}

    # latency of each register, midway between its early and late arrival at each corner
    times = {}
    ideal = set()
    for line in tcl(design, LATENCY_TCL).splitlines():
        inst, side, arrival, tag = line.split(" ", 3)
        match = TAG.match(tag)
        if not match:
            continue
        corner, clock, edge, kind = match.groups()
        if kind != "prop":
            ideal.add(clock)
        latency = float(arrival) * 1e12 - clocks[clock]["edges"][edge]
        bounds = times.setdefault(plain(inst), {}).setdefault((clock, corner), [latency, latency])
        bounds[0] = min(bounds[0], latency)
        bounds[1] = max(bounds[1], latency)
    if ideal:
        misses.append(f"{', '.join(sorted(ideal))} not propagated")

    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    latencies = {}
    for inst_name, entries in times.items():
        inst = instances.get(inst_name)
        if inst is None or not is_register(inst.getMaster()):
            continue
        if not RISING_FLOPS.match(inst.getMaster().getName()):
            misses.append(f"{inst_name} ({inst.getMaster().getName()}) is not a rising-edge flop")
            continue
        for (clock, corner), (early, late) in entries.items():
            latencies.setdefault(clock, {}).setdefault(inst_name, {})[corner] = (early + late) / 2

    means = {}
    for clock, registers in latencies.items():
        for corner in CORNERS:
            values = [corners[corner] for corners in registers.values() if corner in corners]
            if values:
                means[(clock, corner)] = sum(values) / len(values)
    for clock in clocks:
        for corner in CORNERS:
            if (clock, corner) not in means:
                misses.append(f"{clock} reaches no register at the {corner} corner")

    clock_ports = {properties["source"] for properties in clocks.values()}
    registers, gates = port_registers(block, clock_ports)
    worst = (0.0, "", "")
    beyond_target = set()
    beyond_signoff = set()
    offsets = []
    for inst_name, ports in sorted(registers.items()):
        owners = [clock for clock in latencies if plain(inst_name) in latencies[clock]]
        if len(owners) != 1:
            misses.append(f"{plain(inst_name)} (port {sorted(ports)[0]}) is clocked by "
                          f"{', '.join(owners) if owners else 'no clock'}")
            continue
        clock = owners[0]
        limit = PORT_OFFSET_PCT / 100.0 * clocks[clock]["period"]
        for corner in CORNERS:
            latency = latencies[clock][plain(inst_name)].get(corner)
            if latency is None or (clock, corner) not in means:
                misses.append(f"{plain(inst_name)} has no {corner} latency")
                continue
            offset = latency - means[(clock, corner)]
            if abs(offset) > abs(worst[0]):
                worst = (offset, plain(inst_name), corner)
            if abs(offset) > SIGNOFF_PORT_OFFSET_PS:
                beyond_signoff.add(inst_name)
            if abs(offset) > limit:
                beyond_target.add(inst_name)
                offsets.append((abs(offset), f"{plain(inst_name)} (port {sorted(ports)[0]}, {clock}) arrives "
                                             f"{offset:+.1f} ps from the mean at the {corner} corner, "
                                             f"beyond {limit:.1f} ps"))
    misses += [text for size, text in sorted(offsets, reverse=True)]
    if not registers:
        misses.append("no port reaches a register")

    figures = [f"{len(registers)} port registers, {len(beyond_target)} beyond {PORT_OFFSET_PCT:.0f}% of the period "
               f"and {len(beyond_signoff)} beyond {SIGNOFF_PORT_OFFSET_PS:.0f} ps, worst {worst[0]:+.1f} ps "
               f"({worst[1]}, {worst[2]})"]
    for clock in sorted(clocks):
        values = [means.get((clock, corner), math.nan) for corner in CORNERS]
        figures.append(f"{clock} mean {'/'.join(f'{value:.1f}' for value in values)} ps")
    difference = [means.get(("cfg_clk", corner), math.nan) - means.get(("core_clk", corner), math.nan)
                  for corner in CORNERS]
    figures.append(f"cfg_clk minus core_clk {'/'.join(f'{value:+.1f}' for value in difference)} ps "
                   f"({'/'.join(CORNERS)})")
    figures.append(f"{len(gates)} clock gates on port paths not counted, parasitics {parasitics}")
    report("port_clock", misses, ", ".join(figures))


# ECO 1 room on the prefix-to-mask path
def sequential_names(block, pattern):
    names = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = plain(inst.getName())
        if master.isSequential() and not master.isBlock() and pattern.search(name):
            names.append(name)
    return sorted(names)


def tcl_names(names, suffix=""):
    return " ".join(f"{{{name}{suffix}}}" for name in names)


def check_prefix_to_mask(design, block, parasitics):
    misses = []
    figures = []
    worst = None
    for channel in CHANNELS:
        front = rf"^u_channel{channel}\.u_front\."
        launch = sequential_names(block, re.compile(front + f"({PREFIX_LAUNCH})"))
        capture = sequential_names(block, re.compile(front + f"({PREFIX_CAPTURE})"))
        if not launch or not capture:
            misses.append(f"channel {channel} has {len(launch)} C2 and {len(capture)} M0 prefix registers")
            continue
        group = f"prefix_to_mask_{channel}"
        tcl(design, f"group_path -name {group} -from [get_cells {{{tcl_names(launch)}}}] "
                    f"-to [get_pins {{{tcl_names(capture, '/D')}}}]")
        found = tcl(design, f"""
set found {{}}
foreach end [find_timing_paths -path_group {group} -path_delay max -corner {PREFIX_CORNER} \
    -group_path_count 1000 -endpoint_path_count 1] {{
  lappend found "[expr {{[$end slack] * 1e12}}] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]"
}}
join $found "\\n"
""")
        ends = []
        for line in found.splitlines():
            slack, start, end = line.split(" ", 2)
            ends.append((float(slack), plain(start), plain(end)))
        if not ends:
            misses.append(f"{group} has no timed path at the {PREFIX_CORNER} corner")
            continue
        ends.sort()
        for slack, start, end in ends:
            if slack < PREFIX_SLACK_PS:
                misses.append(f"{end} has {slack:.1f} ps of {PREFIX_CORNER} setup slack from {start}, "
                              f"below {PREFIX_SLACK_PS:.0f} ps")
        slack, start, end = ends[0]
        figures.append(f"channel {channel} {slack:.1f} ps ({start} to {end}, {len(ends)} of {len(capture)} "
                       f"M0 pins timed)")
        if len(ends) < len(capture):
            misses.append(f"{group} times {len(ends)} of its {len(capture)} M0 pins")
        worst = slack if worst is None else min(worst, slack)
    summary = f"worst {PREFIX_CORNER} setup slack {worst:.1f} ps, " if worst is not None else ""
    report("prefix_to_mask", misses, f"{summary}{', '.join(figures)}, at least {PREFIX_SLACK_PS:.0f} ps asked, "
                                     f"parasitics {parasitics}")


# ECO 2 room on the clock leaves
def clock_driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_source(net, sources):
    path = []
    source = None
    while net is not None:
        if net.getId() in sources:
            source = sources[net.getId()]
            break
        path.append(net.getId())
        port = next((bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
        if port is not None:
            source = plain(port.getName())
            break
        driver = clock_driver(net)
        if driver is None:
            break
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()
                  and iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
        if driver.getInst().getMaster().getName().startswith("ICG"):
            inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    for net_id in path:
        sources[net_id] = source
    return source


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# ECO 2 leaves as the ECO stage finds them
# These mirror clock_leaves, leaf_registers and the leaf choice of flow/scripts/eco_patch.tcl and
# must change with them, because the check has to measure the leaves that the stage takes.
STAGE_RULES = ("default", "register")


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def stage_leaves(block, port):
    bterm = block.findBTerm(port)
    source = bterm.getNet() if bterm is not None else None
    if source is None:
        return []
    loads = source.getITerms()
    if len(loads) == 1 and is_buffer(loads[0].getInst()):
        source = loads[0].getInst().findITerm("Y").getNet()
    leaves = []
    queue = [source]
    while queue:
        current = queue.pop(0)
        sinks = 0
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst) and iterm.getMTerm().getName() == "A":
                if inst.findITerm("Y").getNet() is not None:
                    queue.append(inst.findITerm("Y").getNet())
            elif iterm.getMTerm().getName() == "CLK":
                sinks += 1
        if sinks:
            leaves.append(current)
    return leaves or [source]


def leaf_sinks(net):
    registers = 0
    gates = 0
    sinks = 0
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() != "CLK" or iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        sinks += 1
        if master.getName().startswith("ICG"):
            gates += 1
        elif master.isSequential() and not master.isBlock():
            registers += 1
    return registers, gates, sinks


def reach_of(point, inst):
    x, y = centre(inst)
    return abs(x - point[0]) + abs(y - point[1])


# leaves driven by a buffer, in the stage's order, with reach and sinks
def stage_candidates(leaves, point):
    candidates = []
    for leaf in leaves:
        driver = clock_driver(leaf)
        if driver is None or not is_buffer(driver.getInst()):
            continue
        registers, gates, _ = leaf_sinks(leaf)
        candidates.append((leaf, reach_of(point, driver.getInst()), registers, gates))
    return candidates


def stage_choice(leaves, point, register_only):
    best = None
    nearest = None
    for leaf, reach, registers, gates in stage_candidates(leaves, point):
        if register_only and registers == 0:
            continue
        if nearest is None or reach < nearest[1]:
            nearest = (leaf, reach)
        if um(reach) > LEAF_RADIUS_UM:
            continue
        if best is None or (registers, reach) < (best[2], best[1]):
            best = (leaf, reach, registers)
    if best is not None:
        return best[0], best[1], True
    if register_only and nearest is not None:
        return nearest[0], nearest[1], False

    # the default rule falls back on the leaf of the nearest clock sink
    sink = min(((reach_of(point, iterm.getInst()), iterm.getNet()) for leaf in leaves for iterm in leaf.getITerms()
                if iterm.getMTerm().getName() == "CLK" and not iterm.isOutputSignal()),
               key=lambda entry: entry[0], default=None)
    leaf = sink[1] if sink is not None else leaves[0]
    driver = clock_driver(leaf)
    reach = reach_of(point, driver.getInst()) if driver is not None else (sink[0] if sink is not None else math.inf)
    return leaf, reach, False


# The anchor is the mean centre of a unit's registers on any clock, since the register file has no
# core_clk register of its own. Distances are from the anchor to a leaf's driver in x plus y.
# Leaves behind a clock gate are left out, because the ECO 2 flops are clocked in every cycle.
def check_eco_room(block):
    sources = {}
    leaves = {}
    for net in block.getNets():
        driver = clock_driver(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            continue
        registers = [iterm for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "CLK" and is_register(iterm.getInst().getMaster())]
        if registers:
            leaves.setdefault(clock_source(net, sources), []).append((driver.getInst(), len(registers)))

    misses = []
    lines = []
    points = {}
    for place, pattern, clock in ECO_PLACES:
        unit = re.compile(pattern)
        anchors = [centre(inst) for inst in block.getInsts()
                   if is_register(inst.getMaster()) and unit.search(plain(inst.getName()))]
        if not anchors:
            misses.append(f"{place}: no register matches {pattern}")
            continue
        x = sum(point[0] for point in anchors) / len(anchors)
        y = sum(point[1] for point in anchors) / len(anchors)
        points[place] = (x, y)
        if not leaves.get(clock):
            misses.append(f"{place}: {clock} has no leaf driven by a clock buffer")
            continue
        distances = sorted(((abs(centre(driver)[0] - x) + abs(centre(driver)[1] - y), driver, count)
                            for driver, count in leaves[clock]), key=lambda leaf: (leaf[0], leaf[1].getName()))
        nearest_distance, nearest, nearest_count = distances[0]
        near = [leaf for leaf in distances if um(leaf[0]) <= LEAF_RADIUS_UM]
        if not near:
            misses.append(f"{place}: no {clock} leaf within {LEAF_RADIUS_UM:.0f} um, the nearest is "
                          f"{plain(nearest.getName())} at {um(nearest_distance):.1f} um")
            continue
        distance, driver, count = min(near, key=lambda leaf: (leaf[2], leaf[0]))
        room = CLUSTER_SIZE - count
        lines.append(f"{place} ({len(anchors)} registers): nearest {plain(nearest.getName())} at "
                     f"{um(nearest_distance):.1f} um with {nearest_count} registers; best "
                     f"{plain(driver.getName())} at {um(distance):.1f} um, {count} registers, room {room}; "
                     f"within {LEAF_RADIUS_UM:.0f} um: "
                     + ", ".join(f"{plain(leaf[1].getName())} {leaf[2]}" for leaf in near))
        if room < 1:
            misses.append(f"{place}: no leaf within {LEAF_RADIUS_UM:.0f} um has room under the cluster size of "
                          f"{CLUSTER_SIZE} (best {plain(driver.getName())} with {count} registers)")
    counted = " and ".join(f"{len(found)} on {clock or 'no clock port'}"
                           for clock, found in sorted(leaves.items(), key=lambda item: str(item[0])))

    # leaves that the ECO stage may choose
    # Room here counts clock-gate clones as well as registers, because the tree's clusters count
    # every sink. A new flop is taken to stand at its unit's anchor, since its legalised place is
    # known only inside the ECO.
    stage = {clock: stage_leaves(block, clock) for clock in sorted({clock for _, _, clock in ECO_PLACES})}
    for place, pattern, clock in ECO_PLACES:
        if place not in points:
            continue
        if not stage[clock]:
            misses.append(f"{place}: the {clock} port is missing or unconnected")
            continue
        picks = []
        for rule in STAGE_RULES:
            leaf, reach, in_reach = stage_choice(stage[clock], points[place], rule == "register")
            registers, gates, sinks = leaf_sinks(leaf)
            room = CLUSTER_SIZE - sinks
            others = f", {sinks - registers - gates} other sinks" if sinks > registers + gates else ""
            picks.append(f"{rule} {plain(leaf.getName())} at {um(reach):.1f} um"
                         f"{'' if in_reach else ' (none in reach)'}, {registers} registers, {gates} clock-gate "
                         f"clones{others}, room {room}")
            if not in_reach:
                misses.append(f"{place}: the {rule} rule finds no leaf within {LEAF_RADIUS_UM:.0f} um and takes "
                              f"{plain(leaf.getName())} at {um(reach):.1f} um")
            elif room < 1:
                misses.append(f"{place}: the {rule} rule takes {plain(leaf.getName())} with {registers} registers "
                              f"and {gates} clock-gate clones, no room under the cluster size of {CLUSTER_SIZE}")
        gated = [(leaf, gates) for leaf, reach, registers, gates in stage_candidates(stage[clock], points[place])
                 if registers == 0 and gates > 0 and um(reach) <= LEAF_RADIUS_UM]
        lines.append(f"{place}, ECO stage: {'; '.join(picks)}; gate-clone leaves within {LEAF_RADIUS_UM:.0f} um: "
                     + (", ".join(f"{plain(leaf.getName())} {gates}" for leaf, gates in gated) or "none"))
    reached = " and ".join(f"{len(found)} on {clock}" for clock, found in stage.items())
    report("eco_room", misses, f"best ungated leaf within {LEAF_RADIUS_UM:.0f} um of each of {len(ECO_PLACES)} "
                               f"places, cluster size {CLUSTER_SIZE} registers, ungated leaves {counted}; "
                               f"ECO stage leaves {reached}, {' and '.join(STAGE_RULES)} rules, "
                               f"room counting every sink", lines)


# global route overflow
def check_overflow(log_path, route_input):
    misses = []
    summary = ""
    if not os.path.isfile(log_path):
        report("overflow", [f"{log_path} does not exist"], "")
        return
    if not os.path.isfile(route_input):
        misses.append(f"{route_input} does not exist, so the age of {log_path} cannot be judged")
    elif os.path.getmtime(log_path) < os.path.getmtime(route_input):
        misses.append(f"{log_path} is older than {route_input}, so it belongs to an earlier run")
    text = open(log_path, errors="replace").read()
    tables = text.split("Final congestion report")
    total = None
    if len(tables) > 1:
        total = re.search(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", tables[-1], re.M)
    if total is None:
        misses.append(f"{log_path} holds no final congestion report with a Total row")
    else:
        overflow = int(total.group(6))
        summary = (f"total overflow {overflow} (max H {total.group(4)}, max V {total.group(5)}), "
                   f"usage {total.group(3)}% in {log_path}")
        if overflow:
            misses.append(f"{overflow} global routing overflow")
    report("overflow", misses, summary)


# routed wires
def routed_wiring(block, tech):
    levels = [tech.findLayer(name).getRoutingLevel() for name in ROUTING_LAYERS]
    wiring = {"nets": 0, "layers": {}, "reserved": [], "stray": []}

    def keep(layer, box, net, via):
        name = layer.getName()
        wiring["layers"][name] = wiring["layers"].get(name, 0) + 1
        if name == RESERVED_LAYER:
            wiring["reserved"].append((box, net, via))
        level = layer.getRoutingLevel()
        if level > levels[1] or (level < levels[0] and not via):
            wiring["stray"].append((name, box, net, via))

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wiring["nets"] += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if not shape.isVia():
                    keep(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net, False)
                    continue
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        keep(layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), net, True)
    return wiring


def check_reserved_tracks(block, tech, wiring):
    layer = tech.findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None:
        report("m7_tracks", [f"{RESERVED_LAYER} has no tracks"], "")
        return
    tracks = list(grid.getGridX())
    half = layer.getWidth() // 2
    centres = sorted((box.xMin() + box.xMax()) // 2 for box in
                     (obstruction.getBBox() for obstruction in block.getObstructions())
                     if box.getTechLayer() is not None and box.getTechLayer().getName() == RESERVED_LAYER)
    index = {x: position for position, x in enumerate(tracks)}
    phases = {index[x] % 3 for x in centres if x in index}
    if len(phases) != 1:
        report("m7_tracks", [f"the {RESERVED_LAYER} obstructions do not mark exactly one third of the tracks "
                             f"(phases {sorted(phases)})"], "")
        return
    phase = phases.pop()
    reserved = tracks[phase::3]

    misses = []
    if not wiring["nets"]:
        misses.append(f"{arguments.stage} holds no routed signal wire")
    on_track = {}
    for (x0, y0, x1, y1), net, via in wiring["reserved"]:
        first = bisect.bisect_left(reserved, x0 - half + 1)
        if first < len(reserved) and reserved[first] - half < x1:
            key = (net.getName(), reserved[first])
            if key not in on_track:
                on_track[key] = f"{plain(net.getName())} has a {'via' if via else 'wire'} on the reserved track " \
                                f"at x {um(reserved[first]):.3f} um (y {um(y0):.3f} to {um(y1):.3f} um)"
    misses += list(on_track.values())
    report("m7_tracks", misses,
           f"{wiring['nets']} routed nets, {len(wiring['reserved'])} {RESERVED_LAYER} shapes, {len(on_track)} on "
           f"the {len(reserved)} reserved tracks (every third from track {phase})")


def check_routing_layers(tech, wiring, floorplan_verdicts):
    misses = [f"{plain(net.getName())} has a {'via' if via else 'wire'} on {name} at "
              f"({um(box[0]):.3f}, {um(box[1]):.3f}) um" for name, box, net, via in wiring["stray"]]
    if not wiring["nets"]:
        misses.append(f"{arguments.stage} holds no routed signal wire")
    verdict, summary, lines = floorplan_verdicts.get("routing_layers", ("FAIL", "", ["not reported"]))
    if verdict != "PASS":
        misses += [f"flow settings: {line}" for line in lines]
        summary = "missed"
    used = sorted(wiring["layers"], key=lambda name: tech.findLayer(name).getRoutingLevel())
    report("routing_layers", misses, f"flow settings {summary}, signal wiring on "
                                     f"{', '.join(used) if used else 'no layer'}")


def check_pins(floorplan_verdicts):
    verdict, summary, lines = floorplan_verdicts.get("pins", ("FAIL", "", ["not reported"]))
    report("pins", [] if verdict == "PASS" else lines, summary if verdict == "PASS" else "")


def floorplan_check(odb_path, floorplan_path, config_path):
    command = ["openroad", "-exit", "-python", FLOORPLAN_CHECK, "--odb", odb_path, "--floorplan", floorplan_path,
               "--config", config_path, "--chains", ""]
    done = subprocess.run(command, capture_output=True, text=True, timeout=900)
    verdicts = {}
    current = None
    for line in done.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL) (\w+): ?(.*)$", line)
        if match:
            current = match.group(2)
            verdicts[current] = (match.group(1), match.group(3), [])
        elif line.startswith("     ") and current in verdicts:
            verdicts[current][2].append(line.strip())
    if not verdicts:
        tail = (done.stdout + done.stderr).strip().splitlines()[-3:]
        verdicts = {name: ("FAIL", "", [f"the floorplan check gave no verdict (exit {done.returncode}): "
                                        f"{' / '.join(tail)}"]) for name in ("pins", "routing_layers")}
    return verdicts


parser = argparse.ArgumentParser(description="Holds a stage's database to the targets that sign-off does not "
                                             "measure. Exits 1 on any miss and 2 on a missing input.")
parser.add_argument("--stage", default="6_final", help="stage name, such as 6_final or 4_cts")
parser.add_argument("--results", default=RESULTS, help="the flow's results folder")
parser.add_argument("--odb", help="database in place of the stage's")
parser.add_argument("--floorplan", help="scan netlist after the floorplan, by default 2_1_floorplan.odb")
parser.add_argument("--config", default="flow/config.mk", help="flow settings")
parser.add_argument("--spef", help="parasitics in place of the stage's, read for every timed corner")
parser.add_argument("--grt-log", default=f"{LOGS}/5_1_grt.log", help="global route log")
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
parser.add_argument("--only", default=",".join(CHECKS), help=f"comma-separated subset of {', '.join(CHECKS)}")
arguments = parser.parse_args()

selected = [name for name in arguments.only.split(",") if name]
unknown = [name for name in selected if name not in CHECKS]
if unknown:
    parser.error(f"unknown check {', '.join(unknown)}")

odb_path = arguments.odb or os.path.join(arguments.results, f"{arguments.stage}.odb")
floorplan_path = arguments.floorplan or os.path.join(arguments.results, "2_1_floorplan.odb")
sdc_path = os.path.join(arguments.results, f"{arguments.stage}.sdc")
spef_path = arguments.spef or os.path.join(arguments.results, f"{arguments.stage}.spef")
needed = [odb_path, arguments.config]
if "outline" in selected or "pins" in selected or "routing_layers" in selected:
    needed.append(floorplan_path)
if any(name in selected for name in TIMED_CHECKS):
    needed.append(sdc_path)
if arguments.spef:
    needed.append(arguments.spef)
missing = [path for path in needed if not os.path.isfile(path)]
if missing:
    for path in missing:
        print(f"FAIL input: {path} does not exist")
    sys.stdout.flush()
    os._exit(2)

tech = Tech()
design = Design(tech)
libraries = None
# the prefix check alone times the slow corner only, which halves the session's parasitics
timed_corners = CORNERS if "port_clock" in selected else (PREFIX_CORNER,)
if any(name in selected for name in TIMED_CHECKS):
    try:
        libraries = flow_variables(["SLOW_LIB_FILES", "FAST_LIB_FILES", "SET_RC_TCL"], arguments.config)
        read_libraries(design, libraries, timed_corners)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        libraries = None
        library_error = str(error)
design.readDb(odb_path)
block = design.getBlock()
DBU = block.getDbUnitsPerMicron()
print(f"checking {odb_path} ({arguments.stage}): {', '.join(selected)}")
sys.stdout.flush()

if "outline" in selected:
    check_outline(block, floorplan_path, arguments.config)
if "slvt" in selected:
    check_slvt(block)
timed = [name for name in TIMED_CHECKS if name in selected]
if timed:
    checks = {"port_clock": check_port_clock, "prefix_to_mask": check_prefix_to_mask}
    parasitics = None
    if libraries is None:
        timing_error = library_error
    else:
        try:
            parasitics = load_timing(design, sdc_path, spef_path if os.path.isfile(spef_path) else None, libraries,
                                     timed_corners)
        except RuntimeError as error:
            timing_error = str(error)
    for name in timed:
        if parasitics is None:
            report(name, [timing_error], "")
            continue
        try:
            checks[name](design, block, parasitics)
        except (RuntimeError, ValueError) as error:
            report(name, [str(error)], "")
if "eco_room" in selected:
    check_eco_room(block)
if "overflow" in selected:
    check_overflow(arguments.grt_log, os.path.join(arguments.results, "4_cts.odb"))
if "pins" in selected or "routing_layers" in selected:
    floorplan_verdicts = floorplan_check(odb_path, floorplan_path, arguments.config)
if "m7_tracks" in selected or "routing_layers" in selected:
    wiring = routed_wiring(block, block.getDb().getTech())
    if "m7_tracks" in selected:
        check_reserved_tracks(block, block.getDb().getTech(), wiring)
    if "routing_layers" in selected:
        check_routing_layers(block.getDb().getTech(), wiring, floorplan_verdicts)
if "pins" in selected:
    check_pins(floorplan_verdicts)

failed = [name for name, misses in results if misses]
print(f"TARGETS {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
sys.stdout.flush()
os._exit(1 if failed else 0)
