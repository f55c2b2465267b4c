#!/usr/bin/env python3
# Floorplan picture for the README, drawn from a placed DEF (6_detail.def) and the LEFs that give
# macro and cell sizes: SRAM strips, channels A and B, the gutter, keep-outs (BLOCKAGES), fences
# (REGIONS with the units of their GROUPS), cell density and signal pins. Needs the klayout module.
import argparse
import collections
import os
import re
import sys

from overflow_map import unit_of

SRAM_MASTER = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
STRIPS = ("S", "M", "N")
WIDTH_PX = 1200
TEXT_ADVANCE = 0.8  # character pitch of the viewer's sans font over its size
OVERSAMPLING = 2

# Light shade of each area, dark tone for the densest cells
AREA_COLOURS = {
    "A": ("#cfe1f7", "#2c5f9e"),
    "B": ("#fbdcb4", "#c0601a"),
    "G": ("#d3eecb", "#2f8a3c"),
    "other": ("#ececec", "#707070"),
}
DENSITY_LEVELS = (0.15, 0.35, 0.55)
DENSITY_SHARES = (0.25, 0.42, 0.6, 0.78)
KEEPOUT_COLOUR = "#505050"
MACRO_COLOUR = "#a9a9a9"
PIN_EDGE_COLOUR = "#3c3c3c"
FENCE_COLOUR = "#8a1fa8"
PIN_COLOUR = "#c00000"


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def points(statement):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]


def read_lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        macro = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and macro:
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                macro = None
    return sizes


def read_def(path, lefs):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(str(error))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not (design and units and die):
        fail(f"{path} is not a DEF: no DESIGN, UNITS or DIEAREA")
    units = int(units.group(1))
    corners = points(die.group(1))
    if len(corners) != 2:
        fail(f"{path}: DIEAREA is not a rectangle")
    sizes = read_lef_sizes(lefs, units)
    if SRAM_MASTER not in sizes:
        fail(f"no LEF among {' '.join(lefs) or '(none)'} gives the size of {SRAM_MASTER}")

    flipped = {"E", "W", "FE", "FW"}
    macros = []
    cells = []
    unsized = collections.Counter()
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
    for statement in section(text, "COMPONENTS"):
        match = pattern.match(statement)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            unsized[master] += 1
            continue
        width, height = sizes[master]
        if orient in flipped:
            width, height = height, width
        box = (int(x), int(y), int(x) + width, int(y) + height)
        if master == SRAM_MASTER:
            macros.append((name.replace("\\", ""), box, orient))
        else:
            cells.append(box)
    if len(macros) != 12:
        fail(f"{path} places {len(macros)} {SRAM_MASTER} macros, expected 12")
    if not cells:
        fail(f"{path} places no standard cell of the LEFs given")

    pins = []
    for statement in section(text, "PINS"):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        name = statement.split()[1]
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            pins.append((name, int(place.group(1)), int(place.group(2))))

    regions = {}
    for statement in section(text, "REGIONS"):
        corners_of = points(statement)
        regions[statement.split()[1]] = [(*corners_of[i], *corners_of[i + 1]) for i in range(0, len(corners_of) - 1, 2)]

    groups = {}
    for statement in section(text, "GROUPS"):
        words = statement.split()
        region = re.search(r"\+\s*REGION\s+(\S+)", statement)
        if region:
            members = words[2:words.index("+")] if "+" in words else words[2:]
            groups[region.group(1)] = [member.replace("\\", "") for member in members]

    blockages = []
    for statement in section(text, "BLOCKAGES"):
        if statement.split()[1] == "PLACEMENT":
            corners_of = points(statement)
            blockages += [(*corners_of[i], *corners_of[i + 1]) for i in range(0, len(corners_of) - 1, 2)]

    return {"design": design.group(1), "units": units, "die": (*corners[0], *corners[1]), "macros": macros,
            "cells": cells, "unsized": unsized, "pins": pins, "regions": regions, "groups": groups,
            "blockages": blockages}


def floorplan_of(data):
    """Strips, columns, channels and gutter from the SRAM places."""
    macros = data["macros"]
    rows = sorted({box[1] for _, box, _ in macros})
    columns = sorted({box[0] for _, box, _ in macros})
    if len(rows) != 3 or len(columns) != 4:
        fail(f"SRAMs stand in {len(rows)} strips and {len(columns)} columns, expected 3 and 4")
    width = macros[0][1][2] - macros[0][1][0]
    height = macros[0][1][3] - macros[0][1][1]
    s_bottom, m_bottom, n_bottom = rows
    plan = {
        "strip_y": dict(zip(STRIPS, rows)),
        "height": height,
        "channel_a": (m_bottom - (s_bottom + height)),
        "channel_b": (n_bottom - (m_bottom + height)),
        "gutter": (columns[2] - (columns[1] + width)),
    }
    die = data["die"]
    gutter_x = (columns[1] + width, columns[2])
    plan["areas"] = {
        "A": [(die[0], s_bottom + height, die[2], m_bottom)],
        "B": [(die[0], m_bottom + height, die[2], n_bottom)],
        "G": [(gutter_x[0], y, gutter_x[1], y + height) for y in rows],
    }
    return plan


