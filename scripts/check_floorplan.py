#!/usr/bin/env python3
"""Hold a placed dem_tile DEF and the flow's settings to the tile's floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys
import tomllib

# The outline is sized for 52% from the synthesized area with scan flops; placement repair,
# taps and the clock tree add some 8 to 10% of cell area on top, hence the band.
UTILIZATION = 52.0
TOLERANCE = 6.0
SIGNAL_LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6']
SUPPLY_PIN_LAYER = 'M6'
FILL = ('FILLER', 'DECAP')
WEST = ['sample']
EAST = ['element_en', 'lsb']
NORTH = ['sclk', 'rst_n', 'coef_we', 'coef_addr', 'coef_data', 'coef_swap', 'test_mode', 'scan_en', 'scan_in', 'scan_out']
CHAINS = 2

failures = []


def fail(text):
    failures.append(text)
    print('FAIL', text)


def cell_sizes():
    sizes = {}
    lefs = glob.glob(os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef'))
    if not lefs:
        sys.exit('check_floorplan: no ASAP7 cell LEF found')
    for lef in lefs:
        macro = None
        for line in open(lef):
            found = re.match(r'MACRO (\S+)', line)
            if found:
                macro = found.group(1)
            found = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
            if found and macro:
                sizes[macro] = float(found.group(1)) * float(found.group(2))
                macro = None
    return sizes


def sections(text):
    return {name: body for name, body in re.findall(r'^(\w+) \d+ ;\n(.*?)^END \1', text, re.S | re.M)}


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--flow', default='flow/dem_tile/floorplan.tcl')
    parser.add_argument('--limits', default='signoff/dem_tile.limits.toml')
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    parts = sections(text)

    # Outline: a 3:2 box with the southeast quarter kept out
    if abs(width / height - 1.5) > 0.01:
        fail(f'outline {width:.3f} x {height:.3f} um is not 3:2')
    notch = [die[0] + width / 2, die[1], die[2], die[1] + height / 2]
    blockages = [[int(v) / units for v in box] for box in
                 re.findall(r'- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', parts.get('BLOCKAGES', ''))]
    if not any(all(abs(a - b) < 0.06 for a, b in zip(box, notch)) for box in blockages):
        fail('no placement blockage over the southeast quarter')
    # Rails on the notch's north and west edges may reach 18 nm into it
    inner = [notch[0] + 0.018, notch[1], notch[2], notch[3] - 0.018]

    # Cells
    sizes = cell_sizes()
    area = 0.0
    placed = 0
    components = re.findall(r'^\s*- (\S+) (\S+)(.*?);', parts.get('COMPONENTS', ''), re.S | re.M)
    for name, master, rest in components:
        where = re.search(r'(PLACED|FIXED) \( (-?\d+) (-?\d+) \)', rest)
        if not where:
            fail(f'cell {name} is not placed')
            continue
        if master not in sizes:
            fail(f'cell {name} has master {master} outside the kit')
            continue
        x, y = int(where.group(2)) / units, int(where.group(3)) / units
        box = [x, y, x + sizes[master] / 0.27, y + 0.27]
        if overlap(box, inner):
            fail(f'cell {name} ({master}) at ({x:.3f}, {y:.3f}) lies in the notch')
        if not master.startswith(FILL):
            area += sizes[master]
            placed += 1
    l_area = 0.75 * width * height
    utilization = 100 * area / l_area
    print(f'cells {placed} without fill, area {area:.1f} um2, L {l_area:.1f} um2, utilization {utilization:.1f}% of the L')
    if abs(utilization - UTILIZATION) > TOLERANCE:
        fail(f'utilization {utilization:.1f}% of the L is off {UTILIZATION}% by more than {TOLERANCE} points')

    # Power grid and wires stay out of the notch and on the tile's layers
    for net_section in ('SPECIALNETS', 'NETS'):
        for net, body in re.findall(r'^\s*- (\S+)(.*?);\s*$', parts.get(net_section, ''), re.S | re.M):
            for layer, wire_width, points in re.findall(r'(?:ROUTED|NEW) (\w+) (\d+)?(.*?)(?=NEW|$)', body, re.S):
                if layer not in ['M1'] + SIGNAL_LAYERS:
                    fail(f'{net} has a wire on {layer}')
                # Patches (RECT) are relative to the point before them
                points = re.sub(r'RECT \([^)]*\)', '', points)
                coords = []
                for a, b in re.findall(r'\( (-?\d+|\*) (-?\d+|\*)[^)]*\)', points):
                    last = coords[-1] if coords else (0, 0)
                    coords.append((last[0] if a == '*' else int(a) / units, last[1] if b == '*' else int(b) / units))
                half = int(wire_width or 0) / units / 2
                # Special wires end flush with their points; other wires run on by half their width
                run_on = 0 if net_section == 'SPECIALNETS' else half
                for (x1, y1), (x2, y2) in zip(coords, coords[1:] or coords):
                    along_x = run_on if y1 == y2 else half
                    along_y = run_on if x1 == x2 else half
                    shape = [min(x1, x2) - along_x, min(y1, y2) - along_y, max(x1, x2) + along_x, max(y1, y2) + along_y]
                    if overlap(shape, inner) or (half == 0 and inner[0] < x1 < inner[2] and inner[1] < y1 < inner[3]):
                        fail(f'{net} has a {layer} wire or via in the notch at ({x1:.3f}, {y1:.3f})')
                        break

    # Pins by edge, on signal layers; supply pins on M6
    sides = {name: side for group, side in ((WEST, 'west'), (EAST, 'east'), (NORTH, 'north')) for name in group}
    for pin, body in re.findall(r'^\s*- (\S+) \+ NET (.*?);\s*$', parts.get('PINS', ''), re.S | re.M):
        base = pin.split('[')[0]
        layer = re.search(r'LAYER (\w+)', body)
        where = re.search(r'(PLACED|FIXED) \( (-?\d+) (-?\d+) \)', body)
        if 'USE POWER' in body or 'USE GROUND' in body:
            if layer and layer.group(1) != SUPPLY_PIN_LAYER:
                fail(f'supply pin {pin} on {layer.group(1)}, not {SUPPLY_PIN_LAYER}')
            continue
        if not layer or not where:
            fail(f'pin {pin} is not placed')
            continue
        if layer.group(1) not in SIGNAL_LAYERS:
            fail(f'pin {pin} on {layer.group(1)}')
        x, y = int(where.group(2)) / units, int(where.group(3)) / units
        if abs(x - die[0]) < 0.1:
            side = 'west'
        elif abs(x - die[2]) < 0.1:
            side = 'east'
        elif abs(y - die[3]) < 0.1:
            side = 'north'
        else:
            side = 'south'
        wanted = sides.get(base)
        if wanted is None:
            fail(f'pin {pin} has no edge in the plan')
        elif side != wanted:
            fail(f'pin {pin} is on the {side} edge, the wrong edge (plan: {wanted})')
        elif side in ('west', 'east') and y < notch[3]:
            fail(f'pin {pin} lies below the notch top on the {side} edge')

    # Routing layers of the flow and of the limits
    limits = tomllib.load(open(args.limits, 'rb'))
    top = limits.get('routing', {}).get('top_layer')
    setting = re.search(r'set_routing_layers -signal (\w+)-(\w+)', open(args.flow).read())
    if not setting:
        fail(f'{args.flow} sets no signal routing layers')
    elif [setting.group(1), setting.group(2)] != [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]] or top != SIGNAL_LAYERS[-1]:
        fail(f'signal layers {setting.group(1)}-{setting.group(2)} in the flow and top layer {top} in the limits, not M2-M6')

    # Scan chains, once stitched: scan_in[c] through SI and QN to scan_out[c], every flop once
    nets = {}
    for net, body in re.findall(r'^\s*- (\S+)(.*?);\s*$', parts.get('NETS', ''), re.S | re.M):
        nets[net] = re.findall(r'\( (\S+) (\S+) \)', body.split('+ ROUTED')[0])
    flops = {name for name, master, _ in components if master.startswith('SDFH')}
    plain = [name for name, master, _ in components if master.startswith('DFF')]
    if plain:
        fail(f'{len(plain)} flops have no scan twin, such as {plain[0]}')
    masters = {name: master for name, master, _ in components}
    by_si = {}
    by_qn = {}
    repeaters = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == 'SI':
                by_si.setdefault(net, []).append(inst)
            if pin == 'QN':
                by_qn[inst] = net
            if re.match(r'(BUF|INV|HB|CKINV|CKBUF)', masters.get(inst, '')):
                repeaters.setdefault(inst, {})['out' if pin == 'Y' else 'in'] = net

    # Repair may put buffers or inverters between a flop and the next scan input
    loads = {}
    for inst, ends in repeaters.items():
        if 'in' in ends and 'out' in ends:
            loads.setdefault(ends['in'], []).append(ends['out'])

    def scan_loads(net, depth=0):
        found = list(by_si.get(net, []))
        if depth < 8:
            for onward in loads.get(net, []):
                found += scan_loads(onward, depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        if ('PIN', port) in nets.get(net, []):
            return True
        return depth < 8 and any(reaches_port(onward, port, depth + 1) for onward in loads.get(net, []))
    stitched = any(by_si.values())
    if stitched:
        seen = set()
        lengths = []
        for chain in range(CHAINS):
            start = [net for net, pins in nets.items() if ('PIN', f'scan_in[{chain}]') in pins]
            net = start[0] if start else None
            length = 0
            while net is not None:
                if reaches_port(net, f'scan_out[{chain}]'):
                    break
                following = scan_loads(net)
                if len(following) != 1 or following[0] in seen:
                    fail(f'chain {chain} breaks at net {net}')
                    break
                seen.add(following[0])
                length += 1
                net = by_qn.get(following[0])
            else:
                fail(f'chain {chain} does not reach scan_out[{chain}]')
            lengths.append(length)
        print(f'scan chains: {lengths}')
        if seen != flops:
            fail(f'{len(flops - seen)} scan flops are on no chain')
        if lengths and max(lengths) - min(lengths) > 1:
            fail(f'chains are not balanced: {lengths}')
    else:
        print('scan chains: not stitched yet')

    if failures:
        print(f'check_floorplan: {len(failures)} failures')
        return 1
    print('check_floorplan: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
