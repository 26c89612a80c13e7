"""Reads the hand-off GDS of both levels in KLayout and logs each file READ or FAIL."""

import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not found:
        raise ValueError(f"{path} gives no size for {macro}")
    return float(found.group(1)), float(found.group(2))


def check(handoff, level, black_boxes):
    gds = f"{handoff}/{level}/{level}.gds"
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ValueError(f"top cells {tops}, not {level} alone")
    top = layout.cell(level)
    box = top.dbbox()

    # The outline must agree with the abstract that the chip places.
    width, height = lef_size(f"{handoff}/{level}/{level}.lef", level)
    if abs(box.width() - width) > 1.0 or abs(box.height() - height) > 1.0:
        raise ValueError(f"outline {box.width():.3f} x {box.height():.3f} um, LEF {width:.3f} x {height:.3f} um")

    # Cells without shapes are the macros that have no layout here, and nothing else may be empty.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    unexpected = [name for name in empty if not re.fullmatch(black_boxes, name)]
    if unexpected:
        raise ValueError(f"empty cells {unexpected}")
    text = (f"top cell {level}, {box.width():.3f} x {box.height():.3f} um as in its LEF, "
            f"{layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
    if level == "dmc_top":
        partition = layout.cell("dmc_capture")
        if partition is None or partition.bbox().empty():
            raise ValueError("the partition's layout is not merged in")
        text += ", partition merged in"
    if empty:
        text += f", no layout for {' '.join(empty)}"
    return gds, text


def main():
    handoff = sys.argv[1]
    failures = 0
    for level, black_boxes in (("dmc_capture", r"fakeram_.*"), ("dmc_top", r"fakeram.*|thermal_sensor")):
        gds = f"{handoff}/{level}/{level}.gds"
        try:
            gds, text = check(handoff, level, black_boxes)
            print(f"READ {gds}: {text}")
        except Exception as error:
            message = str(error).strip().splitlines()[0] if str(error).strip() else type(error).__name__
            print(f"FAIL {gds}: {message}")
            failures += 1
    print(f"handoff session gds: {'FAIL, %d files' % failures if failures else 'done'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
