import argparse
import collections
import json
import os
import re
import sys

LUT_INPUTS = ("A", "B", "C", "D")
CCU_HALF0 = ("A0", "B0", "C0", "D0")
CCU_HALF1 = ("A1", "B1", "C1", "D1")

PLL_CLOCKS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
PLL_CONTROLS = ("RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP", "PHASELOADREG",
                "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3")

MULT_GROUPS = {
    "INPUTA": ["A%d" % i for i in range(18)] + ["SRIA%d" % i for i in range(18)] + ["SIGNEDA", "SOURCEA"],
    "INPUTB": ["B%d" % i for i in range(18)] + ["SRIB%d" % i for i in range(18)] + ["SIGNEDB", "SOURCEB"],
    "INPUTC": ["C%d" % i for i in range(18)],
}
MULT_OUTPUTS = {
    "INPUTA": ["ROA%d" % i for i in range(18)] + ["SROA%d" % i for i in range(18)],
    "INPUTB": ["ROB%d" % i for i in range(18)] + ["SROB%d" % i for i in range(18)],
    "INPUTC": ["ROC%d" % i for i in range(18)],
}
MULT_PRODUCT = ["P%d" % i for i in range(36)] + ["SIGNEDP"]

DDR_INPUTS = {"IDDRX1F": 1, "IDDRX2F": 4}
DDR_OUTPUTS = {"ODDRX1F": 2, "ODDRX2F": 4}

MECHANISMS = {
    "cdc_sync": ("cdc_sync", "first stage of a cdc_sync"),
    "cdc_fifo pointer": ("cdc_fifo pointer", "Gray pointer or clear flag of a cdc_fifo into its cdc_sync"),
    "cdc_handshake sync": ("cdc_handshake sync", "request, acknowledge or reset level of a cdc_handshake into its "
                           "cdc_sync"),
    "reset_sync": ("reset_sync", "asynchronous assertion of a reset_sync, released on its own clock"),
    "cdc_handshake data": ("cdc_handshake word", "word of a cdc_handshake, held by the source from the request "
                           "until the acknowledge returns, so it is stable when the destination loads it"),
    "cdc_fifo ram": ("cdc_fifo RAM", "RAM read of a cdc_fifo entry, which the writer leaves alone until the "
                     "read pointer has passed it"),
    "ddr input": ("DDR input", "pad into an input DDR cell whose edge clock comes from a pad"),
    "ddr gearing": ("DDR gearing", "gearing inside a DDR cell whose SCLK is the CLKDIVF of its ECLK"),
    "unaccounted": ("UNACCOUNTED", "none of the above"),
}


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


def strip(value):
    return value.strip() if isinstance(value, str) else value


def is_net(bit):
    return isinstance(bit, int)


def param_int(params, name, default):
    value = params.get(name, default)
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def src_modules(cell):
    # Synthesis keeps the source line of the RTL statement next to those of
    # its own techmap files, and every RTL file holds one module named after
    # it, so the module is the stem of the first file outside the tool.
    files = []
    for entry in cell.attrs.get("src", "").split("|"):
        path = entry.rsplit(":", 1)[0] if ":" in entry else entry
        if path and "share/yosys" not in path:
            files.append(os.path.splitext(os.path.basename(path))[0])
    return files


def split_name(name):
    """Splits a flat name at the dots that separate its scopes."""
    parts, depth, start = [], 0, 0
    for i, ch in enumerate(name):
        if ch == "[":
            depth += 1
        elif ch == "]":
            depth -= 1
        elif ch == "." and depth == 0:
            parts.append(name[start:i])
            start = i + 1
    parts.append(name[start:])
    return parts


class Cell:
    __slots__ = ("index", "name", "type", "params", "conns", "attrs", "comb", "launch", "capture",
                 "internal", "clock_pins", "clock_out", "control", "async_out", "unused", "pad_out")

    def __init__(self, index, name, body):
        self.index = index
        self.name = name
        self.type = body["type"]
        self.params = {k: strip(v) for k, v in body.get("parameters", {}).items()}
        self.conns = body.get("connections", {})
        self.attrs = body.get("attributes", {})
        self.comb = []          # (input ports, output ports)
        self.launch = []        # (output port, clock port)
        self.capture = []       # (input port, clock port, kind)
        self.internal = []      # (launch clock port, capture clock port, kind)
        self.clock_pins = []
        self.clock_out = []     # (output port, input port or None, buffer)
        self.control = []       # (input port, clock port it acts on)
        self.async_out = []
        self.unused = []        # inputs the cell ignores in its configuration
        self.pad_out = []       # outputs that drive an inout pad

    def bits(self, port):
        return self.conns.get(port, [])

    def used(self, port):
        return any(is_net(b) for b in self.bits(port))

    def inputs(self):
        found = set(p for p, _, _ in self.capture) | set(p for ins, _ in self.comb for p in ins)
        return found | set(self.clock_pins) | set(p for p, _ in self.control) | set(self.unused)

    def outputs(self):
        found = set(p for p, _ in self.launch) | set(p for _, outs in self.comb for p in outs)
        return found | set(p for p, _, _ in self.clock_out) | set(self.async_out) | set(self.pad_out)


