import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
instance = sys.argv[2]

# SWAP TO DRIVE 1
text = path.read_text()
pattern = re.compile(rf"^(\s+- {re.escape(instance)} )(sg13g2_(?:inv|buf))_(\d+) ", re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"{instance} is no clock inverter or buffer in {path}")
print(f"{instance}: {found.group(2)}_{found.group(3)} swapped for {found.group(2)}_1")
path.write_text(text[:found.start()] + f"{found.group(1)}{found.group(2)}_1 " + text[found.end():])
