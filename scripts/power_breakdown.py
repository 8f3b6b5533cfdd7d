#!/usr/bin/env python3
"""Print the power breakdown of one stage as reStructuredText tables.

Reads the per-instance report that flow/power_report.tcl writes (typical corner, the workload's activity)
and groups it: by kind of cell, the clock tree's buffers by size and by depth, each gated subtree with its
gate's enable duty, and the registers that no clock gate serves, by unit and register, with how often each
register changes its value. Usage: power_breakdown.py REPORT.tsv [--registers N]
"""

import argparse
import collections
import csv
import re
import sys


def table(header, rows):
    """Return a simple reStructuredText table."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def clock_role(row):
    """Name the part of the clock tree that a clock cell belongs to."""
    name = row["instance"]
    if row["kind"] == "clock_gate":
        return "clock gates"
    if name.endswith("_output_buffer"):
        return "gate output buffers"
    if name.startswith("clksink_"):
        return "trunk sink buffers"
    if name.startswith("clkfanout_"):
        return "fanout split buffers"
    if name.endswith("_clock_buffer") or name.endswith("_clock_tap"):
        return "SRAM clock buffers and taps"
    if name.endswith("_entry"):
        return "clock entry buffers"
    if name.startswith("clkdelay_"):
        return "subtree balancing chains"
    if "_ungated_root_" in name:
        return "ungated group roots"
    if name.startswith("delaybuf_"):
        return "tree builder's delay buffers"
    if name.startswith("clkbuf_"):
        return "tree builder's buffers"
    return "other cells on the clock nets"


def register_group(name):
    """Register name without its bit index and the synthesis suffix."""
    base = name.split("$")[0]
    base = re.sub(r"\\?\[\d+\\?\]$", "", base)
    unit = base.split(".")[0] if "." in base else "top level"
    return unit, base.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--registers", type=int, default=25, help="ungated register groups to list")
    args = parser.parse_args()

    with open(args.report) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        sys.exit(f"power breakdown: {args.report} has no instances")
    for row in rows:
        row["total"] = float(row["total_mw"])
    total = sum(row["total"] for row in rows)

    print(f"Total: {total:.2f} mW over {len(rows)} instances.\n")

    # By kind of cell
    groups = collections.OrderedDict()
    for row in rows:
        if row["kind"] in ("clock_buffer", "clock_gate"):
            key = clock_role(row)
        else:
            key = {"register": "registers", "register_off_tree": "registers off the clock trees",
                   "logic": "combinational logic", "sram": "SRAMs"}[row["kind"]]
        entry = groups.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += row["total"]
    print(table(["Group", "Instances", "Power (mW)", "Share"],
                [[key, count, f"{power:.2f}", f"{100 * power / total:.1f}%"]
                 for key, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1])]))
    print()

    # Clock buffers by size, and by depth from the clock port
    tree = [row for row in rows if row["kind"] == "clock_buffer"]
    sizes = collections.defaultdict(lambda: [0, 0.0])
    for row in tree:
        sizes[row["master"]][0] += 1
        sizes[row["master"]][1] += row["total"]
    print(table(["Clock buffer", "Instances", "Power (mW)"],
                [[master, count, f"{power:.2f}"] for master, (count, power) in sorted(sizes.items())]))
    print()
    depths = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for row in tree:
        entry = depths[int(row["level"])]
        entry[0] += 1
        entry[1] += row["total"]
        entry[2][row["master"].replace("sg13g2_", "")] += 1
    print(table(["Depth", "Buffers", "Power (mW)", "Sizes"],
                [[depth, count, f"{power:.2f}", " ".join(f"{m}:{n}" for m, n in sorted(masters.items()))]
                 for depth, (count, power, masters) in sorted(depths.items())]))
    print()

    # Gated subtrees, and the ungated part of each clock
    domains = collections.defaultdict(lambda: {"registers": 0, "buffers": 0, "buffer_mw": 0.0, "register_mw": 0.0})
    duty = {}
    for row in rows:
        if row["kind"] == "clock_gate":
            duty[row["instance"].replace(".u_cell", "").replace("\\", "")] = row["gate_duty"]
        if not row["domain"]:
            continue
        entry = domains[row["domain"].replace("\\", "")]
        if row["kind"] == "register":
            entry["registers"] += 1
            entry["register_mw"] += row["total"]
        elif row["kind"] == "clock_buffer":
            entry["buffers"] += 1
            entry["buffer_mw"] += row["total"]
    print(table(["Subtree", "Enable duty", "Registers", "Buffers", "Buffers (mW)", "Registers (mW)"],
                [[name, duty.get(name, "none") if name != "ungated" else "always on", entry["registers"],
                  entry["buffers"], f"{entry['buffer_mw']:.3f}", f"{entry['register_mw']:.3f}"]
                 for name, entry in sorted(domains.items(), key=lambda item: -item[1]["buffer_mw"] - item[1]["register_mw"])]))
    print()

    # Ungated registers by unit and by register, with how often each changes its value
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        if row["kind"] != "register" or row["domain"] != "ungated":
            continue
        toggles = float(row["output_toggles_per_cycle"] or 0.0)
        unit, group = register_group(row["instance"])
        for entry in (units[unit], registers[group]):
            entry[0] += 1
            entry[1] += row["total"]
            entry[2] += toggles
    print(table(["Unit", "Ungated registers", "Power (mW)", "Changes per bit per cycle"],
                [[unit, count, f"{power:.3f}", f"{toggles / count:.4f}"]
                 for unit, (count, power, toggles) in sorted(units.items(), key=lambda item: -item[1][1])]))
    print()
    print(table(["Register", "Bits", "Power (mW)", "Changes per bit per cycle"],
                [[group, count, f"{power:.3f}", f"{toggles / count:.4f}"]
                 for group, (count, power, toggles) in
                 sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]]))


if __name__ == "__main__":
    main()