# CELL MODELS
def model_ff(cell):
    cell.clock_pins = ["CLK"]
    cell.launch = [("Q", "CLK")]
    cell.capture = [("DI", "CLK", "data"), ("M", "CLK", "data")]
    if cell.params.get("CEMUX", "1") not in ("1", "0"):
        cell.capture.append(("CE", "CLK", "enable"))
    else:
        cell.unused = ["CE"]
    if cell.params.get("SRMODE", "LSR_OVER_CE") == "ASYNC":
        cell.capture.append(("LSR", "CLK", "async_reset"))
    else:
        cell.capture.append(("LSR", "CLK", "sync_reset"))


def model_dpr(cell):
    cell.clock_pins = ["WCK"]
    cell.capture = [("DI", "WCK", "data"), ("WAD", "WCK", "address"), ("WRE", "WCK", "enable")]
    cell.launch = [("DO", "WCK")]
    cell.comb = [(("RAD",), ("DO",))]


def model_ebr(cell):
    # In the 36-bit modes port A writes through DIA and DIB, and port B reads
    # through DOA and DOB.
    cell.clock_pins = ["CLKA", "CLKB"]
    wide_write = param_int(cell.params, "DATA_WIDTH_A", 18) == 36
    wide_read = param_int(cell.params, "DATA_WIDTH_B", 18) == 36
    reset_kind = "async_reset" if cell.params.get("RESETMODE", "SYNC") == "ASYNC" else "sync_reset"
    outputs = {"CLKA": [], "CLKB": []}
    for side in ("A", "B"):
        clock = "CLK" + side
        write_clock = "CLKA" if wide_write else clock
        read_clock = "CLKB" if wide_read else clock
        cell.capture += [("DI%s%d" % (side, i), write_clock, "data") for i in range(18)]
        cell.capture += [("AD%s%d" % (side, i), clock, "address") for i in range(14)]
        cell.capture += [(pin + side, clock, "enable") for pin in ("CE", "OCE", "WE")]
        cell.capture += [("CS%s%d" % (side, i), clock, "enable") for i in range(3)]
        cell.capture.append(("RST" + side, clock, reset_kind))
        outputs[read_clock] += ["DO%s%d" % (side, i) for i in range(18)]
    for clock, ports in outputs.items():
        cell.launch += [(p, clock) for p in ports]
    for writer in ("CLKA", "CLKB"):
        enable = cell.bits("WE" + writer[-1])
        if enable and enable != ["0"]:
            for reader, ports in outputs.items():
                if reader != writer and any(cell.bits(p) for p in ports):
                    cell.internal.append((writer, reader, "ram_read"))


def model_mult(cell):
    cell.clock_pins = ["CLK0", "CLK1", "CLK2", "CLK3"]
    cell.unused = ["CE%d" % i for i in range(4)] + ["RST%d" % i for i in range(4)]
    reset_kind = "async_reset" if cell.params.get("RESETMODE", "SYNC") == "ASYNC" else "sync_reset"
    clock = {}
    for stage in ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT"):
        value = cell.params.get("REG_%s_CLK" % stage, "NONE")
        clock[stage] = None if value == "NONE" else value
        if clock[stage]:
            cell.capture.append((cell.params.get("REG_%s_CE" % stage, "CE0"), clock[stage], "enable"))
            cell.capture.append((cell.params.get("REG_%s_RST" % stage, "RST0"), clock[stage], reset_kind))

    later = [s for s in ("PIPELINE", "OUTPUT") if clock[s]]
    for stage in ("INPUTA", "INPUTB", "INPUTC"):
        pins, outs = MULT_GROUPS[stage], MULT_OUTPUTS[stage]
        if clock[stage]:
            cell.capture += [(p, clock[stage], "data") for p in pins]
            cell.launch += [(p, clock[stage]) for p in outs]
        else:
            cell.comb.append((tuple(pins), tuple(outs)))
        if stage == "INPUTC":
            continue
        chain = ([clock[stage]] if clock[stage] else []) + [clock[s] for s in later]
        if not clock[stage] and later:
            cell.capture += [(p, clock[later[0]], "data") for p in pins]
        elif not chain:
            cell.comb.append((tuple(pins), tuple(MULT_PRODUCT)))
        elif not later:
            cell.launch += [(p, clock[stage]) for p in MULT_PRODUCT]
        for first, second in zip(chain, chain[1:]):
            if first != second:
                cell.internal.append((first, second, "dsp_register"))
    if later:
        cell.launch += [(p, clock[later[-1]]) for p in MULT_PRODUCT]
    cell.capture = list(dict.fromkeys(cell.capture))
    cell.internal = list(dict.fromkeys(cell.internal))


def model_iddr(cell):
    cell.clock_pins = ["SCLK", "ECLK"] if cell.type.endswith("X2F") else ["SCLK"]
    fast = cell.clock_pins[-1]
    cell.capture = [("D", fast, "data"), ("RST", "SCLK", "async_reset"), ("ALIGNWD", "SCLK", "enable")]
    cell.launch = [("Q%d" % i, "SCLK") for i in range(DDR_INPUTS[cell.type])]
    if fast != "SCLK" and cell.used("D"):
        cell.internal.append(("ECLK", "SCLK", "ddr_gearing"))


