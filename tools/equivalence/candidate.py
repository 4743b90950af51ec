import argparse
import re


def remove_ports(text, ports):
    head, bracket, body = text.partition(");")
    for port in ports:
        head, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", head, count=1)
        if count != 1:
            raise SystemExit(f"candidate: no port {port} in the module header")
        body, count = re.subn(r"^(\s*)output(\s*(\[[^]]*\])?\s*%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"candidate: no output declaration of {port}")

    # A removed last port leaves a comma before the bracket
    head = re.sub(r",\s*$", "", head)
    return head + bracket + body


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with outputs of its top module turned into inner wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(remove_ports(text, arguments.remove_port))


if __name__ == "__main__":
    main()
