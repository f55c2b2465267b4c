#!/usr/bin/env python3
# Channel B overflow map from the files of scripts/overflow_map.tcl (full-capacity global route):
# cuts.txt (horizontal demand against capacity at each gcell-column cut), edges.txt (overflowing
# gcell edges against macro edges, keep-outs, rows and fences), nets.txt (nets on those edges by the
# units they join) and grid_rows.txt (vertical capacity of the gcell rows at strip edges).
# With --picture PNG (klayout Python module) it draws the mouth of channel B.
import argparse
import collections
import math
import re
import sys

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")
# Half a wire and its spacing: a track closer than this to a supply shape is lost.
BLOCK_REACH = 310
# Share of full capacity taken as the target, as the routing stage's layer adjustments leave it.
TARGET_SHARE = {"Metal3": 0.7, "Metal5": 0.85}
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)")


def fail(message):
    sys.exit(f"overflow_map: {message}")


def read_geometry(path):
    geometry = {"macros": [], "obstructions": collections.defaultdict(list), "blockages": [],
                "fences": [], "rows": [], "tracks": {}}
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "die":
                geometry["die"] = tuple(int(word) for word in words[1:5])
            elif kind in ("gcell_x", "gcell_y"):
                geometry[kind] = [int(word) for word in words[1:]]
            elif kind == "tracks":
                geometry["tracks"][words[1]] = (words[2], int(words[3]), int(words[4]), int(words[5]))
            elif kind == "macro":
                geometry["macros"].append((words[1], *[int(word) for word in words[2:6]], words[6]))
            elif kind == "obstruction" and words[1] == "supply":
                geometry["obstructions"][words[2]].append(tuple(int(word) for word in words[3:7]))
            elif kind == "blockage":
                geometry["blockages"].append(tuple(int(word) for word in words[1:5]))
            elif kind == "fence":
                geometry["fences"].append((words[1], *[int(word) for word in words[2:6]]))
            elif kind == "row":
                geometry["rows"].append(tuple(int(word) for word in words[1:5]))
    for key in ("die", "gcell_x", "gcell_y"):
        if key not in geometry:
            fail(f"{path} holds no {key}")
    if len(geometry["macros"]) != 12:
        fail(f"{path} holds {len(geometry['macros'])} macros, expected 12")
    return geometry


