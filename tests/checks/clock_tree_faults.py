import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

import odb

RESULTS = "build/pse/results/asap7/pse/base"
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "clock_tree.py")


def run_check(arguments, extra, out):
    command = ["openroad", "-threads", str(arguments.threads), "-exit", "-python", CHECK, "--stage", arguments.stage,
               "--results", arguments.results, "--corner", arguments.corner, "--out", out] + extra
    done = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    return done.returncode, [line for line in done.stdout.splitlines() if line.startswith("FAIL")]


def plain(name):
    return name.replace("\\", "")


# faults
def missing_spef(arguments, folder):
    return ["--spef", os.path.join(folder, "absent.spef")], "SPEF that does not exist"


# the input of one core_clk leaf buffer is taken off its net, so its registers see no clock
def disconnected_leaf(arguments, folder):
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(arguments.results, f"{arguments.stage}.odb"))
    block = db.getChip().getBlock()
    leaves = sorted((inst for inst in block.getInsts() if re.match(r"^clkbuf_leaf_\d+_core_clk", inst.getName())),
                    key=lambda inst: inst.getName())
    if not leaves:
        raise RuntimeError("the database has no core_clk leaf buffer")
    leaf = leaves[0]
    name = plain(leaf.getName())
    leaf.findITerm("A").disconnect()
    path = os.path.join(folder, "disconnected.odb")
    odb.write_db(db, path)
    odb.dbDatabase.destroy(db)
    return ["--odb", path], f"input of {name} disconnected"


# the heap offset registers get other names, so that path group matches nothing
def renamed_offset(arguments, folder):
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(arguments.results, f"{arguments.stage}.odb"))
    block = db.getChip().getBlock()
    renamed = [inst for inst in block.getInsts() if re.search(r"u_heap_writer\.offset_q", plain(inst.getName()))]
    if not renamed:
        raise RuntimeError("the database has no heap offset register")
    for inst in renamed:
        inst.rename(inst.getName().replace("offset_q", "offset_value"))
    path = os.path.join(folder, "renamed.odb")
    odb.write_db(db, path)
    odb.dbDatabase.destroy(db)
    extra = ["--odb", path, "--groups"]
    # a copy of the stage's SPEF, since the report refuses one older than the database
    spef = os.path.join(arguments.results, f"{arguments.stage}.spef")
    if os.path.isfile(spef):
        shutil.copyfile(spef, os.path.join(folder, "renamed.spef"))
        extra += ["--spef", os.path.join(folder, "renamed.spef")]
    return extra, f"{len(renamed)} heap offset registers renamed"


FAULTS = [("missing_spef", missing_spef), ("disconnected_leaf", disconnected_leaf), ("renamed_offset", renamed_offset)]

parser = argparse.ArgumentParser(description="Runs the clock-tree report on damaged copies of its inputs. Each damage "
                                             "must fail it, and it must finish on the clean input.")
parser.add_argument("--stage", default="6_final")
parser.add_argument("--results", default=RESULTS)
parser.add_argument("--corner", default="slow")
parser.add_argument("--scratch", default="build/clock_tree")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

missed = []
os.makedirs(arguments.scratch, exist_ok=True)
with tempfile.TemporaryDirectory(prefix="clock_tree_faults_", dir=arguments.scratch) as folder:
    for name, extra in (("clean", []), ("clean_groups", ["--groups"])):
        code, lines = run_check(arguments, extra, os.path.join(folder, f"{name}.rpt"))
        print(f"{name} inputs: exit {code}")
        if code != 0:
            print("\n".join(f"    {line}" for line in lines[:5]))
            missed.append(name)
    for name, damage in FAULTS:
        try:
            extra, what = damage(arguments, folder)
        except RuntimeError as error:
            print(f"NOT RUN {name}: {error}")
            missed.append(name)
            continue
        code, lines = run_check(arguments, extra, os.path.join(folder, f"{name}.rpt"))
        if code != 0 and lines:
            print(f"CAUGHT {name} ({what}): exit {code}")
            print("\n".join(f"    {line}" for line in lines[:5]))
        else:
            print(f"MISSED {name} ({what}): exit {code}")
            missed.append(name)
        sys.stdout.flush()

print(f"FAULTS {'FAIL: ' + ', '.join(missed) if missed else 'PASS'}")
sys.stdout.flush()
os._exit(1 if missed else 0)
