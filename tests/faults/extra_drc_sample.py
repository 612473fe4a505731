import argparse
import os
from pathlib import Path

import klayout.db as db

CELL_LIBRARY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL2 = (10, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="sample to write")
parser.add_argument("--top", default="fallow_fac")
parser.add_argument("--cell", default="sg13g2_inv_1")
parser.add_argument("--clean", action="store_true", help="leave the island out")
args = parser.parse_args()

# ONE CELL OF THE KIT
library = db.Layout()
library.read(str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / CELL_LIBRARY))
sample = db.Layout()
sample.dbu = library.dbu
top = sample.create_cell(args.top)
cell = sample.create_cell(args.cell)
cell.copy_tree(library.cell(args.cell))
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0, 0)))

# METAL2 ISLAND
# Wide enough for Metal2's width rule but 0.10 um2 in area, under the 0.144
# um2 of rule M2.d, which only the extra rules check. It stands 5 um to the
# right of the cell, clear of every other shape.
if not args.clean:
    metal2 = sample.layer(*METAL2)
    right = top.dbbox().right + 5.0
    top.shapes(metal2).insert(db.DBox(right, 1.0, right + 0.2, 1.5))
    print(f"Metal2 island of 0.10 um2 at ({right:.2f}, 1.00) in {args.top}")

Path(args.gds).parent.mkdir(parents=True, exist_ok=True)
sample.write(args.gds)
