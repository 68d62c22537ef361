# writes the bad bump maps of this folder from the project's bump map:
#   python3 tests/cases/ir/make_bump_cases.py signoff/colugo_fib.bumps.toml tests/cases/ir

import re
import sys

source, folder = sys.argv[1], sys.argv[2]
bumps = []
net = None
for line in open(source):
    found = re.match(r"sources\.(\w+) = \[", line)
    if found:
        net = found.group(1)
        continue
    found = re.match(r"\s*(.*?),\s*# bump (\d+) (\d+)", line)
    if found and net:
        points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', found.group(1))]
        bumps.append([net, int(found.group(2)), int(found.group(3)), points])
if not bumps:
    sys.exit(f"no bumps read from {source}")
pitch = sorted({x for _, _, _, points in bumps for x, _ in points})
strap_pitch = min(b - a for a, b in zip(pitch, pitch[1:]) if b - a > 2.5)


def write(name, title, rows):
    text = [f"# bad input: {title}", "[power]"]
    for supply in ("VDD", "VSS"):
        text.append(f"sources.{supply} = [")
        for row_net, column, row, points in rows:
            if row_net == supply:
                entries = ", ".join(f'["M9", {x:.4f}, {y:.4f}]' for x, y in points)
                text.append(f"  {entries},  # bump {column} {row}")
        text.append("]")
    with open(f"{folder}/bumps_{name}.toml", "w") as stream:
        stream.write("\n".join(text) + "\n")


last = max(column for _, column, _, _ in bumps)
write("column_short", "the east column of bumps left out", [b for b in bumps if b[1] != last])

swapped = [list(b) for b in bumps]
for b in swapped:
    if (b[1], b[2]) == (4, 2):
        b[0] = "VSS" if b[0] == "VDD" else "VDD"
        b[3] = [(x - 2.0, y) for x, y in b[3]]
write("not_checkerboard", "bump 4 2 fed from the other net, so two bumps of one net are neighbours", swapped)

moved = [list(b) for b in bumps]
for b in moved:
    if (b[1], b[2]) == (4, 2):
        b[3] = [(x + strap_pitch / 2, y) for x, y in b[3]]
write("off_strap", "bump 4 2 moved half a strap pitch east, between the straps", moved)

low = min(y for _, _, _, points in bumps for _, y in points)
write("wrong_pitch", "bumps on a 45 um pitch along the straps, with straps and checkerboard kept",
      [[n, c, r, [(x, low + (y - low) * 0.9) for x, y in points]] for n, c, r, points in bumps])

# the former map's model: each bump fed on one strap only, though its pad covers two or three of its net
write("one_strap", "each bump fed on one strap only, the others of its net beneath its pad left out",
      [[n, c, r, [(x, y) for x, y in points if x == min(px for px, _ in points)]] for n, c, r, points in bumps])
