#!/usr/bin/env python3
"""Breakdown of a sign-off run's power by unit, cell class and routed layer."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOTAL_TOLERANCE = 1e-3

# Units by the first component of a register's name
UNITS = {
    "g_element": "element filters",
    "u_compare": "pair compare",
    "u_select": "rank select",
    "u_tiebreak": "tie-break",
    "u_bank": "coefficient bank",
    "u_lsb": "LSB delay",
    "u_split": "sample split",
    "element_en": "port registers",
    "u_sample_reg_ch": "sample port registers",
    "u_dac_reg_ch": "DAC port registers",
    "u_tile_gate": "tile clock gates",
    "u_clamp": "clamps",
    "u_tile": "tile macro inputs",
    "u_store": "coefficient store",
    "u_loader": "coefficient loader",
    "u_apb": "APB slave",
    "u_cdc": "clock-domain crossing",
    "u_power_seq": "power sequencer",
    "u_mute": "channel mute",
    "u_sclk_mux": "clock muxes",
    "u_pclk_mux": "clock muxes",
    "u_sclk_reset_sync": "reset synchronizers",
    "u_pclk_reset_sync": "reset synchronizers",
}
PORT_BUFFERS = "port buffers"
CLOCK_TREE = "clock tree"
OUTPUT_PORTS = "output ports"
UNATTRIBUTED = "unattributed"
PHYSICAL = "fill, decap, tap, edge"
MACROS = "tile macros"
UNIT_ORDER = list(dict.fromkeys(UNITS.values())) + [OUTPUT_PORTS, PORT_BUFFERS, CLOCK_TREE, UNATTRIBUTED,
                                                   PHYSICAL, MACROS]

CLOCK_NAME = re.compile(r"^(clkbuf|clkload)_")
PORT_NAME = re.compile(r"^(input|output|port_buffer)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|max_\w*?|load_slew|buffer)\d+$")
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_(?:R|L|SL)$")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class InputError(Exception):
    pass


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    if path.stat().st_size == 0:
        raise InputError(f"{path}: empty")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# report.json
def read_figures(path, keys):
    try:
        figures = json.loads(existing(path).read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path}: no figures ({error})") from None
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: figure {key} missing")
    return figures


# instances.tsv
def read_instances(path):
    rows = {}
    with existing(path).open() as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("not finite")
                if not math.isclose(values[3], sum(values[:3]), rel_tol=1e-6, abs_tol=1e-15):
                    raise ValueError("total is not internal + switching + leakage")
            except ValueError as error:
                raise InputError(f"{path}:{number}: unparsed row ({error}): {line.strip()[:120]}") from None
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values[:3])
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# activity.tcl: the assignments, then the Tcl that applies them, which must hold no assignment
def read_activity(path):
    toggles = {}
    in_code = False
    with existing(path).open() as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            match = ACTIVITY_LINE.match(line)
            if line.startswith('set "::so::activity(') and (in_code or not match):
                raise InputError(f"{path}:{number}: unparsed activity: {line[:120]}")
            if not match:
                if not line.startswith('set "') and toggles:
                    in_code = True
                    continue
                raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
            pin = unescape(match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
                if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity: {line[:120]}") from None
            if pin in toggles:
                raise InputError(f"{path}:{number}: activity of {pin} set twice")
            toggles[pin] = rate
    if not toggles:
        raise InputError(f"{path}: no activity")
    return toggles


# LEF masters and routing layers
def lef_paths(export):
    match = re.search(r"set ::so::lefs \[list ((?:\"[^\"]+\"\s*)+)\]", existing(export).read_text())
    if not match:
        raise InputError(f"{export}: no LEF list")
    return [existing(path) for path in re.findall(r"\"([^\"]+)\"", match.group(1))]


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        macro = pin = layer = None
        for line in path.open():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "pins": {}}
                masters[words[1]] = macro
            elif words[0] == "LAYER" and macro is None and layer is None and len(words) == 2:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(layer)
            elif layer and words == ["END", layer]:
                layer = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words == ["END", pin]:
                pin = None
    if not masters or not layers:
        raise InputError("LEF files hold no macros or no routing layers")
    for macro in masters.values():
        signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        macro["signals"] = signals
        macro["physical"] = not signals
        macro["block"] = macro["class"] == "BLOCK"
        macro["sequential"] = any(pin["use"] == "CLOCK" and pin["direction"] == "INPUT" for pin in signals.values())
    return masters, list(dict.fromkeys(layers))


# flat netlist
def read_netlist(path, masters):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", existing(path).read_text(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise InputError(f"{path}: expected '{expected}' at '{' '.join(tokens[position - 3:position + 4])}'")
        position += 1
        return token

    def skip_statement():
        while take() != ";":
            pass

    def span():
        if tokens[position] != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def bits(name, bounds):
        if bounds is None:
            return [name]
        step = 1 if bounds[0] <= bounds[1] else -1
        return [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]

    def reference():
        token = take()
        if re.match(r"\d+'", token):
            return None
        if not re.match(r"\\|[A-Za-z_]", token):
            raise InputError(f"{path}: unexpected '{token}' in a connection")
        name = token.lstrip("\\")
        if tokens[position] == "[":
            take("[")
            name += f"[{take()}]"
            take("]")
        return name

    take("module")
    module = take().lstrip("\\")
    skip_statement()
    ports = {}
    buses = {}
    instances = {}
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout"):
            bounds = span()
            while True:
                name = take().lstrip("\\")
                if bounds:
                    buses[name] = bounds
                for bit in bits(name, bounds):
                    ports[bit] = token
                if take() == ";":
                    break
        elif token in ("wire", "supply0", "supply1", "tri"):
            bounds = span()
            while True:
                name = take().lstrip("\\")
                if bounds:
                    buses[name] = bounds
                if take() == ";":
                    break
        elif token in ("assign", "module", "reg", "always", "initial"):
            raise InputError(f"{path}: '{token}' is not expected in a flat layout netlist")
        else:
            cell = token
            if cell not in masters:
                raise InputError(f"{path}: cell {cell} is in no LEF the run read")
            name = take().lstrip("\\")
            take("(")
            pins = {}
            while tokens[position] != ")":
                if take() != ".":
                    raise InputError(f"{path}: {name} uses positional connections")
                pin = take().lstrip("\\")
                take("(")
                if tokens[position] == ")":
                    nets = [None]
                elif tokens[position] == "{":
                    take("{")
                    nets = [reference()]
                    while take() == ",":
                        nets.append(reference())
                else:
                    nets = [reference()]
                    if len(nets) == 1 and nets[0] in buses and pin not in masters[cell]["pins"]:
                        nets = bits(nets[0], buses[nets[0]])
                take(")")
                if tokens[position] == ",":
                    take(",")
                if pin in masters[cell]["pins"] and len(nets) == 1:
                    pins[pin] = nets[0]
                    continue
                members = sorted(((int(match.group(1)), member) for member in masters[cell]["pins"]
                                  if (match := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", member))), reverse=True)
                if len(members) != len(nets):
                    raise InputError(f"{path}: {name}.{pin} connects {len(nets)} nets to {len(members)} pins")
                for (_, member), net in zip(members, nets):
                    pins[member] = net
            take(")")
            take(";")
            if name in instances:
                raise InputError(f"{path}: instance {name} declared twice")
            instances[name] = (cell, pins)
    if "module" in tokens[position:]:
        raise InputError(f"{path}: more than one module")
    return module, ports, instances


# routed wire of the DEF
def read_routes(path):
    lengths = {}
    units = None
    inside = False
    statement = []

    def measure(words):
        length = defaultdict(float)
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                index += 1
                continue
            layer = words[index + 1]
            index += 2
            point = None
            via = False
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    if via:
                        raise ValueError("a path goes on after a via")
                    corner = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y)) if point else \
                        (int(x), int(y))
                    if point:
                        length[layer] += abs(corner[0] - point[0]) + abs(corner[1] - point[1])
                    point = corner
                    index = close + 1
                elif word in ("RECT", "VIRTUAL"):
                    index = words.index(")", index) + 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif word == "TAPER":
                    index += 1
                else:
                    via = True
                    index += 1
        return length

    with existing(path).open() as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "NETS":
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] != "-":
                raise InputError(f"{path}:{number}: unparsed net statement")
            name = unescape(statement[1])
            try:
                length = measure(statement)
            except (ValueError, IndexError, TypeError) as error:
                raise InputError(f"{path}:{number}: unparsed routing of {name} ({error})") from None
            lengths[name] = {layer: value / units for layer, value in length.items()}
            statement = []
    if units is None or not inside:
        raise InputError(f"{path}: no UNITS or no NETS section")
    return lengths


# reStructuredText
def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        line = "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths)))
        lines.append(line.rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def mw(watts):
    return f"{watts * 1e3:.4f}"


def pct(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "0.0"


def cell_leaf(name):
    return name.split(".")[-1]


def first_component(name):
    return name.split(".")[0].split("$")[0]


def unit_of(name):
    part = first_component(name)
    stem = re.sub(r"(\[\d+\])+$", "", part)
    for key in (stem, re.sub(r"\d+$", "", stem)):
        if key in UNITS:
            return UNITS[key], part
    return f"other ({stem})", part


def drive_bin(cell):
    match = DRIVE.search(cell)
    if not match or not (match.group(1) or match.group(2)):
        raise InputError(f"cell {cell}: no drive strength in its name")
    strength = float(f"{match.group(1) or 0}.{match.group(2) or 0}")
    return "x1" if strength <= 1 else "x2" if strength < 3 else "x3+"


def threshold(cell):
    match = THRESHOLD.search(cell)
    if not match:
        raise InputError(f"cell {cell}: no threshold-voltage suffix")
    return THRESHOLDS[match.group(1)]


def breakdown(args):
    run = Path(args.run)
    report_path = run / "report.json"
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw"]
    if args.top_macros:
        keys.append("macro_power_mw")
    figures = read_figures(report_path, keys)

    instances_path = run / "power" / "instances.tsv"
    activity_path = run / "activity" / "activity.tcl"
    export_path = run / "layout" / "export.tcl"
    def_path = Path(args.def_file or run / "layout" / "final.def")
    netlist_path = Path(args.netlist or run / "layout" / "final.v")
    power = read_instances(instances_path)
    toggles = read_activity(activity_path)
    # The sample clock toggles twice a period
    if toggles.get("sclk", 0) <= 0:
        raise InputError(f"{activity_path}: no activity of sclk")
    period_ns = round(2e9 / toggles["sclk"], 3)
    cycles_per_second = 1e9 / period_ns
    lefs = lef_paths(export_path)
    masters, layers = read_lefs(lefs)
    module, ports, netlist = read_netlist(netlist_path, masters)
    routes = read_routes(def_path)

    # instances against the netlist
    for name, row in power.items():
        master = masters.get(row[0])
        if master is None:
            raise InputError(f"{instances_path}: cell {row[0]} of {name} is in no LEF the run read")
        if master["physical"]:
            continue
        if name not in netlist:
            raise InputError(f"{instances_path}: {name} is not in {netlist_path}")
        if netlist[name][0] != row[0]:
            raise InputError(f"{name} is {row[0]} in the power table and {netlist[name][0]} in {netlist_path}")
    for name in netlist:
        if name not in power:
            raise InputError(f"{netlist_path}: {name} has no row in {instances_path}")
    blocks = [name for name, (cell, _) in netlist.items() if masters[cell]["block"]]
    if blocks and not args.top_macros:
        raise InputError(f"{netlist_path} holds {len(blocks)} macros; give --top-macros")
    if args.top_macros and not blocks:
        raise InputError(f"--top-macros given, but {netlist_path} holds no macros")

    # totals
    own = sum(row[1] + row[2] + row[3] for row in power.values())
    expected_mw = figures["power_mw"] - (figures["macro_power_mw"] if args.top_macros else 0.0)
    if abs(own * 1e3 - expected_mw) > TOTAL_TOLERANCE * expected_mw:
        raise InputError(f"{instances_path}: instances add up to {own * 1e3:.4f} mW, "
                         f"the report gives {expected_mw:.4f} mW")

    # connectivity
    driver = {}
    sinks = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (None, port)
        elif direction == "output":
            sinks[port].append((None, port))
        else:
            raise InputError(f"{netlist_path}: inout port {port}")
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            info = masters[cell]["signals"].get(pin)
            if info is None:
                raise InputError(f"{netlist_path}: {name} ({cell}) has no signal pin {pin}")
            if net is None:
                continue
            if info["direction"] == "OUTPUT":
                if net in driver:
                    raise InputError(f"{netlist_path}: net {net} has two drivers")
                driver[net] = (name, pin)
            elif info["direction"] == "INPUT":
                sinks[net].append((name, pin))
            else:
                raise InputError(f"{netlist_path}: {name}.{pin} is {info['direction']}")

    def kind(name):
        master = masters[netlist[name][0]]
        for key in ("physical", "block", "sequential"):
            if master[key]:
                return key
        return "logic"

    # walk endpoints: registers, macro inputs and output ports
    endpoints = {}
    endpoint_parts = []

    def endpoint(key, part):
        if key not in endpoints:
            endpoints[key] = len(endpoint_parts)
            endpoint_parts.append(part)
        return endpoints[key]

    def output_port_part(port):
        # An output port takes the unit of the register or named cell behind its buffers and inverters.
        net = port
        for _ in range(16):
            source = driver.get(net)
            if source is None or source[0] is None:
                break
            name, _ = source
            if kind(name) == "sequential" or (kind(name) == "logic" and "." in name):
                return unit_of(name)[1]
            inputs = [value for pin, value in netlist[name][1].items()
                      if masters[netlist[name][0]]["signals"][pin]["direction"] == "INPUT" and value]
            if kind(name) != "logic" or len(inputs) != 1:
                break
            net = inputs[0]
        return OUTPUT_PORTS

    logic = [name for name in netlist if kind(name) == "logic"]
    index = {name: number for number, name in enumerate(logic)}
    direct = [0] * len(logic)
    successors = [set() for _ in logic]
    for number, name in enumerate(logic):
        cell, pins = netlist[name]
        for pin, net in pins.items():
            if net is None or masters[cell]["signals"][pin]["direction"] != "OUTPUT":
                continue
            for sink, sink_pin in sinks.get(net, ()):
                if sink is None:
                    direct[number] |= 1 << endpoint(("port", sink_pin), output_port_part(sink_pin))
                elif sink in index:
                    successors[number].add(index[sink])
                elif kind(sink) == "block":
                    direct[number] |= 1 << endpoint((sink, sink_pin), unit_of(sink)[1])
                else:
                    direct[number] |= 1 << endpoint((sink, None), unit_of(sink)[1])

    # reach of every logic cell, sinks first; a cell left over is on or ahead of a loop
    predecessors = [[] for _ in logic]
    pending = [len(targets) for targets in successors]
    for number, targets in enumerate(successors):
        for target in targets:
            predecessors[target].append(number)
    reach = [None] * len(logic)
    ready = [number for number, count in enumerate(pending) if count == 0]
    while ready:
        number = ready.pop()
        bits = direct[number]
        for target in successors[number]:
            bits |= reach[target]
        reach[number] = bits
        for source in predecessors[number]:
            pending[source] -= 1
            if pending[source] == 0:
                ready.append(source)

    part_masks = defaultdict(int)
    for bit, part in enumerate(endpoint_parts):
        part_masks[part] |= 1 << bit
    part_units = {part: OUTPUT_PORTS if part == OUTPUT_PORTS else unit_of(part)[0] for part in part_masks}

    # attribution
    unit_power = defaultdict(lambda: [0, 0, 0.0, 0.0])
    part_power = defaultdict(float)
    logic_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    class_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    threshold_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    cut = []
    nothing = []
    unit_power[UNATTRIBUTED] = [0, 0, 0.0, 0.0]

    def add(entry, values, count=1):
        entry[0] += count
        for offset, value in enumerate(values):
            entry[1 + offset] += value

    for name, (cell, internal, switching, leakage) in power.items():
        values = (internal, switching, leakage)
        master = masters[cell]
        leaf = cell_leaf(name)

        # cell class
        if master["physical"]:
            group = PHYSICAL
        elif master["block"]:
            group = MACROS
        elif master["sequential"]:
            group = "clock gates" if cell.startswith("ICG") else "flops"
        elif CLOCK_NAME.match(leaf):
            group = "clock buffers"
        elif HOLD_NAME.match(leaf):
            group = "hold buffers"
        elif REPAIR_NAME.match(leaf):
            group = "repair buffers and inverters"
        elif PORT_NAME.match(leaf):
            group = PORT_BUFFERS
        else:
            group = f"logic {drive_bin(cell)}"
            add(threshold_power[threshold(cell)], values)
        add(class_power[group], values)

        # unit, by name or by walk
        walked = False
        if master["physical"]:
            shares = {(PHYSICAL, None): 1.0}
        elif master["block"]:
            shares = {(MACROS, None): 1.0}
        elif CLOCK_NAME.match(leaf):
            shares = {(CLOCK_TREE, None): 1.0}
        elif PORT_NAME.match(leaf):
            shares = {(PORT_BUFFERS, None): 1.0}
        elif master["sequential"] or "." in name:
            shares = {unit_of(name): 1.0}
        else:
            walked = True
            bits = reach[index[name]]
            if not bits:
                shares = {(UNATTRIBUTED, None): 1.0}
                (cut if bits is None else nothing).append(name)
            else:
                counts = {part: (bits & mask).bit_count() for part, mask in part_masks.items()}
                reached = sum(counts.values())
                shares = {(part_units[part], part): count / reached for part, count in counts.items() if count}
        largest = max(shares, key=shares.get)[0]
        unit_power[largest][1 if walked else 0] += 1
        combinational = group not in ("flops", "clock gates", "clock buffers", PHYSICAL, MACROS)
        if combinational:
            logic_power[largest][0] += 1
        for (unit, part), share in shares.items():
            unit_power[unit][3 if walked else 2] += share * sum(values)
            part_power[part] += share * sum(values)
            if combinational:
                add(logic_power[unit], [share * value for value in values], count=0)

    # switched wire
    layer_length = defaultdict(float)
    layer_weighted = defaultdict(float)
    undriven = []
    nets = []
    for net, length in routes.items():
        for layer, value in length.items():
            layer_length[layer] += value
        source = driver.get(net)
        if source is None:
            undriven.append((net, sum(length.values())))
            continue
        key = source[1] if source[0] is None else f"{source[0]}.{source[1]}"
        if key not in toggles:
            raise InputError(f"{activity_path}: no activity for {key}, the driver of net {net}")
        per_cycle = toggles[key] / cycles_per_second
        for layer, value in length.items():
            layer_weighted[layer] += value * per_cycle
        wire = sum(length.values())
        cell = "port" if source[0] is None else netlist[source[0]][0]
        clock = CLOCK_NAME.match(cell_leaf(source[0] or "")) or any(
            sink and (CLOCK_NAME.match(cell_leaf(sink)) or masters[netlist[sink][0]]["signals"][pin]["use"] == "CLOCK")
            for sink, pin in sinks.get(net, ()))
        nets.append((wire * per_cycle, net, cell, per_cycle, wire, len(sinks.get(net, ())), bool(clock)))
    unknown = set(layer_length) - set(layers)
    if unknown:
        raise InputError(f"{def_path}: wire on layers {sorted(unknown)} that no LEF defines")

    def class_total(*groups):
        return sum(sum(class_power[group][1:]) for group in groups if group in class_power)

    # output
    out = []
    title = f"Power breakdown of {module}"
    out += [heading(title, "="), ""]
    out.append("Written by scripts/power_breakdown.py from a sign-off run; not edited by hand.")
    out.append("")
    out.append(f"Run {run} at the TT corner. Read from the run: power/instances.tsv, activity/activity.tcl, "
               f"report.json and layout/export.tcl, whose {len(lefs)} LEF files give the pin directions. "
               f"Layout: {def_path} and {netlist_path}.")
    out.append(f"Toggles per cycle are toggles per second times the sclk period of {period_ns:g} ns "
               f"({cycles_per_second / 1e6:.1f} MHz).")
    own_cells = sum(1 for row in power.values() if not masters[row[0]]["physical"] and not masters[row[0]]["block"])
    if args.top_macros:
        out.append(f"The {len(blocks)} macros ({', '.join(sorted({netlist[name][0] for name in blocks}))}) are "
                   f"not broken down; the report puts {figures['macro_power_mw']:.4f} mW in them. Everything "
                   f"below is the top's own {own_cells} cells.")
    else:
        out.append(f"The design holds {own_cells} cells with power.")
    out.append("")

    out += [heading("Totals", "-"), ""]
    sums = [sum(row[offset] for row in power.values()) for offset in (1, 2, 3)]
    rows = [
        ["internal", f"{figures['internal_power_mw']:.4f}", mw(sums[0])],
        ["switching", f"{figures['switching_power_mw']:.4f}", mw(sums[1])],
        ["leakage", f"{figures['leakage_power_mw']:.4f}", mw(sums[2])],
        ["clock", f"{figures['clock_power_mw']:.4f}", mw(class_total("clock buffers", "clock gates"))],
        ["sequential", f"{figures['sequential_power_mw']:.4f}", mw(class_total("flops"))],
        ["combinational", f"{figures['combinational_power_mw']:.4f}",
         mw(own - class_total("clock buffers", "clock gates", "flops"))],
    ]
    if args.top_macros:
        rows.append(["macros", f"{figures['macro_power_mw']:.4f}", ""])
        rows.append(["total", f"{figures['power_mw']:.4f}", ""])
        rows.append(["own cells", f"{expected_mw:.4f}", mw(own)])
    else:
        rows.append(["total", f"{figures['power_mw']:.4f}", mw(own)])
    out += [table(["Figure", "report mW", "instance table mW"], rows), ""]
    out.append(f"The instance table is {100 * (own * 1e3 - expected_mw) / expected_mw:+.4f} % off the report "
               f"(limit {100 * TOTAL_TOLERANCE:.1f} %). Its clock, sequential and combinational figures are the "
               "cell classes below (clock buffers with clock gates, flops, the rest), while the report's groups "
               "come from the power analysis.")
    out.append("")

    out += [heading("By unit", "-"), ""]
    out.append("Registers, clock tree cells, port buffers and cells with a hierarchical name go to their unit "
               "by name. Every other cell walks forward through logic and buffers to the registers, macro "
               "inputs and output ports it reaches, and its power is split among their units in proportion "
               "to the number of endpoints reached in each. An output port counts for the register or named "
               "cell behind its buffers, and the ports that unnamed logic drives form the row output ports. "
               "A walked cell is counted under the unit that holds its largest share.")
    out.append("")
    units = sorted(unit_power, key=lambda unit: (UNIT_ORDER.index(unit) if unit in UNIT_ORDER else
                                                 len(UNIT_ORDER), -sum(unit_power[unit][2:4])))
    rows = []
    unit_total = 0.0
    for unit in units:
        entry = unit_power[unit]
        total = entry[2] + entry[3]
        unit_total += total
        rows.append([unit, entry[0], mw(entry[2]), entry[1], mw(entry[3]), mw(total), pct(total, own)])
    if abs(unit_total - own) > 1e-9 * max(own, 1e-12):
        raise InputError(f"unit rows add up to {unit_total * 1e3:.6f} mW, not {own * 1e3:.6f} mW")
    rows.append(["total", sum(unit_power[unit][0] for unit in units), mw(sum(unit_power[u][2] for u in units)),
                 sum(unit_power[unit][1] for unit in units), mw(sum(unit_power[u][3] for u in units)),
                 mw(unit_total), "100.0"])
    filters = {part: value for part, value in part_power.items() if part and part.startswith("g_element[")}
    if filters:
        mean = sum(filters.values()) / len(filters)
        rows.append([f"per element filter, mean of {len(filters)}", "", "", "", "", mw(mean), pct(mean, own)])
    out += [table(["Unit", "named cells", "named mW", "walked cells", "walked mW", "total mW", "share %"], rows), ""]
    if filters:
        low = min(filters, key=filters.get)
        high = max(filters, key=filters.get)
        out.append(f"The per-filter row is not part of the total. The filters range from {mw(filters[low])} mW "
                   f"({low}) to {mw(filters[high])} mW ({high}).")
        out.append("")
    out.append(f"Unattributed: {len(nothing)} cells reach no endpoint, and {len(cut)} cells have a walk cut by a "
               f"loop (on a combinational loop or ahead of one).")
    for label, names in (("reaching nothing", nothing), ("cut by a loop", cut)):
        if names:
            listed = ", ".join(f"{name} ({power[name][0]})" for name in sorted(names)[:10])
            out.append(f"Cells {label}: {listed}{', ...' if len(names) > 10 else ''}.")
    out.append("")

    out += [heading("Combinational power by unit", "-"), ""]
    out.append("Logic, repair, hold and port buffers (clock tree, registers and clock gates left out), split "
               "as above.")
    out.append("")
    rows = []
    for unit in [unit for unit in units if unit in logic_power]:
        count, internal, switching, leakage = logic_power[unit]
        total = internal + switching + leakage
        rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(total), pct(switching, total)])
    totals = [sum(logic_power[unit][offset] for unit in logic_power) for offset in range(4)]
    rows.append(["total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(sum(totals[1:])),
                 pct(totals[2], sum(totals[1:]))])
    out += [table(["Unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "switching %"],
                  rows), ""]

    out += [heading("By cell class", "-"), ""]
    classes = ["flops", "clock gates", "clock buffers", "hold buffers", "repair buffers and inverters",
               PORT_BUFFERS, "logic x1", "logic x2", "logic x3+", PHYSICAL, MACROS]
    rows = []
    for group in classes + sorted(set(class_power) - set(classes)):
        if group not in class_power:
            continue
        count, internal, switching, leakage = class_power[group]
        total = internal + switching + leakage
        rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(total), pct(total, own)])
    rows.append(["total", sum(entry[0] for entry in class_power.values()), mw(sums[0]), mw(sums[1]), mw(sums[2]),
                 mw(own), "100.0"])
    out += [table(["Class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], rows), ""]
    out.append("Logic x1 includes the fractional sizes (xp33, xp5, xp67) and x2 the sizes above x1 and below x3. "
               "Repair buffers are those that placement and repair named (rebuffer, split, wire, max_*, "
               "load_slew); remapped logic (remap*) counts as logic.")
    out.append("")
    rows = []
    for group in ("RVT", "LVT", "SLVT"):
        if group not in threshold_power:
            continue
        count, internal, switching, leakage = threshold_power[group]
        total = internal + switching + leakage
        rows.append([f"logic {group}", count, mw(internal), mw(switching), mw(leakage), mw(total), pct(total, own)])
    out += [table(["Logic by threshold", "cells", "internal mW", "switching mW", "leakage mW", "total mW",
                   "share %"], rows), ""]

    out += [heading("Switched wire by layer", "-"), ""]
    weighted_total = sum(layer_weighted.values())
    length_total = sum(layer_length.values())
    rows = []
    for layer in layers:
        if layer not in layer_length and not figures.get(f"wire_length_{layer}_um"):
            continue
        reported = figures.get(f"wire_length_{layer}_um")
        rows.append([layer, f"{layer_length[layer]:.1f}", "" if reported is None else f"{reported:.1f}",
                     f"{layer_weighted[layer]:.1f}", pct(layer_weighted[layer], weighted_total),
                     pct(layer_length[layer], length_total)])
    reported = figures.get("wire_length_um")
    rows.append(["total", f"{length_total:.1f}", "" if reported is None else f"{reported:.1f}",
                 f"{weighted_total:.1f}", "100.0", "100.0"])
    out += [table(["Layer", "wire um", "report um", "switched um/cycle", "switched share %", "wire share %"], rows),
            ""]
    undriven_wire = sum(wire for _, wire in undriven)
    out.append(f"{len(routes)} routed nets read from the DEF, wire summed from the path segments with vias and "
               f"patches left out. {len(undriven)} nets have no driver in the netlist "
               f"({undriven_wire:.1f} um) and count as wire only.")
    out.append("")
    rows = []
    for weighted, net, cell, per_cycle, wire, fanout, _ in sorted(nets, reverse=True)[:10]:
        rows.append([net, cell, f"{per_cycle:.3f}", f"{wire:.1f}", fanout, f"{weighted:.1f}"])
    out += [table(["Net", "driver cell", "toggles/cycle", "wire um", "fanout", "switched um/cycle"], rows), ""]
    out.append("The same for the nets that no clock-tree buffer drives and that drive no clock pin and no "
               "clock-tree buffer:")
    out.append("")
    rows = []
    signals = [entry for entry in nets if not entry[6]]
    for weighted, net, cell, per_cycle, wire, fanout, _ in sorted(signals, reverse=True)[:10]:
        rows.append([net, cell, f"{per_cycle:.3f}", f"{wire:.1f}", fanout, f"{weighted:.1f}"])
    out += [table(["Net", "driver cell", "toggles/cycle", "wire um", "fanout", "switched um/cycle"], rows), ""]

    out += [heading("Largest shares", "-"), ""]
    candidates = [(unit_power[unit][2] + unit_power[unit][3], unit, "unit") for unit in units]
    candidates += [(sum(entry[1:]), group, "cell class") for group, entry in class_power.items()]
    for total, name, source in sorted(candidates, reverse=True)[:4]:
        out.append(f"- {name} ({source}) {total * 1e3:.2f} mW, {pct(total, own)} %")
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: the run's layout/final.def)")
    parser.add_argument("--netlist", help="flat netlist (default: the run's layout/final.v)")
    parser.add_argument("--top-macros", action="store_true", help="the run is a top whose tiles are macros")
    parser.add_argument("--out", help="output file (default: standard output)")
    args = parser.parse_args()
    try:
        text = breakdown(args)
    except (InputError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
