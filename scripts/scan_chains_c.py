#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

sys.dont_write_bytecode = True
from xcheck_bench import top_ports

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
LIBERTY_TOKEN = re.compile(r'"[^"]*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


class NetlistError(Exception):
    pass


# LIBERTY
def read_directions(paths):
    """Direction of every pin and bus of each cell, from the groups directly under the cell."""
    directions = {}
    for path in paths:
        with open(path) as liberty:
            tokens = [token for token in LIBERTY_TOKEN.findall(liberty.read()) if not token.startswith("/*")]
        stack = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "{":
                kind, name = "", ""
                close = index - 1
                if close >= 0 and tokens[close] == ")":
                    open_at = close
                    while open_at > 0 and tokens[open_at] != "(":
                        open_at -= 1
                    kind = tokens[open_at - 1]
                    name = " ".join(tokens[open_at + 1:close]).strip('"')
                stack.append((kind, name))
            elif token == "}":
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                stack.pop()
            elif token == "direction" and index + 2 < len(tokens) and tokens[index + 1] == ":":
                if len(stack) >= 2 and stack[-2][0] == "cell" and stack[-1][0] in ("pin", "bus"):
                    directions.setdefault(stack[-2][1], {})[stack[-1][1]] = tokens[index + 2].strip('"')
            index += 1
    if not directions:
        raise NetlistError("the Liberty files give no pin directions")
    return directions


# NETLIST
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top, directions):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    match = re.search(r"\bmodule\s+" + top + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise NetlistError(f"no module {top} in {path}")
    body = match.group(1)
    ports = top_ports([path], top)
    port_bits = {}
    for direction, name, width in ports:
        for bit in range(width):
            port_bits[f"{name}[{bit}]" if width > 1 else name] = direction

    cells = {}
    drivers = {}
    loads = {}
    declarations = ("input", "output", "inout", "wire", "assign", "module")
    for master, instance, connections in INSTANCE.findall(body):
        if master in declarations:
            continue
        if master not in directions:
            raise NetlistError(f"cell {master} of {net_name(instance)} is in none of the Liberty files")
        name = net_name(instance)
        pins = {}
        for pin, nets in CONNECTION.findall(connections):
            members = [net_name(net) for net in nets.strip("{}").split(",")] if nets.startswith("{") \
                else [net_name(nets)]
            pins[pin] = members
            direction = directions[master].get(pin)
            for net in members:
                if not net:
                    continue
                if direction == "output":
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                elif direction == "input":
                    loads.setdefault(net, []).append((name, pin))
        cells[name] = {"master": master, "pins": pins}
    if not cells:
        raise NetlistError(f"no cell instances in {path}")
    return {"cells": cells, "drivers": drivers, "loads": loads, "ports": port_bits}


# CLOCKS
def trace_clock(netlist, net, gate_pins):
    """Clock port that reaches a net, and whether it arrives inverted."""
    inverted = False
    seen = set()
    while net not in netlist["ports"]:
        if net in seen or net not in netlist["drivers"]:
            return None, inverted
        seen.add(net)
        instance, pin = netlist["drivers"][net]
        cell = netlist["cells"][instance]
        inputs = [name for name in cell["pins"] if name in gate_pins]
        if not inputs:
            inputs = [name for name in cell["pins"]
                      if netlist["directions"][cell["master"]].get(name) == "input"]
        if len(inputs) != 1:
            return None, inverted
        if fnmatch.fnmatch(cell["master"], "*_inv_*"):
            inverted = not inverted
        net = cell["pins"][inputs[0]][0]
    return net, inverted


# CHAINS
def next_elements(netlist, net, through, lockup, scan_out):
    """Scan inputs, lockup latch inputs and scan outputs that a net reaches through buffers and
    inverters, each with the number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith(scan_out + "[") and net in netlist["ports"]:
            found.append(("PORT", net, inversions))
        for instance, pin in netlist["loads"].get(net, []):
            master = netlist["cells"][instance]["master"]
            if pin == "SCD" and "SCD" in netlist["directions"][master]:
                found.append((instance, pin, inversions))
            elif master == lockup and pin == "D":
                found.append((instance, pin, inversions))
            elif any(fnmatch.fnmatch(master, pattern) for pattern in through):
                inverted = fnmatch.fnmatch(master, "*_inv_*")
                for name, nets in netlist["cells"][instance]["pins"].items():
                    if netlist["directions"][master].get(name) == "output":
                        pending.extend((output, inversions + inverted) for output in nets)
    return found


def trace_chains(netlist, count, scan_in, scan_out, through, lockup):
    chains = []
    inverted_links = []
    problems = []
    for chain in range(count):
        order = []
        inverted_links.append(0)
        net = f"{scan_in}[{chain}]"
        if net not in netlist["ports"]:
            problems.append(f"chain {chain}: no port {net}")
            chains.append(order)
            continue
        while True:
            targets = next_elements(netlist, net, through, lockup, scan_out)
            if len(targets) != 1:
                where = f"after {order[-1]}" if order else f"at {scan_in}[{chain}]"
                shown = ", ".join(f"{instance}/{pin}" for instance, pin, inversions in targets[:4]) or "nothing"
                problems.append(f"chain {chain} reaches {len(targets)} scan inputs {where} ({shown})")
                break
            instance, pin, inversions = targets[0]
            inverted_links[-1] += inversions % 2
            if instance == "PORT":
                if pin != f"{scan_out}[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if instance in order:
                problems.append(f"chain {chain} loops at {instance}")
                break
            order.append(instance)
            outputs = [nets[0] for name, nets in netlist["cells"][instance]["pins"].items()
                       if name == "Q"]
            if not outputs:
                problems.append(f"chain {chain}: {instance} has no Q connection")
                break
            net = outputs[0]
        chains.append(order)
        if inverted_links[-1] % 2:
            problems.append(f"chain {chain} inverts its data {inverted_links[-1]} times, "
                            f"so scan_out gives the complement of scan_in")
    return chains, inverted_links, problems


def describe_chain(netlist, order, lockup, gate_pins):
    """Clock port, edge and kind of each element of one chain."""
    elements = []
    for instance in order:
        cell = netlist["cells"][instance]
        if cell["master"] == lockup:
            gate = cell["pins"].get("GATE_N", [""])[0]
            port, inverted = trace_clock(netlist, gate, gate_pins)
            elements.append({"name": instance, "kind": "latch", "clock": port, "inverted": inverted})
        else:
            clock_net = cell["pins"].get("CLK", [""])[0]
            port, inverted = trace_clock(netlist, clock_net, gate_pins)
            elements.append({"name": instance, "kind": "flop", "clock": port, "inverted": inverted})
    return elements


def check_clocks(index, elements, not_last):
    """Problems of one chain's clocking, the clock changes and each lockup latch's position."""
    problems = []
    changes = []
    latches = []
    previous = None
    previous_number = None
    position = 0
    for number, element in enumerate(elements):
        if element["clock"] is None:
            problems.append(f"chain {index}: clock of {element['name']} is not traced to a port")
            continue
        if element["kind"] == "latch":
            latches.append((number, position, element))
            continue
        position += 1
        if previous is not None and element["clock"] != previous["clock"]:
            changes.append((previous, element, elements[previous_number + 1:number]))
        previous = element
        previous_number = number

    for before, after, between in changes:
        where = f"{before['clock']} to {after['clock']} between {before['name']} and {after['name']}"
        if len(between) != 1 or between[0]["kind"] != "latch":
            problems.append(f"chain {index}: clock change from {where} without a lockup latch")
        elif between[0]["clock"] != before["clock"] or between[0]["inverted"] != before["inverted"]:
            problems.append(f"chain {index}: lockup latch {between[0]['name']} is gated by "
                            f"{'inverted ' if between[0]['inverted'] else ''}{between[0]['clock']}, "
                            f"not by the clock of {before['name']}")
    if len(changes) > 1:
        problems.append(f"chain {index}: {len(changes)} clock changes")
    changed_at = {id(between[0]) for before, after, between in changes if len(between) == 1}
    for number, position, latch in latches:
        if id(latch) not in changed_at:
            problems.append(f"chain {index}: lockup latch {latch['name']} after flop {position} "
                            f"is at no clock change")

    # Falling-edge flops head each clock's run, so the only edge change
    # within one clock is from falling to rising.
    letters = "".join("l" if element["kind"] == "latch" else ("f" if element["inverted"] else "r")
                      for element in elements)
    if not re.fullmatch(r"f*r*(lr+)?", letters):
        runs = re.sub(r"(.)\1*", lambda match: f"{match.group(1)}{len(match.group(0))} ", letters).strip()
        problems.append(f"chain {index} is out of order (f falling, r rising, l lockup): {runs}")
    if elements and fnmatch.fnmatch(elements[-1]["name"], not_last):
        problems.append(f"chain {index} ends on {elements[-1]['name']}")
    return problems, changes, latches


# REFERENCE
def compare_order(index, order, reference, lockup_names):
    """Registers added to a chain, with their position and neighbours, and any other change of order."""
    problems = []
    known = set(reference)
    kept = [name for name in order if name in known]
    if kept != reference:
        missing = [name for name in reference if name not in set(order)]
        if missing:
            problems.append(f"chain {index}: {len(missing)} elements of the reference are missing, "
                            f"{missing[0]} first")
        else:
            first = next(number for number, (a, b) in enumerate(zip(kept, reference)) if a != b)
            problems.append(f"chain {index}: the reference's order changes at element {first + 1} "
                            f"({reference[first]})")
    added = []
    position = 0
    for number, name in enumerate(order):
        if name not in lockup_names:
            position += 1
        if name not in known:
            added.append((position, name, order[number - 1] if number else "scan_in"))
    return problems, added


def main():
    parser = argparse.ArgumentParser(
        description="Traces the scan chains of a netlist and checks where they change clock.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell of the netlist")
    parser.add_argument("--top", default="regulus_ht")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--lockup-cell", default="sg13g2_dllrq_1")
    parser.add_argument("--through", nargs="+", default=["sg13g2_buf_*", "sg13g2_dlygate*", "sg13g2_inv_*"],
                        help="cells that a chain link may pass: buffers, delay cells and inverters")
    parser.add_argument("--gate-pins", nargs="+", default=["CLK", "GATE_N"],
                        help="clock input of a cell with more than one input on a clock path")
    parser.add_argument("--not-last", default="*sync*stage1*", help="registers that must not end a chain")
    parser.add_argument("--leave-out", default="", metavar="PREFIX",
                        help="name prefix of spare flops, which stay off the chains")
    parser.add_argument("--add-back", nargs="*", default=[], metavar="NAME",
                        help="spare flops that an ECO put on a chain, which count again")
    parser.add_argument("--reference", help="netlist whose chains, less the added registers, the chains must equal")
    parser.add_argument("--report", required=True, help="chain lengths, as the stitching stage prints them")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.liberty)
        layouts = [("netlist", arguments.netlist)]
        if arguments.reference:
            layouts.append(("reference", arguments.reference))
        traced = {}
        for role, path in layouts:
            netlist = read_netlist(path, arguments.top, directions)
            netlist["directions"] = directions
            chains, inverted_links, problems = trace_chains(netlist, arguments.chains, arguments.scan_in,
                                                            arguments.scan_out, arguments.through,
                                                            arguments.lockup_cell)
            traced[role] = (netlist, chains, inverted_links, problems)
    except (OSError, NetlistError) as error:
        print(f"FAIL {error}")
        return 1

    netlist, chains, inverted_links, failures = traced["netlist"]
    failures = list(failures)
    scan_flops = {name for name, cell in netlist["cells"].items()
                  if "SCD" in directions[cell["master"]] and cell["master"] != arguments.lockup_cell
                  and (name in arguments.add_back
                       or not (arguments.leave_out and name.startswith(arguments.leave_out)))}
    stitched = [name for order in chains for name in order if name in scan_flops]
    print(f"netlist: {arguments.netlist}")
    if len(stitched) != len(scan_flops) or len(set(stitched)) != len(stitched):
        loose = sorted(scan_flops - set(stitched))
        failures.append(f"{len(set(stitched))} of {len(scan_flops)} scan flops are on the chains"
                        + (f", {loose[0]} is not" if loose else ""))

    lines = []
    lockup_names = {name for name, cell in netlist["cells"].items() if cell["master"] == arguments.lockup_cell}
    with_change = []
    for index, order in enumerate(chains):
        elements = describe_chain(netlist, order, arguments.lockup_cell, arguments.gate_pins)
        problems, changes, latches = check_clocks(index, elements, arguments.not_last)
        failures += problems
        flops = [element for element in elements if element["kind"] == "flop"]
        falling = 0
        for element in flops:
            if not element["inverted"]:
                break
            falling += 1
        clocks = []
        for element in flops:
            if not clocks or clocks[-1][0] != element["clock"]:
                clocks.append([element["clock"], 0])
            clocks[-1][1] += 1
        print(f"chain {index}: {len(flops)} flops, {falling} falling-edge at the head, "
              f"{', '.join(f'{count} on {clock}' for clock, count in clocks)}, "
              f"{inverted_links[index]} inverted links")
        for number, position, latch in latches:
            print(f"  lockup latch {latch['name']} after flop {position} of {len(flops)} "
                  f"(element {number + 1}), gated by {'inverted ' if latch['inverted'] else ''}{latch['clock']}")
        for before, after, between in changes:
            print(f"  clock change {before['clock']} to {after['clock']} after {before['name']}"
                  + (f", at {between[0]['name']}" if len(between) == 1 and between[0]["kind"] == "latch" else ""))
        if changes:
            with_change.append(index)
        lines.append(f"Chain {index}: {len(flops)} flops, {falling} falling-edge at the head")
    if len(with_change) > 1:
        failures.append(f"clock changes on chains {with_change}, not on one")
    if not with_change:
        failures.append("no chain changes clock, so the lockup latch is not on a chain")

    if arguments.reference:
        reference, reference_chains, _, problems = traced["reference"]
        failures += [f"reference: {problem}" for problem in problems]
        reference_flops = [sum(1 for name in order if name not in lockup_names) for order in reference_chains]
        print(f"reference: {arguments.reference}, chains of {', '.join(map(str, reference_flops))} flops")
        for index, (order, reference_order) in enumerate(zip(chains, reference_chains)):
            problems, added = compare_order(index, order, reference_order, lockup_names)
            failures += problems
            for position, name, before in added:
                print(f"  added to chain {index} as flop {position}: {name} after {before}")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(chains)} chains of {', '.join(line.split()[2] for line in lines)} flops, "
          f"one clock change on chain {with_change[0]} at its lockup latch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
