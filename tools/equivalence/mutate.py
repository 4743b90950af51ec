import argparse
import re

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "CON", "SN"}
AND2 = re.compile(r"^AND2x(\d+)_ASAP7_75t_(L|R|SL)$")


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).strip(), pins, match.start()))
    return instances


# The first two-input AND on the way back from the data pins of the registers whose names
# begin with PREFIX, in name order and nearest gates first. Found by structure, so the same
# kind of gate is picked after every synthesis.
def pick_gate(instances, prefix, depth):
    driver = {}
    for cell, name, pins, start in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (cell, name, pins, start)

    registers = sorted((name, pins) for cell, name, pins, start in instances
                       if name.lstrip("\\").startswith(prefix) and "D" in pins and "CLK" in pins)
    if not registers:
        raise SystemExit(f"mutate: no register whose name begins with {prefix}")

    seen = set()
    level = [(pins["D"], name) for name, pins in registers]
    for _ in range(depth):
        following = []
        for net, register in level:
            if net in seen or net not in driver:
                continue
            seen.add(net)
            cell, name, pins, start = driver[net]
            if AND2.match(cell):
                return cell, name, start, register
            if "CLK" in pins:
                continue
            following += [(pins[pin], register) for pin in sorted(pins)
                          if pin not in OUTPUT_PINS and pins[pin]]
        level = following
    raise SystemExit(f"mutate: no AND2 within {depth} gates of the registers {prefix}*")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with one AND gate turned into an OR of the same size")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--depth", type=int, default=6)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    cell, name, start, register = pick_gate(read_instances(text), arguments.prefix, arguments.depth)

    drive, threshold = AND2.match(cell).groups()
    changed = f"OR2x{drive}_ASAP7_75t_{threshold}"
    text = text[:start] + text[start:].replace(cell, changed, 1)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"mutant: {name} {cell} -> {changed}, behind {register.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
