"""Writes a simulation copy of the kit's cell models for Icarus.

Icarus cannot read the cells' specify blocks, and without them the delayed_*
copies of the inputs that the timing checks drive are left floating. The copy
drops the specify blocks and assigns each delayed_* wire from its pin.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)


def assign_delayed(match):
    names = [name.strip() for name in match.group(1).split(",")]
    lines = [match.group(0)]
    for name in names:
        lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
    return "\n".join(lines)


text = re.sub(r"^\s*wire\s+(delayed_[^;]*);", assign_delayed, text, flags=re.M)
open(target, "w").write(text)
print(f"cell models for Icarus: {target}")
