import argparse
import re
import sys
from collections import Counter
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


def def_die_cutouts(path, size):
    """The parts of the LEF's box that the DEF's die outline leaves out (the notch of an L-shaped
    die), as boxes in um; none for a rectangular die."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not area:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    points = [tuple(int(value) for value in pair.split())
              for pair in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        return []
    die = db.Region(db.Polygon([db.Point(x, y) for x, y in points]))
    box = db.Region(db.Box(0, 0, round(size[0] * scale), round(size[1] * scale)))
    if not (die - box).is_empty():
        raise SystemExit(f"{path}: the die outline reaches past the LEF's {size[0]} x {size[1]} um box")
    # A rectilinear cut-out splits into rectangles
    boxes = []
    for polygon in (box - die).decompose_trapezoids_to_region().each():
        piece = polygon.bbox()
        boxes.append(db.DBox(piece.left / scale, piece.bottom / scale, piece.right / scale, piece.top / scale))
    return boxes


def shapes_in_cutouts(layout, top, cutouts, tolerance):
    """Shapes of the flattened top that reach into a cut-out part of the die by more than the
    tolerance, by layer: the farthest reach, the number of shapes and the cells that hold them. A
    polygon counts by its own area, not its box, since the die's outline itself is one."""
    found = {}
    for cutout in cutouts:
        inner = cutout.enlarged(-tolerance, -tolerance)
        area = db.Region(inner.to_itype(layout.dbu))
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec_overlapping(layer, inner)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                    common = (db.Region(shape.polygon.transformed(shapes.trans())) & area).bbox()
                    reach = 0.0 if common.empty() else min(common.width(), common.height()) * layout.dbu + tolerance
                    if reach > tolerance:
                        entry = found.setdefault((str(layout.get_info(layer)), str(cutout)), [0.0, 0, Counter()])
                        entry[0] = max(entry[0], reach)
                        entry[1] += 1
                        entry[2][shapes.cell().name] += 1
                shapes.next()
    return found


def shape_key(shape):
    """A shape's geometry, as a polygon where it has an area, so that a box and the same rectangle
    written as a polygon compare equal; net names are left out."""
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    if shape.is_text():
        return f"text {shape.text}"
    return re.sub(r" props=\{.*\}$", "", str(shape))


def layer_shapes(layout, cell):
    """The shapes of each layer of one cell, counted, by layer and datatype."""
    found = {}
    for layer in layout.layer_indexes():
        shapes = Counter(shape_key(shape) for shape in cell.shapes(layer).each())
        if shapes:
            info = layout.get_info(layer)
            found.setdefault(f"{info.layer}/{info.datatype}", Counter()).update(shapes)
    return found


def kit_cells(paths):
    cells = {}
    for path in paths:
        library = read(path)
        for cell in library.each_cell():
            cells[cell.name] = layer_shapes(library, cell)
    return cells


def doubled_cells(layout, kit):
    """Cells that hold a shape twice on a layer. A standard cell must hold exactly the kit's shapes,
    since some of the kit's own cells hold a shape twice; one that holds each of them twice was
    defined from two source copies."""
    found = []
    for cell in layout.each_cell():
        shapes = layer_shapes(layout, cell)
        if cell.name in kit:
            reference = kit[cell.name]
            if shapes == reference:
                continue
            twice = {layer: Counter({key: 2 * count for key, count in counted.items()})
                     for layer, counted in reference.items()}
            if shapes == twice:
                found.append(f"{cell.name} holds every shape of the kit's cell twice (two source copies)")
            else:
                layers = sorted(layer for layer in set(shapes) | set(reference)
                                if shapes.get(layer) != reference.get(layer))
                found.append(f"{cell.name} differs from the kit's cell on layers {' '.join(layers)}")
            continue
        repeated = {layer: sum(count - 1 for count in counted.values() if count > 1)
                    for layer, counted in shapes.items()}
        repeated = {layer: count for layer, count in repeated.items() if count}
        if not repeated:
            continue
        every = all(count % 2 == 0 for counted in shapes.values() for count in counted.values())
        layers = " ".join(f"{layer} ({count})" for layer, count in sorted(repeated.items()))
        found.append(f"{cell.name} holds {'every shape' if every else 'shapes'} twice"
                     f"{' (two source copies)' if every else ''}, on layers {layers}")
    return found


SIDES = ("west", "south", "east", "north")


