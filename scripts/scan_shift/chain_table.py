import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Chain table of the integration notes from a scan shift run")
    parser.add_argument("result", type=Path, help="result.json of a scan shift run")
    args = parser.parse_args()

    # Only a run whose every chain shifted gives a table
    summary = json.loads(args.result.read_text())
    chains = summary.get("chains", [])
    failed = [item["chain"] for item in chains if item.get("simulation") != "PASS"]
    if not summary.get("simulated") or not chains or failed:
        print(f"chain table: FAIL, {args.result} has no passing shift of every chain (failed: {failed})")
        return 1

    print(f".. Written by scripts/scan_shift/chain_table.py from the scan shift of {Path(summary['netlist']).name}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - chain")
    print("     - flops")
    print("     - ``scan_out`` against ``scan_in``")
    for item in chains:
        print(f"   * - {item['chain']}")
        print(f"     - {item['length']:,}")
        print(f"     - {'inverted' if item['inverted'] else 'not inverted'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
