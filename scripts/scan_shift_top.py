#!/usr/bin/env python3
"""Shift a pattern through all 18 scan chains of the dem_top layout netlist with its eight tiles."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBERTY = [f"{NLDM}/asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz"
           for vt in ("LVT", "RVT", "SLVT")
           for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120"))]
LIBERTY += [f"{NLDM}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"
            for vt in os.environ.get("FLOW_REGISTER_VTS", "LVT").split()]

TOP_CHAINS = 18
TILE_CHAINS = 2
PHYSICAL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(\s*\);\s*$", re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
OUTPUTS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
TILE_OUTPUTS = {"scan_out", "element_en", "lsb"}
TILE_WIDTH = {"scan_in": 2, "scan_out": 2, "element_en": 15, "lsb": 12}


class ChainError(Exception):
    pass


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-20:]))
        sys.exit(f"scan_shift_top: {command[0]} failed, see {log}")


def fail(message):
    print(f"scan_shift_top: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def bits(expression, width):
    """Net names of a port connection, index 0 first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return list(reversed(parts))
    if width == 1:
        return [expression]
    return [f"{expression}[{index}]" for index in range(width)]


class Netlist:
    """Driver map of one flat module: net -> (kind, instance, pin or bit)."""

    def __init__(self, text):
        self.cells = {}
        self.driver = {}
        for match in STATEMENT.finditer(text):
            kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (kind, pins)
            if kind == "dem_tile":
                for port in TILE_OUTPUTS:
                    if port in pins:
                        for index, net in enumerate(bits(pins[port], TILE_WIDTH[port])):
                            self.driver[net] = (name, port, index)
            else:
                for pin, net in pins.items():
                    if pin in OUTPUTS:
                        self.driver[net] = (name, pin, 0)

    def scan_flops(self):
        return [name for name, (kind, _) in self.cells.items() if kind.startswith("SDFH")]

    def skip_buffers(self, net):
        """Walk back through buffers and inverters; return the net reached and the parity."""
        parity = 0
        for _ in range(1000):
            if net not in self.driver:
                return net, parity
            name, pin, _ = self.driver[net]
            kind, pins = self.cells[name]
            if re.match(r"(BUF|HB|CKBUF)", kind):
                net = pins["A"]
            elif re.match(r"(INV|CKINV)", kind):
                net = pins["A"]
                parity ^= 1
            else:
                return net, parity
        raise ChainError(f"buffer loop at {net}")

    def is_chain_source(self, net):
        net, _ = self.skip_buffers(net)
        if net not in self.driver:
            return re.fullmatch(r"scan_in\[\d+\]", net) is not None
        name, pin, _ = self.driver[net]
        kind, _ = self.cells[name]
        return (kind.startswith("SDFH") and pin == "QN") or (kind == "dem_tile" and pin == "scan_out")

    def trace(self, chain, tile_chains=None):
        """Walk chain `chain` back from scan_out to scan_in.

        Returns the scan flop count, the inversion, the flops and the chain's other parts."""
        net = f"scan_out[{chain}]"
        flops = []
        parity = 0
        tiles = []
        gates = []
        for _ in range(100000):
            net, inverted = self.skip_buffers(net)
            parity ^= inverted
            if net not in self.driver:
                if net != f"scan_in[{chain}]":
                    raise ChainError(f"chain {chain} starts at {net}, not at scan_in[{chain}]")
                return len(flops) + sum(tile[2] for tile in tiles), parity, flops, tiles, gates
            name, pin, index = self.driver[net]
            kind, pins = self.cells[name]
            if kind.startswith("SDFH") and pin == "QN":
                flops.append(name)
                parity ^= 1
                net = pins["SI"]
            elif kind == "dem_tile" and pin == "scan_out" and tile_chains is not None:
                length, inverted = tile_chains[index]
                tiles.append((name, index, length))
                parity ^= inverted
                net = bits(pins["scan_in"], TILE_WIDTH["scan_in"])[index]
            elif re.match(r"AND2x", kind):
                # A scan-out clamp: follow the data input, remember the enable
                data = [pin for pin in ("A", "B") if self.is_chain_source(pins[pin])]
                if len(data) != 1:
                    raise ChainError(f"chain {chain}: cannot tell the data input of {kind} {name}")
                enable = "B" if data[0] == "A" else "A"
                gates.append((name, enable))
                net = pins[data[0]]
            else:
                raise ChainError(f"chain {chain} passes through {kind} {name} pin {pin}")
        raise ChainError(f"chain {chain} does not end")


def tie_low(text, instance, pin):
    """Tie one pin of one instance to 1'b0 in a netlist text."""
    pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\((?:[^;]*?))\." + pin + r"\([^()]*\)", re.S)
    text, count = pattern.subn(r"\1." + pin + r"(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift_top: could not tie {instance}.{pin} low")
    print(f"scan_shift_top: {instance.strip()} pin {pin} tied low")
    return text


