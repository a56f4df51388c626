#!/usr/bin/env python3
"""Shift a pattern through both scan chains of a dem_tile layout netlist in Verilator."""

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
PHYSICAL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(\s*\);\s*$", re.M)
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\(", re.M)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-20:]))
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", action="store_true",
                        help="tie one scan input of the middle flop low in a copy of the netlist")
    parser.add_argument("--jobs", default="6")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # The netlist without fill, decap and tap cells, which have no pins
    with open(args.netlist) as source:
        text = PHYSICAL.sub("", source.read())
    flops = SCAN_FLOP.findall(text)
    if not flops:
        sys.exit("scan_shift: no scan flop in the netlist")
    if args.cut:
        victim = flops[len(flops) // 2]
        pattern = re.compile(r"(SDFH\w+\s+" + re.escape(victim) + r"\s*\((?:[^;]*?))\.SI\([^()]*\)", re.S)
        text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
        if count != 1:
            sys.exit(f"scan_shift: could not cut the scan input of {victim}")
        print(f"scan_shift: scan input of {victim} tied low")
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as copy:
        copy.write(text)

    # The flow splits the flops into two chains of equal count, the first taking the odd one.
    # Every SDFH stage shifts through QN, so a chain inverts when its length is odd.
    total = len(flops)
    lengths = [(total + 1) // 2, total // 2]
    plusargs = []
    for chain, length in enumerate(lengths):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={length % 2}"]
    print(f"scan_shift: {total} scan flops, chains of {lengths[0]} and {lengths[1]}")

    # Cell models from the kit's Liberty; the clock gate's comes from scripts/
    cells = os.path.join(args.work, "cells.v")
    if not os.path.exists(cells):
        reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in LIBERTY)
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}.new"], os.path.join(args.work, "cells.log"))
        os.replace(f"{cells}.new", cells)

    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
         "-j", args.jobs, "-Mdir", build, "-o", "scan_shift",
         os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(HERE, "scan_shift_icg.v"), cells, netlist],
        os.path.join(args.work, "verilate.log"))
    log = os.path.join(args.work, "shift.log")
    run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", *plusargs], log)
    with open(log) as output:
        result = output.read()
    sys.stdout.write("".join(line + "\n" for line in result.splitlines() if line.startswith(("chain", "SCAN"))))
    return 0 if "SCAN SHIFT PASS" in result else 1


if __name__ == "__main__":
    sys.exit(main())
