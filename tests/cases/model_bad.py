# Model faults for the timing model check


def edit(corner, model, flat):
    # Put a setup arc of the slow model 50 ps above the flat timing
    if corner == "ss":
        key = min(key for key in model if key[0] == "setup_rising" and key in flat)
        model[key] = flat[key] + 50.0
        print(f"edit: ss model {' '.join(key)} set 50 ps above the flat timing", flush=True)

    # Lose a clock to output arc from the typical flat timing
    if corner == "tt":
        key = min(key for key in flat if key[0] == "rising_edge")
        del flat[key]
        print(f"edit: tt flat {' '.join(key)} removed", flush=True)

    # Add a fast flat arc that the model does not hold
    if corner == "ff":
        key = ("setup_rising", "ftin_data[0]", "pclk", "rise")
        flat[key] = 10.0
        print(f"edit: ff flat {' '.join(key)} added", flush=True)
