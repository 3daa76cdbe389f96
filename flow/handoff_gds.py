import re
import sys

import pya

FILL_CELLS = ["Met1_M_FILL_CELL", "Met2_M_FILL_CELL", "Met3_M_FILL_CELL", "Met4_M_FILL_CELL", "Met5_M_FILL_CELL",
              "TM1_FILL_CELL", "TM2_FILL_CELL", "sindhu_tdoa_activ_fill"]
BOND_PADS = 72

failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


layout = pya.Layout()
layout.read(input)
tops = [cell.name for cell in layout.top_cells()]
check(tops == ["sindhu_tdoa"], f"one top cell, sindhu_tdoa ({tops})")
top = layout.cell("sindhu_tdoa")
if top is None:
    print("GDS FAIL: no cell sindhu_tdoa")
    sys.exit(1)

placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()

# The die comes from the chip's abstract, which is checked against the database
die = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M)
box = top.bbox()
size = (box.width() * layout.dbu, box.height() * layout.dbu)
check(die is not None and abs(size[0] - float(die.group(1))) < 0.01 and abs(size[1] - float(die.group(2))) < 0.01,
      f"the layout spans the die, {size[0]:.2f} x {size[1]:.2f} um against {die.groups() if die else None} um")
check(placed.get("sealring") == 1, f"one seal ring ({placed.get('sealring', 0)})")
for name in FILL_CELLS:
    check(placed.get(name, 0) > 0, f"fill {name} is placed ({placed.get(name, 0)})")
check(placed.get("rx_core") == 1, f"the partition is placed once ({placed.get('rx_core', 0)})")
check(placed.get("bondpad_70x70") == BOND_PADS, f"{BOND_PADS} bond pads ({placed.get('bondpad_70x70', 0)})")

if failures:
    print(f"GDS FAIL: {len(failures)} of the checks above failed")
    sys.exit(1)
print("GDS PASS")
