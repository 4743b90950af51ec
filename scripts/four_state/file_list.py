import argparse
import functools
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:\w+|\\\S+)\s*\(", re.M)
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COPIED = set()


@functools.lru_cache(maxsize=None)
def modules_of(path):
    return set(MODULE.findall(pathlib.Path(path).read_text()))


def kit_model(kit, cell, scratch):
    """The kit's model file that defines the cell. The kit has models of RVT cells only: a cell of
    another threshold takes a scratch copy of the RVT file with every cell renamed to that threshold,
    since the thresholds differ in timing alone."""
    suffix = cell.rsplit("_", 1)[1]
    threshold = THRESHOLDS[suffix]
    for path in sorted(kit.glob(f"asap7sc7p5t_*_{threshold}_*.v")):
        if cell in modules_of(path):
            return path
    rvt_cell = cell[:-len(suffix)] + "R"
    for path in sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")):
        if rvt_cell in modules_of(path):
            if scratch is None:
                sys.exit(f"four-state: {cell} needs a renamed copy of {path.name}, and no --scratch folder")
            copy = pathlib.Path(scratch) / path.name.replace("_RVT_", f"_{threshold}_")
            if copy not in COPIED:
                copy.parent.mkdir(parents=True, exist_ok=True)
                copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", path.read_text()))
                COPIED.add(copy)
            return copy
    sys.exit(f"four-state: no model of {cell} in {kit}")


def main():
    parser = argparse.ArgumentParser(
        description="File list of the design's RTL, its models and a bench for the simulator")
    parser.add_argument("--design", required=True, help="design description with the RTL files")
    parser.add_argument("--model", action="append", default=[], help="simulation model, in place of a stub")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist, in place of the design files that define its modules")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench", action="append", required=True, help="bench file, in compile order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-reset", nargs=2, metavar=("FILE", "LINE"),
                        help="a scratch copy of FILE without the reset assignment LINE")
    parser.add_argument("--scratch", help="folder of the scratch copies")
    args = parser.parse_args()

    # A model or netlist takes the place of every design file that defines one of its modules
    modelled = set()
    for model in args.model + args.netlist:
        modelled |= modules_of(ROOT / model)
    files = [name for name in json.loads((ROOT / args.design).read_text())["files"]
             if not modules_of(ROOT / name) & modelled]
    paths = [ROOT / name for name in args.model + args.netlist + files]

    # Kit cells instantiated in the RTL and netlists, from the kit's model files that define them
    cells = set()
    for path in paths:
        cells |= set(KIT_CELL.findall(path.read_text()))
    kit_files = []
    for cell in sorted(cells):
        found = kit_model(pathlib.Path(args.kit), cell, args.scratch)
        if found not in kit_files:
            kit_files.append(found)

    # Scratch copy with one reset assignment taken out
    if args.remove_reset:
        name, line = args.remove_reset
        text = (ROOT / name).read_text()
        lines = text.splitlines(keepends=True)
        matches = [index for index, text_line in enumerate(lines) if text_line.strip() == line.strip()]
        if len(matches) != 1:
            sys.exit(f"four-state: '{line.strip()}' is in {name} {len(matches)} times, not once")
        del lines[matches[0]]
        scratch = pathlib.Path(args.scratch)
        scratch.mkdir(parents=True, exist_ok=True)
        copy = scratch / pathlib.Path(name).name
        copy.write_text("".join(lines))
        paths = [copy if path == ROOT / name else path for path in paths]
        print(f"four-state: scratch copy {copy} without '{line.strip()}' (line {matches[0] + 1} of {name})")

    listing = [str(path) for path in kit_files + paths] + [str(ROOT / bench) for bench in args.bench]
    pathlib.Path(args.out).write_text("\n".join(listing) + "\n")
    print(f"four-state: {len(paths)} design and model files, {len(kit_files)} kit cell files -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
