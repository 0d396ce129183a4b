import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy

instance_columns = ('instance', 'master', 'x_um', 'y_um', 'area_um2', 'width_um', 'height_um')
power_columns = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')
capacitance_columns = ('cell', 'capacitance_ff', 'method')
capacitance_method = 'ngspice_ac'
ranked_tiles = 5

# 5 x 7 glyphs, a row a number, the leftmost pixel in the highest of five bits, and two rows more for
# the letters that reach below the line
glyphs = {
    ' ': (0, 0, 0, 0, 0, 0, 0), '.': (0, 0, 0, 0, 0, 12, 12), ',': (0, 0, 0, 0, 12, 4, 8),
    ':': (0, 12, 12, 0, 12, 12, 0), '-': (0, 0, 0, 31, 0, 0, 0), '+': (0, 4, 4, 31, 4, 4, 0),
    '0': (14, 17, 19, 21, 25, 17, 14), '1': (4, 12, 4, 4, 4, 4, 14), '2': (14, 17, 1, 2, 4, 8, 31),
    '3': (31, 2, 4, 2, 1, 17, 14), '4': (2, 6, 10, 18, 31, 2, 2), '5': (31, 16, 30, 1, 1, 17, 14),
    '6': (6, 8, 16, 30, 17, 17, 14), '7': (31, 1, 2, 4, 8, 8, 8), '8': (14, 17, 17, 14, 17, 17, 14),
    '9': (14, 17, 17, 15, 1, 2, 12),
    'a': (0, 0, 14, 1, 15, 17, 15), 'b': (16, 16, 22, 25, 17, 17, 30), 'c': (0, 0, 14, 16, 16, 17, 14),
    'd': (1, 1, 13, 19, 17, 17, 15), 'e': (0, 0, 14, 17, 31, 16, 14), 'f': (6, 9, 8, 28, 8, 8, 8),
    'g': (0, 0, 15, 17, 17, 17, 15, 1, 14), 'h': (16, 16, 22, 25, 17, 17, 17), 'i': (4, 0, 12, 4, 4, 4, 14),
    'k': (16, 16, 18, 20, 24, 20, 18), 'l': (12, 4, 4, 4, 4, 4, 14), 'm': (0, 0, 26, 21, 21, 17, 17),
    'n': (0, 0, 22, 25, 17, 17, 17), 'o': (0, 0, 14, 17, 17, 17, 14), 'p': (0, 0, 30, 17, 17, 17, 30, 16, 16),
    'r': (0, 0, 22, 25, 16, 16, 16), 's': (0, 0, 14, 16, 14, 1, 30), 't': (8, 8, 28, 8, 8, 9, 6),
    'u': (0, 0, 17, 17, 17, 19, 13), 'v': (0, 0, 17, 17, 17, 10, 4), 'w': (0, 0, 17, 17, 21, 21, 10),
    'x': (0, 0, 17, 10, 4, 10, 17), 'y': (0, 0, 17, 17, 17, 17, 15, 1, 14),
    'F': (31, 16, 16, 30, 16, 16, 16), 'W': (17, 17, 17, 21, 21, 21, 10),
}
viridis = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
macro_colour = (220, 30, 30)


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read_table(path, columns, numbers, comments=False):
    if not os.path.isfile(path):
        fail(f'no file {path}')
    notes = []
    rows = []
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip('\n')
            if comments and line.startswith('#'):
                notes.append(line[1:].split())
                continue
            fields = line.split('\t')
            if header is None:
                if tuple(fields) != columns:
                    fail(f'{path}:{number}: columns {" ".join(fields)}, not {" ".join(columns)}')
                header = fields
                continue
            if len(fields) != len(columns):
                fail(f'{path}:{number}: unparsed line: {line[:120]}')
            row = dict(zip(columns, fields))
            try:
                for name in numbers:
                    row[name] = float(row[name])
                    if not math.isfinite(row[name]):
                        raise ValueError
            except ValueError:
                fail(f'{path}:{number}: unparsed line: {line[:120]}')
            rows.append(row)
    if header is None:
        fail(f'{path} is empty')
    return notes, rows


def colours(values, top):
    share = numpy.clip(values / top, 0, 1) * (len(viridis) - 1)
    anchors = numpy.arange(len(viridis))
    return numpy.stack([numpy.interp(share, anchors, viridis[:, channel]) for channel in range(3)], axis=-1).astype(numpy.uint8)


def draw_text(image, x, y, text, scale=2, colour=(0, 0, 0)):
    for index, character in enumerate(text):
        for row, bits in enumerate(glyphs[character]):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    left = x + (index * 6 + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = colour


def draw_box(image, x0, y0, x1, y1, colour, width=1):
    image[y0:y0 + width, x0:x1] = colour
    image[y1 - width:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + width] = colour
    image[y0:y1, x1 - width:x1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)) +
                   chunk(b'IDAT', zlib.compress(rows.tobytes(), 9)) + chunk(b'IEND', b''))


