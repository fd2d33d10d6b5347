#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# MODULES
# A module runs from its header to its endmodule. The ports are the header's
# list, compared as written.
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);.*?^endmodule\s*$", re.S | re.M)


def modules(text):
    return {found.group(1): found for found in MODULE.finditer(text)}


parser = argparse.ArgumentParser(description="take named modules of one netlist into another")
parser.add_argument("--base", required=True, help="netlist that keeps every other module")
parser.add_argument("--source", required=True, help="netlist whose named modules are taken")
parser.add_argument("--module", action="append", required=True, help="module name or pattern")
parser.add_argument("--output", required=True)
args = parser.parse_args()

base_text = open(args.base).read()
source_text = open(args.source).read()
base, source = modules(base_text), modules(source_text)
if set(base) != set(source):
    sys.exit(f"SPLICE FAIL: the netlists hold other modules: {sorted(set(base) ^ set(source))}")

names = sorted({name for pattern in args.module for name in fnmatch.filter(base, pattern)})
for pattern in args.module:
    if not fnmatch.filter(base, pattern):
        sys.exit(f"SPLICE FAIL: no module {pattern} in {args.base}")
for name in names:
    if " ".join(base[name].group(2).split()) != " ".join(source[name].group(2).split()):
        sys.exit(f"SPLICE FAIL: module {name} has other ports in {args.source}")

# Modules are replaced from the end, so that earlier offsets stay valid.
text = base_text
for found in sorted((base[name] for name in names), key=lambda each: each.start(), reverse=True):
    text = text[:found.start()] + source[found.group(1)].group(0) + text[found.end():]
with open(args.output, "w") as out:
    out.write(text)
print(f"SPLICE: {len(names)} modules ({', '.join(names)}) from {args.source} into {args.base}, written to {args.output}")
