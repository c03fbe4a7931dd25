import argparse
import collections
import os
import re
import subprocess
import sys

from openroad import Design, Tech

RESULTS = "build/pse/results/asap7/pse/base"
CORNERS = ("slow", "fast")
EXPECTED_CLOCKS = ("core_clk", "cfg_clk")
SIGNOFF_SPEF_NAMES = {"slow": "SS.spef", "fast": "FF.spef"}
RISING_FLOPS = re.compile(r"^(DFFH|SDFH)")
GATE_PREFIX = "ICG"
GATE_CLOCK_PIN = "CLK"
# hold at the fast corner is what sign-off asks of it, so setup is reported at the slow corner only
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}
SIDES = {"setup": ("max", "min"), "hold": ("min", "max")}
MACROS = ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64")
FLAVOURS = (("SL", "_ASAP7_75t_SL"), ("L", "_ASAP7_75t_L"), ("R", "_ASAP7_75t_R"))

# register latencies as scripts/check_targets.py takes them
LATENCY_TCL = """
set found {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lappend found "[get_full_name [$pin instance]]|[get_full_name $pin]|$side|[$path arrival]|[$path tag]"
    }
    $paths finish
  }
}
join $found "\\n"
"""
TAG = re.compile(r"^\d+ (\S+) [\^v](?:min|max) (\S+) ([\^v]) \(clock (\w+)\)")

PROCS_TCL = """
namespace eval ::clock_tree {}

proc ::clock_tree::pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $name"
  }
  return $pin
}

# every clock arrival at each pin, either transition
proc ::clock_tree::arrivals {names} {
  set found {}
  foreach name $names {
    set vertex [lindex [[::clock_tree::pin $name] vertices] end]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          lappend found "$name|$side|[$path arrival]|[$path tag]"
        }
        $paths finish
      }
    }
  }
  join $found "\\n"
}

# clock pin behind a register output, through its clock-to-output arc
proc ::clock_tree::launch_pin {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [get_full_name [[$edge from] pin]]
    }
  }
  $edges finish
  return $found
}

proc ::clock_tree::describe {end} {
  set start [get_property $end startpoint]
  set launch ""
  if {![$start is_top_level_port]} {
    set launch [::clock_tree::launch_pin $start]
  }
  set capture [$end target_clk_path]
  # an output budget's clock path ends at its reference register, which captures nothing and gets no CRPR
  set capture_pin [expr {$capture eq "NULL" || $capture eq "" || [$end is_output_delay] ? "" \\
    : [get_full_name [$capture pin]]}]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set crpr ""
  regexp -line {^\\s*(-?[0-9.]+)\\s+-?[0-9.]+\\s+clock reconvergence pessimism\\s*$} $text -> crpr
  return [list [expr {[$end slack] * 1e12}] [get_full_name $start] [get_full_name [get_property $end endpoint]] \\
    $launch $capture_pin \\
    [expr {$start_clock eq "NULL" || $start_clock eq "" ? "" : [get_name $start_clock]}] \\
    [expr {$end_clock eq "NULL" || $end_clock eq "" ? "" : [get_name $end_clock]}] \\
    [$end check_role] $crpr]
}

proc ::clock_tree::worst {side {clock ""}} {
  if {$clock eq ""} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set registers [all_registers -clock $clock]
    set ends [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 \\
      -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    return ""
  }
  ::clock_tree::describe [lindex $ends 0]
}
"""


GROUPS_TCL = """
namespace eval ::clock_tree {
  variable cells
  variable end
}

proc ::clock_tree::matching {objects pattern} {
  set found {}
  foreach object $objects {
    if {[regexp -- $pattern [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

proc ::clock_tree::without {objects excluded} {
  set skip {}
  foreach object $excluded {
    dict set skip [get_full_name $object] 1
  }
  set kept {}
  foreach object $objects {
    if {![dict exists $skip [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}

proc ::clock_tree::gates {clock} {
  set found {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set pin [get_pins -quiet [get_full_name $gate]/CLK]
    if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
      lappend found $gate
    }
  }
  return $found
}

proc ::clock_tree::group_worst {side options} {
  variable cells
  variable end
  set arguments {}
  foreach {option name} $options {
    lappend arguments $option $cells($name)
  }
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1 \\
    -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  join [::clock_tree::describe $end] |
}

proc ::clock_tree::data_points {} {
  variable end
  set found {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set master [expr {[$pin is_top_level_port] ? "" : [get_property [$pin instance] ref_name]}]
    lappend found "[get_full_name $pin]|$master|[get_property $pin direction]"
  }
  join $found "\\n"
}

proc ::clock_tree::end_report {} {
  variable end
  sta::redirect_string_begin
  sta::report_path_end $end
  sta::redirect_string_end
}
"""

