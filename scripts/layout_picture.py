# klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd lefs="tech.lef cells.lef ..." -rd png=X.png [-rd title=TEXT]
import re
import pya

picture_height = 800
margin = 8
legend_gap = 14
swatch = 10
line_height = 16
character_width = 8

palette = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948, 0xb07aa1, 0xff9da7,
           0x9c755f, 0x17becf, 0xbcbd22, 0x8c564b]
top_colour = 0xc4c4c4
clock_colour = 0x303030
macro_colour = 0x303030
region_colour = 0x000000
eco_colour = 0xc00000


# cell sizes
sizes = {}
for lef in lefs.split():
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None


# the DEF is read as text and only up to its nets, which takes seconds where the LEF/DEF reader
# takes half a minute, and keeps soft blockages apart from hard ones
def points(statement):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]


def boxes(statement):
    corners = points(statement)
    return [pya.Box(pya.Point(*corners[i]), pya.Point(*corners[i + 1])) for i in range(0, len(corners) - 1, 2)]


design_name = ""
units = 1000
die = pya.Box()
components = []
regions = []
blockages = []
section = None
statement = ""
with open(globals()["def"]) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design_name = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                for corner in points(line):
                    die += pya.Point(*corner)
            elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "NETS":
                break
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        if section == "COMPONENTS":
            components.append(statement)
        elif section == "REGIONS":
            regions.extend(boxes(statement))
        elif re.match(r"\s*-\s+PLACEMENT\b", statement) and not re.search(r"\+\s*(SOFT|PARTIAL)\b", statement):
            blockages.extend(boxes(statement))
        statement = ""


# standard cells by unit
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
unit_cells = {}
macros = []
for statement in components:
    words = statement.split()
    name, master = words[1], words[2]
    found = placement.search(statement)
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes or not found:
        continue
    x, y = int(found.group(1)), int(found.group(2))
    width, height = (round(size * units) for size in sizes[master])
    if found.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    hierarchy = re.split(r"(?<!\\)/", name)
    if master.startswith("fake"):
        macros.append((hierarchy, box))
    elif hierarchy[0].startswith("u_"):
        unit_cells.setdefault(hierarchy[0], []).append(box)
    elif name.startswith(("clkbuf_", "clkload")):
        unit_cells.setdefault("clock tree", []).append(box)
    else:
        unit_cells.setdefault("top level", []).append(box)

named_units = sorted((unit for unit in unit_cells if unit.startswith("u_")), key=lambda unit: -len(unit_cells[unit]))
colours = {unit: palette[index % len(palette)] for index, unit in enumerate(named_units)}
colours["top level"] = top_colour
colours["clock tree"] = clock_colour
legend_units = named_units + [unit for unit in ("top level", "clock tree") if unit in unit_cells]


