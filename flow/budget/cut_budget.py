#!/usr/bin/env python3
"""Cut budget of the top's global route: nets by bus against tracks by layer."""
import argparse
import collections
import os
import re
import sys

BUFFER = re.compile(r'^(place|rebuffer|split|hold|wire|max_cap|max_length|input|output|clkbuf|buffer|repair|load_slew|fanout|delay)\d')
HORIZONTAL = ('M2', 'M4', 'M6')
PIN_BOX = 0.6


def fail(message):
    sys.exit(f'cut_budget: {message}')


def read_pitches(lef):
    pitches, layer = {}, None
    for line in open(lef):
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ['PITCH'] and layer:
            pitches[layer] = float(words[1])
    return pitches


def read_adjustments(tcl):
    found = re.findall(r'^set_global_routing_layer_adjustment\s+(M\d)\s+([0-9.]+)', open(tcl).read(), re.M)
    if not found:
        fail(f'no layer adjustment in {tcl}')
    return {layer: float(value) for layer, value in found}


def read_dump(path):
    die, macros, straps, nets = None, {}, [], []
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        kind = fields[0]
        if kind == 'D':
            die = tuple(map(float, fields[1:3]))
        elif kind == 'M':
            macros[fields[1]] = (fields[2], *map(float, fields[3:7]))
        elif kind == 'S':
            straps.append((fields[1], *map(float, fields[2:6])))
        elif kind == 'N':
            pins = []
            for text in fields[3].split(' ') if len(fields) > 3 and fields[3] else []:
                x, y, ref = text.split(',', 2)
                inst, term, driven = ref.rsplit('/', 2)
                pins.append((float(x), float(y), inst, term, driven == '1'))
            current = [fields[1], pins, []]
            nets.append(current)
        elif kind == 'G':
            if current is None:
                fail(f'{path}:{number}: guide before any net')
            current[2].append((fields[1], *map(float, fields[2:6])))
        else:
            fail(f'{path}:{number}: unparsed line')
    if die is None or not nets:
        fail(f'{path} has no outline or no nets')
    return die, macros, straps, nets


