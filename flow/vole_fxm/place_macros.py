import math
import os
import re

from openroad import Design, Tech

build = os.environ["VOLE_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/floorplan/init.odb")
design.evalTclString("source flow/vole_fxm/config.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return float(design.evalTclString(f"set {name}"))


def snap(value, origin, grid):
    return origin + round((value - origin) / grid) * grid


def lcm(*values):
    result = 1
    for value in values:
        result = result * value // math.gcd(result, value)
    return result


def track_pitch(name):
    layer = tech.getDB().getTech().findLayer(name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        return grid.getGridPatternY(0)[2]
    return grid.getGridPatternX(0)[2]


def place(inst, x, y):
    inst.setOrient("R0")
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName()} at {x:.3f} {y:.3f} R0")


def indexed(pattern, master):
    found = {}
    for inst in block.getInsts():
        match = re.search(pattern, inst.getName())
        if inst.getMaster().getName() == master and match:
            found[int(match.group(1))] = inst
    if sorted(found) != [0, 1, 2, 3]:
        raise SystemExit(f"expected four {master} instances, found {sorted(found)}")
    return found


die = block.getDieArea()
die_width = die.xMax() / dbu
core = block.getCoreArea()
core_x = core.xMin() / dbu
core_y = core.yMin() / dbu
row = round(setting("row_height") * dbu)
site = round(setting("site_width") * dbu)

# PLACEMENT GRIDS
# The tracks of every layer start at the die origin, and a hardened partition's tracks start at
# its own origin with the same offsets. A copy whose origin is a common multiple of the site, the
# rows and the pitches of the layers that its pins and obstructions use (M1 to M5) sees the top's
# tracks exactly where it saw its own, so every edge pin lies on a track at both levels.
vertical = [track_pitch(name) for name in ("M1", "M3", "M5")]
horizontal = [track_pitch(name) for name in ("M2", "M4")]
grid_x = lcm(site, *vertical)
grid_y = lcm(row, *horizontal)
print(f"macro grid {grid_x / dbu:.3f} um in x, {grid_y / dbu:.3f} um in y")
if round(setting("macro_grid_x") * dbu) % grid_x:
    raise SystemExit(f"macro_grid_x is not a multiple of the {grid_x / dbu:.3f} um macro grid")

# PARTITIONS
# Four copies stacked from the south band northwards, all R0, against the east strip. The
# floorplan stage sized the die so that the east strip falls on the grid.
partitions = indexed(design.evalTclString("set partition_pattern"), design.evalTclString("set partition"))
part_master = partitions[0].getMaster()
part_width = part_master.getWidth() / dbu
part_height = part_master.getHeight() / dbu
part_x = math.floor((die_width - setting("east_strip") - part_width) * dbu / grid_x + 1e-6) * grid_x / dbu
part_y = round(setting("south_band") * dbu / grid_y) * grid_y / dbu

# The copy pitch is the multiple of the copy grid nearest the planned channel. That grid is a
# common multiple of the macro grid and of the M6 and M8 strap pitches, so every copy sees the
# same rows, tracks and straps.
straps = [round(setting(name) * dbu) for name in ("m6_pitch", "m8_pitch")]
copy_grid = lcm(grid_y, *straps)
copy_pitch = round((part_height + setting("channel")) * dbu / copy_grid) * copy_grid / dbu
stack_top = part_y + 3 * copy_pitch + part_height
if stack_top > core.yMax() / dbu:
    raise SystemExit(f"partition stack ends at {stack_top:.3f} um, above the core")
print(f"copy pitch {copy_pitch:.3f} um, channel {copy_pitch - part_height:.3f} um, west strip {part_x:.3f} um, "
      f"east strip {die_width - part_x - part_width:.3f} um")
for index, inst in partitions.items():
    place(inst, part_x, part_y + index * copy_pitch)

# OVERHEAD SRAMS
# One row along the south core edge and ending at the east strip, each pin edge (west) facing a
# gap for its store logic. Store 3 serves the farthest partition, so it sits nearest the west
# strip, and the register bridge takes the band west of the row. The SRAM pins are 24 nm M4
# squares on the west edge, 48 nm above a multiple of 48 nm: the row stands on the lowest row
# boundary that is a multiple of the M4 pitch, so each pin is on an M4 track. In x each SRAM
# takes the nearest site, westwards, at which no M5 track crosses its pins, since the router
# fails along a pin wall that an M5 track crosses.
srams = indexed(design.evalTclString("set sram_pattern"), design.evalTclString("set sram_master"))
sram_master = srams[0].getMaster()
sram_width = sram_master.getWidth() / dbu
gap = setting("sram_gap")
row_end = die_width - setting("east_strip")
m5_grid = block.findTrackGrid(tech.getDB().getTech().findLayer("M5"))
m5_origin, _, m5_step = m5_grid.getGridPatternX(0)
pin_boxes = [pin.getBBox() for mterm in sram_master.getMTerms() if mterm.getSigType() == "SIGNAL"
             for pin in mterm.getMPins()]
pin_low = min(box.xMin() for box in pin_boxes)
pin_high = max(box.xMax() for box in pin_boxes)


def clear_of_m5(x):
    first = m5_origin + math.ceil((x + pin_low - m5_origin) / m5_step) * m5_step
    return first > x + pin_high


sram_y = math.ceil(core_y * dbu / grid_y - 1e-6) * grid_y / dbu
for index, inst in srams.items():
    x = row_end - sram_width - index * (sram_width + gap)
    x = round(core_x * dbu) + math.floor((x - core_x) * dbu / site) * site
    while not clear_of_m5(x):
        x -= site
    place(inst, x / dbu, sram_y)
bridge_width = row_end - 4 * (sram_width + gap) - part_x
print(f"SRAM row {sram_y - core_y:.3f} um above the core edge, register bridge band {bridge_width:.3f} um east of the west strip")

design.writeDb(f"{build}/floorplan/macros.odb")
