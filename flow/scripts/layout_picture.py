import os
import re
import sys
import tempfile
import klayout.db as db
import klayout.lay as lay

defile, png = sys.argv[1], sys.argv[2]
chains = sys.argv[3] if len(sys.argv) > 3 else None
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/")
sizes = {}
for lef in ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram7_64x256.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef"]:
    text = open(platform + lef).read()
    for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        s = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", m.group(2))
        sizes[m.group(1)] = (float(s.group(1)), float(s.group(2)))
text = open(defile).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

out = db.Layout()
out.dbu = 1 / units
cell = out.create_cell("view")
names = ["die", "macro", "pinedge", "tap", "flop", "buffer", "logic", "pin", "chain", "blockage"]
layers = {k: out.layer(i, 0) for i, k in enumerate(names)}
cell.shapes(layers["die"]).insert(db.Box(*die))
places = {}
comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for m in re.finditer(r"\n\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", comps):
    inst, master, x, y, orient = m.group(1), m.group(2), int(m.group(3)), int(m.group(4)), m.group(5)
    if master.startswith(("FILLER", "DECAP")):
        continue
    w, h = sizes.get(master, (0, 0))
    w, h = int(w * units), int(h * units)
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.Box(x, y, x + w, y + h)
    places[inst] = box.center()
    if master.startswith("fake"):
        cell.shapes(layers["macro"]).insert(box)
        band = int(1.0 * units)
        west = orient in ("N", "FS")
        edge = db.Box(x, y, x + band, y + h) if west else db.Box(x + w - band, y, x + w, y + h)
        cell.shapes(layers["pinedge"]).insert(edge)
    elif master.startswith("TAPCELL"):
        cell.shapes(layers["tap"]).insert(box)
    elif master.startswith(("SDFH", "DFF")):
        cell.shapes(layers["flop"]).insert(box)
    elif master.startswith(("BUF", "INV", "HB")):
        cell.shapes(layers["buffer"]).insert(box)
    else:
        cell.shapes(layers["logic"]).insert(box)
pins = text[text.index("\nPINS"):text.index("END PINS")]
for m in re.finditer(r"- (\S+) \+ NET \S+(.*?);", pins, re.S):
    body = m.group(2)
    layer = re.search(r"LAYER (\S+)", body)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    if not layer or not place or layer.group(1) in ("M8", "M9"):
        continue
    x, y = int(place.group(1)), int(place.group(2))
    r = int(0.4 * units)
    cell.shapes(layers["pin"]).insert(db.Box(x - r, y - r, x + r, y + r))
if chains:
    import json
    for chain in json.load(open(chains))["chains"]:
        points = [places[c] for c in chain["cells"] if c in places]
        cell.shapes(layers["chain"]).insert(db.Path(points, int(0.15 * units)))
scratch = os.path.join(tempfile.mkdtemp(), "picture.oas")
out.write(scratch)

view = lay.LayoutView()
view.load_layout(scratch, True)
colours = [0x808080, 0x3060ff, 0xff3030, 0x505050, 0x30c030, 0xffd000, 0x909090, 0xff00ff, 0xffffff, 0x804000]
view.clear_layers()
for i, k in enumerate(names):
    props = lay.LayerPropertiesNode()
    props.source = f"{i}/0@1"
    props.fill_color = colours[i]
    props.frame_color = colours[i]
    props.dither_pattern = 1 if k in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.save_image(png, 900, 1170)
