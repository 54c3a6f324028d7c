# Chital-MTT abstract check
import argparse
import collections
import csv
import re
import runpy
import sys

RESERVED_LAYER = "M7"
RESERVED_STEP = 4
SUPPLY_LAYER = "M9"
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5",)}
PIN_COLUMNS = ["pin", "edge", "layer", "order", "coordinate_um"]
COORDINATE_TOLERANCE_UM = 0.0005


class CannotRun(Exception):
    pass


# LEF reading

def lef_statements(path):
    """Statements of the file as word lists, each ended by ';' or standing alone as END, PIN, PORT or OBS lines."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    statements = []
    pending = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        for word in words:
            if word == ";":
                statements.append((number, pending))
                pending = []
            else:
                pending.append(word)
        # Section openers and closers carry no semicolon
        if pending and pending[0] in ("END", "PIN", "PORT", "OBS", "MACRO", "UNITS"):
            statements.append((number, pending))
            pending = []
    if pending:
        raise CannotRun(f"{path}: the last statement has no end")
    return statements


def read_abstract(path):
    """{'name', 'width', 'height', 'dbu', 'pins': {name: {'use', 'shapes': [(layer, rect)]}}, 'obstructions': [(layer, rect)]}."""
    abstract = {"name": None, "width": None, "height": None, "dbu": None, "pins": {}, "obstructions": []}
    section = []
    layer = None
    pin = None
    for number, words in lef_statements(path):
        keyword = words[0]
        where = f"{path} line {number}"
        if words == ["END", "LIBRARY"] and not section:
            continue
        if keyword == "END":
            if not section:
                raise CannotRun(f"{where}: END outside any section")
            closed = section.pop()
            if len(words) > 1 and closed[1] is not None and words[1] != closed[1]:
                raise CannotRun(f"{where}: END {words[1]} closes {closed[0]} {closed[1]}")
            layer = None
            continue
        current = section[-1][0] if section else None
        if current is None:
            if keyword == "UNITS":
                section.append(("UNITS", "UNITS"))
            elif keyword == "MACRO":
                if abstract["name"] is not None:
                    raise CannotRun(f"{where}: a second macro")
                abstract["name"] = words[1]
                section.append(("MACRO", words[1]))
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                raise CannotRun(f"{where}: cannot read '{' '.join(words)}'")
        elif current == "UNITS":
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                abstract["dbu"] = int(words[2])
        elif current == "MACRO":
            if keyword == "SIZE":
                abstract["width"], abstract["height"] = float(words[1]), float(words[3])
            elif keyword == "ORIGIN" and (float(words[1]) or float(words[2])):
                raise CannotRun(f"{where}: the origin is not at 0 0")
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                abstract["pins"][words[1]] = pin
                section.append(("PIN", words[1]))
            elif keyword == "OBS":
                section.append(("OBS", None))
            elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                raise CannotRun(f"{where}: cannot read '{' '.join(words)}'")
        elif current == "PIN":
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section.append(("PORT", None))
        elif current in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise CannotRun(f"{where}: cannot read '{' '.join(words)}'")
                rect = tuple(float(value) for value in values)
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if current == "PORT":
                    pin["shapes"].append((layer, rect))
                else:
                    abstract["obstructions"].append((layer, rect))
            elif keyword != "CLASS":
                # Polygons, vias and paths would need their own geometry, so they stop the check
                raise CannotRun(f"{where}: cannot read '{' '.join(words)}'")
    if section:
        raise CannotRun(f"{path}: the {section[-1][0]} section has no END")
    for item in ("name", "width", "height", "dbu"):
        if abstract[item] is None:
            raise CannotRun(f"{path}: no {item} found")
    if not abstract["pins"]:
        raise CannotRun(f"{path}: no pins found")
    return abstract


def layer_rules(path, name):
    """WIDTH and SPACING of one routing layer from the technology LEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if match is None:
        raise CannotRun(f"{path}: no layer {name}")
    rules = {}
    for item in ("WIDTH", "SPACING"):
        found = re.search(rf"^\s*{item}\s+([\d.]+)\s*;", match.group(1), re.M)
        if found is None:
            raise CannotRun(f"{path}: layer {name} has no {item}")
        rules[item] = float(found.group(1))
    return rules


