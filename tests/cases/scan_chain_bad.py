# Scan faults for the scan shift simulation

SKIPPED_CHAIN = 3
SKIPPED_POSITION = 100
GATED_CHAIN = 8


def follow_buffers(netlist, net, pins):
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, pin in netlist.loads.get(current, []):
            if instance == "port":
                continue
            if pin in pins:
                found.append(instance)
            elif pin == "A" and netlist.instances[instance].cell.startswith(("BUF", "HB")):
                stack.append(netlist.net(instance, "Y"))
    return found


def chain_flops(netlist, chain):
    flops = []
    followers = follow_buffers(netlist, netlist.resolve(f"scan_in[{chain}]"), {"SI"})
    while followers:
        flops.append(followers[0])
        followers = follow_buffers(netlist, netlist.net(followers[0], "QN"), {"SI"})
    return flops


def clock_gate(netlist, flop):
    net = netlist.net(flop, "CLK")
    while True:
        instance, pin = netlist.drivers[net]
        if instance == "port":
            return None
        if netlist.instances[instance].cell.startswith("ICG"):
            return instance
        net = netlist.net(instance, "A")


def edit(netlist):
    skipped_chain = chain_flops(netlist, SKIPPED_CHAIN)
    gated_chain = chain_flops(netlist, GATED_CHAIN)

    # Move one scan input past a flop and tie the skipped flop's input low
    skipped = skipped_chain[SKIPPED_POSITION]
    follower = skipped_chain[SKIPPED_POSITION + 1]
    netlist.set_pin(follower, "SI", " ".join(netlist.instances[skipped].pins["SI"]))
    netlist.set_pin(skipped, "SI", "1'b0")
    print(f"case: chain {SKIPPED_CHAIN} skips {skipped}")

    # Keep a clock gate closed in shift that serves the second chain and not the first
    others = set(skipped_chain)
    for flop in gated_chain:
        gate = clock_gate(netlist, flop)
        if gate is None:
            continue
        served = follow_buffers(netlist, netlist.net(gate, "GCLK"), {"CLK"})
        if not others.intersection(served):
            netlist.set_pin(gate, "SE", "1'b0")
            print(f"case: clock gate {gate} in front of chain {GATED_CHAIN} ignores scan_en")
            return
    raise SystemExit(f"case: no clock gate serves chain {GATED_CHAIN} alone of the two")
