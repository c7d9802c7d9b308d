import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bump_table.py BUMPS_TOML FINAL_DEF")
bumps_file, def_file = sys.argv[1:]


def fail(text):
    print(f"bump_table FAIL {text}")
    sys.exit(1)


# feed points of the grid step, six a bump: three along each strap of its own net
points = []
with open(bumps_file) as stream:
    for line in stream:
        found = re.match(r"sources\.(VDD|VSS) = \[(.*)\]\s*$", line)
        if found:
            for layer, x, y in re.findall(r'\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]', found.group(2)):
                if layer != "M9":
                    fail(f"feed point on {layer}, not M9")
                points.append((found.group(1), float(x), float(y)))
if not points:
    fail(f"{bumps_file} lists no feed point")

# M9 straps of the routed grid, as the special wires of VDD and VSS
straps = []
units = None
net = None
stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
with open(def_file) as stream:
    in_special = False
    for line in stream:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("SPECIALNETS"):
            in_special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        named = re.match(r"\s*- (\S+)", line)
        if named:
            net = named.group(1)
        wire = stripe.search(line)
        if wire:
            width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                fail(f"M9 strap of {net} is not vertical at x {x0}")
            straps.append((net, int(x0) / units, int(width) / units, min(int(y0), int(y1)) / units,
                           max(int(y0), int(y1)) / units))
if units is None or not straps:
    fail(f"{def_file} has no M9 straps")

# groups of straps under the bump columns, told apart by the gaps between them
straps.sort(key=lambda strap: strap[1])
groups = [[straps[0]]]
for strap in straps[1:]:
    if strap[1] - groups[-1][-1][1] > 10.0:
        groups.append([])
    groups[-1].append(strap)
centres = [(group[0][1] - group[0][2] / 2 + group[-1][1] + group[-1][2] / 2) / 2 for group in groups]

# each point on a strap of its own net, in the group under one bump column
placed = {}
for point_net, x, y in points:
    under = [strap for strap in straps
             if abs(x - strap[1]) <= strap[2] / 2 and strap[3] <= y <= strap[4]]
    if len(under) != 1 or under[0][0] != point_net:
        fail(f"{point_net} point ({x:.3f}, {y:.3f}) lies on {[strap[0] for strap in under] or 'no strap'}")
    column = next(k for k, group in enumerate(groups) if under[0] in group)
    placed.setdefault((column, point_net), []).append((y, under[0][1]))

# a bump is three heights 6 um apart on two straps of its net
table = []
for (column, bump_net), found in placed.items():
    heights = sorted({y for y, _ in found})
    if len(heights) % 3:
        fail(f"column {column} has {len(heights)} {bump_net} heights, not three a bump")
    for k in range(0, len(heights), 3):
        low, middle, high = heights[k:k + 3]
        if abs(middle - low - 6.0) > 0.01 or abs(high - middle - 6.0) > 0.01:
            fail(f"{bump_net} points in column {column} near y {middle:.3f} are not 6 um apart")
        landing = sorted({x for y, x in found if low <= y <= high})
        if len(landing) != 2 or sum(1 for y, _ in found if low <= y <= high) != 6:
            fail(f"{bump_net} bump in column {column} near y {middle:.3f} does not land on two straps")
        table.append([column, None, centres[column], middle, bump_net, landing])

rows = sorted({row[3] for row in table})
for row in table:
    row[1] = rows.index(row[3])
table.sort(key=lambda row: (row[1], row[0]))

ruler = "======  ===  ========  ========  ===  ================="
print(ruler)
print("column  row  x (um)    y (um)    net  M9 straps x (um)")
print(ruler)
for column, row, x, y, net, landing in table:
    print(f"{column:<6}  {row:<3}  {x:<8.2f}  {y:<8.2f}  {net:<3}  {', '.join(f'{value:.2f}' for value in landing)}")
print(ruler)
count = {name: sum(1 for row in table if row[4] == name) for name in ("VDD", "VSS")}
print(f"\nbump_table {len(table)} bumps, {count['VDD']} VDD and {count['VSS']} VSS, in {len(groups)} columns and {len(rows)} rows")
