#!/usr/bin/env python3
import argparse
import decimal
import math
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
EDGES = ("west", "east", "south", "north")


class Layout:
    def __init__(self):
        self.units = None
        self.width = None
        self.height = None
        self.pins = {}

    def dbu(self, microns):
        return int(round(float(microns) * self.units))

    def add_shape(self, pin, layer, box):
        self.pins[pin]["shapes"].append((layer,) + tuple(box))


# ABSTRACT READERS

def lef_dbu(layout, word, where):
    if layout.units is None:
        raise ValueError(f"{where}: a coordinate before the database units")
    try:
        value = decimal.Decimal(word) * layout.units
    except decimal.InvalidOperation:
        raise ValueError(f"{where}: {word} is not a number") from None
    if value != value.to_integral_value():
        raise ValueError(f"{where}: {word} is off the grid of {layout.units} units a micron")
    return int(value)


# Supply pins may hold shapes that the comparisons skip, unless every_pin is set.
def read_lef(path, every_pin=False):
    layout = Layout()
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "DATABASE" and words[1] == "MICRONS":
                layout.units = int(words[2])
            elif key == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro, {words[1]}")
                macro = words[1]
            elif macro is None:
                continue
            elif key == "ORIGIN" and pin is None:
                if float(words[1]) or float(words[2]):
                    raise ValueError(f"{path}:{number}: an origin off (0, 0) is not handled")
            elif key == "SIZE" and pin is None:
                layout.width = lef_dbu(layout, words[1], f"{path}:{number}")
                layout.height = lef_dbu(layout, words[3], f"{path}:{number}")
            elif key == "PIN":
                pin = words[1]
                layout.pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
            elif pin is None:
                continue
            elif key == "DIRECTION":
                layout.pins[pin]["direction"] = words[1]
            elif key == "USE":
                layout.pins[pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word not in (";", "MASK")]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: cannot read the rectangle")
                x1, y1, x2, y2 = (lef_dbu(layout, value, f"{path}:{number}") for value in values)
                layout.add_shape(pin, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key in ("POLYGON", "VIA") and (every_pin or layout.pins[pin]["use"] == "SIGNAL"):
                raise ValueError(f"{path}:{number}: a {key} in pin {pin} is not handled")
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None or layout.units is None or layout.width is None:
        raise ValueError(f"{path}: no macro with units and size")
    return layout


def def_statements(path):
    """The DIEAREA statement and the statements of the PINS section, as word lists."""
    units = None
    die = None
    statements = []
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None and line.lstrip().startswith("DIEAREA"):
                die = line.split()
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            for word in line.split():
                if word == ";":
                    statements.append(words)
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    statements.append(words)
                    words = []
                else:
                    words.append(word)
    return units, die, statements


def read_def(path):
    layout = Layout()
    units, die, statements = def_statements(path)
    if units is None or die is None or not statements:
        raise ValueError(f"{path}: no units, die area or pins")
    layout.units = units
    points = [int(word) for word in die if re.fullmatch(r"-?\d+", word)]
    xs, ys = points[0::2], points[1::2]
    if min(xs) != 0 or min(ys) != 0 or any(x not in (min(xs), max(xs)) for x in xs) \
            or any(y not in (min(ys), max(ys)) for y in ys):
        raise ValueError(f"{path}: the die is not a rectangle from (0, 0)")
    layout.width = max(xs)
    layout.height = max(ys)

    for words in statements:
        if words[0] != "-":
            raise ValueError(f"{path}: cannot read pin statement {' '.join(words[:4])}")
        name = words[1]
        pin = {"use": "SIGNAL", "direction": None, "shapes": []}
        layout.pins[name] = pin
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if ports[-1]:
                    ports.append([])
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (1, 2, 5, 6))
                ports[-1].append(("shape", layer, (x1, y1, x2, y2)))
                index += 8
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                ports[-1].append(("place", x, y, orientation))
                index += 6
                continue
            elif word in ("POLYGON", "VIA") and pin["use"] == "SIGNAL":
                raise ValueError(f"{path}: a {word} in pin {name} is not handled")
            index += 1
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if not places:
                continue
            _, x, y, orientation = places[0]
            if orientation != "N":
                raise ValueError(f"{path}: pin {name} has orientation {orientation}, only N is handled")
            for item in port:
                if item[0] == "shape":
                    layer, (x1, y1, x2, y2) = item[1], item[2]
                    layout.add_shape(name, layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    return layout


# EXPECTED CUT
# The floorplan gives each revision the full width in whole sites less its east_cut_share, rounded
# to 5 nm. Tcl's round() takes halves away from zero.

def cut_share(block):
    script = f"set flow_root {{{ROOT}}}\nsource {{{ROOT}/flow/{block}/setup.tcl}}\nputs $east_cut_share\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"the settings of {block} cannot be read: {result.stderr.strip()}")
    return float(result.stdout.split()[-1])


def tcl_round(value):
    return math.floor(value + 0.5)


def expected_width(full, share):
    return tcl_round(full * (1.0 - share) * 200) / 200


# COMPARISON

def edge_of(layout, shapes):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == 0:
            sides.add("west")
        if x2 == layout.width:
            sides.add("east")
        if y1 == 0:
            sides.add("south")
        if y2 == layout.height:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else None


def microns(layout, value):
    return f"{value / layout.units:.3f}"


def shape_text(layout, shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({microns(layout, x1)}, {microns(layout, y1)}) to ({microns(layout, x2)}, {microns(layout, y2)})"


def compare(full, narrow, full_share, narrow_share):
    differences = []
    if full.units != narrow.units:
        differences.append(f"database units differ: {full.units} and {narrow.units} a micron")
        return differences, None

    # Outline
    cut = full.width - narrow.width
    if narrow.height != full.height:
        differences.append(f"outline height {microns(narrow, narrow.height)} um, "
                           f"full outline {microns(full, full.height)} um")
    full_width = full.width / full.units / (1.0 - full_share)
    expected = full.dbu(expected_width(full_width, full_share)) - full.dbu(expected_width(full_width, narrow_share))
    if cut != expected:
        differences.append(f"the outlines differ in width by {microns(full, cut)} um, the settings give "
                           f"{microns(full, expected)} um (east_cut_share {full_share} and {narrow_share})")

    # Pin list
    for name in sorted(set(full.pins) - set(narrow.pins)):
        differences.append(f"{name}: only in the full outline")
    for name in sorted(set(narrow.pins) - set(full.pins)):
        differences.append(f"{name}: only in the narrow outline")

    # Pins
    east = {"full": [], "narrow": []}
    counts = dict.fromkeys(EDGES, 0)
    for name in sorted(set(full.pins) & set(narrow.pins)):
        before, after = full.pins[name], narrow.pins[name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                differences.append(f"{name}: {key} {before[key]} in the full outline, {after[key]} in the narrow one")
        if before["use"] != "SIGNAL":
            continue
        if not before["shapes"] or not after["shapes"]:
            differences.append(f"{name}: no shape in the {'full' if not before['shapes'] else 'narrow'} outline")
            continue
        edge = edge_of(full, before["shapes"])
        narrow_edge = edge_of(narrow, after["shapes"])
        if edge is None or narrow_edge is None:
            differences.append(f"{name}: not on exactly one edge of the "
                               f"{'full' if edge is None else 'narrow'} outline")
            continue
        if edge != narrow_edge:
            differences.append(f"{name}: on the {edge} edge of the full outline, the {narrow_edge} edge of the narrow one")
            continue
        counts[edge] += 1
        shift = cut if edge == "east" else 0
        moved = sorted((layer, x1 - shift, y1, x2 - shift, y2) for layer, x1, y1, x2, y2 in before["shapes"])
        placed = sorted(after["shapes"])
        if moved != placed:
            if len(moved) == 1 and len(placed) == 1 and moved[0][0] == placed[0][0]:
                dx = placed[0][1] - moved[0][1]
                dy = placed[0][2] - moved[0][2]
                differences.append(f"{name} ({edge}): {shape_text(narrow, placed[0])}, expected "
                                   f"{shape_text(full, moved[0])} (off by {microns(full, dx)}, {microns(full, dy)} um)")
            else:
                differences.append(f"{name} ({edge}): shapes {[shape_text(narrow, s) for s in placed]}, expected "
                                   f"{[shape_text(full, s) for s in moved]}")
        if edge == "east":
            east["full"].append((-before["shapes"][0][2], name))
            east["narrow"].append((-after["shapes"][0][2], name))

    # East order, from north to south
    full_order = [name for _, name in sorted(east["full"])]
    narrow_order = [name for _, name in sorted(east["narrow"])]
    if full_order != narrow_order:
        for position, (first, second) in enumerate(zip(full_order, narrow_order)):
            if first != second:
                differences.append(f"east pin {position + 1} from the north is {second}, in the full outline {first}")
                break
    return differences, (cut, counts)


# PIN TABLES
# A table holds one abstract's SIZE and, for each pin, its direction, use, edge and every shape
# in microns as the LEF gives them. Numbers are compared as decimals, so 2745 equals 2745.000.

def exact_microns(layout, value):
    return format((decimal.Decimal(value) / layout.units).normalize(), "f")


def table_shape(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1}, {y1}) to ({x2}, {y2})"


def shape_key(shape):
    return (shape[0],) + tuple(decimal.Decimal(value) for value in shape[1:])


def table_of(layout):
    """The SIZE and the pins of a layout, in microns."""
    size = (exact_microns(layout, layout.width), exact_microns(layout, layout.height))
    pins = {}
    for name, pin in layout.pins.items():
        shapes = [(layer,) + tuple(exact_microns(layout, value) for value in box) for layer, *box in pin["shapes"]]
        pins[name] = {"direction": pin["direction"] or "-", "use": pin["use"],
                      "edge": edge_of(layout, pin["shapes"]) or "-", "shapes": sorted(shapes, key=shape_key)}
    return size, pins


def write_table(layout, path, header):
    size, pins = table_of(layout)
    lines = [header, "# pin, direction, use, edge, then layer and rectangle (x1 y1 x2 y2, um) of each shape",
             f"SIZE {size[0]} BY {size[1]}"]
    for name in sorted(pins):
        pin = pins[name]
        shapes = " ".join("RECT " + " ".join(shape) for shape in pin["shapes"])
        lines.append(f"PIN {name} {pin['direction']} {pin['use']} {pin['edge']} {shapes}".rstrip())
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")
    return len(pins)


def number(word, where):
    try:
        value = decimal.Decimal(word)
    except decimal.InvalidOperation:
        raise ValueError(f"{where}: {word} is not a number") from None
    if not value.is_finite():
        raise ValueError(f"{where}: {word} is not a number")
    return format(value.normalize(), "f")


def read_table(path):
    size = None
    pins = {}
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            where = f"{path}:{line_number}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY" and size is None:
                size = (number(words[1], where), number(words[3], where))
                continue
            if words[0] != "PIN" or len(words) < 5 or (len(words) - 5) % 6 \
                    or words[4] not in EDGES + ("-",) or words[1] in pins:
                raise ValueError(f"{where}: cannot read the line")
            shapes = []
            for index in range(5, len(words), 6):
                if words[index] != "RECT":
                    raise ValueError(f"{where}: cannot read the line")
                shapes.append((words[index + 1],) + tuple(number(word, where) for word in words[index + 2:index + 6]))
            pins[words[1]] = {"direction": words[2], "use": words[3], "edge": words[4],
                              "shapes": sorted(shapes, key=shape_key)}
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no pins")
    return size, pins


def compare_with_table(layout, table):
    differences = []
    size, pins = table_of(layout)
    table_size, table_pins = table
    if [decimal.Decimal(value) for value in size] != [decimal.Decimal(value) for value in table_size]:
        differences.append(f"SIZE {size[0]} BY {size[1]}, table {table_size[0]} BY {table_size[1]}")
    for name in sorted(set(table_pins) - set(pins)):
        differences.append(f"{name}: missing, table has {table_pins[name]['edge']} edge "
                           + ", ".join(table_shape(shape) for shape in table_pins[name]["shapes"]))
    for name in sorted(set(pins) - set(table_pins)):
        differences.append(f"{name}: not in the table")
    for name in sorted(set(pins) & set(table_pins)):
        pin, expected = pins[name], table_pins[name]
        for key in ("direction", "use"):
            if pin[key] != expected[key]:
                differences.append(f"{name}: {key} {pin[key]}, table {expected[key]}")
        placed = [shape_key(shape) for shape in pin["shapes"]]
        wanted = [shape_key(shape) for shape in expected["shapes"]]
        if placed == wanted:
            continue
        if len(placed) == 1 and len(wanted) == 1:
            offset = ""
            if placed[0][0] == wanted[0][0]:
                dx = placed[0][1] - wanted[0][1]
                dy = placed[0][2] - wanted[0][2]
                offset = f" (off by {dx.normalize():f}, {dy.normalize():f} um)"
            differences.append(f"{name} ({expected['edge']}): {table_shape(pin['shapes'][0])}, table "
                               f"{table_shape(expected['shapes'][0])}{offset}")
            continue
        for shape in pin["shapes"]:
            if shape_key(shape) not in wanted:
                differences.append(f"{name}: {table_shape(shape)} not in the table")
        for shape in expected["shapes"]:
            if shape_key(shape) not in placed:
                differences.append(f"{name}: table {table_shape(shape)} missing")
        if len(placed) != len(wanted):
            differences.append(f"{name}: {len(placed)} shapes, table {len(wanted)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compares the pins and outline of the full and the narrow revision, "
                                     "or holds one abstract to a pin table.")
    parser.add_argument("--def", dest="def_files", action="store_true", help="read DEF files instead of LEF abstracts")
    parser.add_argument("--blocks", nargs=2, default=["bdu", "bdu_narrow"], metavar=("FULL", "NARROW"),
                        help="the revisions whose settings give the cut")
    parser.add_argument("--table", metavar="TABLE", help="hold the one abstract given to this pin table")
    parser.add_argument("--write-table", metavar="TABLE", help="write the pin table of the one abstract given")
    parser.add_argument("--source", help="the release, tag and revision of the abstract, for the table's first line")
    parser.add_argument("abstracts", nargs="+", metavar="ABSTRACT", help="FULL NARROW, or one LEF with a table option")
    arguments = parser.parse_args()

    tables = arguments.table or arguments.write_table
    if arguments.table and arguments.write_table:
        parser.error("--table and --write-table exclude each other")
    if tables and (arguments.def_files or len(arguments.abstracts) != 1):
        parser.error("a pin table goes with exactly one LEF abstract")
    if arguments.write_table and not arguments.source:
        parser.error("--write-table needs --source")
    if not tables and len(arguments.abstracts) != 2:
        parser.error("the comparison of two revisions takes FULL and NARROW")

    if arguments.write_table:
        try:
            layout = read_lef(arguments.abstracts[0], every_pin=True)
            command = ["python3", "scripts/compare_abstracts.py", "--write-table",
                       os.path.relpath(os.path.abspath(arguments.write_table), ROOT),
                       "--source", f"'{arguments.source}'", arguments.abstracts[0]]
            count = write_table(layout, arguments.write_table,
                                f"# Generated by scripts/compare_abstracts.py from the abstract of "
                                f"{arguments.source}: {' '.join(command)}")
        except (OSError, ValueError, IndexError, TypeError) as error:
            print(f"pin table cannot be written: {error}")
            return 2
        print(f"{arguments.write_table}: {count} pins")
        return 0

    if arguments.table:
        try:
            layout = read_lef(arguments.abstracts[0], every_pin=True)
            table = read_table(arguments.table)
        except (OSError, ValueError, IndexError, TypeError) as error:
            print(f"pin table comparison cannot run: {error}")
            return 2
        differences = compare_with_table(layout, table)
        for line in differences:
            print(f"{arguments.abstracts[0]}: {line}")
        if differences:
            print(f"{arguments.abstracts[0]} differs from {arguments.table}: {len(differences)} differences")
            return 1
        print(f"{arguments.abstracts[0]} agrees with {arguments.table}: {len(layout.pins)} pins and SIZE")
        return 0

    reader = read_def if arguments.def_files else read_lef
    try:
        full = reader(arguments.abstracts[0])
        narrow = reader(arguments.abstracts[1])
        full_share = cut_share(arguments.blocks[0])
        narrow_share = cut_share(arguments.blocks[1])
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f"abstract comparison cannot run: {error}")
        return 2

    differences, figures = compare(full, narrow, full_share, narrow_share)
    for line in differences:
        print(line)
    if differences:
        print(f"abstracts differ: {len(differences)} differences")
        return 1
    cut, counts = figures
    print(f"abstracts agree: cut {microns(full, cut)} um, "
          + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES) + " pins, "
          + f"{len(full.pins)} pins in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
