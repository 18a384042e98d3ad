"""One line of primitive counts and out-of-context Fmax for a unit run."""
import re
import sys
from pathlib import Path

unit, folder = sys.argv[1], Path(sys.argv[2])
stat = (folder / "stat.txt").read_text()
counts = {}
for kind in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D"):
    found = re.findall(rf"^\s+(\d+)\s+{kind}\s*$|^\s+{kind}\s+(\d+)\s*$", stat, re.M)
    counts[kind] = int(next((a or b for a, b in found[-1:]), 0)) if found else 0
log = folder / "pnr.log"
if not log.exists():
    print(f"{unit}: pnr log missing")
    sys.exit()
text = log.read_text(errors="replace")
post = text.split("Routing complete")[-1] if "Routing complete" in text else ""
fmax = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", post)
clocks = ", ".join(f"{name.split('.')[-1]} {float(value):.0f}" for name, value in fmax) or "no timing report"
print(f"{unit:12s} {counts['LUT4']:8d} {counts['CCU2C']:8d} {counts['TRELLIS_FF']:8d} "
      f"{counts['DP16KD'] + counts['PDPW16KD']:6d} {counts['MULT18X18D']:7d} {clocks}")
