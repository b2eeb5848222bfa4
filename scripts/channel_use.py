"""Use of the east escape channel at global route: congestion_guides.txt congestion_banks.txt"""
import collections
import sys

guides_file, banks_file = sys.argv[1:3]
fields = open(banks_file).read().split()
if len(fields) != 9 or fields[0] != "die":
    sys.exit(f"cannot read {banks_file}")
width, height = float(fields[1]), float(fields[2])
banks_east, south_top, north_bottom = float(fields[4]), float(fields[6]), float(fields[8])

pitch = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

# Guide boxes by net and layer
boxes = []
net = None
sizes = collections.Counter()
for line in open(guides_file):
    words = line.split()
    if len(words) == 1 and words[0] not in "()":
        net = words[0]
    elif len(words) == 5 and words[4] in pitch:
        x1, y1, x2, y2 = (int(value) / 1000 for value in words[:4])
        boxes.append((net, words[4], x1, y1, x2, y2))
        sizes[round(min(x2 - x1, y2 - y1), 3)] += 1
if not boxes:
    sys.exit(f"no guides in {guides_file}")
gcell = sizes.most_common(1)[0][0]

# Nets whose guides cover each gcell, by layer
demand = collections.defaultdict(set)
for net, layer, x1, y1, x2, y2 in boxes:
    for gx in range(int(x1 / gcell + 1e-6), int(x2 / gcell - 1e-6) + 1):
        for gy in range(int(y1 / gcell + 1e-6), int(y2 / gcell - 1e-6) + 1):
            demand[(layer, gx, gy)].add(net)


def part(gx, gy):
    x = (gx + 0.5) * gcell
    y = (gy + 0.5) * gcell
    if x < banks_east:
        return None
    if y < south_top:
        return "beside south bank"
    if y > north_bottom:
        return "beside north bank"
    return "middle band"


gcells = collections.Counter()
for gx in range(int(width / gcell) + 1):
    for gy in range(int(height / gcell) + 1):
        if part(gx, gy):
            gcells[part(gx, gy)] += 1
use = collections.defaultdict(list)
for (layer, gx, gy), nets in demand.items():
    if part(gx, gy):
        use[(part(gx, gy), layer)].append(len(nets))

print(f"east channel from x = {banks_east:.3f} um, banks end at y = {south_top:.3f} and {north_bottom:.3f} um, gcell {gcell:.3f} um")
print("part               layer  mean use  gcells over 75%")
for name in ["beside north bank", "middle band", "beside south bank"]:
    for layer in pitch:
        counts = use[(name, layer)]
        tracks = gcell / pitch[layer]
        mean = 100.0 * sum(counts) / (gcells[name] * tracks)
        over = sum(1 for count in counts if count > 0.75 * tracks)
        print(f"{name:18s} {layer:5s} {mean:7.1f}%  {over:6d}")
