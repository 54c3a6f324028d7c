# Scan shift simulation of the netlist
import argparse
import hashlib
import json
import os
import re
import runpy
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
OWN_MODELS = "tb/asap7_sequential_cells.v"

misses = []


def report(ok, text):
    print(f"scan: {'ok  ' if ok else 'MISS'} {text}", flush=True)
    if not ok:
        misses.append(text)


def cannot_run(text):
    print(f"scan: cannot run: {text}", flush=True)
    print("scan: FAIL", flush=True)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
            elif current is None:
                report(False, f"{path} starts without a chain header")
                print("scan: FAIL", flush=True)
                sys.exit(1)
            else:
                chains[current]["flops"].append(plain(line))
    return chains


def is_scan_flop(cell):
    return cell.startswith("SDFH")


# Follow a net through buffers and inverters to the scan inputs and ports it reaches
def fan_out(netlist, net, stop_port):
    inputs = []
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance == "port":
                if pin == stop_port:
                    reached.append(inversions)
                continue
            cell = netlist.instances[instance].cell
            if pin == "SI" and is_scan_flop(cell):
                inputs.append((instance, inversions))
            elif pin == "A" and (cell.startswith("BUF") or cell.startswith("HB")):
                stack.append((netlist.net(instance, "Y"), inversions))
            elif pin == "A" and cell.startswith("INV"):
                stack.append((netlist.net(instance, "Y"), inversions + 1))
    return inputs, reached


def trace_chain(netlist, chain):
    start = netlist.resolve(f"scan_in[{chain}]")
    stop_port = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    net = start
    visited = set()
    while True:
        inputs, reached = fan_out(netlist, net, stop_port)
        if len(inputs) > 1:
            names = ", ".join(name for name, _ in inputs[:4])
            return flops, inverters, f"the net after {flops[-1] if flops else 'scan_in'} forks to {names}"
        if inputs:
            flop, inversions = inputs[0]
            if flop in visited:
                return flops, inverters, f"the chain loops back to {flop}"
            if reached:
                return flops, inverters, f"scan_out[{chain}] is taken from inside the chain, before {flop}"
            visited.add(flop)
            flops.append(flop)
            inverters += inversions
            net = netlist.net(flop, "QN")
            if net is None:
                return flops, inverters, f"{flop} has no QN net"
            continue
        if reached:
            return flops, inverters + reached[0], None
        last = flops[-1] if flops else f"scan_in[{chain}]"
        return flops, inverters, f"the chain stops at {last}, reaching neither a flop nor scan_out[{chain}]"


# Find the clock port behind a clock pin
def clock_root(netlist, net, cache):
    path = []
    root = None
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        instance, pin = driver
        if instance == "port":
            root = pin
            break
        cell = netlist.instances[instance].cell
        if cell.startswith("ICG"):
            net = netlist.net(instance, "CLK")
        elif cell.startswith(("BUF", "HB", "INV")):
            net = netlist.net(instance, "A")
        else:
            break
    for step in path:
        cache[step] = root
    return root


