import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CHAINS FROM THE NETLIST
# Each chain is traced from its scan_in port through every SI pin, and through the buffers that
# earlier repair put on a stitch, so the order is the one that the netlist holds.
def downstream(net):
    # SI pins and scan_out ports that a net reaches through buffers
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        found += [bterm for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif is_buffer(iterm.getInst()):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return found


def trace(bterm):
    net = bterm.getNet()
    flops = []
    while True:
        found = downstream(net)
        if not found and not flops:
            # A chain that runs into a partition is the partition's own
            return flops, net
        if len(found) != 1:
            raise SystemExit(f"net {net.getName()} reaches {len(found)} scan inputs")
        if not hasattr(found[0], "getInst"):
            return flops, net
        flop = found[0].getInst()
        flops.append(flop)
        net = flop.findITerm("QN").getNet()


def scan_out_sink(net):
    # The input of the scan_out port's buffer, or the port itself, which the last flop drives
    port = downstream(net)[0]
    source = driver(port.getNet())
    if source is not None and is_buffer(source.getInst()):
        return source.getInst().findITerm("A")
    return port


def remove_unloaded_buffers(nets):
    # A buffer that served only a stitch is left without loads by the restitch
    pending = list(nets)
    removed = 0
    while pending:
        net = pending.pop()
        if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
            continue
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            continue
        upstream = source.getInst().findITerm("A").getNet()
        odb.dbInst.destroy(source.getInst())
        odb.dbNet.destroy(net)
        removed += 1
        pending.append(upstream)
    return removed


def leaf(flop):
    source = driver(flop.findITerm("CLK").getNet())
    return source.getInst().getName() if source is not None else None


# ORDER BY CLOCK LEAF
# A stitch between two registers of one leaf buffer sees almost no skew, so each chain visits
# its leaf groups one after the other, and the registers of a group nearest first. As at
# stitching, the groups of a chain run out along one half of its band and back along the
# other, so that it ends next to its ports. Chain membership and length do not change. The
# second stage of a synchronizer stays right behind its first stage, which must feed nothing
# else.
def units_of(flops):
    units = []
    for flop in flops:
        if units and "second_stage" in flop.getName() \
                and units[-1][-1].getName() == flop.getName().replace("second_stage", "first_stage"):
            units[-1].append(flop)
        else:
            units.append([flop])
    return units


def reorder(flops, port, start):
    groups = {}
    for unit in units_of(flops):
        groups.setdefault(leaf(unit[0]), []).append(unit)
    middle = {}
    for name, units in groups.items():
        points = [centre(unit[0]) for unit in units]
        middle[name] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    die = block.getDieArea()
    vertical_edge = min(port[0] - die.xMin(), die.xMax() - port[0]) < min(port[1] - die.yMin(), die.yMax() - port[1])
    along, across = (0, 1) if vertical_edge else (1, 0)
    start_low = (port[0] - die.xMin() < die.xMax() - port[0]) if vertical_edge else (port[1] - die.yMin() < die.yMax() - port[1])

    names = sorted(groups, key=lambda name: (middle[name][across], str(name)))
    out, back, count = [], [], 0
    for name in names:
        (out if count < len(flops) / 2 else back).append(name)
        count += sum(len(unit) for unit in groups[name])
    if out and back and abs(middle[back[0]][across] - port[across]) < abs(middle[out[0]][across] - port[across]):
        out, back = back, out
    out.sort(key=lambda name: middle[name][along], reverse=not start_low)
    back.sort(key=lambda name: middle[name][along], reverse=start_low)

    order = []
    here = start
    for name in out + back:
        units = list(groups[name])
        while units:
            nearest = min(units, key=lambda unit: (distance(here, centre(unit[0])), unit[0].getName()))
            units.remove(nearest)
            order += nearest
            here = centre(nearest[-1])
    return order


def cross_leaf(chain):
    return sum(1 for first, second in zip(chain, chain[1:]) if leaf(first) != leaf(second))


report = []
total_before = total_after = removed_buffers = 0
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    if not bterm.getName().startswith("scan_in"):
        continue
    chain, last_net = trace(bterm)
    if not chain:
        continue
    sink = scan_out_sink(last_net)
    # The first and last registers stay, so the paths from and to the scan ports keep the timing
    # that the stitching stage gave them.
    if len(chain) > 2:
        box = bterm.getBBox()
        order = [chain[0]] + reorder(chain[1:-1], ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2),
                                     centre(chain[0])) + [chain[-1]]
    else:
        order = list(chain)

    # Restitch
    first_net = chain[0].findITerm("SI").getNet()
    old_nets = [flop.findITerm("SI").getNet() for flop in chain] + [sink.getNet()]
    for flop in chain:
        flop.findITerm("SI").disconnect()
    sink.disconnect()
    previous = first_net
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
    sink.connect(previous)
    removed_buffers += remove_unloaded_buffers(old_nets)

    after, net = trace(bterm)
    if [flop.getName() for flop in after] != [flop.getName() for flop in order]:
        raise SystemExit(f"chain from {bterm.getName()} did not trace back as ordered")
    before_count, after_count = cross_leaf(chain), cross_leaf(order)
    total_before += before_count
    total_after += after_count
    report.append((bterm.getName(), order))
    print(f"{bterm.getName()}: {len(order)} flops, stitches across leaf buffers {before_count} before, {after_count} after")
print(f"stitches across leaf buffers: {total_before} before, {total_after} after")
print(f"buffers left without loads and removed: {removed_buffers}")

with open(os.environ["CHAIN_REPORT"], "w") as handle:
    for port, order in report:
        handle.write(f"chain {port} {len(order)}\n")
        for flop in order:
            handle.write(f"  {flop.getName()}\n")

design.writeDb(os.environ["OUTPUT"])
