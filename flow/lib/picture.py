# Layout picture of a placed or routed block, for runs/
# Usage: klayout -zz -rd layout=X.def -rd facts=X.facts -rd lefs="a.lef b.lef"
#   -rd partitions="cca_radio" -rd png=X.png -rd pixels=800 -r picture.py
import re
import pya

# layout and facts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = True
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.special_routing_datatype = 20
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()
dbu = source.dbu


def box(values):
    x1, y1, x2, y2 = (float(value) for value in values)
    return pya.DBox(x1, y1, x2, y2).to_itype(dbu)


die = core = None
rows = pya.Region()
cells = pya.Region()
macros = []
pins = pya.Region()
ports = []
blockages = pya.Region()
with open(facts) as lines:
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            die = box(fields[1:])
        elif kind == "core":
            core = box(fields[1:])
        elif kind == "row":
            rows.insert(box(fields[1:]))
        elif kind == "cell":
            cells.insert(box(fields[1:]))
        elif kind == "macro":
            macros.append((fields[1], fields[2], box(fields[3:])))
        elif kind == "macro_pin":
            pins.insert(box(fields[3:]))
        elif kind == "port":
            ports.append((fields[1], box(fields[3:])))
            pins.insert(box(fields[3:]))
        elif kind in ("blockage", "obstruction"):
            blockages.insert(box(fields[-4:]))

# picture layers, from the bottom of the drawing up
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell(top.name)
styles = []
SOLID, HOLLOW, DOTTED, HATCHED, CROSSED = 0, 1, 2, 5, 12


def layer(name, fill, frame, pattern, width=1, line_style=0):
    index = picture.layer(len(styles) + 1, 0, name)
    styles.append((index, name, fill, frame, pattern, width, line_style))
    return index


die_layer = layer("die", 0xffffff, 0x000000, HOLLOW)
rowless_layer = layer("rowless", 0xe07070, 0xe07070, HATCHED, 0)
lower_layer = layer("M2 M3", 0xd6e2ee, 0xd6e2ee, SOLID, 0)
cell_layer = layer("cells", 0xa8a8a8, 0xa8a8a8, SOLID, 0)

# The wires above M3 are drawn dotted over the cells. M2 and M3 go under
# them, since they mostly run inside the rows and would hide them.
horizontal_layer = layer("M4 M6", 0x8fb4e0, 0x8fb4e0, DOTTED, 1, 1)
vertical_layer = layer("M5 M7", 0xe8a868, 0xe8a868, DOTTED, 1, 1)
wire_layers = {"M2": lower_layer, "M3": lower_layer, "M4": horizontal_layer,
               "M5": vertical_layer, "M6": horizontal_layer, "M7": vertical_layer}

partition_masters = partitions.split()
macro_colors = [(0x2e8b57, 0xd5efdf), (0x7b3fa0, 0xeadcf3), (0xc06000, 0xf8e3cc), (0x8b6914, 0xf3ebcf)]
macro_layers = {}
for master in sorted({master for _, master, _ in macros}, key=lambda name: (name not in partition_masters, name)):
    if master in partition_masters:
        macro_layers[master] = layer(master, 0xdce9f7, 0x1f4e8c, SOLID, 3)
    else:
        frame, fill = macro_colors[sum(name not in partition_masters for name in macro_layers) % len(macro_colors)]
        macro_layers[master] = layer(master, fill, frame, SOLID, 2)

blockage_layer = layer("blockage", 0xc00000, 0xc00000, CROSSED, 2)
pin_layer = layer("pins", 0xd0007f, 0xd0007f, SOLID, 0)
text_layer = layer("text", 0x000000, 0x000000, SOLID, 0)

# cells and wires
# Only the wires of the block's own cell are drawn: no supply (".SUPPLY")
# and no vias, which at this scale would hide the wires.
cell.shapes(die_layer).insert(die)
cell.shapes(cell_layer).insert(cells.merged())
wired = set()
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name in wire_layers and not top.shapes(index).is_empty():
        cell.shapes(wire_layers[name]).insert(pya.Region(top.shapes(index)))
        wired.add(name)

