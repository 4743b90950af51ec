import argparse
import re
import sys
from pathlib import Path

from common import print_failures, read_table, session_problems

MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+?)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
RANGE = re.compile(r"^(\\\S+|[\w$.]+)\s*\[(\d+):(\d+)\]$")
CONSTANT = re.compile(r"^(\d+)'[bdhoBDHO][0-9a-fA-FxzXZ_]+$")


def module(path, top):
    for match in MODULE.finditer(Path(path).read_text()):
        if match.group(1) == top:
            return match.group(3)
    raise SystemExit(f"readback: no module {top} in {path}")


def declarations(body):
    """{name: (kind, width)} of the module's ports and wires, and the ports in order."""
    found = {}
    ports = []
    for kind, msb, lsb, names in DECLARATION.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            name = name.strip()
            found[name] = (kind, width, bool(msb))
            if kind != "wire":
                ports.append((kind, name, width, msb, lsb))
    return found, ports


def width(expression, nets):
    expression = expression.strip()
    if expression.startswith("{"):
        return sum(width(part, nets) for part in expression[1:-1].split(","))
    match = RANGE.match(expression)
    if match:
        return abs(int(match.group(2)) - int(match.group(3))) + 1
    match = CONSTANT.match(expression)
    if match:
        return int(match.group(1))
    entry = nets.get(expression)
    return entry[1] if entry else 1


