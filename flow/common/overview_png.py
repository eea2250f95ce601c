import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

top_file, partition_file, output, width = sys.argv[1:5]
strap_layers = sys.argv[5:]
width = int(width)

orientations = {
    "R0": kdb.Trans.R0,
    "R90": kdb.Trans.R90,
    "R180": kdb.Trans.R180,
    "R270": kdb.Trans.R270,
    "MX": kdb.Trans.M0,
    "MY": kdb.Trans.M90,
    "MXR90": kdb.Trans.M45,
    "MYR90": kdb.Trans.M135,
}


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def placement(inst):
    transform = inst.getTransform()
    x, y = transform.getOffset()
    return kdb.Trans(kdb.Vector(x, y)) * kdb.Trans(orientations[transform.getOrient()])


def outline(master):
    return kdb.Box(0, 0, master.getWidth(), master.getHeight())


def text(string, size, x, y, halign):
    shape = kdb.Text(string, kdb.Trans(kdb.Vector(round(x), round(y))))
    shape.size = round(size)
    shape.halign = halign
    shape.valign = kdb.VAlign.VAlignCenter
    return shape


top = read_block(top_file)
partition = read_block(partition_file)
die = box(top.getDieArea())
layout_dbu = 1 / top.getDbUnitsPerMicron()

# STANDARD-CELL ROWS
rows = kdb.Region([box(row.getBBox()) for row in top.getRows()])

# PARTITIONS AND SRAMS
partition_srams = [
    (placement(inst), outline(inst.getMaster())) for inst in partition.getInsts() if inst.getMaster().isBlock()
]
partitions = []
srams = kdb.Region()
for inst in top.getInsts():
    master = inst.getMaster()
    if master.getName() == partition.getName():
        if outline(master) != box(partition.getDieArea()):
            raise SystemExit(f"{inst.getName()}: the outline in {partition_file} differs from the view in {top_file}")
        boxes = [placement(inst) * transform * sram for transform, sram in partition_srams]
        partitions.append((inst.getName(), placement(inst) * outline(master), boxes))
        srams.insert(boxes)
    elif master.isBlock():
        srams.insert(placement(inst) * outline(master))
if not partitions:
    raise SystemExit(f"no instance of {partition.getName()} in {top_file}")

# PARTITION LABELS
# Each name sits on a plate in the partition's band without SRAMs.
label_size = 0.055 * die.width()
character_width = 0.92                  # of the text size, for the view's font 2
labels = []
plates = kdb.Region()
for name, area, boxes in partitions:
    south = min(sram.bottom for sram in boxes) - area.bottom
    north = area.top - max(sram.top for sram in boxes)
    y = area.bottom + south / 2 if south >= north else area.top - north / 2
    labels.append(text(name, label_size, area.center().x, y, kdb.HAlign.HAlignCenter))
    half_width = len(name) * character_width * label_size / 2 + label_size / 3
    half_height = 0.7 * label_size
    plates.insert(kdb.Box(area.center().x - half_width, y - half_height, area.center().x + half_width, y + half_height))

# LEGEND
entry_size = 0.045 * die.width()
legend_x = die.right + 2 * entry_size
entries = [
    ("partitions", f"{partition.getName()} ({len(partitions)})"),
    ("srams", f"SRAM ({srams.count()})"),
    ("rows", "top cell rows"),
    ("straps", f"{'/'.join(strap_layers)} straps"),
]
notes = [
    "straps drawn thin,",
    "hidden by macros",
    "",
    f"{die.width() * layout_dbu:.1f} x {die.height() * layout_dbu:.1f} um",
]
swatches = {}
legend = []
for index, (key, string) in enumerate(entries):
    y = die.top - entry_size * (1 + 2.2 * index)
    swatches[key] = kdb.Box(legend_x, y - entry_size / 2, legend_x + 2 * entry_size, y + entry_size / 2)
    legend.append(text(string, entry_size, legend_x + 2.6 * entry_size, y, kdb.HAlign.HAlignLeft))
