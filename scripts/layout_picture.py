# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# ============================================================================
# Usage: $PYTHON_EXE scripts/layout_picture.py [--units|--spares] DESIGN.def OUT.png

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

spares_mode = "--spares" in sys.argv[1:]
units_mode = "--units" in sys.argv[1:] or spares_mode
def_path, png_path = [arg for arg in sys.argv[1:] if arg not in ("--units", "--spares")]
spare_prefix = "spare_"
spare_colour = 0xd00000
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [
    os.path.join(lef_dir, name)
    for name in ("asap7_tech_1x_201209.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeregfile_128x64.lef")
]
macro_master = "fakeregfile_128x64"

# ----------------------------------------------------------------------------
# Routed picture
# ----------------------------------------------------------------------------
def routed_picture():
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.produce_cell_outlines = True

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1000, 520)

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
# Legend label, colour and the top-level instances of each group, in the
# order of the pipeline.
unit_groups = [
    ("stream inputs, sequencer", 0x4e79a7, ("u_src_in", "u_rec_in", "u_seq")),
    ("upscaler",                 0xf28e2b, ("u_upv", "u_uph")),
    ("pyramid",                  0x59a14f, ("u_pyr", "g_scale_gate")),
    ("Haar detail",              0xb07aa1, ("u_haar",)),
    ("block sums",               0xe15759, ("u_bsum",)),
    ("windows",                  0x76b7b2, ("u_win",)),
    ("evaluator",                0xedc948, ("g_eval",)),
    ("pooling",                  0x9c755f, ("u_pool",)),
    ("score output",             0xff9da7, ("u_out",)),
    ("registers, resets",        0x1f3b73, ("u_apb", "u_regs", "u_rst_core", "u_rst_apb")),
]
other_label = ("clock tree, other", 0xc8c8c8)
macro_colour = 0x505050
instance_group = {prefix: index for index, group in enumerate(unit_groups) for prefix in group[2]}
physical_cells = re.compile(r"^(FILLER|TAPCELL|DECAP)")

def unit_of(name):
    top = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    return instance_group.get(re.sub(r"\[\d+\]$", "", top))

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def cell_sizes():
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes

# Components, notch obstruction and net connections of the DEF. Nets with
# more pins than max_pins (clocks, resets, enables) carry no unit.
def read_def(max_pins):
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    design = {"components": [], "nets": [], "notch": None}
    section = None
    pins = None
    collecting = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                box = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
                if box[2:] == design["die"][2:]:
                    design["notch"] = box
            elif section == "NETS":
                if words[0] == "-":
                    if pins is not None and 1 < len(pins) <= max_pins:
                        design["nets"].append(pins)
                    pins = []
                    collecting = True
                if pins is not None and collecting:
                    head = re.split(r"\s\+\s|;", line)[0]
                    pins.extend(name for name, pin in connection.findall(head) if name != "PIN")
                    if head != line:
                        collecting = False
    if pins is not None and 1 < len(pins) <= max_pins:
        design["nets"].append(pins)
    for key in ("dbu", "die", "notch"):
        if design.get(key) is None:
            sys.exit(f"layout_picture: no {key} in {def_path}")
    return design

# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------
# Most cells of the flat netlist carry a generated name, so only flops and a
# few named cells give their unit directly. Every other cell takes the most
# common unit among its neighbours on small nets, nearest first.
def assign_units(names, nets):
    index = {name: number for number, name in enumerate(names)}
    neighbours = [[] for _ in names]
    for pins in nets:
        members = [index[name] for name in pins if name in index]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    labels = [unit_of(name) for name in names]
    while True:
        updates = {}
        for cell, label in enumerate(labels):
            if label is not None:
                continue
            votes = collections.Counter(labels[other] for other in neighbours[cell] if labels[other] is not None)
            if votes:
                updates[cell] = votes.most_common(1)[0][0]
        if not updates:
            return labels
        for cell, label in updates.items():
            labels[cell] = label

