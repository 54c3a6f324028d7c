# Chital-MTT pin order
import argparse
import csv
import os
import subprocess
import sys

EDGES = ("west", "north", "east", "south")


def edge_of(box, die):
    touching = []
    if box.xMin() == die.xMin():
        touching.append("west")
    if box.yMax() == die.yMax():
        touching.append("north")
    if box.xMax() == die.xMax():
        touching.append("east")
    if box.yMin() == die.yMin():
        touching.append("south")
    return touching


def collect(block, dbu):
    die = block.getDieArea()
    rows = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise SystemExit(f"pins: {name} has no pin shape")
        for box in boxes:
            touching = edge_of(box, die)
            if supply:
                edge = "core"
            elif len(touching) == 1:
                edge = touching[0]
            else:
                raise SystemExit(f"pins: {name} touches {len(touching)} die edges, not one")
            # Measure along the edge, y on the west and east and x elsewhere
            if edge in ("west", "east"):
                coordinate = (box.yMin() + box.yMax()) / 2 / dbu
            else:
                coordinate = (box.xMin() + box.xMax()) / 2 / dbu
            rows.append({"pin": name, "edge": edge, "layer": box.getTechLayer().getName(), "coordinate": coordinate})
    return rows


def order(rows):
    ordered = []
    for edge in EDGES + ("core",):
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["coordinate"], row["pin"]))
        for position, row in enumerate(on_edge, 1):
            ordered.append(dict(row, order=position))
    return ordered


def write(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "edge", "layer", "order", "coordinate_um"])
        for row in rows:
            writer.writerow([row["pin"], row["edge"], row["layer"], row["order"], f"{row['coordinate']:.4f}"])


def run(arguments):
    print(f"pins: reading {arguments.odb}", flush=True)
    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None:
        raise SystemExit(f"pins: cannot read {arguments.odb}")
    block = db.getChip().getBlock()
    rows = order(collect(block, block.getDbUnitsPerMicron()))
    write(rows, arguments.out)
    for edge in EDGES + ("core",):
        layers = sorted({row["layer"] for row in rows if row["edge"] == edge})
        count = sum(1 for row in rows if row["edge"] == edge)
        print(f"pins: {count:4d} on the {edge} {'straps' if edge == 'core' else 'edge'}, {' '.join(layers)}",
              flush=True)
    print(f"pins: wrote {arguments.out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the block's pins in order along each edge.")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--out", required=True, help="CSV file to write")
    arguments = parser.parse_args()
    if "odb" not in globals():
        # Run again inside OpenROAD, whose Python has the database module
        try:
            result = subprocess.run(["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:],
                                    timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"pins: cannot run openroad: {error}")
        sys.exit(result.returncode)
    try:
        run(arguments)
        code = 0
    except SystemExit as stop:
        print(stop, flush=True)
        code = 1
    except Exception as error:
        print(f"pins: stopped: {type(error).__name__}: {error}", flush=True)
        code = 1
    sys.stdout.flush()
    os._exit(code)


try:
    import odb
except ImportError:
    pass

if __name__ == "__main__":
    main()
