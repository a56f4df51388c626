#!/usr/bin/env python3
"""Every tile output of the final top netlist must reach the always-on logic through a clamp."""

import argparse
import re
import sys

from netlist_graph import AND2, FLOP, NetlistError, Netlist, read_lef_pins

DAC_PINS = ("element_en", "lsb")
SCAN_PINS = ("scan_out",)
TEST_PATH = ("test_mode", "pmic_dem_good")


class Clamp:
    def __init__(self, tile, pin, bit, instance, data_pin, enable_pin, enable_net):
        self.tile = tile
        self.pin = pin
        self.bit = bit
        self.instance = instance
        self.data_pin = data_pin
        self.enable_pin = enable_pin
        self.enable_net = enable_net


def enable_fault(netlist, cone_cache, pin, channel, enable_net, enable_flop):
    """Why a gate input cannot close a clamp of this tile pin, or None when it can."""
    source, _ = netlist.source(enable_net)
    if source not in cone_cache:
        cone_cache[source] = netlist.fan_in(source)
    cone = cone_cache[source]
    tile_pins = sorted(item for kind, item in cone if kind == "macro")
    if tile_pins:
        return f"its other input depends on {tile_pins[0]}"
    if pin in DAC_PINS:
        flop = enable_flop.format(channel=channel)
        if not any(kind == "flop" and flop in item for kind, item in cone):
            found = ", ".join(sorted(item for _, item in cone)[:4]) or "nothing"
            return f"its other input does not come from {flop} but from {found}"
        return None
    if pin in SCAN_PINS:
        ports = {item for kind, item in cone if kind == "port"}
        missing = [port for port in TEST_PATH if port not in ports]
        if missing:
            return f"its other input does not come from {' and '.join(missing)}"
        return None
    return f"no clamp enable is known for pin {pin}"


def endpoints(netlist, net, limit=20000):
    """Flops and ports that a net reaches through the top's logic."""
    found = []
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin, bit in netlist.loads.get(net, []):
            if instance is None:
                found.append(f"port {pin}[{bit}]")
            elif FLOP.match(netlist.master(instance)) or netlist.master(instance) not in netlist.inputs_of:
                found.append(f"{instance} pin {pin}")
            else:
                stack += [bits[0] for out, bits in netlist.cells[instance][1].items()
                          if out not in netlist.inputs_of[netlist.master(instance)]]
    return sorted(set(found))


def trace(netlist, lef_pins, tile_master, enable_flop):
    """Follow each tile output to its clamps. Returns the clamps, the problems and the counts."""
    clamps = []
    problems = []
    cones = {}
    tiles = netlist.instances_of(tile_master)
    counts = {"tiles": len(tiles), "pins": 0, "buffers": 0, "inverters": 0}

    for tile in tiles:
        channel = re.search(r"(\d+)$", tile)
        if channel is None:
            problems.append(f"{tile}: no channel number in the instance name")
            continue
        channel = int(channel.group(1))
        for pin, (direction, width) in sorted(lef_pins[tile_master].items()):
            if direction != "output":
                continue
            for bit in range(width):
                counts["pins"] += 1
                name = f"{tile} {pin}[{bit}]"
                root = netlist.pin_net(tile, pin, bit)
                if not netlist.loads.get(root):
                    problems.append(f"{name} drives nothing")
                    continue

                # forward through buffers and inverters to the clamps
                stack = [root]
                seen = set()
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    for instance, load_pin, load_bit in netlist.loads.get(net, []):
                        if instance is None:
                            problems.append(f"{name} reaches port {load_pin}[{load_bit}] unclamped")
                            continue
                        master = netlist.master(instance)
                        if netlist.is_buffer(instance) or netlist.is_inverter(instance):
                            counts["buffers" if netlist.is_buffer(instance) else "inverters"] += 1
                            stack.append(netlist.pin_net(instance, "Y"))
                            continue
                        if FLOP.match(master):
                            problems.append(f"{name} reaches always-on flop {instance} ({master}) "
                                            f"pin {load_pin} unclamped")
                            continue
                        reason = "it is no clamp gate"
                        if AND2.match(master):
                            other = "B" if load_pin == "A" else "A"
                            reason = enable_fault(netlist, cones, pin, channel, netlist.pin_net(instance, other),
                                                  enable_flop)
                            if reason is None:
                                clamps.append(Clamp(tile, pin, bit, instance, load_pin, other,
                                                    netlist.pin_net(instance, other)))
                                continue
                        behind = endpoints(netlist, netlist.pin_net(instance, "Y"))
                        flops = [item for item in behind if not item.startswith("port")]
                        then = (f"always-on flop {flops[0]}" if flops else behind[0]) if behind else "nothing"
                        problems.append(f"{name} reaches {master} {instance} pin {load_pin} unclamped ({reason}), "
                                        f"and through it {then}")
    counts["enables"] = len(cones)
    return clamps, problems, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="kit and tile LEF, once each")
    parser.add_argument("--tile", default="dem_tile", help="master of the switched tiles")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances expected")
    parser.add_argument("--enable-flop", default="clamp_open[{channel}]",
                        help="part of the name of a channel's clamp-enable flop")
    args = parser.parse_args()

    try:
        lef_pins = read_lef_pins(args.lef)
        if args.tile not in lef_pins:
            raise NetlistError(f"no LEF view of {args.tile}")
        netlist = Netlist(args.netlist, lef_pins)
        clamps, problems, counts = trace(netlist, lef_pins, args.tile, args.enable_flop)
    except (OSError, NetlistError) as error:
        print(f"clamp_structure: {error}")
        print("CLAMP STRUCTURE FAIL")
        return 1

    if counts["tiles"] != args.tiles:
        problems.insert(0, f"{counts['tiles']} instances of {args.tile}, expected {args.tiles}")
    dac = sum(clamp.pin in DAC_PINS for clamp in clamps)
    scan = sum(clamp.pin in SCAN_PINS for clamp in clamps)
    print(f"clamp_structure: {netlist.name}, {counts['tiles']} tile instances, "
          f"{counts['pins']} output pins checked")
    print(f"clamp_structure: {len(clamps)} clamps found, {dac} on the DAC path and {scan} on the scan outputs, "
          f"{counts['enables']} enable nets")
    print(f"clamp_structure: {counts['buffers']} buffers and {counts['inverters']} inverters "
          "between tile pins and clamps")
    for problem in problems[:40]:
        print(f"clamp_structure: {problem}")
    if len(problems) > 40:
        print(f"clamp_structure: {len(problems) - 40} more problems")
    print("CLAMP STRUCTURE FAIL" if problems else "CLAMP STRUCTURE PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
