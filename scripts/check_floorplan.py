#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

import gutter_tracks
from pending import pending_keys

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"),
]
SRAM = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

UTILIZATION = 0.47
UTILIZATION_TOLERANCE = 0.005
NARROW_UTILIZATION_LIMIT = 0.56
ASPECT_RATIO = 1.5
NARROW_CUT = 0.025
REGION_DENSITY_LIMIT = 0.65
KEEPOUT_PIN_EDGE = 5.0
KEEPOUT_OTHER = 2.0
COLUMN_GAP = 4.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "ring_clk"}


def bus(name, high):
    return [f"{name}[{bit}]" for bit in range(high, -1, -1)]


EDGE_PINS = {
    "west": ["clk", "rst_n", "smp_valid"] + bus("smp_data", 31) + ["epoch"],
    "east": ["rpt_valid"] + bus("rpt_data", 63) + ["rpt_ready"],
    "north": ["ring_clk", "ring_rst_n"] + bus("cfg_in", 7) + bus("cfg_out", 7)
    + ["cfg_shift", "cfg_update", "cfg_capture"],
    "south": ["scan_en", "test_mode"] + bus("scan_in", 7) + bus("scan_out", 7)
    + ["mbist_start", "mbist_done", "mbist_fail"],
}


# LIBRARY VIEWS

