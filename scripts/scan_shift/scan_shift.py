import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "scan_shift_tb.sv"

EXTRA_BITS = 16  # pattern bits beyond the chain length
FLAVOURS = ["R", "L", "SL"]

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


# NETLIST
class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}  # name -> (direction, width or None)
        self.instances = {}  # name -> (master, {pin: [nets, most significant first]})
        self.order = []  # instance names in file order
        self.assigns = []  # (target, source)


# Instance names are kept without the escape; nets keep it, since an escaped name that ends in
# brackets is not the bit of a bus
def plain(name):
    return name.strip().lstrip("\\").strip()


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text] if text else []


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def written_net(net):
    return net + " " if net.startswith("\\") else net


def read_modules(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        netlist = Netlist()
        header, _, rest = body.partition(";")
        netlist.name = header.split("(")[0].strip()
        for statement in rest.split(";"):
            words = statement.split()
            if not words:
                continue
            key = words[0]
            if key in ("input", "output", "inout"):
                found = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                width = int(found.group(3)) - int(found.group(4)) + 1 if found.group(2) else None
                for name in found.group(5).split(","):
                    netlist.ports[plain(name)] = (key, width)
            elif key == "wire":
                continue
            elif key == "assign":
                target, _, source = statement.partition("assign")[2].partition("=")
                netlist.assigns.append((target.strip(), source.strip()))
            else:
                found = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not found:
                    continue
                pins = {}
                for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3)):
                    pins[pin] = split_nets(nets)
                name = plain(found.group(2))
                netlist.instances[name] = (found.group(1), pins)
                netlist.order.append(name)
        modules[netlist.name] = netlist
    return modules


def port_bits(netlist, port):
    direction, width = netlist.ports[port]
    if width is None:
        return [port]
    return [f"{port}[{bit}]" for bit in range(width)]


