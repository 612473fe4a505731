import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1])
report = Path(sys.argv[2])
chain = sys.argv[3]

# LAST FLOP OF THE CHAIN
rows = [line.split() for line in report.read_text().splitlines()[1:]]
last = next(row[-1] for row in rows if row and row[0] == chain).replace("\\", "")

# SCAN INPUT LEFT OPEN
text = netlist.read_text()
cell = re.compile(rf"\\{re.escape(last)} \s*\(.*?\);", re.S).search(text)
if not cell:
    sys.exit(f"{last} is not in {netlist}")
body, count = re.subn(r"\.SCD\([^()]*\)", ".SCD()", cell.group(0))
if count != 1:
    sys.exit(f"{last} has no scan input")
print(f"chain {chain}: scan input of {last} left open")
netlist.write_text(text[:cell.start()] + body + text[cell.end():])