def read_lefs():
    cells = {}
    name = None
    pin = None
    supply = False
    for path in LEFS:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin = None
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "block": False, "pin_y": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    supply = False
                elif pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    cells[name]["pins"].pop(pin, None)
                    supply = True
                elif pin and not supply and words[0] == "RECT":
                    cells[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


# DEF

def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    design["rows"] = rows
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        components[words[1]] = (words[2], location)
    design["components"] = components
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[words[1]] = {
            "net": words[4] if words[2] == "+" and words[3] == "NET" else None,
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins
    nets = {}
    for statement in statements(text, "NETS"):
        words = statement.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"] = nets
    special = set()
    for statement in statements(text, "SPECIALNETS"):
        special.update(re.findall(r"(?:ROUTED|NEW|FIXED) (\S+)", statement))
    design["special_layers"] = special
    return design


# GEOMETRY

def cell_box(cells, master, location):
    width, height = cells[master]["size"]
    x, y, orient = location
    if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 3.78)


# Misses that the project carries stand in signoff/pending under keys such as
# floorplan.bdu_narrow.gutter_m, the item's label in words joined by underscores. A pending item
# still prints its figure; a pending row whose item passes, or that names no item, fails.
def item_key(block, label):
    words = re.sub(r"[^a-z0-9]+", " ", label.lower()).split()
    return "floorplan." + block + "." + "_".join(words)


class Report:
    def __init__(self, name, pending):
        self.name = name
        self.pending = pending
        self.used = set()
        self.lines = []
        self.failed = 0

    def item(self, label, ok, detail):
        key = item_key(self.name, label)
        state = "pass" if ok else "FAIL"
        if key in self.pending:
            self.used.add(key)
            state = "pend" if not ok else "FAIL"
            detail += f" (listed as pending under {key}, but passes)" if ok else f" (pending: {key})"
            ok = not ok
        self.lines.append(f"{state}  {self.name}  {label}: {detail}")
        if not ok:
            self.failed += 1


def banks(design, cells):
    found = {}
    for name, (master, location) in design["components"].items():
        if master != SRAM:
            continue
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        found[int(match.group(1))] = (name, location, cell_box(cells, master, location))
    return found


# Pins of the SRAM lie on its lower edge in R0; MX turns them to the upper edge.
def pin_edge(cells, orient):
    height = cells[SRAM]["size"][1]
    low = sum(1 for y in cells[SRAM]["pin_y"] if y < height / 2) > len(cells[SRAM]["pin_y"]) / 2
    flipped = orient in ("MX", "R180", "FS", "S")
    return "south" if low != flipped else "north"


def floorplan_geometry(design, cells, report):
    found = banks(design, cells)
    report.item("SRAM count", len(found) == 12, f"{len(found)} of 12")
    if len(found) != 12:
        return None
    strips = {"s": [found[b][2] for b in (0, 3, 6, 9)],
              "m": [found[b][2] for b in (1, 4, 7, 10)],
              "n": [found[b][2] for b in (2, 5, 8, 11)]}
    geometry = {strip: (min(b[1] for b in boxes), max(b[3] for b in boxes)) for strip, boxes in strips.items()}
    gutter = (found[3][2][2] + KEEPOUT_OTHER, found[6][2][0] - KEEPOUT_OTHER)
    core = core_box(design)
    geometry["gutter"] = gutter
    geometry["core"] = core
    geometry["regions"] = {
        "channel_a": (core[0], geometry["s"][1] + KEEPOUT_PIN_EDGE, core[2], geometry["m"][0] - KEEPOUT_PIN_EDGE),
        "channel_b": (core[0], geometry["m"][1] + KEEPOUT_OTHER, core[2], geometry["n"][0] - KEEPOUT_PIN_EDGE),
        "gutter_s": (gutter[0], core[1], gutter[1], geometry["s"][1]),
        "gutter_m": (gutter[0], geometry["m"][0], gutter[1], geometry["m"][1]),
        "gutter_n": (gutter[0], geometry["n"][0], gutter[1], core[3]),
    }
    east = max(b[2] for b in strips["m"]) + KEEPOUT_OTHER
    if core[2] - east > 1.0:
        geometry["regions"]["east_s"] = (east, core[1], core[2], geometry["s"][1])
        geometry["regions"]["east_m"] = (east, geometry["m"][0], core[2], geometry["m"][1])
        geometry["regions"]["east_n"] = (east, geometry["n"][0], core[2], core[3])
    geometry["banks"] = found
    return geometry


# CHECKS

def check_macros(design, cells, geometry, report):
    die = design["die"]
    wanted = {"s": "north", "m": "south", "n": "south"}
    columns = defaultdict(list)
    for bank, (name, location, box) in sorted(geometry["banks"].items()):
        strip = "smn"[bank % 3]
        facing = pin_edge(cells, location[2])
        report.item(f"bank {bank} pins face", facing == wanted[strip],
                    f"{facing} in {location[2]}, strip {strip.upper()} wants {wanted[strip]}")
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        on_grid = all(abs(v * 200 - round(v * 200)) < 1e-6 for v in location[:2])
        report.item(f"bank {bank} placement", inside and on_grid,
                    f"at ({location[0]:.3f}, {location[1]:.3f}), inside die {inside}, on 5 nm grid {on_grid}")
        columns[bank // 3].append(box[0])
    order = [min(columns[c]) for c in range(4)]
    aligned = all(max(columns[c]) - min(columns[c]) < 1e-6 for c in range(4))
    report.item("columns west to east", order == sorted(order) and aligned, f"column x {[round(x, 2) for x in order]}")
    boxes = [b for _, _, b in geometry["banks"].values()]
    clashes = sum(1 for i in range(len(boxes)) for j in range(i) if overlap(boxes[i], boxes[j]) > 0)
    report.item("macro overlaps", clashes == 0, f"{clashes}")
    gaps = [geometry["banks"][b + 3][2][0] - geometry["banks"][b][2][2] for b in (0, 6)]
    report.item("column gap", all(abs(g - COLUMN_GAP) < 0.01 for g in gaps), f"{[round(g, 2) for g in gaps]} um")


def keepout_boxes(cells, geometry):
    boxes = []
    for _, location, box in geometry["banks"].values():
        below = above = KEEPOUT_OTHER
        if pin_edge(cells, location[2]) == "south":
            below = KEEPOUT_PIN_EDGE
        else:
            above = KEEPOUT_PIN_EDGE
        boxes.append((box[0] - KEEPOUT_OTHER, box[1] - below, box[2] + KEEPOUT_OTHER, box[3] + above))
    return boxes


def check_keepouts(placed, cells, geometry, report):
    boxes = keepout_boxes(cells, geometry)
    intruders = []
    for name, (master, location) in placed["components"].items():
        if cells[master]["block"] or location is None:
            continue
        box = cell_box(cells, master, location)
        if any(overlap(box, k) > 1e-6 for k in boxes):
            intruders.append(name)
    report.item("cells in keep-outs", not intruders, f"{len(intruders)} {intruders[:3]}")


def check_utilization(start, cells, geometry, report, narrow):
    core = geometry["core"]
    macro_area = sum(cells[SRAM]["size"][0] * cells[SRAM]["size"][1] for _ in geometry["banks"])
    cell_area = 0.0
    for master, _ in start["components"].values():
        if not cells[master]["block"]:
            cell_area += cells[master]["size"][0] * cells[master]["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / (core_area - macro_area)
    if narrow:
        ok = utilization <= NARROW_UTILIZATION_LIMIT
        limit = f"at most {NARROW_UTILIZATION_LIMIT:.0%}"
    else:
        ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
        limit = f"{UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.1%}"
    report.item("start utilization", ok, f"{utilization:.2%} ({cell_area:.0f} um2 over {core_area - macro_area:.0f} um2), {limit}")
    return utilization


def check_densities(start, first_placement, cells, geometry, report):
    blocked = keepout_boxes(cells, geometry)
    for region, box in geometry["regions"].items():
        area = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, k) for k in blocked)
        used = 0.0
        for name, (master, _) in start["components"].items():
            placed = first_placement["components"].get(name)
            if cells[master]["block"] or placed is None or placed[1] is None:
                continue
            x1, y1, x2, y2 = cell_box(cells, placed[0], placed[1])
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                used += (x2 - x1) * (y2 - y1)
        density = used / area if area > 0 else 0.0
        report.item(f"{region} density at start of placement", density <= REGION_DENSITY_LIMIT,
                    f"{density:.1%} ({used:.0f} of {area:.0f} um2), limit {REGION_DENSITY_LIMIT:.0%}")


def edge_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, geometry, report):
    die = design["die"]
    placed = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    spans = {
        "west": (geometry["s"][1], geometry["m"][0]),
        "east": (geometry["m"][1], geometry["n"][0]),
        "north": geometry["gutter"],
        "south": geometry["gutter"],
    }
    for edge, names in EDGE_PINS.items():
        missing = [n for n in names if n not in placed or placed[n]["location"] is None]
        report.item(f"{edge} pins placed", not missing, f"{len(names) - len(missing)} of {len(names)} {missing[:3]}")
        if missing:
            continue
        wrong = [n for n in names if edge_of(placed[n]["location"], die) != edge]
        report.item(f"{edge} pins on their edge", not wrong, f"{len(wrong)} elsewhere {wrong[:3]}")
        axis = 1 if edge in ("west", "east") else 0
        values = [placed[n]["location"][axis] for n in names]
        descending = edge in ("west", "east")
        in_order = all((a > b) if descending else (a < b) for a, b in zip(values, values[1:]))
        report.item(f"{edge} pins in interface order", in_order,
                    f"{'north to south' if descending else 'west to east'} from {names[0]} to {names[-1]}")
        low, high = spans[edge]
        outside = [n for n, v in zip(names, values) if not low <= v <= high]
        report.item(f"{edge} pins within their span", not outside, f"{low:.1f} to {high:.1f} um, {len(outside)} outside")
        layers = {placed[n]["layer"] for n in names}
        report.item(f"{edge} pin layers", layers <= SIGNAL_LAYERS, f"{sorted(layers)}")
    extra = [n for n in placed if not any(n in names for names in EDGE_PINS.values())]
    report.item("ports outside the interface", not extra, f"{extra[:5]}")
    supplies = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    supply_layers = {p["layer"] for p in supplies}
    report.item("supply pins", bool(supplies) and supply_layers == {SUPPLY_PIN_LAYER}, f"{len(supplies)} on {sorted(supply_layers)}")


