"""Distance of each clock gate from the centroid of the registers it clocks."""
import argparse
import math
import re
import sys
from collections import defaultdict


def read_def(path):
    units = None
    places = {}
    masters = {}
    pins_of_net = defaultdict(list)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
                continue
            elif words[0] == "NETS" and section is None:
                section = "nets"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(3)), int(match.group(4)))
                elif text.strip().startswith("-"):
                    sys.exit(f"gate_centroid: unplaced or unread component: {text.strip()[:120]}")
            else:
                match = re.match(r"\s*-\s+(\S+)(.*)", text)
                if not match:
                    sys.exit(f"gate_centroid: unread net: {text.strip()[:120]}")
                net = match.group(1).replace("\\", "")
                body = match.group(2).split("+")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                    pins_of_net[net].append((instance.replace("\\", ""), pin))
    if units is None or not places or not pins_of_net:
        sys.exit(f"gate_centroid: {path} has no units, components or nets")
    return units, places, masters, pins_of_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--gates", required=True, help="instance name prefix of the gates to measure")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--max-um", type=float, required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    units, places, masters, pins_of_net = read_def(args.def_file)
    net_of_output = {}
    for net, pins in pins_of_net.items():
        for instance, pin in pins:
            if pin in ("X", "Y", "GCLK", "Q"):
                net_of_output[(instance, pin)] = net

    gates = sorted(name for name, master in masters.items()
                   if master == args.gate_cell and name.startswith(args.gates))
    if not gates:
        sys.exit(f"gate_centroid: no {args.gate_cell} under {args.gates}")

    lines = ["gate\tsinks\tgate_x_um\tgate_y_um\tcentroid_x_um\tcentroid_y_um\tdistance_um"]
    worst = 0.0
    failed = []
    for gate in gates:
        sinks = []
        frontier = [net_of_output.get((gate, "GCLK"))]
        if frontier[0] is None:
            sys.exit(f"gate_centroid: {gate} drives no net")
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in pins_of_net[net]:
                master = masters.get(instance, "")
                if pin == "CLK" and instance != gate:
                    sinks.append(instance)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)", master):
                    out = net_of_output.get((instance, "X")) or net_of_output.get((instance, "Y"))
                    if out:
                        frontier.append(out)
        if not sinks:
            sys.exit(f"gate_centroid: {gate} clocks no register")
        x = sum(places[s][0] for s in sinks) / len(sinks) / units
        y = sum(places[s][1] for s in sinks) / len(sinks) / units
        gx, gy = places[gate][0] / units, places[gate][1] / units
        distance = math.hypot(gx - x, gy - y)
        worst = max(worst, distance)
        if distance > args.max_um:
            failed.append(gate)
        lines.append(f"{gate}\t{len(sinks)}\t{gx:.1f}\t{gy:.1f}\t{x:.1f}\t{y:.1f}\t{distance:.1f}")

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    verdict = "PASS" if not failed else "FAIL"
    print(f"gate centroid: {verdict}, {len(gates)} gates, worst {worst:.1f} um against {args.max_um:.1f} um"
          + (f" ({', '.join(failed)})" if failed else ""))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
