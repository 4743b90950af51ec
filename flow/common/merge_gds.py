import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

def shape_key(shape):
    """A shape's geometry, as a polygon where it has an area, so that a box read from GDS and the
    polygon that the DEF reader makes of it compare equal; net names are left out."""
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    if shape.is_text():
        return f"text {shape.text}"
    return re.sub(r" props=\{.*\}$", "", str(shape))


def content(layout, cell):
    """The shapes of each layer of a cell, counted, and its placements by cell name."""
    layers = {}
    for layer in layout.layer_indexes():
        shapes = Counter(shape_key(shape) for shape in cell.shapes(layer).each())
        if shapes:
            info = layout.get_info(layer)
            layers.setdefault(f"{info.layer}/{info.datatype}", Counter()).update(shapes)
    placements = Counter((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.na, instance.nb,
                          str(instance.da), str(instance.db)) for instance in cell.each_inst())
    return layers, placements


def difference(here, there):
    """Layers on which two cells differ, with the shape counts of each, or an empty list."""
    layers_here, placed_here = here
    layers_there, placed_there = there
    differing = []
    for layer in sorted(set(layers_here) | set(layers_there)):
        one = layers_here.get(layer, Counter())
        other = layers_there.get(layer, Counter())
        if one != other:
            differing.append(f"{layer} ({sum(one.values())} against {sum(other.values())} shapes)")
    if placed_here != placed_there:
        differing.append("placements")
    return differing


def read(path, options=None):
    layout = db.Layout()
    if options is None:
        layout.read(str(path))
    else:
        layout.read(str(path), options)
    return layout


class Merge:
    def __init__(self, layout, kit):
        self.layout = layout
        self.kit = kit  # name of a standard cell -> its file, layout and cell
        self.errors = []
        self.defined = {}  # name of a cell with its final content -> the file that gave it

    def define(self, cell, source_layout, source_cell, origin):
        """Give an empty cell of the merged layout the shapes and cell tree of a source cell. A cell
        already defined, or a via cell of the DEF, is shared: the source's copy must hold the same
        shapes and placements, so that no cell gets two sets of shapes."""
        mapping = {}
        created = []
        for index in [source_cell.cell_index()] + list(source_cell.called_cells()):
            source = source_layout.cell(index)
            if index == source_cell.cell_index():
                target = cell
            else:
                target = self.layout.cell(source.name)
                # A standard cell that only a block uses still takes the kit's shapes
                if source.name in self.kit and source.name not in self.defined and origin != self.kit[source.name][0].name:
                    path, library, kit_cell = self.kit[source.name]
                    if target is None:
                        target = self.layout.create_cell(source.name)
                    self.define(target, library, kit_cell, path.name)
            if target is not None and target.name in self.defined and target.cell_index() != cell.cell_index():
                differing = difference(content(self.layout, target), content(source_layout, source))
                if differing:
                    self.errors.append(f"cell {source.name} of {origin} differs from the one of "
                                       f"{self.defined[target.name]} on {', '.join(differing[:6])}")
                mapping[index] = target.cell_index()
                continue
            if target is None:
                target = self.layout.create_cell(source.name)
            elif not target.is_empty():
                self.errors.append(f"cell {source.name} of {origin} would add to shapes already in it")
            mapping[index] = target.cell_index()
            created.append((target, source))
            self.defined[target.name] = origin

        for target, source in created:
            target.copy_shapes(source)
            for instance in source.each_inst():
                placement = instance.cell_inst.dup()
                placement.cell_index = mapping[placement.cell_index]
                if instance.prop_id:
                    target.insert(placement, instance.prop_id)
                else:
                    target.insert(placement)


def main():
    parser = argparse.ArgumentParser(description="GDS of a routed level: its DEF, the kit's cells and the "
                                                 "hardened blocks' own GDS, each cell defined once")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="the flow's KLayout technology file")
    parser.add_argument("--layer-map", default="", help="the platform's layer map for the DEF, if it has one")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", type=Path, nargs="+", required=True, help="the kit's GDS of the standard cells")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "GDS"),
                        help="a hardened block, placed as its own GDS's top cell and the tree below it")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without shapes, a regular expression")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # DEF, read with the flow's technology and layer map
    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    if args.layer_map:
        options.lefdef_config.map_file = args.layer_map
    layout = read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"[ERROR] the DEF has no cell {args.top}")
        return 1

    # The DEF's via cells keep their geometry; the LEF abstracts of cells and blocks are emptied
    blocks = {name: Path(path) for name, path in args.block}
    kit = {}
    merge = Merge(layout, kit)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            merge.defined[cell.name] = args.def_file.name
        else:
            cell.clear()

    # Standard cells from the kit
    for path in args.kit:
        library = read(path)
        if library.dbu != layout.dbu:
            merge.errors.append(f"{path.name} has a database unit of {library.dbu} um, the DEF {layout.dbu}")
            continue
        for cell in library.each_cell():
            if cell.name in kit:
                merge.errors.append(f"cell {cell.name} is in {kit[cell.name][0].name} and {path.name}")
            else:
                kit[cell.name] = (path, library, cell)
    used = [layout.cell(index) for index in top.called_cells()]
    for cell in used:
        if cell.name in kit and cell.name not in blocks and cell.name not in merge.defined:
            path, library, source = kit[cell.name]
            merge.define(cell, library, source, path.name)
    kit_cells = sum(1 for cell in used if cell.name in kit)

    # Hardened blocks, each with its own cell tree; their copies of the kit's cells and of the
    # DEF's vias are checked against those and not added
    for name, path in blocks.items():
        cell = layout.cell(name)
        if cell is None or cell.cell_index() not in top.called_cells():
            merge.errors.append(f"block {name} is not placed in {args.top}")
            continue
        block = read(path)
        tops = [item.name for item in block.top_cells()]
        if tops != [name]:
            merge.errors.append(f"{path} has top cells {tops}, expected [{name!r}]")
            continue
        if block.dbu != layout.dbu:
            merge.errors.append(f"{path.name} has a database unit of {block.dbu} um, the DEF {layout.dbu}")
            continue
        merge.define(cell, block, block.cell(name), path.name)
        print(f"[INFO] {name}: {len(block.cell(name).called_cells())} cells below it in {path.name}")

    # Only the top's tree is written
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged_top = merged.cell(args.top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.match(cell.name):
                print(f"[WARNING] cell {cell.name} stays empty, as allowed")
            else:
                merge.errors.append(f"cell {cell.name} has no shapes in any source")
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        merge.errors.append(f"top cells {tops}, expected [{args.top!r}]")

    # No cell may hold a shape twice where its source did not
    doubled = []
    for cell in merged.each_cell():
        here = content(merged, cell)[0]
        if cell.name in kit:
            _, library, source = kit[cell.name]
            if here != content(library, source)[0]:
                doubled.append(cell.name)
        elif any(count > 1 for shapes in here.values() for count in shapes.values()):
            doubled.append(cell.name)
    if doubled:
        merge.errors.append(f"{len(doubled)} cells hold shapes twice or differ from their source: "
                            f"{' '.join(sorted(doubled)[:10])}")

    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    print(f"[INFO] {args.top}: {merged.cells()} cells, {kit_cells} of the kit, {vias} via cells, "
          f"{len(blocks)} blocks, {len(doubled)} cells with shapes twice, "
          f"{len(list(merged_top.each_inst()))} placements in the top")
    for error in merge.errors:
        print(f"[ERROR] {error}")
    if merge.errors:
        return 1
    merged.write(str(args.out))
    print(f"[INFO] wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