# one outline for each group of touching ECO column blockages
eco_columns = []
for blockage in sorted((pya.Box(box) for box in blockages), key=lambda box: (box.bottom, box.left)):
    touching = [group for group in eco_columns if group.enlarged(units // 2, units // 2).overlaps(blockage)]
    for group in touching:
        blockage += group
        eco_columns.remove(group)
    eco_columns.append(blockage)


# macro names, without the wrapper level that every macro shares
paths = [hierarchy for hierarchy, box in macros]
while len(paths) > 1 and all(len(path) > 1 and path[-1] == paths[0][-1] for path in paths):
    paths = [path[:-1] for path in paths]
macro_labels = []
for path, (hierarchy, box) in zip(paths, macros):
    label = "/".join(path)
    if len(label) > 14:
        label = next((part for part in reversed(path) if part.startswith("u_")), path[-1])
    macro_labels.append((label.replace("\\", ""), box))


# frame, with the legend east of the die
scale = (picture_height - 2 * margin) / die.height()
pixel = 1 / scale
legend = [(None, globals().get("title") or design_name),
          (None, "%.1f x %.1f um" % (die.width() / units, die.height() / units)), (None, "")]
legend += [(("unit", unit), unit) for unit in legend_units] + [(None, "")]
if macros:
    legend.append(("macro", "SRAM"))
if regions:
    legend.append(("region", "bus register region"))
if eco_columns:
    legend.append(("eco", "ECO columns"))
legend_width = swatch + 6 + character_width * max(len(text) for key, text in legend)
frame = die.enlarged(round(margin * pixel), round(margin * pixel))
frame.right = die.right + round((legend_gap + legend_width + margin) * pixel)
picture_width = round(frame.width() * scale)

picture = pya.Layout()
picture.dbu = 1 / units
top = picture.create_cell("picture")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = picture.layer(len(layers) + 1, 0)
    return top.shapes(layers[key])


for unit in legend_units:
    for box in unit_cells[unit]:
        layer(("unit", unit)).insert(box)
layer("outline").insert(die)
for box in regions:
    layer("region").insert(box)
for box in eco_columns:
    layer("eco").insert(box)
for label, box in macro_labels:
    layer("macro").insert(box)


# legend
x = die.right + round(legend_gap * pixel)
y = die.top - round(line_height / 2 * pixel)
for key, entry in legend:
    text_x = x
    if key:
        half = round(swatch / 2 * pixel)
        layer(key).insert(pya.Box(x, y - half, x + 2 * half, y + half))
        text_x = x + round((swatch + 6) * pixel)
    if entry:
        text = pya.Text(entry, pya.Trans(pya.Point(text_x, y)))
        text.valign = pya.Text.VAlignCenter
        layer("text").insert(text)
    y -= round(line_height * pixel)


# drawing
def show(view, index, colour, fill=None, width=1, hollow=False):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.frame_color = 0xff000000 | colour
    properties.fill_color = 0xff000000 | (colour if fill is None else fill)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def new_view(layout):
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", "0")
    view.set_config("text-color", "#000000")
    return view


# layers listed later are drawn on top. Texts take the text colour, and their layer colour goes to
# the origin marks, which are drawn white to hide them.
view = new_view(picture)
for unit in legend_units:
    show(view, layers[("unit", unit)], colours[unit])
show(view, layers["outline"], 0x000000, hollow=True)
if macros:
    show(view, layers["macro"], macro_colour, fill=0xeeeeee, width=2)
if regions:
    show(view, layers["region"], region_colour, width=2, hollow=True)
if eco_columns:
    show(view, layers["eco"], eco_colour, width=2, hollow=True)
show(view, layers["text"], 0xffffff)
view.max_hier()
view.zoom_box(pya.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units))
image = view.get_pixels_with_options(picture_width, picture_height)


# macro labels
# the fixed font of the view cannot turn, so each label is drawn on its own, cropped, and copied into
# the picture upright or turned to read up a tall macro
def label_pixels(label):
    layout = pya.Layout()
    layout.dbu = 0.01
    index = layout.layer(1, 0)
    width = character_width * len(label) + 8
    text = pya.Text(label, pya.Trans(pya.Point(200, 0)))
    text.valign = pya.Text.VAlignCenter
    cell = layout.create_cell("label")
    cell.shapes(index).insert(text)
    # a text alone gives the cell no extent, and the view then draws nothing
    cell.shapes(index).insert(pya.Box(0, -1000, width * 100, 1000))
    view = new_view(layout)
    show(view, index, 0xffffff)
    view.max_hier()
    view.zoom_box(pya.DBox(0, -10, width, 10))
    pixels = view.get_pixels_with_options(width, 20)
    ink = [(x, y) for y in range(pixels.height()) for x in range(pixels.width())
           if pixels.pixel(x, y) & 0xffffff != 0xffffff]
    left, right = min(x for x, y in ink), max(x for x, y in ink)
    upper, lower = min(y for x, y in ink), max(y for x, y in ink)
    return [(x - left, y - upper) for x, y in ink], right - left + 1, lower - upper + 1


def pixel_box(box):
    return (round((box.left - frame.left) * scale), round((frame.top - box.top) * scale),
            round((box.right - frame.left) * scale), round((frame.top - box.bottom) * scale))


# pixel boxes run left, upper, right, lower, with y counted down the picture
die_left, die_upper, die_right, die_lower = pixel_box(die)
taken = []
for label, box in macro_labels:
    ink, width, height = label_pixels(label)
    left, upper, right, lower = pixel_box(box)
    upright = width + 4 <= right - left or not (width + 4 <= lower - upper and height + 4 <= right - left)
    tag_width, tag_height = (width + 4, height + 4) if upright else (height + 4, width + 4)
    tag_left = min(max((left + right - tag_width) // 2, die_left + 2), die_right - 2 - tag_width)
    for step in [0] + [sign * step for step in range(1, 8) for sign in (-1, 1)]:
        tag_upper = (upper + lower - tag_height) // 2 + step * (tag_height + 2)
        tag_upper = min(max(tag_upper, die_upper + 2), die_lower - 2 - tag_height)
        tag = (tag_left, tag_upper, tag_left + tag_width, tag_upper + tag_height)
        if not any(tag[0] < other[2] and other[0] < tag[2] and tag[1] < other[3] and other[1] < tag[3]
                   for other in taken):
            break
    taken.append(tag)
    for x in range(tag[0], tag[2]):
        for y in range(tag[1], tag[3]):
            edge = x in (tag[0], tag[2] - 1) or y in (tag[1], tag[3] - 1)
            image.set_pixel(x, y, 0xff808080 if edge else 0xffffffff)
    for x, y in ink:
        if upright:
            image.set_pixel(tag[0] + 2 + x, tag[1] + 2 + y, 0xff000000)
        else:
            image.set_pixel(tag[0] + 2 + y, tag[3] - 3 - x, 0xff000000)

image.write_png(png)
