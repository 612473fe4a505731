import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
name = sys.argv[2]

# ONE FILE'S CHANGE LEFT OUT
text = path.read_text()
parts = re.split(r"(?m)^(?=--- a/)", text)
kept = [part for part in parts if not part.startswith(f"--- a/rtl/{name}\n")]
if len(kept) == len(parts):
    sys.exit(f"{path} changes no rtl/{name}")
path.write_text("".join(kept))
print(f"{path}: the change of rtl/{name} left out")
