#!/usr/bin/env python3
"""Small layouts that layout_gaps.py must pass or fail: a clean one, an M1 line end 10 nm from a
wire's side, the same gap in a cell placed twice and beside it, a V4 cut 20 nm wide, a gap of
17 nm between two M3 wires 18 nm wide, one of 10 nm between two M1 blocks about 1 um wide, an M3
pad's 34 nm end 21 nm from a wire's side, tips of 18 nm 28 nm apart on M2, tips of 18 and 30 nm
30 nm apart on M3, tips of 30 nm 26 nm apart on M2, and an empty layer. The clean layout holds
the same shapes at the least spacings (25 nm tip to side, 31 nm tip to tip)."""

import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "layout_gaps.py")
DBU = 0.00025
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}


def nm(value):
    return int(round(value * 1e-3 / DBU))


def base_layout(skip=()):
    """One 100 nm square on each layer, 1 um apart, in cell TOP."""
    layout = kdb.Layout()
    layout.dbu = DBU
    top = layout.create_cell("TOP")
    for slot, (name, number) in enumerate(LAYERS.items()):
        if name in skip:
            continue
        x = nm(1000 * slot)
        top.shapes(layout.layer(number, 0)).insert(kdb.Box(x, 0, x + nm(100), nm(100)))
    return layout, top


def box(cell, layout, name, x0, y0, x1, y1):
    cell.shapes(layout.layer(LAYERS[name], 0)).insert(kdb.Box(nm(x0), nm(y0), nm(x1), nm(y1)))


def line_end_gap(cell, layout, dx=0.0, dy=0.0):
    """An M1 wire 18 nm wide and 600 nm long, and a stub 18 nm wide whose 18 nm end lies 10 nm
    from the wire's long side."""
    box(cell, layout, "M1", dx + 0, dy + 2000, dx + 600, dy + 2018)
    box(cell, layout, "M1", dx + 291, dy + 2028, dx + 309, dy + 2300)


def tip_to_side(cell, layout, layer, gap):
    """A pad 90 x 34 nm whose 34 nm west end lies gap nm from the east side of a wire 18 nm wide."""
    box(cell, layout, layer, 0, 4000, 18, 5000)
    box(cell, layout, layer, 18 + gap, 4383, 18 + gap + 90, 4417)


def tip_to_tip(cell, layout, layer, first, second, gap):
    """Two wires 600 nm long on one track, first and second nm wide, their ends gap nm apart."""
    box(cell, layout, layer, 3000, 4000, 3000 + first, 4600)
    box(cell, layout, layer, 3000, 4600 + gap, 3000 + second, 5200 + gap)


def case_clean():
    layout, top = base_layout()
    box(top, layout, "M1", 0, 2000, 600, 2018)
    box(top, layout, "M1", 0, 2036, 600, 2054)
    box(top, layout, "V4", 0, 3000, 24, 3024)
    tip_to_side(top, layout, "M3", 25)
    tip_to_tip(top, layout, "M2", 18, 18, 31)
    return layout


def drawn(draw, *args):
    """A builder of the base layout with one more drawing in TOP."""
    def build():
        layout, top = base_layout()
        draw(top, layout, *args)
        return layout
    return build


case_tip_to_side = drawn(tip_to_side, "M3", 21)
case_tip_to_tip = drawn(tip_to_tip, "M2", 18, 18, 28)
case_tips_of_two_widths = drawn(tip_to_tip, "M3", 18, 30, 30)
case_wide_tips = drawn(tip_to_tip, "M2", 30, 30, 26)
case_line_end = drawn(line_end_gap)


def case_line_end_in_cell():
    layout, top = base_layout()
    child = layout.create_cell("CHILD")
    line_end_gap(child, layout)
    for offset in (0, 5000):
        top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(nm(offset), nm(3000))))
    return layout


def case_line_end_in_block():
    layout = case_line_end_in_cell()
    line_end_gap(layout.cell("TOP"), layout)
    return layout


def case_narrow_cut():
    layout, top = base_layout()
    box(top, layout, "V4", 0, 3000, 20, 3024)
    return layout


def case_long_gap():
    layout, top = base_layout()
    box(top, layout, "M3", 0, 2000, 18, 2600)
    box(top, layout, "M3", 35, 2000, 53, 2600)
    return layout


def case_wide_gap():
    layout, top = base_layout()
    box(top, layout, "M1", 0, 2000, 1000, 3000)
    box(top, layout, "M1", 1010, 1800, 2000, 3200)
    return layout


def case_empty_layer():
    layout, _ = base_layout(skip=("M6",))
    return layout


# name, layout builder, expected exit status, text that the report must hold, further arguments
CASES = [
    ("clean", case_clean, 0, "layout_gaps: PASS, 0 markers"),
    ("line_end", case_line_end, 1, "M1.S.1   FAIL  1 gaps under 18 nm (euclidian), 1 of them touching an edge"),
    ("line_end_in_cell", case_line_end_in_cell, 1, "M1.S.1   FAIL  2 gaps under 18 nm"),
    ("line_end_in_block", case_line_end_in_block, 1, "M1.S.1   FAIL  3 gaps under 18 nm (euclidian), 3 of them touching an "
     "edge under 36 nm, 2 inside instances of CHILD", ["--blocks", "CHILD"]),
    ("tip_to_side", case_tip_to_side, 1, "M3.S.2   FAIL  1 tip-to-side gaps under 25 nm"),
    ("tip_to_tip", case_tip_to_tip, 1, "M2.S.4   FAIL  1 tip-to-tip gaps, both tips under 24 nm under 31 nm"),
    ("tips_of_two_widths", case_tips_of_two_widths, 1, "M3.S.5   FAIL  1 tip-to-tip gaps, tips under 24 and of 24 to 36 nm under 31 nm"),
    ("wide_tips", case_wide_tips, 1, "M2.S.3   FAIL  1 tip-to-tip gaps, both tips of 24 to 36 nm under 27 nm"),
    ("narrow_cut", case_narrow_cut, 1, "V4.W.1   FAIL  1 cuts under 24 nm"),
    ("long_gap", case_long_gap, 1, "M3.S.1   FAIL  1 gaps under 18 nm (euclidian), 1 of them touching an edge"),
    ("wide_gap", case_wide_gap, 1, "M1.S.1   FAIL  1 gaps under 18 nm (euclidian), 0 of them touching an edge"),
    ("empty_layer", case_empty_layer, 1, "M6.S.1   FAIL  layer 60/0 holds no shapes"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, build, expected, text, *more in CASES:
            path = os.path.join(folder, f"{name}.gds")
            build().write(path)
            command = [sys.executable, CHECK, path, "--threads", "1", *(more[0] if more else [])]
            run = subprocess.run(command, capture_output=True, text=True)
            ok = run.returncode == expected and text in run.stdout
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'} {name}: exit {run.returncode} (expected {expected})")
            if not ok:
                sys.stdout.write(run.stdout + run.stderr)
    print(f"layout_gaps cases: {len(CASES) - failures} of {len(CASES)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
