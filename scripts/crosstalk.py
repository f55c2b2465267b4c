#!/usr/bin/env python3
"""Crosstalk on the reset, test-control and clock nets of a routed layout.

'aggressors' lists the nets that couple to the listed nets in an extracted SPEF file.
'judge' reads what scripts/crosstalk.tcl wrote for each corner, works out the peak glitch at each
receiver of the reset and test-control nets and the delta delay of the clock paths, writes
report.txt and fails on any figure over the budgets in the [vars] of a sign-off configuration.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

# Slews in the kit's Liberty run from 20% to 80% of the swing.
SLEW_SHARE = 0.6
RC_SLEW = math.log(4.0)


# SPEF
def read_name_map(lines):
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2).replace("\\", "")
    return names


def unescape(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path, wanted=None):
        self.path = path
        self.nets = {}
        self.pin_net = {}
        self.c_unit = None
        lines = Path(path).read_text().splitlines()
        for line in lines[:40]:
            match = re.match(r"^\*C_UNIT ([\d.eE+-]+) PF$", line)
            if match:
                self.c_unit = float(match.group(1))
            match = re.match(r"^\*R_UNIT ([\d.eE+-]+) OHM$", line)
            if match and float(match.group(1)) != 1.0:
                raise SystemExit(f"{path}: resistance unit other than 1 ohm")
        if self.c_unit is None:
            raise SystemExit(f"{path}: no capacitance unit in pF")
        self.names = read_name_map(lines)
        section = None
        current = None
        for line in lines:
            if line.startswith("*D_NET"):
                parts = line.split()
                name = self.name(parts[1])
                current = {"total": float(parts[2]) * self.c_unit, "conn": [], "ground": {},
                           "coupling": [], "res": []}
                keep = wanted is None or name in wanted
                if keep:
                    self.nets[name] = current
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "conn":
                parts = line.split()
                if len(parts) >= 3 and parts[0] in ("*I", "*P"):
                    node = self.name(parts[1])
                    current["conn"].append((parts[0], node, parts[2]))
                    self.pin_net[node] = name
            elif not keep:
                continue
            elif section == "cap":
                parts = line.split()
                if len(parts) == 3:
                    node = self.name(parts[1])
                    current["ground"][node] = current["ground"].get(node, 0.0) + float(parts[2]) * self.c_unit
                elif len(parts) == 4:
                    current["coupling"].append((self.name(parts[1]), self.name(parts[2]),
                                                float(parts[3]) * self.c_unit))
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    current["res"].append((self.name(parts[1]), self.name(parts[2]), float(parts[3])))

    def name(self, token):
        if token.startswith("*"):
            key, _, rest = token[1:].partition(":")
            base = self.names.get(key, key)
            return unescape(base + (":" + rest if rest else ""))
        return unescape(token)

    def node_net(self, node):
        """The net of a node: a pin by the connection lists, else the part before the colon."""
        if node in self.pin_net:
            return self.pin_net[node]
        return node.rsplit(":", 1)[0] if ":" in node else node


# LIBERTY
class Liberty:
    """Input pin capacitance and output drive resistance, from the 20-80% transition tables."""

    def __init__(self, path):
        self.path = path
        self.voltage = None
        self.pin_cap = {}
        self.drive = {}
        cell = pin = table = None
        depth = 0
        cell_depth = pin_depth = table_depth = None
        index = values = None
        text = Path(path).read_text()
        text = text.replace("\\\n", " ")
        for raw in text.splitlines():
            line = raw.strip()
            if self.voltage is None:
                match = re.match(r"nom_voltage\s*:\s*([\d.]+)", line)
                if match:
                    self.voltage = float(match.group(1))
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
            if match:
                cell, cell_depth = match.group(1), depth
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', line)
            if match and cell:
                pin, pin_depth = match.group(1), depth
            match = re.match(r"(rise|fall)_transition\s*\(", line)
            if match and pin and line.endswith("{"):
                table, table_depth = match.group(1), depth
                index = values = None
            if cell and pin and table is None:
                match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", line)
                if match:
                    self.pin_cap[(cell, pin)] = float(match.group(1))
            if table:
                match = re.match(r'index_2\s*\(\s*"([^"]+)"', line)
                if match:
                    index = [float(v) for v in match.group(1).split(",")]
                match = re.match(r'values\s*\(\s*"([^"]+)"', line)
                if match and values is None:
                    values = [float(v) for v in match.group(1).split(",")]
            depth += line.count("{") - line.count("}")
            if table and depth <= table_depth:
                if index and values and len(index) == len(values) and len(index) >= 2:
                    slope = (values[-1] - values[-2]) / (index[-1] - index[-2])
                    ohms = slope / RC_SLEW * 1000.0
                    key = (cell, pin)
                    self.drive[key] = max(self.drive.get(key, 0.0), ohms)
                table = None
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
        if self.voltage is None:
            raise SystemExit(f"{path}: no nominal voltage")

    def resistance(self, cell, pin):
        key = (cell, pin)
        if key not in self.drive:
            raise SystemExit(f"{self.path}: no transition table for {cell}/{pin}")
        return self.drive[key]

    def capacitance(self, cell, pin):
        return self.pin_cap.get((cell, pin), 0.0)


# NET LISTS FROM THE TCL SCRIPT
def read_nets(path):
    nets = {}
    for line in Path(path).read_text().splitlines():
        words = tcl_list(line)
        if not words or words[0] != "net":
            raise SystemExit(f"{path}: unparsed line: {line[:80]}")
        _, kind, name, driver_kind, driver, driver_master, receivers = words
        nets[unescape(name)] = {
            "kind": kind,
            "driver_kind": driver_kind,
            "driver": unescape(driver),
            "driver_master": driver_master,
            "receivers": [tuple(unescape(w) for w in tcl_list(r)) for r in tcl_list(receivers)],
        }
    return nets


def tcl_list(text):
    """Splits a Tcl list of words and braced groups."""
    words = []
    i = 0
    n = len(text)
    while i < n:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            break
        if text[i] == "{":
            depth = 1
            j = i + 1
            while j < n and depth:
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            if depth:
                raise SystemExit(f"unbalanced braces in: {text[:80]}")
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            word = []
            while j < n and not text[j].isspace():
                if text[j] == "\\" and j + 1 < n:
                    word.append(text[j + 1])
                    j += 2
                    continue
                word.append(text[j])
                j += 1
            words.append("".join(word))
            i = j
    return words


# ROUTED LENGTH
def routed_lengths(def_path, wanted):
    """Length in microns of each wanted net's routed segments in a DEF file."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    lengths = {}
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = unescape(match.group(1))
        if name not in wanted:
            continue
        total = 0.0
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    total += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
        lengths[name] = total / units
    missing = wanted - set(lengths)
    if missing:
        raise SystemExit(f"{def_path}: no routed wires for {sorted(missing)[:5]}")
    return lengths


