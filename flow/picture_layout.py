import re
import pya

if mode not in ("units", "clock", "spares", "eco"):
    raise RuntimeError("mode must be units, clock, spares or eco, not " + mode)

# library cells
cell_sizes = {}
output_pins = {}
for lef_file in lef_files.split():
    for block in open(lef_file).read().split("\nMACRO ")[1:]:
        master = block.split(None, 1)[0]
        size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+)", block)
        if size:
            cell_sizes[master] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
        output_pins[master] = set(re.findall(r"\n\s*PIN (\S+)\s+DIRECTION OUTPUT", block))

# placement and nets from the routed def
text = open(def_file).read()
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
instances = re.findall(r"\n    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
masters = {name: master for name, master, x, y, orient in instances}

nets = {}
for block in text[text.index("\nNETS "):text.index("\nEND NETS")].split("\n    - ")[1:]:
    head = block.split("+ ROUTED")[0]
    nets[head.split(None, 1)[0]] = (re.findall(r"\( (\S+) (\S+) \)", head), block)
if "clk" not in nets:
    raise RuntimeError("no net clk in " + def_file)

# clock tree levels
# the walk passes buffers, inverters and clock gates and stops at flops and macros, so it finds
# every net from the clk port to the clock pins
driver = {}
loads = {}
for net, (pins, block) in nets.items():
    for instance, pin in pins:
        if pin in output_pins.get(masters.get(instance), ()):
            driver[instance] = net
        else:
            loads.setdefault(net, []).append(instance)

tree_cell = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
level = {"clk": 0}
clock_cells = set()
queue = ["clk"]
while queue:
    net = queue.pop(0)
    for instance in loads.get(net, []):
        if tree_cell.match(masters.get(instance, "")) and instance in driver and driver[instance] not in level:
            level[driver[instance]] = level[net] + 1
            clock_cells.add(instance)
            queue.append(driver[instance])

unmarked = [net for net, (pins, block) in nets.items() if "+ USE CLOCK" in block and net not in level]
print("clock nets: %d, deepest level %d, clock nets outside the walk %d" % (len(level), max(level.values()), len(unmarked)))

def wire_segments(net):
    segments = []
    for line in nets[net][1].split("\n"):
        route = re.match(r"\s*(?:\+ ROUTED|NEW) \S+ (.*)", line)
        if not route or "RECT" in line:
            continue
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route.group(1)):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        if len(points) > 1:
            segments.append(points)
    return segments

# drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("svc")
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-lazy-rendering", "false")
view.set_config("cell-box-visible", "false")
layers = {}

def layer(name, fill, frame=None, width=1, hollow=False):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
        node = pya.LayerPropertiesNode()
        node.source = "%d/0@1" % (len(layers))
        node.name = name
        node.fill_color = fill
        node.frame_color = frame if frame is not None else fill
        node.width = width
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    return top.shapes(layers[name])

# texts take the global text colour, and their layer is white because klayout marks the origin
# of every text with a dot in the frame colour of its layer
def label(string, x, y, centred=False):
    text = pya.Text(string, x, y)
    if centred:
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignCenter
    layer("text", 0xffffff).insert(text)

def placed_box(master, x, y, orient):
    width, height = cell_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)

def colour_ramp(fraction, colours):
    index = min(int(fraction * (len(colours) - 1)), len(colours) - 2)
    part = fraction * (len(colours) - 1) - index
    start, end = colours[index], colours[index + 1]
    return sum(round(((start >> shift) & 255) * (1 - part) + ((end >> shift) & 255) * part) << shift for shift in (16, 8, 0))

# die and picture scale
die_box = pya.Box(die[0], die[1], die[2], die[3])
pixel = die_box.width() / (int(width) - 20)
margin = round(10 * pixel)
legend_top = die_box.bottom - margin
row = round(19 * pixel)
column = round(150 * pixel)
swatch = round(11 * pixel)
macros = [(name, placed_box(master, int(x), int(y), orient)) for name, master, x, y, orient in instances if master.startswith("RM_")]

