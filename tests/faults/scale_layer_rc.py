import sys
from pathlib import Path

path = Path(sys.argv[1])
layer = sys.argv[2]
column = sys.argv[3]
factor = float(sys.argv[4])

# ONE ENTRY SCALED
lines = path.read_text().splitlines()
header = next(line for line in lines if line.startswith("layer,")).split(",")
index = header.index(column)
for number, line in enumerate(lines):
    fields = line.split(",")
    if fields[0] == layer:
        old = fields[index]
        fields[index] = f"{float(old) * factor:.4g}"
        lines[number] = ",".join(fields)
        print(f"{layer} {column} {old} to {fields[index]}")
        break
else:
    sys.exit(f"{path} has no row for {layer}")
path.write_text("\n".join(lines) + "\n")
