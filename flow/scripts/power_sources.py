#!/usr/bin/env python3
# Writes the top's supply feed points from the power-grid stage into the
# [power] table of the sign-off configuration.
import re
import sys

listing, config = sys.argv[1], sys.argv[2]

sources = {}
with open(listing) as file:
    for line in file:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            sys.exit(f"{listing}: cannot read '{line.strip()}'")
        net, layer, x, y = fields
        sources.setdefault(net, []).append((layer, float(x), float(y)))

if sorted(sources) != ["VDD", "VSS"]:
    sys.exit(f"{listing}: expected feed points for VDD and VSS, found {sorted(sources)}")

lines = []
for net in ("VDD", "VSS"):
    points = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in sorted(sources[net], key=lambda p: p[1]))
    lines.append(f"sources.{net} = [{points}]")

with open(config) as file:
    text = file.read()
pattern = re.compile(r"^sources\.VDD = .*\nsources\.VSS = .*$", re.MULTILINE)
if len(pattern.findall(text)) != 1:
    sys.exit(f"{config}: no single pair of sources.VDD and sources.VSS lines to replace")
updated = pattern.sub("\n".join(lines), text)
if updated != text:
    with open(config, "w") as file:
        file.write(updated)
    print(f"{config}: feed points rewritten from {listing}")
else:
    print(f"{config}: feed points unchanged")
