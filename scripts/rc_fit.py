#!/usr/bin/env python3
"""Fit the flow's wire RC to sign-off's extraction, and write flow/rc.tcl.

Usage: rc_fit.py ROUTED_DEF SPEF RULES TECH_LEF RUN [OUTPUT]

ROUTED_DEF is the routed design, SPEF the sign-off command's extraction of the
same database (slow corner; its *C_UNIT scale is taken out, since the flow
scales capacitance by corner itself), RULES the kit's OpenRCX rules that the
extraction used and TECH_LEF the kit's technology LEF. RUN names the run that
gave the inputs; it is written into the header.

What is fitted and what is read:
  - capacitance per um of Metal2 to Metal5: least squares of each net's total
    extracted capacitance on its routed length per layer, over every net that
    has a routed length;
  - resistance per um of Metal1 to Metal5: the rules' value at minimum width
    and no neighbour (the extraction's own figure);
  - via resistance: the technology LEF's RESISTANCE of each cut layer, which
    the extraction also uses;
  - the layer-free wire RC of placement and clock-tree estimates: total
    extracted resistance and capacitance over total routed length, for signal
    nets longer than 500 um (the nets that repair acts on) and for clock nets.
"""
import re
import sys
from collections import Counter

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LONG_NET_UM = 500.0


def routed_lengths(path):
    """Routed length per layer of every net in a DEF, in um."""
    lengths = {}
    units = None
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                in_nets = line.startswith("NETS ")
                continue
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = Counter()
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?(.*)", text)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[net][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
    if units is None:
        sys.exit("rc_fit: no UNITS DISTANCE MICRONS in " + path)
    return lengths


def extracted(path):
    """Total capacitance (pF, scale taken out) and summed resistance (ohm) of every net in a SPEF."""
    names = {}
    capacitance = {}
    resistance = {}
    scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if fields[2] != "PF":
                    sys.exit("rc_fit: capacitance unit is not PF: " + line.strip())
                scale = float(fields[1])
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                if fields[1:3] != ["1", "OHM"]:
                    sys.exit("rc_fit: resistance unit is not 1 OHM: " + line.strip())
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "map" and len(line.split()) == 2:
                    key, value = line.split()
                    names[key] = value.replace("\\", "")
                elif section != "map":
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    if scale is None:
        sys.exit("rc_fit: no *C_UNIT in " + path)
    return {net: value for net, value in capacitance.items()}, resistance, scale


def rules_resistance(path):
    """The rules' resistance per um at minimum width and no neighbour, by metal number."""
    values = {}
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if match:
            row = lines[index + 2].split()
            values[int(match.group(1))] = float(row[3])
    return values


def cut_resistance(path):
    """RESISTANCE of each cut layer in the technology LEF, in ohm."""
    values = {}
    layer = None
    for line in open(path):
        match = re.match(r"LAYER (\S+)", line.strip())
        if match:
            layer = match.group(1)
        match = re.match(r"RESISTANCE (\S+) ;", line.strip())
        if match and layer in CUTS:
            values[layer] = float(match.group(1))
    return values


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    def_path, spef_path, rules_path, lef_path, run = sys.argv[1:6]
    output = sys.argv[6] if len(sys.argv) == 7 else "flow/rc.tcl"
    lengths = routed_lengths(def_path)
    capacitance, resistance, scale = extracted(spef_path)
    nets = [net for net in lengths if net in capacitance and sum(lengths[net].values()) > 0]
    if len(nets) < 1000:
        sys.exit(f"rc_fit: only {len(nets)} nets are both routed and extracted; the inputs do not match")
    other = {layer for net in nets for layer in lengths[net]} - set(LAYERS) - {"Metal1"}
    if other:
        sys.exit("rc_fit: wires on layers that the fit leaves out: " + " ".join(sorted(other)))
    matrix = np.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    caps = np.array([capacitance[net] for net in nets])
    fit, *_ = np.linalg.lstsq(matrix, caps, rcond=None)
    if any(value <= 0 for value in fit):
        sys.exit("rc_fit: a fitted capacitance is not positive: " + str(fit))
    total = matrix.sum(axis=1)
    ratio = []
    for low, high in ((0, 50), (50, 200), (200, 500), (500, 1000), (1000, float("inf"))):
        band = (total >= low) & (total < high)
        ratio.append((low, high, int(band.sum()), caps[band].sum() / (matrix[band] @ fit).sum()))
    clock = np.array([net.startswith("clknet") or "clk" in net for net in nets])
    long_signal = (~clock) & (total > LONG_NET_UM)
    res = np.array([resistance[net] for net in nets])
    wire = {
        "signal": (res[long_signal].sum() / total[long_signal].sum(), caps[long_signal].sum() / total[long_signal].sum()),
        "clock": (res[clock].sum() / total[clock].sum(), caps[clock].sum() / total[clock].sum()),
    }
    metal_res = rules_resistance(rules_path)
    cuts = cut_resistance(lef_path)
    missing = [f"Metal{n}" for n in range(1, 6) if n not in metal_res] + [cut for cut in CUTS if cut not in cuts]
    if missing:
        sys.exit("rc_fit: no resistance for " + " ".join(missing))

    out = []
    out.append("# Wire RC of the flow's parasitic estimates, fitted to sign-off's extraction")
    out.append(f"# Generated by scripts/rc_fit.py from the routed database of run {run} and the sign-off")
    out.append(f"# command's slow-corner SPEF of it (its *C_UNIT scale of {scale} taken out); do not edit.")
    out.append(f"# {len(nets)} nets. Capacitance: least squares on routed length per layer. Resistance: the")
    out.append("# kit's extraction rules at minimum width; vias: the technology LEF. Units are kohm and pF.")
    out.append("# Extracted over fitted capacitance by routed length:")
    for low, high, count, value in ratio:
        out.append(f"#   {low:>5} to {high:>5} um: {count:>6} nets, {value:.3f}")
    out.append("# Metal1 carries pin access only; its capacitance is left at the platform's near-zero value.")
    out.append(f"set_layer_rc -layer Metal1 -resistance {metal_res[1]:.4E} -capacitance 1e-10")
    for number, layer in enumerate(LAYERS, 2):
        out.append(f"set_layer_rc -layer {layer} -resistance {metal_res[number]:.4E} -capacitance {fit[number - 2]:.4E}")
    out.append(f"# Layer-free estimates: signal nets over {LONG_NET_UM:.0f} um ({int(long_signal.sum())}) and clock nets"
               f" ({int(clock.sum())}), vias included")
    for kind in ("signal", "clock"):
        ohms, farads = wire[kind]
        out.append(f"set_wire_rc -{kind} -resistance {ohms / 1000:.4E} -capacitance {farads:.4E}")
    for cut in CUTS:
        out.append(f"set_layer_rc -via {cut} -resistance {cuts[cut] / 1000:.4E}")
    with open(output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