def model_oddr(cell):
    cell.clock_pins = ["SCLK", "ECLK"] if cell.type.endswith("X2F") else ["SCLK"]
    fast = cell.clock_pins[-1]
    data = ["D%d" % i for i in range(DDR_OUTPUTS[cell.type])]
    cell.capture = [(p, "SCLK", "data") for p in data] + [("RST", "SCLK", "async_reset")]
    cell.launch = [("Q", fast)]
    if fast != "SCLK" and any(cell.used(p) for p in data):
        cell.internal.append(("SCLK", "ECLK", "ddr_gearing"))


def model_pll(cell):
    cell.clock_pins = ["CLKI", "CLKFB"]
    cell.clock_out = [(p, "CLKI", False) for p in PLL_CLOCKS + ("REFCLK", "CLKINTFB")]
    cell.control = [(p, "CLKI") for p in PLL_CONTROLS]
    cell.async_out = ["LOCK", "INTLOCK"]


def model_eclksync(cell):
    cell.clock_pins = ["ECLKI"]
    cell.clock_out = [("ECLKO", "ECLKI", False)]
    cell.control = [("STOP", "ECLKO")]


def model_clkdiv(cell):
    cell.clock_pins = ["CLKI"]
    cell.clock_out = [("CDIVX", "CLKI", False)]
    cell.control = [("RST", "CDIVX"), ("ALIGNWD", "CDIVX")]


def model_bridge(cell):
    cell.clock_pins = ["CLK0", "CLK1"]
    select = cell.bits("SEL")
    if select not in (["0"], ["1"]):
        fail("%s %s: clock select SEL is not a constant, the clock cannot be traced" % (cell.type, cell.name))
    cell.clock_out = [("ECSOUT", "CLK0" if select == ["0"] else "CLK1", True)]


def model_dcca(cell):
    cell.clock_pins = ["CLKI"]
    cell.clock_out = [("CLKO", "CLKI", True)]
    cell.control = [("CE", "CLKO")]


def model_comb(arcs):
    def model(cell):
        cell.comb = arcs
    return model


def model_tbuf(cell):
    cell.unused = ["A", "E"]
    cell.pad_out = ["Y"]


MODELS = {
    "TRELLIS_FF": model_ff,
    "TRELLIS_DPR16X4": model_dpr,
    "DP16KD": model_ebr,
    "MULT18X18D": model_mult,
    "IDDRX1F": model_iddr,
    "IDDRX2F": model_iddr,
    "ODDRX1F": model_oddr,
    "ODDRX2F": model_oddr,
    "EHXPLLL": model_pll,
    "ECLKSYNCB": model_eclksync,
    "CLKDIVF": model_clkdiv,
    "ECLKBRIDGECS": model_bridge,
    "DCCA": model_dcca,
    "LUT4": model_comb([(LUT_INPUTS, ("Z",))]),
    "PFUMX": model_comb([(("ALUT", "BLUT", "C0"), ("Z",))]),
    "L6MUX21": model_comb([(("D0", "D1", "SD"), ("Z",))]),
    "CCU2C": model_comb([(CCU_HALF0 + ("CIN",), ("S0",)),
                         (CCU_HALF0 + CCU_HALF1 + ("CIN",), ("S1", "COUT"))]),
    # The pad a tristate buffer drives is read back as a pad input.
    "$_TBUF_": model_tbuf,
}


