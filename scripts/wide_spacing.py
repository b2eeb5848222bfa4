"""Signal wires too close to a wide wire on M6 and M7, from a routed DEF.

usage: python3 wide_spacing.py DEF OUT

The technology LEF asks 72 nm beside any M6 or M7 wire wider than 32 nm,
and the clock rule's wires there are 96 nm wide. The detailed router keeps
that spacing when it routes the clock, but an ECO route of a signal net
beside a clock wire that stays in place has kept only 64 nm. Every net with
a wire closer than 72 nm to another net's wide wire on those layers is
written to OUT, one name a line, with the place on stderr. Exits 1 on a DEF
without a NETS section.
"""
import re
import sys
from collections import defaultdict

LAYERS = {"M6": 32, "M7": 32}
WIDE = 33
SPACING = 72
BIN = 2000

def_file, out_file = sys.argv[1], sys.argv[2]

rules = {}
rule = None
shapes = defaultdict(list)
net = None
net_rule = None
in_nets = False
layer = None
point = None
seen_nets = False

token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\b(M\d)\b|\b(VIA\w*|\w+_via\w*)\b")

with open(def_file) as text:
    for line in text:
        stripped = line.strip()
        if stripped.startswith("NONDEFAULTRULES"):
            rule = ""
            continue
        if rule is not None and not in_nets:
            if stripped.startswith("END NONDEFAULTRULES"):
                rule = None
                continue
            match = re.match(r"-\s+(\S+)", stripped)
            if match:
                rule = match.group(1)
                rules[rule] = {}
            match = re.match(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", stripped)
            if match and rule:
                rules[rule][match.group(1)] = int(match.group(2))
            continue
        if stripped.startswith("NETS "):
            in_nets = True
            seen_nets = True
            continue
        if not in_nets:
            continue
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            net = stripped.split()[1]
            net_rule = None
        match = re.search(r"NONDEFAULTRULE\s+(\S+)", stripped)
        if match:
            net_rule = match.group(1)
        if not re.search(r"\b(ROUTED|NEW|FIXED)\b", stripped):
            continue
        # One wire path: a layer, then points, vias and patches
        body = re.split(r"\b(?:ROUTED|NEW|FIXED)\b", stripped, maxsplit=1)[1]
        layer = None
        point = None
        for match in token.finditer(body):
            if match.group(8):
                layer = match.group(8)
                continue
            if match.group(9):
                continue
            if layer not in LAYERS:
                continue
            if match.group(4) is not None:
                dx1, dy1, dx2, dy2 = (int(match.group(i)) for i in range(4, 8))
                shapes[layer].append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, net))
                continue
            x = match.group(1)
            y = match.group(2)
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            width = LAYERS[layer]
            if net_rule and layer in rules.get(net_rule, {}):
                width = rules[net_rule][layer]
            half = width // 2
            if point is not None:
                x1, x2 = sorted((point[0], x))
                y1, y2 = sorted((point[1], y))
                if y1 == y2:
                    shapes[layer].append((x1 - half, y1 - half, x2 + half, y1 + half, net))
                else:
                    shapes[layer].append((x1 - half, y1 - half, x1 + half, y2 + half, net))
            point = (x, y)

if not seen_nets:
    print(f"wide_spacing: no NETS section in {def_file}", file=sys.stderr)
    sys.exit(1)

victims = set()
for layer, boxes in shapes.items():
    grid = defaultdict(list)
    for box in boxes:
        for gx in range((box[0] - SPACING) // BIN, (box[2] + SPACING) // BIN + 1):
            for gy in range((box[1] - SPACING) // BIN, (box[3] + SPACING) // BIN + 1):
                grid[(gx, gy)].append(box)
    for box in boxes:
        if min(box[2] - box[0], box[3] - box[1]) < WIDE:
            continue
        near = set()
        for gx in range((box[0] - SPACING) // BIN, (box[2] + SPACING) // BIN + 1):
            for gy in range((box[1] - SPACING) // BIN, (box[3] + SPACING) // BIN + 1):
                near.update(grid[(gx, gy)])
        for other in near:
            if other[4] == box[4]:
                continue
            gap_x = max(other[0] - box[2], box[0] - other[2], 0)
            gap_y = max(other[1] - box[3], box[1] - other[3], 0)
            gap = (gap_x * gap_x + gap_y * gap_y) ** 0.5
            if 0 < gap < SPACING:
                victims.add(other[4])
                print(f"{layer}: {other[4]} {gap:.0f} nm from {box[4]} at "
                      f"{other[0] / 1000:.3f} {other[1] / 1000:.3f} um", file=sys.stderr)

with open(out_file, "w") as out:
    for name in sorted(victims):
        out.write(name + "\n")
print(f"wide_spacing: {len(victims)} nets closer than {SPACING} nm to a wide wire on M6 or M7")
