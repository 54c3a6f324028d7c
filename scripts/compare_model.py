# Chital-MTT timing model against flat timing
import argparse
import bisect
import os
import re
import runpy
import sys

CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
COMPARED_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge",
                  "combinational")
CLOCK_TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
LOAD_VARIABLES = ("total_output_net_capacitance",)
SLEW_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
PORT_STATES = ("timed", "clock", "constant", "open", "supply", "untimed")
LISTED = 100


class CannotRun(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CannotRun(f"{path}: cannot read line {line}")
        word = match.group(0)
        if not word.isspace() and not word.startswith(("/*", "//", "\\")):
            found.append((word[1:-1] if word.startswith('"') else word, line, word.startswith('"')))
        line += word.count("\n")
        position = match.end()
    return found


def read_liberty(path):
    """The library group, with every group, simple attribute and complex attribute."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    stream = tokens(text, path)
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(stream) or stream[index][2] or stream[index][0] != word:
            where = stream[index][1] if index < len(stream) else "end"
            raise CannotRun(f"{path}: expected '{word}' at line {where}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(stream) and (stream[index][0] != ")" or stream[index][2]):
            word, _, quoted = stream[index]
            if word != "," or quoted:
                values.append(word)
            index += 1
        expect(")")
        return values

    def group_body(group):
        nonlocal index
        expect("{")
        while index < len(stream) and (stream[index][0] != "}" or stream[index][2]):
            name, line, _ = stream[index]
            index += 1
            if index >= len(stream):
                break
            if stream[index][0] == ":":
                index += 1
                value, _, _ = stream[index]
                index += 1
                # A value may run over several words, as in an expression
                while index < len(stream) and stream[index][0] != ";" and stream[index][0] != "}":
                    value += " " + stream[index][0]
                    index += 1
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
                group.attributes[name] = value
            elif stream[index][0] == "(":
                values = arguments()
                if index < len(stream) and stream[index][0] == "{":
                    child = Group(name, values, line)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index][0] == ";":
                        index += 1
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise CannotRun(f"{path}: cannot read the statement '{name}' at line {line}")
        expect("}")

    if not stream or stream[0][0] != "library":
        raise CannotRun(f"{path}: no library group")
    index = 1
    library = Group("library", arguments(), stream[0][1])
    group_body(library)
    return library


def numbers(values, path, line):
    try:
        return [float(item) for value in values for item in value.replace(",", " ").split()]
    except ValueError:
        raise CannotRun(f"{path}: a table near line {line} holds something other than numbers")


def unit_scale(text, units, path):
    match = re.fullmatch(r"\s*(\d*\.?\d*)\s*([a-zA-Z]+)\s*", text)
    if match is None or match.group(2).lower() not in units:
        raise CannotRun(f"{path}: cannot read the unit '{text}'")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, point):
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, point[self.variables[0]])
        rows = [interpolate(self.axes[1], self.values[row * len(self.axes[1]):(row + 1) * len(self.axes[1])],
                            point[self.variables[1]]) for row in range(len(self.axes[0]))]
        return interpolate(self.axes[0], rows, point[self.variables[0]])


def interpolate(axis, values, x):
    # Extend the end segments beyond the axis, as timing tools do
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def model_arcs(path):
    """{(timing type, pin, related pin, transition): Table}, the time scale to ps and the load scale to fF."""
    library = read_liberty(path)
    time_scale = unit_scale(library.attributes.get("time_unit", "1ns"), {"ps": 1.0, "ns": 1e3, "us": 1e6}, path)
    load_unit = library.attributes.get("capacitive_load_unit", [["1", "pf"]])[0]
    load_scale = unit_scale("".join(load_unit), {"ff": 1.0, "pf": 1e3}, path)
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[f"variable_{number}"] for number in (1, 2, 3)
                     if f"variable_{number}" in template.attributes]
        axes = [numbers(template.attributes[f"index_{number}"][0], path, template.line)
                for number in range(1, len(variables) + 1) if f"index_{number}" in template.attributes]
        templates[template.arguments[0]] = (variables, axes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells, not one")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    if not pins:
        raise CannotRun(f"{path}: the cell has no pins")

    arcs = {}
    directions = {}
    capacitances = {}
    for pin in pins:
        name = pin.arguments[0]
        directions[name] = pin.attributes.get("direction", "")
        capacitances[name] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "").split()
            if kind in CLOCK_TREE_TYPES:
                related = related or ["-"]
            if not related:
                raise CannotRun(f"{path}: a timing group of {name} near line {timing.line} has no related pin")
            tables = CONSTRAINT_TABLES if kind.startswith(("setup", "hold")) else DELAY_TABLES
            for group in timing.groups:
                if group.kind not in tables:
                    continue
                template = group.arguments[0] if group.arguments else "scalar"
                if template == "scalar":
                    variables, axes = [], []
                elif template in templates:
                    variables, axes = templates[template]
                    axes = list(axes)
                else:
                    raise CannotRun(f"{path}: unknown table template {template} near line {group.line}")
                for number in range(1, len(variables) + 1):
                    if f"index_{number}" in group.attributes:
                        axes[number - 1] = numbers(group.attributes[f"index_{number}"][0], path, group.line)
                if "values" not in group.attributes:
                    raise CannotRun(f"{path}: a table near line {group.line} has no values")
                values = numbers(group.attributes["values"][0], path, group.line)
                size = 1
                for axis in axes:
                    size *= len(axis)
                if len(axes) != len(variables) or len(values) != size or len(axes) > 2:
                    raise CannotRun(f"{path}: the table near line {group.line} does not fit its template")
                for variable in variables:
                    if variable not in LOAD_VARIABLES + SLEW_VARIABLES:
                        raise CannotRun(f"{path}: the table near line {group.line} is indexed by {variable}")
                for other in related:
                    arcs[(kind, name, other, tables[group.kind])] = Table(variables, axes, values)
    return arcs, directions, capacitances, time_scale, load_scale


# Flat timing

def flat_timing(path):
    arcs = {}
    loads = {}
    ports = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "arc" and len(words) == 6:
                arcs[tuple(words[1:5])] = float(words[5])
            elif words[0] == "load" and len(words) == 3:
                loads[words[1]] = float(words[2])
            elif words[0] == "port" and len(words) == 3 and words[2] in PORT_STATES:
                ports[words[1]] = words[2]
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}: cannot read line {number}: {line}")
    if not arcs or not ports:
        raise CannotRun(f"{path}: no arcs or no ports")
    return arcs, loads, ports


# Comparison

def compare(corner, model_path, flat_path, limit, edit):
    print(f"model: corner {corner}, reading {model_path}", flush=True)
    tables, directions, capacitances, time_scale, load_scale = model_arcs(model_path)
    print(f"model: corner {corner}, reading {flat_path}", flush=True)
    flat, loads, ports = flat_timing(flat_path)

    # Take each model arc at the flat session's conditions
    # The ports are undriven and the clocks start ideal at their ports, so every slew index is taken at zero. The
    # load index is the whole net as the top sees it, the model pin's own capacitance and the load outside.
    model = {}
    clock_tree = {}
    faults = []
    for key, table in tables.items():
        kind, pin = key[0], key[1]
        if kind in CLOCK_TREE_TYPES:
            clock_tree[key] = table.at({}) * time_scale if not table.axes else None
            continue
        if kind not in COMPARED_TYPES:
            faults.append(f"{corner} model arc {' '.join(key)} is of a kind that the flat session does not time")
            continue
        point = {variable: 0.0 for variable in SLEW_VARIABLES}
        if any(variable in LOAD_VARIABLES for variable in table.variables):
            if pin not in loads:
                faults.append(f"{corner} model arc {' '.join(key)} needs the load of {pin}, which the flat timing lacks")
                continue
            point.update({variable: loads[pin] / load_scale + capacitances[pin] for variable in LOAD_VARIABLES})
        model[key] = table.at(point) * time_scale
    if edit:
        runpy.run_path(edit)["edit"](corner, model, flat)

    # Match the arcs both ways
    differences = []
    for key in sorted(set(model) | set(flat)):
        label = f"{key[0]} {key[1]} from {key[2]}, {key[3]}"
        if key not in flat:
            faults.append(f"{corner} model arc {label} has no flat counterpart ({ports.get(key[1], 'unknown')} port)")
        elif key not in model:
            faults.append(f"{corner} flat arc {label} is missing from the model")
        else:
            differences.append((abs(model[key] - flat[key]), model[key], flat[key], label))
    if not differences:
        faults.append(f"{corner} no arc was compared")
    worst = max(differences) if differences else (0.0, 0.0, 0.0, "none")
    over = [item for item in differences if item[0] > limit]
    for difference, model_value, flat_value, label in sorted(over, reverse=True):
        faults.append(f"{corner} {label} differs by {difference:.2f} ps (model {model_value:.2f}, flat {flat_value:.2f})")

    # Every port without an arc must be a clock, a supply, held constant or left open
    untimed = sorted(name for name, state in ports.items() if state == "untimed")
    for name in untimed:
        faults.append(f"{corner} port {name} has no arc in the flat timing")
    for name in sorted(set(directions) ^ set(ports)):
        side = "model pin" if name in directions else "flat port"
        faults.append(f"{corner} {side} {name} has no counterpart on the other side")

    print(f"model: corner {corner}, {len(differences)} arcs compared, largest difference {worst[0]:.2f} ps at "
          f"{worst[3]}", flush=True)
    return {"corner": corner, "model": model_path, "flat": flat_path, "compared": len(differences), "worst": worst,
            "over": len(over), "faults": faults, "clock_tree": clock_tree, "ports": ports}


def write_report(path, results, limit, failed):
    lines = [
        "Chital-MTT timing model against flat timing",
        "",
        "Each corner's Liberty model is compared with the flat netlist, timed in a session of its own from the same "
        "database, SPEF and functional constraints, with every port undriven. A setup value is the input's data "
        "delay to the capturing register less that register's clock latency, plus the library setup time. A hold "
        "value is the latency less the delay, plus the library hold time. Both leave out clock uncertainty and take "
        "the worst path of each input transition. A clock to output value is the latest "
        "arrival at the port from the registers of one clock edge, counted from that edge at the clock port. A "
        "combinational value is the largest delay from an input to an output. Model tables are read at zero "
        "input slew and at the output load that the flat session records plus the model pin's own capacitance. Both "
        "sessions take the constraints' load off the outputs, since the delay calculation leaves set_load on a port "
        "whose net has SPEF parasitics out, so that load is zero. Both take the timing derates off too, since the "
        "model writer leaves them out, so the comparison is nominal; the integration notes give the derates.",
        "",
        f"Limit: {limit:.1f} ps on every arc. A model arc without a flat counterpart, a flat arc missing from the "
        "model and a port without an arc that is neither a clock, a supply, held constant nor left open are faults.",
        "",
        f"{'corner':8}{'arcs':>8}{'over limit':>12}{'largest (ps)':>14}  where",
    ]
    for result in results:
        worst = result["worst"]
        lines.append(f"{result['corner']:8}{result['compared']:>8}{result['over']:>12}{worst[0]:>14.2f}  {worst[3]} "
                     f"(model {worst[1]:.2f}, flat {worst[2]:.2f})")
    lines += ["", "Inputs", ""]
    for result in results:
        lines.append(f"{result['corner']}: model {result['model']}, flat timing {result['flat']}")
    lines += ["", "Ports without arcs", ""]
    for result in results:
        by_state = {}
        for name, state in result["ports"].items():
            by_state.setdefault(state, []).append(name)
        summary = ", ".join(f"{len(names)} {state}" for state, names in sorted(by_state.items()))
        lines.append(f"{result['corner']}: {summary}")
        for state in ("clock", "constant", "open", "supply", "untimed"):
            names = sorted(by_state.get(state, []))
            if names:
                lines.append(f"  {state}: " + " ".join(names[:40]) + (f" and {len(names) - 40} more" if len(names) > 40 else ""))
    lines += ["", "Clock insertion arcs", "",
              "The min_clock_tree_path and max_clock_tree_path arcs give the block's clock insertion delay for "
              "clock balancing at the top. They time no path between ports, since the arcs above already hold "
              "the clock latency, so they are listed here and not compared. On a database without clock trees "
              "(CLOCK_TREE_BUILT=0) they are the delay of the unbuffered clock net and mean nothing.", ""]
    for result in results:
        for key, value in sorted(result["clock_tree"].items()):
            shown = f"{value:.2f} ps" if value is not None else "a table"
            lines.append(f"{result['corner']}: {key[0]} {key[1]} {key[3]} {shown}")
    lines += ["", "Faults", ""]
    for result in results:
        lines += result["faults"][:LISTED]
        if len(result["faults"]) > LISTED:
            lines.append(f"The first {LISTED} of {len(result['faults'])} faults at {result['corner']} are listed.")
    if not any(result["faults"] for result in results):
        lines.append("None.")
    lines += ["", f"Result: {'FAIL' if failed else 'PASS'}"]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"model: report written to {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty timing models with flat port timing.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"),
                        help="corner, its Liberty model and its flat timing")
    parser.add_argument("--limit-ps", type=float, default=5.0, help="largest difference allowed on an arc")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--edit", help="Python file whose edit(corner, model, flat) changes the arcs before the comparison")
    arguments = parser.parse_args()
    if arguments.edit:
        print(f"model: applying {arguments.edit}", flush=True)
    results = []
    try:
        for corner, model_path, flat_path in arguments.corner:
            results.append(compare(corner, model_path, flat_path, arguments.limit_ps, arguments.edit))
    except CannotRun as error:
        print(f"model: MISS, cannot run: {error}", flush=True)
        sys.exit(2)
    except Exception as error:
        print(f"model: MISS, the check stopped: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)
    faults = [fault for result in results for fault in result["faults"]]
    for result in results:
        for fault in result["faults"][:LISTED]:
            print(f"model: MISS {fault}", flush=True)
        if len(result["faults"]) > LISTED:
            print(f"model: {len(result['faults']) - LISTED} more faults at {result['corner']}", flush=True)
    write_report(arguments.report, results, arguments.limit_ps, bool(faults))
    summary = ", ".join(f"{result['corner']} {result['compared']} arcs, largest {result['worst'][0]:.2f} ps"
                        for result in results)
    if faults:
        print(f"model: FAIL, {len(faults)} faults; {summary}", flush=True)
        sys.exit(1)
    print(f"model: PASS, {summary}", flush=True)


if __name__ == "__main__":
    main()