# cell, port and clock sets of the path groups, built in this order
GROUP_SETS = (
    ("macros", "concat {*}[lmap master {%s} {get_cells -quiet -filter \"ref_name == $master\"}]" % " ".join(MACROS)),
    ("registers", "without [all_registers -cells -clock core_clk] $cells(macros)"),
    ("launches", "concat $cells(registers) $cells(macros)"),
    ("gates", "gates core_clk"),
    ("ends", "concat $cells(registers) $cells(gates)"),
    ("readout", r"matching $cells(registers) {^u_channel\d+\.u_back\.u_readout\.}"),
    ("crossbar", r"matching $cells(registers) {^u_channel\d+\.u_front\.u_crossbar\.}"),
    ("heap_writer", r"matching $cells(registers) {^u_channel\d+\.u_front\.u_heap_writer\.}"),
    ("offset", r"matching $cells(registers) {^u_channel\d+\.u_front\.u_heap_writer\.offset_q}"),
    ("prefix", r"matching $cells(registers) {^u_channel\d+\.u_front\.u_prefix_loop\.(prefix_q|match_q)}"),
    ("internal_starts", "without $cells(registers) $cells(crossbar)"),
    ("internal_ends", "concat [without $cells(registers) [concat $cells(readout) $cells(crossbar) $cells(offset) "
                      "$cells(prefix)]] $cells(gates)"),
    ("inputs", "without [all_inputs] [concat {*}[lmap clock [all_clocks] {get_property $clock sources}] "
               "[get_ports {scan_en s_axil_*}]]"),
    ("outputs", "without [all_outputs] [get_ports s_axil_*]"),
    ("register_inputs", "matching [all_inputs] {^s_axil_}"),
    ("register_outputs", "matching [all_outputs] {^s_axil_}"),
    ("core_clk", "get_clocks core_clk"),
    ("cfg_clk", "get_clocks cfg_clk"),
)

# label, definition, find_timing_paths options on the sets above
PATH_GROUPS = (
    ("internal", "core_clk registers to core_clk registers and clock gates, starting outside the macros and the "
                 "crossbar, ending outside the macros, readout, crossbar and both loops",
     ("-from", "internal_starts", "-to", "internal_ends")),
    ("input", "input ports but clocks, scan_en and s_axil_* to core_clk registers and clock gates",
     ("-from", "inputs", "-to", "ends")),
    ("output", "core_clk registers to output ports but s_axil_*", ("-from", "registers", "-to", "outputs")),
    ("core_clk to cfg_clk", "launched by core_clk, captured by cfg_clk", ("-from", "core_clk", "-to", "cfg_clk")),
    ("cfg_clk to core_clk", "launched by cfg_clk, captured by core_clk", ("-from", "cfg_clk", "-to", "core_clk")),
    ("SRAM output", f"from a macro ({', '.join(MACROS)})", ("-from", "macros")),
    ("SRAM input", "to a macro input", ("-to", "macros")),
    ("readout", "core_clk registers and macros to u_channel*.u_back.u_readout.* registers",
     ("-from", "launches", "-to", "readout")),
    ("crossbar", "core_clk registers and macros to u_channel*.u_front.u_crossbar.* registers (both byte shifts)",
     ("-from", "launches", "-to", "crossbar")),
    ("crossbar to heap writer", "u_channel*.u_front.u_crossbar.* registers to u_channel*.u_front.u_heap_writer.* "
                                "registers (the rotate into staging)", ("-from", "crossbar", "-to", "heap_writer")),
    ("heap offset loop", "u_channel*.u_front.u_heap_writer.offset_q* to the same registers",
     ("-from", "offset", "-to", "offset")),
    ("prefix loop", "u_channel*.u_front.u_prefix_loop.(prefix_q|match_q)* to the same registers",
     ("-from", "prefix", "-to", "prefix")),
    ("register port in", "from s_axil_* input ports", ("-from", "register_inputs")),
    ("register port out", "to s_axil_* output ports", ("-to", "register_outputs")),
)
REPORT_LINE = re.compile(r"^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)")
ARRIVAL_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+data arrival time")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# An uncaught Tcl error ends the Python session with a crash, so every command runs under catch.
def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::clock_tree_result") != "0":
        raise Failure(f"{command.strip().splitlines()[0]}: {design.evalTclString('set ::clock_tree_result')}")
    return design.evalTclString("set ::clock_tree_result")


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
        raise Failure(f"the flow gives no {', '.join(missing)} ({done.stderr.strip()[-200:]})")
    absent = [path for name in names if name.endswith("_LIB_FILES") for path in values[name]
              if not os.path.isfile(path)]
    if absent:
        raise Failure(f"Liberty file {absent[0]} does not exist" + (f" (and {len(absent) - 1} more)"
                                                                   if len(absent) > 1 else ""))
    return values