def beyond_outline(layout, top, outline, tolerance):
    """Shapes of the flattened top that reach past the outline by more than the tolerance, by layer
    and side: the farthest reach, the number of shapes and the cells that hold them."""
    found = {}
    # Far enough to take in any shape past the outline, yet within the database's integer range
    far = 2 * max(outline.width(), outline.height(), top.dbbox().width(), top.dbbox().height())
    strips = {
        "west": db.DBox(outline.left - far, outline.bottom - far, outline.left - tolerance, outline.top + far),
        "south": db.DBox(outline.left - far, outline.bottom - far, outline.right + far, outline.bottom - tolerance),
        "east": db.DBox(outline.right + tolerance, outline.bottom - far, outline.right + far, outline.top + far),
        "north": db.DBox(outline.left - far, outline.top + tolerance, outline.right + far, outline.top + far),
    }
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty() or box.inside(outline.enlarged(tolerance, tolerance)):
            continue
        name = str(layout.get_info(layer))
        for side, strip in strips.items():
            shapes = top.begin_shapes_rec_overlapping(layer, strip)
            while not shapes.at_end():
                bounds = shapes.shape().dbbox().transformed(shapes.dtrans())
                reach = {"west": outline.left - bounds.left, "south": outline.bottom - bounds.bottom,
                         "east": bounds.right - outline.right, "north": bounds.top - outline.top}[side]
                if reach > tolerance:
                    entry = found.setdefault((name, side), [0.0, 0, Counter()])
                    entry[0] = max(entry[0], reach)
                    entry[1] += 1
                    entry[2][shapes.cell().name] += 1
                shapes.next()
    return found


def signature(layout, cell):
    """The shapes of each layer, counted, in the cell and in each cell below it, and the cell's
    placements."""
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        item = layout.cell(index)
        found[item.name] = layer_shapes(layout, item)
    placements = sorted((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())
                        for instance in cell.each_inst())
    return found, placements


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
    parser.add_argument("--kit", type=Path, nargs="+", required=True,
                        help="the kit's GDS of the standard cells, which each cell of that name must match")
    parser.add_argument("--die-def", type=Path,
                        help="the level's DEF, whose die outline may leave out part of the LEF's box (a notch)")
    parser.add_argument("--tolerance", type=float, default=0.0005,
                        help="how far a shape may reach past the LEF outline, for rounding, in um")
    args = parser.parse_args()
    if not 0 <= args.tolerance <= 0.0005:
        parser.error("the tolerance is at most 0.0005 um")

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

    # Every shape of the flattened layout lies inside the LEF's outline, since chip integration
    # abuts and spaces the blocks by it
    top = layout.cell(args.top)
    size = lef_size(args.lef)
    if top is not None and size:
        outline = db.DBox(0, 0, size[0], size[1])
        beyond = beyond_outline(layout, top, outline, args.tolerance)
        for (layer, side), (reach, count, cells) in sorted(beyond.items(),
                                                           key=lambda item: (tuple(map(int, item[0][0].split("/"))),
                                                                             SIDES.index(item[0][1]))):
            held = ", ".join(f"{name} ({number})" for name, number in cells.most_common(4))
            more = f" and {len(cells) - 4} more cells" if len(cells) > 4 else ""
            problems.append(f"shapes past the LEF's {size[0]} x {size[1]} um outline: layer {layer}, {side} side, "
                            f"{reach:.4f} um, {count} shapes, in {held}{more}")
        if not beyond:
            notes.append(f"all geometry lies inside the LEF's {size[0]} x {size[1]} um outline")
        # An L-shaped die leaves a notch in the LEF's box, where the tile's other blocks abut
        if args.die_def:
            cutouts = def_die_cutouts(args.die_def, size)
            inside = shapes_in_cutouts(layout, top, cutouts, args.tolerance)
            for (layer, cutout), (reach, count, cells) in sorted(inside.items()):
                held = ", ".join(f"{name} ({number})" for name, number in cells.most_common(4))
                problems.append(f"shapes in the die's cut-out {cutout} um: layer {layer}, {reach:.4f} um deep, "
                                f"{count} shapes, in {held}")
            if cutouts and not inside:
                notes.append(f"no geometry in the die's cut-out {' '.join(str(box) for box in cutouts)} um")
    elif size is None:
        problems.append(f"{args.lef} gives no SIZE")

    # No cell holds its shapes twice, at any level
    kit = kit_cells(args.kit)
    if not kit:
        problems.append("the kit's GDS holds no cell")
    doubled = doubled_cells(layout, kit)
    if doubled:
        copies = sum(1 for line in doubled if "two source copies" in line)
        problems.append(f"{len(doubled)} cells hold shapes twice or differ from the kit, {copies} of them "
                        f"defined from two source copies")
        problems.extend(f"cell {line}" for line in doubled[:12])
        if len(doubled) > 12:
            problems.append(f"and {len(doubled) - 12} more such cells")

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
        here, here_placed = signature(layout, cell)
        there, there_placed = signature(inner, inner.cell(name))
        differing = sorted(key for key in set(here) | set(there) if here.get(key) != there.get(key))
        if differing or here_placed != there_placed:
            problems.append(f"{name} differs from {path.name}: cells {' '.join(differing[:8]) or 'alike'}, "
                            f"placements {'alike' if here_placed == there_placed else 'differ'}")
        else:
            notes.append(f"{name} matches {path.name}: {len(here)} cells, {len(here_placed)} placements")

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
