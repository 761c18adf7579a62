import sys

import pya


def fail(text):
    print(f"FAIL {top}: {text}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds} cannot be read: {error}")

names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    fail(f"top cells {names}, expected {top} alone")
cell = layout.top_cells()[0]

# the die from the layout's DEF, in um
expected = [float(value) for value in die.split()]
box = cell.dbbox()
found = [box.left, box.bottom, box.right, box.top]
if len(expected) != 4 or any(abs(a - b) > 0.001 for a, b in zip(found, expected)):
    fail(f"bounding box {found} um, die {expected} um")

placed = 0
if "child" in globals():
    placed = sum(inst.size() for inst in cell.each_inst() if inst.cell.name == child)
    if placed != int(count):
        fail(f"{placed} instances of {child}, expected {count}")

print(f"views gds {top}: top cell {top}, bounding box {found[2] - found[0]:.3f} x {found[3] - found[1]:.3f} um "
      f"equal to the die" + (f", {placed} instances of {child}" if placed else ""))