def legend_entry(index, string, colour, width=None):
    x = die_box.left + (index // 4) * (width or column)
    y = legend_top - (index % 4 + 1) * row
    layer(string, colour).insert(pya.Box(x, y, x + swatch, y + swatch))
    label(string, x + swatch + round(5 * pixel), y)

if mode == "units":
    view.set_config("text-color", "#000000")
    unit_classes = [
        ("u_color_a", 0x1f5fa8, r"u_color_a$"),
        ("u_color_b", 0x8fbde6, r"u_color_b$"),
        ("u_bilinear_a", 0xc42a2a, r"u_bilinear_a$"),
        ("u_bilinear_b", 0xf4a3a0, r"u_bilinear_b$"),
        ("u_tag_a", 0x23862f, r"u_tag_a$"),
        ("u_tag_b", 0x95d98c, r"u_tag_b$"),
        ("u_blend", 0xf08a12, r"u_blend$"),
        ("u_output", 0x8a5bc4, r"u_output$"),
        ("u_mbist", 0x8c5a3c, r"u_mbist$"),
        ("u_refill", 0xe36fc2, r"u_refill$"),
        ("u_config", 0xb5b51e, r"u_config$"),
        ("u_address", 0x16b3c4, r"u_address$"),
        ("u_lut_input", 0xf2d64a, r"u_lut_input$"),
        ("u_bank_* logic", 0x4b2a6e, r"u_bank_"),
        ("u_sideband_*", 0x6fd3b8, r"u_sideband_|g_hweights"),
    ]
    repair_name = re.compile(r"(hold|rebuffer|split|place|fanout|wire|load_slew|input|output|bist_buffer_[ab]_|scan_(in|out)_buffer)\d*$")
    physical_cell = re.compile(r"sg13g2_(fill|decap|antenna)|RM_")

    # standard cells by unit
    counts = {}
    for name, master, x, y, orient in instances:
        if physical_cell.match(master):
            continue
        parts = re.split(r"(?<!\\)/", name)
        if name in clock_cells:
            entry = ("clock tree", 0x3a3a3a)
        elif repair_name.match(parts[-1]) or len(parts) == 1:
            entry = ("top level, buffers", 0xb4b4b4)
        else:
            entry = next(((string, colour) for string, colour, pattern in unit_classes if re.match(pattern, parts[0])), ("top level, buffers", 0xb4b4b4))
        layer(entry[0], entry[1]).insert(placed_box(master, int(x), int(y), orient))
        counts[entry[0]] = counts.get(entry[0], 0) + 1
    print(" ".join("%s=%d" % item for item in sorted(counts.items())))

    # macros and trunk on top
    for name, box in macros:
        layer("macros", 0xe8e8e8, 0x000000, 2).insert(box)
        label(name.split("/")[0], box.center().x, box.center().y, centred=True)

    # the trunk is the clk net and the nets of the trunk buffers, which the clock tree script names clock_net_*
    trunk = [net for net in nets if net == "clk" or net.startswith("clock_net_")]
    if not trunk:
        raise SystemExit("no clock trunk nets (clk, clock_net_*) in the DEF")
    for name, colour, line in (("trunk halo", 0xffffff, 6), ("clock trunk", 0x000000, 3)):
        line_width = round(line * pixel)
        for net in trunk:
            for points in wire_segments(net):
                layer(name, colour).insert(pya.Path([pya.Point(x, y) for x, y in points], line_width, line_width // 2, line_width // 2))
    print("trunk nets: " + " ".join(trunk))

    entries = [(string, colour) for string, colour, pattern in unit_classes] + [("clock tree", 0x3a3a3a), ("top level, buffers", 0xb4b4b4), ("clock trunk", 0x000000)]
    for index, (string, colour) in enumerate(entries):
        legend_entry(index, string, colour)
    legend_bottom = legend_top - 4 * row - round(6 * pixel)

if mode == "clock":
    view.set_config("text-color", "#707070")
    deepest = max(level.values())

    # faint floorplan
    for name, box in macros:
        layer("macros", 0xf4f4f4, 0xc8c8c8).insert(box)
        label(name.split("/")[0], box.center().x, box.center().y, centred=True)

    # wires by level, the root drawn last so that it stays on top
    for step in range(deepest, -1, -1):
        colour = colour_ramp(step / deepest, [0x5a0a1e, 0xc8323c, 0xf4a040, 0x3f8fc4, 0x9ccae6])
        wire_width = round((3 if step <= 2 else 1) * pixel)
        shapes = layer("level %d" % step, colour)
        for net in [net for net in level if level[net] == step]:
            for points in wire_segments(net):
                shapes.insert(pya.Path([pya.Point(x, y) for x, y in points], wire_width, wire_width // 2, wire_width // 2))

    # buffers and gates
    dot = round(1.5 * pixel)
    for name, master, x, y, orient in instances:
        if name in clock_cells:
            kind = "clock gate" if "gcp" in master else "clock buffer"
            centre = placed_box(master, int(x), int(y), orient).center()
            layer(kind, 0xe0007a if kind == "clock gate" else 0x202020).insert(pya.Box(centre.x - dot, centre.y - dot, centre.x + dot, centre.y + dot))

    for index, (string, colour) in enumerate([("clock buffer", 0x202020), ("clock gate", 0xe0007a)]):
        legend_entry(index, string, colour)
    for step in range(deepest + 1):
        x = die_box.left + column + step * swatch
        layer("level %d" % step, 0).insert(pya.Box(x, legend_top - row, x + swatch, legend_top - row + swatch))
    label("tree level 0 (clk) to %d" % deepest, die_box.left + column, legend_top - 2 * row)
    legend_bottom = legend_top - 2 * row - round(6 * pixel)

if mode == "spares":
    view.set_config("text-color", "#000000")
    kinds = [("logic and clock tree", 0xc8c8c8), ("decap", 0x3f8fc4), ("plain fill", 0xf0f0f0),
             ("antenna diodes", 0x23862f), ("spare cells", 0xe0007a)]
    counts = {}
    groups = {}
    for name, master, x, y, orient in instances:
        if master.startswith("RM_"):
            continue
        box = placed_box(master, int(x), int(y), orient)
        if name.startswith("spare_"):
            kind = "spare cells"
            group = name.split("_")[1]
            groups[group] = groups[group] + box if group in groups else box
        elif master.startswith("sg13g2_decap"):
            kind = "decap"
        elif master.startswith("sg13g2_fill"):
            kind = "plain fill"
        elif master == "sg13g2_antennanp":
            kind = "antenna diodes"
        else:
            kind = "logic and clock tree"
        counts[kind] = counts.get(kind, 0) + 1
        layer(kind, dict(kinds)[kind]).insert(box)
    if not groups:
        raise SystemExit("no spare cells (spare_*) in the DEF")
    print(" ".join("%s=%d" % item for item in sorted(counts.items())) + ", spare groups=%d" % len(groups))

    # each group is ringed, since a group of 31 um is a few pixels wide
    ring = round(4 * pixel)
    for box in groups.values():
        layer("spare groups", 0xe0007a, 0xe0007a, 2, True).insert(box.enlarged(ring, ring))
    for name, box in macros:
        layer("macros", 0xffffff, 0x000000, 2).insert(box)
        label(name.split("/")[0], box.center().x, box.center().y, centred=True)

    # the longest label, "logic and clock tree", needs a wider column than the default
    for index, (string, colour) in enumerate(kinds):
        legend_entry(index, string, colour, round(220 * pixel))
    legend_bottom = legend_top - 4 * row - round(6 * pixel)

# the fix in metal: the used spare cells and the nets whose wires it changed, in a window around them
if mode == "eco":
    view.set_config("text-color", "#000000")
    used = [line.split(",")[0] for line in open(used_file).read().split("\n")[1:] if line.strip()]
    changed = dict(reversed(line.split()) for line in open(changed_file) if line.strip())
    missing = [name for name in used if name not in masters] + [net for net in changed if net not in nets]
    if missing:
        raise SystemExit("not in the DEF: " + " ".join(missing))
    # the window takes the new nets and the nets named in focus, and clips the long rerouted ones
    window = None
    for net in [net for net, change in changed.items() if change == "new" or net in focus.split()]:
        for points in wire_segments(net):
            for x, y in points:
                window = pya.Box(x, y, x, y) if window is None else window + pya.Point(x, y)
    window = window.enlarged(20000, 20000) & die_box
    pixel = window.width() / (int(width) - 20)
    row = round(19 * pixel)
    swatch = round(11 * pixel)
    margin = round(10 * pixel)
    legend_top = window.bottom - margin
    kinds = [("logic and clock tree", 0xdcdcdc), ("unused spare cells", 0xf4b6d6), ("used spare cells", 0xe0007a),
             ("new nets", 0x1f5fbf), ("rerouted nets", 0xe07b00)]
    for name, master, x, y, orient in instances:
        if master.startswith(("RM_", "sg13g2_fill", "sg13g2_decap")):
            continue
        box = placed_box(master, int(x), int(y), orient)
        if not box.overlaps(window):
            continue
        kind = "used spare cells" if name in used else "unused spare cells" if name.startswith("spare_") else "logic and clock tree"
        layer(kind, dict(kinds)[kind]).insert(box)
    for net, change in changed.items():
        kind = "new nets" if change == "new" else "rerouted nets"
        for points in wire_segments(net):
            layer(kind, dict(kinds)[kind], dict(kinds)[kind], 2).insert(pya.Path([pya.Point(x, y) for x, y in points], round(1.5 * pixel)))
    groups = {}
    for name in used:
        instance = [item for item in instances if item[0] == name][0]
        box = placed_box(instance[1], int(instance[2]), int(instance[3]), instance[4])
        group = "spare group " + name.split("_")[1]
        groups[group] = groups[group] + box if group in groups else box
    for group, box in groups.items():
        label(group, box.center().x, box.top + round(10 * pixel), centred=True)
    print("used spare cells %d, changed nets %d, window %s" % (len(used), len(changed), window.to_dtype(0.001)))
    for index, (string, colour) in enumerate(kinds):
        x = window.left + (index // 3) * round(220 * pixel)
        y = legend_top - (index % 3 + 1) * row
        layer(string, colour).insert(pya.Box(x, y, x + swatch, y + swatch))
        label(string, x + swatch + round(5 * pixel), y)
    legend_bottom = legend_top - 3 * row - round(6 * pixel)
    die_box = window

layer("die", 0xffffff, 0x000000, 1, True).insert(die_box)

# image
view.max_hier()
area = pya.Box(die_box.left - margin, legend_bottom, die_box.right + margin, die_box.top + margin).to_dtype(layout.dbu)
height = round(int(width) * area.height() / area.width())
view.save_image_with_options(image_file, int(width), height, 0, 3, 0, area, False)