parser = argparse.ArgumentParser(description='decap capacitance and switching power per tile')
parser.add_argument('instances', help='instance table of scripts/decap_map.tcl')
parser.add_argument('power', help="sign-off's power of each instance")
parser.add_argument('capacitance', help='table of scripts/decap_capacitance.py')
parser.add_argument('liberty', help='typical Liberty view of the cells, for the leakage of the decap cells')
parser.add_argument('out_dir')
parser.add_argument('--tile', type=float, default=100.0, help='tile edge in um')
parser.add_argument('--busy', type=float, default=0.1,
                    help='switching power in mW above which a tile is ranked by capacitance per mW')
arguments = parser.parse_args()

# inputs
notes, instances = read_table(arguments.instances, instance_columns, ('x_um', 'y_um', 'area_um2', 'width_um', 'height_um'), True)
die = [note for note in notes if note[:1] == ['die']]
if len(die) != 1 or len(die[0]) != 5:
    fail(f'{arguments.instances} has no line "# die x0 y0 x1 y1"')
die_x0, die_y0, die_x1, die_y1 = (float(value) for value in die[0][1:])
power = {row['instance']: row for row in read_table(arguments.power, power_columns, power_columns[2:])[1]}
capacitance = {row['cell']: row['capacitance_ff'] for row in read_table(arguments.capacitance, capacitance_columns, ('capacitance_ff',))[1]
               if row['method'] == capacitance_method}

# the database escapes the brackets of bus names, sign-off's tables do not
for row in instances:
    row['instance'] = row['instance'].replace('\\', '')
decap = [row for row in instances if row['master'].startswith('sg13g2_decap_')]
if not decap:
    fail(f'no decap cells in {arguments.instances}')
uncharacterized = sorted({row['master'] for row in decap} - set(capacitance))
if uncharacterized:
    fail(f'no {capacitance_method} capacitance for {" ".join(uncharacterized)} in {arguments.capacitance}')

# instances against power rows
# sign-off's power leaves out cells without signal pins, so decap and fill cells may have no row, and
# the leakage of the decap cells comes from the typical Liberty view
def physical(row):
    return row['master'].startswith(('sg13g2_decap_', 'sg13g2_fill_'))


missing = [row for row in instances if row['instance'] not in power and not physical(row)]
if missing:
    fail(f'{len(missing)} instances with signal pins have no power row, first {missing[0]["instance"]}')
library = open(arguments.liberty).read()
unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW)"?', library)
if not unit:
    fail(f'no leakage_power_unit in {arguments.liberty}')
unit_w = {'pW': 1e-12, 'nW': 1e-9, 'uW': 1e-6}[unit.group(1)]
liberty_leakage = {}
for master in {row['master'] for row in decap}:
    cell = re.search(r'cell\s*\(\s*"?' + master + r'"?\s*\)\s*\{(.*?)\n\s*pin\s*\(', library, re.S)
    leakage = cell and re.search(r'cell_leakage_power\s*:\s*([0-9.eE+-]+)', cell.group(1))
    if not leakage:
        fail(f'no cell_leakage_power of {master} in {arguments.liberty}')
    liberty_leakage[master] = float(leakage.group(1)) * unit_w
mismatched = [row for row in instances if row['instance'] in power and power[row['instance']]['cell'] != row['master']]
if mismatched:
    first = mismatched[0]
    fail(f'{len(mismatched)} instances differ in master, first {first["instance"]}: {first["master"]} in the database, '
         f'{power[first["instance"]]["cell"]} in the power table')
names = {row['instance'] for row in instances}
orphans = [row for name, row in power.items() if name not in names]
powered_orphans = [row for row in orphans if row['total_w'] > 0]
if powered_orphans:
    fail(f'{len(powered_orphans)} power rows with power have no instance in the database, first {powered_orphans[0]["instance"]}')