# NETLIST
class Netlist:
    def __init__(self, path, top=None):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            fail("cannot read netlist %s: %s" % (path, error))
        modules = data.get("modules") if isinstance(data, dict) else None
        if not isinstance(modules, dict) or not modules:
            fail("%s has no modules" % path)
        if top is None:
            tops = [n for n, m in modules.items() if m.get("attributes", {}).get("top")]
            if len(tops) != 1:
                fail("expected one top module in %s, found %s" % (path, tops or "none"))
            top = tops[0]
        if top not in modules:
            fail("module %s not in %s" % (top, path))
        module = modules[top]
        for key in ("cells", "ports", "netnames"):
            if not isinstance(module.get(key), dict):
                fail("module %s has no %s" % (top, key))
        self.top = top

        unknown = collections.Counter()
        self.cells = []
        for name, body in module["cells"].items():
            cell = Cell(len(self.cells), name, body)
            model = MODELS.get(cell.type)
            if model is None:
                if any(is_net(b) for bits in cell.conns.values() for b in bits):
                    unknown[cell.type] += 1
                continue
            model(cell)
            self.cells.append(cell)
        if unknown:
            fail("cell types without a model, connected to the netlist: " +
                 ", ".join("%s (%d)" % item for item in sorted(unknown.items())))

        self.port_of = {}
        self.inputs = set()
        for name, port in module["ports"].items():
            for i, bit in enumerate(port["bits"]):
                if is_net(bit):
                    self.port_of[bit] = (name, i, len(port["bits"]))
                    if port["direction"] in ("input", "inout"):
                        self.inputs.add(bit)

        self.names = collections.defaultdict(list)
        self.scopes = set()
        self.net_scopes = collections.defaultdict(set)
        for name, net in module["netnames"].items():
            hdlname = net.get("attributes", {}).get("hdlname")
            if hdlname:
                path = hdlname.split(" ")[:-1]
                for depth in range(1, len(path) + 1):
                    self.scopes.add(".".join(path[:depth]))
                for bit in net["bits"]:
                    if is_net(bit):
                        self.net_scopes[bit].add(".".join(path))
            if net.get("hide_name"):
                continue
            offset, upto, width = net.get("offset", 0), net.get("upto", 0), len(net["bits"])
            for i, bit in enumerate(net["bits"]):
                if is_net(bit):
                    index = (offset + width - 1 - i) if upto else (offset + i)
                    self.names[bit].append((name, hdlname, index if width > 1 else None))
        for cell in self.cells:
            hdlname = cell.attrs.get("hdlname")
            if hdlname:
                path = hdlname.split(" ")[:-1]
                for depth in range(1, len(path) + 1):
                    self.scopes.add(".".join(path[:depth]))

        self.driver = {}
        self.loads = collections.defaultdict(list)
        direction = {}
        for cell in self.cells:
            declared = module["cells"][cell.name].get("port_directions", {})
            outputs = cell.outputs()
            for port, bits in cell.conns.items():
                direction[cell.index, port] = declared.get(port, "output" if port in outputs else "input")
                for bit in bits:
                    if not is_net(bit):
                        continue
                    if direction[cell.index, port] != "output":
                        self.loads[bit].append((cell, port))
                    elif bit in self.driver:
                        fail("net %s has two drivers, %s and %s" %
                             (self.net_name(bit), self.driver[bit][0].name, cell.name))
                    else:
                        self.driver[bit] = (cell, port)

        # Every connected pin must be in the model of its cell, so that no
        # path is lost to a pin the model forgot.
        for cell in self.cells:
            inputs, outputs = cell.inputs(), cell.outputs()
            for port, bits in cell.conns.items():
                nets = [b for b in bits if is_net(b)]
                if port in cell.pad_out and any(b not in self.inputs for b in nets):
                    fail("%s %s: pin %s drives a net that is not an inout pad" % (cell.type, cell.name, port))
                if direction[cell.index, port] == "output":
                    missing = port not in outputs and any(self.loads.get(b) or b in self.port_of for b in nets)
                else:
                    missing = port not in inputs and nets
                if missing:
                    fail("%s %s: pin %s is connected but has no model" % (cell.type, cell.name, port))

    def net_name(self, bit):
        if bit in self.port_of:
            name, index, width = self.port_of[bit]
            return name if width == 1 else "%s[%d]" % (name, index)
        candidates = self.names.get(bit)
        if not candidates:
            return "$%s" % bit

        def rank(entry):
            name, hdlname, _ = entry
            depth = len(hdlname.split(" ")) if hdlname else len(split_name(name))
            return (depth, len(name), name)
        name, _, index = min(candidates, key=rank)
        return name if index is None else "%s[%d]" % (name, index)

    def name_scope(self, name):
        parts = split_name(name)
        for depth in range(len(parts) - 1, 0, -1):
            scope = ".".join(parts[:depth])
            if scope in self.scopes:
                return scope
        return ""

    def candidate_scopes(self, cell):
        """Scopes of the most local net of the cell, deepest first."""
        hdlname = cell.attrs.get("hdlname")
        if hdlname:
            return [".".join(hdlname.split(" ")[:-1])]
        # Clock and reset nets have names in most scopes, and a net in a
        # generate block has none in the module around it, so the net known
        # in the fewest scopes is the one that places the cell.
        sets = [self.net_scopes[b] for bits in cell.conns.values() for b in bits
                if is_net(b) and self.net_scopes.get(b)]
        if not sets:
            return [self.name_scope(cell.name)]
        smallest = min(len(x) for x in sets)
        found = set().union(*[x for x in sets if len(x) == smallest])
        return sorted(found, key=lambda s: (-len(split_name(s)) if s else 0, s))


# HIERARCHY
class Hierarchy:
    """Module of every scope, from the source lines of the cells placed in it."""

    def __init__(self, netlist):
        self.netlist = netlist
        cells = [(cell, src_modules(cell)[0], netlist.candidate_scopes(cell))
                 for cell in netlist.cells if src_modules(cell)]
        self.module = {}
        # A register that drives a port of an instance below has a name in
        # both scopes, so it only counts once the modules already known leave
        # one candidate.
        for _ in range(8):
            votes = collections.defaultdict(collections.Counter)
            for cell, module, scopes in cells:
                left = [s for s in scopes if self.module.get(s, module) == module]
                if len(left) == 1:
                    votes[left[0]][module] += 1
            found = {scope: count.most_common(1)[0][0] for scope, count in votes.items()}
            if found == self.module:
                break
            self.module = found

    def module_of(self, scope):
        parts = split_name(scope) if scope else []
        for depth in range(len(parts), 0, -1):
            found = self.module.get(".".join(parts[:depth]))
            if found:
                return found
        return self.netlist.top

    def instance_root(self, scope):
        """Outermost scope of the instance that holds scope."""
        module = self.module_of(scope)
        parts = split_name(scope) if scope else []
        root = scope
        for depth in range(len(parts) - 1, 0, -1):
            parent = ".".join(parts[:depth])
            if self.module_of(parent) != module:
                break
            root = parent
        return root

    def home(self, cell):
        """Scope and module of a cell."""
        scopes = self.netlist.candidate_scopes(cell)
        modules = src_modules(cell)
        if len(scopes) > 1 and modules:
            scopes = [s for s in scopes if self.module_of(s) == modules[0]] or scopes
        if len(scopes) > 1:
            named = self.netlist.name_scope(cell.name)
            scopes = [s for s in scopes if s == named] or scopes
        return scopes[0], modules[0] if modules else self.module_of(scopes[0])

    def enclosing(self, scope, module):
        """Root of the innermost instance of module that holds scope, or None."""
        parts = split_name(scope) if scope else []
        for depth in range(len(parts), 0, -1):
            candidate = ".".join(parts[:depth])
            if self.module_of(candidate) == module:
                return self.instance_root(candidate)
        return None


