#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
TEXT_PURPOSES = {"text", "label"}
XOR_WINDOW_LIMIT = 10000
KIT_LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

EXIT_PASS = 0
EXIT_DIFFERENT = 1
EXIT_ERROR = 2


class CompareError(Exception):
    pass


# LAYER MAP
def kit_layer_properties():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CompareError("PDK_ROOT is not set, so the kit's layer properties can't be found")
    return os.path.join(pdk_root, KIT_LAYER_PROPERTIES)


def read_layer_map(path):
    """Names by (layer, datatype), and the GDS layer numbers that are routing masks."""
    if not os.path.isfile(path):
        raise CompareError(f"layer properties {path} not found")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise CompareError(f"layer properties {path} can't be read: {error}")
    names = {}
    kinds = collections.defaultdict(set)
    for entry in [*tree.iter("properties"), *tree.iter("group-members")]:
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not name or not source:
            continue
        number, datatype = int(source.group(1)), int(source.group(2))
        names[(number, datatype)] = name
        kinds[number].add(name.split(".")[0] in STACK)

    # A layer number counts as routing only when every name that the kit
    # gives it is a metal or via, so a number shared with anything else is
    # held as a base layer.
    routing = {number for number, kind in kinds.items() if kind == {True}}
    if not routing:
        raise CompareError(f"layer properties {path} name no metal or via layer")
    return names, routing


def stack_order(names, layer):
    name = names.get(layer, "").split(".")[0]
    return (STACK.index(name) if name in STACK else len(STACK), layer)


def layer_name(names, layer, datatype):
    name = names.get((layer, datatype))
    return f"{name} {layer}/{datatype}" if name else f"{layer}/{datatype}"


# READING
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} can't be read as a layout: {error}")
    if layout.cells() == 0:
        raise CompareError(f"{path} holds no cell")
    if not layout.has_cell(top_name):
        raise CompareError(f"{path} has no cell {top_name} (top cells: "
                           + ", ".join(cell.name for cell in layout.top_cells()) + ")")
    return layout


class Hierarchy:
    """Splits the cells under the top into placed cells and wiring cells."""

    def __init__(self, layout, top, routing):
        self.layout = layout
        base_indexes = [index for index in layout.layer_indexes()
                        if layout.get_info(index).layer not in routing]
        under_top = set(top.called_cells())

        # A cell with any base shape below it is a placed cell, and so is
        # every cell inside one (the SRAM holds cells of wires alone). What
        # remains under the top is wiring, that is the router's via cells.
        self.placed = set()
        for index in under_top:
            cell = layout.cell(index)
            if any(not cell.bbox(layer).empty() for layer in base_indexes):
                self.placed.add(index)
                self.placed.update(cell.called_cells())
        self.wiring = under_top - self.placed
        self.shape_counts = {}

    def is_placed(self, cell_index, prop_id):
        return prop_id != 0 or cell_index not in self.wiring

    def wiring_shapes(self, cell_index):
        """Flat shape count per (layer, datatype) of one wiring cell."""
        if cell_index not in self.shape_counts:
            counts = collections.Counter()
            for layer in self.layout.layer_indexes():
                info = self.layout.get_info(layer)
                shapes = db.RecursiveShapeIterator(self.layout, self.layout.cell(cell_index), layer)
                total = 0
                while not shapes.at_end():
                    total += 1
                    shapes.next()
                if total:
                    counts[(info.layer, info.datatype)] = total
            self.shape_counts[cell_index] = counts
        return self.shape_counts[cell_index]


# DIFFERENCES
def instance_name(layout, prop_id):
    if not prop_id:
        return None
    values = [str(value) for key, value in layout.properties(prop_id)]
    return values[0] if len(values) == 1 else "/".join(values) or None


def placement(layout, instance):
    trans = instance.trans if not instance.is_complex() else instance.cplx_trans
    text = f"({trans.disp.x * layout.dbu:.3f}, {trans.disp.y * layout.dbu:.3f}) {trans.to_s().split()[0]}"
    if instance.is_regular_array():
        text += f" array {instance.na}x{instance.nb}"
    return text