def check_layers(design, setup, report):
    match = re.search(r"^set routing_layers (\S+)-(\S+)", setup, re.M)
    ok = bool(match) and {match.group(1), match.group(2)} <= SIGNAL_LAYERS
    report.item("signal routing layers", ok, f"{match.group(1)}-{match.group(2)}" if match else "not set")
    report.item("TopMetal2 unused", "TopMetal2" not in design["special_layers"],
                f"supply layers {sorted(design['special_layers'])}")


def check_chains(design, cells, report):
    components = design["components"]
    pin_of = {}
    terms_of = design["nets"]
    for net, terms in terms_of.items():
        for inst, pin in terms:
            pin_of[(inst, pin)] = net
    flops = {name for name, (master, _) in components.items() if master.startswith("sg13g2_sdf")}

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"].get(pin, {}).get("net") is None else None
        return cells[components[inst][0]]["pins"].get(pin)

    def clock_port(net):
        while True:
            for inst, pin in terms_of.get(net, []):
                if inst == "PIN":
                    return pin
            source = [(i, p) for i, p in terms_of.get(net, []) if i != "PIN" and direction(i, p) == "OUTPUT"]
            if not source:
                return None
            inst = source[0][0]
            master = components[inst][0]
            if "gcp" in master:
                net = pin_of.get((inst, "CLK"))
            elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
                net = pin_of.get((inst, "A"))
            else:
                return None

    def functional_loads(net):
        return [(i, p) for i, p in terms_of.get(net, []) if i != "PIN" and direction(i, p) == "INPUT"]

    def next_in_chain(net, seen=0):
        found = []
        for inst, pin in functional_loads(net):
            master = components[inst][0]
            if pin == "SCD" and inst in flops:
                found.append(("flop", inst))
            elif master.startswith("sg13g2_buf") and pin == "A" and seen < 40:
                found += next_in_chain(pin_of.get((inst, "X")), seen + 1)
            elif master.startswith("sg13g2_inv") and pin == "A" and seen < 40:
                found += next_in_chain(pin_of.get((inst, "Y")), seen + 1)
        for inst, pin in terms_of.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin))
        return found

    # A first stage is a register whose output feeds only the data pin of one register of its
    # own clock under the same parent instance.
    def first_stage_of(flop):
        q = pin_of.get((flop, "Q"))
        loads = [(i, p) for i, p in functional_loads(q) if p != "SCD"]
        if len(loads) != 1 or loads[0][1] != "D" or loads[0][0] not in flops:
            return None
        parent = flop.rsplit(".", 1)[0] if "." in flop else ""
        target = loads[0][0]
        if (target.rsplit(".", 1)[0] if "." in target else "") != parent:
            return None
        return target

    chained = set()
    for chain, clock in CHAINS.items():
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        members = []
        end = None
        problems = []
        while net is not None:
            step = next_in_chain(net)
            flops_next = [name for kind, name in step if kind == "flop"]
            ports_next = [name for kind, name in step if kind == "port"]
            if ports_next:
                end = ports_next[0]
                break
            if len(flops_next) != 1:
                problems.append(f"{len(flops_next)} scan loads after {members[-1] if members else port}")
                break
            flop = flops_next[0]
            if flop in chained:
                problems.append(f"{flop} twice")
                break
            chained.add(flop)
            members.append(flop)
            net = pin_of.get((flop, "Q"))
        report.item(f"chain {chain} from {port}", end == f"scan_out[{chain}]" and not problems,
                    f"{len(members)} registers to {end} {problems[:1]}")
        clocks = {clock_port(pin_of.get((f, "CLK"))) for f in members}
        report.item(f"chain {chain} clock", clocks == {clock}, f"{sorted(c or 'none' for c in clocks)}")
        bad_ends = [f for i, f in enumerate(members) if first_stage_of(f) and
                    (i + 1 == len(members) or members[i + 1] != first_stage_of(f))]
        report.item(f"chain {chain} synchronizer stages", not bad_ends,
                    f"{len(bad_ends)} first stages not followed by their second {bad_ends[:2]}")
    missing = flops - chained
    report.item("registers in chains", not missing, f"{len(chained)} of {len(flops)} {sorted(missing)[:3]}")


