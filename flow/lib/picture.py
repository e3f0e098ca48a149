# ==============================================================================
# picture.py : floorplan picture of a routed level
# ==============================================================================

import os
import re
import sys

import pya

level = os.environ["FLOW_LEVEL"]
build_root = os.environ["FLOW_BUILD_ROOT"]
kit_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
image_dir = os.environ.get("FLOW_PICTURE_DIR", os.path.join(os.getcwd(), "doc", "images"))

# ------------------------------------------------------------------------------
# LEF sizes and classes
# ------------------------------------------------------------------------------

macros = {}


def read_lef(path):
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))


for tag in ["L", "R", "SL"]:
    read_lef(os.path.join(kit_lef, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))

# Fill, decap and tap cells carry no logic and would hide the floorplan.
hidden_classes = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}

# ------------------------------------------------------------------------------
# DEF components, pins and wires
# ------------------------------------------------------------------------------

# DEF orientations as KLayout transformations
orientations = {
    "N":  pya.Trans.R0,
    "W":  pya.Trans.R90,
    "S":  pya.Trans.R180,
    "E":  pya.Trans.R270,
    "FS": pya.Trans.M0,
    "FW": pya.Trans.M45,
    "FN": pya.Trans.M90,
    "FE": pya.Trans.M135,
}