def is_register(master):
    return master.isSequential() and not master.isBlock() and not master.getName().startswith(GATE_PREFIX)


def routed_nets(block):
    return sum(1 for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire())


def load_timing(design, corner, sdc_path, spef_path, libraries):
    if spef_path:
        # sign-off's files name their own divider, which differs where flat names hold a slash
        divider = next((line.split()[1] for line in open(spef_path, errors="replace")
                        if line.startswith("*DIVIDER")), "/")
        tcl(design, f"sta::set_path_divider {{{divider}}}")
        tcl(design, f"read_spef -corner {corner} {spef_path}")
        tcl(design, "sta::set_path_divider /")
        parasitics = f"extracted ({spef_path})"
    # The source constraints refer their port budgets to the register nearest the tree's mean arrival, which they
    # measure only on a built tree, so the flag is set and the SPEF read before them.
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {sdc_path}")
    tcl(design, "set_propagated_clock [all_clocks]")
    # the functional mode as sign-off times it: the flow's constraints leave scan_en free for hold repair
    tcl(design, "set_case_analysis 0 [get_ports scan_en]")
    if not spef_path:
        # clock wires on M5, as the clock tree stage estimates them
        tcl(design, f"source {libraries['SET_RC_TCL'][0]}")
        tcl(design, "set_wire_rc -clock -layer M5")
        tcl(design, "estimate_parasitics -placement")
        parasitics = f"placement estimate (no {arguments.stage}.spef)"
    tcl(design, PROCS_TCL)
    tcl(design, "sta::set_report_path_format full_clock_expanded")
    tcl(design, "sta::set_report_path_digits 3")
    tcl(design, "sta::worst_slack_cmd max")
    return parasitics


def clocks_of(design):
    clocks = {}
    for line in tcl(design, "join [lmap clock [all_clocks] {list [get_name $clock] "
                            "[get_full_name [get_property $clock sources]] [$clock waveform]}] \\n").splitlines():
        name, source, rise, fall = line.replace("{", "").replace("}", "").split()
        clocks[name] = {"source": source, "edges": {"^": float(rise) * 1e12, "v": float(fall) * 1e12}}
    if not clocks:
        raise Failure("the constraints define no clock")
    return clocks


