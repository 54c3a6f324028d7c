# Chital-MTT SLVT share
import argparse
import collections
import os
import runpy
import subprocess
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIMIT_PCT = 32.0


def vt_of(master):
    name = master.getName()
    if "_ASAP7_75t_" not in name:
        return "other"
    return VT_NAMES.get(name.rpartition("_")[2], "other")


def run_check(arguments):
    if not os.path.isfile(arguments.odb):
        print(f"check: FAIL, cannot read {arguments.odb}", flush=True)
        return 2
    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None:
        print(f"check: FAIL, cannot read {arguments.odb}", flush=True)
        return 2
    block = db.getChip().getBlock()
    print(f"check: SLVT share of {arguments.odb}", flush=True)
    if arguments.edit:
        print(f"check: applying {arguments.edit}", flush=True)
        runpy.run_path(arguments.edit)["edit"](block)

    # Sort instances by LEF class and threshold voltage
    counted = collections.Counter()
    left_out = collections.Counter()
    every_cell = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            left_out["BLOCK (macros)"] += 1
            continue
        every_cell[vt_of(master)] += 1
        if kind == "CORE":
            counted[vt_of(master)] += 1
        else:
            left_out[kind.replace("_", " ")] += 1

    print("check: rule: cells of LEF class CORE are counted (logic, flops, buffers, inverters, clock gates); "
          "macros, taps (CORE WELLTAP), tie cells (CORE TIEHIGH, CORE TIELOW) and fill and decap (CORE SPACER) are not",
          flush=True)
    print("check: left out: " + (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"),
          flush=True)
    total = sum(counted.values())
    if total == 0:
        print("check: FAIL, the database holds no cell of class CORE", flush=True)
        return 2
    for name in ("LVT", "RVT", "SLVT", "other"):
        if counted[name]:
            print(f"check: {name:5} {counted[name]:7} cells, {100.0 * counted[name] / total:5.1f}%", flush=True)
    if counted["other"]:
        print(f"check: note {counted['other']} counted cells have no ASAP7 threshold suffix and count as not SLVT", flush=True)
    share = 100.0 * counted["SLVT"] / total
    overall = 100.0 * every_cell["SLVT"] / sum(every_cell.values())
    print(f"check: note with taps, tie cells, fill and decap counted too, the share would be {overall:.1f}%", flush=True)

    if share > LIMIT_PCT:
        print(f"check: FAIL, SLVT share {share:.1f}% ({counted['SLVT']} of {total} cells) is over {LIMIT_PCT:.0f}%", flush=True)
        return 1
    print(f"check: PASS, SLVT share {share:.1f}% ({counted['SLVT']} of {total} cells), at most {LIMIT_PCT:.0f}%", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells to the specification's limit.")
    parser.add_argument("--odb", default="build/flow/final.odb", help="placed or routed database")
    parser.add_argument("--edit", help="Python file whose edit(block) changes the design before the count")
    arguments = parser.parse_args()
    if "odb" not in globals():
        # Run again inside OpenROAD, whose Python has the database module
        try:
            result = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "4", os.path.abspath(__file__)]
                                    + sys.argv[1:], timeout=1200)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"check: FAIL, cannot run openroad: {error}", flush=True)
            sys.exit(2)
        sys.exit(result.returncode if result.returncode in (0, 1) else 2)
    try:
        code = run_check(arguments)
    except Exception as error:
        print(f"check: FAIL, the check stopped: {type(error).__name__}: {error}", flush=True)
        code = 2
    sys.stdout.flush()
    os._exit(code)


try:
    import odb
except ImportError:
    pass

if __name__ == "__main__":
    main()
