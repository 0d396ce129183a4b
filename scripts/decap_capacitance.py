import math
import os
import re
import shutil
import subprocess
import sys

cells = ('sg13g2_decap_4', 'sg13g2_decap_8')
models = {'sg13_lv_nmos': 'sg13g2_lv_nmos_psp', 'sg13_lv_pmos': 'sg13g2_lv_pmos_psp'}
frequency = 1e6
supply = 1.2
temperature = 25

# the simulated value sits about a quarter below the oxide estimate, from poly depletion and the depth of
# the inversion layer under a 2 nm oxide. a ratio outside these bounds means a wrong deck or model.
ratio_bounds = (0.5, 1.2)
epsilon0 = 8.8541878128e-12


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def si_value(text):
    scale = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3}
    match = re.fullmatch(r'([-+0-9.eE]+)([fpnum]?)', text)
    if not match:
        fail(f'unparsed value {text}')
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def assignments(text):
    return {name.lower(): value.strip("'") for name, value in re.findall(r"(\w+)\s*=\s*('[^']*'|\S+)", text)}


# drawn devices of each cell
def cell_devices(netlist):
    devices = {cell: [] for cell in cells}
    current = None
    with open(netlist) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0].lower() == '.subckt':
                current = words[1] if words[1] in devices else None
            elif words[0].lower() == '.ends':
                current = None
            elif current and words[0].upper().startswith('X'):
                model = words[5]
                if model not in models:
                    fail(f'{current}: device {words[0]} of unknown model {model}')
                values = assignments(line)
                devices[current].append((words[0], model, si_value(values['w']), si_value(values['l']),
                                         si_value(values.get('m', '1'))))
    for cell, found in devices.items():
        if not found:
            fail(f'no devices of {cell} in {netlist}')
    return devices


# oxide capacitance per area of each model at the typical corner
def oxide_capacitance(model_dir):
    with open(os.path.join(model_dir, 'cornerMOSlv.lib')) as file:
        corner = re.search(r'^\.LIB mos_tt\n(.*?)^\.ENDL mos_tt', file.read(), re.M | re.S)
    if not corner:
        fail('no mos_tt section in cornerMOSlv.lib')
    factors = {name: float(value) for name, value in re.findall(r'\.param\s+(\w+)\s*=\s*([-+0-9.eE]+)', corner.group(1))}
    with open(os.path.join(model_dir, 'sg13g2_moslv_parm.lib')) as file:
        text = file.read()
    capacitance = {}
    for model in models.values():
        card = re.search(rf'^\.model {model} .*?(?=^\.model|\Z)', text, re.M | re.S)
        if not card:
            fail(f'no model card {model} in sg13g2_moslv_parm.lib')
        values = assignments(card.group(0))
        match = re.fullmatch(r'([-+0-9.eE]+)\s*\*\s*(\w+)', values['toxo'])
        thickness = float(match.group(1)) * factors[match.group(2)] if match else float(values['toxo'])
        capacitance[model] = epsilon0 * float(values['epsroxo']) / thickness
    return capacitance


if len(sys.argv) != 2:
    sys.exit('usage: decap_capacitance.py BUILD_DIR')
build_dir = sys.argv[1]
if 'PDK_ROOT' not in os.environ:
    fail('PDK_ROOT is not set')
kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2')
netlist = os.path.join(kit, 'libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice')
model_dir = os.path.join(kit, 'libs.tech/ngspice/models')
osdi_dir = os.path.join(kit, 'libs.tech/ngspice/osdi')
for path in (netlist, os.path.join(osdi_dir, 'psp103.osdi'), os.path.join(model_dir, 'cornerMOSlv.lib')):
    if not os.path.isfile(path):
        fail(f'no file {path}')
if shutil.which('ngspice') is None:
    fail('ngspice is not installed')

# deck
# the models are loaded here rather than through the kit's .spiceinit, which ngspice is told to skip, so
# that a user's own copy cannot load them twice
os.makedirs(build_dir, exist_ok=True)
deck = os.path.abspath(os.path.join(build_dir, 'decap_capacitance.cir'))
lines = ['decap capacitance at the typical corner', '.control']
lines += [f'pre_osdi {os.path.join(osdi_dir, name)}' for name in ('psp103.osdi', 'psp103_nqs.osdi')]
lines += ['.endc', f'.lib {model_dir}/cornerMOSlv.lib mos_tt', f'.include {netlist}', f'.temp {temperature}']
for index, cell in enumerate(cells):
    lines += [f'vdd{index} vdd{index} 0 dc {supply} ac 1', f'x{index} vdd{index} 0 {cell}']
lines += ['.control', f'ac lin 1 {frequency:g} {frequency:g}']
for index, cell in enumerate(cells):
    lines += [f'let c{index} = imag(-i(vdd{index})) / (2 * pi * {frequency:g})', f'echo result {cell} $&c{index}']
lines += ['.endc', '.end']
with open(deck, 'w') as file:
    file.write('\n'.join(lines) + '\n')

# simulation
log = os.path.join(build_dir, 'decap_capacitance.log')
with open(log, 'w') as file:
    run = subprocess.run(['ngspice', '-b', '-n', deck], stdout=file, stderr=subprocess.STDOUT, cwd=build_dir)
with open(log) as file:
    output = file.read()
errors = [line for line in output.splitlines() if re.match(r'\s*error', line, re.I)]
if errors:
    fail(f'ngspice: {errors[0].strip()}, see {log}')
if run.returncode != 0:
    fail(f'ngspice exited with {run.returncode}, see {log}')
simulated = {}
for cell, value in re.findall(r'^result (\S+) (\S+)$', output, re.M):
    try:
        simulated[cell] = float(value)
    except ValueError:
        fail(f'ngspice printed {value} for {cell}, see {log}')
for cell in cells:
    if cell not in simulated:
        fail(f'ngspice printed no result for {cell}, see {log}')
    if not simulated[cell] > 0:
        fail(f'ngspice gave {simulated[cell]} F for {cell}, see {log}')

# hand estimate and table
capacitance = oxide_capacitance(model_dir)
rows = []
for cell, devices in cell_devices(netlist).items():
    hand = sum(capacitance[models[model]] * width * length * count for name, model, width, length, count in devices)
    ratio = simulated[cell] / hand
    print(f'{cell}: ngspice {simulated[cell] * 1e15:.3f} fF, oxide {hand * 1e15:.3f} fF, ratio {ratio:.3f}, gates ' +
          ', '.join(f'{name} {width * 1e6:g}x{length * 1e6:g} um' for name, model, width, length, count in devices))
    if not ratio_bounds[0] <= ratio <= ratio_bounds[1]:
        fail(f'{cell}: ngspice gives {ratio:.3f} of the oxide estimate, outside {ratio_bounds[0]} to {ratio_bounds[1]}')
    rows += [(cell, simulated[cell], 'ngspice_ac'), (cell, hand, 'oxide_area')]

table = os.path.join(build_dir, 'capacitance.tsv')
with open(table, 'w') as file:
    file.write('cell\tcapacitance_ff\tmethod\n')
    for cell, value, method in rows:
        file.write(f'{cell}\t{value * 1e15:.4f}\t{method}\n')
print('oxide capacitance: ' + ', '.join(f'{model} {value * 1e3:.2f} fF/um2' for model, value in capacitance.items()))
print(f'ngspice ac at {frequency / 1e6:g} MHz, {supply} V, {temperature} C, mos_tt; written to {table}')
