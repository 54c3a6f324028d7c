# Rule faults for the rules report
import odb


def route(block, net):
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    if wire is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(wire)
    return encoder


def edit(block):
    tech = block.getDb().getTech()
    vias = {via.getName(): via for via in tech.getVias()}
    layers = {name: tech.findLayer(name) for name in ("M1", "M3", "M7")}

    # Climb from a register clock pin on the clk net to M5, which the check must take as pin access
    net = block.findBTerm("clk").getNet()
    pin = next(iterm for iterm in net.getITerms()
               if iterm.getInst().getMaster().isSequential() and iterm.getMTerm().getName() == "CLK")
    _, rect = next((layer, rect) for layer, rect in pin.getGeometries() if layer.getName() == "M1")
    x = (rect.xMin() + rect.xMax()) // 2
    y = (rect.yMin() + rect.yMax()) // 2
    encoder = route(block, net)
    encoder.newPath(layers["M1"], "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(vias["VIA12"])
    encoder.addPoint(x + 108, y)
    encoder.addTechVia(vias["VIA23"])
    encoder.addPoint(x + 108, y + 144)
    encoder.addTechVia(vias["VIA34"])
    encoder.addTechVia(vias["VIA45"])
    encoder.addPoint(x + 108, y + 5000)

    # Run 5 um of the clk trunk on M3, away from any pin
    encoder.newPath(layers["M3"], "ROUTED")
    encoder.addPoint(x + 2016, y + 10000)
    encoder.addPoint(x + 2016, y + 15000)
    encoder.end()
    print(f"edit: pin access stack at {pin.getInst().getName()}/CLK and 5 um of M3 on {net.getName()}", flush=True)

    # Run a signal wire along a reserved M7 track and another one closer than the minimum spacing to the next
    m7 = layers["M7"]
    tracks = sorted(block.findTrackGrid(m7).getGridX())[::4]
    half = m7.getWidth() // 2
    signal = block.findBTerm("txreq_valid").getNet()
    encoder = route(block, signal)
    encoder.newPath(m7, "ROUTED")
    encoder.addPoint(tracks[10], 20000)
    encoder.addPoint(tracks[10], 30000)
    encoder.newPath(m7, "ROUTED")
    encoder.addPoint(tracks[20] + 2 * half + m7.getSpacing() // 2, 20000)
    encoder.addPoint(tracks[20] + 2 * half + m7.getSpacing() // 2, 30000)
    encoder.end()

    # Drop a fill shape on a reserved M7 track
    odb.dbFill_create(block, False, 0, m7, tracks[30] - half, 40000, tracks[30] + half, 41000)
    print(f"edit: M7 wires at x = {tracks[10]} and {tracks[20] + 2 * half + m7.getSpacing() // 2}, "
          f"fill at x = {tracks[30]}", flush=True)