for index, string in enumerate(notes):
    y = die.top - entry_size * (2.2 * len(entries) + 0.6 + 1.3 * index)
    if string:
        legend.append(text(string, 0.8 * entry_size, legend_x, y, kdb.HAlign.HAlignLeft))
legend_width = (2.6 + character_width * max(len(string) for _, string in entries)) * entry_size
scene = kdb.Box(die.left, die.bottom, round(legend_x + legend_width), die.top).enlarged(round(entry_size))
pixel = scene.width() / width

# POWER STRAPS
# At this size the mesh would cover most of the block, so every strap is drawn as a line
# about one pixel wide along its centre, and the partitions and SRAMs are drawn over it.
half_line = round(0.6 * pixel)
straps = kdb.Region()
for net in top.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() in strap_layers:
                    strap = box(wire)
                    centre = strap.center()
                    if strap.width() > strap.height():
                        straps.insert(kdb.Box(strap.left, centre.y - half_line, strap.right, centre.y + half_line))
                    else:
                        straps.insert(kdb.Box(centre.x - half_line, strap.bottom, centre.x + half_line, strap.top))
if straps.is_empty():
    raise SystemExit(f"no power straps on {' '.join(strap_layers)} in {top_file}")

# STRAP SWATCH
swatch = swatches["straps"]
swatches["straps"] = kdb.Region()
for step in range(4):
    x = swatch.left + step * swatch.width() // 3
    y = swatch.bottom + step * swatch.height() // 3
    swatches["straps"].insert(kdb.Box(x - half_line, swatch.bottom, x + half_line, swatch.top))
    swatches["straps"].insert(kdb.Box(swatch.left, y - half_line, swatch.right, y + half_line))

# TEXT ORIGINS
# KLayout marks every text origin with a dot in the text colour, so a square of the colour
# below covers it.
plate_covers = kdb.Region()
legend_covers = kdb.Region()
for covers, shapes in ((plate_covers, labels), (legend_covers, legend)):
    for shape in shapes:
        origin = shape.trans.disp
        covers.insert(kdb.Box(origin.x, origin.y, origin.x, origin.y).enlarged(round(shape.size / 25)))

# DRAWING
# The last layer is drawn on top.
layout = kdb.Layout()
layout.dbu = layout_dbu
cell = layout.create_cell(top.getName())
styles = [
    ("die", [kdb.Region(die)], "#ffffff", "#000000"),
    ("rows", [rows.merged()], "#7fcc8f", "#7fcc8f"),
    ("straps", [straps], "#505050", None),
    ("partitions", [kdb.Region([area for _, area, _ in partitions])], "#0072b2", "#0b3c6e"),
    ("srams", [srams], "#e69f00", "#7a4f00"),
    ("plates", [plates], "#0b3c6e", "#0b3c6e"),
    ("labels", labels, "#ffffff", "#ffffff"),
    ("plate covers", [plate_covers], "#0b3c6e", "#0b3c6e"),
    ("legend", legend, "#000000", "#000000"),
    ("legend covers", [legend_covers], "#ffffff", "#ffffff"),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
for number, (key, shapes, fill, frame) in enumerate(styles):
    layer = layout.layer(number + 1, 0)
    for shape in shapes:
        cell.shapes(layer).insert(shape)
    if key in swatches:
        cell.shapes(layer).insert(swatches[key])
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (key, shapes, fill, frame) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 0
    if frame:
        properties.frame_color = int(frame[1:], 16)
    else:
        properties.line_style = view.add_line_style("none", 0, 32)
    view.insert_layer(view.end_layers(), properties)

# IMAGE
# Three times oversampled with lines six pixels wide, so that frames and text strokes come out
# two pixels wide.
height = round(width * scene.height() / scene.width())
view.save_image_with_options(output, width, height, 6, 3, 0, scene.to_dtype(layout_dbu), False)
print(f"{output}: {width} x {height} px, {len(partitions)} partitions, {srams.count()} SRAMs, {straps.count()} straps")