def read_segments(path):
    """Usage by layer and gcell edge, and the nets on each edge."""
    usage = collections.Counter()
    users = collections.defaultdict(set)
    step = 7200
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
                continue
            if len(words) != 6 or words[2] != words[5]:
                continue
            x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
            layer = words[2]
            if y1 == y2 and x1 != x2:
                low, high = sorted((x1 // step, x2 // step))
                for column in range(low, high):
                    key = ("H", layer, column, y1 // step)
                    usage[key] += 1
                    users[key].add(net)
            elif x1 == x2 and y1 != y2:
                low, high = sorted((y1 // step, y2 // step))
                for row in range(low, high):
                    key = ("V", layer, x1 // step, row)
                    usage[key] += 1
                    users[key].add(net)
    if not usage:
        fail(f"{path} holds no routed segment")
    return usage, users


def read_report(path):
    edges = []
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    pattern = re.compile(r"violation type: (\w+) congestion\s+srcs:(.*?)\n\s*comment: capacity:(\d+) "
                         r"usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)")
    for match in pattern.finditer(text):
        direction, sources, capacity, used, excess, x, y = match.groups()
        nets = [word[4:] for word in sources.split() if word.startswith("net:")]
        edges.append({"direction": direction[0], "column": round(float(x) * 1000) // 7200,
                      "row": round(float(y) * 1000) // 7200, "capacity": int(capacity),
                      "usage": int(used), "excess": int(excess), "nets": nets})
    return edges


class Capacity:
    """Tracks per gcell edge and layer, less those that a macro or a supply shape takes."""

    def __init__(self, geometry, rows):
        self.geometry = geometry
        self.step = geometry["gcell_x"][1] - geometry["gcell_x"][0]
        self.columns = len(geometry["gcell_x"])
        self.rows = rows
        self.lost = collections.defaultdict(set)
        for layer, shapes in geometry["obstructions"].items():
            for shape in shapes:
                self._block(layer, shape, BLOCK_REACH)
        for name, x1, y1, x2, y2, orient in geometry["macros"]:
            for layer in ("Metal2", "Metal3", "Metal4"):
                self._block(layer, (x1, y1, x2, y2), 0, layer in VERTICAL)

    def track_range(self, layer, low, high):
        _, origin, step, count = self.geometry["tracks"][layer]
        first = max(0, math.ceil((low - origin) / step))
        last = min(count - 1, math.floor((high - origin) / step))
        return first, last

    def _block(self, layer, shape, reach, covering=False):
        """A supply shape takes a track from every edge it touches. A macro takes a vertical track
        only from edges whose both gcell centres it covers, as the router's report shows: the edge
        from a row that straddles the macro edge into the channel keeps its tracks."""
        x1, y1, x2, y2 = shape
        half = self.step // 2
        if layer in HORIZONTAL:
            first, last = self.track_range(layer, y1 - reach + 1, y2 + reach - 1)
            _, origin, step, _ = self.geometry["tracks"][layer]
            # Edge c runs from the centre of gcell c to that of c + 1.
            low = max(0, (x1 - half) // self.step)
            high = min(self.columns - 2, (x2 - half - 1) // self.step)
            for track in range(first, last + 1):
                row = (origin + track * step) // self.step
                if row not in self.rows:
                    continue
                for column in range(low, high + 1):
                    self.lost[("H", layer, column, row)].add(track)
        else:
            first, last = self.track_range(layer, x1 - reach + 1, x2 + reach - 1)
            _, origin, step, _ = self.geometry["tracks"][layer]
            if covering:
                low = max(min(self.rows), -((half - y1) // self.step))
                high = min(max(self.rows), (y2 - half) // self.step - 1)
            else:
                low = max(min(self.rows), (y1 - half) // self.step)
                high = min(max(self.rows), (y2 - half - 1) // self.step)
            for track in range(first, last + 1):
                column = (origin + track * step) // self.step
                for row in range(low, high + 1):
                    self.lost[("V", layer, column, row)].add(track)

    def of(self, direction, layer, column, row):
        if direction == "H":
            first, last = self.track_range(layer, row * self.step, (row + 1) * self.step - 1)
        else:
            first, last = self.track_range(layer, column * self.step, (column + 1) * self.step - 1)
        total = max(0, last - first + 1)
        return total - len(self.lost.get((direction, layer, column, row), ()))


def strip_edges(geometry):
    """Top of strip M and bottom of strip N, from the macros of the middle column pair."""
    bottoms = sorted({macro[2] for macro in geometry["macros"]})
    tops = sorted({macro[4] for macro in geometry["macros"]})
    return tops[1], bottoms[2]


def unit_of(instance):
    parts = instance.split(".")
    if parts[0] == "u_buffer" and len(parts) > 2:
        if parts[1] == "u_north" and len(parts) > 3 and parts[2] == "u_link":
            return "u_buffer.u_north.u_link"
        if parts[1].startswith("g_bank") or parts[1] in ("u_north", "u_south_link"):
            return "u_buffer." + parts[1]
        return "u_buffer"
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return None


def read_nets(path, wanted):
    """Pins of the wanted nets, and of every net that a buffer on them drives or is driven by."""
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "net":
                net = words[1]
                pins[net] = []
            elif words[0] == "pin":
                pins[net].append(tuple(words[1:6]))
            elif words[0] == "port":
                pins[net].append(("port", words[1], "-", "-", "-"))
    by_instance = collections.defaultdict(list)
    for net, members in pins.items():
        for member in members:
            by_instance[member[0]].append(net)
    return pins, by_instance


def trace_units(net, pins, by_instance, limit=12):
    """Units on a net, through plain buffers and inverters; ports by name, the rest by group."""
    units = set()
    seen = {net}
    queue = [net]
    while queue and len(seen) < 200:
        current = queue.pop()
        for instance, pin, master, group, direction in pins.get(current, ()):
            if instance == "port":
                units.add("port " + re.sub(r"\[\d+\]", "", pin))
                continue
            if master.startswith("sg13g2_antenna") or master.startswith("sg13g2_fill"):
                continue
            unit = unit_of(instance)
            if unit:
                units.add(unit)
            elif BUFFER_MASTER.match(master) and len(seen) < limit * 10:
                for other in by_instance[instance]:
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
            else:
                units.add("group " + group if group != "-" else "top-level " + master)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of overflow_map.tcl")
    parser.add_argument("--report", help="congestion report to list (default: the folder's)")
    parser.add_argument("--picture", help="PNG to draw (needs the klayout Python module)")
    parser.add_argument("--window", default="1450,1580,2200,1880", help="x1,y1,x2,y2 in um")
    arguments = parser.parse_args()
    folder = arguments.folder

    geometry = read_geometry(f"{folder}/geometry.txt")
    usage, users = read_segments(f"{folder}/segments.txt")
    report = read_report(arguments.report or f"{folder}/full_congestion.rpt")
    m_top, n_bottom = strip_edges(geometry)
    step = geometry["gcell_x"][1]
    first_row = m_top // step - 1
    last_row = n_bottom // step + 1
    rows = range(first_row, last_row + 1)
    capacity = Capacity(geometry, set(rows))
    columns = len(geometry["gcell_x"])
    die_x = geometry["die"][2]

    # Channel rows hold at least one free track: from the row that straddles M's top to the row
    # that straddles N's bottom. The rows beyond lie over the macros, where only Metal5 runs.
    channel_rows = range(m_top // step, (n_bottom - 1) // step + 1)
    over_m, over_n = channel_rows[0] - 1, channel_rows[-1] + 1

    # CALIBRATION AGAINST THE REPORT
    matched = 0
    for edge in report:
        layers = HORIZONTAL if edge["direction"] == "H" else VERTICAL
        modelled = sum(capacity.of(edge["direction"], layer, edge["column"], edge["row"]) for layer in layers)
        used = sum(usage[(edge["direction"], layer, edge["column"], edge["row"])] for layer in layers)
        edge["model_capacity"] = modelled
        edge["segment_usage"] = used
        matched += modelled == edge["capacity"]

    # CUTS
    cuts = []
    for column in range(columns - 1):
        row_data = {}
        entry = {"column": column, "x": (column + 1) * step / 1000.0}
        for layer in HORIZONTAL:
            entry[layer + "_use"] = sum(usage[("H", layer, column, row)] for row in channel_rows)
            entry[layer + "_cap"] = sum(capacity.of("H", layer, column, row) for row in channel_rows)
        entry["over_m_Metal5"] = usage[("H", "Metal5", column, over_m)]
        entry["over_n_Metal5"] = usage[("H", "Metal5", column, over_n)]
        entry["over_edges"] = sum(
            1 for row in channel_rows
            if sum(usage[("H", layer, column, row)] for layer in HORIZONTAL)
            > sum(capacity.of("H", layer, column, row) for layer in HORIZONTAL))
        entry["use"] = entry["Metal3_use"] + entry["Metal5_use"]
        entry["cap"] = entry["Metal3_cap"] + entry["Metal5_cap"]
        entry["demand"] = entry["use"] + entry["over_m_Metal5"] + entry["over_n_Metal5"]
        entry["target"] = sum(TARGET_SHARE[layer] * entry[layer + "_cap"] for layer in HORIZONTAL)
        cuts.append(entry)
    inside = [cut for cut in cuts if cut["x"] < die_x / 1000.0 - step / 1000.0]
    worst = max(inside, key=lambda cut: cut["demand"] - cut["cap"])
    worst_target = max(inside, key=lambda cut: cut["demand"] - cut["target"])
    row_full = 17 + 17
    row_target = TARGET_SHARE["Metal3"] * 17 + TARGET_SHARE["Metal5"] * 17

    with open(f"{folder}/cuts.txt", "w") as out:
        out.write(f"channel B rows {channel_rows[0]}-{channel_rows[-1]} "
                  f"(y {channel_rows[0] * step / 1000:.1f}-{(channel_rows[-1] + 1) * step / 1000:.1f}), "
                  f"strip M top {m_top / 1000:.2f}, strip N bottom {n_bottom / 1000:.2f}\n")
        out.write(f"over M: row {over_m}, over N: row {over_n} (Metal5 only)\n")
        out.write(f"capacity model matches the report on {matched} of {len(report)} overflowing edges\n")
        out.write("cut_x_um  M3_use/cap  M5_use/cap  total_use/cap  M5_over_M  M5_over_N  demand  target  over_edges\n")
        for cut in cuts:
            out.write(f"{cut['x']:8.1f}  {cut['Metal3_use']:4d}/{cut['Metal3_cap']:<4d}  "
                      f"{cut['Metal5_use']:4d}/{cut['Metal5_cap']:<4d}  {cut['use']:5d}/{cut['cap']:<5d}  "
                      f"{cut['over_m_Metal5']:9d}  {cut['over_n_Metal5']:9d}  {cut['demand']:6d}  "
                      f"{cut['target']:6.0f}  {cut['over_edges']:10d}\n")
        for name, cut, limit, per_row in (("full capacity", worst, worst["cap"], row_full),
                                          ("adjusted capacity", worst_target, worst_target["target"], row_target)):
            short = cut["demand"] - limit
            extra = max(0, math.ceil(short / per_row))
            out.write(f"worst cut against {name}: x {cut['x']:.1f}, demand {cut['demand']} "
                      f"(Metal3 {cut['Metal3_use']}, Metal5 {cut['Metal5_use']}, Metal5 over M "
                      f"{cut['over_m_Metal5']}, over N {cut['over_n_Metal5']}) against {limit:.0f}; "
                      f"extra rows {extra} at {per_row:.1f} tracks a row\n")

    # GRID ROWS AT THE STRIP EDGES
    with open(f"{folder}/grid_rows.txt", "w") as out:
        for name, edge_y in (("strip M top", m_top), ("strip N bottom", n_bottom)):
            offset = edge_y % step
            out.write(f"{name} {edge_y / 1000:.2f}: {offset / 1000:.2f} um above the gcell line "
                      f"{(edge_y - offset) / 1000:.1f}, row {edge_y // step}\n")
        out.write("row  y_um           vertical edge to next row: Metal2+Metal4 capacity and usage, "
                  "mean over columns 0.5 um clear of macros in x\n")
        band_columns = [column for column in range(columns)
                        if any(macro[1] + 500 <= column * step and (column + 1) * step <= macro[3] - 500
                               for macro in geometry["macros"])]
        for row in rows:
            if row == rows[-1]:
                break
            caps = [sum(capacity.of("V", layer, column, row) for layer in VERTICAL) for column in band_columns]
            used = [sum(usage[("V", layer, column, row)] for layer in VERTICAL) for column in band_columns]
            horizontal = [sum(capacity.of("H", layer, column, row) for layer in HORIZONTAL)
                          for column in band_columns]
            out.write(f"{row:3d}  {row * step / 1000:6.1f}-{(row + 1) * step / 1000:6.1f}  "
                      f"vertical {sum(caps) / len(caps):5.1f} use {sum(used) / len(used):5.2f} "
                      f"zero-capacity edges {sum(1 for cap in caps if cap == 0):3d} of {len(caps)} "
                      f"used there {sum(1 for cap, use in zip(caps, used) if cap == 0 and use):3d}; "
                      f"horizontal {sum(horizontal) / len(horizontal):5.1f}\n")

    # OVERFLOWING EDGES
    def place_of(edge):
        x = edge["column"] * step
        y = edge["row"] * step
        notes = []
        for name, x1, y1, x2, y2, orient in geometry["macros"]:
            if x1 < x + 2 * step and x - step < x2 and y1 < y + 2 * step and y - step < y2:
                notes.append(f"{name.split('.')[1]} {x1 / 1000:.2f}-{x2 / 1000:.2f} x {y1 / 1000:.2f}-{y2 / 1000:.2f}")
        for x1, y1, x2, y2 in geometry["blockages"]:
            if x1 < x + step and x < x2 and y1 < y + step and y < y2:
                notes.append(f"keep-out {x1 / 1000:.2f}-{x2 / 1000:.2f} x {y1 / 1000:.2f}-{y2 / 1000:.2f}")
        for name, x1, y1, x2, y2 in geometry["fences"]:
            if x1 < x + step and x < x2 and y1 < y + step and y < y2:
                notes.append(f"fence {name}")
        row_cover = [r for r in geometry["rows"] if r[0] < x + step and x < r[2] and r[1] < y + step and y < r[3]]
        notes.append(f"cell rows {len(row_cover)}")
        return notes

    with open(f"{folder}/edges.txt", "w") as out:
        out.write("dir  gcell (col,row)  x_um y_um  report cap/use  model cap/use by layer  place\n")
        for edge in report:
            layers = HORIZONTAL if edge["direction"] == "H" else VERTICAL
            per_layer = " ".join(
                f"{layer}:{capacity.of(edge['direction'], layer, edge['column'], edge['row'])}"
                f"/{usage[(edge['direction'], layer, edge['column'], edge['row'])]}" for layer in layers)
            to = (f"to ({edge['column'] + 1},{edge['row']})" if edge["direction"] == "H"
                  else f"to ({edge['column']},{edge['row'] + 1})")
            out.write(f"{edge['direction']}  ({edge['column']},{edge['row']}) {to}  "
                      f"{edge['column'] * step / 1000:.1f} {edge['row'] * step / 1000:.1f}  "
                      f"{edge['capacity']}/{edge['usage']}  {per_layer}  {'; '.join(place_of(edge))}\n")

    # NETS ON THE OVERFLOWING EDGES
    wanted = set()
    for edge in report:
        wanted.update(edge["nets"])
    pins, by_instance = read_nets(f"{folder}/nets.txt", wanted)
    tally = collections.Counter()
    layer_tally = collections.Counter()
    with open(f"{folder}/nets_on_edges.txt", "w") as out:
        for edge in report:
            layers = HORIZONTAL if edge["direction"] == "H" else VERTICAL
            out.write(f"{edge['direction']} ({edge['column']},{edge['row']}) "
                      f"x {edge['column'] * step / 1000:.1f} y {edge['row'] * step / 1000:.1f}\n")
            for net in edge["nets"]:
                on = [layer for layer in layers if net in users.get((edge["direction"], layer, edge["column"], edge["row"]), ())]
                units = sorted(trace_units(net, pins, by_instance)) if net in pins else ["(not in netlist)"]
                if edge["direction"] == "H":
                    tally[" + ".join(units)] += 1
                    layer_tally[",".join(on) or "-"] += 1
                out.write(f"  {net:40s} {','.join(on) or '-':14s} {' + '.join(units)}\n")
        out.write("\nhorizontal overflowing edges: nets by units joined\n")
        for units, count in tally.most_common():
            out.write(f"{count:4d}  {units}\n")
        out.write("horizontal overflowing edges: nets by layer on the edge\n")
        for layers, count in layer_tally.most_common():
            out.write(f"{count:4d}  {layers}\n")

    print(open(f"{folder}/cuts.txt").read().splitlines()[2])
    for line in open(f"{folder}/cuts.txt").read().splitlines()[-2:]:
        print(line)

    if arguments.picture:
        window = [round(float(value) * 1000) for value in arguments.window.split(",")]
        draw(arguments.picture, window, geometry, usage, capacity, report, rows, step, folder)


def draw(path, window, geometry, usage, capacity, report, rows, step, folder):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("channel_b_mouth")
    shades = ["#1f3f8f", "#2f7fbf", "#4fbf8f", "#bfdf3f", "#ffbf1f", "#ff6f1f", "#df1f1f"]
    bounds = [0.5, 0.7, 0.8, 0.9, 0.95, 1.0, 99]
    heat = [layout.layer(100 + index, 0) for index in range(len(shades))]
    x1, y1, x2, y2 = window
    for column in range(x1 // step, x2 // step + 1):
        for row in rows:
            if not (y1 <= row * step < y2):
                continue
            cap = sum(capacity.of("H", layer, column, row) for layer in HORIZONTAL)
            used = sum(usage[("H", layer, column, row)] for layer in HORIZONTAL)
            ratio = used / cap if cap else (99 if used else 0)
            index = next(index for index, bound in enumerate(bounds) if ratio <= bound)
            top.shapes(heat[index]).insert(db.Box(column * step + 600, row * step + 600,
                                                  (column + 1) * step - 600, (row + 1) * step - 600))
    grid = layout.layer(1, 0)
    for column in range(x1 // step, x2 // step + 2):
        top.shapes(grid).insert(db.Box(column * step - 60, y1, column * step + 60, y2))
    for row in range(y1 // step, y2 // step + 2):
        top.shapes(grid).insert(db.Box(x1, row * step - 60, x2, row * step + 60))
    clip = db.Box(x1, y1, x2, y2)
    macro_layer = layout.layer(2, 0)
    keepout_layer = layout.layer(3, 0)
    fence_layer = layout.layer(4, 0)
    row_layer = layout.layer(5, 0)
    strap_layer = layout.layer(6, 0)
    over_layer = layout.layer(7, 0)
    text_layer = layout.layer(8, 0)
    for name, bx1, by1, bx2, by2, orient in geometry["macros"]:
        box = db.Box(bx1, by1, bx2, by2) & clip
        if not box.empty():
            top.shapes(macro_layer).insert(box)
            centre = box.center()
            top.shapes(text_layer).insert(db.Text(name.split(".")[1], db.Trans(centre)))
    for bx1, by1, bx2, by2 in geometry["blockages"]:
        box = db.Box(bx1, by1, bx2, by2) & clip
        if not box.empty():
            top.shapes(keepout_layer).insert(box)
    for name, bx1, by1, bx2, by2 in geometry["fences"]:
        box = db.Box(bx1, by1, bx2, by2) & clip
        if not box.empty():
            top.shapes(fence_layer).insert(box)
    for bx1, by1, bx2, by2 in geometry["rows"]:
        box = db.Box(bx1, by1, bx2, by2) & clip
        if not box.empty():
            top.shapes(row_layer).insert(db.Box(box.left, box.bottom, box.right, box.bottom + 80))
    for bx1, by1, bx2, by2 in geometry["obstructions"].get("Metal5", ()):
        box = db.Box(bx1, by1, bx2, by2) & clip
        if not box.empty():
            top.shapes(strap_layer).insert(box)
    for edge in report:
        cx = edge["column"] * step + step // 2
        cy = edge["row"] * step + step // 2
        if edge["direction"] == "H":
            marker = db.Box(cx, cy - 900, cx + step, cy + 900)
        else:
            marker = db.Box(cx - 900, cy, cx + 900, cy + step)
        if clip.overlaps(marker):
            top.shapes(over_layer).insert(marker)
    legend = [f"{folder.rstrip('/').split('/')[-1]}: horizontal use/capacity of each gcell at full capacity, Metal3+Metal5",
              "blue <=0.5, 0.7, 0.8, 0.9, 0.95, orange <=1.0, red >1; magenta bars: overflowing gcell edges",
              "grey: SRAMs, hatched: keep-outs, purple: fences, black: Metal5 supply shapes, white lines: 7.2 um gcells"]
    legend_layer = layout.layer(9, 0)
    top.shapes(legend_layer).insert(db.Box(x1, y2 - 25000, x2, y2))
    for number, line in enumerate(legend):
        top.shapes(text_layer).insert(db.Text(line, db.Trans(db.Point(x1 + 3000, y2 - 7500 - number * 7000))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("default-text-size", "6")
    index = view.show_layout(layout, False)
    view.cellview(index).cell = top
    view.max_hier()
    view.clear_layers()

    def add(layer_index, fill, frame, pattern, width=1, transparent=False):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)

    for layer_index, shade in zip(heat, shades):
        add(layer_index, shade, shade, 0)
    add(grid, "#ffffff", "#ffffff", 0)
    add(row_layer, "#7f7f7f", "#7f7f7f", 0)
    add(keepout_layer, "#7f7f7f", "#000000", 9)
    add(macro_layer, "#9f9f9f", "#000000", 2, 2)
    add(fence_layer, "#ffffff", "#7f00bf", 1, 2)
    add(strap_layer, "#000000", "#000000", 0)
    add(over_layer, "#ff00ff", "#000000", 0, 1)
    add(legend_layer, "#ffffff", "#000000", 0)
    add(text_layer, "#000000", "#000000", 0)
    view.zoom_box(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    width = 960
    height = round(width * (y2 - y1) / (x2 - x1))
    view.save_image(path, width, height)


if __name__ == "__main__":
    main()
