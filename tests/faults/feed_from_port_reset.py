import re
import sys
from pathlib import Path

path, source, target = Path(sys.argv[1]), sys.argv[2], sys.argv[3]

# KEPT FLOP FED FROM A PORT COPY
# The D pin of the first flop whose instance starts with the target name takes
# the source's output net instead, as if its load enable came from a flop that
# the port reset clears at once.
text = path.read_text()
instance = re.compile(r"(\n  \w+ \\" + re.escape(target) + r"\$\S*\s+\(\n(?:    \..*\n)*?    \.D\()([^)]*)(\),?\n)")
match = instance.search(text)
if not match:
    sys.exit(f"{path}: no flop {target} with a D pin")
if f"\\{source} " not in text:
    sys.exit(f"{path}: no net {source}")
text = text[:match.start()] + match.group(1) + f"\\{source} " + match.group(3) + text[match.end():]
path.write_text(text)
print(f"{path}: {target} now loads {source}")
