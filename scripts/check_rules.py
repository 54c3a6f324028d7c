# Chital-MTT rules report
import argparse
import bisect
import collections
import hashlib
import os
import runpy
import subprocess
import sys

CLOCK_PORTS = ("clk", "pclk")
LOW_LAYERS = ("M1", "M2", "M3", "M4")
ACCESS_LIMIT_UM = 1.0
RESERVED_LAYER = "M7"
RESERVED_STEP = 4
BUCKET = 1000
LISTED = 100


class CannotRun(Exception):
    pass


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def um(value, dbu):
    return f"{value / dbu:.3f}"


def where(rect, dbu):
    return f"({um(rect[0], dbu)}, {um(rect[1], dbu)}) to ({um(rect[2], dbu)}, {um(rect[3], dbu)})"


def via_boxes(via, origin, shapes={}):
    # Place the metal boxes of a via at the via's origin
    if via.getName() not in shapes:
        shapes[via.getName()] = [(box.getTechLayer().getName(), rect_of(box)) for box in via.getBoxes()
                                 if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"]
    x, y = (origin.x(), origin.y()) if hasattr(origin, "x") else origin
    return [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)) for layer, rect in shapes[via.getName()]]


def wire_shapes(net):
    """Segments as (layer, rect, None) and vias as (None, [(layer, rect)], via name), from the net's wire and special wires."""
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes.append((None, via_boxes(via, shape.getViaXY()), via.getName()))
                else:
                    shapes.append((shape.getTechLayer().getName(), rect_of(shape), None))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append((None, via_boxes(via, box.getViaXY()), via.getName()))
            else:
                shapes.append((box.getTechLayer().getName(), rect_of(box), None))
    return shapes


# Clock trunk wire below M5

def is_clock_gate(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return {"CLK", "GCLK"} <= names


def signal_pins(master, direction):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == direction]


def is_repeater(master):
    return (master.getType() == "CORE" and not master.isSequential()
            and len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1)


def trace_clock_nets(block):
    """{net name: (net, port, trunk, load counts)} for every net from the clock ports through buffers, inverters and gates."""
    found = {}
    queue = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise CannotRun(f"the design has no connected port {port}")
        queue.append((bterm.getNet(), port))
    while queue:
        net, port = queue.pop()
        if net.getName() in found:
            continue
        loads = collections.Counter()
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getIoType() != "INPUT" or mterm.getSigType() in ("POWER", "GROUND"):
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_clock_gate(master) and mterm.getName() == "CLK":
                loads["clock gates"] += 1
                output = inst.findITerm("GCLK").getNet()
            elif is_repeater(master):
                output = inst.findITerm(signal_pins(master, "OUTPUT")[0].getName()).getNet()
                # A buffer that drives nothing is a dummy load of the tree, not a stage of it
                if output is None or (not output.getBTerms()
                                      and not any(load.getMTerm().getIoType() == "INPUT" for load in output.getITerms())):
                    loads["dummy loads"] += 1
                    continue
                loads["buffers and inverters"] += 1
            else:
                if master.isBlock():
                    loads["SRAM clock pins"] += 1
                elif master.isSequential() and mterm.getSigType() == "CLOCK":
                    loads["register clock pins"] += 1
                else:
                    loads["other pins"] += 1
                continue
            if output is not None:
                queue.append((output, port))
        is_port = any(bterm.getName() in CLOCK_PORTS for bterm in net.getBTerms())
        trunk = is_port or loads["clock gates"] > 0 or loads["buffers and inverters"] > 0
        found[net.getName()] = (net, port, trunk, loads)
    return found


def pin_shapes(net):
    """[(pin label, layer, rect)] of every instance and block pin on the net."""
    shapes = []
    for iterm in net.getITerms():
        label = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        for layer, rect in iterm.getGeometries():
            shapes.append((label, layer.getName(), rect_of(rect)))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    shapes.append((bterm.getName(), box.getTechLayer().getName(), rect_of(box)))
    return shapes


