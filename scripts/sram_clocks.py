import argparse
import os
import re
import subprocess
import sys

from openroad import Design, Tech

RESULTS = "build/pse/results/asap7/pse/base"
CORNERS = ("slow", "fast", "typical")
CLOCK_PIN_NAMES = ("clk", "wclk", "rclk")
EXPECTED_MACROS = 20
EXPECTED_CLOCK_PINS = 24
SPEC_EARLY = (-30.0, -20.0)
RISING_FLOPS = re.compile(r"^(DFFH|SDFH)")

# register latencies as scripts/check_targets.py takes them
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

PROCS_TCL = """
namespace eval ::sram_clocks {}

proc ::sram_clocks::pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $name"
  }
  return $pin
}

proc ::sram_clocks::arrivals {name} {
  set vertex [lindex [[::sram_clocks::pin $name] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lappend found "$side [$path arrival] [$path tag]"
    }
    $paths finish
  }
  join $found "\\n"
}

proc ::sram_clocks::launches {name} {
  set vertex [lindex [[::sram_clocks::pin $name] vertices] 0]
  set count 0
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "Reg Clk to Q"} {
      incr count
    }
  }
  $edges finish
  return $count
}

proc ::sram_clocks::describe {ends} {
  set found {}
  foreach end $ends {
    set capture [$end target_clk_path]
    set clock_pin [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_full_name [$capture pin]]}]
    lappend found "[expr {[$end slack] * 1e12}] [get_full_name [$end pin]] $clock_pin [get_full_name [[[$end path] start_path] pin]]"
  }
  join $found "\\n"
}

proc ::sram_clocks::captured {names side} {
  set pins [lmap name $names {::sram_clocks::pin $name}]
  ::sram_clocks::describe [find_timing_paths -to $pins -path_delay $side -group_path_count 1000000 \\
    -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc ::sram_clocks::launched {name side} {
  ::sram_clocks::describe [find_timing_paths -from [::sram_clocks::pin $name] -path_delay $side \\
    -group_path_count 1 -endpoint_path_count 1]
}
"""


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# An uncaught Tcl error ends the Python session with a crash, so every command runs under catch.
def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::sram_result") != "0":
        raise Failure(f"{command.strip().splitlines()[0]}: {design.evalTclString('set ::sram_result')}")
    return design.evalTclString("set ::sram_result")


def braced(names):
    return " ".join(f"{{{name}}}" for name in names)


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
    return values


def is_register(master):
    return master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG")


def load_timing(design, corner, sdc_path, spef_path):
    variable = f"{corner.upper()}_LIB_FILES"
    libraries = flow_variables([variable], arguments.config)[variable]
    tcl(design, f"define_corners {corner}")
    for library in libraries:
        tcl(design, f"read_liberty -corner {corner} {library}")
    design.readDb(odb_path)
    tcl(design, f"read_sdc {sdc_path}")
    tcl(design, "set_propagated_clock [all_clocks]")
    # sign-off's files name their own divider, which differs where flat names hold a slash
    divider = next((line.split()[1] for line in open(spef_path, errors="replace")
                    if line.startswith("*DIVIDER")), "/")
    tcl(design, f"sta::set_path_divider {{{divider}}}")
    tcl(design, f"read_spef -corner {corner} {spef_path}")
    tcl(design, "sta::set_path_divider /")
    tcl(design, PROCS_TCL)
    tcl(design, "sta::worst_slack_cmd max")
    return len(libraries)


def edge_times(design):
    times = {}
    for line in tcl(design, "join [lmap clock [all_clocks] {list [get_name $clock] [$clock waveform]}] \\n").splitlines():
        name, rise, fall = line.replace("{", "").replace("}", "").split()
        times[name] = {"^": float(rise) * 1e12, "v": float(fall) * 1e12}
    if not times:
        raise Failure("the constraints define no clock")
    return times


