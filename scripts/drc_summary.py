#!/usr/bin/env python3
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: drc_summary.py 5_route_drc.rpt")

by_type = collections.Counter()
by_layer = collections.Counter()
by_pair = collections.Counter()
by_bin = collections.Counter()
nets = collections.Counter()
kind = None
count = 0
lines = 0
box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
with open(sys.argv[1]) as report:
    for line in report:
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            for source in line.split()[1:]:
                nets[source] += 1
        elif line.startswith("bbox"):
            match = box.search(line)
            if not match or kind is None:
                sys.exit(f"unparsed line: {line}")
            x = (float(match[1]) + float(match[3])) / 2
            y = (float(match[2]) + float(match[4])) / 2
            layer = match[5]
            count += 1
            by_type[kind] += 1
            by_layer[layer] += 1
            by_pair[kind, layer] += 1
            by_bin[int(x // 20) * 20, int(y // 20) * 20] += 1
            kind = None
        elif line:
            sys.exit(f"unparsed line: {line}")
        lines += 1

# the router writes an empty report when nothing is left
if lines and count == 0:
    sys.exit("no violation found in a report that is not empty")

print(f"violations {count}")
if count == 0:
    sys.exit(0)
print("by type:", ", ".join(f"{k} {v}" for k, v in by_type.most_common()))
print("by layer:", ", ".join(f"{k} {v}" for k, v in by_layer.most_common()))
print("by type and layer:", ", ".join(f"{k[0]}/{k[1]} {v}" for k, v in by_pair.most_common(12)))
print("busiest 20 um squares (x, y of lower left corner):")
for (x, y), v in by_bin.most_common(10):
    print(f"  {x:4d} {y:4d} {v}")
print("nets in most violations:", ", ".join(f"{k} {v}" for k, v in nets.most_common(10)))
