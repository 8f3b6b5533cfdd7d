#!/usr/bin/env python3
"""Design description of the patched copy: the sources under SOURCE_ROOT, with the clear tests."""
import json
import sys

source_root = sys.argv[1]
design = json.load(open("design.json"))

# point the sources at the patched copy
design["files"] = [f"{source_root}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source_root}/{path}" for path in design["bench"]["files"]]

# add the status clear tests
with open("eco/bench_tests.txt") as tests:
    for line in tests:
        line = line.strip()
        if line and not line.startswith("#"):
            design["bench"]["plusargs"].append(line)

json.dump(design, sys.stdout, indent=2)
print()