def low_wire(net, dbu):
    """Segments on M1 to M4 that are not pin access, as [(layer, length in um, rect)], and the number of access stacks."""
    items = []
    for layer, geometry, via in wire_shapes(net):
        if via is None:
            if layer in LOW_LAYERS:
                items.append(([(layer, geometry)], layer, geometry))
        else:
            low = [(name, rect) for name, rect in geometry if name in LOW_LAYERS]
            if low:
                items.append((low, None, None))
    if not items:
        return [], 0

    # Index the low boxes by layer and grid cell
    index = collections.defaultdict(list)
    for number, (boxes, _, _) in enumerate(items):
        for layer, rect in boxes:
            for column in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for row in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    index[(layer, column, row)].append((number, rect))

    def neighbours(layer, rect):
        seen = set()
        for column in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for row in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                for number, other in index.get((layer, column, row), ()):
                    if number not in seen and touches(rect, other):
                        seen.add(number)
                        yield number

    # Join touching shapes into groups
    parent = list(range(len(items)))

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for number, (boxes, _, _) in enumerate(items):
        for layer, rect in boxes:
            for other in neighbours(layer, rect):
                parent[root(other)] = root(number)

    # Find the pins that each group touches
    pins = collections.defaultdict(set)
    for label, layer, rect in pin_shapes(net):
        if layer in LOW_LAYERS:
            for number in neighbours(layer, rect):
                pins[root(number)].add(label)
    lengths = collections.Counter()
    for number, (_, layer, rect) in enumerate(items):
        if layer is not None:
            lengths[root(number)] += max(rect[2] - rect[0], rect[3] - rect[1]) / dbu

    # Keep a group as pin access only if it serves one pin and is short
    groups = {root(number) for number in range(len(items))}
    access = {group for group in groups if len(pins[group]) == 1 and lengths[group] <= ACCESS_LIMIT_UM}
    found = [(layer, max(rect[2] - rect[0], rect[3] - rect[1]) / dbu, rect)
             for number, (_, layer, rect) in enumerate(items) if layer is not None and root(number) not in access]
    return found, len(access)


# Shapes on reserved M7 tracks

def m7_shapes(block, m7):
    """[(kind, owner, rect)] of every wire, via enclosure, special wire, pin, fill and instance shape on M7."""
    name = m7.getName()
    shapes = []
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND") or net.isSpecial()
        for layer, geometry, via in wire_shapes(net):
            kind = "special wire" if special else "wire"
            if via is None:
                if layer == name:
                    shapes.append((kind, net.getName(), geometry))
            else:
                shapes.extend((f"{kind} via", f"{net.getName()} ({via})", rect) for layer, rect in geometry if layer == name)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == m7:
                    shapes.append(("block pin", bterm.getName(), rect_of(box)))
    for fill in block.getFills():
        if fill.getTechLayer() == m7:
            shapes.append(("fill", "fill", rect_of(fill.getRect())))

    # Add instance pins and obstructions of masters that draw on M7
    drawn = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in drawn:
            boxes = [box for mterm in master.getMTerms() for pin in mterm.getMPins() for box in pin.getGeometry()]
            boxes += list(master.getObstructions())
            drawn[master.getName()] = [box for box in boxes if box.getTechLayer() == m7]
        for box in drawn[master.getName()]:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                inst.getTransform().apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            shapes.append(("instance shape", inst.getName(), (xs[0], ys[0], xs[1], ys[1])))
    return shapes


def reserved_shapes(block, tech):
    m7 = tech.findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(m7) if m7 is not None else None
    if grid is None or not grid.getGridX():
        raise CannotRun(f"the block has no {RESERVED_LAYER} track grid")
    tracks = sorted(grid.getGridX())
    reserved = tracks[::RESERVED_STEP]
    half = m7.getWidth() // 2
    spacing = m7.getSpacing()

    # Judge each shape against the nearest reserved wires
    shapes = m7_shapes(block, m7)
    kinds = collections.Counter(kind for kind, _, _ in shapes)
    print(f"check: {len(shapes)} shapes on {RESERVED_LAYER}: "
          + (", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"), flush=True)
    on_track = []
    too_close = []
    for kind, owner, rect in shapes:
        first = bisect.bisect_left(reserved, rect[0] - half - spacing)
        last = bisect.bisect_right(reserved, rect[2] + half + spacing)
        for track in reserved[first:last]:
            if rect[0] < track + half and rect[2] > track - half:
                on_track.append((kind, owner, rect, track))
                break
            gap = max(track - half - rect[2], rect[0] - track - half)
            if gap < spacing:
                too_close.append((kind, owner, rect, track, gap))
                break

    # Compare the flow's obstructions with the reservation
    obstructed = set()
    others = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != m7:
            continue
        centre = (box.xMin() + box.xMax()) // 2
        if box.xMax() - box.xMin() == 2 * half and centre in reserved:
            obstructed.add(centre)
        else:
            others += 1
    return {"tracks": tracks, "reserved": reserved, "half": half, "spacing": spacing, "on_track": on_track,
            "too_close": too_close, "obstructed": len(obstructed), "other_obstructions": others}


# Padding as placed

def padded_masters(block):
    names = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or master.getName() in names:
            continue
        inputs = {mterm.getName() for mterm in signal_pins(master, "INPUT")}
        scan = {"SE", "SI", "CLK"} <= inputs
        logic = "CLK" not in inputs and len(inputs) >= 4
        if scan or logic:
            names.add(master.getName())
    return names