def block_pins(body, nets, masters):
    """(instance, master, pin bit) for every pin that the netlist connects on a block."""
    pattern = re.compile(r"^\s*(" + "|".join(re.escape(master) for master in masters) +
                         r")\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    found = []
    for master, instance, connections in pattern.findall(body):
        instance = instance.lstrip("\\")
        for pin, expression in CONNECTION.findall(connections):
            if not expression.strip():
                continue
            bits = width(expression, nets)
            bus = expression.strip().startswith("{") or bits > 1 or nets.get(expression.strip(), (0, 0, False))[2]
            if bus:
                found += [(instance, master, f"{pin}[{bit}]") for bit in range(bits)]
            else:
                found.append((instance, master, pin))
    return found


def prepare(args):
    body = module(args.netlist, args.top)
    nets, ports = declarations(body)
    if not ports:
        raise SystemExit(f"readback: {args.top} in {args.netlist} has no port")
    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"module {args.top}_readback ({', '.join(name for _, name, _, _, _ in ports)});"]
    for kind, name, _, msb, lsb in ports:
        lines.append(f"  {kind} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    lines.append(f"  {args.top} u_block ({', '.join(f'.{name}({name})' for _, name, _, _, _ in ports)});")
    lines.append("endmodule")
    (args.out / "wrapper.v").write_text("\n".join(lines) + "\n")

    pins = block_pins(body, nets, args.blocks) if args.blocks else []
    (args.out / "block_pins.tsv").write_text("".join(f"{instance}\t{master}\t{pin}\n" for instance, master, pin in pins))
    instances = len({instance for instance, _, _ in pins})
    print(f"readback: {args.top} has {sum(width for _, _, width, _, _ in ports)} port bits; "
          f"{len(pins)} pins on {instances} block instances")
    if args.blocks and not pins:
        raise SystemExit(f"readback: no instance of {' '.join(args.blocks)} in {args.netlist}")
    return 0


def port_paths(folder, level, modes, corner):
    """{port: set of checks} with a timed path, from the project's constraints in the given modes.
    Which paths exist does not change between corners, so another corner's sessions serve where
    this corner was not timed."""
    found = {}
    for mode in modes:
        tables = [folder / f"{level}_{mode}_{corner}_project.tsv"]
        tables += sorted(folder.glob(f"{level}_{mode}_*_project.tsv"))
        tables = [table for table in tables if table.is_file()]
        if not tables:
            return None
        for row in read_table(tables[0]):
            if row[0] == "port" and len(row) == 6 and row[4] != "none":
                found.setdefault(row[1], set()).add(row[3])
    return found


def judge_abstract(rows, paths):
    problems = []
    pins = {}
    arcs = {}
    for row in rows:
        if row[0] in ("master", "liberty_cell") and row[2] != "found":
            problems.append(f"no {'LEF macro' if row[0] == 'master' else 'Liberty cell'} {row[1]}")
        elif row[0] == "pin":
            name, direction, lef, lib = row[1:5]
            pins[name] = direction
            for view, found in (("LEF", lef), ("Liberty", lib)):
                if found == "missing":
                    problems.append(f"{view} pin {name} missing")
                elif found != direction:
                    problems.append(f"{view} pin {name} is {found}, the netlist's port is {direction}")
        elif row[0] in ("extra_lef_pin", "extra_liberty_pin"):
            problems.append(f"{'LEF' if row[0] == 'extra_lef_pin' else 'Liberty'} pin {row[1]} is no port of the netlist")
        elif row[0] == "arc":
            source, target, role = row[1:4]
            arcs.setdefault(target, set()).add(role)
            if role == "combinational":
                arcs.setdefault(source, set()).add("combinational out")
    if not pins:
        problems.append("the wrapper has no port")

    missing = 0
    if paths is None:
        problems.append("no port paths of the netlist to judge the arcs by")
    else:
        for port, checks in sorted(paths.items()):
            if port not in pins:
                continue
            roles = arcs.get(port, set())
            if pins[port] == "input":
                wanted = [("max", "setup"), ("min", "hold")]
                for check, role in wanted:
                    if check in checks and role not in roles and "combinational out" not in roles:
                        problems.append(f"missing arc: {port} has a {'setup' if check == 'max' else 'hold'} "
                                        f"path in the netlist but no {role} arc")
                        missing += 1
            elif not roles & {"Reg Clk to Q", "combinational"}:
                problems.append(f"missing arc: {port} has a path in the netlist but no arc to it")
                missing += 1
    return problems, len(pins), len([pin for pin in pins if arcs.get(pin)])


def judge_netlist(rows):
    problems = []
    checked = None
    instances = 0
    for row in rows:
        if row[0] == "unlinked":
            problems.append(f"unlinked instance {row[1]} of {row[2]} ({row[3].replace('_', ' ')})")
        elif row[0] == "block_pin":
            instance, master, pin, lef, lib = row[1:6]
            views = [view for view, found in (("LEF", lef), ("Liberty", lib)) if found != "found"]
            problems.append(f"missing pin {instance}/{pin}: {master} has none in its {' and '.join(views)}")
        elif row[0] == "block_pins_checked":
            checked = int(row[1])
        elif row[0] == "instances":
            instances = int(row[1])
    if instances == 0:
        problems.append("the netlist linked no instance")
    if not checked:
        problems.append("no block pin was looked up")
    return problems, instances, checked or 0


def judge(args):
    failures = []
    for level in args.levels:
        for corner in args.corners:
            for kind in ("abstract", "netlist"):
                stem = args.dir / f"{level}_{kind}_{corner}"
                name = f"{level} {kind} {corner.upper()}"
                fatal, logged = session_problems(f"{stem}.tsv", f"{stem}.status", f"{stem}.log")
                failures += [f"{name}: {problem}" for problem in fatal + logged]
                if fatal:
                    print(f"{name}: cannot be read back, {len(fatal)} problems")
                    continue
                rows = read_table(f"{stem}.tsv")
                if kind == "abstract":
                    paths = port_paths(args.ports, level, args.arc_modes, corner)
                    problems, pins, arcs = judge_abstract(rows, paths)
                    print(f"{name}: {pins} ports of the netlist looked up in the LEF and Liberty, {arcs} with timing arcs, "
                          f"{len(problems) + len(logged)} problems")
                else:
                    problems, instances, checked = judge_netlist(rows)
                    print(f"{name}: {instances} instances linked, {checked} block pins looked up, "
                          f"{len(problems) + len(logged)} problems")
                failures += [f"{name}: {problem}" for problem in problems]
    if failures:
        print_failures(failures)
        print(f"read-back check: FAIL, {len(failures)} problems")
        return 1
    print("read-back check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Read-back of the hand-off's LEF and Liberty with the netlists")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", type=Path, required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--blocks", nargs="*", default=[])
    first.add_argument("--out", type=Path, required=True)
    second = commands.add_parser("judge")
    second.add_argument("--dir", type=Path, required=True)
    second.add_argument("--ports", type=Path, required=True, help="the port slack sessions' folder")
    second.add_argument("--levels", nargs="+", required=True)
    second.add_argument("--corners", nargs="+", required=True)
    second.add_argument("--arc-modes", nargs="+", default=["func"])
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
