#!/usr/bin/env python3
# Pin table of a hard macro's LEF

import argparse
import re
import sys


class LefError(Exception):
    pass


def parse_lef(path):
    macro = None
    width = height = None
    pins = []
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False

    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]

            if keyword == "MACRO":
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second MACRO {words[1]}; give one macro per LEF")
                macro = words[1]
            elif keyword == "SIZE" and macro is not None and pin is None:
                width, height = float(words[1]), float(words[3])
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    if layer is None:
                        raise LefError(f"{path}:{number}: RECT of pin {pin['name']} before any LAYER")
                    pin["shapes"].append((layer, box))
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    pins.append(pin)
                    pin = None
            elif keyword == "END" and in_obstruction:
                in_obstruction = False

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if width is None:
        raise LefError(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {macro} has no PIN")
    return macro, width, height, pins, obstructions


# Find the edge that a pin shape touches, and its centre along that edge
def edge_position(box, width, height):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    return None, None


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def place_signals(pins, width, height):
    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        side, position = edge_position(box, width, height)
        if side is None:
            raise LefError(f"pin {pin['name']} at {box} touches no edge of the outline")
        base, bit = split_bus(pin["name"])
        along, across = box[2] - box[0], box[3] - box[1]
        if side in ("west", "east"):
            along, across = across, along
        placed.append({"base": base, "bit": bit, "side": side, "layer": layer, "position": position,
                       "direction": pin["direction"], "shape": f"{along:.2f} x {across:.2f}"})
    if not placed:
        raise LefError("no signal pin")
    return placed


# Merge the bits of a bus on one side and layer into one row
def group_signals(placed):
    groups = {}
    for pin in placed:
        key = (pin["side"], pin["base"], pin["layer"], pin["shape"])
        groups.setdefault(key, []).append(pin)
    rows = []
    for (side, base, layer, shape), members in groups.items():
        bits = sorted(member["bit"] for member in members if member["bit"] is not None)
        name = base if not bits else f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
        positions = sorted(member["position"] for member in members)
        if len(positions) == 1:
            span = f"{positions[0]:.2f}"
        else:
            span = f"{positions[0]:.2f} to {positions[-1]:.2f}"
        direction = members[0]["direction"].lower()
        rows.append((side, positions[0], name, direction, layer, shape, span))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return [(side, *rest) for side, _, *rest in rows]


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise LefError(f"supply pin {pin['name']} has no shape")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = sorted(box for _, box in pin["shapes"])
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        widths = {round(box[2] - box[0], 3) for box in boxes}
        steps = {round(after - before, 3) for before, after in zip(centres, centres[1:])}
        pitch = f"{steps.pop():.2f}" if len(steps) == 1 else "uneven"
        width = f"{widths.pop():.2f}" if len(widths) == 1 else "mixed"
        bottom = max(box[1] for box in boxes)
        top = min(box[3] for box in boxes)
        rows.append((pin["name"], ", ".join(layers), str(len(boxes)), width, pitch,
                     f"{centres[0]:.2f} to {centres[-1]:.2f}", f"{bottom:.2f} to {top:.2f}"))
    return rows


def obstruction_rows(obstructions, width, height):
    rows = []
    for layer, boxes in obstructions.items():
        whole = any(box == (0.0, 0.0, width, height) for box in boxes)
        rows.append((layer, "whole outline" if whole else f"{len(boxes)} shapes"))
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the pins of a hard macro's LEF as reStructuredText tables.")
    parser.add_argument("lef")
    parser.add_argument("--bits", action="store_true", help="one row per pin instead of one per bus")
    arguments = parser.parse_args()

    try:
        macro, width, height, pins, obstructions = parse_lef(arguments.lef)
        print(f"pin_table: {macro}, {width:.2f} x {height:.2f} um, {len(pins)} pins", file=sys.stderr)

        placed = place_signals(pins, width, height)
        if arguments.bits:
            order = {"west": 0, "south": 1, "east": 2, "north": 3}
            placed.sort(key=lambda pin: (order[pin["side"]], pin["position"]))
            signal_rows = [(pin["side"], pin["base"] if pin["bit"] is None else f"{pin['base']}[{pin['bit']}]",
                            pin["direction"].lower(), pin["layer"], pin["shape"], f"{pin['position']:.2f}")
                           for pin in placed]
        else:
            signal_rows = group_signals(placed)
        supplies = supply_rows(pins)
        if not supplies:
            raise LefError("no POWER or GROUND pin")
        print(f"pin_table: {len(placed)} signal pins in {len(signal_rows)} rows, "
              f"{len(supplies)} supply pins, {len(obstructions)} obstructed layers", file=sys.stderr)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    print(rst_table(("Side", "Port", "Dir", "Layer", "Shape (um)", "Position (um)"), signal_rows))
    print()
    print(rst_table(("Supply", "Layer", "Stripes", "Width (um)", "Pitch (um)", "x (um)", "y, every stripe (um)"), supplies))
    print()
    print(rst_table(("Obstructed layer", "Extent"), obstruction_rows(obstructions, width, height)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