# A signal passes the gutter beside a strip if its pins span at least nine tenths of the strip's
# height and it joins more than one unit (top-level instance, or second level under the buffer;
# repair buffers and the top level's own cells belong to none):
# the nets between the two sides of the strip and the links that run the gutter's length, but not
# the local wiring of cells that overflow into the gutter. The strip blocks every vertical layer, so
# in the narrow outline the gutter is the only way; the full outline's east side offers another, so
# there the count is an upper bound.
GUTTER_SPAN = 0.9
# The link's two ends stand at the gutter's mouths and every bit between them runs the gutter beside
# strip M, however deep in their fences the registers sit.
LINK_ENDS = {"u_buffer.u_south_link", "u_buffer.u_north"}


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return ""
    return ".".join(parts[:2]) if parts[0] == "u_buffer" and len(parts) > 2 else parts[0]


# A signal is a net with the nets behind the buffers and inverters that it drives, so that a
# repeater in the gutter does not split one signal into two shorter ones.
def signals(design):
    parent = {net: net for net in design["nets"]}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    pins_of = defaultdict(dict)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst != "PIN":
                pins_of[inst][pin] = net
    for inst, pins in pins_of.items():
        master = design["components"][inst][0]
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_")) and "A" in pins:
            for pin in ("X", "Y"):
                if pin in pins:
                    parent[root(pins[pin])] = root(pins["A"])
    groups = defaultdict(list)
    for net, terms in design["nets"].items():
        groups[root(net)].extend(terms)
    return groups.values()


