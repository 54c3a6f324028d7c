# Four-state reset simulation
import argparse
import json
import os
import runpy
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OWN_MODELS = "tb/asap7_sequential_cells.v"


def cannot_run(text):
    print(f"reset: cannot run: {text}", flush=True)
    print("reset: FAIL", flush=True)
    sys.exit(2)


def netlist_sources(args):
    if not os.path.exists(args.netlist):
        cannot_run(f"no netlist at {args.netlist}")
    start = time.time()
    netlist = gate_netlist.Netlist(args.netlist)
    print(f"reset: read {len(netlist.instances)} instances from {args.netlist} in {time.time() - start:.0f} s",
          flush=True)
    netlist_path = args.netlist

    # Apply the faults of a test case
    if args.edit:
        print(f"reset: applying {args.edit}", flush=True)
        runpy.run_path(args.edit)["edit"](netlist)
        netlist_path = os.path.join(args.out, "edited.v")
        netlist.write(netlist_path)

    # Collect the cell models, with own models for the flops and clock gates
    library = os.path.join(args.out, "cells.v")
    missing, own_used = gate_netlist.write_cell_library(netlist, library, OWN_MODELS, own_sequential=True)
    if missing:
        cannot_run(f"no usable model for {', '.join(missing)}")
    print(f"reset: own models for {', '.join(own_used)}", flush=True)
    return [library, netlist_path]


def main():
    parser = argparse.ArgumentParser(description="Look for unknown handshake outputs after reset")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", "build/flow/final.v"))
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead")
    parser.add_argument("--out", default="build/sims/reset")
    parser.add_argument("--edit", help="Python file whose edit(netlist) changes the netlist before the run")
    parser.add_argument("--reset-cycles", type=int, default=64)
    parser.add_argument("--check-cycles", type=int, default=800)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.chdir(ROOT)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            cannot_run(f"{tool} is not installed")
    if args.rtl and args.edit:
        cannot_run("a test case edits a netlist, not the RTL")
    os.makedirs(args.out, exist_ok=True)
    with open("design.json") as handle:
        design = json.load(handle)

    # Gather the design sources
    if args.rtl:
        print("reset: simulating the RTL of design.json", flush=True)
        design_sources = [OWN_MODELS] + design["files"]
    else:
        design_sources = netlist_sources(args)
    sources = gate_netlist.macro_models(ROOT, design, args.out) + design_sources + ["tb/reset_x_tb.sv"]
    for path in sources:
        if not os.path.exists(path):
            cannot_run(f"no source file {path}")

    # Build with Icarus
    binary = os.path.join(args.out, "reset_x_tb.vvp")
    log = os.path.join(args.out, "build.log")
    print(f"reset: building with Icarus, log in {log}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.call(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", binary] + sources,
                                     stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        cannot_run(f"the build ran past {args.timeout} s")
    if status != 0:
        subprocess.call(["tail", "-n", "20", log])
        cannot_run(f"Icarus ended with {status}")
    print(f"reset: build took {time.time() - start:.0f} s", flush=True)

    # Run and follow the bench
    log = os.path.join(args.out, "run.log")
    print(f"reset: running, log in {log}", flush=True)
    start = time.time()
    command = ["vvp", "-n", binary, f"+reset_cycles={args.reset_cycles}", f"+check_cycles={args.check_cycles}"]
    lines, status, timed_out = gate_netlist.follow(command, log, "reset:", args.timeout)
    if timed_out:
        cannot_run(f"the simulation ran past {args.timeout} s")
    misses = [line for line in lines if line.startswith("reset: control") and "MISS" in line]
    memory_warnings = sum(1 for line in lines if line.startswith("warning: ce_in=1"))
    verdict = None
    if "reset: bench PASS" in lines:
        verdict = True
    elif any(line.startswith("reset: bench FAIL") for line in lines):
        verdict = False
    print(f"reset: simulation took {time.time() - start:.0f} s", flush=True)
    if memory_warnings:
        print(f"reset: the SRAM models saw an unknown address or write enable {memory_warnings} times", flush=True)
    if verdict is None:
        cannot_run(f"the simulation ended with {status} and no verdict")
    if verdict is False and not misses:
        misses.append("the bench failed")

    if misses:
        print(f"reset: FAIL, {len(misses)} misses", flush=True)
        sys.exit(1)
    print("reset: PASS", flush=True)


if __name__ == "__main__":
    main()
