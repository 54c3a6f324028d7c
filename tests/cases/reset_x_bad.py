# Reset fault for the four-state reset simulation

PORT = "rxrsp_valid"


def edit(netlist):
    # Find the flop nearest to the response valid output
    frontier = [netlist.resolve(PORT)]
    seen = set(frontier)
    while frontier:
        following = []
        for net in frontier:
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            instance, output = driver
            pins = netlist.pin_nets[instance]
            if "CLK" in pins and "D" in pins and "RESETN" not in pins:
                # Tie its data input to an unknown value, so that no reset reaches it
                netlist.set_pin(instance, "D", "1'bx")
                print(f"case: {instance} in front of {PORT} takes an unknown value instead of its reset")
                return
            for pin, pin_net in pins.items():
                if pin != output and pin_net not in seen:
                    seen.add(pin_net)
                    following.append(pin_net)
        frontier = following
    raise SystemExit(f"case: no flop found in front of {PORT}")
