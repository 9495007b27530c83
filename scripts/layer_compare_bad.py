#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layer_compare  # noqa: E402

INVERTER = re.compile(r"sg13g2_inv_(\d+)$")
ONE_INSTANCE = "^  placed instances that differ: 1$"


def find_layer(names, wanted):
    for (layer, datatype), name in names.items():
        if name == wanted:
            return layer, datatype
    raise layer_compare.CompareError(f"the kit's layer properties have no {wanted}")


def named_inverters(layout, top):
    found = []
    for instance in top.each_inst():
        if instance.prop_id and INVERTER.match(instance.cell.name):
            found.append((layer_compare.instance_name(layout, instance.prop_id), instance))
    if len(found) < 2:
        raise layer_compare.CompareError("the layout has fewer than two named inverters")
    return sorted(found, key=lambda pair: pair[0])


def other_drive(layout, master):
    """An inverter master already in the layout: the same footprint if there is one, else the next drive."""
    drive = int(INVERTER.match(master.name).group(1))
    others = [cell for cell in layout.each_cell()
              if INVERTER.match(cell.name) and cell.name != master.name]
    if not others:
        raise layer_compare.CompareError(f"the layout has no inverter besides {master.name}")
    same = [cell for cell in others if cell.bbox() == master.bbox()]
    if same:
        return same[0]
    return min(others, key=lambda cell: (abs(int(INVERTER.match(cell.name).group(1)) - drive), cell.name))


def free_spot(layout, top, layers, window):
    indexes = [layout.layer(*layer) for layer in layers]
    center = top.bbox().center()
    for step in range(2000):
        spot = db.Vector(center.x + step * window.width(), center.y)
        shapes = db.RecursiveShapeIterator(layout, top, indexes, window.moved(spot), False)
        if shapes.at_end():
            return spot
    raise layer_compare.CompareError("no spot free of Metal2 and Via1 near the die's center")


def literal(text):
    """Text as an extended regular expression for grep -E."""
    return re.sub(r"([][\\.^$*+?(){}|])", r"\\\1", text)


def write_copy(layout, folder, name, description, expected):
    layout.write(os.path.join(folder, f"{name}.gds"))
    with open(os.path.join(folder, f"{name}.expect"), "w") as expect:
        expect.write("\n".join(expected) + "\n")
    print(f"{name}.gds: {description}")


def write_copies(arguments):
    names, routing = layer_compare.read_layer_map(
        arguments.layer_properties or layer_compare.kit_layer_properties())
    layout = layer_compare.read_layout(arguments.gds, arguments.top)
    top = layout.cell(arguments.top)
    os.makedirs(arguments.folder, exist_ok=True)
    inverters = named_inverters(layout, top)

    # MOVED INSTANCE
    # Moved right by its own width, then moved back for the next copy.
    name, instance = inverters[0]
    shift = db.Trans(instance.cell.bbox().width(), 0)
    instance.transform(shift)
    expected = literal(f"moved: {name} ({instance.cell.name}) from ")
    write_copy(layout, arguments.folder, "moved", f"{name} ({instance.cell.name}) moved by {shift.disp.x * layout.dbu} um",
               [expected, ONE_INSTANCE, "^  FAIL$"])
    instance.transform(shift.inverted())

    # SWAPPED MASTER
    name, instance = inverters[1]
    master = instance.cell
    replacement = other_drive(layout, master)
    instance.cell = replacement
    description = f"master swapped: {name} from {master.name} to {replacement.name}"
    write_copy(layout, arguments.folder, "swapped", description,
               [literal(description + " at "), ONE_INSTANCE, "^  FAIL$"])
    instance.cell = master

    # METAL EDIT
    # One Metal2 wire and one Via1 cut on a spot near the die's center where
    # neither layer has a shape, so both masks change and nothing else does.
    edits = [(find_layer(names, "Metal2.drawing"), db.DBox(-0.5, -0.1, 0.5, 0.1).to_itype(layout.dbu)),
             (find_layer(names, "Via1.drawing"), db.DBox(-0.095, -0.095, 0.095, 0.095).to_itype(layout.dbu))]
    window = db.DBox(-0.6, -0.2, 0.6, 0.2).to_itype(layout.dbu)
    spot = free_spot(layout, top, [layer for layer, box in edits], window)
    expected = []
    for layer, box in edits:
        top.shapes(layout.layer(*layer)).insert(box.moved(spot))
        expected.append(literal(layer_compare.layer_name(names, *layer)) + " +1 added +0 removed +XOR [0-9.]*[1-9]")
    expected += [literal("masks that change: 2 (Via1, Metal2)"), "^  PASS$"]
    write_copy(layout, arguments.folder, "metal", "one Metal2 and one Via1 shape added", expected)


def main():
    parser = argparse.ArgumentParser(description="Write copies of a GDS that the layer comparison must judge")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("folder")
    parser.add_argument("--layer-properties", help="the kit's .lyp (default: under $PDK_ROOT)")
    arguments = parser.parse_args()
    try:
        write_copies(arguments)
    except (layer_compare.CompareError, OSError) as error:
        print(f"layer_compare_bad: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
