"""Antenna ratios of a layout, with each gate protected only by the diffusion that joins it on the layers counted.

The kit's antenna deck counts a protection diode, or a driver's diffusion, for a gate's whole net, even where
the diffusion joins the gate only through a higher metal; the gate's wire on the layers below charges with no
path to the substrate while those layers are etched. This check runs the kit's deck, changed at run time so that
for each metal and via layer a gate's ratio counts as zero only where a diffusion of more than 0.16 um2 joins it
through that layer and those below, and every gate is held to the limits without a diode (Metal 200, via 20).
The measurement is on the streamed layout, with the wires and gates inside the SRAMs, which the flow's
check_antennas does not see. The changed deck is written to the output folder; no kit file is copied here.

Every item that the deck reports is a miss. The check fails when a substitution does not take, when KLayout
fails or writes no report, and on any line of the report that it cannot read.

Usage: python3 scripts/antenna_check.py GDS TOPCELL OUTPUT_DIR [THREADS]
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

# The kit's text and its replacement; each must match exactly once.
SUBSTITUTIONS = [
    # each layer's ratio is zero where a diffusion joins the gate through the layers connected so far
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # no net as a whole counts as protected, so the limits without a diode hold for every gate
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]
SCRIPT_DIR = re.compile(r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", re.M)

# The metal and via steps in the order that the deck accumulates them
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"antenna check: FAILED: {message}")
    sys.exit(1)


def write_deck(out):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    text = (kit / "antenna.drc").read_text()
    for old, new in SUBSTITUTIONS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds {text.count(old)} copies of {old!r}, expected 1")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(lambda m: f"{m.group(1)}script_dir = '{kit}'", text)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, expected 1")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_report(report):
    """Items of the report as a list of (category, polygon text, {property: value})."""
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"cannot read {report}: {error}")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail(f"{report} lists no Ant.b category")
    items = []
    listed = root.find("items")
    if listed is None:
        fail(f"{report} has no items section")
    for item in listed:
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.fullmatch(r"(polygon|box): \(.*\)", text):
                polygon = text
            else:
                fail(f"unread value in {report}: {text!r}")
        if not category or polygon is None:
            fail(f"an item of {report} has no category or no shape")
        items.append((category, polygon, values))
    return items


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.split(": ", 1)[1].strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: antenna_check.py GDS TOPCELL OUTPUT_DIR [THREADS]")
    gds = Path(sys.argv[1]).resolve()
    top = sys.argv[2]
    out = Path(sys.argv[3]).resolve()
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not gds.is_file():
        fail(f"no layout {gds}")
    out.mkdir(parents=True, exist_ok=True)
    deck = write_deck(out)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    log = out / "antenna.log"
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                 "-rd", f"report={report}", "-rd", f"threads={threads}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"KLayout returned {result.returncode}, log in {log}")
    if not report.is_file():
        fail(f"KLayout wrote no report, log in {log}")

    items = read_report(report)
    # A gate over a cumulative limit is listed at that layer and each above it; report it once, at its first layer.
    gates = {}
    others = []
    for category, polygon, values in items:
        match = re.fullmatch(r"Ant\.[bd]_(\w+)", category)
        if not match or match.group(1) not in CUMULATIVE:
            others.append((category, polygon))
            continue
        layer = match.group(1)
        kind = "via" if layer.startswith(("Via", "TopVia")) else "metal"
        ratio = values.get(CUMULATIVE[layer])
        if ratio is None:
            fail(f"{category} item at {polygon} has no {CUMULATIVE[layer]}")
        key = (polygon, kind)
        first, first_ratio, worst = gates.get(key, (layer, ratio, ratio))
        if LAYER_ORDER.index(layer) < LAYER_ORDER.index(first):
            first, first_ratio = layer, ratio
        gates[key] = (first, first_ratio, max(worst, ratio))

    print(f"antenna check: {gds.name}, top cell {top}, {len(items)} report items")
    for (polygon, kind), (layer, ratio, worst) in sorted(gates.items(), key=lambda g: -g[1][2]):
        x, y = centre(polygon)
        limit = 20 if kind == "via" else 200
        print(f"antenna check: gate at ({x:.3f}, {y:.3f}): cumulative {kind} ratio {ratio:.1f} on {layer} "
              f"against {limit}, {worst:.1f} at the top")
    for category, polygon in others:
        x, y = centre(polygon)
        print(f"antenna check: {category} at ({x:.3f}, {y:.3f})")
    misses = len(gates) + len(others)
    print(f"antenna check: {misses} gates over their limits")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