# clock-tree cells from the clock port to a pin, nearest the port first
class Tree:
    def __init__(self, block):
        self.block = block
        self.upstream = {}
        self.instances = {plain(inst.getName()): inst for inst in block.getInsts()}

    def driver(self, net):
        return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)

    def clock_input(self, inst):
        if inst.getMaster().getName().startswith(GATE_PREFIX):
            pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == GATE_CLOCK_PIN]
        else:
            pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                    and iterm.getSigType() not in ("POWER", "GROUND")]
        if len(pins) != 1:
            raise Failure(f"{plain(inst.getName())} ({inst.getMaster().getName()}) has "
                          f"{len(pins)} clock inputs on the tree")
        return pins[0]

    # (port, [(instance, input pin, output pin)]) above a net, each net's answer kept for its siblings
    def above(self, net):
        trail = []
        seen = set()
        while net.getId() not in self.upstream:
            if net.getId() in seen:
                raise Failure(f"the clock net {plain(net.getName())} lies on a loop")
            seen.add(net.getId())
            port = next((bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
            if port is not None:
                self.upstream[net.getId()] = (plain(port.getName()), [])
                break
            driver = self.driver(net)
            if driver is None:
                raise Failure(f"the clock net {plain(net.getName())} has no driver")
            inst = driver.getInst()
            if is_register(inst.getMaster()) or inst.getMaster().isBlock():
                raise Failure(f"the clock net {plain(net.getName())} is driven by {plain(inst.getName())}")
            entry = self.clock_input(inst)
            trail.append((net, (inst, entry, driver)))
            net = entry.getNet()
            if net is None:
                raise Failure(f"{plain(inst.getName())}/{entry.getMTerm().getName()} is not connected")
        port, cells = self.upstream[net.getId()]
        for below, cell in reversed(trail):
            cells = cells + [cell]
            self.upstream[below.getId()] = (port, cells)
        return port, cells

    def chain(self, iterm):
        net = iterm.getNet()
        if net is None:
            raise Failure(f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} is not connected")
        return self.above(net)


def clock_pin_of(inst):
    found = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"
             or iterm.getMTerm().getName() == "CLK"]
    return found[0] if len(found) == 1 else None


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def register_latencies(design, block, corner, clocks):
    bounds = {}
    other = collections.Counter()
    for line in tcl(design, LATENCY_TCL).splitlines():
        inst, pin, side, arrival, tag = line.split("|", 4)
        match = TAG.match(tag)
        if not match or match.group(1) != corner:
            continue
        clock, edge, kind = match.group(2), match.group(3), match.group(4)
        if kind != "prop":
            other[f"{clock} ideal"] += 1
            continue
        latency = float(arrival) * 1e12 - clocks[clock]["edges"][edge]
        entry = bounds.setdefault(plain(inst), {}).setdefault(clock, {})
        entry[side] = min(entry.get(side, latency), latency) if side == "min" else max(entry.get(side, latency),
                                                                                       latency)
    return bounds, other


def register_section(design, block, corner, clocks, failures):
    bounds, ideal = register_latencies(design, block, corner, clocks)
    for what, count in ideal.items():
        failures.append(f"{count} register arrivals of {what}")
    tree = Tree(block)
    sources = {properties["source"]: name for name, properties in clocks.items()}
    groups = {}
    problems = collections.Counter()
    examples = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_register(master):
            continue
        name = plain(inst.getName())
        try:
            if not RISING_FLOPS.match(master.getName()):
                raise Failure(f"{name} ({master.getName()}) is not a rising-edge flop")
            iterm = clock_pin_of(inst)
            if iterm is None:
                raise Failure(f"{name} ({master.getName()}) has no single clock pin")
            port, cells = tree.chain(iterm)
            clock = sources.get(port)
            if clock is None:
                raise Failure(f"{name} is clocked from {port}, which carries no clock")
            timed = bounds.get(name, {})
            if set(timed) != {clock}:
                raise Failure(f"{name} is reached from port {port} but timed on "
                              f"{', '.join(sorted(timed)) or 'no clock'}")
            if set(timed[clock]) != {"min", "max"}:
                raise Failure(f"{name} has no early and late arrival of {clock}")
        except Failure as error:
            text = str(error)
            kind = re.sub(r"\S*[\[\]_.]\S*", "X", text)
            problems[kind] += 1
            examples.setdefault(kind, text)
            continue
        gated = any(cell.getMaster().getName().startswith(GATE_PREFIX) for cell, entry, output in cells)
        early, late = timed[clock]["min"], timed[clock]["max"]
        groups.setdefault((clock, gated), []).append((name, len(cells), early, late))
    for kind, count in problems.items():
        failures.append(f"{count} register{'s' if count > 1 else ''} not measured, for example: {examples[kind]}")
    for clock in EXPECTED_CLOCKS:
        if not any(key[0] == clock for key in groups):
            failures.append(f"{clock} reaches no register that could be measured")
    return groups


def latency_lines(groups):
    lines = ["register clock-pin latency (ps), each register midway between its early and late arrival",
             f"{'clock':<9} {'registers':<9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} "
             f"{'early mean':>10} {'late mean':>9} {'spread':>7}"]
    figures = {}
    for clock in sorted({key[0] for key in groups}):
        for label, members in (("gated", groups.get((clock, True), [])), ("ungated", groups.get((clock, False), [])),
                               ("all", groups.get((clock, True), []) + groups.get((clock, False), []))):
            if not members:
                lines.append(f"{clock:<9} {label:<9} {0:>6}")
                continue
            middle = [(early + late) / 2 for name, levels, early, late in members]
            mean = sum(middle) / len(middle)
            early_mean = sum(entry[2] for entry in members) / len(members)
            late_mean = sum(entry[3] for entry in members) / len(members)
            lines.append(f"{clock:<9} {label:<9} {len(members):>6} {min(middle):>7.1f} {mean:>7.1f} "
                         f"{max(middle):>7.1f} {early_mean:>10.1f} {late_mean:>9.1f} "
                         f"{max(middle) - min(middle):>7.1f}")
            figures[(clock, label)] = (min(middle), mean, max(middle))
    return lines, figures


def level_lines(groups):
    lines = ["clock-tree levels: buffers, inverters and clock gates from the clock port to the register clock pin",
             f"{'clock':<9} {'registers':<9} {'count':>6} {'min':>4} {'max':>4}  histogram (levels: registers)"]
    figures = {}
    for clock in sorted({key[0] for key in groups}):
        for label, members in (("gated", groups.get((clock, True), [])), ("ungated", groups.get((clock, False), []))):
            if not members:
                lines.append(f"{clock:<9} {label:<9} {0:>6}")
                continue
            counts = collections.Counter(entry[1] for entry in members)
            lines.append(f"{clock:<9} {label:<9} {len(members):>6} {min(counts):>4} {max(counts):>4}  "
                         + "  ".join(f"{levels}: {count}" for levels, count in sorted(counts.items())))
            figures[(clock, label)] = (min(counts), max(counts))
    return lines, figures


def rising_arrivals(design, names, corner, clock, edges):
    found = {}
    for line in tcl(design, f"::clock_tree::arrivals {{{' '.join('{' + name + '}' for name in names)}}}").splitlines():
        name, side, arrival, tag = line.split("|", 3)
        match = TAG.match(tag)
        if not match or match.group(1) != corner or match.group(2) != clock or match.group(3) != "^":
            continue
        value = float(arrival) * 1e12 - edges["^"]
        key = (name, side)
        found[key] = min(found.get(key, value), value) if side == "min" else max(found.get(key, value), value)
    return found


# one side's clock path: [(label, pin name for the timer, cell or None)], port first
def clock_path(block, tree, pin):
    inst_name, _, terminal = pin.rpartition("/")
    inst = tree.instances.get(plain(inst_name))
    if inst is None or inst.findITerm(terminal) is None:
        raise Failure(f"the database has no pin {plain(pin)}")
    port, cells = tree.chain(inst.findITerm(terminal))
    points = [(port, port, None)]
    for cell, entry, output in cells:
        points.append((plain(cell.getName()), pin_name(output), cell))
    points.append((plain(pin), pin, None))
    return port, points


def path_section(design, block, tree, corner, clocks, check, record, title):
    slack, start, end, launch, capture, start_clock, end_clock, role, crpr = record
    launch_side, capture_side = SIDES[check]
    lines = [f"{title}: slack {slack:+.1f} ps, {plain(start)} ({start_clock or 'no clock'}) to {plain(end)} "
             f"({end_clock or 'no clock'}, {role})"]
    figures = {"slack": slack, "crpr": None, "common": None}
    if not crpr:
        raise Failure(f"{title}: the timer reports no clock reconvergence pessimism line")
    # the credit is printed with the sign it has on the required time, negative for hold
    crpr = abs(float(crpr))
    if not launch or not capture:
        lines.append(f"  launch clock path {'inside' if launch else 'outside'} the block, capture clock path "
                     f"{'inside' if capture else 'outside'}, so no common point; CRPR {crpr:.1f} ps")
        figures["crpr"] = crpr
        return lines, figures

    sides = {}
    for label, pin, clock, side in (("launch", launch, start_clock, launch_side),
                                    ("capture", capture, end_clock, capture_side)):
        port, points = clock_path(block, tree, pin)
        if clocks.get(clock, {}).get("source") != port:
            raise Failure(f"{title}: {plain(pin)} is reached from port {port}, not from {clock}'s source")
        arrivals = rising_arrivals(design, [point[1] for point in points], corner, clock, clocks[clock]["edges"])
        missing = [point[0] for point in points if (point[1], side) not in arrivals]
        if missing:
            raise Failure(f"{title}: no {side} arrival of {clock} at {', '.join(missing[:3])}")
        sides[label] = (clock, side, points, {point[1]: arrivals[(point[1], side)] for point in points})

    for label in ("launch", "capture"):
        clock, side, points, times = sides[label]
        cells = " > ".join(point[0] for point in points[1:-1])
        lines.append(f"  {label} clock path ({clock}, {'late' if side == 'max' else 'early'}), "
                     f"{len(points) - 2} cells, {times[points[-1][1]]:.1f} ps at {plain(points[-1][0])}: "
                     f"{points[0][0]} > {cells or '(none)'}")

    launch_points = sides["launch"][2]
    capture_points = sides["capture"][2]
    if sides["launch"][0] != sides["capture"][0] or launch_points[0][0] != capture_points[0][0]:
        lines.append(f"  the two clock paths start at different ports, so no common point; CRPR {crpr:.1f} ps")
        figures["crpr"] = crpr
        return lines, figures

    shared = 0
    for first, second in zip(launch_points[:-1], capture_points[:-1]):
        if first[1] != second[1]:
            break
        shared += 1
    common = launch_points[shared - 1]
    common_cells = shared - 1
    late = max(sides["launch"][3][common[1]], sides["capture"][3][common[1]])
    early = min(sides["launch"][3][common[1]], sides["capture"][3][common[1]])
    common_text = (f"{common[0]} ({common[2].getMaster().getName()})" if common[2] is not None
                   else f"port {common[0]}")
    lines.append(f"  common point {common_text}, {common_cells} common cell{'s' if common_cells != 1 else ''}, "
                 f"late {late:.1f} ps and early {early:.1f} ps there")
    uncommon = {}
    for label in ("launch", "capture"):
        clock, side, points, times = sides[label]
        count = len(points) - 1 - shared
        delay = times[points[-1][1]] - times[common[1]]
        uncommon[label] = (count, delay)
        lines.append(f"  {label} side: {count} uncommon cell{'s' if count != 1 else ''}, {delay:.1f} ps "
                     f"({'late' if side == 'max' else 'early'}) from the common point to {plain(points[-1][0])}")
    lines.append(f"  CRPR reported by the timer {crpr:.1f} ps, late minus early at the common point "
                 f"{late - early:.1f} ps")
    if abs(crpr - (late - early)) > 0.5:
        raise Failure(f"{title}: the timer's CRPR of {crpr:.1f} ps is not the {late - early:.1f} ps between late "
                      f"and early arrival at {common_text}, so the common point is wrong")
    figures.update({"crpr": crpr, "common": common_text, "common_cells": common_cells, "uncommon": uncommon})
    return lines, figures


def paths(design, block, corner, clocks, failures):
    tree = Tree(block)
    lines = []
    summary = []
    for check in CHECKS[corner]:
        side = "max" if check == "setup" else "min"
        try:
            record = tcl(design, f"join [::clock_tree::worst {side}] |")
            if not record:
                raise Failure(f"no timed {check} path at the {corner} corner")
            entries = [parse_record(record)]
            start_clock, end_clock = entries[0][5], entries[0][6]
            if not (entries[0][3] and entries[0][4] and start_clock == end_clock):
                within = []
                for clock in EXPECTED_CLOCKS:
                    found = tcl(design, f"join [::clock_tree::worst {side} {clock}] |")
                    if found:
                        within.append(parse_record(found))
                if not within:
                    raise Failure(f"no timed {check} path between two registers of one clock")
                entries.append(min(within, key=lambda entry: entry[0]))
        except Failure as error:
            failures.append(str(error))
            continue
        for index, record in enumerate(entries):
            title = (f"worst {check} path" if index == 0 else f"worst {check} path between two registers of one clock")
            try:
                section, figures = path_section(design, block, tree, corner, clocks, check, record, title)
            except Failure as error:
                failures.append(str(error))
                continue
            lines += section + [""]
            text = f"{title} {figures['slack']:+.1f} ps"
            if figures.get("uncommon"):
                text += (f", {figures['common_cells']} common cells, uncommon {figures['uncommon']['launch'][0]}/"
                         f"{figures['uncommon']['capture'][0]} cells and {figures['uncommon']['launch'][1]:.1f}/"
                         f"{figures['uncommon']['capture'][1]:.1f} ps (launch/capture)")
            text += f", CRPR {figures['crpr']:.1f} ps"
            summary.append(text)
    return lines, summary


# data-path cells from the launching one, and the delay from its clock pin or input port
def data_path(design, record):
    start, launch = plain(record[1]), plain(record[3])
    cells = []
    for line in tcl(design, "::clock_tree::data_points").splitlines():
        pin, master, direction = line.split("|")
        name = plain(pin).rpartition("/")[0]
        if master and direction == "output" and (not cells or cells[-1][0] != name):
            cells.append((name, master))
    begin = None
    for line in tcl(design, "::clock_tree::end_report").splitlines():
        arrival = ARRIVAL_LINE.match(line)
        if arrival:
            if begin is None:
                break
            return cells, float(arrival.group(1)) - begin
        point = REPORT_LINE.match(line)
        if point and begin is None and point.group(2) == (launch or start):
            begin = float(point.group(1))
    raise Failure(f"the timer's report of the path from {start} shows no launch at {launch or start}")


def flavour_mix(cells):
    counts = collections.Counter()
    others = collections.Counter()
    for name, master in cells:
        flavour = next((label for label, suffix in FLAVOURS if master.endswith(suffix)), None)
        if flavour:
            counts[flavour] += 1
        else:
            others[master] += 1
    return "/".join(str(counts[label]) for label, suffix in FLAVOURS), \
        ", ".join(f"{master}" + (f" x{count}" if count > 1 else "") for master, count in sorted(others.items()))


def group_sets(design, failures):
    tcl(design, GROUPS_TCL)
    empty = set()
    for name, expression in GROUP_SETS:
        try:
            count = tcl(design, f"namespace eval ::clock_tree {{set cells({name}) [{expression}]; "
                                f"llength $cells({name})}}")
        except Failure as error:
            failures.append(f"the set {name} cannot be built: {error}")
            empty.add(name)
            continue
        if count == "0":
            failures.append(f"the set {name} matches nothing: {expression}")
            empty.add(name)
    return empty


def group_rows(design, block, corner, clocks, failures):
    tree = Tree(block)
    empty = group_sets(design, failures)
    rows = []
    details = []
    for check in CHECKS[corner]:
        side = "max" if check == "setup" else "min"
        for label, definition, options in PATH_GROUPS:
            title = f"{label} {check}"
            missing = sorted(set(options[1::2]) & empty)
            if missing:
                failures.append(f"{title}: no path, since the set {' and '.join(missing)} is empty")
                continue
            try:
                record = tcl(design, f"::clock_tree::group_worst {side} {{{' '.join(options)}}}")
                if not record:
                    raise Failure(f"{title}: the timer finds no path {' '.join(options)}")
                record = parse_record(record)
                cells, delay = data_path(design, record)
                section, figures = path_section(design, block, tree, corner, clocks, check, record, title)
            except Failure as error:
                failures.append(str(error))
                continue
            rows.append((label, check, record, figures, cells, delay))
            details += section + [""]
    return rows, details


def group_lines(rows):
    header = ("group", "check", "slack", "clocks", "cells", "SL/L/R", "macros", "data", "common point",
              "common cells", "uncommon cells", "uncommon ps", "CRPR", "startpoint", "endpoint")
    table = [header]
    for label, check, record, figures, cells, delay in rows:
        slack, start, end, launch, capture, start_clock, end_clock, role, crpr = record
        clock_text = (start_clock or "none") if start_clock == end_clock else \
            f"{start_clock or 'none'} > {end_clock or 'none'}"
        mix, others = flavour_mix(cells)
        if figures.get("uncommon"):
            launch_side, capture_side = figures["uncommon"]["launch"], figures["uncommon"]["capture"]
            clock_figures = (figures["common"], str(figures["common_cells"]),
                             f"{launch_side[0]}/{capture_side[0]}", f"{launch_side[1]:.1f}/{capture_side[1]:.1f}")
        else:
            clock_figures = ("-", "-", "-", "-")
        table.append((label, check, f"{slack:+.1f}", clock_text, str(len(cells)), mix, others or "-", f"{delay:.1f}")
                     + clock_figures + (f"{figures['crpr']:.1f}", plain(start), plain(end)))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    numeric = {2, 4, 7, 9, 10, 11, 12}
    return ["  ".join(cell.rjust(width) if column in numeric else cell.ljust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in table]


def parse_record(record):
    values = record.split("|")
    if len(values) != 9:
        raise Failure(f"the timer's path description has {len(values)} fields, not 9: {record[:200]}")
    values[0] = float(values[0])
    return values


parser = argparse.ArgumentParser(description="Reports each clock's register latency and tree levels, and the clock "
                                             "paths, common point and CRPR of the worst functional setup and hold "
                                             "paths, at one corner, or with --groups the worst path of each path "
                                             "group. Exits 1 when a section or group cannot be computed and 2 on a "
                                             "missing input.")
parser.add_argument("--stage", default="6_final")
parser.add_argument("--results", default=RESULTS, help="the flow's results folder")
parser.add_argument("--odb", help="database in place of the stage's")
parser.add_argument("--sdc", help="constraints in place of the stage's")
parser.add_argument("--spef", help="parasitics in place of the stage's")
parser.add_argument("--spef-dir", help="sign-off's parasitics folder, one SPEF a corner (SS.spef, FF.spef)")
parser.add_argument("--corner", default="slow", choices=CORNERS)
parser.add_argument("--config", default="flow/config.mk", help="flow settings")
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
parser.add_argument("--out", help="report to write, by default in the variant's reports folder")
parser.add_argument("--groups", action="store_true", help="in place of the clock-tree report, table the worst path "
                                                          "of each path group with its clock paths and data path")
arguments = parser.parse_args()

results = os.path.normpath(arguments.results)
variant = os.path.basename(results)
out_path = arguments.out or os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(results)))),
                                         "reports", "asap7", "pse", variant,
                                         f"{arguments.stage}_{'path_groups' if arguments.groups else 'clock_tree'}_"
                                         f"{arguments.corner}.rpt")
