# SLVT overuse for the SLVT check
SLVT_SUFFIX = "_ASAP7_75t_SL"


def edit(block):
    # Swap cells to their SLVT twins until 40% of the logic cells are SLVT
    db = block.getDb()
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    others = [inst for inst in cells if not inst.getMaster().getName().endswith(SLVT_SUFFIX)]
    needed = int(0.40 * len(cells)) + 1 - (len(cells) - len(others))
    swapped = 0
    for inst in others:
        if swapped >= needed:
            break
        twin = db.findMaster(inst.getMaster().getName().rpartition("_")[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"edit: {swapped} cells swapped to SLVT masters", flush=True)
