#!/usr/bin/env python3
"""Floorplan check of a dem_top DEF."""
import argparse
import csv
import re
import sys
import tomllib

from check_floorplan import (components, def_vias, fail, failures, kit_lef, macro_sizes, net_entries, overlap,
                             read_def, route_shapes, rule_widths, section, technology)

END_MARGIN = 10.0
CHANNEL = 10.0
CHANNEL_MAX = 12.0
BUMP_PITCH = 50.0
BUMP_CLEARANCE = 10.0
SPINE_MIN = 10.0
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
# The placer moves each tile by a few nm to put its pins on the routing tracks
SNAP = 0.1
SIGNAL_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
POWER_LAYERS = ['M8', 'M9']
COLUMNS = 4
WEST_PORTS = ['sample_ch', 'sclk', 'srst_n', 'pclk', 'presetn', 'paddr', 'psel', 'penable', 'pwrite', 'pwdata',
              'pstrb', 'prdata', 'pready', 'pslverr', 'irq', 'pmic_dem_en', 'pmic_dem_good', 'tclk', 'test_mode',
              'scan_en', 'scan_in', 'scan_out']
DAC_PINS = 15 + 12


def placed_box(x, y, size, orient, local):
    """A box given in the tile's own R0 coordinates, placed at (x, y) in orientation orient."""
    width, height = size
    x1, y1, x2, y2 = local
    if orient == 'N':
        return [x + x1, y + y1, x + x2, y + y2]
    if orient == 'FS':
        return [x + x1, y + height - y2, x + x2, y + height - y1]
    if orient == 'FN':
        return [x + width - x2, y + y1, x + width - x1, y + y2]
    if orient == 'S':
        return [x + width - x2, y + height - y2, x + width - x1, y + height - y1]
    return None


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--tile-lef', required=True)
    parser.add_argument('--bumps', required=True, help='bump sites written by the floorplan (net,x,y)')
    parser.add_argument('--sources', required=True, help="sign-off's power sources, one feed point list a net")
    parser.add_argument('--limits', default='signoff/dem_top.limits.toml')
    args = parser.parse_args()

    layout = read_def(args.def_file)
    units = layout['units']
    die = layout['die']
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    size = macro_sizes([args.tile_lef]).get('dem_tile')
    if not size:
        fail(f'{args.tile_lef} has no dem_tile macro')
        print(f'check_floorplan_top: {len(failures)} failures')
        return 1
    width, height = size
    notch_local = [width / 2, 0, width, height / 2]

    # Die, by the plan's formulas and rounded up to whole sites and rows
    plan_width = 2 * END_MARGIN + COLUMNS * width + (COLUMNS - 1) * CHANNEL
    plan_height = 3 * BUMP_PITCH + 2 * BUMP_CLEARANCE
    print(f'die {die_width:.3f} x {die_height:.3f} um, plan {plan_width:.3f} x {plan_height:.3f} um '
          f'for a tile of {width:.3f} x {height:.3f} um')
    if die[0] or die[1]:
        fail(f'die starts at ({die[0]:.3f}, {die[1]:.3f}), not at the origin')
    if not plan_width - 0.0005 <= die_width < plan_width + SITE_WIDTH:
        fail(f'die width {die_width:.3f} um is not 4 W + 50 = {plan_width:.3f} um rounded up to a site')
    if not plan_height - 0.0005 <= die_height < plan_height + ROW_HEIGHT:
        fail(f'die height {die_height:.3f} um is not {plan_height:.0f} um rounded up to a row')

    # Tiles, u_tile<c> in the south row as drawn and u_tile<c+4> above it in the north row, mirrored
    placed = components(section(layout, 'COMPONENTS'), units)
    tiles = {name: (x, y, orient) for name, master, x, y, orient in placed if master == 'dem_tile'}
    expected = {f'u_tile{n}' for n in range(2 * COLUMNS)}
    if set(tiles) != expected:
        fail(f'dem_tile instances are {sorted(tiles)}, not u_tile0 to u_tile{2 * COLUMNS - 1}')
    boxes = {}
    notches = {}
    for n in range(2 * COLUMNS):
        name = f'u_tile{n}'
        if name not in tiles or tiles[name][0] is None:
            fail(f'{name} is not placed')
            continue
        x, y, orient = tiles[name]
        column, north = n % COLUMNS, n >= COLUMNS
        row, wanted = ('north', 'FS') if north else ('south', 'N')
        box = placed_box(x, y, size, orient, [0, 0, width, height])
        notch = placed_box(x, y, size, orient, notch_local)
        if box is None:
            fail(f'{name} is placed {orient}, rotated, where the {row} row takes {wanted}')
            continue
        boxes[name] = box
        notches[name] = notch
        edge = abs(notch[3] - die[3]) <= SNAP if north else abs(notch[1] - die[1]) <= SNAP
        print(f'{name} {orient:2} at ({x:.3f}, {y:.3f}), notch ({notch[0]:.3f}, {notch[1]:.3f}) to '
              f'({notch[2]:.3f}, {notch[3]:.3f}){f" on the {row} edge" if edge else ""}')
        if orient != wanted:
            fail(f'{name} in the {row} row is placed {orient}, not {wanted}')
        if not edge:
            fail(f"{name}'s notch is not on the die's {row} edge")
        plan_x = END_MARGIN + column * (width + CHANNEL)
        if abs(box[0] - plan_x) > SNAP:
            fail(f'{name} starts at x = {box[0]:.3f} um, not at column {column}\'s {plan_x:.3f} um')
        if north and abs(box[3] - die[3]) > SNAP or not north and abs(box[1] - die[1]) > SNAP:
            fail(f'{name} does not stand on the die\'s {row} edge (y {box[1]:.3f} to {box[3]:.3f})')

    # Channels, end margins and spine
    for first in (0, COLUMNS):
        row = 'south' if first == 0 else 'north'
        names = [f'u_tile{first + c}' for c in range(COLUMNS)]
        if not all(name in boxes for name in names):
            continue
        gaps = [boxes[east][0] - boxes[west][2] for west, east in zip(names, names[1:])]
        print(f'{row} row: channels {" ".join(f"{gap:.3f}" for gap in gaps)} um, end margins '
              f'{boxes[names[0]][0] - die[0]:.3f} and {die[2] - boxes[names[-1]][2]:.3f} um')
        for west, east, gap in zip(names, names[1:], gaps):
            if not 0 < gap <= CHANNEL_MAX:
                fail(f'channel between {west} and {east} is {gap:.3f} um, not above 0 and at most {CHANNEL_MAX:.0f} um')
    if all(name in boxes for name in expected):
        spine = min(boxes[f'u_tile{n}'][1] for n in range(COLUMNS, 2 * COLUMNS)) - \
            max(boxes[f'u_tile{n}'][3] for n in range(COLUMNS))
        print(f'spine {spine:.3f} um')
        if spine < SPINE_MIN:
            fail(f'spine of {spine:.3f} um is below {SPINE_MIN:.0f} um')

    # Pins. The DAC ports leave at the foot of the channel east of their tile, on the die edge of
    # its row, and the rest on the west edge.
    pins = re.findall(r'^\s*- (\S+) \+ NET (.*?);\s*$', section(layout, 'PINS'), re.S | re.M)
    sides = {}
    dac_counts = {}
    for pin, body in pins:
        if 'USE POWER' in body or 'USE GROUND' in body:
            continue
        layer = re.search(r'LAYER (\w+)', body)
        where = re.search(r'(PLACED|FIXED) \( (-?\d+) (-?\d+) \)', body)
        if not layer or not where:
            fail(f'pin {pin} is not placed')
            continue
        if layer.group(1) not in SIGNAL_LAYERS:
            fail(f'pin {pin} is on {layer.group(1)}, not a signal layer')
        x, y = int(where.group(2)) / units, int(where.group(3)) / units
        if abs(x - die[0]) < SNAP:
            side = 'west'
        elif abs(x - die[2]) < SNAP:
            side = 'east'
        elif abs(y - die[3]) < SNAP:
            side = 'north'
        elif abs(y - die[1]) < SNAP:
            side = 'south'
        else:
            fail(f'pin {pin} at ({x:.3f}, {y:.3f}) is on no edge')
            continue
        sides[side] = sides.get(side, 0) + 1
        dac = re.match(r'dac_(en|lsb)_ch(\d+)\[', pin)
        if dac:
            channel = int(dac.group(2))
            dac_counts[channel] = dac_counts.get(channel, 0) + 1
            tile = f'u_tile{channel}'
            if tile not in boxes:
                fail(f'pin {pin} belongs to {tile}, which is not placed')
                continue
            north = channel >= COLUMNS
            neighbour = f'u_tile{channel + 1}' if channel % COLUMNS < COLUMNS - 1 else None
            foot = [boxes[tile][2], boxes[neighbour][0] if neighbour in boxes else die[2]]
            wanted = 'north' if north else 'south'
            if side != wanted:
                fail(f'pin {pin} is on the {side} edge, not the {wanted} edge')
            elif not foot[0] <= x <= foot[1]:
                fail(f'pin {pin} at x = {x:.3f} um is outside the channel east of {tile} ({foot[0]:.3f} to {foot[1]:.3f})')
        elif any(re.fullmatch(rf'{port}\d*(\[\d+\])?', pin) for port in WEST_PORTS):
            if side != 'west':
                fail(f'pin {pin} is on the {side} edge, not the west edge')
        else:
            fail(f'pin {pin} has no edge in the plan')
    print(f'pins: {sum(sides.values())} signal pins, ' + ', '.join(f'{count} {side}' for side, count in sorted(sides.items())))
    for channel in range(2 * COLUMNS):
        if dac_counts.get(channel, 0) != DAC_PINS:
            fail(f'channel {channel} has {dac_counts.get(channel, 0)} DAC pins, not {DAC_PINS}')

    # VDD_DEM bumps and their feed points lie over the tiles' L, two bump sites a tile
    outlines = {name: (boxes[name], notches[name]) for name in boxes}

    def over_tile(point):
        for name, (box, notch) in outlines.items():
            if inside(point, box) and not (notch[0] < point[0] < notch[2] and notch[1] < point[1] < notch[3]):
                return name
        return None

    sites = {}
    with open(args.bumps) as table:
        for entry in csv.DictReader(table):
            sites.setdefault(entry['net'], []).append((float(entry['x']), float(entry['y'])))
    if not sites.get('VDD_DEM'):
        fail(f'{args.bumps} has no VDD_DEM bump')
    per_tile = {name: 0 for name in outlines}
    for x, y in sites.get('VDD_DEM', []):
        tile = over_tile((x, y))
        if tile:
            per_tile[tile] += 1
        else:
            fail(f'VDD_DEM bump at ({x:.3f}, {y:.3f}) is not over the L of any tile')
    for tile, count in per_tile.items():
        if count != 2:
            fail(f'{tile} has {count} VDD_DEM bumps over it, not 2')
    sources = tomllib.load(open(args.sources, 'rb')).get('power', {}).get('sources', {})
    feeds = sources.get('VDD_DEM', [])
    if not feeds:
        fail(f'{args.sources} gives no VDD_DEM power sources')
    stray = 0
    for layer, x, y in feeds:
        if not over_tile((x, y)):
            stray += 1
            fail(f'VDD_DEM feed point ({x:.3f}, {y:.3f}) on {layer} is not over the L of any tile')
    print(f'bumps: {", ".join(f"{len(points)} {net}" for net, points in sorted(sites.items()))}; '
          f'VDD_DEM sites by tile {[per_tile.get(f"u_tile{n}", 0) for n in range(2 * COLUMNS)]}, '
          f'{len(feeds) - stray} of {len(feeds)} VDD_DEM feed points over the tiles\' L')

    # Top cells stay out of the notches
    sizes = macro_sizes(kit_lef('asap7sc7p5t_28_*_1x_*.lef'))
    in_notch = 0
    unplaced = 0
    for name, master, x, y, _ in placed:
        if master == 'dem_tile':
            continue
        if x is None:
            unplaced += 1
            continue
        if master not in sizes:
            fail(f'cell {name} has master {master}, neither a kit cell nor the tile')
            continue
        box = [x, y, x + sizes[master][0], y + sizes[master][1]]
        for tile, notch in notches.items():
            if overlap(box, notch):
                in_notch += 1
                fail(f'cell {name} ({master}) at ({x:.3f}, {y:.3f}) lies in the notch of {tile}')
    print(f'cells: {len(placed) - len(tiles)} top cells, {unplaced} not placed yet, {in_notch} in a notch')

    # Signal wires on M1 to M7 and out of the notches
    widths, vias = technology()
    vias.update(def_vias(layout['sections'].get('VIAS', ''), units))
    rules = rule_widths(layout)
    south_top = max((notch[3] for tile, notch in notches.items() if notch[1] < die_height / 2), default=die[1])
    north_bottom = min((notch[1] for tile, notch in notches.items() if notch[1] >= die_height / 2), default=die[3])
    by_layer = {}
    notch_shapes = {}
    for net, connections, routing in net_entries(section(layout, 'NETS')):
        rule = re.search(r'\+ NONDEFAULTRULE (\S+)', connections)
        flagged = set()
        for layer, box in route_shapes(routing, units, widths, vias, rule_widths=rules.get(rule.group(1)) if rule else None):
            by_layer[layer] = by_layer.get(layer, 0) + 1
            if layer not in SIGNAL_LAYERS and layer not in flagged:
                flagged.add(layer)
                fail(f'signal net {net} has a wire or via on {layer}')
            if box[1] >= south_top and box[3] <= north_bottom:
                continue
            for tile, notch in notches.items():
                if overlap(box, notch):
                    notch_shapes[layer] = notch_shapes.get(layer, 0) + 1
                    if tile not in flagged:
                        flagged.add(tile)
                        fail(f'signal net {net} has a {layer} shape in the notch of {tile} at '
                             f'({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})')
    print('signal shapes by layer: ' + ', '.join(f'{layer} {count}' for layer, count in sorted(by_layer.items())))
    print(f'signal shapes in the notches: {sum(notch_shapes.values())} '
          f'({", ".join(f"{layer} {count}" for layer, count in sorted(notch_shapes.items())) or "none"})')

    # M8 and M9 only in the supply nets
    supply = {}
    over_notches = {}
    flagged = set()
    for net, connections, routing in net_entries(section(layout, 'SPECIALNETS')):
        power = re.search(r'\+ USE (POWER|GROUND)', connections)
        for layer, box in route_shapes(routing, units, widths, vias, special=True):
            if any(overlap(box, notch) for notch in notches.values()):
                over_notches[layer] = over_notches.get(layer, 0) + 1
            if layer not in POWER_LAYERS:
                continue
            supply[net] = supply.get(net, 0) + 1
            if not power and (net, layer) not in flagged:
                flagged.add((net, layer))
                fail(f'special net {net} is not a supply net and has shapes on {layer}')
    print('M8 and M9 shapes by special net: ' + ', '.join(f'{net} {count}' for net, count in sorted(supply.items())))
    print('supply shapes over the notches, not judged: ' +
          (', '.join(f'{layer} {count}' for layer, count in sorted(over_notches.items())) or 'none'))

    # The limits give the same top signal layer
    top = tomllib.load(open(args.limits, 'rb')).get('routing', {}).get('top_layer')
    if top != SIGNAL_LAYERS[-1]:
        fail(f'{args.limits} gives top layer {top}, not {SIGNAL_LAYERS[-1]}')

    if failures:
        print(f'check_floorplan_top: {len(failures)} failures')
        return 1
    print('check_floorplan_top: PASS')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except OSError as error:
        sys.exit(f'check_floorplan_top: {error}')
