import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    at = text.index("{", start)
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def lef_pin(text, pin):
    damaged, count = re.subn(rf"\n\s*PIN {re.escape(pin)}\n.*?\n\s*END {re.escape(pin)}\n", "\n", text, flags=re.S)
    if count != 1:
        raise SystemExit(f"damage: pin {pin} found {count} times in the LEF")
    return damaged


def liberty_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"damage: no pin {pin} in the Liberty")
    return text[:start] + text[group_end(text, start):]


def liberty_arc(text, pin, kind):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"damage: no pin {pin} in the Liberty")
    end = group_end(text, start)
    for match in re.finditer(r"timing\s*\(\s*\)", text[start:end]):
        head = start + match.start()
        stop = group_end(text, head)
        if re.search(rf"timing_type\s*:\s*{kind}\s*;", text[head:stop]):
            return text[:head] + text[stop:]
    raise SystemExit(f"damage: pin {pin} has no {kind} arc")


def liberty_cell(text, cell, name):
    damaged, count = re.subn(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', f'cell ("{name}")', text)
    if count != 1:
        raise SystemExit(f"damage: cell {cell} found {count} times in the Liberty")
    return damaged


def sdc_line(text, line):
    lines = text.splitlines(keepends=True)
    at = next(number for number, item in enumerate(lines) if not item.startswith("#"))
    return "".join(lines[:at] + [line + "\n"] + lines[at:])


def sdc_delay(text, port, change):
    pattern = re.compile(rf"^(set_input_delay )([\d.]+)( .*-max .*\[get_ports \{{{re.escape(port)}\}}\])$", re.M)
    damaged, count = pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + change:.4f}{match.group(3)}",
                                  text)
    if count != 1:
        raise SystemExit(f"damage: {count} max input delays on {port}")
    return damaged


def gds(source, target, action, name, value):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(source))
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"damage: no cell {name} in {source}")
    if action == "delete-cell":
        layout.delete_cell(cell.cell_index())
    elif action == "rename":
        cell.name = value
    elif action == "clear-layer":
        layer, datatype = map(int, value.split("/"))
        cell.shapes(layout.layer(layer, datatype)).clear()
    elif action in ("move-shape", "double-shape"):
        layer, datatype = map(int, value.split("/"))
        shapes = cell.shapes(layout.layer(layer, datatype))
        if shapes.is_empty():
            raise SystemExit(f"damage: cell {name} has no shape on {value}")
        # The shape farthest east, so that moving it puts it past the cell's east edge
        shape = max(shapes.each(), key=lambda item: item.bbox().right)
        if action == "move-shape":
            shape.transform(db.DTrans(cell.dbbox().right + 1.0 - shape.dbbox().left, 0.0))
        else:
            shapes.insert(shape)
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description="Damaged copies of hand-off files for the checks' self-test")
    parser.add_argument("kind", choices=["lef-pin", "liberty-pin", "liberty-arc", "liberty-cell", "sdc-line",
                                         "sdc-delay", "byte", "gds-delete-cell", "gds-rename", "gds-clear-layer",
                                         "gds-move-shape", "gds-double-shape"])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("words", nargs="*")
    args = parser.parse_args()
    args.target.parent.mkdir(parents=True, exist_ok=True)

    if args.kind.startswith("gds-"):
        gds(args.source, args.target, args.kind[4:], args.words[0], args.words[1] if len(args.words) > 1 else None)
        return 0
    if args.kind == "byte":
        data = bytearray(args.source.read_bytes())
        data[len(data) // 2] ^= 0x01
        args.target.write_bytes(bytes(data))
        return 0
    text = args.source.read_text()
    if args.kind == "lef-pin":
        text = lef_pin(text, args.words[0])
    elif args.kind == "liberty-pin":
        text = liberty_pin(text, args.words[0])
    elif args.kind == "liberty-arc":
        text = liberty_arc(text, args.words[0], args.words[1])
    elif args.kind == "liberty-cell":
        text = liberty_cell(text, args.words[0], args.words[1])
    elif args.kind == "sdc-line":
        text = sdc_line(text, " ".join(args.words))
    elif args.kind == "sdc-delay":
        text = sdc_delay(text, args.words[0], float(args.words[1]))
    args.target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