def check_gutter(design, cells, geometry, report, budget):
    positions = {}
    for name, (master, location) in design["components"].items():
        if location is not None:
            box = cell_box(cells, master, location)
            positions[name] = (box[1] + box[3]) / 2
    joined = list(signals(design))
    for strip in ("s", "m", "n"):
        low, high = geometry[strip]
        count = 0
        for terms in joined:
            ys = []
            units = set()
            for inst, pin in terms:
                if inst == "PIN":
                    location = design["pins"].get(pin, {}).get("location")
                    if location:
                        ys.append(location[1])
                        units.add("port " + pin)
                elif inst in positions:
                    ys.append(positions[inst])
                    units.add(unit_of(inst))
            units.discard("")
            covered = min(max(ys), high) - max(min(ys), low) if ys else 0.0
            link = strip == "m" and LINK_ENDS <= units
            if (covered >= GUTTER_SPAN * (high - low) or link) and len(units) > 1:
                count += 1
        limit = budget.get(strip.upper())
        report.item(f"signals through the gutter beside strip {strip.upper()}", limit is not None and count <= limit,
                    f"{count}, budget {limit}")


def check_outline(design, report, full=None):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    if full is None:
        ratio = width / height
        report.item("aspect ratio", abs(ratio / ASPECT_RATIO - 1) < 0.002, f"{ratio:.4f}, wanted {ASPECT_RATIO}")
        return
    full_die = full["die"]
    full_width = full_die[2] - full_die[0]
    cut = (full_width - width) / full_width
    report.item("east edge cut", abs(cut - NARROW_CUT) < 1e-4 and full_die[3] == die[3] and full_die[0] == die[0],
                f"{cut:.4%} of {full_width:.2f} um, wanted {NARROW_CUT:.1%}, same height and west edge")
    moved = [n for n in set(EDGE_PINS["west"] + EDGE_PINS["north"] + EDGE_PINS["south"])
             if full["pins"][n]["location"] != design["pins"][n]["location"]]
    report.item("north, south and west pins unchanged", not moved, f"{len(moved)} moved {moved[:3]}")
    shifted = [n for n in EDGE_PINS["east"]
               if full["pins"][n]["location"][1] != design["pins"][n]["location"][1]]
    report.item("east pins keep their heights", not shifted, f"{len(shifted)} differ")
    macros = [n for n, (m, loc) in design["components"].items() if m == SRAM and full["components"][n][1] != loc]
    report.item("macros in the same places", not macros, f"{len(macros)} moved")


def check_block(folder, full=None):
    name = os.path.basename(os.path.normpath(folder))
    report = Report(name, pending_keys("floorplan."))
    cells = read_lefs()
    paths = {stage: os.path.join(folder, f"{stage}.def") for stage in ("3_grid", "4_global", "6_detail")}
    for stage, path in paths.items():
        if not os.path.exists(path):
            report.item(f"{stage}.def", False, "missing")
            return report, None
    start = read_def(paths["3_grid"])
    first = read_def(paths["4_global"])
    placed = read_def(paths["6_detail"])
    geometry = floorplan_geometry(placed, cells, report)
    if geometry is None:
        return report, placed
    setup_path = os.path.join(os.path.dirname(__file__), "..", "flow", "bdu", "setup.tcl")
    with open(setup_path) as handle:
        setup = handle.read()
    check_outline(placed, report, full)
    check_utilization(start, cells, geometry, report, narrow=full is not None)
    check_densities(start, first, cells, geometry, report)
    check_macros(placed, cells, geometry, report)
    check_keepouts(placed, cells, geometry, report)
    check_pins(placed, geometry, report)
    check_layers(placed, setup, report)
    check_chains(placed, cells, report)
    try:
        layout = gutter_tracks.read_layout(paths["6_detail"])
        budget, _ = gutter_tracks.budgets(layout, gutter_tracks.gutter(layout))
    except gutter_tracks.LayoutError as error:
        report.item("gutter tracks", False, str(error))
        budget = {}
    check_gutter(placed, cells, geometry, report, budget)
    return report, placed


def main(folders):
    if not folders:
        print("usage: check_floorplan.py FULL_STAGE_FOLDER [NARROW_STAGE_FOLDER]")
        return 2
    failed = 0
    full = None
    used = set()
    blocks = set()
    for index, folder in enumerate(folders):
        report, design = check_block(folder, full if index else None)
        if index == 0:
            full = design
        used |= report.used
        blocks.add(report.name)
        print("\n".join(report.lines))
        with open(os.path.join(folder, "check_floorplan.txt"), "w") as out:
            out.write("\n".join(report.lines) + "\n")
        failed += report.failed
    for key in sorted(pending_keys("floorplan.") - used):
        if key.split(".")[1] in blocks:
            print(f"FAIL  pending row {key} names no item of this check")
            failed += 1
    print(f"check_floorplan: {failed} failed" if failed else "check_floorplan: all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
