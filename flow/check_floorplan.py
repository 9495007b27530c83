#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

# TARGETS
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_CUTS = ["Via1", "Via2", "Via3", "Via4"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]
SUPPLY_PIN_LAYER = "TopMetal1"
NORTH_PORTS = "pix_in_*"
SOUTH_PORTS = "drop_out_*"
SCAN_CHAINS = 4
PLAIN_FLOPS = ["sg13g2_dfrbp_*", "sg13g2_dfrbpq_*"]
SCAN_FLOPS = ["sg13g2_sdfrbp_*", "sg13g2_sdfrbpq_*"]
SCAN_CHAIN_SPREAD = 0.02

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message, since=None):
    """Print an ok line unless a check failed since the count given."""
    if since is None or len(failures) == since:
        print("ok   " + message)


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"Setting {name} is missing from the environment")
    return value


# LEF
VIA_LAYERS = {}


def read_lef(paths):
    masters = {}
    name = None
    pin = None
    via = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    masters["manufacturing grid"] = float(words[1])
                elif words[0].upper() == "VIA" and len(words) > 1 and name is None:
                    via = words[1]
                    VIA_LAYERS[via] = set()
                elif via and words[0] == "LAYER":
                    VIA_LAYERS[via].add(words[1])
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["rects"].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif name and words[1] == name:
                        name = None
    return masters


# DEF
SECTIONS = {"VIAS", "REGIONS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "GROUPS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}


