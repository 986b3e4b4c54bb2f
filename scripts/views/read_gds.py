import os
import re
import sys

import pya

views = os.environ["VIEWS_DIR"]
layout = pya.Layout()
layout.read(os.path.join(views, "isdbt_sync.gds"))
names = [cell.name for cell in layout.top_cells()]
with open(os.path.join(views, "isdbt_sync.lef")) as lef:
    width, height = map(float, re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef.read()).groups())

failed = False
if names != ["isdbt_sync"]:
    print(f"FAIL gds top cells {names}, expected isdbt_sync")
    failed = True
else:
    box = layout.top_cell().dbbox()
    print(f"gds: {layout.cells()} cells, top isdbt_sync {box.width():.2f} x {box.height():.2f} um")
    if abs(box.left) > 0.01 or abs(box.bottom) > 0.01 or abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        print(f"FAIL gds outline {box} differs from the abstract's {width} x {height} um")
        failed = True
    # every cell placed in the block must bring its layout
    empty = [layout.cell(index).name for index in layout.top_cell().each_child_cell() if layout.cell(index).bbox().empty()]
    if empty:
        print(f"FAIL gds cells without layout {empty}")
        failed = True
sys.exit(1 if failed else 0)
