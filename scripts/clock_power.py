import collections
import csv
import sys

# clock tree power by kind and by level, from the cell table of scripts/clock_power.tcl. with a second
# argument, the power of each cell is taken from sign-off's per-instance power table instead.


def read_table(path):
    with open(path) as file:
        return {row['instance']: row for row in csv.DictReader(file, delimiter='\t')}


def kind(name, row):
    if name.startswith(('clock_input', 'clock_root', 'clock_branch')):
        return 'trunk'
    if name.startswith('clock_tap_'):
        return 'tap buffer'
    if 'sram_clock_tap' in name:
        return 'sram tap'
    if 'clock_skew' in name:
        return 'useful skew'
    if 'clock_delay' in name:
        return 'delay buffer'
    if 'clock_balance' in name:
        return 'balance buffer'
    if name.startswith('clkload'):
        return 'dummy load'
    if 'lgcp' in row['master']:
        region = any(part in name for part in ('_west_', '_street_', '_east_'))
        return 'gate copy' if region else 'gate'
    if 'antenna' in row['master']:
        return 'antenna diode'
    if name.startswith('clkbuf'):
        return 'leaf driver' if int(row['registers']) > 0 else 'inner buffer'
    return 'other'


cells = read_table(sys.argv[1])
power = read_table(sys.argv[2]) if len(sys.argv) > 2 else None
missing = [name for name in cells if power is not None and name not in power]
if missing:
    sys.exit(f'FAIL {len(missing)} tree cells have no sign-off power, first {missing[0]}')

groups = {'kind': collections.defaultdict(collections.Counter), 'level': collections.defaultdict(collections.Counter)}
for name, row in cells.items():
    source = power[name] if power is not None else row
    internal = float(source['internal_w'])
    switching = float(source['switching_w'])
    wire = float(row['wire_pf'])
    pins = float(row['pin_pf'])
    wire_share = wire / (wire + pins) if wire + pins > 0 else 0.0
    for group, key in (('kind', kind(name, row)), ('level', int(row['level']))):
        entry = groups[group][key]
        entry['cells'] += 1
        entry['internal'] += internal
        entry['wire'] += switching * wire_share
        entry['pins'] += switching * (1 - wire_share)
        entry['wire_pf'] += wire
        entry['pin_pf'] += pins
        entry[row['master'].replace('sg13g2_', '')] += 1

columns = ('cells', 'internal', 'wire', 'pins', 'wire_pf', 'pin_pf')
for group, table in groups.items():
    print(f"{group:<14} {'cells':>6} {'internal mW':>12} {'wire mW':>8} {'pins mW':>8} {'total mW':>9} {'wire pF':>8} {'pin pF':>7}  masters")
    total = collections.Counter()
    for key in sorted(table, key=lambda value: str(value).zfill(3)):
        entry = table[key]
        total.update({column: entry[column] for column in columns})
        masters = ' '.join(f'{master} {count}' for master, count in sorted(entry.items()) if master not in columns)
        print(f"{key:<14} {entry['cells']:>6} {entry['internal'] * 1e3:>12.3f} {entry['wire'] * 1e3:>8.3f} "
              f"{entry['pins'] * 1e3:>8.3f} {(entry['internal'] + entry['wire'] + entry['pins']) * 1e3:>9.3f} "
              f"{entry['wire_pf'] * 1e12:>8.2f} {entry['pin_pf'] * 1e12:>7.2f}  {masters}")
    print(f"{'total':<14} {total['cells']:>6} {total['internal'] * 1e3:>12.3f} {total['wire'] * 1e3:>8.3f} "
          f"{total['pins'] * 1e3:>8.3f} {(total['internal'] + total['wire'] + total['pins']) * 1e3:>9.3f} "
          f"{total['wire_pf'] * 1e12:>8.2f} {total['pin_pf'] * 1e12:>7.2f}")
    print()

# delay and balance buffers of the tree, against the bound of release 1.4
buffer_bound = 1259
buffers = sum(groups['kind'][key]['cells'] for key in ('delay buffer', 'balance buffer'))
print(f"delay and balance buffers: {buffers}, bound {buffer_bound}")
if buffers > buffer_bound:
    sys.exit(f"FAIL {buffers} delay and balance buffers, over {buffer_bound}")
