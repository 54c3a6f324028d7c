# Floorplan faults for the floorplan check
import odb


def edit(block, dbu):
    # Turn one macro upright and lift another out of the south row
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros[:2]:
        inst.setPlacementStatus("PLACED")
    macros[0].setOrient("R0")
    location = macros[1].getLocation()
    macros[1].setLocation(location[0], location[1] + 20 * dbu)

    # Move a request pin to the north edge
    pin = block.findBTerm("txreq_valid").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBox_destroy(box)
    die = block.getDieArea()
    odb.dbBox_create(pin, layer, die.xMin() + dbu, die.yMax() - dbu // 4, die.xMin() + dbu + 24, die.yMax())
