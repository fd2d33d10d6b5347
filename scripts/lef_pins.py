#!/usr/bin/env python3
import re
import sys

# PINS
# Each pin's direction, use and shapes, in the order the abstract gives them.


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        found[match.group(1)] = lines
    if not found:
        sys.exit(f"LEF PINS FAIL: no pin in {path}")
    return found


old, new = pins(sys.argv[1]), pins(sys.argv[2])
failures = []
for name in sorted(set(old) | set(new)):
    if name not in new:
        failures.append(f"pin {name} is missing from {sys.argv[2]}")
    elif name not in old:
        failures.append(f"pin {name} is new in {sys.argv[2]}")
    elif old[name] != new[name]:
        failures.append(f"pin {name} differs")
shared = [name for name in old if name in new]
if shared != [name for name in new if name in old]:
    failures.append("the pins stand in another order")
for line in failures[:20]:
    print("FAIL", line)
if failures:
    sys.exit(f"LEF PINS FAIL: {len(failures)} findings over {len(old)} pins")
print(f"LEF PINS PASS: {len(old)} pins with the same shapes in {sys.argv[1]} and {sys.argv[2]}")
