# Chital-MTT floorplan check
import argparse
import os
import re
import runpy
import subprocess
import sys

EDGE_RULES = [
    (r"^(ftin_|txreq_|rxreq_)", "west", {"M4", "M6"}),
    (r"^(ftout_|txrsp_|rxrsp_)", "east", {"M4", "M6"}),
    (r"^(axi_|evt_|apb_|pclk$|presetn$)", "north", {"M5"}),
    (r"^(clk$|rst_n$|scan_|test_mode$)", "south", {"M5"}),
]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
MACRO_COUNT = 19
CHANNEL_RANGE = (10.0, 15.0)
TOLERANCE = 0.001

misses = []


def report(ok, text):
    print(f"check: {'ok  ' if ok else 'MISS'} {text}", flush=True)
    if not ok:
        misses.append(text)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*([^#$]*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("DIE_WIDTH", "DIE_HEIGHT", "CORE_MARGIN", "CORE_UTILISATION", "MACRO_HALO", "MACRO_ROW_HALO_Y"):
        if name not in settings:
            raise SystemExit(f"check: {path} has no value for {name}")
    return settings


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def area_by_kind(block, dbu):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE":
            cells += area
    return cells, macros


def check_outline(block, dbu, settings):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width = die[2] - die[0]
    height = die[3] - die[1]
    report(abs(width - float(settings["DIE_WIDTH"])) < TOLERANCE and abs(height - float(settings["DIE_HEIGHT"])) < TOLERANCE,
           f"outline {width:.2f} x {height:.2f} um matches the settings")
    report(abs(width / height - 2.0) < 0.005, f"outline is 2:1 with its long axis east-west (ratio {width / height:.3f})")
    margin = float(settings["CORE_MARGIN"])
    report(all(abs(value - expected) < TOLERANCE for value, expected in
               zip(core, (margin, margin, width - margin, height - margin))),
           f"core sits {margin} um inside the die")
    return die, core


def check_utilisation(path, settings):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"check: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    cells, macros = area_by_kind(block, dbu)
    utilisation = 100.0 * (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1]))
    target = float(settings["CORE_UTILISATION"])
    report(abs(utilisation - target) <= 1.0,
           f"utilisation at the floorplan {utilisation:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2), target {target:.0f}%")


def check_macros(block, dbu, core, settings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) == MACRO_COUNT, f"{len(macros)} macros of {MACRO_COUNT}")
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}
    row_top = max(box[3] for box in boxes.values()) if boxes else 0.0
    site = block.getRows()[0].getSite().getWidth() / dbu
    m4_tracks = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4")).getGridY()
    m4_origin, m4_pitch = m4_tracks[0], m4_tracks[1] - m4_tracks[0]
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        orientation = inst.getOrient()
        faults = []
        below = [other for other, other_box in boxes.items() if other != name
                 and other_box[0] < box[2] - TOLERANCE and other_box[2] > box[0] + TOLERANCE and other_box[3] <= box[1] + TOLERANCE]
        if not (-TOLERANCE < box[1] - core[1] < m4_pitch / dbu or below) or box[3] > row_top + TOLERANCE:
            faults.append("not in the south row")
        if orientation not in ("MX", "R180"):
            faults.append("not flipped about x")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"not fixed ({inst.getPlacementStatus()})")
        if abs(round((box[0] - core[0]) / site) * site - (box[0] - core[0])) > TOLERANCE:
            faults.append("off the site grid")
        off_track = 0
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() != "SIGNAL":
                continue
            pin = iterm.getBBox()
            if ((pin.yMin() + pin.yMax()) // 2 - m4_origin) % m4_pitch:
                off_track += 1
        if off_track:
            faults.append(f"{off_track} pins off the M4 tracks")

        # Find the macro facing its pin edge across the channel
        faces_east = orientation == "R180"
        pin_x = box[2] if faces_east else box[0]
        facing = [other_box for other, other_box in boxes.items() if other != name
                  and other_box[1] < box[3] and other_box[3] > box[1]
                  and ((other_box[0] >= pin_x - TOLERANCE) if faces_east else (other_box[2] <= pin_x + TOLERANCE))]
        gap = None
        if facing:
            gap = min(other_box[0] - pin_x for other_box in facing) if faces_east \
                else min(pin_x - other_box[2] for other_box in facing)
        if gap is None or not CHANNEL_RANGE[0] - TOLERANCE <= gap <= CHANNEL_RANGE[1] + TOLERANCE:
            faults.append("pins face no channel of 10 to 15 um")
        channel = f"channel {gap:.2f} um" if gap is not None else "no channel"
        report(not faults, f"{name} {orientation} at ({box[0]:.3f}, {box[1]:.3f}), {channel}"
               + (": " + ", ".join(faults) if faults else ""))
    return boxes


def check_keepouts(block, dbu, boxes, settings):
    halo_x = float(settings["MACRO_HALO"])
    halo_y = float(settings["MACRO_ROW_HALO_Y"])
    zones = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]

    def inside(box):
        return any(box[0] < zone[2] - TOLERANCE and box[2] > zone[0] + TOLERANCE
                   and box[1] < zone[3] - TOLERANCE and box[3] > zone[1] + TOLERANCE for zone in zones)

    # Rows stop at the keep-outs
    rows = block.getRows()
    cut = [row.getName() for row in rows if inside(box_um(row.getBBox(), dbu))]
    report(not cut, f"no row inside the macro keep-outs ({halo_x} um sideways, {halo_y} um above)"
           + (f", found {len(cut)} such as {cut[0]}" if cut else ""))

    # Legal cells stay out of them too
    origins = {row.getOrigin()[1] for row in rows}
    site = rows[0].getSite().getWidth()
    left = block.getCoreArea().xMin()
    intruders = []
    illegal = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if y not in origins or (x - left) % site:
            illegal += 1
        if inside(box_um(inst.getBBox(), dbu)):
            intruders.append(inst.getName())
    if illegal:
        print(f"check: note {illegal} cells are not legalised yet, so only the rows are judged against the keep-outs",
              flush=True)
        return
    report(not intruders, "no legal cell inside the macro keep-outs"
           + (f", found {len(intruders)} such as {intruders[0]}" if intruders else ""))