# CHAIN TRACE
# A chain runs from scan_in[k] through buffers, inverters, scan flops (SI to QN) and blocks with
# chains of their own to scan_out[k]. blocks maps a master to {input bit: (output bit, flops, inversions)}.
class Tracer:

    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            if BUFFER.match(master) or INVERTER.match(master):
                self.add_load(pins.get("A"), (name, "A"))
            elif SCAN_FLOP.match(master):
                self.add_load(pins.get("SI"), (name, "SI"))
            elif master in blocks:
                for pin, nets in pins.items():
                    for index, net in enumerate(reversed(nets)):
                        bit = f"{pin}[{index}]" if len(nets) > 1 or f"{pin}[0]" in blocks[master] else pin
                        if bit in blocks[master]:
                            self.add_load([net], (name, bit))
        for target, source in netlist.assigns:
            self.add_load([source], ("assign", target))
        self.outputs = set(port_bits(netlist, "scan_out"))

    def add_load(self, nets, load):
        if nets and len(nets) == 1:
            self.loads.setdefault(nets[0], []).append(load)

    def output_net(self, instance, pin="Y"):
        nets = self.netlist.instances[instance][1].get(pin)
        return nets[0] if nets else None

    def block_output_net(self, instance, bit):
        found = PORT_BIT.match(bit)
        name, index = (found.group(1), int(found.group(2))) if found else (bit, 0)
        nets = self.netlist.instances[instance][1].get(name, [])
        return nets[len(nets) - 1 - index] if nets else None

    def endpoints(self, net):
        # Chain elements reached from NET through buffers and inverters, with the inversions on the way
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                found.append(("port", current, inversions))
            for instance, pin in self.loads.get(current, []):
                if instance == "assign":
                    stack.append((pin, inversions))
                    continue
                master = self.netlist.instances[instance][0]
                if BUFFER.match(master):
                    stack.append((self.output_net(instance), inversions))
                elif INVERTER.match(master):
                    stack.append((self.output_net(instance), inversions + 1))
                else:
                    found.append(("element", (instance, pin), inversions))
        return found

    def trace(self, start):
        chain = {"start": start, "flops": 0, "inversions": 0, "end": None, "error": None, "order": []}
        net = start
        visited = set()
        while True:
            ends = self.endpoints(net)
            if len(ends) != 1:
                where = "nothing" if not ends else ", ".join(describe(end) for end in ends[:4])
                chain["error"] = f"after {chain['flops']} flops the chain reaches {where}"
                return chain
            kind, target, inversions = ends[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = target
                return chain
            instance, pin = target
            if instance in visited:
                chain["error"] = f"the chain loops back to {instance} after {chain['flops']} flops"
                return chain
            visited.add(instance)
            chain["order"].append(instance)
            master = self.netlist.instances[instance][0]
            if SCAN_FLOP.match(master):
                chain["flops"] += 1
                chain["inversions"] += 1  # SDFH has only QN
                net = self.output_net(instance, "QN")
            else:
                out_bit, flops, block_inversions = self.blocks[master][pin]
                chain["flops"] += flops
                chain["inversions"] += block_inversions
                net = self.block_output_net(instance, out_bit)
            if net is None:
                chain["error"] = f"{instance} drives no net"
                return chain


def describe(end):
    kind, target, _ = end
    return f"port {target}" if kind == "port" else f"{target[0]}/{target[1]}"


def trace_chains(netlist, chains, blocks):
    tracer = Tracer(netlist, blocks)
    traced = []
    for chain in range(chains):
        result = tracer.trace(f"scan_in[{chain}]")
        if result["error"] is None and result["end"] != f"scan_out[{chain}]":
            result["error"] = f"scan_in[{chain}] ends at {result['end']}"
        traced.append(result)
    return traced


# STITCH REPORT
def reported_lengths(log, level, slice_lengths=None):
    text = pathlib.Path(log).read_text()
    lengths = {}
    if level == "riu_slice":
        for chain, flops in re.findall(r"chain scan_in\[(\d+)\] -> scan_out\[\d+\]: (\d+) flops", text):
            lengths[int(chain)] = int(flops)
    else:
        for chain, flops in re.findall(r"chain to scan_out\[(\d+)\]: (\d+) flops of the top", text):
            chain = int(chain)
            lengths[chain] = int(flops) + (slice_lengths[chain % 2] if chain < 8 else 0)
    return [lengths[chain] for chain in sorted(lengths)]


# CELL MODELS
# Yosys writes a module for each cell of the kit's Liberty from its function. It leaves out the
# integrated clock gates, whose models are written here, and the cells with no function.
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""
CLOCK_GATES = ["ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4", "ICGx4DC", "ICGx5", "ICGx5p33DC",
               "ICGx6p67DC", "ICGx8DC"]
PHYSICAL = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def cell_models(liberty, yosys, out_dir):
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    functions = out_dir / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    script += f"write_verilog -noattr {functions}"
    with open(out_dir / "cells.log", "w") as log:
        made = subprocess.run(shlex.split(yosys) + ["-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if made.returncode != 0:
        raise SystemExit(f"scan shift: cell models failed, see {out_dir / 'cells.log'}")
    defined = set(re.findall(r"^module (\w+)", functions.read_text(), flags=re.M))
    extra = []
    for flavour in FLAVOURS:
        for gate in CLOCK_GATES:
            name = f"{gate}_ASAP7_75t_{flavour}"
            if name not in defined:
                extra.append(CLOCK_GATE.format(name=name))
        for cell in PHYSICAL:
            name = f"{cell}_ASAP7_75t_{flavour}"
            if name not in defined:
                extra.append(f"module {name};\nendmodule\n")
    gates = out_dir / "extra.v"
    gates.write_text("".join(extra))
    return [functions, gates]


# WRAPPER
# The netlist's top with scan_en and test_mode high, resets released and every other input low
def write_wrapper(netlist, path, chains):
    driven = {"clk": "clk", "hclk": "hclk", "scan_en": "1'b1", "test_mode": "1'b1",
              "rst_n": "1'b1", "hresetn": "1'b1", "scan_in": "scan_in"}
    lines = ["module scan_shift_dut (", "  input  logic clk,", "  input  logic hclk,",
             f"  input  logic [{chains - 1}:0] scan_in,", f"  output logic [{chains - 1}:0] scan_out", ");", ""]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if direction == "output":
            if port == "scan_out":
                connections.append("    .scan_out (scan_out)")
            else:
                wire = f"unused_{port}"
                lines.append(f"  logic {'[' + str(width - 1) + ':0] ' if width else ''}{wire};")
                connections.append(f"    .{port} ({wire})")
        else:
            value = driven.get(port, "'0")
            connections.append(f"    .{port} ({value})")
    lines += ["", f"  {netlist.name} u_dut (", ",\n".join(connections), "  );", "", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


# SHIFT CONE
# In shift only the chains, the scan enable and the clocks act. A pruned copy keeps the cells
# that drive scan_out through SI, SE and CLK pins, and ties D and clock-gate enables low, so a
# broken scan enable or test enable still shows as a failed shift. It keeps a top with several
# copies of a block small enough to build in a minute.
SHIFT_PINS = {"SDF": ["CLK", "SE", "SI"], "ICG": ["CLK", "SE"]}
BLOCK_SHIFT_PINS = ["clk", "scan_en", "test_mode", "scan_in"]


# Pin directions of every module in PATHS, from ANSI or plain port declarations
def port_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = directions.setdefault(name, {})
            for direction, pin in re.findall(
                    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", body):
                pins[pin] = direction
    return directions


def shift_inputs(master, pins, directions, blocks):
    for prefix, names in SHIFT_PINS.items():
        if master.startswith(prefix):
            return names
    if master in blocks:
        return BLOCK_SHIFT_PINS
    return [pin for pin in pins if directions.get(master, {}).get(pin) == "input"]


def pruned(netlist, directions, blocks):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                for net in nets:
                    drivers[net] = name
    assigned = dict(netlist.assigns)

    kept = set()
    kept_assigns = set()
    seen = set()
    stack = port_bits(netlist, "scan_out")
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in assigned:
            kept_assigns.add(net)
            stack.append(assigned[net])
        name = drivers.get(net)
        if name is None or name in kept:
            continue
        kept.add(name)
        master, pins = netlist.instances[name]
        for pin in shift_inputs(master, pins, directions, blocks):
            stack.extend(pins.get(pin, []))

    # Text of the pruned module
    lines = [f"module {netlist.name} ({', '.join(netlist.ports)});"]
    bits = set()
    for port, (direction, width) in netlist.ports.items():
        lines.append(f" {direction} {'[' + str(width - 1) + ':0] ' if width else ''}{port};")
        bits.update(port_bits(netlist, port))
        bits.add(port)
    wires = set()
    body = []
    for name in netlist.order:
        if name not in kept:
            continue
        master, pins = netlist.instances[name]
        used = shift_inputs(master, pins, directions, blocks)
        connections = []
        for pin, nets in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction == "input" and pin not in used:
                connections.append(f".{pin}('0)")
                continue
            wires.update(net for net in nets if net not in bits and not re.match(r"^\d+'", net))
            text = ", ".join(written_net(net) for net in nets)
            connections.append(f".{pin}({{{text}}})" if len(nets) > 1 else f".{pin}({text})")
        body.append(f" {master} {escaped(name)} ({', '.join(connections)});")
    for target in sorted(kept_assigns):
        wires.update(net for net in (target, assigned[target]) if net not in bits and not re.match(r"^\d+'", net))
        body.append(f" assign {written_net(target)} = {written_net(assigned[target])};")
    lines += [f" wire {written_net(net)};" for net in sorted(wires)] + body + ["endmodule", ""]
    return "\n".join(lines), len(kept), len(netlist.instances)


# SIMULATION
def simulate(args, netlist_files, models, lengths, inversions, work, blocks):
    work = pathlib.Path(work)

    # Blocks stay modules of their own, so that the simulator converts each once
    settings = work / "blocks.vlt"
    settings.write_text("`verilator_config\n" + "".join(f'no_inline -module "{name}"\n' for name in blocks))
    chains = len(lengths)
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(chains)]
    plusargs += [f"+invert{chain}={inversions[chain] % 2}" for chain in range(chains)]
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
        "-O1", "-j", str(args.threads), "--Mdir", str(work / "obj"), "--top-module", "scan_shift_tb",
        f"-GCHAINS={chains}", f"-GLONGEST={max(lengths)}", f"-GEXTRA={EXTRA_BITS}", f"-GSEED={args.seed}",
        str(settings), str(BENCH), str(work / "scan_shift_dut.sv")]
    command += [str(path) for path in netlist_files + args.model] + [str(path) for path in models]
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"scan shift: the simulator's build failed, see {work / 'build.log'}")
        return None
    with open(work / "run.log", "w") as log:
        ran = subprocess.run([str(work / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{args.seed}"] + plusargs,
                             stdout=log, stderr=subprocess.STDOUT)
    text = (work / "run.log").read_text()
    results = {}
    for chain, verdict, detail in re.findall(r"^SCAN chain (\d+) (PASS|FAIL): (.*)$", text, flags=re.M):
        results[int(chain)] = (verdict, detail)
    if ran.returncode != 0 and not results:
        print(f"scan shift: the simulation ended with {ran.returncode}, see {work / 'run.log'}")
        return None
    return results


# Chains of the blocks below, traced in their own netlists
def block_chains(paths):
    blocks = {}
    lengths = None
    broken = 0
    for path in paths:
        for name, block in read_modules(path).items():
            traced = trace_chains(block, block.ports["scan_in"][1], {})
            blocks[name] = {f"scan_in[{chain}]": (f"scan_out[{chain}]", result["flops"], result["inversions"])
                            for chain, result in enumerate(traced)}
            lengths = [result["flops"] for result in traced]
            for chain, result in enumerate(traced):
                print(f"trace {name} chain {chain}: {result['flops']} flops, {result['inversions']} inversions"
                      + (f", BROKEN: {result['error']}" if result["error"] else ""))
                broken += result["error"] is not None
    return blocks, lengths, broken


def run(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "result.json").unlink(missing_ok=True)
    modules = read_modules(args.netlist)
    top = modules[args.top]
    chains = top.ports["scan_in"][1]

    blocks, block_lengths, failures = block_chains(args.block)
    expected = reported_lengths(args.report, args.top, block_lengths) if args.report else None
    traced = trace_chains(top, chains, blocks)
    lengths = []
    inversions = []
    for chain, result in enumerate(traced):
        line = f"trace {args.top} chain {chain}: {result['flops']} flops, {result['inversions']} inversions"
        if result["error"]:
            line += f", BROKEN: {result['error']}"
            failures += 1
        if expected is not None:
            line += f"; stitch report {expected[chain]}"
            if expected[chain] != result["flops"] and not result["error"]:
                line += " (DIFFERENT)"
                failures += 1
        print(line)
        # The report gives the length, else the trace; one inversion per scan flop and per inverter
        length = expected[chain] if expected is not None else result["flops"]
        extra = result["inversions"] - result["flops"] if not result["error"] else 0
        lengths.append(length)
        inversions.append(length + extra)

    write_wrapper(top, work / "scan_shift_dut.sv", chains)
    models = cell_models(args.liberty, args.yosys, work / "cells")
    netlist_files = [pathlib.Path(args.netlist)] + [pathlib.Path(path) for path in args.block]
    if args.prune:
        directions = port_directions(models + args.model + args.block)
        pruned_files = []
        for path in netlist_files:
            for name, module in read_modules(path).items():
                text, kept, total = pruned(module, directions, blocks)
                target = work / f"{name}_shift.v"
                target.write_text(text)
                pruned_files.append(target)
                print(f"shift cone of {name}: {kept} of {total} instances")
        netlist_files = pruned_files
    results = simulate(args, netlist_files, models, lengths, inversions, work, blocks)
    summary = {"netlist": str(args.netlist), "chains": []}
    if results is None:
        failures += 1
    else:
        for chain in range(chains):
            verdict, detail = results.get(chain, ("FAIL", "no result from the bench"))
            print(f"simulation chain {chain}: {verdict}: {detail}")
            if verdict != "PASS":
                failures += 1
            summary["chains"].append({"chain": chain, "length": lengths[chain],
                                      "inverted": inversions[chain] % 2, "simulation": verdict,
                                      "detail": detail, "trace_error": traced[chain]["error"]})
    summary["simulated"] = results is not None
    (work / "result.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"scan shift {args.top}: {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 0 if failures == 0 else 1


# BAD INPUT
# A copy of the netlist in which chain 0 has two connections swapped and chain 1 an SI tied low,
# both among the netlist's own flops
def mutate(args):
    modules = read_modules(args.netlist)
    top = modules[args.top]
    blocks, _, _ = block_chains(args.block)
    traced = trace_chains(top, 2, blocks)
    orders = [[name for name in result["order"] if SCAN_FLOP.match(top.instances[name][0])] for result in traced]
    if min(len(order) for order in orders) < 201:
        raise SystemExit("scan shift: chains too short to change")

    first, second = orders[0][100], orders[0][200]
    cut = orders[1][150]
    text = pathlib.Path(args.netlist).read_text()

    # Each statement is found by its instance name, and its SI connection is changed as text
    def statement_of(instance):
        found = re.search(r"\s" + re.escape(escaped(instance).strip()) + r"\s*\(", text)
        if not found:
            raise SystemExit(f"scan shift: {instance} not found in the netlist text")
        return found.start(), text.find(";", found.start())

    def si_text(instance):
        start, end = statement_of(instance)
        return re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)

    changes = {first: si_text(second), second: si_text(first), cut: "1'b0"}
    for instance, connection in changes.items():
        start, end = statement_of(instance)
        changed = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({connection})", text[start:end], count=1)
        text = text[:start] + changed + text[end:]
    pathlib.Path(args.out).write_text(text)
    print(f"changed copy: chain 0 SI of {first} and {second} swapped, chain 1 SI of {cut} tied low")
    return 0


# The run on the changed copy must fail in simulation, not only in the trace, on both changed chains
def selftest(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    changed = work / "changed.v"
    mutate(argparse.Namespace(netlist=args.netlist, top=args.top, block=args.block, out=changed))
    args.netlist = str(changed)
    status = run(args)
    summary = json.loads((work / "result.json").read_text())
    caught = [chain["simulation"] == "FAIL" for chain in summary["chains"][:2]]
    if status != 0 and summary["simulated"] and len(caught) == 2 and all(caught):
        print("scan shift self-test: PASS, the simulation fails on both changed chains")
        return 0
    print(f"scan shift self-test: FAIL, run exit {status}, simulated {summary['simulated']}, "
          f"changed chains failed {caught}")
    return 1


def run_options(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a block with its own chains")
    parser.add_argument("--model", action="append", default=[], help="memory or macro model")
    parser.add_argument("--report", help="log with the stitch report")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty of every flavour")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--prune", action="store_true", help="simulate only the cells that act in shift")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    run_options(commands.add_parser("run"))
    run_options(commands.add_parser("selftest", help="the run on a copy with two chains broken must fail"))
    changing = commands.add_parser("mutate")
    changing.add_argument("--netlist", required=True)
    changing.add_argument("--top", required=True)
    changing.add_argument("--block", action="append", default=[])
    changing.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"run": run, "mutate": mutate, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
