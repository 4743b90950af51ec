import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_masters(path):
    """Names of every cell that the netlist instantiates, and the module names it defines."""
    text = Path(path).read_text()
    modules = set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
    masters = {name for name, _ in INSTANCE.findall(text) if name not in KEYWORDS}
    return masters - modules, modules


def lef_macros(path):
    return re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.M)


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def signature(layout, cell):
    """The distinct shapes of each layer in the cell and in each cell below it, the number of cells
    that hold a shape twice, and the cell's placements."""
    found = {}
    doubled = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        item = layout.cell(index)
        layers = []
        twice = False
        for layer in layout.layer_indexes():
            shapes = [str(shape) for shape in item.shapes(layer).each()]
            if shapes:
                distinct = frozenset(shapes)
                twice |= len(distinct) < len(shapes)
                layers.append((str(layout.get_info(layer)), distinct))
        found[item.name] = frozenset(layers)
        doubled += twice
    placements = sorted((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())
                        for instance in cell.each_inst())
    return found, placements, doubled


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def main():
    parser = argparse.ArgumentParser(description="GDS of a hand-off level against its netlist and LEF")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--inner", nargs=2, action="append", default=[], metavar=("CELL", "GDS"),
                        help="a hardened block's own GDS, which must stand unchanged inside this one")
    parser.add_argument("--inner-netlist", type=Path, action="append", default=[],
                        help="the netlist of a hardened block, whose cells must be in the GDS too")
    parser.add_argument("--no-layout", nargs="*", default=[],
                        help="cells whose views have no layout, which may stand as empty cells")
    args = parser.parse_args()

    problems = []
    notes = []
    layout = read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append(f"top cells {tops}, expected exactly [{args.top!r}]")
    macros = lef_macros(args.lef)
    if macros != [args.top]:
        problems.append(f"LEF macros {macros}, expected exactly [{args.top!r}]")

    masters, modules = netlist_masters(args.netlist)
    if args.top not in modules:
        problems.append(f"the netlist defines no module {args.top}")
    for netlist in args.inner_netlist:
        inner_masters, _ = netlist_masters(netlist)
        masters |= inner_masters
    if not masters:
        problems.append("the netlists instantiate no cell")
    missing = sorted(name for name in masters if layout.cell(name) is None)
    if missing:
        problems.append(f"{len(missing)} cells of the netlist are not in the GDS: {' '.join(missing[:10])}")

    # A cell with no shape at all is a hole in the layout, unless its only view is an abstract
    empty = []
    allowed = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            continue
        if all(cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
            (allowed if name in args.no_layout else empty).append(name)
    if empty:
        problems.append(f"cells of the netlist without a shape: {' '.join(empty)}")
    if allowed:
        notes.append(f"without layout, as their views have none: {' '.join(allowed)}")

    # Geometry past the LEF's outline is reported with its layers and reach, for the tile's spacing
    top = layout.cell(args.top)
    size = lef_size(args.lef)
    if top is not None and size:
        outline = db.DBox(0, 0, size[0], size[1])
        beyond = {}
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if box.empty():
                continue
            reach = max(outline.left - box.left, outline.bottom - box.bottom, box.right - outline.right,
                        box.top - outline.top)
            if reach > 0.0005:
                beyond[str(layout.get_info(layer))] = reach
        if beyond:
            notes.append(f"geometry reaches up to {max(beyond.values()):.3f} um past the LEF's {size[0]} x "
                         f"{size[1]} um outline, on layers {' '.join(sorted(beyond))}")
        else:
            notes.append(f"all geometry lies inside the LEF's {size[0]} x {size[1]} um outline")
    elif size is None:
        problems.append(f"{args.lef} gives no SIZE")

    for name, path in args.inner:
        path = Path(path)
        cell = layout.cell(name)
        inner = read(path)
        inner_tops = [item.name for item in inner.top_cells()]
        if inner_tops != [name]:
            problems.append(f"{path} has top cells {inner_tops}, expected [{name!r}]")
            continue
        if cell is None:
            problems.append(f"{name} is not in the GDS")
            continue
        here, here_placed, here_doubled = signature(layout, cell)
        there, there_placed, _ = signature(inner, inner.cell(name))
        differing = sorted(key for key in set(here) | set(there) if here.get(key) != there.get(key))
        if differing or here_placed != there_placed:
            problems.append(f"{name} differs from {path.name}: cells {' '.join(differing[:8]) or 'alike'}, "
                            f"placements {'alike' if here_placed == there_placed else 'differ'}")
        else:
            notes.append(f"{name} matches {path.name}: {len(here)} cells, {len(here_placed)} placements")
        # The merge adds the slice's copy of each standard cell to the kit's, so those cells can hold
        # every shape twice; the shapes are the same, and this is reported, not failed
        if here_doubled:
            notes.append(f"{here_doubled} cells under {name} hold some shapes twice")

    print(f"{args.gds.name}: top cell {tops}, {len(masters)} cells of the netlist looked up")
    for note in notes:
        print(f"  {note}")
    if problems:
        for problem in problems:
            print(f"FAIL {args.gds.name}: {problem}")
        return 1
    print(f"GDS check {args.gds.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
