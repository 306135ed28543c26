"""Flat gate netlist of a routed design, read from its Verilog."""

import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";\n"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(\S+)", words[1])
                if bus:
                    high, low, port = int(bus.group(1)), int(bus.group(2)), plain(bus.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{port}[{bit}]"] = words[0]
                else:
                    self.ports[plain(words[1])] = words[0]
                continue
            if words[0] in ("wire", "module", "endmodule", "assign"):
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                continue
            master, name = match.group(1), plain(match.group(2))
            self.master[name] = master
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    connections = [(pin, plain(net))]
                for pin_name, bit in connections:
                    if not bit or "'" in bit:
                        continue
                    pins[pin_name] = bit
                    if is_output(master, pin_name):
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads[bit].append((name, pin_name))
            self.pins[name] = pins

    def input_net(self, name, pin="A"):
        return self.pins[name].get(pin)

    def output_net(self, name):
        for pin, net in self.pins[name].items():
            if is_output(self.master[name], pin):
                return net
        return None

    def source(self, net, through=BUFFER):
        """First driver behind buffers and inverters: (instance, pin, inversions, cells passed)."""
        inversions = 0
        passed = []
        while net in self.driver:
            name, pin = self.driver[net]
            if not through.match(self.master[name]):
                return name, pin, inversions, passed
            passed.append(name)
            inversions += bool(INVERTER.match(self.master[name]))
            net = self.input_net(name)
        return None, net, inversions, passed


REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
MUX_FORM = re.compile(r"^(AO|OA|AOI|OAI)[0-9]")
CLOCK_MUX = re.compile(r"^(u_core_clock_mux|u_phy_clock_mux|g_host_lane\[\d\]\.u_clock_mux|g_dram_lane\[\d\]\.u_clock_mux)\.")
HOLD_CELL = re.compile(r"^(eco_)?hold[0-9]+$")


def clock_pin(master):
    if master.startswith("fakeram"):
        return "clk"
    return "CLK"


def clock_domain(mux):
    if mux.startswith("u_core"):
        return "core_clk"
    if mux.startswith("u_phy"):
        return "phy_clk"
    return "host lanes" if mux.startswith("g_host") else "dram lanes"


def trace_clock(netlist, name):
    """Clock source of a sink: (clock mux or port, cells of the network passed, clock gates passed)."""
    net = netlist.pins[name].get(clock_pin(netlist.master[name]))
    passed = []
    gates = []
    while net in netlist.driver:
        driver, _ = netlist.driver[net]
        if CLOCK_MUX.match(driver):
            return CLOCK_MUX.match(driver).group(1), passed, gates
        master = netlist.master[driver]
        if CLOCK_GATE.match(master):
            gates.append(driver)
            net = netlist.pins[driver]["CLK"]
        elif BUFFER.match(master):
            passed.append(driver)
            net = netlist.input_net(driver)
        else:
            return driver, passed, gates
    return net, passed, gates


def enable_of(netlist, flop):
    """Enable of a register whose D is a 2:1 choice between its own output and new data.

    The enable is named by the driver of the other input of the AND (or OR)
    term that holds the register's own output, behind buffers and inverters.
    Returns (enable, mux cell) or None.
    """
    mux, _, _, _ = netlist.source(netlist.pins[flop].get("D"))
    if mux is None or not MUX_FORM.match(netlist.master[mux]):
        return None
    inputs = {pin: net for pin, net in netlist.pins[mux].items() if not is_output(netlist.master[mux], pin)}
    own = [pin for pin, net in inputs.items() if netlist.source(net)[0] == flop]
    if not own:
        return None
    term = own[0][0]
    partners = [pin for pin in inputs if pin[0] == term and pin not in own]
    others = [pin for pin in inputs if pin[0] != term]
    if not partners or not others:
        return None
    enable = set()
    for pin in partners:
        source, net, _, _ = netlist.source(inputs[pin])
        enable.add(source or net)
    return " ".join(sorted(enable)), mux
