#!/usr/bin/env python3
"""Floorplan and scan chain check of a dem_tile DEF."""
import argparse
import glob
import os
import re
import sys
import tomllib

# The outline is frozen so that the routed tile, taps, clock tree and repair included, fills 52%
# of its L. One point either way is about what one pair of rows more or less would move it
# (0.7 points), so a routed tile outside the band means the outline no longer fits the netlist.
UTILIZATION = 52.0
BAND = 1.0
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
ROUTING_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6']
PIN_LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6']
SUPPLY_PIN_LAYER = 'M6'
FILL = ('FILLER', 'DECAP')
WEST = ['sample']
EAST = ['element_en', 'lsb']
NORTH = ['sclk', 'rst_n', 'coef_we', 'coef_addr', 'coef_data', 'coef_swap', 'test_mode', 'scan_en', 'scan_in', 'scan_out']
CHAINS = 2
REPEATERS = r'(BUF|INV|HB|CKINV|CKBUF)'

failures = []


def fail(text):
    failures.append(text)
    print('FAIL', text)


# Kit views

def kit_lef(pattern):
    found = sorted(glob.glob(os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef', pattern)))
    if not found:
        sys.exit(f'{os.path.basename(sys.argv[0])}: no ASAP7 LEF matches {pattern}')
    return found


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r'MACRO (\S+)', line)
            if found:
                macro = found.group(1)
            found = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
                macro = None
    return sizes


def technology():
    """Default wire width of each routing layer and the metal boxes of the kit's vias."""
    widths = {}
    vias = {}
    layer = via = None
    routing = False
    for line in open(kit_lef('asap7_tech_*.lef')[0]):
        found = re.match(r'(LAYER|VIA|END) (\S+)', line)
        if found:
            kind, name = found.groups()
            if kind == 'LAYER':
                layer, routing = name, False
            elif kind == 'VIA':
                via, vias[name] = name, {}
            else:
                layer = via = None
            continue
        if via:
            found = re.match(r'\s+LAYER (\S+)', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT (\S+) (\S+) (\S+) (\S+) ;', line)
            if found and layer in widths:
                vias[via][layer] = [float(v) for v in found.groups()]
        elif layer:
            if re.match(r'\s*TYPE ROUTING', line):
                routing = True
            found = re.match(r'\s*WIDTH ([\d.]+) ;', line)
            if found and routing and layer not in widths:
                widths[layer] = float(found.group(1))
    return widths, vias


# DEF reading

def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'{os.path.basename(sys.argv[0])}: {error}')
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not units or not die:
        sys.exit(f'{path}: no UNITS or DIEAREA, not a whole DEF')
    units = int(units.group(1))
    layout = {
        'units': units,
        'die': [int(v) / units for v in die.groups()],
        'rows': re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+', text, re.M),
        'sections': {name: body for name, body in re.findall(r'^(\w+) \d+ ;\n(.*?)^END \1', text, re.S | re.M)},
    }
    return layout


def section(layout, name):
    if name not in layout['sections']:
        fail(f'the DEF has no {name} section')
        return ''
    return layout['sections'][name]


def components(body, units):
    placed = []
    for name, master, rest in re.findall(r'^\s*- (\S+) (\S+)(.*?);', body, re.S | re.M):
        where = re.search(r'(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', rest)
        if where:
            placed.append((name, master, int(where.group(2)) / units, int(where.group(3)) / units, where.group(4)))
        else:
            placed.append((name, master, None, None, None))
    return placed


def def_vias(body, units):
    """Metal boxes of the vias that the DEF defines itself, by rectangles or by a via rule."""
    vias = {}
    for name, rest in re.findall(r'^\s*- (\S+)(.*?);', body, re.S | re.M):
        shapes = {}
        for layer, x1, y1, x2, y2 in re.findall(r'RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', rest):
            box = [int(v) / units for v in (x1, y1, x2, y2)]
            old = shapes.get(layer, box)
            shapes[layer] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
        rule = re.search(r'CUTSIZE (\d+) (\d+).*LAYERS (\w+) \w+ (\w+).*CUTSPACING (\d+) (\d+).*ENCLOSURE (\d+) (\d+) (\d+) (\d+)', rest)
        array = re.search(r'ROWCOL (\d+) (\d+)', rest)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, *enclosure = [v if v.startswith('M') else int(v) for v in rule.groups()]
            rows, columns = (int(v) for v in array.groups()) if array else (1, 1)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (enclose_x, enclose_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                shapes[layer] = [-(half_x + enclose_x) / units, -(half_y + enclose_y) / units,
                                 (half_x + enclose_x) / units, (half_y + enclose_y) / units]
        vias[name] = shapes
    return vias


def rule_widths(layout):
    """Wire width of each layer in each non-default rule."""
    rules = {}
    body = layout['sections'].get('NONDEFAULTRULES', '')
    for rule, text in re.findall(r'^\s*- (\S+)(.*?)^\s*;', body, re.S | re.M):
        rules[rule] = {layer: int(value) / layout['units'] for layer, value in re.findall(r'LAYER (\w+) WIDTH (\d+)', text)}
    return rules


def net_entries(body):
    """Name, connection text and routing text of each net."""
    for name, text in re.findall(r'^\s*- (\S+)(.*?);\s*$', body, re.S | re.M):
        routed = re.search(r'\+ (ROUTED|FIXED|COVER) ', text)
        if routed:
            yield name, text[:routed.start()], text[routed.start():]
        else:
            yield name, text, ''


STATEMENT = re.compile(r'(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) (\w+)(?: (\d+))?(?: \+ SHAPE \w+)?(.*?)(?=\bNEW |\+ (?:ROUTED|FIXED|COVER) |$)', re.S)
KEYWORDS = {'DO', 'BY', 'STEP', 'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW', 'VIRTUAL', 'TAPER', 'TAPERRULE', 'STYLE'}
ELEMENT = re.compile(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|MASK \d+|([A-Za-z]\w*)')


def route_shapes(routing, units, widths, vias, special=False, rule_widths=None):
    """Metal boxes in um of one net's routing, as (layer, box). Regular wires run on by half
    their width past their end points; special wires end flush with them."""
    for layer, width, elements in STATEMENT.findall(routing):
        if width and int(width):
            half = int(width) / units / 2
        else:
            half = (rule_widths or {}).get(layer, widths.get(layer, 0.0)) / 2
        run_on = 0.0 if special else half
        last = None
        points = []
        skip = False
        for match in ELEMENT.finditer(elements):
            patch, x, y, via = match.group(1), match.group(5), match.group(6), match.group(7)
            if skip or via in KEYWORDS:
                skip = via == 'TAPERRULE'
                continue
            if patch is not None and last:
                dx1, dy1, dx2, dy2 = (int(v) / units for v in match.groups()[0:4])
                yield layer, [last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2]
            elif x is not None:
                point = (last[0] if x == '*' else int(x) / units, last[1] if y == '*' else int(y) / units)
                points.append(point)
                last = point
            elif via and last:
                for via_layer, (x1, y1, x2, y2) in vias.get(via, {}).items():
                    if via_layer in widths:
                        yield via_layer, [last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2]
                if via not in vias:
                    yield f'via {via}', [last[0], last[1], last[0], last[1]]
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            along_x = run_on if y1 == y2 else half
            along_y = run_on if x1 == x2 else half
            yield layer, [min(x1, x2) - along_x, min(y1, y2) - along_y, max(x1, x2) + along_x, max(y1, y2) + along_y]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def frozen_outline(path):
    text = open(path).read()
    found = [re.search(rf'^set {name} ([\d.]+)\s*$', text, re.M) for name in ('width', 'height')]
    if not all(found):
        fail(f'{path} sets no frozen width and height')
        return None
    return [float(value.group(1)) for value in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--flow', default='flow/dem_tile/floorplan.tcl')
    parser.add_argument('--limits', default='signoff/dem_tile.limits.toml')
    parser.add_argument('--growth', type=float, default=0.0,
                        help='points of the L that the clock tree and repair still add after this DEF')
    args = parser.parse_args()

    layout = read_def(args.def_file)
    units = layout['units']
    die = layout['die']
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline against the frozen one
    frozen = frozen_outline(args.flow)
    if frozen:
        print(f'outline {width:.3f} x {height:.3f} um, frozen {frozen[0]:.3f} x {frozen[1]:.3f} um '
              f'({round(frozen[1] / ROW_HEIGHT)} rows by {round(frozen[0] / SITE_WIDTH)} sites)')
        if abs(width - frozen[0]) > 0.0005 or abs(height - frozen[1]) > 0.0005 or die[0] or die[1]:
            fail(f'outline ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) is not the frozen '
                 f'{frozen[0]:.3f} x {frozen[1]:.3f} um of {args.flow}')

    # Notch over the southeast quarter, with a placement blockage and no rows
    notch = [die[0] + width / 2, die[1], die[2], die[1] + height / 2]
    blockages = [[int(v) / units for v in box] for box in
                 re.findall(r'- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', section(layout, 'BLOCKAGES'))]
    if not any(all(abs(a - b) < 0.06 for a, b in zip(box, notch)) for box in blockages):
        fail('no placement blockage over the southeast quarter')
    rows = set()
    widest = 0
    into_notch = 0
    for x, y, count, step in layout['rows']:
        box = [int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units, int(y) / units + ROW_HEIGHT]
        rows.add(y)
        widest = max(widest, int(count))
        if overlap(box, notch):
            fail(f'row at y = {box[1]:.3f} runs into the notch to x = {box[2]:.3f}')
            into_notch += 1
    print(f'rows {len(rows)}, widest {widest} sites, {into_notch} in the notch from ({notch[0]:.3f}, {notch[1]:.3f}) '
          f'to ({notch[2]:.3f}, {notch[3]:.3f})')
    if len(rows) != round(height / ROW_HEIGHT) or widest != round(width / SITE_WIDTH):
        fail(f'{len(rows)} rows of at most {widest} sites do not fill the outline')
    # A rail or wire may be centred on the notch's north or west edge, so its shapes may reach
    # 18 nm into the notch (the half width of a rail, and more than that of any signal wire)
    inner = [notch[0] + 0.018, notch[1], notch[2], notch[3] - 0.018]

    # Cells and utilization of the L
    sizes = macro_sizes(kit_lef('asap7sc7p5t_28_*_1x_*.lef'))
    area = 0.0
    counted = 0
    inside = 0
    placed = components(section(layout, 'COMPONENTS'), units)
    for name, master, x, y, _ in placed:
        if x is None:
            fail(f'cell {name} is not placed')
            continue
        if master not in sizes:
            fail(f'cell {name} has master {master} outside the kit')
            continue
        box = [x, y, x + sizes[master][0], y + sizes[master][1]]
        if overlap(box, notch):
            fail(f'cell {name} ({master}) at ({x:.3f}, {y:.3f}) lies in the notch')
            inside += 1
        if not master.startswith(FILL):
            area += sizes[master][0] * sizes[master][1]
            counted += 1
    l_area = 0.75 * width * height
    utilization = 100 * area / l_area
    low, high = UTILIZATION - BAND - args.growth, UTILIZATION + BAND
    print(f'cells {counted} without fill and decap, area {area:.1f} um2, L {l_area:.1f} um2, '
          f'utilization {utilization:.1f}% of the L (allowed {low:.1f} to {high:.1f}%), {inside} in the notch')
    if not low <= utilization <= high:
        fail(f'utilization {utilization:.1f}% of the L is outside {low:.1f} to {high:.1f}%')

    # Wires and vias on the tile's layers and out of the notch
    nets_body = section(layout, 'NETS')
    widths, vias = technology()
    vias.update(def_vias(layout['sections'].get('VIAS', ''), units))
    rules = rule_widths(layout)
    for net_section, body, special in (('SPECIALNETS', section(layout, 'SPECIALNETS'), True), ('NETS', nets_body, False)):
        shapes = 0
        for net, connections, routing in net_entries(body):
            rule = re.search(r'\+ NONDEFAULTRULE (\S+)', connections)
            flagged = set()
            for layer, box in route_shapes(routing, units, widths, vias, special, rules.get(rule.group(1)) if rule else None):
                shapes += 1
                if layer not in ROUTING_LAYERS and ('layer', layer) not in flagged:
                    flagged.add(('layer', layer))
                    fail(f'{net} has a wire or via on {layer}')
                if overlap(box, inner) and 'notch' not in flagged:
                    flagged.add('notch')
                    fail(f'{net} has a {layer} shape in the notch at ({box[0]:.3f}, {box[1]:.3f})')
        print(f'{net_section}: {shapes} wire and via shapes read')

    # Pins by edge and on signal layers, supply pins on M6
    sides = {name: side for group, side in ((WEST, 'west'), (EAST, 'east'), (NORTH, 'north')) for name in group}
    pins = re.findall(r'^\s*- (\S+) \+ NET (.*?);\s*$', section(layout, 'PINS'), re.S | re.M)
    for pin, body in pins:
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
        if layer.group(1) not in PIN_LAYERS:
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
    print(f'pins {len(pins)} checked by edge and layer')

    # Routing layers of the flow and of the limits
    limits = tomllib.load(open(args.limits, 'rb'))
    top = limits.get('routing', {}).get('top_layer')
    setting = re.search(r'set_routing_layers -signal (\w+)-(\w+)', open(args.flow).read())
    if not setting:
        fail(f'{args.flow} sets no signal routing layers')
    elif [setting.group(1), setting.group(2)] != [PIN_LAYERS[0], PIN_LAYERS[-1]] or top != PIN_LAYERS[-1]:
        fail(f'signal layers {setting.group(1)}-{setting.group(2)} in the flow and top layer {top} in the limits, not M2-M6')

    # Scan chains from scan_in[c] through SI and QN to scan_out[c], every scan flop once
    nets = {}
    for net, connections, _ in net_entries(nets_body):
        nets[net] = re.findall(r'\( (\S+) (\S+) \)', connections)
    masters = {name: master for name, master, *_ in placed}
    flops = {name for name, master in masters.items() if master.startswith('SDFH')}
    plain = [name for name, master in masters.items() if master.startswith('DFF')]
    if plain:
        fail(f'{len(plain)} flops have no scan twin, such as {plain[0]}')
    by_si = {}
    by_qn = {}
    repeaters = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if pin == 'SI':
                by_si.setdefault(net, []).append(inst)
            if pin == 'QN':
                by_qn[inst] = net
            if re.match(REPEATERS, masters.get(inst, '')):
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

    if not by_si:
        fail(f'no scan input is connected: the {len(flops)} scan flops are not stitched into chains')
    seen = set()
    lengths = []
    for chain in range(CHAINS if by_si else 0):
        start = [net for net, ends in nets.items() if ('PIN', f'scan_in[{chain}]') in ends]
        if not start:
            fail(f'chain {chain}: scan_in[{chain}] has no net')
            continue
        net = start[0]
        length = 0
        while not reaches_port(net, f'scan_out[{chain}]'):
            following = scan_loads(net)
            if len(following) != 1:
                fail(f'chain {chain} breaks after {length} flops: net {net} drives {len(following)} scan inputs')
                break
            if following[0] in seen:
                fail(f'chain {chain} reaches {following[0]} a second time')
                break
            seen.add(following[0])
            length += 1
            if following[0] not in by_qn:
                fail(f'chain {chain} ends at {following[0]}, whose QN drives nothing')
                break
            net = by_qn[following[0]]
        lengths.append(length)
    if by_si:
        print(f'scan chains: {lengths} flops, {len(flops)} scan flops in the DEF')
        missing = sorted(flops - seen)
        if missing:
            fail(f'{len(missing)} scan flops are on no chain, such as {missing[0]}')
        if lengths and max(lengths) - min(lengths) > 1:
            fail(f'chains are not balanced: {lengths}')

    if failures:
        print(f'check_floorplan: {len(failures)} failures')
        return 1
    print('check_floorplan: PASS')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except OSError as error:
        sys.exit(f'check_floorplan: {error}')
