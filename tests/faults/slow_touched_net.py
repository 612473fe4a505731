import sys
from pathlib import Path

path = Path(sys.argv[1])
net = sys.argv[2]
factor = float(sys.argv[3])

# THE NET'S INDEX
lines = path.read_text().splitlines()
index = next((line.split()[0] for line in lines if line.endswith(f" {net}") and line.startswith("*")), None)
if index is None:
    sys.exit(f"{path} maps no index to {net}")

# ITS CAPACITANCE SCALED
inside = False
in_cap = False
scaled = 0
for number, line in enumerate(lines):
    if line.startswith("*D_NET "):
        inside = line.split()[1] == index
        in_cap = False
        if inside:
            fields = line.split()
            lines[number] = f"*D_NET {index} {float(fields[2]) * factor:.6g}"
        continue
    if not inside:
        continue
    if line.startswith("*CAP"):
        in_cap = True
        continue
    if line.startswith("*RES") or line.startswith("*END"):
        in_cap = False
        continue
    fields = line.split()
    if in_cap and len(fields) == 3:
        fields[2] = f"{float(fields[2]) * factor:.6g}"
        lines[number] = " ".join(fields)
        scaled += 1
if not scaled:
    sys.exit(f"{path} has no capacitance for {net}")
path.write_text("\n".join(lines) + "\n")
print(f"{net}: {scaled} capacitances times {factor:g}")