odb_path = arguments.odb or os.path.join(results, f"{arguments.stage}.odb")
sdc_path = arguments.sdc or os.path.join(results, f"{arguments.stage}.sdc")
stage_spef = os.path.join(results, f"{arguments.stage}.spef")
if arguments.spef:
    spef_path = arguments.spef
elif arguments.spef_dir:
    spef_path = os.path.join(arguments.spef_dir, SIGNOFF_SPEF_NAMES[arguments.corner])
else:
    spef_path = stage_spef if os.path.isfile(stage_spef) else None
missing = [path for path in (odb_path, sdc_path, arguments.config, spef_path) if path and not os.path.isfile(path)]
if missing:
    for path in missing:
        print(f"FAIL input: {path} does not exist")
    sys.stdout.flush()
    os._exit(2)
if spef_path and os.path.getmtime(spef_path) < os.path.getmtime(odb_path):
    print(f"FAIL input: {spef_path} is older than {odb_path}")
    sys.stdout.flush()
    os._exit(2)

tech = Tech()
design = Design(tech)
try:
    libraries = flow_variables([f"{arguments.corner.upper()}_LIB_FILES", "SET_RC_TCL"], arguments.config)
    tcl(design, f"define_corners {arguments.corner}")
    for library in libraries[f"{arguments.corner.upper()}_LIB_FILES"]:
        tcl(design, f"read_liberty -corner {arguments.corner} {library}")