class Differences:
    def __init__(self, base, revised, top_name, routing):
        self.base = base
        self.revised = revised
        self.top_name = top_name
        self.routing = routing
        self.hierarchy = {}
        self.cell_name = None
        self.cell_kind = None
        self.layer = None
        self.base_layers = collections.defaultdict(collections.Counter)
        self.routing_layers = collections.defaultdict(collections.Counter)
        self.wiring_cells = collections.defaultdict(collections.Counter)
        self.placed_cells = collections.defaultdict(collections.Counter)
        self.windows = collections.defaultdict(list)
        self.inside_wiring_cells = set()
        self.removed = []
        self.added = []
        self.cells_only = []
        self.general = []

    def attach(self, diff):
        diff.on_dbu_differs += lambda dbu_a, dbu_b: self.general.append(
            f"database units differ: {dbu_a} in base, {dbu_b} in revised")
        diff.on_cell_in_a_only += lambda cell: self.cell_only(cell, "base")
        diff.on_cell_in_b_only += lambda cell: self.cell_only(cell, "revised")
        diff.on_begin_cell += self.begin_cell
        diff.on_begin_layer += self.begin_layer
        diff.on_instance_in_a_only += lambda instance, prop_id: self.instance(instance, prop_id, "removed")
        diff.on_instance_in_b_only += lambda instance, prop_id: self.instance(instance, prop_id, "added")
        for kind in ("polygon", "path", "box", "edge", "edge_pair", "text"):
            getattr(diff, f"on_{kind}_in_a_only").add(lambda shape, prop_id: self.shape(shape, "removed"))
            getattr(diff, f"on_{kind}_in_b_only").add(lambda shape, prop_id: self.shape(shape, "added"))

    def cell_only(self, cell, side):
        kind = "wiring" if cell.cell_index() in self.hierarchy[side].wiring else "placed"
        self.cells_only.append((side, cell.name, kind))

    def begin_cell(self, cell_a, cell_b):
        self.cell_name = cell_a.name
        if cell_a.name == self.top_name:
            self.cell_kind = "top"
        elif (cell_a.cell_index() in self.hierarchy["base"].wiring
              and cell_b.cell_index() in self.hierarchy["revised"].wiring):
            self.cell_kind = "wiring"
        else:
            self.cell_kind = "placed"

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, change):
        if self.cell_kind == "placed":
            self.placed_cells[self.cell_name][(self.layer, change)] += 1
        elif self.layer[0] not in self.routing:
            self.base_layers[self.layer][change] += 1
        else:
            self.routing_layers[self.layer][change] += 1
            if self.cell_kind == "wiring":
                self.wiring_cells[self.cell_name][(self.layer, change)] += 1
                self.inside_wiring_cells.add(self.layer)
            else:
                self.windows[self.layer].append(shape.bbox())

    def instance(self, instance, prop_id, change):
        side = "base" if change == "removed" else "revised"
        layout = self.base if side == "base" else self.revised
        hierarchy = self.hierarchy[side]
        master = layout.cell(instance.cell_index).name
        if self.cell_kind == "placed":
            self.placed_cells[self.cell_name][(f"instance of {master}", change)] += 1
        elif hierarchy.is_placed(instance.cell_index, prop_id):
            record = (instance_name(layout, prop_id), master, placement(layout, instance))
            (self.removed if change == "removed" else self.added).append(record)
        else:
            copies = instance.size()
            for layer, count in hierarchy.wiring_shapes(instance.cell_index).items():
                if layer[0] not in self.routing:
                    self.base_layers[layer][change] += count * copies
                    continue
                self.routing_layers[layer][change] += count * copies
                if self.cell_kind == "wiring":
                    self.inside_wiring_cells.add(layer)
                else:
                    self.windows[layer].append(instance.bbox(layout))
            if self.cell_kind == "wiring":
                self.wiring_cells[self.cell_name][(f"instance of {master}", change)] += copies


def pair_instances(removed, added):
    """Moved, swapped, removed and added placed instances, paired by name."""
    by_name = {record[0]: record for record in added if record[0]}
    lines = []
    for name, master, place in removed:
        other = by_name.pop(name, None) if name else None
        if other is None:
            lines.append(f"removed: {name or '(unnamed)'} ({master}) at {place}")
            continue
        new_master, new_place = other[1], other[2]
        if new_master != master and new_place != place:
            lines.append(f"master swapped and moved: {name} from {master} at {place} to {new_master} at {new_place}")
        elif new_master != master:
            lines.append(f"master swapped: {name} from {master} to {new_master} at {place}")
        elif new_place != place:
            lines.append(f"moved: {name} ({master}) from {place} to {new_place}")
        else:
            lines.append(f"changed: {name} ({master}) at {place}, its properties differ")
    for name, master, place in added:
        if not name or name in by_name:
            lines.append(f"added: {name or '(unnamed)'} ({master}) at {place}")
    return lines


