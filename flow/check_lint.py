"""Fail on any Verilator lint error or warning left after the waivers in flow/lint.vlt."""
import re
import sys

log = open(sys.argv[1]).read().splitlines()
issues = [line for line in log if re.match(r"%(Error|Warning)", line)]
for line in issues:
    print(line)
if issues:
    sys.exit(f"{len(issues)} lint messages")
print("lint clean")