# mean of each register's rising latency, midway between early and late
def register_means(design, block, corner, edges):
    bounds = {}
    for line in tcl(design, LATENCY_TCL).splitlines():
        inst, side, arrival, tag = line.split(" ", 3)
        match = TAG.match(tag)
        if not match or match.group(1) != corner or match.group(4) != "prop":
            continue
        clock, edge = match.group(2), match.group(3)
        latency = float(arrival) * 1e12 - edges[clock][edge]
        entry = bounds.setdefault(clock, {}).setdefault(plain(inst), [latency, latency])
        entry[0] = min(entry[0], latency)
        entry[1] = max(entry[1], latency)
    masters = {plain(inst.getName()): inst.getMaster() for inst in block.getInsts()}
    means = {}
    for clock, registers in bounds.items():
        values = [(early + late) / 2 for name, (early, late) in registers.items()
                  if name in masters and is_register(masters[name]) and RISING_FLOPS.match(masters[name].getName())]
        if values:
            means[clock] = (sum(values) / len(values), len(values))
    return means


def pin_arrival(design, name, corner, edges):
    found = {}
    for line in tcl(design, f"::sram_clocks::arrivals {{{name}}}").splitlines():
        side, arrival, tag = line.split(" ", 2)
        match = TAG.match(tag)
        if not match or match.group(1) != corner:
            continue
        if match.group(4) != "prop":
            raise Failure(f"{plain(name)} sees an ideal {match.group(2)}")
        latency = float(arrival) * 1e12 - edges[match.group(2)][match.group(3)]
        found.setdefault(match.group(2), []).append(latency)
    if len(found) != 1:
        raise Failure(f"{plain(name)} is reached by {len(found)} clocks ({', '.join(found) or 'none'}) "
                      f"at the {corner} corner")
    clock, values = found.popitem()
    return clock, (min(values) + max(values)) / 2


def ends_of(text):
    ends = []
    for line in text.splitlines():
        slack, end, clock_pin, start = line.split(" ", 3)
        ends.append((float(slack), plain(end), plain(clock_pin), plain(start)))
    return ends


def worst(ends):
    return min(ends, key=lambda end: end[0]) if ends else None


def macro_pins(block):
    clock_pins = []
    inputs = {}
    failures = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in sorted(macros, key=lambda inst: plain(inst.getName())):
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = f"{inst.getName()}/{mterm.getName()}"
            if mterm.getSigType() == "CLOCK" or mterm.getName() in CLOCK_PIN_NAMES:
                if iterm.getNet() is None:
                    failures.append(f"{plain(name)} is not connected")
                else:
                    clock_pins.append((inst, mterm.getName(), name))
            elif iterm.isInputSignal() and iterm.getNet() is not None:
                drivers = [other.getInst().getMaster().getName() for other in iterm.getNet().getITerms()
                           if other.isOutputSignal()]
                tied = bool(drivers) and all(driver.startswith("TIE") for driver in drivers)
                inputs.setdefault(inst.getName(), []).append((name, tied))
    if len(macros) != EXPECTED_MACROS:
        failures.append(f"{len(macros)} macros, not {EXPECTED_MACROS}")
    if len(clock_pins) != EXPECTED_CLOCK_PINS:
        failures.append(f"{len(clock_pins)} connected SRAM clock pins, not {EXPECTED_CLOCK_PINS}")
    return clock_pins, inputs, failures


def text_of(value):
    return "none" if value is None else f"{value:+.1f}"