# GLITCH
def pin_node(spef_net, receiver):
    instance, _, pin = receiver.rpartition("/")
    return f"{instance}:{pin}"


def glitch(net, spef_net, spef, liberty, slews, port_driver, quiet):
    """Peak voltage, as a share of the supply, at each receiver of a quiet net whose neighbours all
    switch at once, each with its own edge. Neighbours that are quiet themselves in operation (the
    reset and test-control nets) only load it. The net is its extracted RC network, held at the driver
    by the output resistance of the driving cell."""
    nodes = {}

    def index(node):
        if node not in nodes:
            nodes[node] = len(nodes)
        return nodes[node]

    for node in spef_net["ground"]:
        index(node)
    for a, b, _ in spef_net["res"]:
        index(a)
        index(b)
    couplings = []
    for a, b, cap in spef_net["coupling"]:
        a_net, b_net = spef.node_net(a), spef.node_net(b)
        if a_net == b_net:
            continue
        if a_net == net["spef_name"]:
            couplings.append((index(a), b_net, cap))
        elif b_net == net["spef_name"]:
            couplings.append((index(b), a_net, cap))
        else:
            raise SystemExit(f"coupling {a} {b} in the section of {net['spef_name']} touches neither side")
    size = len(nodes)
    conductance = np.zeros((size, size))
    for a, b, ohms in spef_net["res"]:
        g = 1.0 / max(ohms, 1e-3)
        i, j = nodes[a], nodes[b]
        conductance[i, i] += g
        conductance[j, j] += g
        conductance[i, j] -= g
        conductance[j, i] -= g
    capacitance = np.zeros(size)
    for node, cap in spef_net["ground"].items():
        capacitance[nodes[node]] += cap * 1e-12
    receivers = []
    for name, master in net["receivers"]:
        if master == "port":
            continue
        node = pin_node(spef_net, name)
        if node not in nodes:
            raise SystemExit(f"receiver {name} of {net['name']} is not in its parasitics")
        cell_pin = name.rsplit("/", 1)[1]
        capacitance[nodes[node]] += liberty.capacitance(master, cell_pin) * 1e-12
        receivers.append((name, master, nodes[node]))
    if net["driver_kind"] == "port":
        holding = liberty.resistance(port_driver[0], port_driver[1])
        driver_node = net["driver"]
    else:
        holding = liberty.resistance(net["driver_master"], net["driver"].rsplit("/", 1)[1])
        driver_node = pin_node(spef_net, net["driver"])
    if driver_node not in nodes:
        raise SystemExit(f"driver {net['driver']} of {net['name']} is not in its parasitics")
    conductance[nodes[driver_node], nodes[driver_node]] += 1.0 / holding

    # Each neighbour ramps over its slew stretched to the whole swing.
    by_aggressor = {}
    injected = np.zeros(size)
    ramps = []
    for node, other, cap in couplings:
        capacitance[node] += cap * 1e-12
        by_aggressor[other] = by_aggressor.get(other, 0.0) + cap
        slew = slews.get(other)
        if slew is None or other in quiet:
            continue
        ramps.append((node, cap * 1e-12, max(slew, 0.005) * 1e-9 / SLEW_SHARE))
    if not ramps or not receivers:
        return 0.0, [(name, 0.0) for name, _, _ in receivers], by_aggressor
    shortest = min(r[2] for r in ramps)
    longest = max(r[2] for r in ramps)
    step = shortest / 8.0
    system = np.diag(capacitance / step) + conductance
    inverse = np.linalg.inv(system)
    ramp_nodes = np.array([r[0] for r in ramps])
    ramp_caps = np.array([r[1] for r in ramps])
    ramp_times = np.array([r[2] for r in ramps])
    voltage = np.zeros(size)
    peak = np.zeros(size)
    time = 0.0
    limit = longest + 20e-9
    quiet_steps = 0
    while time < limit:
        time += step
        active = (time - step) < ramp_times
        source = np.zeros(size)
        # Charge pushed through each coupling in this step, from the ramp's part inside it.
        share = np.clip(np.minimum(time, ramp_times) - (time - step), 0.0, None) / ramp_times
        np.add.at(source, ramp_nodes[active], (ramp_caps * share)[active] / step)
        voltage = inverse @ (capacitance / step * voltage + source)
        rising = voltage > peak
        peak = np.maximum(peak, voltage)
        if time > longest:
            quiet_steps = 0 if rising.any() else quiet_steps + 1
            if quiet_steps > 20:
                break
    per_receiver = [(name, float(peak[node])) for name, _, node in receivers]
    return max(v for _, v in per_receiver), per_receiver, by_aggressor


