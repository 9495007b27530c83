#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def escaped(name):
    return "\\" + name + " "


def read_flops(path):
    flops = {}
    with open(path) as netlist:
        text = netlist.read()
    for cell, name, body in INSTANCE.findall(text):
        if not name.startswith("\\") or "$" not in name:
            continue
        register, kind = name[1:].split("$", 1)
        pins = dict(PIN.findall(body))
        if "Q" in pins and "D" in pins:
            flops[register] = (name[1:], kind, pins)
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?\\(\S+)\s*;", text, re.M))
    return flops, wires, text


class Probes:
    def __init__(self, flops):
        self.flops = flops
        self.missing = []

    # A register that resets to 1 on a cell with a reset pin only is kept
    # inverted, and its output pin is read through an inverter.
    def inverted(self, register):
        name, kind, pins = self.flops[register]
        reset_one = re.match(r"_DFFE?_[NP][NP]1", kind) is not None
        return reset_one and not any(pin.startswith("SET") for pin in pins)

    def pin(self, register, pin="Q"):
        if register not in self.flops:
            self.missing.append(register)
            return "1'bx"
        name = self.flops[register][0]
        reference = escaped(name) + "." + pin
        return "!" + reference if self.inverted(register) else reference

    def vector(self, register, width):
        return "{" + ", ".join(self.pin("%s[%d]" % (register, bit)) for bit in reversed(range(width))) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--wait-net", default="u_reg_bridge.ack_wait",
                        help="register or net of the bridge's wait, or 'none' for a level without it")
    parser.add_argument("--entries", type=int, default=10)
    args = parser.parse_args()

    flops, wires, text = read_flops(args.netlist)
    probes = Probes(flops)
    # A synthesized wait is read at its flop, whose output net the router
    # may rename, and a wait made of spare cells at the net that drives it.
    if args.wait_net == "none":
        wait = "1'b0"
    elif args.wait_net in flops:
        wait = probes.pin(args.wait_net)
    elif args.wait_net in wires:
        wait = escaped(args.wait_net)
    else:
        sys.exit("%s: no flop or net %s for the bridge's wait; name it with the wait net's option" % (args.netlist, args.wait_net))
    for mux in ("u_cfg_reset_sync.u_bypass", "u_pix_reset_sync.u_bypass"):
        if not re.search(r"\\%s\s*\(" % re.escape(mux), text):
            sys.exit("%s: no reset bypass %s" % (args.netlist, mux))

    bridge = [
        ("rst_n", escaped("u_cfg_reset_sync.u_bypass") + ".X"),
        ("state", probes.vector("u_reg_bridge.state", 3)),
        ("request", probes.pin("u_reg_bridge.request")),
        ("request_next", probes.pin("u_reg_bridge.request", "D")),
        ("request_fresh", probes.pin("u_reg_bridge.request_fresh")),
        ("pixel_running", probes.pin("u_reg_bridge.u_abort_sync.stage2")),
        ("ack_wait", wait),
    ]
    regs = [
        ("rst_n", escaped("u_pix_reset_sync.u_bypass") + ".X"),
        ("access", probes.pin("u_regs.access")),
        ("command_we", probes.pin("u_regs.command_we")),
        ("command_tag", probes.pin("u_regs.command_tag")),
        ("command_addr", probes.vector("u_regs.command_addr", 8)),
        ("command_wdata", probes.vector("u_regs.command_wdata", 32)),
        ("kept_tag", probes.pin("u_regs.kept_tag")),
        ("kept_valid", probes.pin("u_regs.kept_valid")),
        ("apply_pending", probes.pin("u_regs.apply_pending")),
        ("apply_pending_next", probes.pin("u_regs.apply_pending", "D")),
        ("apply_refused", probes.pin("u_regs.apply_refused")),
        ("staged_color", probes.vector("u_regs.staged_color", args.entries * 48)),
    ]
    if probes.missing:
        sys.exit("%s: no flop for %s" % (args.netlist, ", ".join(sorted(set(probes.missing)))))

    def connections(pairs):
        width = max(len(port) for port, _ in pairs)
        return ",\n".join("  .%-*s (%s)" % (width, port, signal) for port, signal in pairs)

    checker = [
        ("cfg_clk", "cfg_clk"), ("pix_clk", "pix_clk"), ("pix_rst_n", "pix_rst_n"), ("cfg_rst_n", "cfg_rst_n"),
        ("bridge_rst_n", "u_reg_bridge.rst_n"), ("pixel_rst_n", "u_regs.rst_n"),
        ("reg_req", "reg_req"), ("reg_we", "reg_we"), ("reg_addr", "reg_addr"), ("reg_wdata", "reg_wdata"),
        ("reg_ack", "reg_ack"), ("bridge_state", "u_reg_bridge.state"), ("bridge_issue", "u_reg_bridge.issue"),
        ("bridge_request", "u_reg_bridge.request"), ("access", "u_regs.access"),
        ("write_access", "u_regs.write_access"), ("repeat_access", "u_regs.repeat_access"),
        ("command_tag", "u_regs.command_tag"), ("kept_tag", "u_regs.kept_tag"), ("kept_valid", "u_regs.kept_valid"),
        ("request_fresh", "u_reg_bridge.request_fresh"), ("ack_wait", "u_reg_bridge.ack_wait"),
        ("bridge_abort", "u_reg_bridge.abort"), ("command_we", "u_regs.command_we"),
        ("command_addr", "u_regs.command_addr"), ("command_wdata", "u_regs.command_wdata"),
    ]
    with open(args.output, "w") as out:
        out.write("bind regulus_ht held_bridge_probe u_reg_bridge (\n%s\n);\n\n" % connections(bridge))
        out.write("bind regulus_ht held_regs_probe #(.N_COMB(%d)) u_regs (\n%s\n);\n\n" % (args.entries, connections(regs)))
        out.write("bind regulus_ht rht_access_checks #(.WAIT(1'b%d)) u_access_checks (\n%s\n);\n"
                  % (args.wait_net != "none", connections(checker)))


if __name__ == "__main__":
    main()
