import fnmatch
import re
import sys
from pathlib import Path

PORTS = ["link_clk", "link_d", "host_irq_n", "qspi_io", "cfg_sclk", "cfg_cs_n", "cfg_sdio"]


def main(netlist, nets, include):
    patterns = [line.strip() for line in Path(nets).read_text().splitlines() if line.strip()]
    declared = set()
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"\s*wire\s+(?:\[[0-9:]+\]\s+)?(\\\S+|\w+)\s*;", line)
        if match:
            declared.add(match.group(1).lstrip("\\"))

    names = []
    for pattern in patterns:
        # a bracket in a pattern is a literal generate index, as in the yosys selection
        found = sorted(name for name in declared if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")))
        if not found:
            raise SystemExit(f"FAIL: no net of the netlist matches {pattern}")
        names += found

    lines = [f'note({index}, "{name}", $isunknown(tb_top_smoke.{name}));' for index, name in enumerate(PORTS)]
    for index, name in enumerate(names, start=len(PORTS)):
        reference = f"\\{name} " if not re.fullmatch(r"\w+", name) else name
        lines.append(f'note({index}, "{name}", $isunknown(tb_top_smoke.dut.{reference}));')
    Path(include).write_text("\n".join(lines) + "\n")
    print(f"{len(PORTS)} ports and {len(names)} nets monitored")
    return len(lines)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: signals.py NETLIST NETS INCLUDE")
    count = main(*sys.argv[1:])
    Path(sys.argv[3]).with_suffix(".count").write_text(f"{count}\n")