def read_slews(path):
    """Least and greatest slew of each net's driver, in ns; None where the net has no driver."""
    slews = {}
    for line in Path(path).read_text().splitlines():
        words = tcl_list(line)
        if len(words) != 3:
            raise SystemExit(f"{path}: unparsed line: {line[:80]}")
        name, least, greatest = words
        slews[unescape(name)] = None if least == "none" else (float(least), float(greatest))
    return slews


def switching_factor(victim_slew, aggressor_slew, side):
    """Factor on a coupling for a neighbour that switches against the victim's edge (late) or with
    it (early). Within the victim's transition a slower neighbour moves by only the ratio of the two
    slews, so the factor runs from 1 for a quiet neighbour to 2 (or 0) for one at least as fast."""
    if aggressor_slew is None:
        share = 1.0
    else:
        share = min(1.0, victim_slew / max(aggressor_slew, 1e-3))
    return 1.0 + share if side == "late" else 1.0 - share


def rescale(args):
    """A copy of a SPEF file in which each clock net's couplings to switching nets are scaled for a
    neighbour switching against the clock edge (late) or with it (early). Couplings to quiet nets
    (the listed reset and test-control nets) and the sections of other nets stay as they are."""
    nets = read_nets(args.nets)
    quiet = {name for name, net in nets.items() if net["kind"] in ("reset", "test")}
    clocks = {name for name, net in nets.items() if net["kind"] == "clock"}
    slews = read_slews(args.slews)
    spef = Spef(args.spef, set())
    section = None
    victim = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                victim = spef.name(line.split()[1])
                victim = victim if victim in clocks else None
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and victim is not None:
                parts = line.split()
                if len(parts) == 4:
                    sides = [spef.node_net(spef.name(parts[1])), spef.node_net(spef.name(parts[2]))]
                    other = sides[1] if sides[0] == victim else sides[0]
                    if other != victim and other not in quiet:
                        if not slews.get(victim):
                            raise SystemExit(f"{args.slews}: no slew for clock net {victim}")
                        victim_slew = slews[victim][1]
                        aggressor = slews.get(other)
                        factor = switching_factor(victim_slew, aggressor[0] if aggressor else None, args.side)
                        line = f"{parts[0]} {parts[1]} {parts[2]} {float(parts[3]) * factor:g}\n"
            target.write(line)