def check_pins(block, dbu, die):
    wrong = []
    heights = {}
    placed = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in EDGE_RULES if re.match(rule[0], name)), None)
        pins = bterm.getBPins()
        if rule is None or not pins:
            wrong.append(f"{name} has no side or no pin")
            continue
        placed += 1
        _, side, layers = rule
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                x0, y0, x1, y1 = box_um(box, dbu)
                touches = {"west": abs(x0 - die[0]) < TOLERANCE, "east": abs(x1 - die[2]) < TOLERANCE,
                           "south": abs(y0 - die[1]) < TOLERANCE, "north": abs(y1 - die[3]) < TOLERANCE}[side]
                if not touches or layer not in layers:
                    wrong.append(f"{name} on {layer} at ({x0:.2f}, {y0:.2f}), expected the {side} edge on {'/'.join(sorted(layers))}")
                if name.startswith(("ftin_", "ftout_")):
                    heights[name] = (y0 + y1) / 2
    report(not wrong, f"{placed} signal pins on their edges and layers" + (f", {len(wrong)} wrong: {wrong[0]}" if wrong else ""))
    mismatched = [name for name, height in heights.items() if name.startswith("ftin_")
                  and abs(heights.get("ftout_" + name[5:], -1.0) - height) > TOLERANCE]
    report(not mismatched and len(heights) == 1200,
           f"feedthrough bits enter and leave at matching heights ({len(heights)} pins)"
           + (f", {len(mismatched)} differ such as {mismatched[0]}" if mismatched else ""))


def wire_layers(wire):
    """Layers of a net's routed segments, vias left out."""
    layers = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            if not piece.shape.isVia():
                layers.add(piece.shape.getTechLayer().getName())
    return layers


def check_layers(block, dbu, tech):
    # Signal wires and pins stay on M1 to M7
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            for layer_name in wire_layers(wire):
                if layer_name not in SIGNAL_LAYERS:
                    high.append(f"{net.getName()} on {layer_name}")
    report(not high, "signal wires only on M1 to M7" + (f", {len(high)} not: {high[0]}" if high else ""))

    # Supplies reach the M8 and M9 mesh
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        layers.add(shape.getTechLayer().getName())
        report(SUPPLY_LAYERS <= layers, f"{net_name} grid reaches M8 and M9 ({', '.join(sorted(layers)) or 'no shapes'})")

    # Every fourth M7 track is blocked and free of grid shapes
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX() if grid is not None else []
    reserved = tracks[::4]
    half = m7.getWidth() // 2
    blocked = {(obstruction.getBBox().xMin() + obstruction.getBBox().xMax()) // 2
               for obstruction in block.getObstructions() if obstruction.getBBox().getTechLayer() == m7}
    report(bool(reserved) and all(x in blocked for x in reserved),
           f"routing blockages on all {len(reserved)} reserved M7 tracks")
    touching = 0
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for swire in (net.getSWires() if net is not None else []):
            for shape in swire.getWires():
                layers = [shape.getTechLayer()] if not shape.isVia() else []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()] if via is not None else []
                if m7 not in layers:
                    continue
                for x in reserved:
                    if shape.xMin() < x + half and shape.xMax() > x - half:
                        touching += 1
                        break
    report(touching == 0, f"no grid shape on a reserved M7 track ({touching} found)")

    # Grid stripes on M7 sit centred on free tracks
    free = set(tracks) - set(reserved)
    off_track = 0
    stripes = 0
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for swire in (net.getSWires() if net is not None else []):
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer() != m7:
                    continue
                stripes += 1
                centre = (shape.xMin() + shape.xMax()) // 2
                if centre not in free or shape.xMax() - shape.xMin() != m7.getWidth():
                    off_track += 1
    report(stripes > 0 and off_track == 0, f"{stripes} M7 grid stripes one wire wide on free tracks ({off_track} not)")


