#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys

# A model arc may differ from the routed database's timing by this much, in ns (integration notes,
# section Hand-off views).
TOLERANCE_NS = 0.020

# The timer's JSON gives four significant digits, so a slack near 40 ns carries up to 5 ps of
# rounding. A requirement taken from the slack must agree that closely with the one taken from the
# path's parts.
ROUNDING_NS = 0.011


# LIBERTY READER

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the Liberty text at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            if stream[position] == ";":
                position += 1
            parent.attributes[name] = value
            return
        if stream[position] != "(":
            raise ValueError(f"unexpected {stream[position]!r} after {name}")
        position += 1
        arguments = []
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position])
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, arguments)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attributes[name] = arguments

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("expected one library")
    return libraries[0]


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar", {})
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
        self.indices = [numbers(group.attributes.get(f"index_{axis}", template.get(f"index_{axis}", [])))
                        for axis in (1, 2)]
        self.values = numbers(group.attributes["values"])

    def at(self, conditions):
        """The table's value at the given variables, by linear interpolation and extrapolation."""
        if not self.indices[0]:
            return self.values[0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            if variable is None or not index:
                weights.append([(0, 1.0)])
                continue
            if variable not in conditions:
                raise ValueError(f"no condition for table variable {variable}")
            value = conditions[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            weights.append([(upper - 1, 1.0 - share), (upper, share)])
        columns = len(self.indices[1]) or 1
        return sum(self.values[row * columns + column] * first * second
                   for row, first in weights[0] for column, second in weights[1])


def read_model(path):
    with open(path) as handle:
        library = parse_liberty(handle.read())
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.arguments[0]] = template.attributes
    name = library.arguments[0] if library.arguments else ""
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            arcs = []
            for timing in pin.children("timing"):
                tables = {table.kind: Table(table, templates) for table in timing.groups}
                arcs.append({"related": timing.attributes.get("related_pin"),
                             "type": timing.attributes.get("timing_type"),
                             "early": "sdf_cond" in timing.attributes,
                             "tables": tables})
            capacitance = float(pin.attributes.get("capacitance", 0.0))
            arcs.append({"type": "capacitance",
                         "rise": float(pin.attributes.get("rise_capacitance", capacitance)),
                         "fall": float(pin.attributes.get("fall_capacitance", capacitance))})
            pins[pin.arguments[0]] = arcs
    return name, pins


# MEASURED TIMING

def seconds_to_ns(value):
    return float(value) * 1e9


def measured_arcs(reports):
    """Setup and hold at each input against each clock, clock-to-output at the report outputs."""
    arcs = {}
    latency = {}
    periods = {}
    load = None
    corner = None
    for report in reports:
        if "corner" in report:
            corner = report["corner"]
        elif "load" in report:
            load = float(report["load"])
        elif "period" in report:
            periods[report["clock"]] = float(report["period"])
        elif "latency" in report:
            latency[report["clock"]] = report["latency"]
    if corner is None or load is None or not periods:
        raise ValueError("the report gives no corner, output load or clock periods")
    for report in reports:
        if "port" not in report:
            continue
        port, check = report["port"], report["check"]
        for path in report["paths"]["checks"]:
            if report["clock"] == "":
                value = seconds_to_ns(path["data_arrival_time"])
                arcs[(port, path["source_clock"], "delay", check)] = (value, path["source_clock_edge"])
                continue
            if path["type"] != "check" or path["target_clock_edge"] != "rise" or float(path["crpr"]):
                raise ValueError(f"{port} against {report['clock']}: a {path['type']} path to a "
                                 f"{path['target_clock_edge']} edge, not a plain register check")
            data = seconds_to_ns(path["data_arrival_time"]) - seconds_to_ns(path["source_path"][0]["arrival"])
            clock = seconds_to_ns(path["target_clock_path"][-1]["arrival"])
            margin = seconds_to_ns(path["margin"])
            slack = seconds_to_ns(path["slack"])
            if check == "max":
                value, from_slack, kind = data - clock + margin, periods[report["clock"]] - slack, "setup"
            else:
                value, from_slack, kind = clock - margin - data, -slack, "hold"
            if abs(value - from_slack) > ROUNDING_NS:
                raise ValueError(f"{port} {kind} on {report['clock']}: {value:.3f} ns from the path, "
                                 f"{from_slack:.3f} ns from the slack")
            arcs[(port, report["clock"], kind, check)] = (value, "rise")
    return corner, arcs, latency, load


def latency_figures(text):
    """Earliest and latest arrival at register clock pins for the rising and falling clock."""
    figures = {}
    edge = None
    for line in text.splitlines():
        match = re.match(r"\s*(rise|fall) -> ", line)
        if match:
            edge = match.group(1)
            continue
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", line)
        if match and edge:
            figures[edge] = (float(match.group(1)), float(match.group(2)))
    if set(figures) != {"rise", "fall"}:
        raise ValueError(f"cannot read the clock latency report:\n{text}")
    return figures


# COMPARISON

def within(model, measured):
    return abs(model - measured) <= TOLERANCE_NS


def main():
    parser = argparse.ArgumentParser(description="Checks a block's timing model against the timing of its routed database.")
    parser.add_argument("liberty")
    parser.add_argument("ports", help="the port timing of the routed database, in JSON")
    arguments = parser.parse_args()

    try:
        library, model = read_model(arguments.liberty)
        with open(arguments.ports) as handle:
            corner, measured, latency, load = measured_arcs(json.load(handle))
        if not library.endswith(f"_{corner}"):
            raise ValueError(f"library {library} is not of the corner {corner} that was timed")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"Liberty check cannot run: {error}")
        return 2

    faults = []
    rows = []
    constraint_point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}

    # Input checks and clock-to-output
    compared = set()
    for (port, clock, kind, check), (value, edge) in sorted(measured.items()):
        if kind == "delay":
            wanted = "rising_edge" if edge == "rise" else "falling_edge"
            arcs = [arc for arc in model.get(port, []) if arc["type"] == wanted and arc["related"] == clock
                    and arc["early"] == (check == "min")]
            tables = ("cell_rise", "cell_fall")
            pick = max if check == "max" else min
            pin = [arc for arc in model.get(port, []) if arc["type"] == "capacitance"]
            points = {table: {"input_net_transition": 0.0,
                              "total_output_net_capacitance": load + (pin[0][table[5:]] if pin else 0.0)}
                      for table in tables}
        else:
            wanted = f"{kind}_{'rising' if edge == 'rise' else 'falling'}"
            arcs = [arc for arc in model.get(port, []) if arc["type"] == wanted and arc["related"] == clock]
            tables = ("rise_constraint", "fall_constraint")
            pick = max
            points = {table: constraint_point for table in tables}
        compared.update((port, clock, arc["type"]) for arc in arcs)
        name = f"{port} {wanted} {check} on {clock}"
        if len(arcs) != 1:
            faults.append(f"{name}: {len(arcs)} arcs in the model, measured {value:.3f} ns")
            continue
        figures = [arcs[0]["tables"][table].at(points[table]) for table in tables if table in arcs[0]["tables"]]
        if not figures:
            faults.append(f"{name}: the model's arc has no table")
            continue
        figure = pick(figures)
        rows.append((port, wanted, check, clock, figure, value))
        if not within(figure, value):
            faults.append(f"{name}: model {figure:.3f} ns, routed database {value:.3f} ns, "
                          f"off by {figure - value:+.3f} ns")

    # Arcs of the model that the routed database has no path for
    for port, arcs in sorted(model.items()):
        for arc in arcs:
            if arc["type"] in ("setup_rising", "setup_falling", "hold_rising", "hold_falling") \
                    and (port, arc["related"], arc["type"]) not in compared:
                faults.append(f"{port} {arc['type']} on {arc['related']}: in the model, no such path on the routed database")
            if port.startswith("rpt_") and arc["type"] in ("rising_edge", "falling_edge") \
                    and (port, arc["related"], arc["type"]) not in compared:
                faults.append(f"{port} {arc['type']} on {arc['related']}: in the model, no such path on the routed database")

    # Clock latency
    for clock, text in sorted(latency.items()):
        try:
            figures = latency_figures(text)
        except ValueError as error:
            faults.append(str(error))
            continue
        arcs = model.get(clock, [])
        for bound, index in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
            chosen = [arc for arc in arcs if arc["type"] == bound]
            if len(chosen) != 1:
                faults.append(f"{clock} {bound}: {len(chosen)} arcs in the model")
                continue
            for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                figure = chosen[0]["tables"][table].at({"input_net_transition": 0.0})
                value = figures[edge][index]
                rows.append((clock, bound, edge, clock, figure, value))
                if not within(figure, value):
                    faults.append(f"{clock} {bound} {edge}: model {figure:.3f} ns, routed database {value:.3f} ns, "
                                  f"off by {figure - value:+.3f} ns")

    # Largest difference in each port group
    groups = {}
    for row in rows:
        key = (re.sub(r"\[\d+\]$", "", row[0]), row[1], row[2], row[3])
        groups.setdefault(key, []).append(row)
    for (group, kind, check, clock), members in sorted(groups.items()):
        row = max(members, key=lambda row: abs(row[4] - row[5]))
        print(f"{group} {kind} {check} on {clock}: {len(members)} arcs, largest difference "
              f"{row[4] - row[5]:+.3f} ns ({row[0]}: model {row[4]:.3f}, routed {row[5]:.3f})")

    for kind in ("setup_rising", "hold_rising", "rising_edge", "max_clock_tree_path"):
        if not any(row[1] == kind for row in rows):
            faults.append(f"no {kind} arc was compared")

    worst = max(rows, key=lambda row: abs(row[4] - row[5]), default=None)
    for line in faults:
        print(line)
    summary = f"{len(rows)} arcs compared"
    if worst:
        summary += f", largest difference {worst[4] - worst[5]:+.3f} ns ({worst[0]} {worst[1]} {worst[2]} on {worst[3]})"
    if faults:
        print(f"Liberty check failed: {len(faults)} faults, {summary}")
        return 1
    print(f"Liberty check passed: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
