# Chital-MTT layout pictures
import argparse
import array
import os
import pickle
import subprocess
import sys
import time

ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
PHYSICAL_PREFIXES = ("FILLER", "DECAP")
MARGIN_UM = 2.0
LEGEND_UM = 12.0
CHARACTER_PIXELS = 8.6
LEVELS = 16


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def centre_of(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def read_design(odb_path):
    """Shapes of the database as flat arrays of coordinates, with the clock nets apart."""
    import odb
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from check_rules import trace_clock_nets

    database = odb.dbDatabase.create()
    if odb.read_db(database, odb_path) is None:
        raise RuntimeError(f"cannot read {odb_path}")
    block = database.getChip().getBlock()
    design = {
        "odb": odb_path,
        "top": block.getName(),
        "dbu": block.getDbUnitsPerMicron(),
        "die": rect_of(block.getDieArea()),
        "macros": [],
        "cells": array.array("i"),
        "wires": {},
        "power": {},
        "clock": {kind: array.array("i")
                  for kind in ("trunk", "leaf", "trunk_lines", "leaf_lines", "buffers", "gates")},
        "clock_nets": [0, 0],
    }

    # Collect the macros and the standard cells, fill and decap aside
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            design["macros"].append((inst.getName(), master.getName(), rect_of(inst.getBBox())))
        elif master.getType() != "CORE_SPACER" and not master.getName().startswith(PHYSICAL_PREFIXES):
            design["cells"].extend(rect_of(inst.getBBox()))
    print(f"pictures: {len(design['macros'])} macros, {len(design['cells']) // 4} standard cells", flush=True)

    # Trace the clock nets and mark the buffers and gates that drive them
    clocks = trace_clock_nets(block)
    for net, _, trunk, _ in clocks.values():
        design["clock_nets"][0 if trunk else 1] += 1
        for iterm in net.getITerms():
            if iterm.getMTerm().getIoType() == "OUTPUT":
                kind = "gates" if iterm.getMTerm().getName() == "GCLK" else "buffers"
                design["clock"][kind].extend(centre_of(iterm.getInst().getBBox()))
    print(f"pictures: {len(clocks)} clock nets, {design['clock_nets'][0]} trunk and {design['clock_nets'][1]} leaf",
          flush=True)

    # Collect the signal wires by layer, and the clock wires again by kind
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    layer_names = {}
    wires = design["wires"]
    segments = 0
    unrouted_clocks = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        clock = clocks.get(net.getName())
        kind = None if clock is None else ("trunk" if clock[2] else "leaf")
        wire = net.getWire()
        if wire is None:
            if kind is not None:
                unrouted_clocks += 1
                design["clock"][kind + "_lines"].extend(flylines(net))
            continue
        clock_rects = design["clock"][kind] if kind else None
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer()
                name = layer_names.get(layer.getNumber())
                if name is None:
                    name = layer_names[layer.getNumber()] = layer.getName()
                    wires[name] = array.array("i")
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                wires[name].extend(rect)
                if clock_rects is not None:
                    clock_rects.extend(rect)
                segments += 1
    print(f"pictures: {segments} wire segments, {unrouted_clocks} clock nets without wires drawn as flylines",
          flush=True)

    # Collect the power and ground straps and rails
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    design["power"].setdefault(box.getTechLayer().getName(), array.array("i")).extend(rect_of(box))
    return design


def flylines(net):
    """Lines from the driver of an unrouted net to each of its loads."""
    driver = None
    loads = []
    for bterm in net.getBTerms():
        placed, x, y = bterm.getFirstPinLocation()
        if placed:
            driver = (x, y)
    for iterm in net.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        point = centre_of(iterm.getInst().getBBox())
        if iterm.getMTerm().getIoType() == "OUTPUT":
            driver = point
        else:
            loads.append(point)
    lines = array.array("i")
    if driver is not None:
        for load in loads:
            lines.extend(driver + load)
    return lines


class Picture:
    """A layout in memory with one view of drawing styles, saved as a PNG."""

    def __init__(self, design, width, oversampling):
        import klayout.db as db
        import klayout.lay as lay
        self.db = db
        self.lay = lay
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design["dbu"]
        self.top = self.layout.create_cell(design["top"])
        self.view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                            ("text-visible", "true"), ("text-lazy-rendering", "false"), ("text-color", "#222222")):
            self.view.set_config(name, value)
        self.cellview = self.view.show_layout(self.layout, False)
        self.layers = {}

        # Place the legend below the die
        x0, y0, x1, y1 = design["die"]
        self.unit = design["dbu"]
        margin = int(MARGIN_UM * self.unit)
        self.frame = (x0 - margin, y0 - int(LEGEND_UM * self.unit), x1 + margin, y1 + margin)
        self.width = width
        self.oversampling = oversampling
        self.pixel = (self.frame[2] - self.frame[0]) / width
        self.legend_x = x0
        self.legend_y = y0 - int(0.45 * LEGEND_UM * self.unit)

    def layer(self, name, fill, frame=None, dither=0, width=1):
        """A layer drawn above the ones made before it."""
        if name not in self.layers:
            index = self.layout.layer(self.db.LayerInfo(name))
            style = self.lay.LayerPropertiesNode()
            style.source_layer_index = index
            style.source_cellview = self.cellview
            style.name = name
            style.fill_color = fill
            style.frame_color = fill if frame is None else frame
            style.dither_pattern = dither
            style.width = width
            self.view.insert_layer(self.view.end_layers(), style)
            self.layers[name] = self.top.shapes(index)
        return self.layers[name]

    def boxes(self, name, coordinates, **style):
        shapes = self.layer(name, **style)
        Box = self.db.Box
        for i in range(0, len(coordinates), 4):
            shapes.insert(Box(coordinates[i], coordinates[i + 1], coordinates[i + 2], coordinates[i + 3]))

    def lines(self, name, coordinates, width_um, **style):
        shapes = self.layer(name, **style)
        width = int(width_um * self.unit)
        Path, Point = self.db.Path, self.db.Point
        for i in range(0, len(coordinates), 4):
            points = [Point(coordinates[i], coordinates[i + 1]), Point(coordinates[i + 2], coordinates[i + 3])]
            shapes.insert(Path(points, width))

    def dots(self, name, coordinates, radius_um, **style):
        shapes = self.layer(name, **style)
        radius = int(radius_um * self.unit)
        dot = self.db.Polygon.ellipse(self.db.Box(-radius, -radius, radius, radius), 12)
        Vector = self.db.Vector
        for i in range(0, len(coordinates), 2):
            shapes.insert(dot.moved(Vector(coordinates[i], coordinates[i + 1])))

    def outline(self, name, box, **style):
        x0, y0, x1, y1 = box
        self.lines(name, (x0, y0, x1, y0, x1, y0, x1, y1, x1, y1, x0, y1, x0, y1, x0, y0), 0.25, **style)

    def text(self, string, x, y):
        shapes = self.layer("text", 0x222222, dither=1)
        shapes.insert(self.db.Text(string, self.db.Trans(self.db.Vector(x, y))))

    def key(self, name, label):
        """A legend entry: a swatch on the layer, and its label."""
        size = int(12 * self.pixel)
        x, y = self.legend_x, self.legend_y
        self.layers[name].insert(self.db.Box(x, y - size // 2, x + size, y + size // 2))
        self.text(label, x + size + int(6 * self.pixel), y - int(6 * self.pixel))
        self.legend_x += size + int((30 + CHARACTER_PIXELS * len(label)) * self.pixel)

    def save(self, path, caption, faded=()):
        self.text(caption, self.frame[0] + int(MARGIN_UM * self.unit), self.frame[1] + int(1.5 * self.unit))
        x0, y0, x1, y1 = (value / self.unit for value in self.frame)
        width = self.width
        height = round(width * (y1 - y0) / (x1 - x0))
        box = self.db.DBox(x0, y0, x1, y1)
        self.view.max_hier()
        pixels = self.view.get_pixels_with_options(width, height, 1, self.oversampling, 0, box).to_bytes()

        # Blend the faded layers three quarters into a picture without them
        # The view has no transparency, so the blend is made of byte-wise means of the two renderings.
        if faded:
            node = self.view.begin_layers()
            while not node.at_end():
                if node.current().name in faded:
                    node.current().visible = False
                node.next()
            base = self.view.get_pixels_with_options(width, height, 1, self.oversampling, 0, box).to_bytes()
            pixels = mean(pixels, mean(pixels, base))

        # Round the colour channels to keep the file small
        step = 255 / (LEVELS - 1)
        table = bytes(round(round(value / step) * step) for value in range(256))
        image = self.lay.PixelBuffer.from_bytes(pixels[:8] + pixels[8:].translate(table))
        with open(path, "wb") as handle:
            handle.write(image.to_png_data())
        print(f"pictures: wrote {path} ({width} x {height}, {os.path.getsize(path) // 1024} kB)", flush=True)


def mean(first, second):
    """Byte-wise mean of two equal byte strings, computed on them as whole integers."""
    a = int.from_bytes(first, "little")
    b = int.from_bytes(second, "little")
    low_bits = int.from_bytes(b"\x7f" * len(first), "little")
    return ((a & b) + (((a ^ b) >> 1) & low_bits)).to_bytes(len(first), "little")


def draw_layout(design, path, width, power):
    # Render at eight times the size, so that each wire covers about its true width
    picture = Picture(design, width, 8)
    counts = []

    # Draw the placement area
    picture.boxes("cells", design["cells"], fill=0xbbbbcc)

    # Draw the power straps faintly, leaving out the rails, which cover every row
    if power:
        for name in sorted(set(design["power"]) - {"M1", "M2"}):
            picture.boxes("power", design["power"][name], fill=0xaaaaaa, dither=3)

    # Draw the routing from the bottom up
    palette = {"M2": 0x3377dd, "M3": 0x33aa33, "M4": 0xee8822, "M5": 0xdd2222, "M6": 0x9955cc, "M7": 0x11bbcc}
    for name in ROUTING_LAYERS:
        coordinates = design["wires"].get(name, ())
        picture.boxes(name, coordinates, fill=palette[name])
        counts.append(f"{name} {len(coordinates) // 4}")

    # Draw the macros over the wires that cross them, each outlined one pixel (eight oversampled pixels) wide
    macros = [value for _, _, box in design["macros"] for value in box]
    picture.boxes("macros", macros, fill=0x334466, frame=0x99aacc, width=8)
    picture.outline("die", design["die"], fill=0x000000)

    # Label the legend
    picture.key("cells", "standard cells")
    picture.key("macros", "SRAM macros")
    for name in ROUTING_LAYERS:
        picture.key(name, name)
    if power:
        picture.key("power", "power grid")
    segments = sum(len(coordinates) // 4 for name, coordinates in design["wires"].items() if name in ROUTING_LAYERS)
    caption = (f"{design['top']} layout from {design['odb']}: {len(design['cells']) // 4} standard cells, "
               f"{len(design['macros'])} macros, {segments} wire segments on M2 to M7 ({', '.join(counts)}), "
               f"power grid {'faint' if power else 'hidden'}")
    picture.save(path, caption, faded=ROUTING_LAYERS)


def draw_clock(design, path, width):
    picture = Picture(design, width, 2)
    clock = design["clock"]

    # Draw the macros faintly, then the leaf nets, the trunk nets and their drivers
    picture.boxes("macros", [value for _, _, box in design["macros"] for value in box], fill=0xeeeeee, frame=0xaaaaaa)
    picture.boxes("leaf", clock["leaf"], fill=0x4499ee)
    picture.lines("leaf", clock["leaf_lines"], 0.1, fill=0x4499ee)
    picture.boxes("trunk", clock["trunk"], fill=0xdd2222)
    picture.lines("trunk", clock["trunk_lines"], 0.2, fill=0xdd2222)
    picture.dots("buffers", clock["buffers"], 0.35, fill=0x222222)
    picture.dots("gates", clock["gates"], 0.35, fill=0x33aa33, frame=0x115511)
    picture.outline("die", design["die"], fill=0x000000)

    # Label the legend
    trunk_count, leaf_count = design["clock_nets"]
    routed = "routed" if not clock["trunk_lines"] and not clock["leaf_lines"] else "flylines from driver to loads"
    picture.key("macros", "SRAM macros")
    picture.key("trunk", f"trunk nets ({trunk_count})")
    picture.key("leaf", f"leaf nets ({leaf_count})")
    picture.key("buffers", f"buffers and inverters ({len(clock['buffers']) // 2})")
    picture.key("gates", f"clock gates ({len(clock['gates']) // 2})")
    caption = (f"{design['top']} clock tree from {design['odb']}: nets traced from clk and pclk, {routed}")
    picture.save(path, caption)


def main():
    parser = argparse.ArgumentParser(description="Draw the layout and the clock tree of a flow database.")
    parser.add_argument("--odb", default="build/flow/final.odb", help="flow database")
    parser.add_argument("--out", default="build/pictures", help="folder for the PNG files")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--power", action="store_true", help="draw the power grid faintly")
    parser.add_argument("--reuse", action="store_true", help="draw from the shapes kept by an earlier run")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    # Read the database inside OpenROAD, whose Python has the database module
    if arguments.dump:
        try:
            design = read_design(arguments.odb)
            with open(arguments.dump, "wb") as handle:
                pickle.dump(design, handle)
            code = 0
        except Exception as error:
            print(f"pictures: FAIL, cannot read the database: {type(error).__name__}: {error}", flush=True)
            code = 1
        sys.stdout.flush()
        os._exit(code)

    start = time.time()
    stage = os.path.splitext(os.path.basename(arguments.odb))[0]
    os.makedirs(arguments.out, exist_ok=True)
    shapes = os.path.join(arguments.out, f"{stage}_shapes.pickle")
    if not (arguments.reuse and os.path.isfile(shapes)):
        if not os.path.isfile(arguments.odb):
            sys.exit(f"pictures: FAIL, no database {arguments.odb}")
        print(f"pictures: reading {arguments.odb}", flush=True)
        if os.path.exists(shapes):
            os.remove(shapes)
        result = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "1", os.path.abspath(__file__),
                                 "--odb", arguments.odb, "--dump", shapes])
        if result.returncode != 0:
            sys.exit(f"pictures: FAIL, openroad ended with {result.returncode}")
    with open(shapes, "rb") as handle:
        design = pickle.load(handle)
    print(f"pictures: read in {time.time() - start:.0f} s", flush=True)

    draw_layout(design, os.path.join(arguments.out, f"{stage}_layout.png"), arguments.width, arguments.power)
    draw_clock(design, os.path.join(arguments.out, f"{stage}_clock.png"), arguments.width)
    print(f"pictures: took {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
