import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
sram = sys.argv[2]

# DRIVER OF THE SRAM'S CLOCK PIN
text = path.read_text()
net = re.search(rf"^\s+- \S+ \( (\S+) X \)[^;]*\( {re.escape(sram)} A_CLK \)", text, re.M)
if not net:
    sys.exit(f"no buffer drives the clock pin of {sram} in {path}")
driver = net.group(1)

# SWAP FOR A DELAY CELL
pattern = re.compile(rf"^(\s+- {re.escape(driver)} )sg13g2_buf_(\d+) ", re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"{driver} is no buffer in {path}")
print(f"{driver}, the clock buffer of {sram}: sg13g2_buf_{found.group(2)} swapped for sg13g2_dlygate4sd3_1")
path.write_text(text[:found.start()] + f"{found.group(1)}sg13g2_dlygate4sd3_1 " + text[found.end():])