def crowded_cells(block):
    """Padded cells with another cell, fill and decap aside, less than one site away in their row."""
    padded = padded_masters(block)
    site = block.getRows()[0].getSite().getWidth()
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), master.getName() in padded))
    crowded = 0
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if (left[2] or right[2]) and right[0] - left[1] < site:
                crowded += left[2] + right[2]
    return len(padded), crowded


def run_check(arguments):
    if not os.path.isfile(arguments.odb):
        raise CannotRun(f"cannot read {arguments.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None:
        raise CannotRun(f"cannot read {arguments.odb}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    with open(arguments.odb, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    print(f"check: rules on {arguments.odb}", flush=True)
    edit_note = ""
    if arguments.edit:
        print(f"check: applying {arguments.edit}", flush=True)
        runpy.run_path(arguments.edit)["edit"](block)
        edit_note = f", changed in memory by {arguments.edit}"

    # Trace the clock nets and judge the trunk wire
    print("check: tracing clock nets from " + " and ".join(CLOCK_PORTS), flush=True)
    clocks = trace_clock_nets(block)
    trunks = sorted((name for name, record in clocks.items() if record[2]), key=lambda name: (clocks[name][1], name))
    routed = 0
    access_stacks = 0
    low = []
    for name in trunks:
        net = clocks[name][0]
        if net.getWire() is not None:
            routed += 1
        found, stacks = low_wire(net, dbu)
        access_stacks += stacks
        low.extend((name, layer, length, rect) for layer, length, rect in found)
    print(f"check: {len(clocks)} clock nets, {len(trunks)} trunk and {len(clocks) - len(trunks)} leaf; "
          f"{routed} trunk nets routed, {access_stacks} pin access stacks excluded", flush=True)

    # Sum up the trunk nets by what they drive
    summary = collections.Counter((clocks[name][1], ", ".join(sorted(clocks[name][3]))) for name in trunks)
    summary_lines = [f"{count} {port} trunk nets drive {kinds}" for (port, kinds), count in sorted(summary.items())]
    for line in summary_lines:
        print(f"check: {line}", flush=True)
    low_length = sum(length for _, _, length, _ in low)
    print(f"check: clock trunk wire below M5 apart from pin access: segments {len(low)}, {low_length:.3f} um", flush=True)

    # Judge the shapes on the reserved M7 tracks
    print(f"check: reading every shape on {RESERVED_LAYER}", flush=True)
    reserved = reserved_shapes(block, tech)
    print(f"check: {len(reserved['reserved'])} reserved tracks of {len(reserved['tracks'])}, "
          f"{reserved['obstructed']} carry the flow's obstruction", flush=True)
    print(f"check: shapes on reserved {RESERVED_LAYER} tracks: {len(reserved['on_track'])} on a reserved wire, "
          f"{len(reserved['too_close'])} closer than the minimum spacing", flush=True)

    # Note how the padding was kept
    padded, crowded = crowded_cells(block)
    print(f"check: note {crowded} padded cells have a neighbour less than one site away ({padded} padded masters)",
          flush=True)

    # Write the report and the list of trunk nets beside it
    trunk_list = os.path.splitext(arguments.report)[0] + "_trunk_nets.txt"
    lines = [
        "Chital-MTT rules report",
        "",
        f"Database: {arguments.odb}{edit_note}",
        f"SHA-256: {digest}",
        "",
        "Rules applied",
        "",
        f"Clock layers: clock trunk nets route on M5 and M6 only, apart from pin access. A clock net is any net reached "
        f"from the {' and '.join(CLOCK_PORTS)} ports through buffers, inverters and clock gates. A trunk net is a port's "
        f"net or one that drives a buffer, inverter or clock gate input. Every other clock net is a leaf net, which drives "
        f"register and SRAM clock pins and dummy loads (buffers or inverters whose output drives nothing).",
        f"Pin access: the routed shapes of a trunk net on {', '.join(LOW_LAYERS)} are joined into groups where they touch "
        f"on one layer or share a via. A group is pin access when it touches the pin shapes of exactly one instance or "
        f"block pin and its segments add up to at most {ACCESS_LIMIT_UM:.1f} um. Every segment of any other group is "
        f"counted, with the length of its longer side. A trunk on M5 or M6 reaches a cell's clock pin through a "
        f"via stack, which needs short jogs on M2 to M4 (track pitches of 0.036 to 0.048 um) to land on the pin. The "
        f"limit leaves room for those jogs, and the single pin keeps any wire that joins two pins below M5 in the "
        f"count.",
        f"Reserved tracks: every fourth {RESERVED_LAYER} track from the first of the block's track grid "
        f"({len(reserved['reserved'])} tracks, x = {um(reserved['reserved'][0], dbu)} um and on every "
        f"{um(reserved['reserved'][1] - reserved['reserved'][0], dbu) if len(reserved['reserved']) > 1 else '-'} um), "
        f"each holding a wire {um(2 * reserved['half'], dbu)} um wide. Wires, via enclosures, special wires, block pins, "
        f"fill and instance shapes on {RESERVED_LAYER} are counted when they overlap that wire, and separately when "
        f"their edge is closer to it than the minimum spacing of {um(reserved['spacing'], dbu)} um. The flow's "
        f"{RESERVED_LAYER} obstructions are the reservation itself and are not counted "
        f"({reserved['obstructed']} sit on reserved tracks, {reserved['other_obstructions']} elsewhere).",
        "Padding: scan flops and logic cells with four or more inputs get one site of padding on each side at "
        f"placement. The padding is noted and not judged. In the rows as placed, {crowded} padded cells have a "
        "neighbour less than one site away, fill and decap aside.",
        "",
        "Counts",
        "",
        f"Clock trunk wire below M5 apart from pin access: {len(low)} segments ({low_length:.3f} um in all; "
        f"{len(trunks)} trunk nets, {routed} routed, {access_stacks} pin access groups left out)",
        f"Block shapes on reserved {RESERVED_LAYER} tracks: {len(reserved['on_track'])}",
        f"Block shapes closer than the minimum spacing to a reserved {RESERVED_LAYER} track: {len(reserved['too_close'])}",
        f"Padded cells with a neighbour less than one site away, fill and decap aside: {crowded} "
        f"({padded} padded masters; noted, not judged)",
        "",
        "Clock trunk nets",
        "",
    ] + summary_lines + [f"Each trunk net and its loads are listed in {os.path.basename(trunk_list)} beside this report."]
    lines += ["", "Clock trunk segments below M5", ""]
    lines += [f"{name} {layer} {length:.3f} um at {where(rect, dbu)}" for name, layer, length, rect in low[:LISTED]] or ["None."]
    lines += ["", f"Shapes on reserved {RESERVED_LAYER} tracks", ""]
    lines += [f"{kind} {owner} at {where(rect, dbu)} on the track at x = {um(track, dbu)} um"
              for kind, owner, rect, track in reserved["on_track"][:LISTED]] or ["None."]
    lines += ["", f"Shapes closer than the minimum spacing to a reserved {RESERVED_LAYER} track", ""]
    lines += [f"{kind} {owner} at {where(rect, dbu)}, {um(gap, dbu)} um from the track at x = {um(track, dbu)} um"
              for kind, owner, rect, track, gap in reserved["too_close"][:LISTED]] or ["None."]
    for number, heading in ((len(low), "Clock trunk segments"), (len(reserved["on_track"]), "Shapes on reserved tracks"),
                            (len(reserved["too_close"]), "Shapes too close")):
        if number > LISTED:
            lines.append(f"{heading}: the first {LISTED} of {number} are listed")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(trunk_list, "w") as handle:
        for name in trunks:
            _, port, _, loads = clocks[name]
            handle.write(f"{name} ({port}): " + ", ".join(f"{count} {kind}" for kind, count in sorted(loads.items())) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check: report written to {arguments.report}", flush=True)

    misses = len(low) + len(reserved["on_track"]) + len(reserved["too_close"])
    counts = (f"trunk wire below M5 {len(low)}, shapes on reserved {RESERVED_LAYER} tracks "
              f"{len(reserved['on_track'])} and {len(reserved['too_close'])} too close")
    if misses:
        print(f"check: FAIL, {counts}", flush=True)
        return 1
    print(f"check: PASS, {counts}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count clock trunk wire below M5 and shapes on reserved M7 tracks.")
    parser.add_argument("--odb", default="build/flow/final.odb", help="routed database")
    parser.add_argument("--report", default="build/checks/rules_report.txt", help="rules report to write")
    parser.add_argument("--edit", help="Python file whose edit(block) changes the design before the counts")
    arguments = parser.parse_args()
    if "odb" not in globals():
        # Run again inside OpenROAD, whose Python has the database module
        try:
            result = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "4", os.path.abspath(__file__)]
                                    + sys.argv[1:], timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"check: FAIL, cannot run openroad: {error}", flush=True)
            sys.exit(2)
        sys.exit(result.returncode if result.returncode in (0, 1) else 2)
    try:
        code = run_check(arguments)
    except CannotRun as error:
        print(f"check: FAIL, {error}", flush=True)
        code = 2
    except Exception as error:
        print(f"check: FAIL, the check stopped: {type(error).__name__}: {error}", flush=True)
        code = 2
    sys.stdout.flush()
    os._exit(code)


try:
    import odb
except ImportError:
    pass

if __name__ == "__main__":
    main()
