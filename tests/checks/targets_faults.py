import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

# the target check's cluster size
CLUSTER_SIZE = 20

RESULTS = "build/pse/results/asap7/pse/base"
LOGS = "build/pse/logs/asap7/pse/base"
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_targets.py")


def run_check(arguments, extra, only=None):
    command = ["openroad", "-threads", str(arguments.threads), "-exit", "-python", CHECK,
               "--stage", arguments.stage, "--results", arguments.results, "--config", arguments.config]
    if only:
        command += ["--only", only]
    options = {"--grt-log": arguments.grt_log, "--floorplan": arguments.floorplan}
    options.update(dict(zip(extra[::2], extra[1::2])))
    for option, value in options.items():
        command += [option, value]
    done = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    verdicts = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\w+):", done.stdout, re.M)}
    return done.returncode, verdicts, done.stdout


def lines_of(output, check):
    lines = output.splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(rf"^(PASS|FAIL) {check}:", line)), None)
    if start is None:
        return []
    stop = next((index for index in range(start + 1, len(lines)) if not lines[index].startswith(" ")), len(lines))
    return lines[start:stop][:16]


def plain(name):
    return name.replace("\\", "")


def open_copy(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def stage_odb(arguments):
    return os.path.join(arguments.results, f"{arguments.stage}.odb")


def add_wire(block, layer_name, start, end, name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getDb().getTech().findLayer(layer_name), "ROUTED")
    encoder.addPoint(*start)
    encoder.addPoint(*end)
    encoder.end()


def reserved_track(block):
    boxes = [shape.getBBox() for shape in block.getObstructions()]
    centres = sorted((box.xMin() + box.xMax()) // 2 for box in boxes
                     if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7")
    if not centres:
        raise RuntimeError("the database has no M7 obstruction")
    return centres[len(centres) // 2]


def wire_copy(arguments, folder, name, layer, offset_tracks=0):
    db, block = open_copy(stage_odb(arguments))
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) // 2
    length = 10 * block.getDbUnitsPerMicron()
    if layer == "M7":
        tech_layer = db.getTech().findLayer("M7")
        tracks = list(block.findTrackGrid(tech_layer).getGridX())
        x = tracks[tracks.index(reserved_track(block)) + offset_tracks]
        add_wire(block, "M7", (x, middle), (x, middle + length), f"{name}_net")
        where = f"M7 wire at x {x / block.getDbUnitsPerMicron():.3f} um"
    else:
        tracks = list(block.findTrackGrid(db.getTech().findLayer(layer)).getGridY())
        y = tracks[len(tracks) // 2]
        x = (die.xMin() + die.xMax()) // 2
        add_wire(block, layer, (x, y), (x + length, y), f"{name}_net")
        where = f"{layer} wire at y {y / block.getDbUnitsPerMicron():.3f} um"
    path = os.path.join(folder, f"{name}.odb")
    odb.write_db(db, path)
    return path, where, routed_before(block, f"{name}_net")


def routed_before(block, added):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND") and net.getName() != added)


# faults
def stretch_die(arguments, folder):
    db, block = open_copy(stage_odb(arguments))
    die = block.getDieArea()
    taller = die.yMax() + die.dy() // 10
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), taller))
    path = os.path.join(folder, "stretched.odb")
    odb.write_db(db, path)
    return ["--odb", path], "die made 10% taller", None, None


def inflate_cells(arguments, folder):
    db, block = open_copy(arguments.floorplan)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    target = 0.02 * core.dx() * core.dy()
    masters = [master for lib in db.getLibs() for master in lib.getMasters() if master.getType() == "CORE"]
    master = max(masters, key=lambda master: master.getWidth() * master.getHeight())
    added = 0
    count = 0
    while added < target:
        odb.dbInst_create(block, master, f"inflated_{count}")
        added += master.getWidth() * master.getHeight()
        count += 1
    path = os.path.join(folder, "inflated.odb")
    odb.write_db(db, path)
    what = f"{count} {master.getName()} ({added / dbu / dbu:.0f} um2) added to the scan netlist"
    return ["--floorplan", path], what, None, None


