#!/usr/bin/env python3
import bisect
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
SRAM = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
SRAM_LEF = os.path.join(PLATFORM, "lef", SRAM + ".lef")
VERTICAL = ("Metal2", "Metal4")
STRIP_BANKS = {"S": (0, 3, 6, 9), "M": (1, 4, 7, 10), "N": (2, 5, 8, 11)}

# Share of the gutter's free vertical tracks that signals passing a strip may take, as the plan
# budgeted them; the rest is left to the cells placed in the gutter and their local wiring.
SHARE = 0.4

# A signal passes beside a strip when its vertical wires in the gutter, with the repeaters that it
# passes through there, cover nine tenths of the strip's height, the share that the floorplan check
# asks of the placed pins.
SPAN = 0.9
ROW = 3.78
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


class LayoutError(Exception):
    pass


# TECHNOLOGY

def read_layers():
    layers = {}
    name = None
    with open(TECH_LEF) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name in VERTICAL:
                # The first WIDTH is the wire's, the first row of the spacing table its spacing.
                if words[0] in ("DIRECTION", "WIDTH"):
                    layers[name].setdefault(words[0], words[1])
                if words[0] == "WIDTH" and len(words) > 3:
                    layers[name].setdefault("spacing", float(words[2]))
    found = {}
    for layer in VERTICAL:
        rules = layers.get(layer, {})
        if rules.get("DIRECTION") != "VERTICAL" or "spacing" not in rules:
            raise LayoutError(f"{TECH_LEF} gives {layer} no vertical direction or spacing")
        found[layer] = {"width": float(rules["WIDTH"]), "spacing": rules["spacing"]}
    return found


def sram_size():
    with open(SRAM_LEF) as lef:
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
    if not match:
        raise LayoutError(f"{SRAM_LEF} gives no size")
    return float(match.group(1)), float(match.group(2))


# LAYOUT

def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    found = []
    current = []
    for line in body.splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            found.append(" ".join(current)[:-1].strip())
            current = []
    if current:
        raise LayoutError(f"unterminated statement {' '.join(current)[:80]}")
    return [s for s in found if s.startswith("-")]