def clock_gates(texts, path):
    """Models of the kit's clock gates, whose Liberty cells have no function."""
    kinds = sorted(set(kind for text in texts for kind in re.findall(r"^\s*(ICG\w+)\s", text, re.M)))
    with open(path, "w") as output:
        for kind in kinds:
            output.write(f"module {kind} (GCLK, ENA, SE, CLK);\n"
                         "    output GCLK;\n"
                         "    input ENA, SE, CLK;\n"
                         "    reg enable;\n\n"
                         "    always @(CLK or ENA or SE)\n"
                         "        if (!CLK)\n"
                         "            enable = ENA | SE;\n\n"
                         "    assign GCLK = CLK & enable;\n"
                         "endmodule\n\n")
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("tile")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="tie the scan input of the middle flop of top chain CHAIN (16 or 17) low")
    parser.add_argument("--clamp", type=int, metavar="CHAIN",
                        help="tie the enable of the scan-out clamp of tile chain CHAIN (0..15) low")
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--seeds", default="1,2")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Both netlists without fill, decap and tap cells
    with open(args.tile) as source:
        tile_text = PHYSICAL.sub("", source.read())
    with open(args.top) as source:
        top_text = PHYSICAL.sub("", source.read())
    tile = Netlist(tile_text)
    top = Netlist(top_text)

    # Chain lengths and inversions, traced along SI and QN through buffers, inverters and clamps
    try:
        tile_chains = []
        tile_flops = set()
        for chain in range(TILE_CHAINS):
            length, parity, flops, _, _ = tile.trace(chain)
            tile_chains.append((length, parity))
            tile_flops.update(flops)
            print(f"scan_shift_top: dem_tile chain {chain}: {length} scan flops, inverted {parity}")
        missing = len(tile.scan_flops()) - len(tile_flops)
        if missing:
            raise ChainError(f"{missing} scan flops of dem_tile are on no chain")

        chains = []
        top_flops = set()
        for chain in range(TOP_CHAINS):
            length, parity, flops, tiles, gates = top.trace(chain, tile_chains)
            chains.append((length, parity, flops, gates))
            top_flops.update(flops)
            parts = [f"{len(flops)} top flops"] if flops else []
            parts += [f"{name} chain {index}" for name, index, _ in tiles]
            parts += [f"clamp {name}" for name, _ in gates]
            print(f"scan_shift_top: chain {chain}: length {length}, inverted {parity} ({', '.join(parts)})")
            if chain < 16:
                expected = (f"u_tile{chain // 2}", chain % 2)
                if len(tiles) != 1 or tiles[0][:2] != expected or flops:
                    raise ChainError(f"chain {chain} should hold {expected[0]} chain {expected[1]} alone")
                if len(gates) != 1:
                    raise ChainError(f"chain {chain} passes {len(gates)} clamps, not one")
            elif tiles or gates:
                raise ChainError(f"chain {chain} should hold top flops only")
        missing = len(top.scan_flops()) - len(top_flops)
        if missing:
            raise ChainError(f"{missing} scan flops of dem_top are on no chain")
    except ChainError as error:
        fail(str(error))

    # Faults for the bad runs, made after the trace so that only the simulation can find them
    if args.cut is not None:
        flops = chains[args.cut][2]
        top_text = tie_low(top_text, flops[len(flops) // 2], "SI")
    if args.clamp is not None:
        name, enable = chains[args.clamp][3][0]
        top_text = tie_low(top_text, name, enable)

    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as output:
        output.write(tile_text)
        output.write("\n")
        output.write(top_text)
    gates = os.path.join(args.work, "clock_gates.v")
    clock_gates([tile_text, top_text], gates)

    # Cell models from the kit's Liberty
    cells = os.path.join(args.work, "cells.v")
    if not os.path.exists(cells):
        reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in LIBERTY)
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}.new"], os.path.join(args.work, "cells.log"))
        os.replace(f"{cells}.new", cells)

    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "--top-module", "scan_shift_top_tb", "-j", args.jobs, "-Mdir", build, "-o", "scan_shift_top",
         os.path.join(HERE, "scan_shift_top_tb.sv"), gates, cells, netlist],
        os.path.join(args.work, "verilate.log"))

    # Two runs from different random start states. A two-state simulator shows no X, so pins that
    # depend on the start state show up as a difference in the output signature instead.
    plusargs = []
    for chain, (length, parity, _, _) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={parity}"]
    with open(os.path.join(args.work, "plusargs"), "w") as output:
        output.write(" ".join(plusargs) + "\n")
    results = []
    for seed in args.seeds.split(","):
        log = os.path.join(args.work, f"shift_seed{seed}.log")
        run([os.path.join(build, "scan_shift_top"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", *plusargs],
            log)
        with open(log) as output:
            results.append((seed, output.read()))

    passed = True
    signatures = set()
    for seed, result in results:
        lines = [line for line in result.splitlines() if line.startswith(("chain", "check", "signature", "SCAN"))]
        print(f"seed {seed}:")
        sys.stdout.write("".join(f"  {line}\n" for line in lines))
        passed &= "SCAN SHIFT PASS" in result
        signatures.update(line for line in lines if line.startswith("signature"))
    if len(signatures) != 1:
        print("scan_shift_top: the outputs after the flush differ between start states")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