component_pattern = re.compile(
    r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
pin_pattern = re.compile(
    r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    r".*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(design, with_wires):
    path = os.path.join(build_root, design, "6_final.def")
    units = None
    die = None
    section = None
    statement = ""
    components = []
    pins = []
    wires = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
                if words[1] == ("NETS" if with_wires else "PINS"):
                    break
            elif section == "NETS":
                if words[0] not in ("+", "NEW") or "(" not in words:
                    continue
                points = point_pattern.findall(line)
                x, y = points[0] if points else (None, None)
                for next_x, next_y in points[1:]:
                    next_x = x if next_x == "*" else next_x
                    next_y = y if next_y == "*" else next_y
                    wires.append(pya.Box(int(x), int(y), int(next_x), int(next_y)))
                    x, y = next_x, next_y
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    match = component_pattern.search(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                elif "+ USE SIGNAL" in statement or "+ USE CLOCK" in statement:
                    for match in pin_pattern.finditer(statement):
                        x0, y0, x1, y1, x, y, orient = match.groups()
                        shape = pya.Box(int(x0), int(y0), int(x1), int(y1))
                        shape = shape.transformed(pya.Trans(orientations[orient]))
                        pins.append(shape.moved(int(x), int(y)))
                statement = ""
    if units != 1000 or die is None:
        sys.exit(f"[picture] error: {path} has no DIEAREA or units other than 1000")
    return die, components, pins, wires


def placement(x, y, orient, box):
    turn = pya.Trans(orientations[orient])
    turned = box.transformed(turn)
    return pya.Trans(pya.Vector(x - turned.left, y - turned.bottom)) * turn


# ------------------------------------------------------------------------------
# Partitions, SRAMs and cells of the level
# ------------------------------------------------------------------------------

die, components, pins, wires = read_def(level, True)

partitions = []
srams = []
top_cells = []
partition_cells = []


def collect(design_components, trans, cells, sram_labels):
    for name, master, x, y, orient in design_components:
        if master not in macros and os.path.isfile(os.path.join(kit_lef, f"{master}.lef")):
            read_lef(os.path.join(kit_lef, f"{master}.lef"))
        if master not in macros:
            sys.exit(f"[picture] error: no LEF size for {master} of {name}")
        kind = macros[master]["class"]
        if kind in hidden_classes:
            continue
        width, height = (round(value * 1000) for value in macros[master]["size"])
        box = pya.Box(0, 0, width, height)
        box = box.transformed(trans * placement(x, y, orient, box))
        if kind.startswith("BLOCK"):
            size = re.search(r"\d+x\d+", master).group(0)
            path = name[:-len("/u_macro")] if name.endswith("/u_macro") else name
            srams.append((box, master, [path, size] if sram_labels else [size]))
        else:
            cells.append(box)


for name, master, x, y, orient in components:
    if os.path.isfile(os.path.join(build_root, master, "6_final.def")):
        block_die, block_components, _, _ = read_def(master, False)
        trans = placement(x, y, orient, block_die)
        partitions.append((block_die.transformed(trans), name))
        collect(block_components, trans, partition_cells, False)

# Cells of a level that holds partitions get their own tint, and only the
# partitions' own pictures name their SRAMs in full.
partition_names = {name for _, name in partitions}
collect([item for item in components if item[0] not in partition_names], pya.Trans(),
        top_cells if partitions else partition_cells, not partitions)
print(f"[picture] {level}: {len(partitions)} partitions, {len(srams)} SRAMs, "
      f"{len(top_cells) + len(partition_cells)} cells, {len(pins)} pin shapes, "
      f"{len(wires)} wire segments")
if not top_cells and not partition_cells:
    sys.exit(f"[picture] error: no placed cells in {level}")

# ------------------------------------------------------------------------------
# Picture size and scale
# ------------------------------------------------------------------------------

# The picture fits 1200 x 900 px with a margin of 3% of the die's long side.
margin = round(0.03 * max(die.width(), die.height()))
extent = die.enlarged(margin, margin)
scale = min(1200 / extent.width(), 900 / extent.height())
image_width = round(extent.width() * scale)
image_height = round(extent.height() * scale)
pixel = 1 / scale

# ------------------------------------------------------------------------------
# Cell density tint
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)

# Cells are shown as the share of each bin that they cover, because single
# cells at this scale only draw noise. Bins are about 8 px and a whole number
# of 0.27 um rows.
row = 270
bin_size = max(row, round(8 * pixel / row) * row)
columns = die.width() // bin_size + 1
rows = die.height() // bin_size + 1
tint_levels = [0.04, 0.30, 0.60]

tint_styles = {
    "partition": [0xdde6f2, 0xbccde6, 0x97b0d6],
    "top":       [0xdcefd6, 0xb4dca8, 0x86c474],
}


def tint_layer(group, index):
    return layout.layer(10 + len(tint_levels) * list(tint_styles).index(group) + index, 0)


def bin_box(i, j):
    left = die.left + i * bin_size
    bottom = die.bottom + j * bin_size
    return pya.Box(left, bottom, left + bin_size, bottom + bin_size)


def tint(cells, group):
    covered = [[0] * columns for _ in range(rows)]
    for box in cells:
        columns_covered = range((box.left - die.left) // bin_size, (box.right - 1 - die.left) // bin_size + 1)
        rows_covered = range((box.bottom - die.bottom) // bin_size, (box.top - 1 - die.bottom) // bin_size + 1)
        for j in rows_covered:
            for i in columns_covered:
                covered[j][i] += (box & bin_box(i, j)).area()

    regions = [pya.Region() for _ in tint_levels]
    for j in range(rows):
        for i in range(columns):
            share = covered[j][i] / bin_size ** 2
            reached = [index for index, threshold in enumerate(tint_levels) if share >= threshold]
            if reached:
                regions[reached[-1]].insert(bin_box(i, j))
    for index, region in enumerate(regions):
        top.shapes(tint_layer(group, index)).insert(region.merged())


tint(partition_cells, "partition")
tint(top_cells, "top")

# ------------------------------------------------------------------------------
# Outlines, SRAMs and pins
# ------------------------------------------------------------------------------

sram_styles = {
    "fakeram_256x128": (0xe8913f, 0x7a4210),
    "fakeram_256x64":  (0xd9534f, 0x7a1c1a),
    "fakeram7_256x34": (0x9b6fc6, 0x4b2a70),
}
other_sram_style = (0x8c8c8c, 0x404040)

die_layer        = layout.layer(1, 0)
partition_layer  = layout.layer(2, 0)
outline_layer    = layout.layer(3, 0)
pin_layer        = layout.layer(4, 0)
plate_layer      = layout.layer(5, 0)
text_layer       = layout.layer(6, 0)
sram_layers      = {master: layout.layer(20 + index, 0) for index, master in enumerate(sram_styles)}
other_sram_layer = layout.layer(29, 0)

# Outlines are drawn as rings of a fixed pixel width, so that they keep their
# weight whatever the size of the level.
ring = round(3 * pixel)
top.shapes(die_layer).insert(pya.Region(die) - pya.Region(die.enlarged(-ring // 2, -ring // 2)))
for box, name in partitions:
    top.shapes(partition_layer).insert(box)
    top.shapes(outline_layer).insert(pya.Region(box) - pya.Region(box.enlarged(-ring, -ring)))
for box, master, _ in srams:
    top.shapes(sram_layers.get(master, other_sram_layer)).insert(box)

wire_layer = layout.layer(7, 0)
wire_half = round(0.5 * pixel)
wire_region = pya.Region([wire.enlarged(wire_half, wire_half) for wire in wires])
top.shapes(wire_layer).insert(wire_region.merged())

# Pins are grown to 3 px so that the edge groups can be seen.
pin_half = round(1.5 * pixel)
for box in pins:
    top.shapes(pin_layer).insert(pya.Box(box.center(), box.center()).enlarged(pin_half, pin_half))

# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

# The kit's only text generator has capitals alone, so the labels are in
# capitals.
generator = pya.TextGenerator.default_generator()
line_height = generator.dheight() / layout.dbu
line_pitch = 1.3


def lettering(lines, height, upright):
    magnification = pya.ICplxTrans(height / line_height)
    region = pya.Region()
    for index, line in enumerate(lines):
        text = generator.text(line, layout.dbu, 1.0).transformed(magnification)
        region += text.moved(-text.bbox().center().x, -round(index * line_pitch * height))
    region = region.moved(-region.bbox().center().x, -region.bbox().center().y)
    return region.transformed(pya.Trans(pya.Trans.R90)) if upright else region


def label(lines, box, largest, plate, keep_out):
    upright = box.height() > 1.5 * box.width()
    along = 0.85 * (box.height() if upright else box.width())
    across = 0.85 * (box.width() if upright else box.height())
    longest = max(generator.text(line, layout.dbu, 1.0).bbox().width() for line in lines)
    height = min(largest, along / longest * line_height, across / (len(lines) * line_pitch))
    centre = box.center()
    candidates = [centre]
    for j in range(1, 20):
        for i in range(1, 20):
            candidates.append(pya.Point(box.left + box.width() * i // 20,
                                        box.bottom + box.height() * j // 20))
    candidates.sort(key=lambda point: point.distance(centre))

    # Partition labels take the free spot nearest the centre and shrink to
    # at most half size before they are allowed to cover an SRAM.
    while True:
        region = lettering(lines, height, upright)
        gap = round(0.3 * height)
        for point in candidates:
            backing = region.bbox().enlarged(gap, gap).moved(point - pya.Point(0, 0))
            if box.contains(backing.p1) and box.contains(backing.p2) and \
               not any(backing.overlaps(other) for other in keep_out):
                break
        else:
            if height > largest / 2:
                height *= 0.85
                continue
            print(f"[picture] note: label {lines[0]} covers an SRAM")
            point = centre
        break

    region = region.moved(point - pya.Point(0, 0))
    if plate:
        top.shapes(plate_layer).insert(region.bbox().enlarged(gap, gap))
    top.shapes(text_layer).insert(region)


sram_boxes = [box for box, _, _ in srams]
for box, name in partitions:
    label([name], box, 15 * pixel, True, sram_boxes)
for box, _, lines in srams:
    label(lines, box, 14 * pixel, False, [])

# ------------------------------------------------------------------------------
# View and image
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def style(layer_index, fill, frame, width):
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


# Layers lower in the list are drawn over those above them.
style(wire_layer, 0xdfe1e4, 0xdfe1e4, 0)
style(partition_layer, 0xf3f5f9, 0xf3f5f9, 0)
for group, colours in tint_styles.items():
    for index, colour in enumerate(colours):
        style(tint_layer(group, index), colour, colour, 0)
for master, (fill, frame) in sram_styles.items():
    style(sram_layers[master], fill, frame, 2)
style(other_sram_layer, *other_sram_style, 2)
style(outline_layer, 0x1f3a60, 0x1f3a60, 0)
style(die_layer, 0x202020, 0x202020, 0)
style(pin_layer, 0xc00000, 0xc00000, 0)
style(plate_layer, 0xffffff, 0x1f3a60, 1)
style(text_layer, 0x101010, 0x101010, 0)

view.max_hier()
os.makedirs(image_dir, exist_ok=True)
image = os.path.join(image_dir, f"{level}.png")
view.save_image_with_options(image, image_width, image_height, 0, 2, 0,
                             extent.to_dtype(layout.dbu), False)
print(f"[picture] {image} written, {image_width} x {image_height} px")
