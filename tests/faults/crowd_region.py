import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
region = sys.argv[2]
count = int(sys.argv[3])

text = path.read_text()
box = re.search(rf"^\s+- {re.escape(region)} \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
if not box:
    sys.exit(f"{region} is not a region of {path}")
x0, y0, x1, y1 = (int(v) for v in box.groups())

# LOGIC CELLS FROM ELSEWHERE, STACKED INTO THE REGION
placed = re.compile(r"^(\s+- \S+ (\S+) \+ (?:SOURCE \S+ \+ )?PLACED \( )(\d+) (\d+)( \) \S+)", re.M)
moved = 0
pieces = []
last = 0
for entry in placed.finditer(text):
    master, x, y = entry.group(2), int(entry.group(3)), int(entry.group(4))
    if moved == count:
        break
    if re.search(r"fill|tap|decap|antenna", master) or (x0 <= x < x1 and y0 <= y < y1):
        continue
    step = moved % 200
    pieces.append(text[last:entry.start(3)] + f"{x0 + step * (x1 - x0) // 200} {y0 + 420 * (moved // 200 % 3)}")
    last = entry.end(4)
    moved += 1
if moved < count:
    sys.exit(f"only {moved} cells could be moved into {region}")
path.write_text("".join(pieces) + text[last:])
print(f"{moved} cells moved into {region}")