def check_structure(netlist, chains):
    print("scan: tracing the chains in the netlist", flush=True)
    cache = {}
    chained = set()
    for chain in range(CHAINS):
        listed = chains.get(chain)
        if listed is None:
            report(False, f"chain {chain} is not in the chain list")
            continue
        flops, inverters, fault = trace_chain(netlist, chain)
        chained.update(flops)
        if fault:
            report(False, f"chain {chain}: {fault} after {len(flops)} flops")
        report(len(flops) == listed["length"],
               f"chain {chain} traces {len(flops)} flops from scan_in to scan_out; the list gives {listed['length']}")
        if len(listed["flops"]) != listed["length"]:
            report(False, f"chain {chain} lists {len(listed['flops'])} names under a length of {listed['length']}")
        traced = [plain(name) for name in flops]
        for position, (found, named) in enumerate(zip(traced, listed["flops"])):
            if found != named:
                report(False, f"chain {chain} position {position} is {found} in the netlist, {named} in the list")
                break
        if inverters:
            report(False, f"chain {chain} passes {inverters} inverters besides its flops")
        clocks = {}
        for flop in flops:
            root = clock_root(netlist, netlist.net(flop, "CLK"), cache)
            clocks[root] = clocks.get(root, 0) + 1
        wrong = {root: count for root, count in clocks.items() if root != listed["clock"]}
        report(not wrong, f"chain {chain} flops are clocked from {listed['clock']}"
               + (f"; others from {wrong}" if wrong else ""))
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        report(False, f"the chain list has chains {extra} beyond the {CHAINS} scan ports")
    scan_flops = [name for name, record in netlist.instances.items() if is_scan_flop(record.cell)]
    loose = [name for name in scan_flops if name not in chained]
    report(not loose, f"{len(scan_flops)} scan flops in the netlist, {len(loose)} on no chain"
           + (f" (first {loose[0]})" if loose else ""))


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def build_verilator(out, sources, threads, timeout):
    binary = os.path.join(out, "obj_dir", "Vscan_shift_tb")
    stamp = os.path.join(out, "obj_dir", "sources.sha256")
    flags = ["--binary", "--timing", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--threads", "1",
             "--output-split", "5000", "--output-split-cfuncs", "500",
             "--build-jobs", str(threads), "-CFLAGS", "-O2", "-Mdir", os.path.join(out, "obj_dir")]
    key = digest(sources, " ".join(flags))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        print("scan: the simulator build is up to date", flush=True)
        return binary
    shutil.rmtree(os.path.join(out, "obj_dir"), ignore_errors=True)
    log = os.path.join(out, "build.log")
    print(f"scan: building with Verilator, log in {log}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.call(["verilator"] + flags + sources, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=timeout)
    except subprocess.TimeoutExpired:
        cannot_run(f"the build ran past {timeout} s")
    if status != 0 or not os.path.exists(binary):
        subprocess.call(["tail", "-n", "20", log])
        cannot_run(f"Verilator ended with {status}")
    with open(stamp, "w") as handle:
        handle.write(key)
    print(f"scan: build took {time.time() - start:.0f} s", flush=True)
    return binary


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", "build/flow/final.v"))
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--out", default="build/sims/scan")
    parser.add_argument("--edit", help="Python file whose edit(netlist) changes the netlist before the run")
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.chdir(ROOT)
    threads = max(1, min(args.threads, 4))
    if shutil.which("verilator") is None:
        cannot_run("verilator is not installed")
    if not os.path.exists(args.netlist):
        cannot_run(f"no netlist at {args.netlist}")
    os.makedirs(args.out, exist_ok=True)

    # Read the chain list and the netlist
    if not os.path.exists(args.chains):
        report(False, f"no chain list at {args.chains}")
        print("scan: FAIL", flush=True)
        sys.exit(1)
    chains = read_chains(args.chains)
    print(f"scan: {len(chains)} chains listed in {args.chains}", flush=True)
    start = time.time()
    netlist = gate_netlist.Netlist(args.netlist)
    print(f"scan: read {len(netlist.instances)} instances from {args.netlist} in {time.time() - start:.0f} s",
          flush=True)

    # Apply the faults of a test case
    netlist_path = args.netlist
    if args.edit:
        print(f"scan: applying {args.edit}", flush=True)
        runpy.run_path(args.edit)["edit"](netlist)
        netlist_path = os.path.join(args.out, "edited.v")
        netlist.write(netlist_path)
        netlist = gate_netlist.Netlist(netlist_path)

    check_structure(netlist, chains)

    # Collect the models, with own models for the flops and clock gates
    library = os.path.join(args.out, "cells.v")
    missing, _ = gate_netlist.write_cell_library(netlist, library, OWN_MODELS, own_sequential=True)
    if missing:
        cannot_run(f"no model for {', '.join(missing)}")
    with open("design.json") as handle:
        design = json.load(handle)
    macros = gate_netlist.macro_models(ROOT, design)
    sources = [library] + macros + [netlist_path, "tb/scan_shift_tb.sv"]
    for path in sources:
        if not os.path.exists(path):
            cannot_run(f"no model file {path}")

    # Build and run the shift
    command = [build_verilator(args.out, sources, threads, args.timeout)]
    plusargs = [f"+extra={args.extra}"]
    for chain in range(CHAINS):
        plusargs.append(f"+length{chain}={chains.get(chain, {'length': 0})['length']}")
    log = os.path.join(args.out, "run.log")
    print(f"scan: running the shift, log in {log}", flush=True)
    start = time.time()
    lines, status, timed_out = gate_netlist.follow(command + plusargs, log, "scan:", args.timeout)
    if timed_out:
        cannot_run(f"the simulation ran past {args.timeout} s")
    misses.extend(line for line in lines if line.startswith("scan: chain") and "MISS" in line)
    verdict = None
    if "scan: bench PASS" in lines:
        verdict = True
    elif any(line.startswith("scan: bench FAIL") for line in lines):
        verdict = False
    print(f"scan: simulation took {time.time() - start:.0f} s", flush=True)
    if verdict is None:
        cannot_run(f"the simulation ended with {status} and no verdict")
    if verdict is False and not misses:
        misses.append("the bench failed")

    if misses:
        print(f"scan: FAIL, {len(misses)} misses", flush=True)
        sys.exit(1)
    print("scan: PASS", flush=True)


if __name__ == "__main__":
    main()
