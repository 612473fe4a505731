import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
instance = sys.argv[2]
turned = {"N": "S", "S": "N", "FS": "FN", "FN": "FS"}

# HALF A TURN IN PLACE
text = path.read_text()
entry = re.compile(rf"^\s+- {re.escape(instance)} RM_\S+ .*?\+ (?:PLACED|FIXED) \( \S+ \S+ \) (\S+)", re.M).search(text)
if not entry or entry.group(1) not in turned:
    sys.exit(f"{instance} is not a placed SRAM of {path}")
print(f"{instance} turned from {entry.group(1)} to {turned[entry.group(1)]}")
path.write_text(text[:entry.start(1)] + turned[entry.group(1)] + text[entry.end(1):])
