#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "d1" / "tests"))
from netlist_bind import Probes, escaped, read_flops  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--entries", type=int, default=10)
    args = parser.parse_args()

    flops, _, text = read_flops(args.netlist)
    if "\\u_pix_reset_sync.u_bypass " not in text:
        sys.exit("%s: no reset bypass u_pix_reset_sync.u_bypass" % args.netlist)
    probes = Probes(flops)
    entries = args.entries
    regs = "u_regs."

    # copy_now clears apply_pending, and nothing else does outside a reset
    pending = probes.pin(regs + "apply_pending")
    pending_next = probes.pin(regs + "apply_pending", "D")
    pairs = [
        ("rst_n", escaped("u_pix_reset_sync.u_bypass") + ".X"),
        ("access", probes.pin(regs + "access")),
        ("command_we", probes.pin(regs + "command_we")),
        ("command_tag", probes.pin(regs + "command_tag")),
        ("command_addr", probes.vector(regs + "command_addr", 8)),
        ("command_wdata", probes.vector(regs + "command_wdata", 32)),
        ("kept_tag", probes.pin(regs + "kept_tag")),
        ("kept_valid", probes.pin(regs + "kept_valid")),
        ("apply_pending", pending),
        ("copy_now", "%s && !%s" % (pending, pending_next)),
        ("rdata_hold", probes.vector(regs + "rdata_hold", 32)),
        ("staged_line_length", probes.vector(regs + "staged_line_length", 12)),
        ("staged_entry_enable", probes.vector(regs + "staged_entry_enable", entries)),
        ("staged_low", probes.vector(regs + "staged_low", 48)),
        ("staged_high", probes.vector(regs + "staged_high", 48)),
        ("staged_color", probes.vector(regs + "staged_color", entries * 48)),
        ("staged_code", probes.vector(regs + "staged_code", entries * 12)),
        ("line_length", probes.vector(regs + "line_length", 12)),
        ("entry_enable", probes.vector(regs + "entry_enable", entries)),
        ("low_limit", probes.vector(regs + "low_limit", 48)),
        ("high_limit", probes.vector(regs + "high_limit", 48)),
        ("entry_color", probes.vector(regs + "entry_color", entries * 48)),
        ("entry_code", probes.vector(regs + "entry_code", entries * 12)),
    ]
    if probes.missing:
        sys.exit("%s: no flop for %s" % (args.netlist, ", ".join(sorted(set(probes.missing)))))

    width = max(len(port) for port, _ in pairs)
    body = ",\n".join("  .%-*s (%s)" % (width, port, signal) for port, signal in pairs)
    with open(args.output, "w") as out:
        out.write("bind regulus_ht regs_probe u_regs_probe (\n%s\n);\n" % body)


if __name__ == "__main__":
    main()