def changed_area(layouts, layer, windows):
    # A wire written in other pieces changes the shape count but not the
    # mask, so masks are counted by the flat XOR over the differing shapes.
    window = db.Region()
    for box in windows:
        window.insert(box.enlarged(1, 1))
    window.merge()
    regions = []
    for layout, top in layouts:
        index = layout.find_layer(*layer)
        region = db.Region()
        if index is not None:
            region = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window
        regions.append(region)
    return (regions[0] ^ regions[1]).area()


def few(names, shown=5):
    more = f" and {len(names) - shown} more" if len(names) > shown else ""
    return ", ".join(names[:shown]) + more


def count_instances(layout, top, hierarchy):
    placed = 0
    total = 0
    for instance in top.each_inst():
        total += instance.size()
        if hierarchy.is_placed(instance.cell_index, instance.prop_id):
            placed += instance.size()
    return placed, total


# REPORT
def compare(arguments, report):
    started = time.time()
    properties_path = arguments.layer_properties or kit_layer_properties()
    names, routing = read_layer_map(properties_path)
    base = read_layout(arguments.base, arguments.top)
    revised = read_layout(arguments.revised, arguments.top)
    read_seconds = time.time() - started

    base_top = base.cell(arguments.top)
    revised_top = revised.cell(arguments.top)
    differences = Differences(base, revised, arguments.top, routing)
    differences.hierarchy["base"] = Hierarchy(base, base_top, routing)
    differences.hierarchy["revised"] = Hierarchy(revised, revised_top, routing)

    # The top's own shapes are compared one by one on every layer, base
    # layers included. The top holds only the router's wires and the outline
    # (about 420,000 shapes on D), and KLayout's compiled comparison takes
    # under a second over them, so no per-layer digest is needed. Each
    # sub-cell is compared once, by name, not once per placement.
    diff = db.LayoutDiff()
    differences.attach(diff)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers
    same = diff.compare(base_top, revised_top, flags)
    placed_base, total_base = count_instances(base, base_top, differences.hierarchy["base"])
    placed_revised, total_revised = count_instances(revised, revised_top, differences.hierarchy["revised"])

    failures = list(differences.general)
    instance_lines = pair_instances(differences.removed, differences.added)
    for side in ("base", "revised"):
        only = [name for where, name, kind in differences.cells_only if where == side and kind == "placed"]
        if only:
            failures.append(f"placed cells only in the {side} layout: {len(only)} ({few(only)})")
    if differences.base_layers:
        failures.append("base layers differ: " + ", ".join(
            layer_name(names, *layer) for layer in sorted(differences.base_layers)))
    if instance_lines:
        failures.append(f"placed instances that differ: {len(instance_lines)}")
    if differences.placed_cells:
        failures.append(f"sub-cells that differ: {len(differences.placed_cells)} ({few(sorted(differences.placed_cells))})")
    if not same and not failures and not differences.routing_layers and not differences.cells_only:
        failures.append("the layouts differ in a way that this comparison can't place")

    lines = ["BASE LAYERS OUTSIDE PLACED CELLS"]
    present = set()
    for layout in (base, revised):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    for layer in sorted(present):
        if layer[0] in routing:
            continue
        counts = differences.base_layers.get(layer)
        state = f"{counts['added']} added, {counts['removed']} removed" if counts else "unchanged"
        lines.append(f"  {layer_name(names, *layer):28} {state}")

    lines += ["", "PLACED INSTANCES",
              f"  base: {placed_base} placed and {total_base - placed_base} via instances in the top",
              f"  revised: {placed_revised} placed and {total_revised - placed_revised} via instances in the top"]
    lines += [f"  {line}" for line in instance_lines] or ["  every placed instance unchanged (name, master, place, orientation)"]

    lines += ["", "SUB-CELLS",
              f"  {len(differences.hierarchy['base'].placed)} placed cells and "
              f"{len(differences.hierarchy['base'].wiring)} wiring cells under the top in base"]
    for side, name, kind in differences.cells_only:
        lines.append(f"  {kind} cell {name} only in {side}")
    for cell_name, counts in sorted(differences.placed_cells.items()):
        details = ", ".join(f"{layer_name(names, *what) if isinstance(what, tuple) else what} {change} {count}"
                            for (what, change), count in sorted(counts.items(), key=str))
        lines.append(f"  placed cell {cell_name} differs: {details}")
    for cell_name, counts in sorted(differences.wiring_cells.items()):
        details = ", ".join(f"{layer_name(names, *what) if isinstance(what, tuple) else what} {change} {count}"
                            for (what, change), count in sorted(counts.items(), key=str))
        lines.append(f"  wiring cell {cell_name} differs: {details}")
    if not differences.placed_cells and not any(kind == "placed" for side, name, kind in differences.cells_only):
        lines.append("  every placed cell (standard cells, SRAM and their sub-cells) identical")

    lines += ["", "METAL AND VIA LAYERS THAT DIFFER"]
    masks = set()
    layouts = ((base, base_top), (revised, revised_top))
    for layer in sorted(differences.routing_layers, key=lambda layer: stack_order(names, layer)):
        counts = differences.routing_layers[layer]
        line = f"  {layer_name(names, *layer):28} {counts['added']:8} added {counts['removed']:8} removed"
        name = names.get(layer, f"{layer[0]}/{layer[1]}")
        if layer in differences.inside_wiring_cells:
            line += "   changed inside a via cell"
            changed = True
        elif len(differences.windows[layer]) > XOR_WINDOW_LIMIT:
            # The windowed XOR takes about 20 s per 100,000 differences, and a
            # layer with that many has changed anyway.
            line += f"   XOR skipped, over {XOR_WINDOW_LIMIT} differences"
            changed = True
        else:
            area = changed_area(layouts, layer, differences.windows[layer]) * base.dbu ** 2
            line += f"   XOR {area:.3f} um2"
            changed = area > 0
        lines.append(line)
        if changed and name.split(".")[-1] not in TEXT_PURPOSES:
            masks.add((stack_order(names, layer)[0], name.split(".")[0]))
    if not differences.routing_layers:
        lines.append("  none")
    mask_names = [name for number, name in sorted(masks)]
    lines.append(f"  masks that change: {len(mask_names)}" + (f" ({', '.join(mask_names)})" if mask_names else ""))

    seconds = time.time() - started
    lines[:0] = [
        f"Layer comparison of {arguments.revised} against {arguments.base}, top cell {arguments.top}",
        f"Layer map: {properties_path}",
        "Routing layer numbers: " + ", ".join(str(number) for number in sorted(routing)),
        f"Read in {read_seconds:.1f} s, compared in {seconds - read_seconds:.1f} s",
        "",
    ]
    lines += ["", "RESULT"]
    lines += [f"  {failure}" for failure in failures]
    lines.append("  FAIL" if failures else "  PASS")
    report.write("\n".join(lines) + "\n")

    summary = "FAIL: " + "; ".join(failures) if failures else (
        f"PASS, {len(mask_names)} masks change" + (f" ({', '.join(mask_names)})" if mask_names else ""))
    print(f"layer comparison: {summary} ({seconds:.1f} s)")
    for line in instance_lines[:20]:
        print(f"  {line}")
    return EXIT_DIFFERENT if failures else EXIT_PASS


def main():
    parser = argparse.ArgumentParser(
        description="Compare a metal-only revision's GDS with its base GDS")
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("top")
    parser.add_argument("report")
    parser.add_argument("--layer-properties", help="the kit's .lyp (default: under $PDK_ROOT)")
    arguments = parser.parse_args()

    try:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        report = open(arguments.report, "w")
    except OSError as error:
        print(f"layer comparison: can't run: report {arguments.report}: {error}", file=sys.stderr)
        return EXIT_ERROR
    with report:
        try:
            return compare(arguments, report)
        except CompareError as error:
            message = f"layer comparison: can't run: {error}"
        except Exception as error:
            message = f"layer comparison: can't run: {type(error).__name__}: {error}"
        report.write(message + "\nRESULT\n  FAIL\n")
        print(message, file=sys.stderr)
        return EXIT_ERROR


if __name__ == "__main__":
    sys.exit(main())