# macros
macro_boxes = pya.Region()
for name, master, placement in macros:
    cell.shapes(macro_layers[master]).insert(placement)
    macro_boxes.insert(placement)

# keep-out
# The core without rows and macros holds the macros' halos, the keep-out and
# any bare channel. The obstructions along the SRAMs' pin edges are 72 nm
# wide and show as lines.
rowless = (pya.Region(core) - rows - macro_boxes).merged().sized(-1).sized(1)
cell.shapes(rowless_layer).insert(rowless)
cell.shapes(blockage_layer).insert(blockages.merged())

# Pin marks, text and legend are sized in pixels of the picture and go to a
# cell of their own. They are drawn twice, first at a guess of the scale and
# then at the scale that fits the whole picture to the size asked for.
pixels = int(pixels)
text_pixels = 12
label_pixels = 10
margin_pixels = 12
tall = die.height() > die.width()
notes = picture.create_cell("notes")
cell.insert(pya.CellInstArray(notes.cell_index(), pya.Trans()))
generator = pya.TextGenerator.default_generator()
advance = generator.dwidth() / generator.dheight()


def text(string, height, x, y, anchor="centre", rotate=False):
    glyphs = generator.text(string, dbu, height * micron / generator.dheight())
    if rotate:
        glyphs.transform(pya.Trans(pya.Trans.R90, 0, 0))
    shape = glyphs.bbox()
    target = pya.DPoint(x, y).to_itype(dbu)
    if anchor == "centre":
        offset = target - shape.center()
    elif anchor == "left":
        offset = target - pya.Point(shape.left, shape.center().y)
    elif anchor == "right":
        offset = target - pya.Point(shape.right, shape.center().y)
    else:
        offset = target - pya.Point(shape.center().x, shape.top)
    notes.shapes(text_layer).insert(glyphs.moved(offset))


def text_length(string, height):
    return len(string) * height * micron * advance


def edge_of(placement):
    distances = {"west": placement.left - die.left, "east": die.right - placement.right,
                 "south": placement.bottom - die.bottom, "north": die.top - placement.top}
    return min(distances, key=distances.get)


def word_of(name):
    words = re.findall(r"[a-z]+", name.lower())
    return "_".join(words[:2]) if len(words[0]) == 1 and len(words) > 1 else words[0]


counts = {}
for _, master, _ in macros:
    counts[master] = counts.get(master, 0) + 1
entries = [(index, f"{'partition' if master in partition_masters else 'SRAM'} {master} ({counts[master]})")
           for master, index in macro_layers.items()]
entries.append((cell_layer, "standard cells"))
for index, names in ((horizontal_layer, ("M4", "M6")), (vertical_layer, ("M5", "M7")), (lower_layer, ("M2", "M3"))):
    present = [name for name in names if name in wired]
    if present:
        entries.append((index, ", ".join(present) + (" wires, under cells" if index == lower_layer else " wires")))
entries.append((pin_layer, "pins"))
if not rowless.is_empty():
    entries.append((rowless_layer, "no rows (halos, channels)"))
if not blockages.is_empty():
    entries.append((blockage_layer, "keep-out, routing blockages"))

# Ports are taken along each edge in order and grouped by the first word of
# their names, a new group starting at a gap of 10 um.
groups = []
for edge in ("west", "east", "south", "north"):
    along_x = edge in ("south", "north")
    placed = sorted((placement.center().x if along_x else placement.center().y, name)
                    for name, placement in ports if edge_of(placement) == edge)
    for position, name in placed:
        word = word_of(name)
        last = groups[-1] if groups else None
        if last and last[0] == edge and last[1] == word and position - last[3] < 10 / dbu:
            last[3] = position
            last[4] += 1
        else:
            groups.append([edge, word, position, position, 1])