except (Failure, subprocess.TimeoutExpired) as error:
    print(f"FAIL input: {error}")
    sys.stdout.flush()
    os._exit(2)
design.readDb(odb_path)
block = design.getBlock()
if spef_path is None and routed_nets(block):
    print(f"FAIL input: {odb_path} is routed and has no SPEF ({stage_spef}, --spef or --spef-dir)")
    sys.stdout.flush()
    os._exit(2)

failures = []
lines = []
try:
    parasitics = load_timing(design, arguments.corner, sdc_path, spef_path, libraries)
    clocks = clocks_of(design)
except (Failure, ValueError) as error:
    print(f"FAIL {arguments.corner}: {error}")
    sys.stdout.flush()
    os._exit(1)
lines.append(f"{'path groups' if arguments.groups else 'clock tree'} of {arguments.stage} ({odb_path}) at the "
             f"{arguments.corner} corner, functional mode (scan_en 0 on {sdc_path}), parasitics {parasitics}")
lines.append("")

if arguments.groups:
    rows, details = group_rows(design, block, arguments.corner, clocks, failures)
    lines.append("groups")
    lines += [f"  {label}: {definition}" for label, definition, options in PATH_GROUPS]
    lines.append("")
    lines.append("worst path of each group (ps): cells and SL/L/R count the data path's cells from the launching one, "
                 "data is its delay from the launch clock pin or input port, uncommon is launch/capture")
    lines += group_lines(rows) + [""]
    lines += details
    for label, check, record, figures, cells, delay in rows:
        lines.append(f"SUMMARY {arguments.corner} {check} {label} {record[0]:+.1f} ps")
    verdict = "PATH GROUPS"