def aggressors(args):
    nets = read_nets(args.nets)
    spef = Spef(args.spef, set(nets))
    found = set()
    for name in nets:
        if name not in spef.nets:
            raise SystemExit(f"{name} has no parasitics in {args.spef}")
        for a, b, _ in spef.nets[name]["coupling"]:
            for node in (a, b):
                other = spef.node_net(node)
                if other != name:
                    found.add(other)
    print(" ".join("{" + n + "}" for n in sorted(found)))


BUDGETS = ("crosstalk_glitch_share", "crosstalk_clock_delta_ns", "crosstalk_insertion_limit_ns")


def read_budgets(path):
    """The check's budgets from [vars] of a sign-off configuration; a missing one stops the check."""
    budgets = tomllib.loads(Path(path).read_text()).get("vars", {})
    figures = []
    for name in BUDGETS:
        if name not in budgets:
            raise SystemExit(f"{path}: no budget {name} under [vars]")
        try:
            figures.append(float(budgets[name]))
        except ValueError:
            raise SystemExit(f"{path}: budget {name} = {budgets[name]!r} is not a number")
    return figures


def judge(args):
    glitch_budget, delta_budget, insertion_limit = read_budgets(args.config)
    folder = Path(args.dir)
    report = []
    failures = []
    summary = {}
    lengths = {}
    net_figures = {}
    for corner in args.corners:
        nets = read_nets(folder / f"{corner}.nets")
        spef = Spef(folder / f"{corner}.spef", set(nets))
        liberty = Liberty(Path((folder / f"{corner}.liberty").read_text().strip()))
        slews = {name: value[0] for name, value in read_slews(folder / f"{corner}.slews").items()
                 if value is not None}
        report.append(f"CORNER {corner} (supply {liberty.voltage} V)")
        quiet = {name for name, net in nets.items() if net["kind"] in ("reset", "test")}
        rows = []
        if not lengths:
            lengths.update(routed_lengths(args.def_file, set(nets)))
        for name, net in nets.items():
            net["name"] = name
            net["length"] = lengths[name]
            net["spef_name"] = name
            spef_net = spef.nets.get(name)
            if spef_net is None:
                raise SystemExit(f"{name} has no parasitics at {corner}")
            coupling = sum(c for _, _, c in spef_net["coupling"])
            if net["kind"] == "clock":
                by_aggressor = {}
                for a, b, cap in spef_net["coupling"]:
                    other = spef.node_net(b) if spef.node_net(a) == name else spef.node_net(a)
                    by_aggressor[other] = by_aggressor.get(other, 0.0) + cap
                worst = None
                per_receiver = []
            else:
                worst, per_receiver, by_aggressor = glitch(net, spef_net, spef, liberty, slews,
                                                           ("sg13g2_buf_4", "X"), quiet)
            switching = {k: v for k, v in by_aggressor.items() if k not in quiet}
            top = max(switching.items(), key=lambda item: item[1]) if switching else ("-", 0.0)
            rows.append((net["kind"], name, net["length"], spef_net["total"], coupling, top, worst,
                         per_receiver))
        net_figures[corner] = {row[1]: {"kind": row[0], "length_um": row[2], "total_pf": row[3],
                                    "coupling_pf": row[4], "worst_aggressor": row[5][0],
                                    "worst_aggressor_pf": row[5][1], "peak_share": row[6],
                                    "driver_master": nets[row[1]]["driver_master"],
                                    "driver": nets[row[1]]["driver"]} for row in rows}
        # Clock paths: delta delay at each register, SRAM and clock gate pin.
        deltas = []
        for line in (folder / f"{corner}.clock").read_text().splitlines():
            words = tcl_list(line)
            if len(words) != 6:
                raise SystemExit(f"{corner}.clock: unparsed line: {line[:80]}")
            pin, clock, early, late, late_doubled, early_quiet = words
            deltas.append((unescape(pin), clock, float(late), float(late_doubled) - float(late),
                           float(early) - float(early_quiet)))
        if not deltas:
            raise SystemExit(f"{corner}.clock lists no clock pin")
        for kind in ("reset", "test"):
            kind_rows = [r for r in rows if r[0] == kind]
            if not kind_rows:
                raise SystemExit(f"no {kind} nets at {corner}")
            kind_rows.sort(key=lambda r: -r[6])
            report.append(f"  {kind} nets: {len(kind_rows)}, peak glitch budget {glitch_budget:.2f} of the supply")
            report.append("    net  length_um  total_pf  coupling_pf  worst_aggressor(pf)  peak_share  worst_receiver")
            for row in kind_rows[: args.top]:
                receiver = max(row[7], key=lambda item: item[1])[0] if row[7] else "-"
                report.append(f"    {row[1]}  {row[2]:.0f}  {row[3]:.4f}  {row[4]:.4f}  {row[5][0]}({row[5][1]:.4f})"
                              f"  {row[6]:.3f}  {receiver}")
            over = [r for r in kind_rows if r[6] > glitch_budget]
            for row in over:
                failures.append(f"{corner}: {kind} net {row[1]} peak glitch {row[6]:.3f} of the supply "
                                f"over {glitch_budget:.2f}")
                for receiver, share in row[7]:
                    if share > glitch_budget:
                        report.append(f"      over at {receiver}: {share:.3f}")
            summary[(corner, kind)] = (kind_rows[0][1], kind_rows[0][6], len(over))
        clock_rows = sorted([r for r in rows if r[0] == "clock"], key=lambda r: -r[4])
        report.append(f"  clock nets: {len(clock_rows)}, most coupled first")
        report.append("    net  length_um  total_pf  coupling_pf  worst_aggressor(pf)")
        for row in clock_rows[: args.top]:
            report.append(f"    {row[1]}  {row[2]:.0f}  {row[3]:.4f}  {row[4]:.4f}  {row[5][0]}({row[5][1]:.4f})")
        late = max(deltas, key=lambda d: d[3])
        early = max(deltas, key=lambda d: d[4])
        latest = max((d for d in deltas if d[1] == "clk"), key=lambda d: d[2] + d[3])
        report.append(f"  clock pins: {len(deltas)}; delta delay budget {delta_budget:.3f} ns for the later "
                      f"and the earlier edge together")
        report.append(f"    latest delta {late[3]:.4f} ns at {late[0]} ({late[1]})")
        report.append(f"    earliest delta {early[4]:.4f} ns at {early[0]} ({early[1]})")
        report.append(f"    latest clk arrival with its delta {latest[2] + latest[3]:.4f} ns at {latest[0]}")
        if late[3] + early[4] > delta_budget:
            failures.append(f"{corner}: clock delta delay {late[3]:.4f} + {early[4]:.4f} ns over {delta_budget:.3f}")
        if corner == "slow" and latest[2] + latest[3] > insertion_limit:
            failures.append(f"{corner}: latest clk arrival with its delta {latest[2] + latest[3]:.4f} ns "
                            f"over {insertion_limit:.3f}")
        summary[(corner, "clock")] = (late[0], late[3], early[4], latest[2] + latest[3])
    lines = []
    for (corner, kind), figures in summary.items():
        if kind == "clock":
            lines.append(f"crosstalk {corner} clock: delta late {figures[1]:.4f} ns, early {figures[2]:.4f} ns, "
                         f"latest clk arrival with delta {figures[3]:.4f} ns")
        else:
            lines.append(f"crosstalk {corner} {kind}: worst peak glitch {figures[1]:.3f} of the supply on "
                         f"{figures[0]}, {figures[2]} nets over budget")
    lines += failures
    lines.append("crosstalk check failed" if failures else "crosstalk check passed")
    (folder / "figures.json").write_text(json.dumps({"summary": {f"{c} {k}": v for (c, k), v in summary.items()},
                                                     "nets": net_figures}, indent=0))
    header = [f"crosstalk of {args.block}, budgets from {args.config}: peak glitch {glitch_budget:.2f} of the supply, "
              f"clock delta {delta_budget:.3f} ns, insertion delay with delta {insertion_limit:.3f} ns", ""]
    (folder / "report.txt").write_text("\n".join(header + report + [""] + lines) + "\n")
    print("\n".join(lines))
    return 0