def logical_nets(nets):
    """Nets joined through repair and hold buffers, each with its own bus label."""
    parent = list(range(len(nets)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_buffer = collections.defaultdict(list)
    for index, (_, pins, _) in enumerate(nets):
        for _, _, inst, term, _ in pins:
            if BUFFER.match(inst.split('/')[-1]) and term in ('A', 'Y'):
                by_buffer[inst].append(index)
    for members in by_buffer.values():
        for other in members[1:]:
            parent[find(other)] = find(members[0])
    groups = collections.defaultdict(list)
    for index in range(len(nets)):
        groups[find(index)].append(index)
    return [(label([nets[i] for i in members]), members) for members in groups.values()]


def label(members):
    if any(name.startswith('clknet') or name in ('clk', 'link_clk') for name, _, _ in members):
        return 'clock'
    tile_pins, units, drivers = set(), set(), []
    for _, pins, _ in members:
        for _, _, inst, term, driven in pins:
            if BUFFER.match(inst.split('/')[-1]) and term in ('A', 'Y'):
                continue
            if inst.startswith('u_tile'):
                tile_pins.add(term.split('[')[0].replace('\\', ''))
            elif inst == 'PORT':
                units.add('port:' + term.split('[')[0])
            else:
                units.add(inst.split('/')[0] if '/' in inst else 'top')
            if driven:
                drivers.append(inst)
    for prefix, name in (('scan', 'scan'), ('clk', 'clock'), ('gate', 'gate vector'), ('cfg', 'configuration'),
                         ('prb', 'probe'), ('seq', 'sequencer'), ('rst', 'reset'), ('sts', 'status'),
                         ('gth_req', 'crossbar requests, tile to station'), ('srv_req', 'crossbar requests, station to tile'),
                         ('srv_rsp', 'crossbar responses, tile to station'), ('gth_rsp', 'crossbar responses, station to tile')):
        if any(pin.startswith(prefix) for pin in tile_pins):
            return name
    if any(unit.startswith('port:scan') for unit in units):
        return 'scan'
    if units == {'u_xbar'}:
        driver = drivers[0].split('/')[-1].replace('\\', '') if drivers else ''
        if '.response[' in driver:
            return 'crossbar responses, spine bus'
        if '.request_' in driver:
            return 'crossbar requests, spine bus'
        if '.served_select[' in driver:
            return 'crossbar response selects'
        return 'crossbar logic'
    if 'u_xbar' in units:
        return 'crossbar and other units'
    if any(unit.startswith('u_probe') or unit.startswith('port:probe') for unit in units):
        return 'probe'
    if any(unit.startswith('u_reset') for unit in units):
        return 'reset'
    if not units:
        return 'repair buffers only'
    return 'other top logic'


def free_tracks(layer, low, high, at, straps, pitches, along_x):
    """Tracks of a layer between low and high across a cut, less the supply straps on it."""
    pitch = pitches[layer]
    count = (high - low) / pitch
    for strap_layer, x0, y0, x1, y1 in straps:
        if strap_layer != layer:
            continue
        if along_x:
            if x0 <= at <= x1:
                overlap = min(y1, high) - max(y0, low)
            else:
                continue
        else:
            if y0 <= at <= y1:
                overlap = min(x1, high) - max(x0, low)
            else:
                continue
        if overlap > 0:
            count -= (overlap + pitch) / pitch
    return max(0.0, count)


def crossing(guide, at, along_x):
    """A guide that runs across the cut; single-gcell boxes are pin access, not wire."""
    layer, x0, y0, x1, y1 = guide
    if x1 - x0 < PIN_BOX and y1 - y0 < PIN_BOX:
        return False
    return x0 < at < x1 if along_x else y0 < at < y1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--layers', required=True, help='route_layers.tcl with the layer adjustments')
    parser.add_argument('--run', required=True, help='name of the run that gave the global route')
    parser.add_argument('--edge', type=float, default=8.0, help='depth of the tile edge bands, um')
    args = parser.parse_args()

    pitches = read_pitches(args.lef)
    adjust = read_adjustments(args.layers)
    die, macros, straps, nets = read_dump(args.dump)
    tiles = {name: box for name, box in macros.items() if box[0] == 'lim_tile'}
    if len(tiles) != 4 or 'u_phy' not in macros:
        fail('expected four tiles and the PHY')
    spine_low = max(box[4] for box in tiles.values() if box[2] < die[1] / 2)
    spine_high = min(box[2] for box in tiles.values() if box[2] > die[1] / 2)
    west_edge = min(box[1] for box in tiles.values())
    channel_low = max(box[3] for box in tiles.values() if box[1] < die[0] / 2)
    channel_high = min(box[1] for box in tiles.values() if box[1] > die[0] / 2)
    phy_top = macros['u_phy'][4]
    groups = logical_nets(nets)
    edge = args.edge

    bands = [('south tile', 0.0, spine_low - edge), ('south edge band', spine_low - edge, spine_low),
             ('spine', spine_low, spine_high), ('north edge band', spine_high, spine_high + edge),
             ('north tile', spine_high + edge, die[1])]

    def vertical_cut(x, low, high):
        counts = collections.Counter()
        for name, members in groups:
            if any(crossing(g, x, True) and low < (g[2] + g[4]) / 2 < high
                   for i in members for g in nets[i][2] if g[0] in HORIZONTAL):
                counts[name] += 1
        return counts

    print(f'Cut budget of the top, global route of {args.run}')
    print(f'spine y {spine_low:.2f} to {spine_high:.2f} um, channel x {channel_low:.2f} to {channel_high:.2f} um, '
          f'edge bands {edge:.1f} um deep, layer adjustments {adjust}')
    print()

    # WORST SPINE CUT
    worst_x, worst = None, -1
    x = west_edge + 1.0
    while x < die[0] - 1.0:
        if not channel_low <= x <= channel_high:
            total = sum(vertical_cut(x, spine_low - edge, spine_high + edge).values())
            if total > worst:
                worst_x, worst = x, total
        x += 2.0
    cuts = [('worst spine cut', worst_x, spine_low - edge, spine_high + edge),
            ('channel crossing of the spine', (channel_low + channel_high) / 2, spine_low - edge, spine_high + edge),
            ('link logic above the PHY', west_edge - 0.5, phy_top, die[1])]
    for title, x, low, high in cuts:
        counts = vertical_cut(x, low, high)
        print(f'{title}: x = {x:.1f} um, nets with a guide across it at y {low:.1f} to {high:.1f} um: {sum(counts.values())}')
        for name, count in counts.most_common():
            print(f'    {count:5d}  {name}')
        print('  tracks across the cut by layer and band (free of straps, after adjustment) against guides:')
        in_channel = channel_low <= x <= channel_high
        shown = [(band.replace('tile', 'channel') if in_channel else band, band_low, band_high) for band, band_low, band_high in bands]
        for band, band_low, band_high in shown if title != 'link logic above the PHY' else [('north of the PHY', low, high)]:
            cells = []
            for layer in HORIZONTAL:
                over_tile = 'tile' in band or 'edge' in band
                if over_tile and layer != 'M6' and not in_channel:
                    continue
                tracks = free_tracks(layer, band_low, band_high, x, straps, pitches, True) * (1 - adjust.get(layer, 0.0))
                used = sum(1 for _, members in groups for i in members for g in nets[i][2]
                           if g[0] == layer and crossing(g, x, True) and band_low < (g[2] + g[4]) / 2 < band_high)
                cells.append(f'{layer} {used:5d} / {tracks:6.0f}')
            print(f'    {band:18s} ' + '   '.join(cells))
        print()

    # VERTICAL ESCAPES
    print('M7 across the tile edges beside the spine, guides against free tracks after adjustment, by 20 um of x:')
    for title, y in (('south tiles', spine_low - 0.5), ('north tiles', spine_high + 0.5)):
        row = []
        x = 0.0
        while x < die[0]:
            used = sum(1 for _, members in groups for i in members for g in nets[i][2]
                       if g[0] == 'M7' and crossing(g, y, False) and x <= g[1] < x + 20.0)
            tracks = free_tracks('M7', x, min(x + 20.0, die[0]), y, straps, pitches, False) * (1 - adjust.get('M7', 0.0))
            if used:
                row.append(f'{x:.0f}: {used}/{tracks:.0f}')
            x += 20.0
        print(f'  {title:12s} ' + '  '.join(row))


if __name__ == '__main__':
    main()
