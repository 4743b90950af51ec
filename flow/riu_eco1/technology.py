import argparse
import re
from pathlib import Path

# The flow's technology file names its LEFs relative to the folder of the DEF that it was written
# for; the ECO's DEF lies elsewhere, so its copy names them by absolute path.
parser = argparse.ArgumentParser(description="copy of a KLayout technology file with absolute LEF paths")
parser.add_argument("--tech", type=Path, required=True, help="the flow's technology file")
parser.add_argument("--tech-lef", type=Path, required=True, help="the technology LEF that the flow wrote for KLayout")
parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEFs")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

text = args.tech.read_text()
files = [args.tech_lef] + args.lef
for path in files:
    if not path.is_file():
        raise SystemExit(f"technology: no LEF {path}")
entries = "".join(f"<lef-files>{path.resolve()}</lef-files>" for path in files)
text, count = re.subn(r"(<lef-files>[^<]*</lef-files>)+", entries, text)
if count != 1:
    raise SystemExit(f"technology: {count} lists of LEF files in {args.tech}, expected 1")
args.out.write_text(text)
