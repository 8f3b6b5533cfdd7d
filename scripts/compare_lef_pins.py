#!/usr/bin/env python3
"""Compare the outline, the pins and their order of two LEF views of serifos_saic."""
import re
import sys


# Read the macro size and each pin's name, layers and shapes, in file order
def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_lef_pins: no SIZE in {path}")
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]+;\s*)+)", body)
        if not shapes:
            sys.exit(f"compare_lef_pins: pin {name} of {path} has no shape")
        pins.append((name, [(layer, " ".join(rects.split())) for layer, rects in shapes]))
    if not pins:
        sys.exit(f"compare_lef_pins: no pins in {path}")
    return size.groups(), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef_pins.py OLD.lef NEW.lef")
    old_size, old_pins = read_pins(sys.argv[1])
    new_size, new_pins = read_pins(sys.argv[2])
    problems = []
    if old_size != new_size:
        problems.append(f"outline {old_size[0]} by {old_size[1]} um against {new_size[0]} by {new_size[1]} um")
    if [name for name, _ in old_pins] != [name for name, _ in new_pins]:
        problems.append("the pin names or their order differ")
    for (name, old_shapes), (_, new_shapes) in zip(old_pins, new_pins):
        if old_shapes != new_shapes:
            problems.append(f"pin {name}: {old_shapes} against {new_shapes}")
    print(f"compare_lef_pins: {len(old_pins)} and {len(new_pins)} pins, outline {new_size[0]} by {new_size[1]} um")
    for problem in problems[:20]:
        print(f"compare_lef_pins: {problem}")
    print(f"compare_lef_pins: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


main()
