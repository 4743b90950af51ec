import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(path):
    masters = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def main():
    masters = count(sys.argv[1])
    cells = {name: number for name, number in masters.items() if "_ASAP7_75t_" in name}
    macros = {name: number for name, number in masters.items() if name.startswith("fake")}
    total = sum(cells.values())
    slvt = sum(number for name, number in cells.items() if name.endswith("_SL"))
    lvt = sum(number for name, number in cells.items() if name.endswith("_L"))
    rvt = sum(number for name, number in cells.items() if name.endswith("_R"))
    flops = sum(number for name, number in cells.items() if name.startswith(("DFF", "SDF")))
    gates = sum(number for name, number in cells.items() if name.startswith("ICG"))
    buffers = sum(number for name, number in cells.items() if name.startswith(("BUF", "INV", "TIE")))
    print(f"{total} cells, {flops} flops, {gates} clock gates, {buffers} buffers, inverters and ties; "
          f"SLVT {slvt} ({100.0 * slvt / max(total, 1):.1f}%), LVT {lvt}, RVT {rvt}; "
          f"macros {sum(macros.values())}")
    for name, number in sorted(macros.items()):
        print(f"  {name}: {number}")
    for name, number in masters.most_common(25):
        print(f"  {name}: {number}")


if __name__ == "__main__":
    main()
