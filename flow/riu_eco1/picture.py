import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Pictures of the ECO's new cells: every placed cell of an area as an outline, fill and decap left
# out, the new cells filled in red and the new flops in yellow, macros in blue
parser = argparse.ArgumentParser(description="pictures of an area of a DEF with chosen cells marked")
parser.add_argument("--def", dest="def_file", type=Path, required=True)
parser.add_argument("--lef", type=Path, nargs="+", required=True)
parser.add_argument("--cells", type=Path, required=True, help="names of the cells to mark, one a line")
parser.add_argument("--area", nargs=5, action="append", required=True, metavar=("PNG", "X0", "Y0", "X1", "Y1"))
parser.add_argument("--skip", default=r"^(FILLER|DECAP|TAPCELL)", help="masters left out")
args = parser.parse_args()

# MACRO SIZES
sizes = {}
for lef in args.lef:
    name = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# PLACED CELLS
marked = {line.strip() for line in args.cells.read_text().splitlines() if line.strip()}
text = args.def_file.read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("area")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["cell", "new", "flop", "macro"], 1)}
found = set()
for entry in re.split(r"\n\s*(?=- )", section):
    match = placed.match(entry.strip())
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if re.match(args.skip, master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if name in marked:
        kind = "flop" if master.startswith("SDF") else "new"
        found.add(name)
    else:
        kind = "macro" if width > 5 and height > 5 else "cell"
    top.shapes(layers[kind]).insert(box)
missing = marked - found
if missing:
    raise SystemExit(f"picture: {len(missing)} marked cells are not placed in the DEF, first {sorted(missing)[0]}")

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout_from_layout = None
index = view.show_layout(layout, False)
styles = {"cell": (0x909090, 0xffffff, False), "new": (0xc00000, 0xff4040, True),
          "flop": (0x806000, 0xffd000, True), "macro": (0x3060a0, 0xc8d8f0, True)}
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    frame, fill, filled = styles[kind]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
for png, x0, y0, x1, y1 in args.area:
    view.zoom_box(db.DBox(float(x0), float(y0), float(x1), float(y1)))
    view.save_image(png, 1400, int(1400 * (float(y1) - float(y0)) / (float(x1) - float(x0))))
    print(f"picture: {png}, {len(found)} marked cells")
