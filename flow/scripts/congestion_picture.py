import argparse
import os
import re
import tempfile
import time
import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("guide")
parser.add_argument("defile")
parser.add_argument("png")
parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
parser.add_argument("--patches", action="store_true")
args = parser.parse_args()
start = time.time()
routing = args.layers.split(",")

# layer rules
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/")
tech = open(platform + "asap7_tech_1x_201209.lef").read()
horizontal, width = {}, {}
for m in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech, re.S | re.M):
    direction = re.search(r"DIRECTION (\S+) ;", m.group(2))
    if direction:
        horizontal[m.group(1)] = direction.group(1) == "HORIZONTAL"
        width[m.group(1)] = float(re.search(r"WIDTH ([\d.]+) ;", m.group(2)).group(1))

# gcell grid and tracks
text = open(args.defile).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
edges = {}
for axis, origin, count, step in re.findall(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text):
    low, high = (die[0], die[2]) if axis == "X" else (die[1], die[3])
    lines = int(origin) + int(step) * np.arange(int(count))
    edges[axis] = np.append(lines[lines >= low], high)
columns, rows = len(edges["X"]) - 1, len(edges["Y"]) - 1
tracks = {}
for axis, origin, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
    if layer in routing and (axis == "Y") == horizontal[layer]:
        lines = int(origin) + int(step) * np.arange(int(count))
        tracks[layer] = np.union1d(tracks.get(layer, []), lines)

# obstructions
obstructions = {layer: [] for layer in routing}
blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
rect = r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
for layer, x0, y0, x1, y1 in re.findall(rect, blockages):
    if layer in obstructions:
        obstructions[layer].append((int(x0), int(y0), int(x1), int(y1)))
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
wire = r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)[^)]*\) \( (\S+) (\S+)[^)]*\)"
for layer, size, x0, y0, x1, y1 in re.findall(wire, special):
    if layer not in obstructions or size == "0":
        continue
    x0, y0, half = int(x0), int(y0), int(size) // 2
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    if y0 == y1:
        obstructions[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    else:
        obstructions[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))

# macro outlines and their OBS
orients = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M135, "FW": db.Trans.M45}
masters = {}
macros = []
comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
place = r"\n\s*- \S+ (fake\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
for master, x, y, orient in re.findall(place, comps):
    if master not in masters:
        lef = open(platform + master + ".lef").read()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
        outline = db.Box(0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))
        shapes = []
        obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", lef, re.S | re.M)
        layer = None
        for line in (obs.group(1).splitlines() if obs else []):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in obstructions:
                corners = [round(float(v) * units) for v in words[1:5]]
                shapes.append((layer, db.Box(*corners)))
        masters[master] = (outline, shapes)
    outline, shapes = masters[master]
    rotate = orients[orient]
    placed = db.Trans(db.Vector(int(x), int(y)) - (rotate * outline).p1) * rotate
    macros.append(placed * outline)
    for layer, box in shapes:
        box = placed * box
        obstructions[layer].append((box.left, box.bottom, box.right, box.top))

# guide boxes
data = open(args.guide, "rb").read()
records = re.findall(rb"^-?\d+ -?\d+ -?\d+ -?\d+ M\d+", data, re.M)
guides = np.fromstring(b" ".join(records).replace(b"M", b"").decode(), dtype=np.int64, sep=" ").reshape(-1, 5)
print(f"{len(guides)} guide boxes")


def cell(axis, coords):
    return np.clip(np.searchsorted(edges[axis], coords, "right") - 1, 0, len(edges[axis]) - 2)


# demand, capacity and usage per layer
usage = np.zeros((len(routing), rows, columns))
print("capacity is raw tracks less those under DEF blockages, PDN wires and macro OBS, with no router derating")
print("one-gcell patches are " + ("counted" if args.patches else "left out of the demand (--patches counts them)"))
print("layer  dir  tracks/gcell  free  patches   max   p99  max_raw  p99_raw  demand_on_blocked")
for index, layer in enumerate(routing):
    boxes = guides[guides[:, 4] == int(layer[1:])]
    across, along = ("Y", "X") if horizontal[layer] else ("X", "Y")

    # one-gcell boxes are pin and via landings and hold no track through the gcell
    c0, c1 = cell("X", boxes[:, 0]), cell("X", boxes[:, 2] - 1)
    r0, r1 = cell("Y", boxes[:, 1]), cell("Y", boxes[:, 3] - 1)
    patch = (c0 == c1) & (r0 == r1)
    if not args.patches:
        c0, c1, r0, r1 = c0[~patch], c1[~patch], r0[~patch], r1[~patch]
    demand = np.zeros((rows + 1, columns + 1))
    for r, c, sign in ((r0, c0, 1), (r0, c1 + 1, -1), (r1 + 1, c0, -1), (r1 + 1, c1 + 1, 1)):
        np.add.at(demand, (r, c), sign)
    demand = demand.cumsum(0).cumsum(1)[:rows, :columns]

    positions = tracks[layer]
    owner = cell(across, positions)
    raw = np.bincount(owner, minlength=len(edges[across]) - 1).astype(float)
    blocked = np.zeros((len(raw), len(edges[along]) - 1))
    pitch = np.median(np.diff(positions))
    reach = pitch - width[layer] * units / 2
    spans = edges[along]
    for x0, y0, x1, y1 in obstructions[layer]:
        low, high, start_along, end_along = (y0, y1, x0, x1) if horizontal[layer] else (x0, x1, y0, y1)
        first = np.searchsorted(positions, low - reach, "right")
        last = np.searchsorted(positions, high + reach, "left")
        if first >= last or end_along <= start_along:
            continue
        hit, count = np.unique(owner[first:last], return_counts=True)
        a0, a1 = cell(along, start_along), cell(along, end_along - 1)
        cover = np.minimum(spans[a0 + 1:a1 + 2], end_along) - np.maximum(spans[a0:a1 + 1], start_along)
        blocked[hit, a0:a1 + 1] += count[:, None] * (cover / np.diff(spans[a0:a1 + 2]))[None, :]
    free = np.maximum(raw[:, None] - blocked, 0)
    full = np.broadcast_to(raw[:, None], free.shape)
    if not horizontal[layer]:
        free, full = free.T, full.T

    # gcells with under one free track are left out of the ratio and counted apart, because a few guide
    # boxes cross rows that PDN pairs (M6) or macro edges (M4) block completely
    open_cells = free >= 1
    ratio = np.where(open_cells, demand / np.maximum(free, 1), 0)
    ratio_raw = np.where(full > 0, demand / np.maximum(full, 1), 0)
    usage[index] = ratio
    stranded = int(((demand > 0) & ~open_cells).sum())
    print(f"{layer:5}  {'H' if horizontal[layer] else 'V'}    {np.median(raw):6.1f}  "
          f"{free.sum() / full.sum():6.0%}  {int(patch.sum()):7} "
          f"{ratio.max():5.0%} {np.percentile(ratio[open_cells], 99):5.0%}  "
          f"{ratio_raw.max():6.0%}  {np.percentile(ratio_raw, 99):6.0%}  {stranded}")