else:
    groups = register_section(design, block, arguments.corner, clocks, failures)
    latency, latency_figures = latency_lines(groups)
    levels, level_figures = level_lines(groups)
    lines += latency + [""] + levels + [""]
    path_lines, path_summary = paths(design, block, arguments.corner, clocks, failures)
    lines += path_lines

    for clock in EXPECTED_CLOCKS:
        if (clock, "all") in latency_figures:
            low, mean, high = latency_figures[(clock, "all")]
            gated = level_figures.get((clock, "gated"))
            ungated = level_figures.get((clock, "ungated"))
            lines.append(f"SUMMARY {arguments.corner} {clock}: latency {low:.1f} / {mean:.1f} / {high:.1f} ps, "
                         f"levels {'%d to %d' % gated if gated else 'none'} gated and "
                         f"{'%d to %d' % ungated if ungated else 'none'} ungated")
    for text in path_summary:
        lines.append(f"SUMMARY {arguments.corner} {text}")
    verdict = "CLOCK TREE"
for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append(f"{verdict} {arguments.corner} {'FAIL' if failures else 'DONE'}")
text = "\n".join(lines) + "\n"
os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
with open(out_path, "w") as out:
    out.write(text)
print(text, end="")
print(f"written to {out_path}")
sys.stdout.flush()
os._exit(1 if failures else 0)
