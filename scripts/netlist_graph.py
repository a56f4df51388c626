"""Flat layout netlists as driver and load maps, for the checks on the final netlists."""

import re

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*$")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
AND2 = re.compile(r"AND2x\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"(SDF|DFF|ICG|DHL|DLL)\w*_ASAP7_75t_\w+$")
CONSTANT = re.compile(r"\d*'[bB][01]$")

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
BIT = re.compile(r"^(\S+)\[(\d+)\]$")


class NetlistError(Exception):
    pass


def read_lef_pins(paths):
    """Pin directions of every macro: {macro: {pin: (direction, width)}}, buses merged."""
    macros = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for macro in LEF_MACRO.finditer(text):
            pins = macros.setdefault(macro.group(1), {})
            for pin in LEF_PIN.finditer(macro.group(2)):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                direction = direction.group(1).lower() if direction else "input"
                name = pin.group(1)
                bit = BIT.match(name)
                if bit:
                    base, index = bit.group(1), int(bit.group(2))
                    width = max(pins.get(base, (direction, 0))[1], index + 1)
                    pins[base] = (direction, width)
                else:
                    pins[name] = (direction, 1)
    return macros


def split_bits(expression, widths):
    """Net names of one connection, bit 0 first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in reversed([part.strip() for part in expression[1:-1].split(",")]):
            bits += split_bits(part, widths)
        return bits
    if expression.startswith("\\"):
        return [expression]
    constant = re.fullmatch(r"(\d+)'[bB]([01]+)", expression)
    if constant:
        return [f"1'b{value}" for value in reversed(constant.group(2))]
    part = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", expression)
    if part:
        name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    if expression in widths and widths[expression] > 1:
        return [f"{expression}[{index}]" for index in range(widths[expression])]
    return [expression] if expression else []


class Netlist:
    """One flat module: its cells and, for every net bit, its driver and its loads.

    A driver or load is (instance, pin, bit); instance is None for a port of the module."""

    def __init__(self, path, lef_pins):
        with open(path) as source:
            text = source.read()
        module = MODULE.search(text)
        if not module:
            raise NetlistError(f"{path}: no module")
        if len(MODULE.findall(text)) != 1:
            raise NetlistError(f"{path}: more than one module")
        self.name = module.group(1)
        if not re.search(r"^\s*endmodule\b", text, re.M):
            raise NetlistError(f"{path}: no endmodule, the file is cut short")
        if re.search(r"^\s*assign\s", text, re.M):
            raise NetlistError(f"{path}: assign statements, which this reader does not follow")

        # ports and buses
        self.ports = {}
        widths = {}
        for declaration in DECLARATION.finditer(text):
            direction, high, low, name = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            widths[name] = width
            if direction != "wire":
                self.ports[name] = (direction, width)

        self.inputs_of = {master: [pin for pin, (direction, _) in pins.items()
                                   if direction == "input" and pin not in ("VDD", "VSS")]
                          for master, pins in lef_pins.items() if "_ASAP7_75t_" in master}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, (direction, width) in self.ports.items():
            for index, net in enumerate(split_bits(name, widths)):
                if direction == "input":
                    self.driver[net] = (None, name, index)
                else:
                    self.loads.setdefault(net, []).append((None, name, index))

        # cells
        for statement in STATEMENT.finditer(text):
            master, instance, body = statement.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instance = instance.strip()
            if PHYSICAL.match(master):
                continue
            if master not in lef_pins:
                raise NetlistError(f"{path}: no LEF view of {master} ({instance})")
            pins = {}
            for pin, expression in PIN.findall(body):
                if pin not in lef_pins[master]:
                    raise NetlistError(f"{path}: {master} has no pin {pin} ({instance})")
                direction, width = lef_pins[master][pin]
                bits = split_bits(expression, widths)
                if len(bits) != width:
                    raise NetlistError(f"{path}: {instance} pin {pin} has {len(bits)} bits, not {width}")
                pins[pin] = bits
                for index, net in enumerate(bits):
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (instance, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index))
            self.cells[instance] = (master, pins)
        if not self.cells:
            raise NetlistError(f"{path}: no cells")

    def master(self, instance):
        return self.cells[instance][0]

    def pin_net(self, instance, pin, bit=0):
        return self.cells[instance][1][pin][bit]

    def instances_of(self, master):
        return sorted(name for name, (kind, _) in self.cells.items() if kind == master)

    def is_buffer(self, instance):
        return instance is not None and BUFFER.match(self.master(instance)) is not None

    def is_inverter(self, instance):
        return instance is not None and INVERTER.match(self.master(instance)) is not None

    def source(self, net):
        """Walk back through buffers and inverters: the net reached and the number of inversions."""
        inversions = 0
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None or not (self.is_buffer(driver[0]) or self.is_inverter(driver[0])):
                return net, inversions
            if self.is_inverter(driver[0]):
                inversions += 1
            net = self.pin_net(driver[0], "A")
        raise NetlistError(f"buffer loop at {net}")

    def fan_in(self, net, limit=5000):
        """Flops, ports, constants and tile pins in the combinational cone behind a net."""
        reached = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                raise NetlistError(f"fan-in of {net} passes {limit} nets")
            if CONSTANT.match(net):
                reached.add(("constant", net))
                continue
            driver = self.driver.get(net)
            if driver is None:
                reached.add(("undriven", net))
                continue
            instance, pin, bit = driver
            if instance is None:
                reached.add(("port", net))
                continue
            master, pins = self.cells[instance]
            if FLOP.match(master):
                reached.add(("flop", instance))
                continue
            if master not in self.inputs_of:
                reached.add(("macro", f"{instance} {pin}[{bit}]"))
                continue
            for name in self.inputs_of[master]:
                stack += pins.get(name, [])
        return reached