def track_origin(path, name):
    """x offset and x pitch of a layer's tracks from the kit's track file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["make_tracks", name] and "-x_offset" in words and "-x_pitch" in words:
            return float(words[words.index("-x_offset") + 1]), float(words[words.index("-x_pitch") + 1])
    raise CannotRun(f"{path}: no {name} tracks")


def read_pins(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != PIN_COLUMNS:
        raise CannotRun(f"{path}: the header is not {','.join(PIN_COLUMNS)}")
    pins = []
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != len(PIN_COLUMNS):
                raise ValueError
            pins.append({"pin": row[0], "edge": row[1], "layer": row[2], "order": int(row[3]),
                         "coordinate": float(row[4])})
        except ValueError:
            raise CannotRun(f"{path}: cannot read line {number}: {','.join(row)}")
    return pins


# Checks

def reserved_faults(abstract, rules, origin, pitch):
    dbu = abstract["dbu"]

    def to_dbu(value):
        return round(value * dbu)

    width = to_dbu(abstract["width"])
    first = to_dbu(origin)
    step = to_dbu(pitch) * RESERVED_STEP
    reserved = list(range(first, width + 1, step))
    half = to_dbu(rules["WIDTH"]) // 2
    spacing = to_dbu(rules["SPACING"])
    print(f"abstract: {len(reserved)} reserved {RESERVED_LAYER} tracks from x = {origin:.3f} um every "
          f"{pitch * RESERVED_STEP:.3f} um, each a {rules['WIDTH']:.3f} um wire with {rules['SPACING']:.3f} um "
          f"spacing", flush=True)

    shapes = [("obstruction", layer, rect) for layer, rect in abstract["obstructions"]]
    shapes += [(f"pin {name}", layer, rect) for name, pin in abstract["pins"].items() for layer, rect in pin["shapes"]]
    shapes = [(owner, tuple(to_dbu(value) for value in rect)) for owner, layer, rect in shapes if layer == RESERVED_LAYER]
    obstructions = sum(1 for owner, _ in shapes if owner == "obstruction")
    print(f"abstract: {obstructions} {RESERVED_LAYER} obstructions and {len(shapes) - obstructions} "
          f"{RESERVED_LAYER} pin shapes", flush=True)
    faults = []
    if not obstructions:
        faults.append(f"the abstract has no {RESERVED_LAYER} obstruction, so the block's own {RESERVED_LAYER} "
                      f"shapes are open to chip routing")
    covered = set()
    crowded = set()
    for owner, rect in shapes:
        # Look only at the reserved tracks within one spacing of the shape
        low = (rect[0] - half - spacing - first) // step
        high = (rect[2] + half + spacing - first) // step + 1
        for index in range(max(low, 0), min(high, len(reserved) - 1) + 1):
            track = reserved[index]
            text = f"{owner} on {RESERVED_LAYER} at x = {rect[0] / dbu:.3f} to {rect[2] / dbu:.3f} um"
            if rect[0] < track + half and rect[2] > track - half:
                covered.add(track)
                faults.append(f"{text} covers the reserved track at x = {track / dbu:.3f} um")
            elif rect[0] < track + half + spacing and rect[2] > track - half - spacing:
                crowded.add(track)
                faults.append(f"{text} is closer than {rules['SPACING']:.3f} um to the reserved track at "
                              f"x = {track / dbu:.3f} um")
    print(f"abstract: reserved tracks covered {len(covered)}, with a shape inside the spacing {len(crowded)}, "
          f"open {len(reserved) - len(covered | crowded)}", flush=True)
    return faults


def edge_of(rect, width, height):
    touching = []
    if abs(rect[0]) < COORDINATE_TOLERANCE_UM:
        touching.append("west")
    if abs(rect[3] - height) < COORDINATE_TOLERANCE_UM:
        touching.append("north")
    if abs(rect[2] - width) < COORDINATE_TOLERANCE_UM:
        touching.append("east")
    if abs(rect[1]) < COORDINATE_TOLERANCE_UM:
        touching.append("south")
    return touching


def pin_faults(abstract, rows):
    faults = []
    width, height = abstract["width"], abstract["height"]
    listed = collections.defaultdict(list)
    for row in rows:
        listed[row["pin"]].append(row)

    # Hold the pin order to itself: orders 1 to n on each edge, rising with the coordinate
    for edge in sorted({row["edge"] for row in rows}):
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"])
        if [row["order"] for row in on_edge] != list(range(1, len(on_edge) + 1)):
            faults.append(f"the pin order numbers the {edge} edge other than 1 to {len(on_edge)}")
        for before, after in zip(on_edge, on_edge[1:]):
            if after["coordinate"] < before["coordinate"]:
                faults.append(f"the pin order puts {after['pin']} after {before['pin']} on the {edge} edge "
                              f"at a lower coordinate")

    # Match every LEF pin shape to its rows
    counts = collections.Counter()
    for name, pin in sorted(abstract["pins"].items()):
        supply = pin["use"] in ("POWER", "GROUND")
        rows_left = list(listed.get(name, []))
        if not rows_left:
            faults.append(f"pin {name} is in the abstract and not in the pin order")
            continue
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape in the abstract")
        for layer, rect in pin["shapes"]:
            if supply:
                edge = "core"
                coordinate = (rect[0] + rect[2]) / 2
                if layer != SUPPLY_LAYER:
                    faults.append(f"supply pin {name} has a shape on {layer}, not {SUPPLY_LAYER}")
            else:
                touching = edge_of(rect, width, height)
                if len(touching) != 1:
                    faults.append(f"pin {name} on {layer} touches {len(touching)} edges of the abstract, not one")
                    continue
                edge = touching[0]
                coordinate = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
                if edge in EDGE_LAYERS and layer not in EDGE_LAYERS[edge]:
                    faults.append(f"pin {name} is on {layer} at the {edge} edge, which takes "
                                  f"{' and '.join(EDGE_LAYERS[edge])} only")
            match = next((row for row in rows_left if row["edge"] == edge and row["layer"] == layer
                          and abs(row["coordinate"] - coordinate) < COORDINATE_TOLERANCE_UM), None)
            if match is None:
                given = "; ".join(f"{row['edge']} {row['layer']} {row['coordinate']:.3f}" for row in rows_left[:3])
                if len(rows_left) > 3:
                    given += f" and {len(rows_left) - 3} more"
                place = "over the core" if edge == "core" else f"at the {edge} edge"
                faults.append(f"pin {name} sits {place} on {layer} at {coordinate:.3f} um, where the pin order gives "
                              f"{given or 'nothing more'}")
                continue
            rows_left.remove(match)
            counts[(edge, layer)] += 1
        for row in rows_left:
            faults.append(f"the pin order row of {name} at the {row['edge']} edge on {row['layer']} has no shape "
                          f"in the abstract")
    for name in sorted(set(listed) - set(abstract["pins"])):
        faults.append(f"pin {name} is in the pin order and not in the abstract")
    for (edge, layer), count in sorted(counts.items()):
        print(f"abstract: {count:5d} pin shapes at the {edge} {'straps' if edge == 'core' else 'edge'} on {layer} "
              f"as the pin order gives", flush=True)
    return faults


def run(arguments):
    print(f"abstract: reading {arguments.lef}", flush=True)
    abstract = read_abstract(arguments.lef)
    print(f"abstract: {abstract['name']} {abstract['width']:.3f} x {abstract['height']:.3f} um, "
          f"{len(abstract['pins'])} pins, {len(abstract['obstructions'])} obstruction shapes", flush=True)
    print(f"abstract: reading {arguments.pins}", flush=True)
    rows = read_pins(arguments.pins)
    rules = layer_rules(arguments.tech_lef, RESERVED_LAYER)
    origin, pitch = track_origin(arguments.tracks, RESERVED_LAYER)
    if arguments.edit:
        print(f"abstract: applying {arguments.edit}", flush=True)
        runpy.run_path(arguments.edit)["edit"](abstract, rows, origin, pitch * RESERVED_STEP, rules)

    faults = reserved_faults(abstract, rules, origin, pitch) + pin_faults(abstract, rows)
    for fault in faults:
        print(f"abstract: MISS {fault}", flush=True)
    if faults:
        print(f"abstract: FAIL, {len(faults)} faults", flush=True)
        return 1
    print(f"abstract: PASS, reserved {RESERVED_LAYER} tracks open and {len(rows)} pin order rows matched", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the abstract's reserved M7 tracks and pins.")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--pins", required=True, help="pin order CSV")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--tracks", required=True, help="track definitions of the kit")
    parser.add_argument("--edit", help="Python file whose edit(abstract, rows, origin, step, rules) changes the inputs")
    arguments = parser.parse_args()
    try:
        code = run(arguments)
    except CannotRun as error:
        print(f"abstract: MISS, cannot run: {error}", flush=True)
        code = 2
    except Exception as error:
        print(f"abstract: MISS, the check stopped: {type(error).__name__}: {error}", flush=True)
        code = 2
    sys.exit(code)


if __name__ == "__main__":
    main()