worst = usage.max(0)
worst_layer = usage.argmax(0)
limits = [0.5, 0.7, 0.9, 1.0]
bands = np.digitize(worst, limits, right=True)
bands[worst == 0] = -1
labels = ["<=50%", "50-70%", "70-90%", "90-100%", ">100%"]
colours = [0x203870, 0x2ca02c, 0xffd000, 0xff7f0e, 0xff2020]
print("legend: " + ", ".join(f"{label} #{colour:06x}" for label, colour in zip(labels, colours))
      + ", macros white outline")
print("gcells per band: " + ", ".join(f"{label} {int((bands == i).sum())}" for i, label in enumerate(labels)))

# hot spots
# gcell values are speckled by pin density, so the regions are taken from a 9 by 9 gcell average
radius = 4
padded = np.pad(worst, ((radius + 1, radius), (radius + 1, radius))).cumsum(0).cumsum(1)
span = 2 * radius + 1
window = padded[span:, span:] - padded[:-span, span:] - padded[span:, :-span] + padded[:-span, :-span]
average = window / span ** 2
for threshold in (1.0, 0.9, 0.8, 0.7):
    hot = average > threshold
    if hot.sum() >= 100:
        break
seen = np.zeros_like(hot)
clusters = []
for r, c in zip(*np.nonzero(hot)):
    if seen[r, c]:
        continue
    seen[r, c] = True
    stack, members = [(r, c)], []
    while stack:
        i, j = stack.pop()
        members.append((i, j))
        for ni, nj in ((i - 1, j), (i + 1, j), (i, j - 1), (i, j + 1)):
            if 0 <= ni < rows and 0 <= nj < columns and hot[ni, nj] and not seen[ni, nj]:
                seen[ni, nj] = True
                stack.append((ni, nj))
    clusters.append(np.array(members))
clusters.sort(key=len, reverse=True)
size = span * np.median(np.diff(edges["X"])) / units
print(f"hot spots where the {size:.1f} um average of the worst layer exceeds {threshold:.0%}, largest first:")
for members in clusters[:12]:
    r, c = members[:, 0], members[:, 1]
    layers = np.bincount(worst_layer[r, c][worst[r, c] > 0.9], minlength=len(routing))
    names = "/".join(routing[i] for i in np.argsort(-layers) if layers[i])
    area = (np.diff(edges["X"])[c] * np.diff(edges["Y"])[r]).sum() / units ** 2
    print(f"  x {edges['X'][c.min()] / units:6.1f} to {edges['X'][c.max() + 1] / units:6.1f}"
          f"  y {edges['Y'][r.min()] / units:6.1f} to {edges['Y'][r.max() + 1] / units:6.1f} um"
          f"  {area:5.0f} um2  average {average[r, c].max():4.0%}"
          f"  peak {worst[r, c].max():4.0%}  over 90% on {names or 'none'}")

# picture
out = db.Layout()
out.dbu = 1 / units
top = out.create_cell("view")
names = ["die"] + labels + ["macro"]
layers = {k: out.layer(i, 0) for i, k in enumerate(names)}
top.shapes(layers["die"]).insert(db.Box(*die))
for r in range(rows):
    line = bands[r]
    breaks = np.flatnonzero(np.diff(line)) + 1
    for first, last in zip(np.r_[0, breaks], np.r_[breaks, columns]):
        if line[first] >= 0:
            box = db.Box(int(edges["X"][first]), int(edges["Y"][r]), int(edges["X"][last]), int(edges["Y"][r + 1]))
            top.shapes(layers[labels[line[first]]]).insert(box)
for box in macros:
    top.shapes(layers["macro"]).insert(box)
scratch = os.path.join(tempfile.mkdtemp(), "congestion.oas")
out.write(scratch)

view = lay.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
for i, (k, colour) in enumerate(zip(names, [0x808080] + colours + [0xffffff])):
    props = lay.LayerPropertiesNode()
    props.source = f"{i}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if k in ("die", "macro") else 0
    props.width = 2 if k == "macro" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
height = 1000
view.save_image(args.png, round(height * (die[2] - die[0]) / (die[3] - die[1])), height)
print(f"wrote {args.png} in {time.time() - start:.1f} s")
