import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\w+\s*\(", re.M)
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def modules_of(path):
    return set(MODULE.findall(pathlib.Path(path).read_text()))


def main():
    parser = argparse.ArgumentParser(
        description="File list of the design's RTL, its models and a bench for the simulator")
    parser.add_argument("--design", required=True, help="design description with the RTL files")
    parser.add_argument("--model", action="append", default=[], help="simulation model, in place of a stub")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench", action="append", required=True, help="bench file, in compile order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-reset", nargs=2, metavar=("FILE", "LINE"),
                        help="a scratch copy of FILE without the reset assignment LINE")
    parser.add_argument("--scratch", help="folder of the scratch copy")
    args = parser.parse_args()

    # A model takes the place of every design file that defines one of its modules
    modelled = set()
    for model in args.model:
        modelled |= modules_of(ROOT / model)
    files = [name for name in json.loads((ROOT / args.design).read_text())["files"]
             if not modules_of(ROOT / name) & modelled]
    paths = [ROOT / name for name in args.model + files]

    # Kit cells instantiated in the RTL, from the kit's model files that define them
    cells = set()
    for path in paths:
        cells |= set(KIT_CELL.findall(path.read_text()))
    kit_files = []
    for cell in sorted(cells):
        threshold = THRESHOLDS[cell.rsplit("_", 1)[1]]
        found = [path for path in sorted(pathlib.Path(args.kit).glob(f"asap7sc7p5t_*_{threshold}_*.v"))
                 if cell in modules_of(path)]
        if not found:
            sys.exit(f"four-state: no model of {cell} in {args.kit}")
        if found[0] not in kit_files:
            kit_files.append(found[0])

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
