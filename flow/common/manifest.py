import argparse
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def commit(repository):
    head = subprocess.run(["git", "-C", str(repository), "rev-parse", "HEAD"], capture_output=True, text=True,
                          check=True).stdout.strip()
    status = subprocess.run(["git", "-C", str(repository), "status", "--porcelain"], capture_output=True,
                            text=True, check=True).stdout
    return head + ("+changes" if status.strip() else "")


def describe(path):
    """(view, corner or mode) of a bundle file from its name, or None for a file of no known kind."""
    level = path.parent.name
    name = path.name
    stem = path.stem
    if name == f"{level}.gds":
        return "gds", "-"
    if name == f"{level}.lef":
        return "lef", "-"
    if name == f"{level}.v":
        return "netlist", "-"
    if name == f"{level}.spef":
        return "spef", "every corner"
    match = re.fullmatch(rf"{re.escape(level)}_(ss|tt|ff)\.lib", name)
    if match:
        return "liberty", CORNERS[match.group(1)]
    match = re.fullmatch(rf"{re.escape(level)}_(func|shift|func_1g2)_(ss|tt|ff)\.sdc", name)
    if match:
        return "sdc", f"{match.group(1)} {CORNERS[match.group(2)]}"
    if name == f"{level}_model.sv":
        return "simulation model", "-"
    if name == f"{level}_stim.sv":
        return "simulation model package", "-"
    return None


def main():
    parser = argparse.ArgumentParser(description="MANIFEST of the hand-off bundle")
    parser.add_argument("--bundle", type=Path, required=True)
    parser.add_argument("--repository", type=Path, required=True)
    args = parser.parse_args()

    built_from = commit(args.repository)
    rows = []
    unknown = []
    for path in sorted(args.bundle.rglob("*")):
        if not path.is_file() or path.parent == args.bundle:
            if path.is_file() and path.name not in ("MANIFEST", "SHA256SUMS"):
                unknown.append(path)
            continue
        kind = describe(path)
        if kind is None:
            unknown.append(path)
            continue
        rows.append((str(path.relative_to(args.bundle)), kind[0], path.parent.name, kind[1], built_from))
    if unknown:
        print("manifest: files of no known view: " + " ".join(str(path) for path in unknown), file=sys.stderr)
        return 1
    if not rows:
        print(f"manifest: no files in {args.bundle}", file=sys.stderr)
        return 1

    lines = ["# hand-off bundle, written by flow/common/manifest.py",
             "# file\tview\tlevel\tcorner or mode\tcommit"]
    lines += ["\t".join(row) for row in rows]
    (args.bundle / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, commit {built_from}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
