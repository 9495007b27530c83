#!/usr/bin/env python3
import argparse
import collections
import re
import sys

GRID_LAYERS = ["Metal5", "TopMetal1"]
PLURALS = {"flip-flop": "flip-flops", "latch": "latches", "clock gate": "clock gates"}


class LayoutError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    master = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    classes[master] = ""
                elif master and words[0] == "CLASS" and not classes[master]:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "END" and words[1:2] == [master]:
                    master = None
    return classes


def read_sequential_cells(paths):
    """Cells of the Liberty files that hold state: flip-flops, latches and clock gates."""
    kinds = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\bff\s*\(", body) or re.search(r"\bff_bank\s*\(", body):
                kinds[name] = "flip-flop"
            elif re.search(r"\blatch\s*\(", body) or re.search(r"\blatch_bank\s*\(", body):
                kinds[name] = "latch"
            elif re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kinds[name] = "clock gate"
    return kinds


def statements(lines):
    tokens = []
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        for token in line.split():
            tokens.append(token)
            if token == ";":
                yield tokens
                tokens = []
    if tokens:
        raise LayoutError("statement without its closing semicolon")


def section_lines(lines, name):
    for line in lines:
        if line.startswith("END " + name) or line.strip() == "END " + name:
            return
        yield line
    raise LayoutError(f"section {name} has no END")


def read_components(tokens_list):
    components = {}
    for tokens in tokens_list:
        if tokens[0] != "-" or len(tokens) < 3:
            raise LayoutError(f"unread component statement: {' '.join(tokens[:8])}")
        component = {"master": tokens[2], "status": None, "location": None, "orient": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                component["status"] = token
                component["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                component["orient"] = tokens[index + 5]
        components[tokens[1]] = component
    return components


def via_layers(tokens_list):
    layers = {}
    for tokens in tokens_list:
        if tokens[0] != "-":
            continue
        if "LAYERS" in tokens:
            index = tokens.index("LAYERS")
            layers[tokens[1]] = set(tokens[index + 1:index + 4])
        else:
            layers[tokens[1]] = {tokens[index + 1] for index, token in enumerate(tokens)
                                 if token in ("RECT", "POLYGON")}
    return layers


def wire_segments(tokens):
    """Split one special net into its wiring segments, each its layer, its width (or RECT or
    POLYGON) and the rest of its tokens."""
    segments = []
    current = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+" and following in ("ROUTED", "FIXED", "COVER"):
            current = []
            segments.append(current)
            index += 2
            continue
        if token == "+" and following == "SHIELD":
            current = []
            segments.append(current)
            index += 3
            continue
        if token == "+" and following in ("RECT", "POLYGON"):
            current = [tokens[index + 2], following]
            segments.append(current)
            index += 3
            continue
        if token == "NEW" and current is not None:
            current = []
            segments.append(current)
            index += 1
            continue
        if token == "+" and following not in ("SHAPE", "MASK", "STYLE"):
            current = None
        elif current is not None and token != ";":
            current.append(token)
        index += 1
    return segments


def canonical(segment):
    """Layer, width, options, and points with each '*' written out, then any via."""
    layer, width = segment[0], segment[1]
    options = []
    points = []
    vias = []
    previous = None
    index = 2
    while index < len(segment):
        token = segment[index]
        if token == "+" and index + 2 < len(segment):
            options.append(" ".join(segment[index + 1:index + 3]))
            index += 3
            continue
        if token == "(":
            close = segment.index(")", index)
            values = segment[index + 1:close]
            if previous is None and "*" in values[:2]:
                raise LayoutError("a wire's first point refers to no earlier one")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            points.append((x, y) + tuple(values[2:]))
            index = close + 1
            continue
        vias.append(token)
        index += 1
    return layer, width, " ".join(options), tuple(points), tuple(vias)


def read_layout(path, grid_layers):
    try:
        with open(path) as text:
            lines = iter(text.readlines())
    except OSError as error:
        raise LayoutError(f"cannot read: {error.strerror}")

    layout = {"dbu": None, "die": None, "components": None, "grid": collections.Counter()}
    vias = {}
    special = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) > 3:
            layout["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            layout["die"] = " ".join(words[1:])
        elif words[0] == "VIAS":
            vias = via_layers(statements(section_lines(lines, "VIAS")))
        elif words[0] == "COMPONENTS":
            layout["components"] = read_components(statements(section_lines(lines, "COMPONENTS")))
        elif words[0] == "SPECIALNETS":
            special = list(statements(section_lines(lines, "SPECIALNETS")))

    if layout["dbu"] is None or layout["die"] is None:
        raise LayoutError("no UNITS or DIEAREA, so not a DEF")
    if not layout["components"]:
        raise LayoutError("no components")
    if not special:
        raise LayoutError("no special nets")

    # Wires on the grid layers, and every via that lands on one of them
    for tokens in special:
        net = tokens[1]
        for segment in wire_segments(tokens):
            if len(segment) < 2:
                raise LayoutError(f"unread wiring of special net {net}")
            layer, width, shape, points, via_names = canonical(segment)
            touched = {layer} if not via_names else set()
            for via in via_names:
                touched |= vias.get(via, {layer})
            if touched & set(grid_layers):
                layout["grid"][(net, layer, width, shape, points, via_names)] += 1
    if not layout["grid"]:
        raise LayoutError(f"no special wiring on {' or '.join(grid_layers)}")
    return layout


def describe(component):
    x, y = component["location"] or (None, None)
    return f"{component['master']} at ({x}, {y}) {component['orient']}"


def compare_instances(label, names, start, final, attributes, differences):
    count = 0
    for name in sorted(names):
        before = start["components"][name]
        after = final["components"].get(name)
        if after is None:
            differences.append(f"{label} {name} ({describe(before)}) is missing")
            count += 1
        elif any(before[key] != after[key] for key in attributes):
            differences.append(f"{label} {name} was {describe(before)}, is {describe(after)}")
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(
        description="Compares the frozen parts of two DEFs: macros, registers and the upper supply straps.")
    parser.add_argument("start", help="DEF of the frozen layout")
    parser.add_argument("final", help="DEF of the layout after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the masters' classes")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that tell registers apart")
    parser.add_argument("--layers", nargs="+", default=GRID_LAYERS, help="supply layers held unchanged")
    parser.add_argument("--show", type=int, default=10, help="differences printed of each kind")
    arguments = parser.parse_args()

    classes = read_lef_classes(arguments.lef)
    kinds = read_sequential_cells(arguments.liberty)
    if not kinds:
        print("FAIL the Liberty files name no flip-flop or latch")
        return 1

    layouts = {}
    for role, path in (("start", arguments.start), ("final", arguments.final)):
        try:
            layouts[role] = read_layout(path, arguments.layers)
        except LayoutError as error:
            print(f"FAIL {role} layout {path}: {error}")
            return 1
        except (ValueError, IndexError) as error:
            print(f"FAIL {role} layout {path}: unparsed statement ({error})")
            return 1
    start, final = layouts["start"], layouts["final"]
    print(f"start: {arguments.start}")
    print(f"final: {arguments.final}")

    failures = []
    if start["dbu"] != final["dbu"] or start["die"] != final["die"]:
        failures.append(f"units or die differ ({start['dbu']} {start['die']} against {final['dbu']} {final['die']})")

    # Masters unknown to the LEF would hide a macro
    unknown = sorted({component["master"] for layout in (start, final)
                      for component in layout["components"].values() if component["master"] not in classes})
    if unknown:
        failures.append(f"masters missing from the LEF files: {', '.join(unknown[:5])}")

    # MACROS
    def macros(layout):
        return {name for name, component in layout["components"].items()
                if classes.get(component["master"], "").startswith("BLOCK")}

    start_macros, final_macros = macros(start), macros(final)
    if not start_macros:
        failures.append("the start layout has no macros")
    differences = []
    changed = compare_instances("macro", start_macros, start, final, ("master", "location", "orient"), differences)
    for name in sorted(final_macros - start_macros):
        differences.append(f"macro {name} ({describe(final['components'][name])}) is new")
        changed += 1
    print(f"macros: {len(start_macros)} in start, {len(final_macros)} in final, {changed} moved, turned, "
          f"swapped, removed or added")
    for line in differences[:arguments.show]:
        print("  " + line)
    if changed:
        failures.append(f"{changed} macros differ")

    # REGISTERS
    def registers(layout):
        return {name: kinds[component["master"]] for name, component in layout["components"].items()
                if component["master"] in kinds}

    start_registers, final_registers = registers(start), registers(final)
    counts = collections.Counter(start_registers.values())
    if not counts["flip-flop"]:
        failures.append("the start layout has no flip-flops")
    differences = []
    changed = compare_instances("register", start_registers, start, final, ("master", "location", "orient"),
                                differences)
    for name in sorted(set(final_registers) - set(start_registers)):
        differences.append(f"register {name} ({describe(final['components'][name])}) is new")
        changed += 1
    print(f"registers: {len(start_registers)} in start "
          f"({', '.join(f'{count} {kind if count == 1 else PLURALS[kind]}' for kind, count in sorted(counts.items()))}), "
          f"{len(final_registers)} in final, {changed} moved, resized, removed or added")
    for line in differences[:arguments.show]:
        print("  " + line)
    if changed:
        failures.append(f"{changed} registers differ")

    # GRID
    missing = start["grid"] - final["grid"]
    added = final["grid"] - start["grid"]
    kinds_of_shape = collections.Counter("vias" if key[5] else f"{key[1]} wires" for key in start["grid"].elements())
    print(f"grid on {', '.join(arguments.layers)}: {sum(start['grid'].values())} shapes in start "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds_of_shape.items()))}), "
          f"{sum(final['grid'].values())} in final, {sum(missing.values())} missing, {sum(added.values())} new")
    for label, shapes in (("missing", missing), ("new", added)):
        for key in sorted(shapes)[:arguments.show]:
            net, layer, width, shape, points, via_names = key
            where = " ".join(f"({' '.join(str(value) for value in point)})" for point in points)
            print(f"  {label}: {net} {layer} {width} {shape} {where} {' '.join(via_names)}".rstrip())
    if missing or added:
        failures.append(f"the grid differs in {sum(missing.values()) + sum(added.values())} shapes")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS macros, registers and grid are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