# ----------------------------------------------------------------------------
# Unit picture
# ----------------------------------------------------------------------------
def units_picture():
    sizes = cell_sizes()
    design = read_def(max_pins=24)
    scale = 1000.0 / design["dbu"]
    cells = []
    macros = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master} ({name})")
        width, height = (round(value * 1000) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(round(x * scale), round(y * scale), round(x * scale) + width, round(y * scale) + height)
        if master == macro_master:
            macros.append(box)
        elif not physical_cells.match(master):
            cells.append((name, box))
    if not cells or not design["nets"]:
        sys.exit(f"layout_picture: {len(cells)} cells and {len(design['nets'])} nets read from {def_path}")
    if len(macros) != 12:
        sys.exit(f"layout_picture: {len(macros)} instances of {macro_master}, 12 expected")
    labels = assign_units([name for name, box in cells], design["nets"])
    direct = sum(unit_of(name) is not None for name, box in cells)
    other = sum(label is None for label in labels)
    print(f"layout_picture: {len(cells)} cells, {direct} named by unit, {other} left without one")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.cell(layout.add_cell("units"))
    layers = []

    def add_layer(shapes, fill, frame, pattern, width=0):
        layer = layout.layer(len(layers) + 1, 0)
        top.shapes(layer).insert(shapes)
        layers.append((layer, fill, frame, pattern, width))

    # Cells by unit
    regions = collections.defaultdict(db.Region)
    for (name, box), label in zip(cells, labels):
        regions[label].insert(box)
    add_layer(regions[None].merged(), other_label[1], other_label[1], 0)
    for number, (label, colour, prefixes) in enumerate(unit_groups):
        add_layer(regions[number].merged(), colour, colour, 0)

    # Macros, outline and notch
    die = db.Box(*[round(value * scale) for value in design["die"]])
    notch = db.Box(*[round(value * scale) for value in design["notch"]])
    outline = db.Region(die) - db.Region(notch)
    add_layer(db.Region(macros), macro_colour, 0x000000, 0, 1)
    add_layer(db.Region(notch), 0xa0a0a0, 0xa0a0a0, 5, 0)
    add_layer(outline.edges(), 0x000000, 0x000000, 0, 2)

    # Spare clusters, drawn 1.5 um larger so that they show at this scale
    if spares_mode:
        spares = db.Region()
        for name, box in cells:
            if name.startswith(spare_prefix):
                spares.insert(box)
        if spares.is_empty():
            sys.exit(f"layout_picture: no cell named {spare_prefix}* in {def_path}")
        add_layer(spares.sized(1500).merged(), spare_colour, 0x000000, 0, 1)

    # Legend below the die, in three columns
    generator = db.TextGenerator.default_generator()
    text_height = 3.6
    row_pitch = 6.0
    column_width = die.width() / 1000.0 / 3
    legend_top = die.bottom / 1000.0 - 5.0
    entries = [(label, colour) for label, colour, prefixes in unit_groups]
    entries += [other_label, ("SRAM macro", macro_colour)]
    if spares_mode:
        entries.append(("spare cluster", spare_colour))
    text = db.Region()
    for number, (label, colour) in enumerate(entries):
        column, row = number % 3, number // 3
        x = die.left / 1000.0 + column * column_width
        y = legend_top - (row + 1) * row_pitch
        add_layer(db.Region(db.DBox(x, y, x + text_height, y + text_height).to_itype(layout.dbu)), colour, 0x000000, 0, 1)
        text += generator.text(label, layout.dbu, text_height / 0.7).moved(round((x + 1.6 * text_height) * 1000), round(y * 1000))
    notch_label = generator.text("notch", layout.dbu, 6.0 / 0.7)
    notch_label.move(notch.center().x - notch_label.bbox().width() // 2, notch.center().y - notch_label.bbox().height() // 2)
    text += notch_label
    add_layer(text, 0x000000, 0x000000, 0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, pattern, width in layers:
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layer).layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    picture_box = top.dbbox().enlarged(3.0, 3.0)
    width_px = 800
    height_px = round(width_px * picture_box.height() / picture_box.width())
    view.save_image_with_options(png_path, width_px, height_px, 0, 3, 0, picture_box, False)
    print(f"layout_picture: {png_path}, {width_px} x {height_px} px")

if units_mode:
    units_picture()
else:
    routed_picture()