def def_statements(path):
    """Yield (section, tokens) for every statement of the file."""
    section = None
    tokens = []
    closing = False
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            for token in line.split():
                if closing:
                    closing = False
                    section = None
                    continue
                if not tokens and section and token == "END":
                    closing = True
                    continue
                if not tokens and section is None and token in SECTIONS:
                    section = token
                tokens.append(token)
                if token == ";":
                    yield section, tokens
                    tokens = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "special_vias": set(),
              "blockages": [], "rows": [], "die": None, "dbu": 1000, "regions": {}}
    for section, tokens in def_statements(path):
        if section is None:
            if tokens[0] == "UNITS":
                design["dbu"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif tokens[0] == "ROW":
                x, y, count, step = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])
                design["rows"].append((x, y, x + count * step, tokens[2]))
            continue
        if tokens[0] in SECTIONS:
            continue
        if section == "VIAS":
            if "LAYERS" in tokens:
                index = tokens.index("LAYERS")
                VIA_LAYERS[tokens[1]] = set(tokens[index + 1:index + 4])
            else:
                VIA_LAYERS[tokens[1]] = {tokens[index + 1] for index, token in enumerate(tokens)
                                         if token in ("RECT", "POLYGON")}
        elif section == "COMPONENTS":
            component = {"master": tokens[2], "status": None, "location": None, "orient": None, "halo": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    component["status"] = token
                    component["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                    component["orient"] = tokens[index + 5]
                elif token == "HALO":
                    component["halo"] = [int(value) for value in tokens[index + 1:index + 5]]
            design["components"][tokens[1]] = component
        elif section == "PINS":
            pin = {"net": tokens[4], "direction": None, "layers": [], "location": None, "use": "SIGNAL"}
            for index, token in enumerate(tokens):
                if token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
                elif token == "LAYER":
                    pin["layers"].append(tokens[index + 1])
                elif token in ("PLACED", "FIXED") and pin["location"] is None:
                    pin["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            design["pins"][tokens[1]] = pin
        elif section == "NETS":
            terminals = []
            layers = set()
            index = 2
            while index < len(tokens):
                if tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                    terminals.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                    continue
                if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
                elif tokens[index] in VIA_LAYERS:
                    layers |= VIA_LAYERS[tokens[index]]
                index += 1
            design["nets"][tokens[1]] = {"terminals": terminals, "layers": layers}
        elif section == "SPECIALNETS":
            for index, token in enumerate(tokens):
                # The grid pads its single vias to the minimum area with DRCFILL
                # patches, which belong to the vias, not to a layer of the grid.
                patch = tokens[index + 3:index + 6] == ["+", "SHAPE", "DRCFILL"]
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and tokens[index + 2] != "0" and not patch:
                    design["special_layers"].add(tokens[index + 1])
                elif token in VIA_LAYERS:
                    design["special_vias"] |= VIA_LAYERS[token]
        elif section == "BLOCKAGES":
            if tokens[1] == "PLACEMENT":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                soft = "+ SOFT" in " ".join(tokens) or "+ PARTIAL" in " ".join(tokens)
                design["blockages"].append((numbers[0], numbers[1], numbers[2], numbers[3], soft))
        elif section == "REGIONS":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            design["regions"][tokens[1]] = numbers[:4]
    return design


def core_box(design, masters):
    """The rows span the core, even where macros cut them."""
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    site_height = None
    for master in cells(masters):
        if master["class"].startswith("CORE") and master["size"]:
            site_height = master["size"][1]
            break
    y1 = max(row[1] for row in design["rows"]) + round(site_height * design["dbu"])
    return x0, y0, x1, y1


def cells(masters):
    return [master for name, master in masters.items() if name != "manufacturing grid"]


def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x, y, x + round(width * dbu), y + round(height * dbu)


def covered(box, rectangles):
    """True where the rectangles cover the box, judged on their own grid."""
    xs = sorted({box[0], box[2]} | {value for rect in rectangles for value in (rect[0], rect[2])
                                    if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rect in rectangles for value in (rect[1], rect[3])
                                    if box[1] < value < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(rect[0] <= x0 and x1 <= rect[2] and rect[1] <= y0 and y1 <= rect[3]
                       for rect in rectangles):
                return False
    return True


def utilization(design, masters):
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design["dbu"] ** 2
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"):
            cells += area
    return 100.0 * (cells + macros) / core_area, cells


# CHECKS
def check_outline(design, masters):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    if width <= height:
        fail(f"long edges of the die run north-south ({width / 1000:.1f} x {height / 1000:.1f} um)")
    elif abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        fail(f"die aspect ratio {ratio:.3f}, target {ASPECT_RATIO}")
    else:
        passed(f"die {width / design['dbu']:.2f} x {height / design['dbu']:.2f} um, aspect ratio {ratio:.3f}")


def check_utilization(design, masters, label):
    value, cells = utilization(design, masters)
    message = f"utilization {label}: {value:.1f} % (standard cells {cells:.0f} um2)"
    if abs(value - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(message + f", target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    else:
        passed(message)


def find_macros(design, masters):
    pattern = setting("MACRO_MASTER")
    columns = int(setting("MACRO_COLUMNS"))
    banks = {}
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK") and \
                not fnmatch.fnmatch(component["master"], pattern):
            fail(f"macro {name} is a {component['master']}, not a {pattern}")
            continue
        if not fnmatch.fnmatch(component["master"], pattern):
            continue
        match = re.search(r"p([01])[^0-9a-zA-Z]*b([0-9]+)", name)
        if not match or int(match.group(2)) >= columns:
            fail(f"macro {name} has no buffer and bank of {columns} columns in its name")
            continue
        banks[(int(match.group(1)), int(match.group(2)))] = (name, component)
    if len(banks) != 2 * columns:
        fail(f"{len(banks)} line-buffer macros found, {2 * columns} expected")
    return banks


def column_sides(columns):
    """West and east columns, and the pairs of neighbours on each side."""
    half = columns // 2
    west = list(range(half))
    east = list(range(half, columns))
    neighbors = [(column, column + 1) for side in (west, east) for column in side[:-1]]
    return west, east, neighbors


def check_macros(design, masters, banks, core):
    start = len(failures)
    dbu = design["dbu"]
    grid = round(masters["manufacturing grid"] * dbu)
    gap_limit = round(float(setting("MACRO_GAP")) * dbu)
    boxes = {}
    for (buffer, column), (name, component) in sorted(banks.items()):
        master = masters[component["master"]]
        pins = [rect for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        pins_at_bottom = all(rect[1] < 1.0 for rect in pins)
        if not pins_at_bottom:
            fail(f"signal pins of {component['master']} are not all on its bottom edge")
        box = box_of(component, masters, dbu)
        boxes[(buffer, column)] = box
        wanted = "N" if buffer == 0 else "FS"
        if component["orient"] != wanted:
            fail(f"{name} is {component['orient']}, wanted {wanted} so its pins face the band")
        if component["status"] != "FIXED":
            fail(f"{name} is not fixed")
        if box[0] % grid or box[1] % grid:
            fail(f"{name} is off the manufacturing grid")
        if buffer == 0 and box[3] != core[3]:
            fail(f"{name} is not flush with the north core edge")
        if buffer == 1 and box[1] != core[1]:
            fail(f"{name} is not flush with the south core edge")
        if component["halo"] is None or min(component["halo"]) < round(float(setting("MACRO_HALO")) * dbu):
            fail(f"{name} has no halo of {setting('MACRO_HALO')} um")
    columns = int(setting("MACRO_COLUMNS"))
    if len(boxes) != 2 * columns or columns % 2:
        return boxes
    west_side, east_side, neighbors = column_sides(columns)
    for column in range(columns):
        if boxes[(0, column)][0] != boxes[(1, column)][0]:
            fail(f"bank {column} of P0 is not directly above bank {column} of P1")
    for buffer in (0, 1):
        row = [boxes[(buffer, column)] for column in range(columns)]
        if row[0][0] != core[0]:
            fail(f"bank 0 of P{buffer} is not flush with the west core edge")
        if row[-1][2] != core[2]:
            fail(f"bank {columns - 1} of P{buffer} is not flush with the east core edge")
        for west, east in neighbors:
            gap = row[east][0] - row[west][2]
            if gap < 0 or gap > gap_limit:
                fail(f"gap of {gap / dbu:.2f} um between banks {west} and {east} of P{buffer}")
        channel = (row[east_side[0]][0] - row[west_side[-1]][2]) / dbu
        if channel < float(setting("MIN_CHANNEL")):
            fail(f"center channel of P{buffer} is {channel:.2f} um, under {setting('MIN_CHANNEL')} um")
        else:
            passed(f"center channel of P{buffer}: {channel:.2f} um")
    passed("macro orientations, positions, columns and grid", start)
    return boxes


def check_keepouts(design, masters, boxes):
    start = len(failures)
    dbu = design["dbu"]
    hard = [blockage[:4] for blockage in design["blockages"] if not blockage[4]]
    for key, box in sorted(boxes.items()):
        if not covered(box, hard):
            fail(f"no hard placement blockage covers bank {key[1]} of P{key[0]}")
    for buffer in (0, 1):
        for west, east in column_sides(int(setting("MACRO_COLUMNS")))[2]:
            if (buffer, west) not in boxes or (buffer, east) not in boxes:
                continue
            left = boxes[(buffer, west)][2]
            right = boxes[(buffer, east)][0]
            if right > left:
                gap = (left, boxes[(buffer, west)][1], right, boxes[(buffer, west)][3])
                if not covered(gap, hard):
                    fail(f"gap between banks {west} and {east} of P{buffer} is not blocked")
    halo = round(float(setting("MACRO_HALO")) * dbu)
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["location"] is None:
            continue
        cell = box_of(component, masters, dbu)
        for box in boxes.values():
            if (cell[0] < box[2] + halo and box[0] - halo < cell[2] and
                    cell[1] < box[3] + halo and box[1] - halo < cell[3]):
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies within a macro or its halo")
    if intruders > 5:
        fail(f"{intruders} cells in all lie within a macro or its halo")
    passed("keep-outs: blockages on the macros and in their gaps, halos clear of cells", start)


def check_pins(design, boxes, core):
    start = len(failures)
    die = design["die"]
    north = [box for key, box in boxes.items() if key[0] == 0]
    south = [box for key, box in boxes.items() if key[0] == 1]
    channel = (max(box[2] for box in north if box[2] < (core[0] + core[2]) / 2),
               min(box[0] for box in north if box[0] > (core[0] + core[2]) / 2))
    if os.environ.get("PIN_SPAN"):
        middle = (core[0] + core[2]) / 2
        span = float(setting("PIN_SPAN")) / 2 * design["dbu"]
        channel = (max(channel[0], middle - span), min(channel[1], middle + span))
    band = (max(box[3] for box in south), min(box[1] for box in north))
    counts = {"north": 0, "south": 0, "west": 0}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != SUPPLY_PIN_LAYER for layer in pin["layers"]):
                fail(f"supply pin {name} is not on {SUPPLY_PIN_LAYER}")
            continue
        if pin["location"] is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} is on {layer}")
        if fnmatch.fnmatch(name, NORTH_PORTS):
            side = "north"
            good = y >= die[3] - 1000 and channel[0] <= x <= channel[1]
        elif fnmatch.fnmatch(name, SOUTH_PORTS):
            side = "south"
            good = y <= die[1] + 1000 and channel[0] <= x <= channel[1]
        else:
            side = "west"
            good = x <= die[0] + 1000 and band[0] <= y <= band[1]
        if not good:
            fail(f"pin {name} at ({x / 1000:.2f}, {y / 1000:.2f}) is not on the {side} edge where it belongs")
        counts[side] += 1
    passed(f"pins by side: {counts['north']} north, {counts['south']} south, {counts['west']} west", start)


def check_layers(design):
    start = len(failures)
    for layer in (setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER"),
                  setting("IO_PLACER_H"), setting("IO_PLACER_V")):
        if layer not in SIGNAL_LAYERS:
            fail(f"setting names signal layer {layer}")
    wires = set()
    for net in design["nets"].values():
        wires |= net["layers"]
    for layer in sorted(wires - set(SIGNAL_LAYERS) - set(SIGNAL_CUTS)):
        fail(f"signal wires on {layer}")
    for layer in sorted(design["special_layers"] - set(SUPPLY_LAYERS)):
        fail(f"supply wires on {layer}")
    for layer in sorted(design["special_vias"] & set(CHIP_LAYERS)):
        fail(f"supply vias reach {layer}")
    passed(f"routing layers: signals on {', '.join(sorted(wires)) or 'no wires yet'},"
           f" supply on {', '.join(sorted(design['special_layers']))}", start)


def check_scan(design, masters):
    start = len(failures)
    components = design["components"]

    # Spare flops, with their clock tied low, stay off the chains
    spare_prefix = os.environ.get("SPARE_PREFIX", "")
    registers = {name: component for name, component in components.items()
                 if not (spare_prefix and name.startswith(spare_prefix))}
    plain = [name for name, component in registers.items()
             if any(fnmatch.fnmatch(component["master"], pattern) for pattern in PLAIN_FLOPS)]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    flops = {name for name, component in registers.items()
             if any(fnmatch.fnmatch(component["master"], pattern) for pattern in SCAN_FLOPS)}

    # Connectivity by pin
    net_of = {}
    loads = {}
    driver = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["terminals"]:
            net_of[(instance, pin)] = net_name
            if instance == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    driver[net_name] = (instance, pin)
                else:
                    loads.setdefault(net_name, []).append((instance, pin))
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net_name] = (instance, pin)
            else:
                loads.setdefault(net_name, []).append((instance, pin))

    def fanout(net):
        """Pins that a net reaches through buffers and inverters, with the number of inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = "" if instance == "PIN" else components[instance]["master"]
                if "_buf_" in master:
                    pending.append((net_of.get((instance, "X")), inversions))
                elif "_inv_" in master:
                    pending.append((net_of.get((instance, "Y")), inversions + 1))
                else:
                    found.append((instance, pin, inversions))
        return found

    enabled = {instance for instance, pin, inversions in fanout(net_of.get(("PIN", setting("SCAN_ENABLE"))))
               if pin == "SCE" and inversions % 2 == 0}
    loose = sorted(flops - enabled)
    if loose:
        fail(f"{len(loose)} scan enables are not on {setting('SCAN_ENABLE')}, such as {loose[0]}")

    def clock_edge(flop):
        inverted = False
        net = net_of.get((flop, "CLK"))
        while net in driver:
            instance, pin = driver[net]
            if instance == "PIN":
                return pin, inverted
            master = components[instance]["master"]
            if "_inv_" in master:
                inverted = not inverted
                net = net_of.get((instance, "A"))
            elif "_buf_" in master:
                net = net_of.get((instance, "A"))
            elif "lgcp" in master:
                net = net_of.get((instance, "CLK"))
            else:
                return None, inverted
        return None, inverted

    def next_elements(net):
        """Scan inputs, lockup latch inputs and ports that a net reaches."""
        found = []
        for instance, pin, inversions in fanout(net):
            if instance == "PIN":
                found.append((instance, pin))
            elif pin == "SCD" and instance in flops:
                found.append((instance, pin))
            elif components[instance]["master"] == setting("SCAN_LOCKUP_CELL") and pin == "D":
                found.append((instance, pin))
        return found

    scan_out = setting("SCAN_OUT")
    chains = []
    for chain in range(SCAN_CHAINS):
        order = []
        net = net_of.get(("PIN", f"{setting('SCAN_IN')}[{chain}]"))
        while True:
            targets = [target for target in next_elements(net)
                       if target[0] != "PIN" or target[1].startswith(scan_out + "[")]
            if len(targets) != 1:
                fail(f"chain {chain} branches or stops after {len(order)} elements")
                break
            instance, pin = targets[0]
            if instance == "PIN":
                if pin != f"{scan_out}[{chain}]":
                    fail(f"chain {chain} ends at {pin}")
                break
            if instance in order:
                fail(f"chain {chain} loops at {instance}")
                break
            order.append(instance)
            net = net_of.get((instance, "Q"))
        chains.append(order)

    stitched = [instance for order in chains for instance in order if instance in flops]
    if not any(chains):
        fail("scan chains are not stitched")
        return
    if len(stitched) != len(flops) or len(set(stitched)) != len(flops):
        fail(f"{len(set(stitched))} of {len(flops)} scan flops are on the chains")
    lengths = [sum(1 for instance in order if instance in flops) for order in chains]
    if max(lengths) - min(lengths) > max(2, SCAN_CHAIN_SPREAD * max(lengths)):
        fail(f"scan chains are not balanced: {lengths}")

    tail_clock = setting("SCAN_TAIL_CLOCK")
    for index, order in enumerate(chains):
        edges = []
        for instance in order:
            if instance in flops:
                port, inverted = clock_edge(instance)
                if port is None:
                    fail(f"clock of {instance} is not traced to a port")
                edges.append("tail" if port == tail_clock else ("falling" if inverted else "rising"))
            else:
                edges.append("latch")
        text = "".join({"falling": "f", "rising": "r", "latch": "l", "tail": "t"}[edge] for edge in edges)
        if not re.fullmatch(r"f*r*(lt+)?", text):
            runs = re.sub(r"(.)\1*", lambda match: f"{match.group(1)}{len(match.group(0))} ", text)
            fail(f"chain {index} is out of order (f falling, r rising, l lockup, t tail clock): {runs}")
        if order and fnmatch.fnmatch(order[-1], setting("SCAN_NOT_LAST")):
            fail(f"chain {index} ends on {order[-1]}")
    tails = [index for index, order in enumerate(chains) if any(
        instance in flops and clock_edge(instance)[0] == tail_clock for instance in order)]
    if len(tails) > 1:
        fail(f"{tail_clock} flops are on chains {tails}, not on one")
    passed(f"scan chains of {lengths} flops, {len(flops)} scan flops, tail clock on chain {tails}", start)


def main():
    parser = argparse.ArgumentParser(description="Checks a placed layout against the floorplan and scan targets.")
    parser.add_argument("placed", help="DEF after detailed placement")
    parser.add_argument("--global-placement", help="DEF after global placement, for the plan's utilization")
    arguments = parser.parse_args()

    lefs = [setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split()
    masters = read_lef(lefs)
    design = read_def(arguments.placed)
    core = core_box(design, masters)

    if float(setting("CORE_UTILIZATION")) != UTILIZATION:
        fail(f"CORE_UTILIZATION is {setting('CORE_UTILIZATION')}, target {UTILIZATION}")
    if float(setting("DIE_ASPECT_RATIO")) != ASPECT_RATIO:
        fail(f"DIE_ASPECT_RATIO is {setting('DIE_ASPECT_RATIO')}, target {ASPECT_RATIO}")
    check_outline(design, masters)
    if arguments.global_placement:
        check_utilization(read_def(arguments.global_placement), masters, "after global placement")
        print(f"     utilization as placed: {utilization(design, masters)[0]:.1f} %")
    else:
        check_utilization(design, masters, "as placed")
    banks = find_macros(design, masters)
    boxes = check_macros(design, masters, banks, core)
    check_keepouts(design, masters, boxes)
    check_pins(design, boxes, core)
    check_layers(design)
    check_scan(design, masters)

    if failures:
        print(f"{len(failures)} floorplan checks failed")
        return 1
    print("Floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