def measure(design, block, corner):
    edges = edge_times(design)
    means = register_means(design, block, corner, edges)
    clock_pins, inputs, failures = macro_pins(block)

    # worst path into each SRAM input, grouped by the clock pin that captures it
    captured = {"max": {}, "min": {}}
    names = [name for names in inputs.values() for name, tied in names if not tied]
    for side in ("max", "min"):
        for end in ends_of(tcl(design, f"::sram_clocks::captured {{{braced(names)}}} {side}")):
            captured[side].setdefault(end[2], []).append(end)

    # inputs held by tie cells have no path, and any other input without one is a miss
    timed = {side: {end[1] for ends in captured[side].values() for end in ends} for side in captured}
    tied = {}
    for macro, names in inputs.items():
        held = [plain(name) for name, constant in names if constant]
        if held:
            tied[plain(macro)] = (held, len(names))
        for name, constant in names:
            for side, check in (("max", "setup"), ("min", "hold")):
                if not constant and plain(name) not in timed[side]:
                    failures.append(f"{plain(name)} has no timed {check} path")

    rows = []
    for inst, pin, name in clock_pins:
        label = plain(name)
        try:
            clock, arrival = pin_arrival(design, name, corner, edges)
            if clock not in means:
                raise Failure(f"{clock} reaches no rising-edge register at the {corner} corner")
            offset = arrival - means[clock][0]
            input_setup = worst(captured["max"].get(label, []))
            input_hold = worst(captured["min"].get(label, []))
            if input_setup is None or input_hold is None:
                raise Failure(f"{label} captures no timed input path "
                              f"({len(captured['max'].get(label, []))} setup, "
                              f"{len(captured['min'].get(label, []))} hold)")
            read_setup = read_hold = None
            if int(tcl(design, f"::sram_clocks::launches {{{name}}}")):
                read_setup = worst(ends_of(tcl(design, f"::sram_clocks::launched {{{name}}} max")))
                read_hold = worst(ends_of(tcl(design, f"::sram_clocks::launched {{{name}}} min")))
                if read_setup is None or read_hold is None:
                    raise Failure(f"{label} has clock-to-output arcs but launches no timed path")
        except (Failure, ValueError) as error:
            failures.append(str(error))
            continue
        later = min([input_hold] + ([read_setup] if read_setup else []), key=lambda end: end[0])
        earlier = min([input_setup] + ([read_hold] if read_hold else []), key=lambda end: end[0])
        rows.append({"macro": plain(inst.getName()), "pin": pin, "clock": clock, "label": label,
                     "offset": offset, "input_setup": input_setup, "input_hold": input_hold,
                     "read_setup": read_setup, "read_hold": read_hold, "later": later, "earlier": earlier,
                     "inputs": (len(captured["max"].get(label, [])), len(captured["min"].get(label, [])))})
    return means, rows, tied, failures


def write_table(corner, means, rows, tied, failures, parasitics):
    lines = [f"SRAM clock pins at the {corner} corner, {arguments.stage} of {arguments.results}, "
             f"parasitics {parasitics}",
             "offset: rising arrival at the pin minus the clock's register mean, each midway between early and late "
             "latency, the mean over every rising-edge register of the clock (macros and clock gates left out, "
             "as in check_targets.py)",
             "slacks in ps: worst over the macro inputs captured at the pin (in) and over the paths launched "
             "from its outputs (read, none for a write clock, which launches nothing); later and earlier: how far "
             "the pin can move with every path met; allowed offset: the offsets that this leaves",
             ""]
    for clock, (mean, count) in sorted(means.items()):
        lines.append(f"{clock} register mean {mean:.1f} ps over {count} registers")
    lines.append("")
    header = (f"{'macro':<46} {'pin':<5} {'clock':<8} {'offset':>7} {'in su':>7} {'in ho':>7} {'rd su':>7} "
              f"{'rd ho':>7} {'later':>7} {'earlier':>7}  {'allowed offset':>17}  inputs")
    lines += [header, "-" * len(header)]
    for row in rows:
        low = row["offset"] - row["earlier"][0]
        high = row["offset"] + row["later"][0]
        lines.append(f"{row['macro']:<46} {row['pin']:<5} {row['clock']:<8} {row['offset']:>+7.1f} "
                     f"{row['input_setup'][0]:>+7.1f} {row['input_hold'][0]:>+7.1f} "
                     f"{text_of(row['read_setup'] and row['read_setup'][0]):>7} "
                     f"{text_of(row['read_hold'] and row['read_hold'][0]):>7} "
                     f"{row['later'][0]:>+7.1f} {row['earlier'][0]:>+7.1f}  {low:>+7.1f} to {high:>+7.1f}  "
                     f"{row['inputs'][0]}/{row['inputs'][1]}")
    lines.append("")
    lines.append("limiting paths")
    for row in rows:
        later, earlier = row["later"], row["earlier"]
        lines.append(f"{row['label']} later: {later[0]:+.1f} ps {later[3]} to {later[1]}; "
                     f"earlier: {earlier[0]:+.1f} ps {earlier[3]} to {earlier[1]}")
    lines.append("")
    lines.append("inputs held by tie cells, not timed")
    for macro, (held, total) in sorted(tied.items()):
        shown = ", ".join(name.split("/")[-1] for name in held[:4])
        lines.append(f"{macro}: {len(held)} of {total} ({shown}{', ...' if len(held) > 4 else ''})")
    if not tied:
        lines.append("none")
    lines.append("")
    if rows:
        offsets = [row["offset"] for row in rows]
        inside = sum(SPEC_EARLY[0] <= offset <= SPEC_EARLY[1] for offset in offsets)
        fits = sum(row["offset"] - row["earlier"][0] <= SPEC_EARLY[0] and row["offset"] + row["later"][0] >= SPEC_EARLY[1]
                   for row in rows)
        late = min(rows, key=lambda row: row["later"][0])
        early = min(rows, key=lambda row: row["earlier"][0])
        side, row, end = (("later", late, late["later"]) if late["later"][0] <= early["earlier"][0]
                          else ("earlier", early, early["earlier"]))
        common = (max(row["offset"] - row["earlier"][0] for row in rows),
                  min(row["offset"] + row["later"][0] for row in rows))
        lines.append(f"SUMMARY {corner}: {len(rows)} of {EXPECTED_CLOCK_PINS} pins measured, offsets "
                     f"{min(offsets):+.1f} to {max(offsets):+.1f} ps, {inside} of {len(rows)} pins 20 to 30 ps early, "
                     f"{fits} whose window holds the whole 20 to 30 ps band, every pin met from {common[0]:+.1f} to "
                     f"{common[1]:+.1f} ps; least room {later_or(late, 'later')} "
                     f"and {later_or(early, 'earlier')}; tightest side {side} {end[0]:+.1f} ps at {row['label']} "
                     f"({end[3]} to {end[1]})")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if failures:
        lines.append(f"SUMMARY {corner}: FAIL, {len(failures)} pin{'s' if len(failures) > 1 else ''} or inputs "
                     f"not measured")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as out:
        out.write(text)
    print(text, end="")
    sys.stdout.flush()


