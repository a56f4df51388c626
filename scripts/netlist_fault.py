#!/usr/bin/env python3
"""Copy a layout netlist with one fault put in, as the bad input of a check."""

import argparse
import re
import sys

from netlist_graph import NetlistError, Netlist, read_lef_pins
from clamp_structure import trace

TILE_PIN = re.compile(r"^(\w+)/(\w+)\[(\d+)\]$")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def statement_span(text, master, instance):
    pattern = re.compile(r"^[ \t]*" + re.escape(master) + r"\s+" + re.escape(instance) + r"\s*\(.*?\);[ \t]*$",
                         re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise NetlistError(f"{len(found)} statements of {instance}")
    return found[0].span()


def net_text(net):
    return net + " " if net.startswith("\\") else net


def rewrite(text, netlist, instance, master, pins):
    """Replace the statement of one single-bit cell by MASTER with the given pins."""
    start, end = statement_span(text, netlist.master(instance), instance)
    connections = ",\n    ".join(f".{pin}({net_text(net)})" for pin, net in pins.items())
    return text[:start] + f" {master} {net_text(instance)}({connections});" + text[end:]


def find_clamp(netlist, lef_pins, where):
    match = TILE_PIN.match(where)
    if not match:
        raise NetlistError(f"{where}: give TILE/PIN[BIT]")
    tile, pin, bit = match.group(1), match.group(2), int(match.group(3))
    clamps, _, _ = trace(netlist, lef_pins, "dem_tile", "clamp_open[{channel}]")
    for clamp in clamps:
        if (clamp.tile, clamp.pin, clamp.bit) == (tile, pin, bit):
            return clamp
    raise NetlistError(f"no clamp found on {where}")


def single_pins(netlist, instance):
    return {pin: bits[0] for pin, bits in netlist.cells[instance][1].items()}


def bypass_clamp(text, netlist, lef_pins, where):
    clamp = find_clamp(netlist, lef_pins, where)
    pins = single_pins(netlist, clamp.instance)
    flavour = netlist.master(clamp.instance).rsplit("_", 1)[1]
    text = rewrite(text, netlist, clamp.instance, f"BUFx2_ASAP7_75t_{flavour}",
                   {"A": pins[clamp.data_pin], "Y": pins["Y"]})
    return text, f"clamp {clamp.instance} of {where} replaced by a buffer"


def open_clamp(text, netlist, lef_pins, where):
    clamp = find_clamp(netlist, lef_pins, where)
    pins = single_pins(netlist, clamp.instance)
    pins[clamp.enable_pin] = "1'b1"
    text = rewrite(text, netlist, clamp.instance, netlist.master(clamp.instance), pins)
    return text, f"enable pin {clamp.enable_pin} of clamp {clamp.instance} of {where} tied to 1"


def release_reset(text, netlist, where, reset):
    """The flop behind an output port no longer resets: the reset leg of its D gate is tied to the
    value it has with the reset released."""
    match = PORT_BIT.match(where)
    if not match or match.group(1) not in netlist.ports:
        raise NetlistError(f"{where} is not a port bit of {netlist.name}")
    net, _ = netlist.source(where)
    flop = netlist.driver.get(net)
    if flop is None or flop[0] is None or not netlist.master(flop[0]).startswith(("SDF", "DFF")):
        raise NetlistError(f"{where} does not come from a flop")
    gate = netlist.driver.get(netlist.pin_net(flop[0], "D"))
    if gate is None or gate[0] is None:
        raise NetlistError(f"the D pin of {flop[0]} has no gate")
    pins = single_pins(netlist, gate[0])
    for pin in netlist.inputs_of[netlist.master(gate[0])]:
        source, inversions = netlist.source(pins[pin])
        if source == reset:
            pins[pin] = f"1'b{1 - inversions % 2}"
            text = rewrite(text, netlist, gate[0], netlist.master(gate[0]), pins)
            return text, f"reset of {flop[0]} ({where}) removed: pin {pin} of {gate[0]} tied to {pins[pin]}"
    raise NetlistError(f"no input of {gate[0]} comes from {reset}")


def swap_cell(text, netlist, lef_pins, swap):
    instance, _, master = swap.partition("=")
    instance = instance if instance in netlist.cells else "\\" + instance
    if instance not in netlist.cells or master not in lef_pins:
        raise NetlistError(f"{swap}: no such instance or cell")
    pins = {pin: net for pin, net in single_pins(netlist, instance).items() if pin in lef_pins[master]}
    dropped = sorted(set(netlist.cells[instance][1]) - set(pins))
    text = rewrite(text, netlist, instance, master, pins)
    return text, f"{instance} swapped to {master}, pins {', '.join(dropped) or 'none'} dropped"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--bypass-clamp", metavar="TILE/PIN[BIT]", help="make the clamp of a tile pin a buffer")
    fault.add_argument("--open-clamp", metavar="TILE/PIN[BIT]", help="tie the enable of a tile pin's clamp to 1")
    fault.add_argument("--release-reset", metavar="PORT[BIT]", help="take the reset off the flop behind a port")
    fault.add_argument("--swap-cell", metavar="INSTANCE=CELL", help="put another kit cell in, dropping its missing pins")
    parser.add_argument("--reset", default="rst_n", help="reset port for --release-reset")
    args = parser.parse_args()

    try:
        lef_pins = read_lef_pins(args.lef)
        netlist = Netlist(args.netlist, lef_pins)
        with open(args.netlist) as source:
            text = source.read()
        if args.bypass_clamp:
            text, done = bypass_clamp(text, netlist, lef_pins, args.bypass_clamp)
        elif args.open_clamp:
            text, done = open_clamp(text, netlist, lef_pins, args.open_clamp)
        elif args.release_reset:
            text, done = release_reset(text, netlist, args.release_reset, args.reset)
        else:
            text, done = swap_cell(text, netlist, lef_pins, args.swap_cell)
    except (OSError, NetlistError) as error:
        print(f"netlist_fault: {error}")
        return 1
    with open(args.output, "w") as output:
        output.write(text)
    print(f"netlist_fault: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