# CLOCKS
class Domain:
    def __init__(self, name, net, source, parent):
        self.name = name
        self.net = net
        self.source = source
        self.parent = parent
        self.cells = collections.Counter()

    def root(self):
        domain = self
        while domain.parent is not None:
            domain = domain.parent
        return domain


class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.domains = {}
        self.by_net = {}

    def domain(self, bit, user):
        if not is_net(bit):
            fail("%s: clock pin is tied to %r, the clock cannot be traced" % (user, bit))
        chain = []
        while bit not in self.by_net:
            chain.append(bit)
            if len(chain) > 64:
                fail("%s: clock net %s loops through clock buffers" % (user, self.netlist.net_name(bit)))
            driver = self.netlist.driver.get(bit)
            if bit in self.netlist.inputs:
                source, parent_bit = "pad %s" % self.netlist.net_name(bit), None
                break
            if driver is None:
                fail("%s: clock net %s has no driver" % (user, self.netlist.net_name(bit)))
            cell, port = driver
            match = [entry for entry in cell.clock_out if entry[0] == port]
            if match:
                _, input_port, buffer = match[0]
                source_bits = cell.bits(input_port)
                if buffer:
                    bit = source_bits[0] if source_bits else None
                    if not is_net(bit):
                        fail("%s: clock buffer %s has no input clock" % (user, cell.name))
                    continue
                source = "%s %s %s" % (cell.type, cell.name, port)
                parent_bit = source_bits[0] if source_bits and is_net(source_bits[0]) else None
                break
            if cell.type == "LUT4" and self.lut_buffer(cell) is not None:
                bit = self.lut_buffer(cell)
                continue
            fail("%s: clock net %s is driven by %s %s pin %s, the clock cannot be traced" %
                 (user, self.netlist.net_name(bit), cell.type, cell.name, port))
        if bit in self.by_net:
            domain = self.by_net[bit]
        else:
            parent = self.domain(parent_bit, user) if parent_bit is not None else None
            domain = Domain(self.netlist.net_name(bit), bit, source, parent)
            self.domains[domain.name] = domain
            self.by_net[bit] = domain
        for alias in chain:
            self.by_net[alias] = domain
        return domain

    @staticmethod
    def lut_buffer(cell):
        """Input net of a LUT4 that only passes it on, or None."""
        nets = [(i, cell.bits(p)[0]) for i, p in enumerate(LUT_INPUTS) if cell.bits(p) and is_net(cell.bits(p)[0])]
        if len(nets) != 1:
            return None
        position, net = nets[0]
        fixed = sum(1 << i for i, p in enumerate(LUT_INPUTS) if cell.bits(p) == ["1"])
        init = int(cell.params.get("INIT", "0"), 2)
        low = (init >> (fixed & ~(1 << position))) & 1
        high = (init >> (fixed | (1 << position))) & 1
        return net if (low, high) == (0, 1) else None

    def of_pin(self, cell, port):
        bits = cell.bits(port)
        if not bits:
            return None
        return self.domain(bits[0], "%s %s pin %s" % (cell.type, cell.name, port))


# TRACE
class Crossing:
    __slots__ = ("origin", "capture", "cell", "port", "kind", "levels", "bit")

    def __init__(self, origin, capture, cell, port, kind, levels, bit):
        self.origin = origin
        self.capture = capture
        self.cell = cell
        self.port = port
        self.kind = kind
        self.levels = levels
        self.bit = bit


def port_in_use(netlist, cell, port):
    return any(is_net(b) and netlist.loads.get(b) for b in cell.bits(port)) or \
        any(is_net(b) and b in netlist.port_of for b in cell.bits(port))