def later_or(row, side):
    return f"{side} {row[side][0]:+.1f} ps at {row['label']}"


parser = argparse.ArgumentParser(description="Tables each SRAM clock pin's arrival against its clock's register mean "
                                             "and the move that its own paths allow, at one corner. Exits 1 when a "
                                             "pin cannot be measured and 2 on a missing input.")
parser.add_argument("--stage", default="6_final")
parser.add_argument("--results", default=RESULTS, help="the flow's results folder")
parser.add_argument("--odb", help="database in place of the stage's")
parser.add_argument("--spef", help="parasitics in place of the stage's")
parser.add_argument("--corner", required=True, choices=CORNERS)
parser.add_argument("--config", default="flow/config.mk", help="flow settings")
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
parser.add_argument("--out", required=True, help="table to write")
arguments = parser.parse_args()

odb_path = arguments.odb or os.path.join(arguments.results, f"{arguments.stage}.odb")
sdc_path = os.path.join(arguments.results, f"{arguments.stage}.sdc")
spef_path = arguments.spef or os.path.join(arguments.results, f"{arguments.stage}.spef")
missing = [path for path in (odb_path, sdc_path, spef_path, arguments.config) if not os.path.isfile(path)]
if missing:
    for path in missing:
        print(f"FAIL input: {path} does not exist")
    sys.stdout.flush()
    os._exit(2)

tech = Tech()
design = Design(tech)
try:
    count = load_timing(design, arguments.corner, sdc_path, spef_path)
    means, rows, tied, failures = measure(design, design.getBlock(), arguments.corner)
except (Failure, subprocess.TimeoutExpired, ValueError) as error:
    print(f"FAIL {arguments.corner}: {error}")
    sys.stdout.flush()
    os._exit(1)
write_table(arguments.corner, means, rows, tied, failures, f"extracted ({os.path.basename(spef_path)}), "
                                                     f"{count} libraries")
os._exit(1 if failures or not rows else 0)
