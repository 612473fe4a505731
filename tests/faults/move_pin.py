import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
pin = sys.argv[2]
side = sys.argv[3]

text = path.read_text()
die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

# PIN PLACED ON THE OTHER EDGE
entry = re.compile(rf"^\s+- {re.escape(pin)} \+ NET .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", re.M | re.S).search(text)
if not entry:
    sys.exit(f"{pin} is not a placed pin of {path}")
x, y = int(entry.group(1)), int(entry.group(2))
x, y = {"west": (die[0] + 360, y), "east": (die[2] - 360, y),
        "south": (x, die[1] + 360), "north": (x, die[3] - 360)}[side]
print(f"{pin} moved from ({entry.group(1)} {entry.group(2)}) to ({x} {y}), the {side} edge")
path.write_text(text[:entry.start(1)] + f"{x} {y}" + text[entry.end(2):])
