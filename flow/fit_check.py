"""Device utilization after nextpnr packing; exit 1 if any resource is over 100%."""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%")

parser = argparse.ArgumentParser()
parser.add_argument("log")
args = parser.parse_args()

text = Path(args.log).read_text(errors="replace")
if "Program finished normally" not in text:
    sys.exit(f"fit_check: {args.log} does not show a finished pack")
rows = [LINE.match(line) for line in text.splitlines()]
rows = [(m.group(1), int(m.group(2)), int(m.group(3))) for m in rows if m]
if not rows:
    sys.exit(f"fit_check: no utilization lines in {args.log}")

over = [(kind, used, total) for kind, used, total in rows if used > total]
for kind, used, total in rows:
    if used:
        print(f"{kind:14s} {used:7d} / {total:6d} {100 * used / total:6.1f}%{'  OVER' if used > total else ''}")
if over:
    print("fit_check: the image does not fit the device")
    sys.exit(1)
print("fit_check: the image fits the device")