def area_of(plan, x, y):
    for name, boxes in plan["areas"].items():
        for x1, y1, x2, y2 in boxes:
            if x1 <= x < x2 and y1 <= y < y2:
                return name
    return "other"


def blend(light, dark, share):
    low = [int(light[i:i + 2], 16) for i in (1, 3, 5)]
    high = [int(dark[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(a + (b - a) * share):02x}" for a, b in zip(low, high))


def units_of(members):
    """Units of a group's cells, most cells first; buffers added at top level are left out."""
    tally = collections.Counter(unit_of(member) for member in members)
    tally.pop(None, None)
    total = sum(tally.values())
    return [unit for unit, count in tally.most_common() if count >= 0.05 * total]


def buses(names):
    """Pin names in order, with each bus as name[high:low]."""
    out = []
    bits = collections.OrderedDict()
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        bits.setdefault(base, []).append(int(match.group(2)) if match else None)
    for base, indices in bits.items():
        numbers = [index for index in indices if index is not None]
        out.append(f"{base}[{max(numbers)}:{min(numbers)}]" if numbers else base)
    return out


class Canvas:
    """Shapes in nm on one cell, drawn by a LayoutView into a PNG of a set width."""

    def __init__(self, world, width_px):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.world = world
        self.width_px = width_px
        self.height_px = round(width_px * (world[3] - world[1]) / (world[2] - world[0]))
        self.px = (world[2] - world[0]) / width_px
        self.styles = []
        self.layers = {}

    def layer(self, key, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers[key] = index
        self.styles.append((index, fill, frame or fill, pattern, width))

    def box(self, key, box):
        self.top.shapes(self.layers[key]).insert(self.db.Box(*[round(value) for value in box]))

    def region(self, key, region):
        self.top.shapes(self.layers[key]).insert(region)

    def text_width(self, text, size):
        return TEXT_ADVANCE * size * len(text) * self.px

    def text(self, key, text, x, y, size, align="left", rotate=False, backing=None, bold=True):
        """Text of size pixels centred on y, its left, centre or right at x; returns its box."""
        db = self.db
        halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
        rotation = db.Trans.R90 if rotate else db.Trans.R0
        offsets = [(0, 0), (0.8, 0), (0, 0.8), (0.8, 0.8)] if bold else [(0, 0)]
        for dx, dy in offsets:
            shape = db.Text(text, db.Trans(rotation, round(x + dx * self.px), round(y + dy * self.px)))
            shape.size = round(size * self.px)
            shape.halign = halign
            shape.valign = db.VAlign.VAlignCenter
            self.top.shapes(self.layers[key]).insert(shape)
        width = self.text_width(text, size)
        left = {"left": 0, "centre": -width / 2, "right": -width}[align]
        pad = 0.3 * size * self.px
        along = (left - pad, width + left + pad)
        across = (-0.95 * size * self.px, 0.75 * size * self.px)
        if rotate:
            box = (x + across[0], y + along[0], x - across[0], y + along[1])
        else:
            box = (x + along[0], y + across[0], x + along[1], y + across[1])
        if backing:
            self.box(backing, box)
        return box

    def save(self, path):
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "3")
        index = view.show_layout(self.layout, False)
        view.cellview(index).cell = self.top
        view.max_hier()
        view.clear_layers()
        for layer_index, fill, frame, pattern, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(layer_index).layer}/0@1"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        box = self.db.DBox(*[value / 1000 for value in self.world])
        view.zoom_box(box)
        view.save_image_with_options(path, self.width_px, self.height_px, 0, OVERSAMPLING, 0, box, False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} was not written")


def fence_label(canvas, plan, region, units, box):
    """Lines and size of the largest label that fits the fence, or the gutter around a narrow one."""
    x1, y1, x2, y2 = box
    width = x2 - x1
    gutter = plan["areas"]["G"][0]
    if gutter[0] <= x1 and x2 <= gutter[2]:
        width = max(width, gutter[2] - gutter[0])
    short = [unit.replace("u_buffer.", "") for unit in units] or ["no cells"]
    candidates = [[region] + (units or ["no cells"]), [f"{region}: {', '.join(units or ['no cells'])}"],
                  [region] + short, [", ".join(short)]]
    for size in (15, 14, 13, 12):
        for lines in candidates:
            high = len(lines) * 1.35 * size * canvas.px
            wide = max(canvas.text_width(line, size) for line in lines) + 0.6 * size * canvas.px
            if high <= y2 - y1 + 2 * canvas.px and wide <= width:
                return lines, size
    return candidates[-1], 12


def draw(data, plan, path, label):
    import klayout.db as db

    if data["units"] != 1000:
        fail("only DEFs in 1000 units per um are drawn")
    die = data["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    side = 0.035 * die_width
    world = (die[0] - side, die[1] - 0.13 * die_height, die[2] + side, die[3] + 0.13 * die_height)
    canvas = Canvas(world, WIDTH_PX)
    px = canvas.px

    # LAYERS, bottom to top
    for area, (light, dark) in AREA_COLOURS.items():
        canvas.layer(("area", area), light)
    for area, (light, dark) in AREA_COLOURS.items():
        for level, share in enumerate(DENSITY_SHARES):
            canvas.layer(("density", area, level), blend(light, dark, share))
    canvas.layer("keepout", KEEPOUT_COLOUR)
    canvas.layer("macro", MACRO_COLOUR, "#202020")
    canvas.layer("pin_edge", PIN_EDGE_COLOUR)
    canvas.layer("die", "#000000", "#000000", 1, 2)
    canvas.layer("fence", "#ffffff", FENCE_COLOUR, 1, 2)
    canvas.layer("pin", PIN_COLOUR)
    canvas.layer("backing", "#ffffff")
    canvas.layer("fence_backing", "#ffffff", FENCE_COLOUR)
    canvas.layer("fence_text", FENCE_COLOUR)
    canvas.layer("text", "#000000")
    canvas.layer("pin_text", PIN_COLOUR)

    # AREAS
    for area, boxes in plan["areas"].items():
        for box in boxes:
            canvas.box(("area", area), box)

    # CELL DENSITY
    # Cell area by the bin of its centre, in bins of five pixels.
    step = round(5 * px)
    used = collections.Counter()
    outside = False
    for x1, y1, x2, y2 in data["cells"]:
        used[((x1 + x2) // 2 // step, (y1 + y2) // 2 // step)] += (x2 - x1) * (y2 - y1)
    for (column, row), area in used.items():
        level = sum(area / (step * step) > bound for bound in DENSITY_LEVELS)
        x, y = column * step, row * step
        area = area_of(plan, x + step // 2, y + step // 2)
        outside |= area == "other"
        canvas.box(("density", area, level), (x, y, x + step, y + step))

    # KEEP-OUTS AND SRAMS
    macro_region = db.Region([db.Box(*box) for _, box, _ in data["macros"]])
    canvas.region("keepout", db.Region([db.Box(*box) for box in data["blockages"]]) - macro_region)
    strip_of = {y: strip for strip, y in plan["strip_y"].items()}
    for name, (x1, y1, x2, y2), orient in data["macros"]:
        canvas.box("macro", (x1, y1, x2, y2))
        # Pins lie on the lower edge in R0, so a mirrored macro has them on its upper edge.
        pins_north = orient in ("FS", "S")
        canvas.box("pin_edge", (x1, y2 - 3 * px, x2, y2) if pins_north else (x1, y1, x2, y1 + 3 * px))
        bank = re.search(r"g_bank\[(\d+)\]", name)
        middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
        canvas.text("text", f"bank {bank.group(1) if bank else '?'}", middle_x, middle_y + 14 * px, 26, "centre")
        canvas.text("text", f"strip {strip_of[y1]}, pins {'north' if pins_north else 'south'}", middle_x,
                    middle_y - 14 * px, 16, "centre", bold=False)

    # FENCES
    for region, boxes in sorted(data["regions"].items()):
        units = units_of(data["groups"].get(region, []))
        for box in boxes:
            canvas.box("fence", box)
        x1, y1, x2, y2 = boxes[0]
        if re.match(r"bank_\d+$", region):
            # A bank interface fence is a few rows deep: its unit is named inside the macro behind it.
            text = ", ".join(units) or "no cells"
            macro = min((box for _, box, _ in data["macros"]),
                        key=lambda box: min(abs(box[1] - y2), abs(box[3] - y1)) + abs(box[0] - x1))
            y = macro[1] + 20 * px if macro[1] >= y2 else macro[3] - 18 * px
            canvas.text("fence_text", text, (macro[0] + macro[2]) / 2, y, 15, "centre", backing="fence_backing")
            continue
        lines, size = fence_label(canvas, plan, region, units, (x1, y1, x2, y2))
        centre_x = (x1 + x2) / 2
        if region == "channel_b":
            centre_x = x1 + canvas.text_width(lines[0], size) / 2 + 16 * px
        pitch = 1.3 * size * px
        first_y = (y1 + y2) / 2 + pitch * (len(lines) - 1) / 2
        boxes = [canvas.text("fence_text", line, centre_x, first_y - number * pitch, size, "centre")
                 for number, line in enumerate(lines)]
        canvas.box("fence_backing", (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                     max(box[2] for box in boxes), max(box[3] for box in boxes)))

    # CHANNEL AND GUTTER NAMES
    for name, key in (("channel A", "channel_a"), ("channel B", "channel_b")):
        x1, y1, x2, y2 = plan["areas"][name[-1]][0]
        canvas.text("text", f"{name} {plan[key] / 1000:.1f} um", x2 - 14 * px, (y1 + y2) / 2, 21, "right",
                    backing="backing")
    gutter = plan["areas"]["G"][0]
    canvas.text("text", f"gutter {plan['gutter'] / 1000:.1f} um", (gutter[0] + gutter[2]) / 2, gutter[1] + 22 * px,
                15, "centre", backing="backing")

    # DIE AND PINS
    canvas.box("die", die)
    tick = 9 * px
    thin = 0.6 * px
    edges = collections.defaultdict(list)
    for name, x, y in data["pins"]:
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((name, x, y))
        canvas.box("pin", {"west": (die[0] - tick, y - thin, die[0], y + thin),
                           "east": (die[2], y - thin, die[2] + tick, y + thin),
                           "south": (x - thin, die[1] - tick, x + thin, die[1]),
                           "north": (x - thin, die[3], x + thin, die[3] + tick)}[edge])
    for edge, members in edges.items():
        if edge in ("west", "east"):
            members.sort(key=lambda member: -member[2])
        else:
            members.sort(key=lambda member: member[1])
        text = f"{edge}: {' '.join(buses([member[0] for member in members]))}"
        middle_x = (members[0][1] + members[-1][1]) / 2
        middle_y = (members[0][2] + members[-1][2]) / 2
        if edge == "west":
            canvas.text("pin_text", text, die[0] - tick - 12 * px, middle_y, 15, "centre", rotate=True)
        elif edge == "east":
            canvas.text("pin_text", text, die[2] + tick + 12 * px, middle_y, 15, "centre", rotate=True)
        elif edge == "south":
            canvas.text("pin_text", text, middle_x, die[1] - tick - 12 * px, 15, "centre")
        else:
            canvas.text("pin_text", text, middle_x, die[3] + tick + 14 * px, 15, "centre")

    # TITLE AND LEGEND
    title = f"{data['design']} floorplan, {label}, {len(data['cells'])} placed cells"
    figures = (f"outline {die_width / 1000:.2f} x {die_height / 1000:.2f} um, channel A {plan['channel_a'] / 1000:.1f} um, "
               f"channel B {plan['channel_b'] / 1000:.1f} um, gutter {plan['gutter'] / 1000:.1f} um")
    canvas.text("text", title, die[0], die[3] + 80 * px, 20)
    canvas.text("text", figures, die[0], die[3] + 54 * px, 16, bold=False)
    swatch = 16 * px
    beside = [(("area", "other"), "beside the strips")] if outside else []
    entries = [[(("area", "A"), "channel A"), (("area", "B"), "channel B"), (("area", "G"), "gutter"), *beside,
                (("density", "A", 3), "cells, darker where denser")],
               [("macro", "SRAM"), ("pin_edge", "SRAM pin edge"), ("keepout", "keep-out"),
                ("fence", "fence: region and units"), ("pin", "pins")]]
    for number, row in enumerate(entries):
        x = die[0]
        y = die[1] - (58 + 26 * number) * px
        for key, text in row:
            if key == "pin":
                canvas.box(key, (x + swatch / 2 - thin, y - swatch / 2, x + swatch / 2 + thin, y + swatch / 2))
            else:
                canvas.box(key, (x, y - swatch / 2, x + swatch, y + swatch / 2))
            box = canvas.text("text", text, x + swatch + 6 * px, y, 15, bold=False)
            x = box[2] + 20 * px
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF with REGIONS and GROUPS")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro sizes (repeat)")
    parser.add_argument("--label", help="source named in the title (default: the DEF's folder and name)")
    arguments = parser.parse_args()

    data = read_def(arguments.def_file, arguments.lef)
    plan = floorplan_of(data)
    label = arguments.label or "/".join(os.path.abspath(arguments.def_file).split(os.sep)[-2:])
    draw(data, plan, arguments.png, label)
    unsized = sum(data["unsized"].values())
    print(f"{arguments.png}: {len(data['cells'])} cells, {len(data['regions'])} fences, {len(data['pins'])} pins, "
          f"channel A {plan['channel_a'] / 1000:.2f} um, channel B {plan['channel_b'] / 1000:.2f} um"
          + (f", {unsized} instances of masters without a LEF size left out" if unsized else ""))


if __name__ == "__main__":
    main()
