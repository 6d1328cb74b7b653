#!/usr/bin/env python3
import sys

layer, path = sys.argv[1], sys.argv[2]
lines = open(path).read().splitlines(keepends=True)
kept = []
in_obs = False
dropping = False
removed = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
        dropping = False
    elif in_obs and words[:1] == ["LAYER"]:
        dropping = words[1] == layer
        if dropping:
            continue
    if in_obs and dropping:
        if words[:1] not in (["RECT"], ["POLYGON"]):
            sys.exit(f"lef_open_layer: unexpected line in {layer} obstruction: {line.strip()}")
        removed += 1
        continue
    kept.append(line)

if removed == 0:
    sys.exit(f"lef_open_layer: {path} has no {layer} obstruction")
open(path, "w").writelines(kept)
print(f"lef_open_layer: removed {removed} {layer} obstruction shapes from {path}")