def via_shapes(text, units):
    # Layer rectangles of the generated vias, about the via's origin.
    shapes = {}
    for statement in statements(section(text, "VIAS")):
        name = statement.split()[1]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) \S+ (\S+).*\+ CUTSPACING (\d+) (\d+)"
                         r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
        if not rule:
            shapes[name] = [(layer, tuple(int(v) / units for v in rect)) for layer, *rect in
                            re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            continue
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
        rows, columns = 1, 1
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if rowcol:
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        shapes[name] = []
        for layer, extra_x, extra_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            half_x = (width / 2 + int(extra_x)) / units
            half_y = (height / 2 + int(extra_y)) / units
            shapes[name].append((layer, (-half_x, -half_y, half_x, half_y)))
    return shapes


def grid_shapes(text, units, vias):
    # Rectangles of the supply nets on the vertical layers, from their wires and vias.
    shapes = []
    body = section(text, "SPECIALNETS")
    for piece in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(.*?)(?=\bNEW\b|;|$)", body, re.S):
        layer, width, rest = piece.group(1), int(piece.group(2)) / units, piece.group(3)
        points = [(int(x) if x != "*" else None, int(y) if y != "*" else None)
                  for x, y in re.findall(r"\( (\S+) (\S+) \)", rest)]
        via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", rest)
        if via:
            if via.group(1) not in vias or not points or None in points[-1]:
                raise LayoutError(f"supply via {via.group(1)} is not defined in the layout or has no place")
            x, y = points[-1][0] / units, points[-1][1] / units
            for via_layer, rect in vias[via.group(1)]:
                shapes.append((via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
            continue
        if layer not in VERTICAL or len(points) < 2:
            continue
        previous = None
        for x, y in points:
            x = previous[0] if x is None else x / units
            y = previous[1] if y is None else y / units
            if previous:
                shapes.append((layer, (min(previous[0], x) - width / 2, min(previous[1], y) - width / 2,
                                       max(previous[0], x) + width / 2, max(previous[1], y) + width / 2)))
            previous = (x, y)
    return shapes


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = {"path": path, "units": units, "text": text}
    layout["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        layout["components"][words[1]] = (words[2], location)
    layout["tracks"] = {}
    for layer in VERTICAL:
        match = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
        if not match:
            raise LayoutError(f"{path} has no vertical tracks on {layer}")
        start, count, step = (int(v) for v in match.groups())
        layout["tracks"][layer] = [(start + k * step) / units for k in range(count)]
    vias = via_shapes(text, units)
    layout["blocked"] = grid_shapes(text, units, vias)
    for statement in statements(section(text, "BLOCKAGES")):
        layer = re.search(r"\bLAYER (\S+)", statement)
        if layer and layer.group(1) in VERTICAL:
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                layout["blocked"].append((layer.group(1), tuple(int(v) / units for v in rect)))
    return layout


# GUTTER

def gutter(layout):
    width, height = sram_size()
    banks = {}
    for name, (master, location) in layout["components"].items():
        if master != SRAM:
            continue
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if not match or location is None:
            raise LayoutError(f"SRAM {name} has no bank number or place")
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            raise LayoutError(f"SRAM {name} is turned {orient}")
        banks[int(match.group(1))] = (x, y, x + width, y + height)
    if sorted(banks) != list(range(12)):
        raise LayoutError(f"{layout['path']} holds SRAMs of banks {sorted(banks)}, not banks 0 to 11")
    left = max(banks[b][2] for b in (3, 4, 5))
    right = min(banks[b][0] for b in (6, 7, 8))
    strips = {strip: (min(banks[b][1] for b in members), max(banks[b][3] for b in members))
              for strip, members in STRIP_BANKS.items()}
    return {"left": left, "right": right, "strips": strips}


# A track is free beside a strip when a wire of the layer's width on it keeps the layer's spacing
# from the macros on either side and from every supply shape and blockage along the strip.
def free_tracks(layout, geometry):
    layers = read_layers()
    free = {}
    for strip, (low, high) in geometry["strips"].items():
        for layer, rules in layers.items():
            reach = rules["spacing"] + rules["width"] / 2
            inside = [x for x in layout["tracks"][layer]
                      if geometry["left"] + reach <= x <= geometry["right"] - reach]
            blocked = set()
            for shape_layer, (x1, y1, x2, y2) in layout["blocked"]:
                if shape_layer != layer or y2 <= low or y1 >= high:
                    continue
                first = bisect.bisect_left(inside, x1 - reach + 1e-6)
                last = bisect.bisect_right(inside, x2 + reach - 1e-6)
                blocked.update(range(first, last))
            free[strip, layer] = {"tracks": len(inside), "free": len(inside) - len(blocked)}
    return free


def budgets(layout, geometry):
    free = free_tracks(layout, geometry)
    return {strip: int(SHARE * sum(free[strip, layer]["free"] for layer in VERTICAL))
            for strip in geometry["strips"]}, free


# ROUTED WIRES

def routed_nets(layout):
    units = layout["units"]
    nets = {}
    for statement in statements(section(layout["text"], "NETS")):
        name = statement.split()[1]
        if re.search(r"\+ (?:FIXED|COVER|NOSHIELD)\b", statement):
            raise LayoutError(f"net {name} has wiring other than routed wires")
        head, _, routing = statement.partition("+ ROUTED")
        terms = re.findall(r"\( (\S+) (\S+) \)", head)
        segments = []
        for piece in re.split(r"\bNEW\b", routing) if routing else []:
            words = re.sub(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", " RECT ", piece).split()
            layer = words[0]
            previous = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    close = words.index(")", index)
                    x = previous[0] if x == "*" else int(x) / units
                    y = previous[1] if y == "*" else int(y) / units
                    if previous:
                        segments.append((layer, previous[0], previous[1], x, y))
                    previous = (x, y)
                    index = close + 1
                elif word in ("RECT", "TAPER"):
                    index += 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif word.startswith("+"):
                    raise LayoutError(f"net {name}: {word} inside its routing")
                else:
                    if index + 1 < len(words) and words[index + 1] == "(":
                        raise LayoutError(f"net {name}: a wire continues after via {word}")
                    index += 1
        nets[name] = (terms, segments)
    if not any(segments for _, segments in nets.values()):
        raise LayoutError(f"{layout['path']} holds no routed wires")
    return nets


# A signal is a net with the nets behind the repeaters that it drives, so that a buffer in the
# gutter does not split it.
def signals(layout, nets):
    parent = {net: net for net in nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    pins = defaultdict(dict)
    for net, (terms, _) in nets.items():
        for inst, pin in terms:
            if inst != "PIN":
                pins[inst][pin] = net
    repeaters = []
    for inst, connected in pins.items():
        master = layout["components"][inst][0]
        if master.startswith(REPEATERS) and "A" in connected:
            for pin in ("X", "Y"):
                if pin in connected:
                    parent[root(connected[pin])] = root(connected["A"])
                    repeaters.append((connected["A"], inst))
    groups = defaultdict(lambda: {"nets": [], "repeaters": []})
    for net in nets:
        groups[root(net)]["nets"].append(net)
    for net, inst in repeaters:
        groups[root(net)]["repeaters"].append(inst)
    return list(groups.values())


def covered(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def measure(layout, geometry):
    nets = routed_nets(layout)
    groups = signals(layout, nets)
    left, right = geometry["left"], geometry["right"]
    vertical = {}
    for net, (_, segments) in nets.items():
        wires = [(layer, x1, min(y1, y2), max(y1, y2)) for layer, x1, y1, x2, y2 in segments
                 if x1 == x2 and y1 != y2 and left < x1 < right]
        if wires:
            vertical[net] = wires
    results = {}
    for strip, (low, high) in geometry["strips"].items():
        crossing = []
        for group in groups:
            spans = [(y1, y2) for net in group["nets"] for _, _, y1, y2 in vertical.get(net, [])]
            if not spans:
                continue
            for inst in group["repeaters"]:
                x, y, _ = layout["components"][inst][1]
                if left < x < right:
                    spans.append((y, y + ROW))
            clipped = [(max(y1, low), min(y2, high)) for y1, y2 in spans if y2 > low and y1 < high]
            if covered(clipped) >= SPAN * (high - low):
                crossing.append(group["nets"])
        crossing_nets = {net for members in crossing for net in members}
        cuts = [low + 0.5 + k for k in range(int(high - low))]
        every = [(y1, y2) for net, wires in vertical.items() for layer, _, y1, y2 in wires if layer in VERTICAL]
        passing = [(y1, y2) for net in crossing_nets for layer, _, y1, y2 in vertical.get(net, []) if layer in VERTICAL]
        results[strip] = {
            "signals": len(crossing),
            "busiest_passing": busiest(passing, cuts),
            "busiest_all": busiest(every, cuts),
        }
    return results


# The most wires that cross one horizontal cut, over the given cuts.
def busiest(intervals, cuts):
    starts = sorted(y1 for y1, _ in intervals)
    ends = sorted(y2 for _, y2 in intervals)
    return max(bisect.bisect_left(starts, cut) - bisect.bisect_left(ends, cut) for cut in cuts)


def main(paths):
    if not paths:
        print("usage: gutter_tracks.py LAYOUT.def ...")
        return 2
    failed = 0
    for path in paths:
        try:
            layout = read_layout(path)
            geometry = gutter(layout)
            budget, free = budgets(layout, geometry)
            results = measure(layout, geometry)
        except (LayoutError, OSError) as error:
            print(f"FAIL  {path}: {error}")
            failed += 1
            continue
        print(f"{path}: gutter {geometry['left']:.2f} to {geometry['right']:.2f} um, {geometry['right'] - geometry['left']:.2f} um wide")
        print(f"{'strip':6} {'Metal2':>13} {'Metal4':>13} {'budget':>7} {'signals':>8} {'their tracks':>13} {'all tracks':>11}")
        for strip in geometry["strips"]:
            metal2 = free[strip, "Metal2"]
            metal4 = free[strip, "Metal4"]
            result = results[strip]
            over = result["signals"] > budget[strip]
            failed += over
            print(f"{strip:6} {metal2['free']:>6} of {metal2['tracks']:<4} {metal4['free']:>6} of {metal4['tracks']:<4} "
                  f"{budget[strip]:>7} {result['signals']:>8} {result['busiest_passing']:>13} {result['busiest_all']:>11}"
                  + ("  over budget" if over else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
