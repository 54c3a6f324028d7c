# Chital-MTT flat timing agreement
import argparse
import gzip
import hashlib
import json
import os
import re
import runpy
import subprocess
import sys
import tomllib

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
TOLERANCE_NS = 0.010
THREADS = 4
SESSION_SECONDS = 3600
SETTINGS = ("PLATFORM_DIR", "TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "MACRO_LIBS", "CELL_LIB_GROUPS")


class CannotRun(Exception):
    pass


def flow_settings(root):
    """The kit paths of flow/settings.mk, as make expands them."""
    makefile = "FLOW_HOME ?= /opt/orfs/flow\ninclude flow/settings.mk\nprint:\n" \
        + "".join(f"\t@echo '{name}=$({name})'\n" for name in SETTINGS)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "print"], input=makefile, text=True,
                            capture_output=True, cwd=root)
    if result.returncode:
        raise CannotRun(f"cannot read flow/settings.mk: {result.stderr.strip()}")
    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise CannotRun(f"flow/settings.mk sets no {', '.join(missing)}")
    return settings


def mended(path, folder):
    """The Liberty file, or a copy in the folder whose clock gates pass a rising edge when held open."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    # Drop the condition on the clock gates' falling arc. With the gate held open in scan shift, OpenSTA would
    # otherwise disable the gate's default arc, and no rising clock edge would reach the registers behind it.
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return path
    copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(copy) or open(copy, errors="replace").read() != text:
        with open(copy, "w") as handle:
            handle.write(text)
    return copy


def libraries(settings, corner, folder):
    """The kit's Liberty files of the corner, and the files to read, mended where needed."""
    kit = os.path.join(settings["PLATFORM_DIR"], "lib", "NLDM")
    sources = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in settings["CELL_LIB_GROUPS"].split():
            stem = os.path.join(kit, "asap7sc7p5t_" + group.replace("VT_CORNER", f"{vt}_{corner}"))
            path = next((stem + suffix for suffix in (".lib", ".lib.gz") if os.path.isfile(stem + suffix)), None)
            if path is None:
                raise CannotRun(f"the kit has no {stem}.lib")
            sources.append(path)
    for path in settings["MACRO_LIBS"].split():
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read {path}")
        sources.append(path)
    return sources, [mended(path, folder) for path in sources]


SESSION = r"""# Flat timing session
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $top

# Read the parasitics, with the divider that the file states
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach {name value} $vars { set ::$name $value; set ::env($name) $value }
cd $root
foreach file $sdc { source $file }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because the timer keeps the reduced nets of the SDC's own timing and misses later loads
read_parasitics $spef
report_parasitic_annotation

# Report the worst slack and paths
puts [format "flat: worst setup %.6f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "flat: worst hold %.6f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 > $folder/hold.rpt
"""


def tcl_list(values):
    return "{" + " ".join("{" + str(value) + "}" for value in values) + "}"


def stamp(paths):
    return {path: [os.path.getsize(path), os.path.getmtime(path)] for path in paths}


def flat_session(arguments, settings, mode, corner):
    """Worst setup and hold slack in ns of one mode at one corner, timed from the netlist."""
    folder = os.path.abspath(os.path.join(arguments.out, mode["name"], corner))
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(arguments.run, "parasitics", f"{corner}.spef")
    for path in [arguments.netlist, spef] + mode["sdc"]:
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read {path}")
    sources, libs = libraries(settings, corner, os.path.join(os.path.abspath(arguments.out), "lib"))
    lefs = [settings["TECH_LEF"]] + settings["CELL_LEFS"].split() + settings["MACRO_LEFS"].split()
    inputs = stamp([arguments.netlist, spef] + mode["sdc"] + sources + lefs)
    inputs["session"] = hashlib.sha256((SESSION + repr(sorted(mode.get("vars", {}).items()))).encode()).hexdigest()

    # Take the figures of an earlier session on the same files
    figures_file = os.path.join(folder, "figures.json")
    if arguments.reuse and os.path.isfile(figures_file):
        with open(figures_file) as handle:
            earlier = json.load(handle)
        if earlier.get("inputs") == json.loads(json.dumps(inputs)):
            print(f"timing: {mode['name']} {corner}: figures of the earlier session on the same files", flush=True)
            return earlier["setup_ns"], earlier["hold_ns"]

    variables = dict(mode.get("vars", {}))
    variables.update({"SIGNOFF_CORNER": corner, "SIGNOFF_ROLE": CORNERS[corner], "SIGNOFF_MODE": mode["name"]})
    script = os.path.join(folder, "sta.tcl")
    with open(script, "w") as handle:
        handle.write(f"set lefs {tcl_list(lefs)}\nset libs {tcl_list(libs)}\n"
                     f"set netlist {{{os.path.abspath(arguments.netlist)}}}\nset top {{{arguments.top}}}\n"
                     f"set spef {{{os.path.abspath(spef)}}}\nset root {{{os.getcwd()}}}\nset folder {{{folder}}}\n"
                     f"set sdc {tcl_list(mode['sdc'])}\n"
                     f"set vars {tcl_list(value for pair in variables.items() for value in pair)}\n" + SESSION)
    log = os.path.join(folder, "sta.log")
    print(f"timing: {mode['name']} {corner}: timing {arguments.netlist} with {spef}, log in {log}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{mode['name']} {corner}: openroad did not finish: {error}")
    text = open(log, errors="replace").read()
    setup = re.search(r"^flat: worst setup (\S+) ns$", text, re.M)
    hold = re.search(r"^flat: worst hold (\S+) ns$", text, re.M)
    errors = re.findall(r"^\[?ERROR.*$|^Error.*$", text, re.M)
    if result.returncode or errors or not setup or not hold:
        raise CannotRun(f"{mode['name']} {corner}: the session failed ({errors[0] if errors else 'no worst slack'}); see {log}")
    for line in re.findall(r"^Found \d+ .*$", text, re.M):
        print(f"timing: {mode['name']} {corner}: {line}", flush=True)
    figures = {"inputs": inputs, "setup_ns": float(setup.group(1)), "hold_ns": float(hold.group(1))}
    with open(figures_file, "w") as handle:
        json.dump(figures, handle, indent=1)
    return figures["setup_ns"], figures["hold_ns"]


