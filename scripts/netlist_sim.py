#!/usr/bin/env python3
"""Files for the four-state simulations of the layout netlists."""

import argparse
import glob
import os
import re
import subprocess
import sys

from netlist_graph import FLOP, NetlistError, Netlist, read_lef_pins
from clamp_structure import DAC_PINS, trace

MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
PHYSICAL_STATEMENT = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(\s*\);[ \t]*\n", re.M)
ICG_MODEL = """module {name} (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    always @* begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule

"""


def cells(args):
    """Kit cell models from Liberty. A cell with a model in rtl/sim keeps that one, and the clock
    gates, whose Liberty has no function, get a latch model."""
    own = set()
    for path in args.models:
        with open(path) as source:
            own.update(MODULE_NAME.findall(source.read()))
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in args.liberty)
    raw = args.output + ".liberty.v"
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {raw}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(raw):
        sys.stdout.write(result.stdout[-2000:])
        raise NetlistError("the Liberty models could not be written")
    with open(raw) as source:
        modules = re.split(r"(?=^module )", source.read(), flags=re.M)
    kept = [module for module in modules if module.startswith("module ")
            and MODULE_NAME.match(module).group(1) not in own]
    used = set()
    for path in args.netlist:
        with open(path) as source:
            used.update(re.findall(r"^\s*(ICG\w+)\s", source.read(), re.M))
    gates = sorted(used - own)
    with open(args.output, "w") as output:
        output.write("".join(kept))
        output.write("".join(ICG_MODEL.format(name=name) for name in gates))
    os.remove(raw)
    print(f"netlist_sim: {len(kept)} cell models from Liberty, {len(own)} from rtl/sim, "
          f"clock gate models for {', '.join(gates) or 'none'}")


def strip(args):
    """The netlist without fill, decap and tap cells, and optionally under another module name."""
    with open(args.netlist) as source:
        text = source.read()
    names = MODULE_NAME.findall(text)
    if len(names) != 1:
        raise NetlistError(f"{args.netlist}: {len(names)} modules")
    text, removed = PHYSICAL_STATEMENT.subn("", text)
    if args.rename:
        text = MODULE_NAME.sub(f"module {args.rename}", text, count=1)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"netlist_sim: {names[0]}{' as ' + args.rename if args.rename else ''}, "
          f"{removed} physical cells left out")


def reference(instance, pin):
    name = instance + " " if instance.startswith("\\") else instance
    return f"dut.{name}.{pin}"


def probe_module(name, comment, references, labels):
    """A module that the bench instantiates beside dut, with state[i] read from references[i].
    Its names reach the netlist upwards through the bench's instance dut."""
    count = len(references)
    lines = [f"// {comment}", f"module {name};", "", f"    localparam int COUNT = {count};", "",
             f"    wire [COUNT-1:0] state = {{"]
    lines += [f"        {item}{',' if index > 0 else ''}" for index, item in reversed(list(enumerate(references)))]
    lines += ["    };", "", "    function automatic string label(input int index);", "        case (index)"]
    lines += [f"            {index}: return \"{label}\";" for index, label in enumerate(labels)]
    lines += ["            default: return \"none\";", "        endcase", "    endfunction", "",
              "    function automatic int unknown();", "        unknown = 0;",
              "        for (int i = 0; i < COUNT; i++)", "            unknown += $isunknown(state[i]);",
              "    endfunction", "", "    function automatic string first_unknown();",
              "        for (int i = 0; i < COUNT; i++)", "            if ($isunknown(state[i]))",
              "                return label(i);", "        return \"none\";", "    endfunction", "",
              "endmodule", ""]
    return "\n".join(lines)


def probes(args):
    lef_pins = read_lef_pins(args.lef)
    netlist = Netlist(args.netlist, lef_pins)

    flops = []
    for instance, (master, pins) in sorted(netlist.cells.items()):
        if FLOP.match(master) and not master.startswith("ICG"):
            output = [pin for pin in pins if lef_pins[master][pin][0] == "output"]
            if len(output) != 1:
                raise NetlistError(f"{instance}: {len(output)} outputs")
            flops.append((instance, output[0]))
    clamps, _, _ = trace(netlist, lef_pins, "dem_tile", "clamp_open[{channel}]")
    dac = [clamp for clamp in clamps if clamp.pin in DAC_PINS]
    if not flops or not dac:
        raise NetlistError(f"{len(flops)} flops and {len(dac)} DAC clamps found")

    with open(args.output, "w") as output:
        output.write(probe_module("dem_top_flops", f"Every flop of {netlist.name}, from {args.netlist}",
                                  [reference(instance, pin) for instance, pin in flops],
                                  [instance.lstrip("\\") for instance, _ in flops]))
        output.write("\n")
        output.write(probe_module("dem_top_dac_clamps", f"Outputs of the DAC clamps of {netlist.name}",
                                  [reference(clamp.instance, "Y") for clamp in dac],
                                  [f"{clamp.tile} {clamp.pin}[{clamp.bit}]" for clamp in dac]))
    print(f"netlist_sim: probes of {len(flops)} flops and {len(dac)} DAC clamps of {netlist.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cells", help="cell models")
    command.add_argument("output")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--models", nargs="*", default=sorted(glob.glob("rtl/sim/*.v")))
    command.add_argument("--netlist", action="append", required=True, help="netlists whose clock gates need models")
    command = commands.add_parser("strip", help="netlist without physical cells")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--rename", help="new module name")
    command = commands.add_parser("probes", help="flop and clamp probes of the top netlist")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        {"cells": cells, "strip": strip, "probes": probes}[args.command](args)
    except (OSError, NetlistError) as error:
        print(f"netlist_sim: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