def check_scan(block):
    scan = 0
    plain = []
    kept = []
    connected = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan += 1
            serial = inst.findITerm("SI")
            if serial is not None and serial.getNet() is not None:
                connected += 1
            enable = inst.findITerm("SE")
            if enable is None or enable.getNet() is None:
                plain.append(inst.getName() + " (open scan enable)")
        elif master.startswith("DFFASRHQN"):
            kept.append(inst.getName())
        elif master.startswith(("DFFHQN", "DFFHQ", "DFFLQ")):
            plain.append(inst.getName())
    report(scan > 0 and not plain, f"{scan} scan flops, {len(plain)} flops without scan"
           + (f" such as {plain[0]}" if plain else "") + f", {len(kept)} asynchronous reset synchroniser flops")
    if connected == 0:
        print("check: note chains are not stitched yet, so no chain is traced", flush=True)
        return
    chains = 0
    seen = set()
    for index in range(16):
        port = block.findBTerm(f"scan_out[{index}]")
        net = port.getNet() if port is not None else None
        length = 0
        while net is not None:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                break
            inst = drivers[0].getInst()
            if inst.getName() in seen:
                break
            if inst.getMaster().getName().startswith("SDFH"):
                seen.add(inst.getName())
                length += 1
                net = inst.findITerm("SI").getNet()
            elif len([iterm for iterm in inst.getITerms() if iterm.isInputSignal()]) == 1:
                net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
            else:
                break
        reaches_input = net is not None and any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms())
        report(reaches_input and length > 0, f"chain {index} runs from scan_in to scan_out through {length} flops")
        chains += 1
    report(len(seen) == scan, f"every scan flop is on a chain ({len(seen)} of {scan})")


def run_checks(arguments):
    settings = read_settings(arguments.settings)
    for path in (arguments.odb, arguments.floorplan):
        if not os.path.isfile(path):
            raise SystemExit(f"check: cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None:
        raise SystemExit(f"check: cannot read {arguments.odb}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    print(f"check: {arguments.odb} against {arguments.settings}", flush=True)
    if arguments.edit:
        print(f"check: applying {arguments.edit}", flush=True)
        runpy.run_path(arguments.edit)["edit"](block, dbu)
    die, core = check_outline(block, dbu, settings)
    check_utilisation(arguments.floorplan, settings)
    cells, macros = area_by_kind(block, dbu)
    print(f"check: note placed utilisation {100.0 * (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1])):.1f}%", flush=True)
    boxes = check_macros(block, dbu, core, settings)
    check_keepouts(block, dbu, boxes, settings)
    check_pins(block, dbu, die)
    check_layers(block, dbu, tech)
    check_scan(block)
    if misses:
        print(f"check: FAIL, {len(misses)} misses", flush=True)
        return 1
    print("check: PASS", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilisation")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--edit", help="Python file whose edit(block, dbu) changes the design before the checks")
    arguments = parser.parse_args()
    if arguments.floorplan is None:
        arguments.floorplan = os.path.join(os.path.dirname(arguments.odb), "2_1_floorplan.odb")
    if "odb" not in globals():
        # Run again inside OpenROAD, whose Python has the database module
        try:
            result = subprocess.run(["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:],
                                    timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"check: cannot run openroad: {error}")
        sys.exit(result.returncode if result.returncode else 0)
    try:
        code = run_checks(arguments)
    except SystemExit as stop:
        print(stop, flush=True)
        code = 1
    except Exception as error:
        print(f"check: FAIL, the check stopped: {type(error).__name__}: {error}", flush=True)
        code = 1
    sys.stdout.flush()
    os._exit(code)


try:
    import odb
except ImportError:
    pass

if __name__ == "__main__":
    main()