def read_modes(config):
    if not os.path.isfile(config):
        raise CannotRun(f"cannot read {config}")
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("mode")
    if not entries:
        raise CannotRun(f"{config} names no mode")
    return [{"name": entry["name"], "sdc": list(entry["sdc"]), "vars": entry.get("vars", {})} for entry in entries]


def read_report(arguments):
    path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(path):
        raise CannotRun(f"the sign-off run has no {path}")
    with open(path) as handle:
        report = json.load(handle)
    if "slack" not in report.get("checks", {}):
        raise CannotRun(f"{path} holds no slack check (verdict {report.get('verdict')})")

    # Refuse figures of another database
    recorded = report.get("inputs", {}).get(os.path.relpath(arguments.odb))
    if recorded is None:
        raise CannotRun(f"{path} records no hash of {os.path.relpath(arguments.odb)}")
    if not os.path.isfile(arguments.odb):
        raise CannotRun(f"cannot read {arguments.odb}")
    with open(arguments.odb, "rb") as handle:
        if hashlib.file_digest(handle, "sha256").hexdigest() != recorded:
            raise CannotRun(f"the sign-off run judged another {arguments.odb} than the one built now")
    if os.path.isfile(arguments.netlist) and os.path.getmtime(arguments.netlist) < os.path.getmtime(arguments.odb):
        print(f"timing: note {arguments.netlist} is older than {arguments.odb}", flush=True)
    return path, report.get("figures", {})


def run_check(arguments):
    modes = read_modes(arguments.config)
    report_path, figures = read_report(arguments)
    print(f"timing: sign-off figures from {report_path}", flush=True)
    if arguments.edit:
        print(f"timing: applying {arguments.edit} to the sign-off figures", flush=True)
        runpy.run_path(arguments.edit)["edit"](figures)

    # Find every figure before the long sessions start
    pairs = []
    for mode in modes:
        for corner in CORNERS:
            names = [f"{side}_slack_{mode['name']}_{corner}_ns" for side in ("setup", "hold")]
            missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
            if missing:
                raise CannotRun(f"{report_path} has no figure {missing[0]}")
            pairs.append((mode, corner, [figures[name] for name in names]))
    settings = flow_settings(os.getcwd())

    # Time each mode and corner in a session of its own
    misses = []
    for mode, corner, signoff in pairs:
        flat = flat_session(arguments, settings, mode, corner)
        for side, own, theirs in zip(("setup", "hold"), flat, signoff):
            difference = own - theirs
            ok = abs(difference) <= arguments.tolerance
            print(f"timing: {'ok  ' if ok else 'MISS'} {mode['name']} {corner} {side}: flat {own:.4f} ns, "
                  f"sign-off {theirs:.4f} ns, difference {round(difference * 1000, 1) + 0.0:.1f} ps", flush=True)
            if not ok:
                misses.append(f"{mode['name']} {corner} {side}")
    if misses:
        print(f"timing: FAIL, {len(misses)} figures differ by more than {arguments.tolerance * 1000:.0f} ps: "
              + ", ".join(misses), flush=True)
        return 1
    print(f"timing: PASS, {len(pairs) * 2} figures agree within {arguments.tolerance * 1000:.0f} ps", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare flat netlist timing with the sign-off run's slack figures.")
    parser.add_argument("--run", default="build/signoff/chital_mtt", help="folder of a sign-off run with timing")
    parser.add_argument("--netlist", default="build/flow/final.v", help="final netlist")
    parser.add_argument("--odb", default="build/flow/final.odb", help="database that the sign-off run judged")
    parser.add_argument("--config", default="signoff/chital_mtt.toml", help="sign-off configuration with the modes")
    parser.add_argument("--top", default="chital_mtt", help="top module")
    parser.add_argument("--out", default="build/checks/flat_timing", help="folder for the sessions")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="largest difference in ns")
    parser.add_argument("--reuse", action="store_true", help="take the figures of earlier sessions on the same files")
    parser.add_argument("--edit", help="Python file whose edit(figures) changes the sign-off figures before the comparison")
    arguments = parser.parse_args()
    try:
        code = run_check(arguments)
    except CannotRun as error:
        print(f"timing: FAIL, {error}", flush=True)
        code = 2
    except Exception as error:
        print(f"timing: FAIL, the check stopped: {type(error).__name__}: {error}", flush=True)
        code = 2
    sys.exit(code)


if __name__ == "__main__":
    main()
