import re
import sys

import klayout.db as db


def lef_box(path):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO kfit$(.*?)^END kfit$", text, re.M | re.S)
    if not macro:
        sys.exit(f"VIEW FAULT: {path} has no macro kfit")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        sys.exit(f"VIEW FAULT: macro kfit of {path} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    width, height = float(size.group(1)), float(size.group(2))
    return left, bottom, left + width, bottom + height


def main(gds, lef):
    expected = lef_box(lef)
    layout = db.Layout()
    layout.read(gds)
    faults = []

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["kfit"]:
        faults.append(f"top cells {' '.join(tops) or 'none'}, where the LEF names kfit alone")
    top = layout.cell("kfit")

    # OUTLINE
    # Compared in nanometres, the LEF's database unit.
    if top is not None:
        box = top.dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        if [round(value * 1000) for value in found] != [round(value * 1000) for value in expected]:
            faults.append("kfit spans ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um, the LEF ({:.3f} {:.3f}) to ({:.3f} {:.3f})"
                          .format(*found, *expected))

    for fault in faults:
        print(f"VIEW FAULT: {fault}")
    if faults:
        sys.exit(f"{gds}: {len(faults)} faults")
    print(f"VIEW READ: {gds}, top cell kfit of {box.width():.3f} by {box.height():.3f} um, "
          f"{layout.layers()} layers, database unit {layout.dbu} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: views_gds.py GDS LEF")
    main(sys.argv[1], sys.argv[2])
