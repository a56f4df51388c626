#!/usr/bin/env python3
"""Usage-error spectrum of the benches' notch coefficients at each workload carrier."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

ELEMENTS = 15
SEED_DEFAULT = 0xACE1
TAP_LARGEST = 2047
OFFSETS = (-0.01, -0.005, 0.0, 0.005, 0.01)
BIN_HALF_WIDTH = 0.001
CHANNELS = 8


class InputError(Exception):
    pass


def find(pattern, text, where):
    match = re.search(pattern, text, re.S)
    if not match:
        raise InputError(f"{where}: no match for {pattern!r}")
    return match


def numbers(text):
    return [float(value) for value in text.split(",")]


def rounded(value):
    # Same rounding as the benches' $rtoi(x >= 0.0 ? x + 0.5 : x - 0.5)
    return int(value + 0.5) if value >= 0.0 else int(value - 0.5)


# Workloads as the benches define them

def read_length(rtl):
    text = rtl.read_text()
    return int(find(r"module dem_tile #\(\s*parameter TAPS = (\d+)", text, rtl).group(1))


def read_tile_bench(path):
    text = path.read_text()
    run = find(r"task automatic run_workload\(\);(.*?)endtask", text, path).group(1)
    find(r"\$sin\(2\.0 \* PI \* carrier_frequency\[c\] \* n \+ carrier_phase\[c\]\)", text, path)
    return {
        "taps": int(find(r"localparam int TAPS = (\d+);", text, path).group(1)),
        "pi": float(find(r"localparam real PI = ([0-9.]+);", text, path).group(1)),
        "amplitude": float(find(r"localparam real CARRIER_AMPLITUDE = ([0-9.]+);", text, path).group(1)),
        "carriers": numbers(find(r"real carrier_frequency \[4\] = '\{([^}]*)\};", text, path).group(1)),
        "phases": numbers(find(r"real carrier_phase \[4\] = '\{([^}]*)\};", text, path).group(1)),
        "seed": int(find(r"load_bank\(16'h([0-9A-Fa-f]+)\);", run, path).group(1), 16),
    }


def read_top_bench(path):
    text = path.read_text()

    # The channel phases and seeds are formulas, so the script keeps its own copy and stops
    # if the bench's text has moved away from it.
    find(re.escape("carrier_phase[c][m] = 2.0 * PI * real'((c * 7 + m * 3) % 16) / 16.0;"), text, path)
    find(re.escape("store_write(channel, 15, 16'h1000 + 16'(channel * 'h1357) + 16'(band * 'h0a0b));"),
         text, path)
    find(re.escape("$cos(2.0 * PI * carrier_frequency[carrier_band[channel]][m] * real'(index)"), text, path)
    bands = find(r"real carrier_frequency \[2\]\[4\] = '\{'\{([^}]*)\}, '\{([^}]*)\}\};", text, path)
    return {
        "taps": int(find(r"localparam int MAX_TAPS = (\d+);", text, path).group(1)),
        "pi": float(find(r"localparam real PI = ([0-9.]+);", text, path).group(1)),
        "amplitude": float(find(r"localparam real CARRIER_AMPLITUDE = ([0-9.]+);", text, path).group(1)),
        "bands": [numbers(bands.group(1)), numbers(bands.group(2))],
    }


# Notch taps: h_j is the sum over the carriers of cos(2 pi f j), scaled to a largest tap of 2047

def notch_taps(carriers, length, pi):
    sums = []
    for j in range(1, length + 1):
        total = 0.0
        for frequency in carriers:
            total += math.cos(2.0 * pi * frequency * float(j))
        sums.append(total)
    largest = max(abs(value) for value in sums)
    return [rounded(value * float(TAP_LARGEST) / largest) for value in sums]


def inverse_taps(carriers, length, pi):
    """First taps of the impulse response of 1/A(z), A with its zeros at the carriers."""
    poly = [1.0] + [0.0] * 8
    for frequency in carriers:
        step = poly[:]
        for j in range(1, 9):
            step[j] -= 2.0 * math.cos(2.0 * pi * frequency) * poly[j - 1]
            if j >= 2:
                step[j] += poly[j - 2]
        poly = step
    response = [1.0]
    for n in range(1, length + 1):
        response.append(-sum(poly[m] * response[n - m] for m in range(1, min(8, n) + 1)))
    largest = max(abs(value) for value in response[1:])
    return [rounded(value * float(TAP_LARGEST) / largest) for value in response[1:]]


def carrier_samples(count, carriers, phases, amplitude, pi, wave):
    samples = []
    for n in range(count):
        total = 0.0
        for frequency, phase in zip(carriers, phases):
            total += amplitude * wave(2.0 * pi * frequency * n + phase)
        samples.append(rounded(total) & 0xFFFF)
    return samples


# Selection, bit exact with the reference model: lowest d first, ties by the rotated priority

def lfsr_next(state):
    return ((state << 1) & 0xFFFF) | (((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1)


def select(taps, samples, seed):
    length = len(taps)
    weights = np.array(taps, dtype=np.int64)
    history = np.zeros((length, ELEMENTS), dtype=np.int64)
    elements = np.arange(ELEMENTS)
    state = seed if seed else SEED_DEFAULT
    decisions = np.zeros((len(samples), ELEMENTS), dtype=np.int64)
    for n, sample in enumerate(samples):
        code = ((sample >> 12) & 0xF) ^ 0x8
        rotation = state & 0xF
        if rotation == 15:
            rotation = 0
        priority = (elements + ELEMENTS - rotation) % ELEMENTS
        key = (weights @ history) * 16 + priority
        chosen = np.argsort(key, kind="stable")[:code]
        decisions[n, chosen] = 1
        history = np.roll(history, 1, axis=0)
        history[0] = decisions[n]
        state = lfsr_next(state)
    return decisions


def levels(decisions, frequencies):
    """Usage-error power near each frequency, in dB against its mean over the whole band."""
    error = ELEMENTS * decisions - decisions.sum(axis=1, keepdims=True)
    count = len(error)
    window = np.hanning(count)[:, None]
    power = np.mean(np.abs(np.fft.rfft(error * window, axis=0)) ** 2, axis=1)
    bins = np.fft.rfftfreq(count)
    mean = np.mean(power[1:])
    result = []
    for frequency in frequencies:
        near = (bins >= frequency - BIN_HALF_WIDTH) & (bins <= frequency + BIN_HALF_WIDTH)
        result.append(10.0 * math.log10(np.mean(power[near]) / mean))
    return result


# Table

def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def compare_logs(logs, expected):
    """Each 'notch taps' line that a bench printed must hold one of the script's sets."""
    seen = 0
    for log in logs:
        for line in Path(log).read_text().splitlines():
            match = re.search(r"notch taps[^:]*:((?: -?\d+)+)\s*$", line)
            if not match:
                continue
            seen += 1
            taps = [int(value) for value in match.group(1).split()]
            if taps not in expected:
                raise InputError(f"{log}: the bench used taps {taps}, which no set of the script has")
    if seen == 0:
        raise InputError("no 'notch taps' line in " + ", ".join(logs))
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/dem_tile.v")
    parser.add_argument("--tile-bench", default="tb/dem_tile_tb.sv")
    parser.add_argument("--top-bench", default="tb/dem_top_tb.sv")
    parser.add_argument("--decisions", type=int, default=16384)
    parser.add_argument("--threshold-db", type=float, default=4.0)
    parser.add_argument("--taps-for", help="make every set's taps for these carriers instead of its own")
    parser.add_argument("--inverse", action="store_true", help="taps from 1/A(z) instead of the cosine rule")
    parser.add_argument("--bench-log", action="append", default=[],
                        help="bench log whose 'notch taps' lines must match the script's sets")
    parser.add_argument("--table", help="write the table here as well")
    args = parser.parse_args()

    length = read_length(Path(args.rtl))
    tile = read_tile_bench(Path(args.tile_bench))
    top = read_top_bench(Path(args.top_bench))
    for name, bench in (("tile bench", tile), ("top bench", top)):
        if bench["taps"] != length:
            raise InputError(f"the {name} is built for {bench['taps']} taps, the tile has {length}")
    override = numbers(args.taps_for) if args.taps_for else None

    # Runs: the tile workload, and each band of the top with every channel's phases and seed
    sets = [("tile workload", tile["carriers"], [(tile["phases"], tile["seed"])], tile["amplitude"], tile["pi"],
             math.sin)]
    for band, carriers in enumerate(top["bands"]):
        starts = []
        for channel in range(CHANNELS):
            phases = [2.0 * top["pi"] * float((channel * 7 + m * 3) % 16) / 16.0 for m in range(4)]
            starts.append((phases, (0x1000 + channel * 0x1357 + band * 0x0A0B) & 0xFFFF))
        sets.append((f"top band {band}", carriers, starts, top["amplitude"], top["pi"], math.cos))

    rows = []
    failures = []
    used_taps = []
    for name, carriers, starts, amplitude, pi, wave in sets:
        rule = inverse_taps if args.inverse else notch_taps
        taps = rule(override or carriers, length, pi)
        used_taps.append(taps)
        print(f"{name}: taps {' '.join(str(tap) for tap in taps)}")
        worst = {}
        for phases, seed in starts:
            samples = carrier_samples(args.decisions, carriers, phases, amplitude, pi, wave)
            decisions = select(taps, samples, seed)
            for carrier in carriers:
                found = levels(decisions, [carrier + offset for offset in OFFSETS])
                worst[carrier] = [max(a, b) for a, b in zip(worst.get(carrier, found), found)]
        for carrier in carriers:
            row = worst[carrier]
            depth = -row[OFFSETS.index(0.0)]
            verdict = "pass" if depth >= args.threshold_db else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{name} {carrier:g}: {depth:.1f} dB")
            rows.append([name, f"{carrier:g}"] + [f"{value:.1f}" for value in row] + [verdict])

    # Reference: the tile workload with no shaping at all (every tap 0, every cost tied)
    samples = carrier_samples(args.decisions, tile["carriers"], tile["phases"], tile["amplitude"], tile["pi"],
                              math.sin)
    plain = levels(select([0] * length, samples, tile["seed"]), tile["carriers"])

    header = ["set", "carrier", "-0.01", "-0.005", "at carrier", "+0.005", "+0.01", "result"]
    table = [f".. Generated by scripts/notch_response.py at L = {length}, {args.decisions} decisions a run;"
             " do not edit by hand.", ""]
    table += rst_table(header, rows)
    print("notch_response: generated the table below")
    print("\n".join(table))
    print(f"without shaping (all taps 0) the tile carriers read {min(plain):+.1f} to {max(plain):+.1f} dB")
    if args.table:
        Path(args.table).write_text("\n".join(table) + "\n")

    if args.bench_log:
        lines = compare_logs(args.bench_log, used_taps)
        print(f"bench logs: {lines} 'notch taps' lines, each one of the sets above")

    if failures:
        print(f"NOTCH FAIL: shallower than {args.threshold_db:.1f} dB: " + ", ".join(failures))
        return 1
    print(f"NOTCH PASS: every carrier at least {args.threshold_db:.1f} dB below the mean error level")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print(f"notch_response: {error}")
        print("NOTCH FAIL: the check could not run")
        sys.exit(2)