def annotate():
    notes.clear()

    # pins
    # A pin is a few tens of nanometres, so each is grown to a few pixels and
    # clipped to its owner, which leaves a bar along every pin edge.
    grown = pins.sized(int(2.5 * micron / dbu))
    marks = (grown & pya.Region(die)) - macro_boxes + (grown & macro_boxes)
    notes.shapes(pin_layer).insert(marks.merged())

    # macro names, where they fit along the macro
    for name, master, placement in macros:
        label = name[:-len("/u_mem")].split("/")[-1] if name.endswith("/u_mem") else name
        height = text_pixels if master in partition_masters else label_pixels
        along = max(placement.width(), placement.height()) * dbu
        across = min(placement.width(), placement.height()) * dbu
        if text_length(label, height) < 0.9 * along and height * micron < 0.8 * across:
            centre = placement.center()
            text(label, height, centre.x * dbu, centre.y * dbu, rotate=placement.height() > placement.width())

    # port groups, the larger first, each labelled outside its edge unless
    # the label comes near one already there
    claimed = {}
    gap = margin_pixels * 0.5 * micron
    for edge, word, first, last, count in sorted(groups, key=lambda group: -group[4]):
        label = word + "_*"
        middle = (first + last) / 2 * dbu
        if edge in ("west", "east"):
            half = 1.5 * label_pixels * micron
        else:
            half = 0.6 * text_length(label, label_pixels) + label_pixels * micron
        if any(low < middle + half and middle - half < high for low, high in claimed.get(edge, [])):
            continue
        claimed.setdefault(edge, []).append((middle - half, middle + half))
        if edge == "west":
            text(label, label_pixels, die.left * dbu - gap, middle, "right")
        elif edge == "east":
            text(label, label_pixels, die.right * dbu + gap, middle, "left")
        elif edge == "south":
            text(label, label_pixels, middle, die.bottom * dbu - gap, "below")
        else:
            text(label, label_pixels, middle, die.top * dbu + gap + label_pixels * micron)

    # legend, beside a tall block and under a wide one
    swatch = text_pixels * micron
    line = 1.7 * swatch
    drawn = cell.dbbox()
    if tall:
        x = drawn.right + 2 * margin_pixels * micron
        y = die.top * dbu - swatch
        for index, label in entries:
            notes.shapes(index).insert(pya.DBox(x, y, x + swatch, y + swatch).to_itype(dbu))
            text(label, text_pixels, x + 1.6 * swatch, y + swatch / 2, "left")
            y -= line
    else:
        column = max(1.6 * swatch + text_length(label, text_pixels) for _, label in entries) + 2 * margin_pixels * micron
        columns = max(1, int((drawn.width() + margin_pixels * micron) / column))
        y = drawn.bottom - margin_pixels * micron - swatch
        for number, (index, label) in enumerate(entries):
            x = drawn.left + (number % columns) * column
            y_row = y - (number // columns) * line
            notes.shapes(index).insert(pya.DBox(x, y_row, x + swatch, y_row + swatch).to_itype(dbu))
            text(label, text_pixels, x + 1.6 * swatch, y_row + swatch / 2, "left")
    return cell.dbbox().enlarged(margin_pixels * micron, margin_pixels * micron)


micron = max(die.width(), die.height()) * dbu / pixels
extent = annotate()
micron = max(extent.width(), extent.height()) / pixels
extent = annotate()

# drawing
# The view draws its last layer on top.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, name, fill, frame, pattern, width, line_style in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

scale = pixels / max(extent.width(), extent.height())
image_width = round(extent.width() * scale)
image_height = round(extent.height() * scale)
view.save_image_with_options(png, image_width, image_height, 0, 2, 0, extent, False)
print(f"picture {png}: {image_width} x {image_height} px, {1 / scale:.3f} um a pixel")