def trace(netlist, clocks):
    # CLOCK PINS
    pin_domain = {}
    for cell in netlist.cells:
        clocked = set(c for _, c in cell.launch) | set(c for _, c, _ in cell.capture)
        clocked |= set(c for c, _, _ in cell.internal) | set(c for _, c, _ in cell.internal)
        for pin in sorted(clocked):
            bits = cell.bits(pin)
            if bits and is_net(bits[0]):
                pin_domain[(cell.index, pin)] = clocks.of_pin(cell, pin)
            else:
                busy = [p for p, c in cell.launch if c == pin and port_in_use(netlist, cell, p)]
                busy += [p for p, c, _ in cell.capture if c == pin and cell.used(p)]
                if busy:
                    fail("%s %s: pins %s are in use but clock %s is tied to %r" %
                         (cell.type, cell.name, ", ".join(sorted(set(busy))[:4]), pin, bits[0] if bits else None))
        for port, controlled in cell.control:
            if cell.used(port):
                out_bits = cell.bits(controlled)
                if out_bits and is_net(out_bits[0]):
                    pin_domain[(cell.index, "control:" + port)] = clocks.domain(
                        out_bits[0], "%s %s pin %s" % (cell.type, cell.name, controlled))
    for cell in netlist.cells:
        for domain in set(pin_domain.get((cell.index, pin)) for pin in cell.clock_pins) - {None}:
            domain.cells[cell.type] += 1

    # LAUNCH POINTS
    origins = {}

    def add(bit, key, level):
        entry = origins.get(bit)
        if entry is None:
            origins[bit] = {key: level}
        elif entry.get(key, -1) < level:
            entry[key] = level

    for bit in netlist.inputs:
        add(bit, "pad:" + netlist.port_of[bit][0], 0)
    for cell in netlist.cells:
        for port, clock in cell.launch:
            domain = pin_domain.get((cell.index, clock))
            if domain is None:
                continue
            for bit in cell.bits(port):
                if is_net(bit):
                    add(bit, domain.name, 0)
        for port in cell.async_out:
            for bit in cell.bits(port):
                if is_net(bit):
                    add(bit, "async:%s.%s" % (cell.name, port), 0)
        for port, _, _ in cell.clock_out:
            for bit in cell.bits(port):
                if is_net(bit) and any(p not in c.clock_pins for c, p in netlist.loads.get(bit, ())):
                    add(bit, "clock:" + clocks.domain(bit, "%s %s" % (cell.type, cell.name)).name, 0)

    # LOGIC, IN TOPOLOGICAL ORDER
    comb_out = {}
    for cell in netlist.cells:
        for _, outs in cell.comb:
            for port in outs:
                for bit in cell.bits(port):
                    if is_net(bit):
                        comb_out[bit] = cell
    waiting = {}
    ready = []
    for cell in netlist.cells:
        if not cell.comb:
            continue
        inputs = set(p for ins, _ in cell.comb for p in ins)
        waiting[cell.index] = sum(1 for p in inputs for b in cell.bits(p) if is_net(b) and b in comb_out)
        if waiting[cell.index] == 0:
            ready.append(cell)
    done = 0
    while ready:
        cell = ready.pop()
        done += 1
        for ins, outs in cell.comb:
            merged = {}
            for port in ins:
                for bit in cell.bits(port):
                    entry = origins.get(bit) if is_net(bit) else None
                    if entry:
                        for key, level in entry.items():
                            if merged.get(key, -1) < level + 1:
                                merged[key] = level + 1
            if merged:
                for port in outs:
                    for bit in cell.bits(port):
                        if is_net(bit):
                            for key, level in merged.items():
                                add(bit, key, level)
        for _, outs in cell.comb:
            for port in outs:
                for bit in cell.bits(port):
                    if not is_net(bit):
                        continue
                    for load, load_port in netlist.loads.get(bit, ()):
                        if load.index in waiting and any(load_port in ins for ins, _ in load.comb):
                            waiting[load.index] -= 1
                            if waiting[load.index] == 0:
                                ready.append(load)
    if done != len(waiting):
        stuck = [netlist.cells[i].name for i, n in waiting.items() if n > 0][:5]
        fail("combinational loop through %s" % ", ".join(stuck))

    # CAPTURE POINTS
    crossings = []
    for cell in netlist.cells:
        for port, clock, kind in cell.capture:
            domain = pin_domain.get((cell.index, clock))
            for bit in cell.bits(port):
                entry = origins.get(bit) if is_net(bit) else None
                if not entry:
                    continue
                if domain is None:
                    fail("%s %s: pin %s is driven but clock %s is not connected" % (cell.type, cell.name, port, clock))
                for key, level in entry.items():
                    if key != domain.name:
                        crossings.append(Crossing(key, domain.name, cell, port, kind, level, bit))
        for port, controlled in cell.control:
            domain = pin_domain.get((cell.index, "control:" + port))
            for bit in cell.bits(port):
                entry = origins.get(bit) if is_net(bit) else None
                if entry and domain is not None:
                    for key, level in entry.items():
                        if key != domain.name:
                            crossings.append(Crossing(key, domain.name, cell, port, "clock_control", level, bit))
        for source, sink, kind in cell.internal:
            first = pin_domain.get((cell.index, source))
            second = pin_domain.get((cell.index, sink))
            if first is None or second is None:
                continue
            if first.name != second.name:
                crossings.append(Crossing(first.name, second.name, cell, sink, kind, 0, None))
    return pin_domain, origins, crossings


