import re
import sys
from pathlib import Path

path, source, target = Path(sys.argv[1]), sys.argv[2], sys.argv[3]

# KEPT FLOP FED FROM A PORT COPY
# The D pin of the first flop whose instance starts with the target name takes
# the source's output net instead, as if its load enable came from a flop that
# the port reset clears at once.
text = path.read_text()
start = re.search(r"\n\s*\w+\s+\\" + re.escape(target) + r"\$\S*\s+\(", text)
if not start:
    sys.exit(f"{path}: no flop {target}")
end = text.index(");", start.end())
statement = text[start.start():end]
pin = re.search(r"\.D\(([^()]*)\)", statement)
if not pin:
    sys.exit(f"{path}: flop {target} has no D pin")
if f"\\{source} " not in text:
    sys.exit(f"{path}: no net {source}")
statement = statement[:pin.start()] + f".D(\\{source} )" + statement[pin.end():]
path.write_text(text[:start.start()] + statement + text[end:])
print(f"{path}: {target} now loads {source}")
