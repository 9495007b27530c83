#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import frozen_compare as frozen
from frozen_compare import LayoutError

SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SKIPPED = {"COMPONENTS", "NETS", "SPECIALNETS", "REGIONS", "BLOCKAGES", "GROUPS", "NONDEFAULTRULES",
           "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}


# ROWS AND TRACKS
def integers(tokens, where):
    try:
        return [int(token) for token in tokens]
    except ValueError:
        raise LayoutError(f"unread numbers in {where}: {' '.join(tokens)}")


def read_row(tokens):
    text = " ".join(tokens)
    if len(tokens) < 7 or tokens[5] not in ORIENTATIONS:
        raise LayoutError(f"unread row: {text}")
    integers(tokens[3:5], "row " + tokens[1])
    rest = tokens[6:-1]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            raise LayoutError(f"unread row: {text}")
        integers([rest[1], rest[3]], "row " + tokens[1])
        rest = rest[4:]
    if rest[:1] == ["STEP"]:
        if len(rest) < 3:
            raise LayoutError(f"unread row: {text}")
        integers(rest[1:3], "row " + tokens[1])
        rest = rest[3:]
    if rest and rest[0] != "+":
        raise LayoutError(f"unread row: {text}")
    return tokens[1], " ".join(tokens[2:-1])


def read_tracks(tokens):
    text = " ".join(tokens)
    words = tokens[1:-1]
    if words[:1] == ["MASK"]:
        words = words[3:] if words[2:3] == ["SAMEMASK"] else words[2:]
    if len(words) < 6 or words[0] not in ("X", "Y") or words[2] != "DO" or words[4] != "STEP":
        raise LayoutError(f"unread tracks: {text}")
    integers([words[1], words[3], words[5]], "tracks")
    if words[6:] and words[6] != "LAYER":
        raise LayoutError(f"unread tracks: {text}")
    return " ".join(tokens[1:-1])


# PINS
def read_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise LayoutError(f"unread point in {where}")
    return tuple(integers(tokens[index + 1:index + 3], where)), index + 4


def read_pin(tokens):
    if tokens[0] != "-" or len(tokens) < 3 or tokens[-1] != ";":
        raise LayoutError(f"unread pin statement: {' '.join(tokens[:8])}")
    name = tokens[1]
    where = "pin " + name
    pin = {"name": name, "net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    end = len(tokens) - 1
    while index < end:
        if tokens[index] != "+" or index + 1 >= end:
            raise LayoutError(f"unread token {tokens[index]} in {where}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if index >= end:
                raise LayoutError(f"{keyword} without a value in {where}")
            pin[keyword.lower()] = tokens[index]
            index += 1
            continue
        if keyword == "SPECIAL":
            pin["special"] = True
            continue
        if keyword == "PORT" or port is None:
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            options = []
            while index < end and tokens[index] != "(":
                options.append(tokens[index])
                index += 1
            points = []
            while index < end and tokens[index] == "(":
                point, index = read_point(tokens, index, where)
                points.append(point)
            if (keyword == "LAYER" and len(points) != 2) or (keyword == "POLYGON" and len(points) < 3):
                raise LayoutError(f"unread {keyword} shape in {where}")
            port["shapes"].append((keyword, layer, " ".join(options), tuple(points)))
        elif keyword == "VIA":
            via = tokens[index]
            index += 1
            options = []
            while index < end and tokens[index] != "(":
                options.append(tokens[index])
                index += 1
            point, index = read_point(tokens, index, where)
            port["shapes"].append((keyword, via, " ".join(options), (point,)))
        elif keyword in PLACEMENTS:
            point, index = read_point(tokens, index, where)
            if index >= end or tokens[index] not in ORIENTATIONS:
                raise LayoutError(f"unread orientation in {where}")
            port["placement"] = (keyword, point, tokens[index])
            index += 1
        else:
            raise LayoutError(f"unread keyword + {keyword} in {where}")
    if pin["net"] is None:
        raise LayoutError(f"{where} names no net")
    return pin


def skip_section(lines, name):
    for _ in frozen.section_lines(lines, name):
        pass


def read_floorplan(path):
    """Rows, tracks, pins and via definitions, in the order of the file."""
    with open(path) as text:
        lines = iter(text.readlines())
    floorplan = {"rows": [], "tracks": [], "pins": None, "vias": {}}
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "ROW":
            floorplan["rows"].append(read_row(next(frozen.statements([line]))))
        elif words[0] == "TRACKS":
            floorplan["tracks"].append(read_tracks(next(frozen.statements([line]))))
        elif words[0] == "VIAS":
            for tokens in frozen.statements(frozen.section_lines(lines, "VIAS")):
                if tokens[0] != "-" or len(tokens) < 3:
                    raise LayoutError(f"unread via definition: {' '.join(tokens[:8])}")
                floorplan["vias"][tokens[1]] = " ".join(tokens[2:-1])
        elif words[0] == "PINS":
            if len(words) < 2:
                raise LayoutError("PINS header without its count")
            declared = integers(words[1:2], "the PINS header")[0]
            pins = [read_pin(tokens) for tokens in frozen.statements(frozen.section_lines(lines, "PINS"))]
            if declared != len(pins):
                raise LayoutError(f"PINS declares {declared} pins and holds {len(pins)}")
            floorplan["pins"] = pins
        elif words[0] in SKIPPED:
            skip_section(lines, words[0])
    if not floorplan["rows"]:
        raise LayoutError("no ROW statements")
    if not floorplan["tracks"]:
        raise LayoutError("no TRACKS statements")
    if floorplan["pins"] is None:
        raise LayoutError("no PINS section")
    return floorplan


# REPORTING
def several(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def show_point(point):
    return f"({point[0]} {point[1]})"


def show_shape(shape):
    keyword, layer, options, points = shape
    text = " ".join(show_point(point) for point in points)
    kind = "" if keyword == "LAYER" else keyword.lower() + " "
    return f"{kind}{layer} {options + ' ' if options else ''}{text}"


def show_placement(placement):
    if placement is None:
        return "unplaced"
    status, point, orient = placement
    return f"{status} {show_point(point)} {orient}"


def pin_changes(before, after):
    changes = []
    for key in ("net", "direction", "use", "special"):
        if before[key] != after[key]:
            changes.append(f"{key} {before[key]} -> {after[key]}")
    if len(before["ports"]) != len(after["ports"]):
        return changes + [f"{len(before['ports'])} ports -> {len(after['ports'])}"]
    for number, (port_a, port_b) in enumerate(zip(before["ports"], after["ports"])):
        prefix = f"port {number + 1} " if len(before["ports"]) > 1 else ""
        place_a, place_b = port_a["placement"], port_b["placement"]
        if place_a is None or place_b is None:
            if place_a != place_b:
                changes.append(f"{prefix}{show_placement(place_a)} -> {show_placement(place_b)}")
        else:
            if place_a[0] != place_b[0]:
                changes.append(f"{prefix}status {place_a[0]} -> {place_b[0]}")
            if place_a[1] != place_b[1]:
                changes.append(f"{prefix}point {show_point(place_a[1])} -> {show_point(place_b[1])}")
            if place_a[2] != place_b[2]:
                changes.append(f"{prefix}orientation {place_a[2]} -> {place_b[2]}")
        shapes_a, shapes_b = port_a["shapes"], port_b["shapes"]
        if len(shapes_a) == 1 and len(shapes_b) == 1 and shapes_a != shapes_b:
            (kind_a, layer_a, options_a, points_a), (kind_b, layer_b, options_b, points_b) = shapes_a[0], shapes_b[0]
            if layer_a != layer_b:
                changes.append(f"{prefix}layer {layer_a} -> {layer_b}")
            if (kind_a, options_a, points_a) != (kind_b, options_b, points_b):
                changes.append(f"{prefix}box {show_shape(shapes_a[0])} -> {show_shape(shapes_b[0])}")
        else:
            counts_a, counts_b = collections.Counter(shapes_a), collections.Counter(shapes_b)
            for shape in sorted((counts_a - counts_b).elements()):
                changes.append(f"{prefix}shape missing: {show_shape(shape)}")
            for shape in sorted((counts_b - counts_a).elements()):
                changes.append(f"{prefix}shape new: {show_shape(shape)}")
    return changes


def compare_pins(label, pins_a, pins_b, lines):
    names_a = {pin["name"]: pin for pin in pins_a}
    names_b = {pin["name"]: pin for pin in pins_b}
    differ = 0
    for pin in pins_a:
        other = names_b.get(pin["name"])
        if other is None:
            lines.append(f"{label} {pin['name']} is missing")
            differ += 1
            continue
        changes = pin_changes(pin, other)
        for change in changes:
            lines.append(f"{label} {pin['name']}: {change}")
        differ += bool(changes)
    for pin in pins_b:
        if pin["name"] not in names_a:
            lines.append(f"{label} {pin['name']} is new")
            differ += 1
    return differ


def main():
    parser = argparse.ArgumentParser(
        description="Compares a layout's outline, macros, pins and upper supply grid with those of a reference.")
    parser.add_argument("reference", help="DEF of the reference, revision A for a speed grade")
    parser.add_argument("grade", help="DEF of the layout that must keep them, such as the speed grade")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the masters' classes")
    parser.add_argument("--layers", nargs="+", default=frozen.GRID_LAYERS, help="layers of the supply grid")
    parser.add_argument("--names", nargs=2, default=["A", "grade"], metavar=("REFERENCE", "LAYOUT"),
                        help="names of the two layouts in the report, such as B and C for a revision against B")
    arguments = parser.parse_args()

    if os.path.realpath(arguments.reference) == os.path.realpath(arguments.grade):
        print(f"FAIL both layouts are {arguments.grade}")
        return 1

    classes = frozen.read_lef_classes(arguments.lef)
    layouts = {}
    name_a, name_b = arguments.names
    for role, path in ((name_a, arguments.reference), (name_b, arguments.grade)):
        try:
            layout = frozen.read_layout(path, arguments.layers)
            layout.update(read_floorplan(path))
        except LayoutError as error:
            print(f"FAIL {role} layout {path}: {error}")
            return 1
        except (ValueError, IndexError, StopIteration) as error:
            print(f"FAIL {role} layout {path}: unparsed statement ({error})")
            return 1
        layouts[role] = layout
    reference, grade = layouts[name_a], layouts[name_b]
    print(f"{name_a + ':':<7}{arguments.reference}")
    print(f"{name_b + ':':<7}{arguments.grade}")
    failures = []

    # OUTLINE
    lines = []
    if reference["dbu"] != grade["dbu"]:
        lines.append(f"units {reference['dbu']} -> {grade['dbu']}")
    if reference["die"] != grade["die"]:
        lines.append(f"die area {reference['die'].rstrip(' ;')} -> {grade['die'].rstrip(' ;')}")
    rows_a, rows_b = dict(reference["rows"]), dict(grade["rows"])
    if len(rows_a) != len(reference["rows"]) or len(rows_b) != len(grade["rows"]):
        lines.append("a row name is used twice")
    for name, row in rows_a.items():
        if name not in rows_b:
            lines.append(f"row {name} ({row}) is missing")
        elif rows_b[name] != row:
            lines.append(f"row {name}: {row} -> {rows_b[name]}")
    for name, row in rows_b.items():
        if name not in rows_a:
            lines.append(f"row {name} ({row}) is new")
    tracks_a, tracks_b = collections.Counter(reference["tracks"]), collections.Counter(grade["tracks"])
    for tracks in sorted((tracks_a - tracks_b).elements()):
        lines.append(f"tracks missing: {tracks}")
    for tracks in sorted((tracks_b - tracks_a).elements()):
        lines.append(f"tracks new: {tracks}")
    print(f"outline: units {reference['dbu']}, die {reference['die'].rstrip(' ;')}, {len(reference['rows'])} rows "
          f"and {len(reference['tracks'])} tracks statements in {name_a}, {len(grade['rows'])} rows and "
          f"{len(grade['tracks'])} tracks in {name_b}, {len(lines)} differences")
    for line in lines:
        print("  " + line)
    if lines:
        failures.append(f"the outline differs in {several(len(lines), 'statement')}")

    # MACROS
    unknown = sorted({component["master"] for layout in (reference, grade)
                      for component in layout["components"].values() if component["master"] not in classes})
    if unknown:
        failures.append(f"masters missing from the LEF files: {', '.join(unknown[:5])}")

    def macros(layout):
        return {name for name, component in layout["components"].items()
                if classes.get(component["master"], "").startswith("BLOCK")}

    macros_a, macros_b = macros(reference), macros(grade)
    if not macros_a:
        failures.append(f"{name_a} has no macros")
    lines = []
    for name in sorted(macros_a):
        before = reference["components"][name]
        after = grade["components"].get(name)
        if name not in macros_b:
            lines.append(f"macro {name} ({frozen.describe(before)}) is missing")
            continue
        changes = [f"{key} {before[key]} -> {after[key]}"
                   for key in ("master", "status", "location", "orient") if before[key] != after[key]]
        if changes:
            lines.append(f"macro {name}: {', '.join(changes)}")
    for name in sorted(macros_b - macros_a):
        lines.append(f"macro {name} ({frozen.describe(grade['components'][name])}) is new")
    print(f"macros: {len(macros_a)} in {name_a}, {len(macros_b)} in {name_b}, {len(lines)} differ")
    for line in lines:
        print("  " + line)
    if lines:
        failures.append(f"{several(len(lines), 'macro')} not as in {name_a}")

    # SIGNAL PINS
    def split_pins(layout):
        supply = [pin for pin in layout["pins"] if pin["use"] in SUPPLY_USES]
        signal = [pin for pin in layout["pins"] if pin["use"] not in SUPPLY_USES]
        return signal, supply

    signal_a, supply_a = split_pins(reference)
    signal_b, supply_b = split_pins(grade)
    if not signal_a:
        failures.append(f"{name_a} has no signal pins")
    lines = []
    differ = compare_pins("pin", signal_a, signal_b, lines)

    # The pins must also stand in the same order, which a move alone would not show.
    order_b = {name: number for number, name in
               enumerate(pin["name"] for pin in grade["pins"] if pin["name"] in
                         {pin["name"] for pin in reference["pins"]})}
    common = [pin["name"] for pin in reference["pins"] if pin["name"] in order_b]
    out_of_order = 0
    for number, name in enumerate(common):
        if order_b[name] != number:
            lines.append(f"order: pin {name} is number {number + 1} in {name_a} and "
                         f"{order_b[name] + 1} in {name_b}")
            out_of_order += 1
    print(f"signal pins: {len(signal_a)} in {name_a}, {len(signal_b)} in {name_b}, {differ} differ, "
          f"{out_of_order} of {len(common)} pins out of order")
    for line in lines:
        print("  " + line)
    if differ:
        failures.append(f"{several(differ, 'signal pin')} not as in {name_a}")
    if out_of_order:
        failures.append(f"{several(out_of_order, 'pin')} out of order")

    # GRID
    missing = reference["grid"] - grade["grid"]
    added = grade["grid"] - reference["grid"]
    kinds = collections.Counter("vias" if key[5] else f"{key[1]} wires" for key in reference["grid"].elements())
    print(f"grid on {', '.join(arguments.layers)}: {sum(reference['grid'].values())} shapes in {name_a} "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{sum(grade['grid'].values())} in {name_b}, {sum(missing.values())} missing, {sum(added.values())} new")
    for label, shapes in (("missing", missing), ("new", added)):
        for key in sorted(shapes.elements()):
            net, layer, width, shape, points, via_names = key
            where = " ".join(f"({' '.join(str(value) for value in point)})" for point in points)
            print(f"  {label}: {net} {layer} {width} {shape} {where} {' '.join(via_names)}".rstrip())
    if missing or added:
        failures.append(f"the grid differs in {several(sum(missing.values()) + sum(added.values()), 'shape')}")

    used = sorted({via for layout in (reference, grade) for key in layout["grid"] for via in key[5]})
    lines = []
    for via in used:
        before, after = reference["vias"].get(via), grade["vias"].get(via)
        if before != after:
            lines.append(f"via {via}: {before or 'not defined'} -> {after or 'not defined'}")
    print(f"grid vias: {len(used)} kinds, {len(lines)} defined otherwise")
    for line in lines:
        print("  " + line)
    if lines:
        failures.append(f"{several(len(lines), 'grid via')} defined otherwise")

    # SUPPLY PINS
    lines = []
    differ = compare_pins("supply pin", supply_a, supply_b, lines)
    shapes = sum(len(port["shapes"]) for pin in supply_a for port in pin["ports"])
    print(f"supply pins: {len(supply_a)} in {name_a} "
          f"({', '.join(pin['name'] for pin in supply_a)}, {shapes} shapes), "
          f"{len(supply_b)} in {name_b}, {differ} differ")
    for line in lines:
        print("  " + line)
    if not supply_a:
        failures.append(f"{name_a} has no supply pins")
    if differ:
        failures.append(f"{several(differ, 'supply pin')} not as in {name_a}")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print(f"PASS outline, macros, pins and grid are those of {name_a}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