def launch_cells(netlist, origins, pin_domain, bit, key):
    """Cells and pads that launch key into bit, walked back through the logic."""
    found = set()
    stack, seen = [bit], {bit}
    while stack:
        net = stack.pop()
        if key not in origins.get(net, ()):
            continue
        if net in netlist.inputs and key == "pad:" + netlist.port_of[net][0]:
            found.add(("pad", key[4:]))
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        cell, port = driver
        for launch_port, clock in cell.launch:
            domain = pin_domain.get((cell.index, clock))
            if launch_port == port and domain is not None and domain.name == key:
                found.add(("cell", cell.index))
        if port in cell.async_out or any(port == p for p, _, _ in cell.clock_out):
            found.add(("cell", cell.index))
        for ins, outs in cell.comb:
            if port in outs:
                for in_port in ins:
                    for source in cell.bits(in_port):
                        if is_net(source) and source not in seen:
                            seen.add(source)
                            stack.append(source)
    return found


# CLASSIFICATION
def classify(netlist, hierarchy, clocks, crossing, launches):
    cell = crossing.cell
    modules = src_modules(cell)
    module = modules[0] if modules else None
    home, _ = hierarchy.home(cell)

    if crossing.kind == "ddr_gearing":
        edge = crossing.origin if cell.type.startswith("IDDR") else crossing.capture
        system = crossing.capture if cell.type.startswith("IDDR") else crossing.origin
        divided = clocks.domains[system]
        if divided.source.startswith("CLKDIVF ") and divided.parent is clocks.domains[edge]:
            return "ddr gearing", home
        return "unaccounted", home

    if crossing.origin.startswith("pad:") and crossing.kind == "data" and cell.type.startswith("IDDR"):
        if clocks.domains[crossing.capture].root().source.startswith("pad "):
            return "ddr input", home
        return "unaccounted", home

    if module in ("cdc_sync", "reset_sync"):
        instance = hierarchy.enclosing(home, module) or home
        if module == "reset_sync" and crossing.kind == "async_reset":
            return "reset_sync", instance
        if module == "cdc_sync" and crossing.kind == "data":
            outer = hierarchy.module_of(parent_scope(instance))
            if outer == "cdc_fifo":
                return "cdc_fifo pointer", instance
            if outer == "cdc_handshake":
                return "cdc_handshake sync", instance
            return "cdc_sync", instance
        return "unaccounted", instance

    if module == "cdc_handshake" and crossing.kind == "data":
        instance = hierarchy.enclosing(home, "cdc_handshake")
        held = instance is not None and all(
            kind == "cell" and src_modules(netlist.cells[index])[:1] == ["cdc_handshake"]
            and hierarchy.enclosing(hierarchy.home(netlist.cells[index])[0], "cdc_handshake") == instance
            for kind, index in launches)
        return ("cdc_handshake data" if held and launches else "unaccounted"), instance or home

    rams = [netlist.cells[index] for kind, index in launches if kind == "cell"]
    if crossing.kind in ("data", "ram_read") and rams and len(rams) == len(launches) and \
            all(ram.type in ("TRELLIS_DPR16X4", "DP16KD") for ram in rams):
        fifos = set(hierarchy.enclosing(hierarchy.home(ram)[0], "cdc_fifo") for ram in rams)
        if len(fifos) == 1 and None not in fifos:
            fifo = fifos.pop()
            if home == fifo or home.startswith(fifo + "."):
                return "cdc_fifo ram", fifo
    return "unaccounted", home


def parent_scope(scope):
    return ".".join(split_name(scope)[:-1])


# ALLOW LIST
def pattern(text):
    return re.compile("^" + ".*".join(re.escape(p) for p in text.split("*")) + "$")