def verdict(args):
    """The check: the figures' verdict, or a pending row signoff/pending carries for the block."""
    sys.path.insert(0, str(Path(__file__).parent))
    from pending import pending_keys

    lines = Path(args.report).read_text().splitlines()
    figures = [line for line in lines if line.startswith("crosstalk ") and not line.startswith("crosstalk of ")]
    if not lines or lines[-1] not in ("crosstalk check passed", "crosstalk check failed"):
        print(f"FAIL  {args.block}  {args.report} ends without a verdict")
        return 1
    failed = lines[-1].endswith("failed")
    key = f"crosstalk.{args.block}"
    listed = key in pending_keys("crosstalk.")
    for line in figures:
        print(f"{args.block}: {line}")
    for line in lines:
        if line.split(":")[0] in ("slow", "typ", "fast"):
            print(f"{args.block}: {line}")
    if listed and failed:
        print(f"pend  {args.block}  crosstalk over budget (pending: {key})")
        return 0
    if listed:
        print(f"FAIL  {args.block}  crosstalk within budget, but listed as pending under {key}")
        return 1
    print(f"{'FAIL' if failed else 'pass'}  {args.block}  crosstalk")
    return 1 if failed else 0


def candidates(args):
    """Nets for the ECO: quiet nets whose peak glitch passes a share of the budget at any corner."""
    budget = read_budgets(args.config)[0]
    figures = json.loads(Path(args.figures).read_text())["nets"]
    chosen = {}
    for corner, nets in figures.items():
        for name, net in nets.items():
            if net["kind"] != "clock" and net["peak_share"] > args.aim * budget:
                chosen[name] = (net["kind"], net["driver"], net["driver_master"])
    with open(args.out, "w") as out:
        for name in sorted(chosen):
            kind, driver, master = chosen[name]
            out.write(f"{kind} {{{name}}} {{{driver}}} {master}\n")
    print(f"crosstalk candidates: {len(chosen)} quiet nets over {args.aim} of the budget")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    copy = sub.add_parser("rescale")
    copy.add_argument("spef")
    copy.add_argument("nets")
    copy.add_argument("slews")
    copy.add_argument("out")
    copy.add_argument("--side", choices=("late", "early"), required=True)
    first = sub.add_parser("aggressors")
    first.add_argument("spef")
    first.add_argument("nets")
    second = sub.add_parser("judge")
    second.add_argument("--block", required=True)
    second.add_argument("--config", required=True)
    second.add_argument("--dir", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--corners", nargs="+", required=True)
    second.add_argument("--top", type=int, default=15)
    fourth = sub.add_parser("verdict")
    fourth.add_argument("--block", required=True)
    fourth.add_argument("report")
    third = sub.add_parser("candidates")
    third.add_argument("--config", required=True)
    third.add_argument("--figures", required=True)
    third.add_argument("--out", required=True)
    third.add_argument("--aim", type=float, default=0.8)
    args = parser.parse_args()
    if args.command == "candidates":
        candidates(args)
        return 0
    if args.command == "verdict":
        return verdict(args)
    if args.command == "aggressors":
        aggressors(args)
        return 0
    if args.command == "rescale":
        rescale(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
