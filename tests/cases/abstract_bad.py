# Abstract faults for the abstract check


def edit(abstract, rows, origin, step, rules):
    # Block one reserved M7 track and crowd another within the spacing
    width = rules["WIDTH"]
    spacing = rules["SPACING"]
    covered = origin + 10 * step
    crowded = origin + 20 * step
    abstract["obstructions"].append(("M7", (covered - 0.1, 20.0, covered + 0.1, 30.0)))
    abstract["obstructions"].append(("M7", (crowded - 0.1, 20.0, crowded - width / 2 - spacing / 2, 30.0)))
    print(f"edit: M7 obstructions over x = {covered:.3f} um and beside x = {crowded:.3f} um", flush=True)

    # Lift a west pin to M5 and a supply strap to M8
    layer, rect = abstract["pins"]["txreq_valid"]["shapes"][0]
    abstract["pins"]["txreq_valid"]["shapes"][0] = ("M5", rect)
    layer, rect = abstract["pins"]["VDD"]["shapes"][0]
    abstract["pins"]["VDD"]["shapes"][0] = ("M8", rect)
    print("edit: txreq_valid on M5, one VDD strap on M8", flush=True)

    # Drop a north pin from the pin order
    rows[:] = [row for row in rows if row["pin"] != "evt_valid"]
    print("edit: evt_valid left out of the pin order", flush=True)