def read_allow(path):
    entries = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("cannot read allow list %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split(None, 4)
        if len(fields) < 5:
            fail("%s:%d: expected from, to, capture scope, inputs and a reason" % (path, number))
        entries.append({"line": number, "text": line.strip(), "from": pattern(fields[0]), "to": pattern(fields[1]),
                        "scope": pattern(fields[2]), "inputs": set(fields[3].split(",")),
                        "reason": fields[4].strip(), "hits": 0})
    return entries


def allows(entry, key, kinds):
    return bool(entry["from"].match(key[0]) and entry["to"].match(key[1]) and entry["scope"].match(key[2])
                and kinds <= entry["inputs"])


# REPORT
def table(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    return "\n".join(lines)


def launch_name(netlist, launch):
    kind, what = launch
    return "pad " + what if kind == "pad" else netlist.cells[what].name


def run(args):
    netlist = Netlist(args.netlist, args.top)
    hierarchy = Hierarchy(netlist)
    clocks = Clocks(netlist)
    pin_domain, origins, crossings = trace(netlist, clocks)
    allow = read_allow(args.allow) if args.allow else []

    # GROUPS
    groups = {}
    for crossing in crossings:
        if crossing.bit is None:
            launches = {("cell", crossing.cell.index)}
        else:
            launches = launch_cells(netlist, origins, pin_domain, crossing.bit, crossing.origin)
        mechanism, scope = classify(netlist, hierarchy, clocks, crossing, launches)
        key = (crossing.origin, crossing.capture, scope or "(top)", mechanism)
        group = groups.setdefault(key, {"pins": 0, "cells": set(), "launches": set(), "kinds": set(),
                                        "modules": set(), "worst": None, "worst_launch": None, "capture": []})
        group["pins"] += 1
        group["capture"].append((crossing.cell.name, crossing.cell.type, crossing.port, crossing.kind,
                                 crossing.bit is None))
        group["cells"].add(crossing.cell.index)
        group["launches"] |= launches
        group["kinds"].add(crossing.kind)
        group["modules"].add(hierarchy.home(crossing.cell)[1])
        if group["worst"] is None or crossing.levels > group["worst"].levels:
            group["worst"] = crossing
            group["worst_launch"] = min(launches) if launches else None

    # ALLOW LIST
    allowed, unaccounted = {}, []
    for key in groups:
        if key[3] != "unaccounted":
            continue
        hits = [e for e in allow if allows(e, key, groups[key]["kinds"])]
        for entry in hits:
            entry["hits"] += 1
        if hits:
            allowed[key] = hits[0]
        else:
            unaccounted.append(key)
    stale = [e for e in allow if e["hits"] == 0]

    # DOMAINS
    out = ["netlist %s, top %s" % (args.netlist, netlist.top), "", "CLOCK DOMAINS"]
    rows = []
    for domain in sorted(clocks.domains.values(), key=lambda d: d.name):
        chain, node = [], domain.parent
        while node is not None:
            chain.append(node.name)
            node = node.parent
        cells = ", ".join("%d %s" % (n, t) for t, n in sorted(domain.cells.items())) or "none"
        rows.append((domain.name, domain.source, " <- ".join(chain) or "-", cells))
    out += [table(rows, ("domain", "source", "derived from", "clocked cells")), ""]

    # CROSSINGS
    order = sorted(groups, key=lambda k: (k[3] == "unaccounted", k[0], k[1], k[2]))
    rows = []
    for key in order:
        group = groups[key]
        if key[3] == "unaccounted":
            verdict = "allowed, line %d" % allowed[key]["line"] if key in allowed else "UNACCOUNTED"
        else:
            verdict = MECHANISMS[key[3]][0]
        rows.append((key[0], key[1], key[2], "/".join(sorted(group["modules"])),
                     ", ".join(sorted(group["kinds"])), group["pins"], len(group["cells"]),
                     len(group["launches"]), group["worst"].levels, verdict))
    out.append("CROSSINGS")
    if rows:
        out.append(table(rows, ("from", "to", "capture scope", "module", "inputs", "pins", "cells", "launch",
                                "levels", "mechanism")))
    else:
        out.append("none")
    out.append("")
    out.append("MECHANISMS")
    for label, reason in MECHANISMS.values():
        out.append("  %-20s %s" % (label, reason))
    out.append("")

    out.append("WORST PATH OF EACH GROUP")
    for key in order:
        group = groups[key]
        worst = group["worst"]
        launch = launch_name(netlist, group["worst_launch"]) if group["worst_launch"] else "?"
        out.append("%s -> %s %s: %s to %s %s pin %s, %d levels" %
                   (key[0], key[1], key[2], launch, worst.cell.type, worst.cell.name, worst.port,
                    worst.levels))
    out.append("")

    if allowed:
        out.append("ALLOWED")
        for key in order:
            if key in allowed:
                out.append("%s -> %s %s: %s" % (key[0], key[1], key[2], allowed[key]["reason"]))
        out.append("")
    if unaccounted:
        out.append("UNACCOUNTED")
        out += ["%s -> %s %s" % key[:3] for key in unaccounted]
        out.append("")
    if stale:
        out.append("STALE ALLOW ENTRIES")
        out += ["line %d: %s" % (e["line"], e["text"]) for e in stale]
        out.append("")
    out.append("%d groups: %d through a synchronizer or DDR cell, %d allowed, %d unaccounted; %d stale allow entries" %
               (len(groups), len(groups) - len(allowed) - len(unaccounted), len(allowed), len(unaccounted),
                len(stale)))
    print("\n".join(out))

    if args.json:
        listing = []
        for key in order:
            group = groups[key]
            if key[3] == "unaccounted":
                label = "allowed" if key in allowed else "UNACCOUNTED"
            else:
                label = MECHANISMS[key[3]][0]
            listing.append({
                "from": key[0], "to": key[1], "scope": key[2], "mechanism": label,
                "launch": sorted(launch_name(netlist, launch) for launch in group["launches"]),
                "capture": [{"cell": cell, "type": kind, "port": port, "input": input_kind, "inside": inside}
                            for cell, kind, port, input_kind, inside in sorted(set(group["capture"]))]})
        multipliers = [c for c in netlist.cells if c.type == "MULT18X18D"]
        multiplier_clocks = {c.name: sorted(set(pin_domain[(c.index, pin)].name for pin in c.clock_pins
                                                if (c.index, pin) in pin_domain)) for c in multipliers}
        with open(args.json, "w") as handle:
            json.dump({"netlist": args.netlist, "groups": listing, "multipliers": sorted(multiplier_clocks),
                       "multiplier_clocks": multiplier_clocks}, handle, indent=1)

    if unaccounted or stale:
        print("crossings: %d unaccounted groups, %d stale allow entries" % (len(unaccounted), len(stale)),
              file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock-domain crossings of a flat Yosys ECP5 netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--allow", help="allowed groups, one a line: from, to, capture scope, inputs (comma "
                                        "list) and the reason, '*' matching any text in the first three")
    parser.add_argument("--json", help="also write the groups with their launch cells and capture pins")
    args = parser.parse_args()
    try:
        return run(args)
    except NetlistError as error:
        print("crossings: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
