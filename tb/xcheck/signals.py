import fnmatch
import re
import sys
from pathlib import Path

PORTS = ["link_clk", "link_d", "host_irq_n", "qspi_io", "cfg_sclk", "cfg_cs_n", "cfg_sdio"]

# resets, clock controls and converter status, printed at every change
EVENTS = re.compile(r"(_rst|_stop|_freeze|aligned|train_req|clock_good|clock_lost|clock_restored|_in_reset)$")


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
    events = []
    for index, name in enumerate(names, start=len(PORTS)):
        reference = f"\\{name} " if not re.fullmatch(r"\w+", name) else name
        lines.append(f'note({index}, "{name}", $isunknown(tb_top_smoke.dut.{reference}));')
        if EVENTS.search(name):
            events.append(f'always @(tb_top_smoke.dut.{reference}) $display("XCHECK change {name} %b at %.3f us", '
                          f'tb_top_smoke.dut.{reference}, $realtime / 1.0e6);')
    Path(include).write_text("\n".join(lines) + "\n")
    Path(include).with_name("events.vh").write_text("\n".join(events) + "\n")
    print(f"{len(PORTS)} ports and {len(names)} nets monitored, {len(events)} printed at every change")
    return len(lines)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: signals.py NETLIST NETS INCLUDE")
    count = main(*sys.argv[1:])
    Path(sys.argv[3]).with_suffix(".count").write_text(f"{count}\n")