def swap_slvt(arguments, folder):
    db, block = open_copy(stage_odb(arguments))
    cells = sorted((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"),
                   key=lambda inst: inst.getName())
    wanted = int(0.40 * len(cells))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    swapped = 0
    for inst in cells:
        if slvt >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
            swapped += 1
    path = os.path.join(folder, "slvt.odb")
    odb.write_db(db, path)
    what = f"{swapped} cells swapped to SLVT, {100.0 * slvt / len(cells):.1f}% in all"
    return ["--odb", path], what, None, None


def delay_port_register(arguments, folder):
    db, block = open_copy(stage_odb(arguments))
    port = block.findBTerm("s0_axis_tvalid")
    if port is None or port.getNet() is None:
        raise RuntimeError("s0_axis_tvalid is missing or unconnected")
    register = None
    queue = [port.getNet()]
    seen = set()
    while queue and register is None:
        net = queue.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if not iterm.isInputSignal() or master.isBlock():
                continue
            if master.isSequential() and not master.getName().startswith("ICG"):
                register = iterm.getInst()
                break
            queue += [other.getNet() for other in iterm.getInst().getITerms()
                      if other.isOutputSignal() and other.getNet() is not None]
    if register is None:
        raise RuntimeError("s0_axis_tvalid reaches no register")

    # eight buffers between the register's clock pin and its leaf net
    buffer = db.findMaster("BUFx2_ASAP7_75t_R")
    clock_pin = register.findITerm("CLK")
    leaf = clock_pin.getNet()
    x, y = register.getLocation()
    clock_pin.disconnect()
    driver_net = leaf
    for index in range(8):
        inst = odb.dbInst_create(block, buffer, f"delayed_clock_buffer_{index}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        net = odb.dbNet_create(block, f"delayed_clock_{index}")
        net.setSigType("CLOCK")
        inst.findITerm("A").connect(driver_net)
        inst.findITerm("Y").connect(net)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                supply = block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS")
                if supply is not None:
                    iterm.connect(supply)
        driver_net = net
    clock_pin.connect(driver_net)
    path = os.path.join(folder, "delayed_clock.odb")
    odb.write_db(db, path)
    name = plain(register.getName())
    return ["--odb", path], f"eight BUFx2 on the clock pin of {name}", None, name


def delay_prefix_path(arguments, folder):
    db, block = open_copy(stage_odb(arguments))
    pattern = re.compile(r"^u_channel0\.u_front\.u_prefix_loop\.m0_prefix\[(\d+)\]")
    registers = [(int(pattern.match(plain(inst.getName())).group(1)), inst) for inst in block.getInsts()
                 if pattern.match(plain(inst.getName())) and inst.getMaster().isSequential()]
    if not registers:
        raise RuntimeError("channel 0 has no m0_prefix register")
    register = max(registers, key=lambda entry: entry[0])[1]

    # 24 buffers between the top prefix bit's adder and its D pin
    buffer = db.findMaster("BUFx2_ASAP7_75t_R")
    data_pin = register.findITerm("D")
    driver_net = data_pin.getNet()
    if driver_net is None:
        raise RuntimeError(f"{plain(register.getName())} has no D net")
    x, y = register.getLocation()
    data_pin.disconnect()
    for index in range(24):
        inst = odb.dbInst_create(block, buffer, f"delayed_prefix_buffer_{index}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        net = odb.dbNet_create(block, f"delayed_prefix_{index}")
        net.setSigType("SIGNAL")
        inst.findITerm("A").connect(driver_net)
        inst.findITerm("Y").connect(net)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                supply = block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS")
                if supply is not None:
                    iterm.connect(supply)
        driver_net = net
    data_pin.connect(driver_net)
    path = os.path.join(folder, "delayed_prefix.odb")
    odb.write_db(db, path)
    name = plain(register.getName())
    return ["--odb", path], f"24 BUFx2 in front of the D pin of {name}", None, name


def fill_leaf(arguments, folder):
    code, verdicts, output = run_check(arguments, [], "eco_room")
    places = []
    for line in lines_of(output, "eco_room"):
        match = re.match(r"^\s+(.+?) \(\d+ registers\): nearest .*; best \S+ at [\d.]+ um, \d+ registers, "
                         r"room (-?\d+); within [\d.]+ um: (.+)$", line)
        if match:
            near = [entry.rsplit(" ", 1) for entry in match.group(3).split(", ")]
            places.append((int(match.group(2)), match.group(1), [(name, int(count)) for name, count in near]))
    if not places:
        raise RuntimeError(f"eco_room names no leaf on the clean input (exit {code})")
    room, place, near = min(places)

    # every leaf within reach of the place with the least room is filled up to the cluster size
    db, block = open_copy(stage_odb(arguments))
    added = 0
    for driver_name, count in near:
        driver = block.findInst(driver_name)
        if driver is None:
            raise RuntimeError(f"{driver_name} is not in the database")
        leaf = next(iterm.getNet() for iterm in driver.getITerms() if iterm.isOutputSignal())
        register = next(iterm.getInst() for iterm in leaf.getITerms() if iterm.getMTerm().getName() == "CLK"
                        and iterm.getInst().getMaster().isSequential()
                        and not iterm.getInst().getMaster().getName().startswith("ICG"))
        x, y = driver.getLocation()
        for index in range(max(CLUSTER_SIZE - count, 0)):
            inst = odb.dbInst_create(block, register.getMaster(), f"eco_room_register_{added}")
            added += 1
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            inst.findITerm("CLK").connect(leaf)
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    supply = block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS")
                    if supply is not None:
                        iterm.connect(supply)
    path = os.path.join(folder, "full_leaf.odb")
    odb.write_db(db, path)
    odb.dbDatabase.destroy(db)
    what = f"{added} registers added to the {len(near)} leaves within reach of {place}, each filled to {CLUSTER_SIZE}"
    return ["--odb", path], what, None, None


def fill_gate_leaves(arguments, folder):
    code, verdicts, output = run_check(arguments, [], "eco_room")
    places = []
    for line in lines_of(output, "eco_room"):
        match = re.match(r"^\s+(.+?), ECO stage: default .*?, room (-?\d+); .*; "
                         r"gate-clone leaves within [\d.]+ um: (.+)$", line)
        if match and match.group(3) != "none":
            places.append((int(match.group(2)), match.group(1), [entry.rsplit(" ", 1)[0]
                                                                 for entry in match.group(3).split(", ")]))
    if not places:
        raise RuntimeError(f"eco_room names no gate-clone leaf within reach on the clean input (exit {code})")
    room, place, names = min(places)

    # every gate-clone leaf within reach of the place gets clones beyond the cluster size
    db, block = open_copy(stage_odb(arguments))
    added = 0
    for name in names:
        leaf = block.findNet(name)
        if leaf is None:
            raise RuntimeError(f"{name} is not in the database")
        sinks = [iterm for iterm in leaf.getITerms() if iterm.getMTerm().getName() == "CLK"]
        gate = next(iterm.getInst() for iterm in sinks if iterm.getInst().getMaster().getName().startswith("ICG"))
        driver = next(iterm.getInst() for iterm in leaf.getITerms() if iterm.isOutputSignal())
        x, y = driver.getLocation()
        for index in range(CLUSTER_SIZE + 1 - len(sinks)):
            inst = odb.dbInst_create(block, gate.getMaster(), f"eco_room_gate_{added}")
            added += 1
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            inst.findITerm("CLK").connect(leaf)
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    supply = block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS")
                    if supply is not None:
                        iterm.connect(supply)
    path = os.path.join(folder, "full_gate_leaves.odb")
    odb.write_db(db, path)
    odb.dbDatabase.destroy(db)
    what = (f"{added} clock-gate clones added to the {len(names)} gate-clone leaves within reach of {place}, "
            f"each filled beyond the cluster size of {CLUSTER_SIZE}")
    return ["--odb", path], what, None, f"{place}: the default rule"


def log_copy(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as copy:
        copy.write(text)
    return path


def fresh_copy(folder, text):
    return ["--grt-log", log_copy(folder, "clean_grt.log", text)], "fresh copy of the log"


def overflow_line(arguments, folder):
    text = open(arguments.grt_log, errors="replace").read()
    head, title, table = text.rpartition("Final congestion report")
    if not title:
        raise RuntimeError(f"{arguments.grt_log} holds no final congestion report")
    table, count = re.subn(r"^(Total\s+\d+\s+\d+\s+[\d.]+%\s+)\d+\s*/\s*\d+\s*/\s*\d+", r"\g<1>3 /  2 /  17",
                           table, count=1, flags=re.M)
    table = re.sub(r"^(M5\s+\d+\s+\d+\s+[\d.]+%\s+)\d+\s*/\s*\d+\s*/\s*\d+", r"\g<1>3 /  2 /  17",
                   table, count=1, flags=re.M)
    if not count:
        raise RuntimeError(f"{arguments.grt_log} has no Total row")
    path = log_copy(folder, "overflow_grt.log", head + title + table)
    return ["--grt-log", path], "17 overflows written into the Total row of a copy", fresh_copy(folder, text), None


def drop_table(arguments, folder):
    text = open(arguments.grt_log, errors="replace").read()
    cut = re.sub(r"\[INFO GRT-0096\] Final congestion report:.*?^Total[^\n]*\n", "", text, flags=re.M | re.S)
    if cut == text:
        raise RuntimeError(f"{arguments.grt_log} has no table to remove")
    path = log_copy(folder, "no_table_grt.log", cut)
    return ["--grt-log", path], "congestion table removed from a copy", fresh_copy(folder, text), None


def stale_log(arguments, folder):
    route_input = os.path.join(arguments.results, "4_cts.odb")
    if not os.path.isfile(route_input):
        raise RuntimeError(f"{route_input} does not exist")
    text = open(arguments.grt_log, errors="replace").read()
    path = log_copy(folder, "stale_grt.log", text)
    before = os.path.getmtime(route_input) - 3600
    os.utime(path, (before, before))
    return ["--grt-log", path], "copy dated an hour before 4_cts.odb", fresh_copy(folder, text), None


def reserved_wire(arguments, folder):
    path, where, was_routed = wire_copy(arguments, folder, "reserved_wire", "M7")
    clean = None
    if not was_routed:
        clean_path, clean_where, _ = wire_copy(arguments, folder, "free_wire", "M7", offset_tracks=1)
        clean = (["--odb", clean_path], f"unrouted stage, so one {clean_where} on the next, free track")
    return ["--odb", path], f"{where} on a reserved track", clean, None


def m8_wire(arguments, folder):
    path, where, was_routed = wire_copy(arguments, folder, "m8_wire", "M8")
    clean = None
    if not was_routed:
        clean_path, clean_where, _ = wire_copy(arguments, folder, "m6_wire", "M6")
        clean = (["--odb", clean_path], f"unrouted stage, so one {clean_where} instead")
    return ["--odb", path], where, clean, None


def move_pin(arguments, folder):
    db, block = open_copy(stage_odb(arguments))
    bterm = block.findBTerm("s0_axis_tdata[0]")
    if bterm is None or not bterm.getBPins():
        raise RuntimeError("s0_axis_tdata[0] is missing or has no pin")
    die = block.getDieArea()
    old = bterm.getBPins()[0]
    box = old.getBoxes()[0]
    layer = box.getTechLayer()
    y0, y1, width = box.yMin(), box.yMax(), box.xMax() - box.xMin()
    odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, die.xMax() - width, y0, die.xMax(), y1)
    pin.setPlacementStatus("PLACED")
    path = os.path.join(folder, "moved_pin.odb")
    odb.write_db(db, path)
    return ["--odb", path], "s0_axis_tdata[0] moved to the east edge", None, None


FAULTS = [
    ("stretched_die", "outline", stretch_die),
    ("inflated_cells", "outline", inflate_cells),
    ("slvt_swaps", "slvt", swap_slvt),
    ("delayed_port_clock", "port_clock", delay_port_register),
    ("delayed_prefix_path", "prefix_to_mask", delay_prefix_path),
    ("full_leaf", "eco_room", fill_leaf),
    ("full_gate_leaves", "eco_room", fill_gate_leaves),
    ("overflow_line", "overflow", overflow_line),
    ("missing_table", "overflow", drop_table),
    ("stale_log", "overflow", stale_log),
    ("reserved_track_wire", "m7_tracks", reserved_wire),
    ("m8_wire", "routing_layers", m8_wire),
    ("pin_on_wrong_edge", "pins", move_pin),
]

parser = argparse.ArgumentParser(description="Runs the target check on deliberately damaged copies of its inputs. "
                                             "Each damage must fail its check, which must pass on the clean input.")
parser.add_argument("--stage", default="6_final")
parser.add_argument("--results", default=RESULTS)
parser.add_argument("--floorplan", default=None)
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--grt-log", default=f"{LOGS}/5_1_grt.log")
parser.add_argument("--scratch", default="build/targets")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--faults", default=",".join(name for name, check, damage in FAULTS),
                    help="comma-separated subset of the faults")
arguments = parser.parse_args()
chosen = [name for name in arguments.faults.split(",") if name]
unknown = [name for name in chosen if name not in [fault[0] for fault in FAULTS]]
if unknown:
    parser.error(f"unknown fault {', '.join(unknown)}")
arguments.floorplan = arguments.floorplan or os.path.join(arguments.results, "2_1_floorplan.odb")

for path in (stage_odb(arguments), arguments.floorplan, arguments.config, arguments.grt_log):
    if not os.path.isfile(path):
        print(f"FAULTS FAIL: {path} does not exist")
        sys.stdout.flush()
        os._exit(2)

# the clean input is checked only for the checks that the chosen faults damage
checked = []
for name, check, damage in FAULTS:
    if name in chosen and check not in checked:
        checked.append(check)
code, clean, output = run_check(arguments, [], ",".join(checked))
print(f"clean inputs: exit {code}, {', '.join(f'{name} {verdict}' for name, verdict in clean.items())}")
sys.stdout.flush()

missed = []
os.makedirs(arguments.scratch, exist_ok=True)
with tempfile.TemporaryDirectory(prefix="targets_faults_", dir=arguments.scratch) as folder:
    for name, check, damage in FAULTS:
        if name not in chosen:
            continue
        try:
            extra, what, clean_variant, marker = damage(arguments, folder)
        except RuntimeError as error:
            print(f"NOT RUN {name}: {error}")
            missed.append(name)
            continue
        if clean_variant is None:
            baseline = clean.get(check)
            baseline_lines = lines_of(output, check)
        else:
            clean_extra, clean_what = clean_variant
            code, verdicts, clean_output = run_check(arguments, clean_extra, check)
            baseline = verdicts.get(check)
            baseline_lines = lines_of(clean_output, check)
            print(f"clean input for {name} ({clean_what}): {check} {baseline or 'not reported'}")

        # A check that already fails on the clean input can still show the fault, when the fault's own
        # object is named in the misses and was not named before.
        named = False
        if baseline != "PASS":
            if marker is None or baseline is None or any(marker in line for line in baseline_lines):
                print(f"NOT RUN {name}: {check} does not pass on the clean input")
                missed.append(name)
                continue
            named = True
            print(f"clean input fails {check} without naming {marker}, so the fault must name it")
        code, verdicts, fault_output = run_check(arguments, extra, check)
        fault_lines = lines_of(fault_output, check)
        caught = code != 0 and verdicts.get(check) == "FAIL"
        if named:
            caught = caught and any(marker in line for line in fault_lines)
        if caught:
            print(f"CAUGHT {name} ({what}): exit {code}")
            print("\n".join(f"    {line}" for line in fault_lines))
        else:
            print(f"MISSED {name} ({what}): exit {code}, {check} {verdicts.get(check, 'not reported')}")
            missed.append(name)
        sys.stdout.flush()

print(f"FAULTS {'FAIL: ' + ', '.join(missed) if missed else 'PASS'}")
sys.stdout.flush()
os._exit(1 if missed else 0)
