import fnmatch
import os
import sys
import tomllib

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit", *sys.argv])

with open(sys.argv[1], "rb") as handle:
    targets = tomllib.load(handle)
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[2])
design.evalTclString(f"source {targets['config']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
failures = []


def setting(name):
    return design.evalTclString(f"set {name}")


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


track_cache = {}


def track_positions(layer):
    """Positions of a layer's tracks across its preferred direction"""
    if layer.getName() not in track_cache:
        grid = block.findTrackGrid(layer)
        horizontal = layer.getDirection() == "HORIZONTAL"
        track_cache[layer.getName()] = set(grid.getGridY() if horizontal else grid.getGridX())
    return track_cache[layer.getName()]


def within(value, bounds):
    return bounds[0] - 0.001 <= value <= bounds[1] + 0.001


def on_edge(box, edge):
    return {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
            "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[edge]


# OUTLINE
goal = targets["outline"]
aspect = die.dy() / die.dx()
check(abs(aspect - goal["aspect"]) <= goal["aspect_tolerance"], f"die aspect {aspect:.3f} is {goal['aspect']}")

# UTILIZATION
goal = targets["utilization"]
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
utilization = sum(area(inst.getBBox()) for inst in insts) / area(core)
if "start" in goal:
    check(abs(float(setting("start_utilization")) - goal["start"]) < 1e-6,
          f"start utilization setting {setting('start_utilization')} is {goal['start']}")
check(utilization <= goal["placed_max"], f"placed utilization {utilization:.3f} at most {goal['placed_max']}")

# MACROS
site = round(float(setting("site_width")) * dbu)
row = round(float(setting("row_height")) * dbu)
grouped = 0
for goal in targets["macros"]:
    group = sorted((inst for inst in macros if fnmatch.fnmatch(inst.getName(), goal["pattern"])),
                   key=lambda inst: inst.getName())
    grouped += len(group)
    check(len(group) == goal["count"], f"{len(group)} macros match {goal['pattern']}, wants {goal['count']}")

    for inst in group:
        box = inst.getBBox()
        orient = "MY" if fnmatch.fnmatch(inst.getName(), goal.get("mirrored", "")) else goal["orient"]
        check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, wants {orient}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed")
        check((box.xMin() - core.xMin()) % site == 0 and (box.yMin() - core.yMin()) % row == 0,
              f"{inst.getName()} lies on the placement grid")
        distances = {"north_gap_um": core.yMax() - box.yMax(), "south_gap_um": box.yMin() - core.yMin(),
                     "east_strip_um": die.xMax() - box.xMax()}
        for key, distance in distances.items():
            if key in goal:
                check(within(um(distance), goal[key]),
                      f"{inst.getName()} {key[:-3].replace('_', ' ')} {um(distance):.3f} um within {goal[key]}")

    if goal.get("one_row"):
        check(len({inst.getBBox().yMax() for inst in group}) == 1, f"{goal['pattern']} stand in one row")

    # Each mirrored macro faces its partner across the bank channel.
    for inst in group:
        if "pair_channel_um" not in goal or not fnmatch.fnmatch(inst.getName(), goal["mirrored"]):
            continue
        pin_edge = inst.getBBox().xMax()
        east = [other.getBBox().xMin() - pin_edge for other in group if other.getBBox().xMin() >= pin_edge]
        gap = um(min(east)) if east else -1.0
        check(within(gap, goal["pair_channel_um"]),
              f"channel east of {inst.getName()} {gap:.3f} um within {goal['pair_channel_um']}")

    # Copies stand in index order from the south, one above the other.
    if goal.get("stacked"):
        boxes = [inst.getBBox() for inst in group]
        check([box.yMin() for box in boxes] == sorted(box.yMin() for box in boxes),
              f"{goal['pattern']} stacked by index")
        check(len({box.xMin() for box in boxes}) == 1, f"{goal['pattern']} aligned in x")
        channels = [um(upper.yMin() - lower.yMax()) for lower, upper in zip(boxes, boxes[1:])]
        check(all(within(channel, goal["channel_um"]) for channel in channels),
              f"channels {[round(channel, 3) for channel in channels]} um within {goal['channel_um']}")
        pitches = {upper.yMin() - lower.yMin() for lower, upper in zip(boxes, boxes[1:])}
        multiple = round(goal["pitch_multiple_um"] * dbu)
        check(len(pitches) == 1 and all(pitch % multiple == 0 for pitch in pitches),
              f"copy pitch {sorted(um(pitch) for pitch in pitches)} um a multiple of {goal['pitch_multiple_um']} um")

    # Each signal pin of a macro lies on a track of its layer, and no track of the layer named
    # under pins_clear_of crosses one.
    if goal.get("pins_on_tracks") or "pins_clear_of" in goal:
        clear_layer = block.getTech().findLayer(goal.get("pins_clear_of", "")) if "pins_clear_of" in goal else None
        off_track = []
        crossed = []
        for inst in group:
            for iterm in inst.getITerms():
                if iterm.getSigType() != "SIGNAL":
                    continue
                # A pin's placed bounding box, on the layer of its shapes (one rectangle a pin here)
                layers = {geometry.getTechLayer() for mpin in iterm.getMTerm().getMPins()
                          for geometry in mpin.getGeometry()} - {None}
                box = iterm.getBBox()
                for layer in layers:
                    horizontal = layer.getDirection() == "HORIZONTAL"
                    if goal.get("pins_on_tracks"):
                        positions = track_positions(layer)
                        centre = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
                        if centre not in positions:
                            off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                    if clear_layer is not None:
                        low, high = ((box.yMin(), box.yMax()) if clear_layer.getDirection() == "HORIZONTAL"
                                     else (box.xMin(), box.xMax()))
                        hits = [track for track in track_positions(clear_layer) if low <= track <= high]
                        if hits:
                            crossed.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if goal.get("pins_on_tracks"):
            check(not off_track, f"{goal['pattern']} pins on their layer's tracks ({len(off_track)} not: {off_track[:4]})")
        if clear_layer is not None:
            check(not crossed, f"{goal['pattern']} pins clear of {goal['pins_clear_of']} tracks "
                               f"({len(crossed)} crossed: {crossed[:4]})")

    halo = round(goal["halo_um"] * dbu)
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        for macro in group:
            keep_out = macro.getBBox()
            if (box.xMax() > keep_out.xMin() - halo and box.xMin() < keep_out.xMax() + halo
                    and box.yMax() > keep_out.yMin() - halo and box.yMin() < keep_out.yMax() + halo):
                intruders.append(inst.getName())
    check(not intruders,
          f"{len(intruders)} cells inside the {goal['halo_um']} um keep-out of {goal['pattern']} {intruders[:4]}")
check(grouped == len(macros), f"{grouped} of {len(macros)} macros in a group")

# PINS
goal = targets["pins"]
tracks = {}
for edge, name in goal["layers"].items():
    layer = block.getTech().findLayer(name)
    grid = block.findTrackGrid(layer)
    tracks[name] = set(grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX())


def on_track(box):
    layer = box.getTechLayer()
    centre = (box.yMin() + box.yMax()) // 2 if layer.getDirection() == "HORIZONTAL" else (box.xMin() + box.xMax()) // 2
    return centre in tracks.get(layer.getName(), ())


misplaced = []
placed = dict.fromkeys(goal["layers"], 0)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    edge = next((edge for edge in goal["layers"]
                 if any(bterm.getName().startswith(prefix) for prefix in goal[edge])), None)
    boxes = [(pin, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if edge is None or not boxes or not all(
            on_edge(box, edge) and box.getTechLayer().getName() == goal["layers"][edge] and on_track(box)
            and pin.getPlacementStatus() == "FIRM" for pin, box in boxes):
        misplaced.append(bterm.getName())
    else:
        placed[edge] += 1
check(not misplaced, f"every signal pin on its edge, layer and track {placed} ({len(misplaced)} not: {misplaced[:4]})")

clock = block.findBTerm(goal["clock"]).getBBox()
check(on_edge(clock, goal["clock_edge"]), f"{goal['clock']} on the {goal['clock_edge']} edge")
if "clock_share" in goal:
    if goal["clock_edge"] in ("west", "east"):
        share = ((clock.yMin() + clock.yMax()) / 2 - die.yMin()) / die.dy()
    else:
        share = ((clock.xMin() + clock.xMax()) / 2 - die.xMin()) / die.dx()
    check(within(share, goal["clock_share"]), f"{goal['clock']} at {share:.3f} of the {goal['clock_edge']} edge")
if "clock_west_of" in goal:
    limit = block.findInst(goal["clock_west_of"]).getBBox().xMin()
    check(clock.xMax() <= limit, f"{goal['clock']} at x {um(clock.xMin()):.3f} um, west of {goal['clock_west_of']}")

# SCAN CHAINS
goal = targets["scan"]
flops = [inst for inst in cells if fnmatch.fnmatch(inst.getMaster().getName(), goal["flop"])]
plain = [inst for inst in cells if fnmatch.fnmatch(inst.getMaster().getName(), goal["unscanned"])]
check(not plain, f"{len(plain)} flops left without scan")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV"))


def trace(index):
    """Flops from scan_out back to scan_in, partition pins passed, and whether scan_in was reached."""
    port = block.findBTerm(f"scan_out[{index}]")
    net = port.getNet() if port else None
    chain = []
    passed = []
    while net is not None and not any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms()):
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        inst = source.getInst() if source else None
        if inst is None or inst in chain:
            break
        if fnmatch.fnmatch(inst.getMaster().getName(), goal["flop"]):
            chain.append(inst)
            net = inst.findITerm("SI").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        elif inst.getMaster().isBlock() and source.getMTerm().getName().startswith("scan_out["):
            passed.append(f"{inst.getName()}/{source.getMTerm().getName()}")
            net = inst.findITerm(source.getMTerm().getName().replace("scan_out", "scan_in")).getNet()
        else:
            break
    return chain, passed, net is not None and any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms())


def clock_root(net):
    # Through buffers and clock gates to the clock port
    for _ in range(64):
        if net is None or net.getBTerms():
            break
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        clock_input = source.getInst().findITerm("CLK") or source.getInst().findITerm("A")
        net = clock_input.getNet() if clock_input else None
    return net.getBTerms()[0].getName() if net and net.getBTerms() else None


chained = set()
for clock_port, indices in goal["domains"].items():
    for index in indices:
        chain, passed, starts = trace(index)
        chained |= {inst.getId() for inst in chain}
        check(starts and chain and not passed,
              f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(chain)} flops")
        roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in chain}
        check(roots == {clock_port}, f"chain {index} clocked by {sorted(map(str, roots))}, wants {clock_port}")
        check(not chain or not fnmatch.fnmatch(chain[0].getName(), goal["no_end"]),
              f"chain {index} does not end on a synchronizer")
check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops on a chain")

# Chain number * partition_chains + c of the top is chain c of the partition copy.
for number, name in enumerate(goal.get("partitions", [])):
    for local in range(goal["partition_chains"]):
        index = number * goal["partition_chains"] + local
        chain, passed, starts = trace(index)
        check(starts and not chain and passed == [f"{name}/scan_out[{local}]"],
              f"chain {index} is chain {local} of {name} ({passed}, {len(chain)} top flops)")

# ROUTING LAYERS
goal = targets["routing"]
top = block.getTech().findLayer(goal["top_layer"])
check(setting("max_routing_layer") == goal["top_layer"], f"routing stops at {setting('max_routing_layer')}")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for pin in bterm.getBPins() for box in pin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel()]
check(not high_pins, f"no signal pin above {goal['top_layer']} {high_pins[:4]}")
supply_wires = set()
supply_pins = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        supply_wires |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
    for bterm in net.getBTerms():
        supply_pins |= {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
highest = max(supply_wires, key=lambda name: block.getTech().findLayer(name).getRoutingLevel(), default=None)
check(highest == goal["supply_top_layer"], f"supply wires reach {highest}, wants {goal['supply_top_layer']}")
check(supply_pins == {goal["supply_pin_layer"]},
      f"supply pins on {sorted(supply_pins)}, wants {goal['supply_pin_layer']}")

print(f"{len(failures)} of the floorplan and scan targets missed")
sys.exit(1 if failures else 0)
