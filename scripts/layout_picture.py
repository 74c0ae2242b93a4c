# usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG [WIDTH_PIXELS] [EXTRA_LEF ...]
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
picture = sys.argv[2]
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 720
extra_lefs = sys.argv[4:]
if not def_file.endswith(".def"):
    sys.exit(f"layout_picture: {def_file} is not a DEF")

# macro sizes and classes from the LEFs
# The design's own abstracts come as extra LEFs, and their blocks are drawn
# as partitions. Blocks from the kit are memories.
platform_lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef")))
masters = {}
for lef in [lef for lef in platform_lefs if "tech" not in os.path.basename(lef)] + extra_lefs:
    name = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "own": lef in extra_lefs}
            elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None

# DEF sections as statements
sections = {"COMPONENTS": [], "PINS": []}
dbu_per_micron = 1000.0
die_points = []
with open(def_file) as text:
    section = None
    statement = []
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                die_points = [(int(numbers[i]), int(numbers[i + 1])) for i in range(0, len(numbers) - 1, 2)]
            elif words[0] in sections:
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        for word in words:
            if word == ";":
                sections[section].append(statement)
                statement = []
            elif word.endswith(";"):
                statement.append(word[:-1])
                sections[section].append(statement)
                statement = []
            else:
                statement.append(word)

if len(die_points) == 2:
    (x1, y1), (x2, y2) = die_points
    die_points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
if len(die_points) < 4:
    sys.exit(f"layout_picture: no DIEAREA in {def_file}")

# the picture is drawn in the DEF's own units
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("picture")
die = db.Polygon([db.Point(x, y) for x, y in die_points])
die_box = die.bbox()
micron = dbu_per_micron


def layer(number):
    return layout.layer(number, 0)


outline_layer = layer(1)
cell_layer = layer(2)
memory_layer = layer(3)
partition_layer = layer(4)
pin_layer = layer(5)
dark_text_layer = layer(6)
light_text_layer = layer(7)
halo_layer = layer(8)
spare_layer = layer(9)
top.shapes(outline_layer).insert(die)

# Text and pin markers are sized in pixels, so that they stay legible at
# any die size.
margin = 0.04 * die_box.width()
view_box = die_box.enlarged(int(margin), int(margin))
pixel = view_box.width() / width_pixels
height_pixels = round(view_box.height() / pixel)

# components
orientations_turned = {"E", "W", "FE", "FW"}
partitions = []
memories = []
spare_clusters = {}
cell_count = 0
for words in sections["COMPONENTS"]:
    if len(words) < 3 or words[0] != "-":
        continue
    instance, master_name = words[1], words[2]
    status = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if not status:
        continue
    master = masters.get(master_name)
    if master is None or master["size"] is None:
        sys.exit(f"layout_picture: no LEF gives the size of {master_name} ({instance})")
    at = status[0]
    x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
    width, height = (round(size * micron) for size in master["size"])
    if orientation in orientations_turned:
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master["class"].startswith("BLOCK"):
        if master["own"]:
            partitions.append((instance, master_name, box))
            top.shapes(partition_layer).insert(box)
        else:
            memories.append((instance, master_name, box))
            top.shapes(memory_layer).insert(box)
    elif master["class"].startswith("CORE") and master["class"] not in ("CORE SPACER", "CORE WELLTAP"):
        top.shapes(cell_layer).insert(box)
        cell_count += 1
        cluster = re.match(r"spare_c\d+", instance)
        if cluster:
            spare_clusters[cluster.group(0)] = spare_clusters.get(cluster.group(0), db.Box()) + box

# A spare cluster is one row high, under a pixel, so it is drawn at least
# three pixels tall.
for box in spare_clusters.values():
    grow = max(0, round((3 * pixel - box.height()) / 2))
    top.shapes(spare_layer).insert(box.enlarged(round(pixel / 2), grow))

# pins
transforms = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}
pins = []
for words in sections["PINS"]:
    if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
        continue
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        continue
    name = words[1].replace("\\", "")
    ports = [[]]
    i = 2
    while i < len(words):
        if words[i] == "PORT":
            ports.append([])
        elif words[i] in ("LAYER", "POLYGON"):
            points = []
            i += 1
            while i < len(words) and words[i] != "+":
                if words[i] == "(":
                    points.append(db.Point(int(words[i + 1]), int(words[i + 2])))
                    i += 3
                i += 1
            if len(points) > 1:
                ports[-1].append(db.Polygon(points).bbox() if len(points) > 2 else db.Box(points[0], points[1]))
            continue
        elif words[i] in ("PLACED", "FIXED", "COVER"):
            place = db.Trans(transforms.get(words[i + 5], db.Trans.R0), db.Vector(int(words[i + 2]), int(words[i + 3])))
            for shape in ports[-1]:
                pins.append((name, shape.transformed(place)))
            i += 5
        i += 1

# pin groups by die edge
# Each pin is moved to the nearest outline edge and drawn there as a marker
# outside the die, a few pixels deep, because real pins are far below one
# pixel.
die_edges = list(die.each_edge())
marker_depth = 5 * pixel
marker_width = max(1.2 * pixel, 0.1 * micron)
groups = {}
for name, shape in pins:
    centre = shape.center()
    edge_index = min(range(len(die_edges)), key=lambda k: die_edges[k].euclidian_distance(centre))
    groups.setdefault(edge_index, []).append((name, centre))