# tiles
columns = math.ceil((die_x1 - die_x0) / arguments.tile)
rows = math.ceil((die_y1 - die_y0) / arguments.tile)
decap_cells = numpy.zeros((rows, columns), int)
decap_pf = numpy.zeros((rows, columns))
tile_power = {kind: numpy.zeros((rows, columns)) for kind in ('switching', 'internal', 'total')}
edges_x = die_x0 + numpy.arange(columns + 1) * arguments.tile
edges_y = die_y0 + numpy.arange(rows + 1) * arguments.tile
macros = []
for row in instances:
    figures = power.get(row['instance'])
    if figures is None:
        figures = {'switching_w': 0.0, 'internal_w': 0.0, 'leakage_w': liberty_leakage.get(row['master'], 0.0)}
        figures['total_w'] = figures['leakage_w']
    if not row['master'].startswith('sg13g2_'):
        # a bank spans up to eight tiles, so its power is shared by the area that each tile covers
        macros.append(row)
        x0, x1 = row['x_um'] - row['width_um'] / 2, row['x_um'] + row['width_um'] / 2
        y0, y1 = row['y_um'] - row['height_um'] / 2, row['y_um'] + row['height_um'] / 2
        share_x = numpy.clip(numpy.minimum(edges_x[1:], x1) - numpy.maximum(edges_x[:-1], x0), 0, None)
        share_y = numpy.clip(numpy.minimum(edges_y[1:], y1) - numpy.maximum(edges_y[:-1], y0), 0, None)
        share = numpy.outer(share_y, share_x) / ((x1 - x0) * (y1 - y0))
        for kind, values in tile_power.items():
            values += share * figures[f'{kind}_w'] * 1e3
        continue
    column = min(max(int((row['x_um'] - die_x0) // arguments.tile), 0), columns - 1)
    tile_row = min(max(int((row['y_um'] - die_y0) // arguments.tile), 0), rows - 1)
    for kind, values in tile_power.items():
        values[tile_row, column] += figures[f'{kind}_w'] * 1e3
    if row['master'].startswith('sg13g2_decap_'):
        decap_cells[tile_row, column] += 1
        decap_pf[tile_row, column] += capacitance[row['master']] * 1e-3

# tile table
os.makedirs(arguments.out_dir, exist_ok=True)
tiles = []
for tile_row in range(rows):
    for column in range(columns):
        switching = tile_power['switching'][tile_row, column]
        tiles.append({
            'column': column, 'row': tile_row,
            'x0': die_x0 + column * arguments.tile, 'y0': die_y0 + tile_row * arguments.tile,
            'cells': decap_cells[tile_row, column], 'pf': decap_pf[tile_row, column], 'switching': switching,
            'internal': tile_power['internal'][tile_row, column], 'total': tile_power['total'][tile_row, column],
            'pf_per_mw': decap_pf[tile_row, column] / switching if switching > 0 else None})
with open(os.path.join(arguments.out_dir, 'tiles.tsv'), 'w') as file:
    file.write('column\trow\tx0_um\ty0_um\tdecap_cells\tdecap_pf\tswitching_mw\tinternal_mw\ttotal_mw\tdecap_pf_per_switching_mw\n')
    for tile in tiles:
        ratio = '-' if tile['pf_per_mw'] is None else f'{tile["pf_per_mw"]:.3f}'
        file.write(f'{tile["column"]}\t{tile["row"]}\t{tile["x0"]:.2f}\t{tile["y0"]:.2f}\t{tile["cells"]}\t{tile["pf"]:.4f}\t'
                   f'{tile["switching"]:.5f}\t{tile["internal"]:.5f}\t{tile["total"]:.5f}\t{ratio}\n')

# summary
by_master = {}
for row in decap:
    by_master[row['master']] = by_master.get(row['master'], 0) + 1
total_pf = decap_pf.sum()
decap_leakage = sum(power[row['instance']]['leakage_w'] if row['instance'] in power else liberty_leakage[row['master']]
                    for row in decap)
decap_from_liberty = sum(row['instance'] not in power for row in decap)
busy = [tile for tile in tiles if tile['switching'] > arguments.busy]
ratios = sorted(tile['pf_per_mw'] for tile in busy)


def tile_lines(selection):
    lines = [f'{"column":>6} {"row":>4} {"x0 um":>8} {"y0 um":>8} {"total mW":>9} {"switching mW":>13} '
             f'{"decap cells":>12} {"decap pF":>9} {"pF/mW":>8}']
    for tile in selection:
        ratio = '-' if tile['pf_per_mw'] is None else f'{tile["pf_per_mw"]:.2f}'
        lines.append(f'{tile["column"]:>6} {tile["row"]:>4} {tile["x0"]:>8.1f} {tile["y0"]:>8.1f} {tile["total"]:>9.4f} '
                     f'{tile["switching"]:>13.4f} {tile["cells"]:>12} {tile["pf"]:>9.3f} {ratio:>8}')
    return lines


summary = [
    f'decap cells: {len(decap)} (' + ', '.join(f'{master} {count}' for master, count in sorted(by_master.items())) + ')',
    f'decap capacitance: {total_pf * 1e-3:.4f} nF (' +
    ', '.join(f'{master} {capacitance[master]:.3f} fF' for master in sorted(by_master)) + f', {capacitance_method})',
    f'decap leakage: {decap_leakage * 1e6:.3f} uW, of {decap_from_liberty} cells without a power row from {os.path.basename(arguments.liberty)}',
    f'power of all instances: switching {tile_power["switching"].sum():.3f} mW, internal {tile_power["internal"].sum():.3f} mW, '
    f'total {tile_power["total"].sum():.3f} mW, the {len(macros)} macros shared over the tiles they cover',
    f'power rows without an instance, all without power: {len(orphans)}',
    f'tiles: {columns} x {rows} of {arguments.tile:g} um from ({die_x0:g}, {die_y0:g}) um, '
    f'{len(busy)} with more than {arguments.busy:g} mW switching power',
    '',
    'tiles with the most power',
    *tile_lines(sorted(tiles, key=lambda tile: -tile['total'])[:ranked_tiles]),
    '',
    f'tiles with the least capacitance per mW of switching power, of those above {arguments.busy:g} mW',
    *tile_lines(sorted(busy, key=lambda tile: tile['pf_per_mw'])[:ranked_tiles]),
]
if ratios:
    summary.append(f'median of those tiles: {ratios[len(ratios) // 2]:.2f} pF/mW')
with open(os.path.join(arguments.out_dir, 'summary.txt'), 'w') as file:
    file.write('\n'.join(summary) + '\n')
print('\n'.join(summary))

# picture
# rows of tiles run upwards on the die and downwards in the image
map_width = 600
scale = map_width / (die_x1 - die_x0)
map_height = round((die_y1 - die_y0) * scale)
margin, title_height, bar_width, panel_width = 20, 40, 20, map_width + 180
image = numpy.full((title_height + map_height + 2 * margin + 20, 2 * panel_width + margin, 3), 255, numpy.uint8)
panels = (('decap capacitance per tile, pF', decap_pf), ('switching power per tile, mW', tile_power['switching']))
for index, (title, values) in enumerate(panels):
    left = margin + index * panel_width
    top = title_height
    top_value = values.max() if values.max() > 0 else 1.0
    tile_colours = colours(values, top_value)
    for tile_row in range(rows):
        for column in range(columns):
            x0 = left + round(column * arguments.tile * scale)
            x1 = left + min(round((column + 1) * arguments.tile * scale), map_width)
            y1 = top + map_height - round(tile_row * arguments.tile * scale)
            y0 = top + max(map_height - round((tile_row + 1) * arguments.tile * scale), 0)
            image[y0:y1, x0:x1] = tile_colours[tile_row, column]
    for row in macros:
        x0 = left + round((row['x_um'] - row['width_um'] / 2 - die_x0) * scale)
        x1 = left + round((row['x_um'] + row['width_um'] / 2 - die_x0) * scale)
        y0 = top + map_height - round((row['y_um'] + row['height_um'] / 2 - die_y0) * scale)
        y1 = top + map_height - round((row['y_um'] - row['height_um'] / 2 - die_y0) * scale)
        draw_box(image, x0, y0, x1, y1, macro_colour, 2)
    draw_box(image, left - 1, top - 1, left + map_width + 1, top + map_height + 1, (0, 0, 0))
    draw_text(image, left, 10, title)

    # colour scale
    bar_left = left + map_width + 20
    gradient = colours(numpy.linspace(top_value, 0, map_height), top_value)
    image[top:top + map_height, bar_left:bar_left + bar_width] = gradient[:, None, :]
    draw_box(image, bar_left - 1, top - 1, bar_left + bar_width + 1, top + map_height + 1, (0, 0, 0))
    for share in (0, 0.25, 0.5, 0.75, 1):
        y = top + round((1 - share) * (map_height - 1))
        image[y, bar_left + bar_width:bar_left + bar_width + 5] = (0, 0, 0)
        draw_text(image, bar_left + bar_width + 8, min(max(y - 7, top), top + map_height - 14), f'{share * top_value:.3g}')
draw_text(image, margin, title_height + map_height + margin,
          f'tiles of {arguments.tile:g} um from the lower-left die corner, red: sram macros')
picture = os.path.join(arguments.out_dir, 'decap_map.png')
write_png(picture, image)
print(f'\nwritten to {arguments.out_dir}: tiles.tsv, summary.txt, decap_map.png')

# every tile with more than the busy switching power holds decap
bare = [tile for tile in busy if tile['cells'] == 0]
for tile in bare:
    print(f'FAIL tile ({tile["column"]}, {tile["row"]}) at ({tile["x0"]:g}, {tile["y0"]:g}) um has '
          f'{tile["switching"]:.3f} mW of switching power and no decap')
if bare:
    sys.exit(1)
print(f'every tile above {arguments.busy:g} mW of switching power holds decap')