group_spans = []
for edge_index, members in groups.items():
    edge = die_edges[edge_index]
    horizontal = edge.dy() == 0
    middle = edge.p1 + (edge.p2 - edge.p1) * 0.5
    probe = db.Point(middle.x, middle.y + 2) if horizontal else db.Point(middle.x + 2, middle.y)
    outward = -1 if die.inside(probe) else 1
    for name, centre in members:
        if horizontal:
            y = edge.p1.y
            marker = (centre.x - marker_width / 2, y, centre.x + marker_width / 2, y + outward * marker_depth)
        else:
            x = edge.p1.x
            marker = (x, centre.y - marker_width / 2, x + outward * marker_depth, centre.y + marker_width / 2)
        top.shapes(pin_layer).insert(db.Box(*(round(value) for value in marker)))
    group_spans.append((edge_index, horizontal, outward, members))

# labels
generator = db.TextGenerator.default_generator()
text_height = max(18.0, width_pixels / 40.0) * pixel
text_scale = text_height / (generator.height() * generator.dbu() * micron)


def text_region(string, centre):
    region = db.Region()
    lines = string.split("\n")
    pitch = 1.3 * text_height
    for number, line in enumerate(lines):
        text = generator.text(line, layout.dbu, text_scale)
        box = text.bbox()
        y = centre.y + ((len(lines) - 1) / 2 - number) * pitch
        region += text.moved(round(centre.x - box.center().x), round(y - box.center().y))
    return region


labels = db.Region()


def label(string, centre, text_layer):
    text = text_region(string, centre)
    labels.insert(text)
    top.shapes(text_layer).insert(text)
    if text_layer == dark_text_layer:
        top.shapes(halo_layer).insert(text.sized(round(1.5 * pixel)))


for instance, master_name, box in partitions:
    number = re.findall(r"\d+", instance)
    kind = master_name.split("_")[-1]
    label(f"{kind} {number[-1]}" if number else kind, box.center(), light_text_layer)

# memory label beside the largest row of them, on one line or two, where it
# stays inside the die and clears every macro
if memories:
    rows = {}
    for instance, master_name, box in memories:
        rows.setdefault((box.bottom, master_name), []).append(box)
    (_, master_name), row = max(rows.items(), key=lambda item: len(item[1]))
    row_box = db.Box()
    for box in row:
        row_box += box
    kind = "register files" if "regfile" in master_name else "memories"
    blocked = db.Region([box for _, _, box in partitions + memories])
    placed = False
    for string in (kind, kind.replace(" ", "\n")):
        for side in (-1, 1):
            trial = text_region(string, db.Point(0, 0)).bbox()
            gap = 0.6 * text_height + trial.height() / 2
            y = row_box.bottom - gap if side < 0 else row_box.top + gap
            centre = db.Point(row_box.center().x, round(y))
            trial = trial.moved(centre.x, centre.y).enlarged(round(pixel), round(pixel))
            if (db.Region(trial) - db.Region(die)).is_empty() and not blocked.interacting(db.Region(trial)):
                label(string, centre, dark_text_layer)
                placed = True
                break
        if placed:
            break

# Pin groups are named after their widest bus, without its last field
# (s_axis_tdata gives s_axis), and only where the outline leaves room
# outside the edge, as in a notch.
pin_markers = db.Region(top.shapes(pin_layer))
for edge_index, horizontal, outward, members in sorted(group_spans, key=lambda group: -len(group[3])):
    buses = {}
    for name, _ in members:
        bus = re.sub(r"\[\d+\]$", "", name)
        buses[bus] = buses.get(bus, 0) + 1
    widest = max(buses, key=buses.get)
    parts = widest.split("_")
    string = "_".join(parts[:-1]) if len(parts) > 2 else widest
    trial = text_region(string, db.Point(0, 0)).bbox()
    low = min(centre.x if horizontal else centre.y for _, centre in members)
    high = max(centre.x if horizontal else centre.y for _, centre in members)
    edge = die_edges[edge_index]
    gap = marker_depth + 0.8 * text_height
    if horizontal:
        centre = db.Point(round((low + high) / 2), round(edge.p1.y + outward * (gap + trial.height() / 2)))
    else:
        centre = db.Point(round(edge.p1.x + outward * (gap + trial.width() / 2)), round((low + high) / 2))
    trial = trial.moved(centre.x - trial.center().x, centre.y - trial.center().y)
    others = pin_markers + labels.sized(round(pixel))
    clear = not die.touches(db.Polygon(trial)) and not others.interacting(db.Region(trial))
    if die_box.contains(trial.p1) and die_box.contains(trial.p2) and clear:
        label(string, centre, dark_text_layer)

# rendering
colours = [
    (outline_layer, 0xf3f3f0, 0x303030, 2),
    (cell_layer, 0xb9bfc7, 0xb9bfc7, 0),
    (spare_layer, 0x1f9e4a, 0x0f5e2a, 1),
    (memory_layer, 0xe0892b, 0x8a4a0a, 1),
    (partition_layer, 0x3f6fae, 0x1d3c66, 1),
    (pin_layer, 0xc8202a, 0xc8202a, 0),
    (halo_layer, 0xf3f3f0, 0xf3f3f0, 0),
    (dark_text_layer, 0x202020, 0x202020, 0),
    (light_text_layer, 0xffffff, 0xffffff, 0),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for layer_index, fill, frame, line_width in colours:
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(picture, width_pixels, height_pixels, 0, 2, 0, db.DBox(view_box) * layout.dbu, False)
if not os.path.exists(picture):
    sys.exit(f"layout_picture: no picture written for {def_file}")
print(f"{picture}: {width_pixels} x {height_pixels} pixels, {cell_count} cells, "
      f"{len(spare_clusters)} spare clusters, {len(partitions)} partitions, {len(memories)} memories, "
      f"{len(pins)} pins in {len(groups)} groups")
