#!/usr/bin/env python3
"""Gaps at short edges and under each metal's least spacing, and cuts under each via's least
width, over a whole GDS.

Sign-off's layout check runs the flow's KLayout deck on some windows of a large die. That deck's
M1.S.1 to M3.S.1 leave out every gap whose marker touches an edge shorter than 36 nm, which is
every gap beside the end of an 18 nm wire, and its M1.S.2 to M3.S.2 keep only markers that touch
no edge longer than 36 nm, so a tip facing a side is never reported. This check reads the whole
die, hierarchically, and counts:

- on each metal, every gap under its least spacing, whatever the lengths of the edges that face
  each other (M1.S.1 to M3.S.1 at 18 nm, M4.S.1 and M5.S.1 at 24, M6.S.1 and M7.S.1 at 32,
  M8.S.1 and M9.S.1 at 40);
- on M2 and M3, the spacings that the ASAP7 design rule manual (Table 3.12.1, M1-M3 design
  rules) asks at short edges: a tip of 36 nm or less facing a side longer than 36 nm at 25 nm
  (S.2), two tips of 24 to 36 nm at 27 nm (S.3), two tips under 24 nm at 31 nm (S.4), and a tip
  under 24 nm facing one of 24 to 36 nm at 31 nm (S.5), each between edges that face each other
  (projection); the manual's corner-to-corner spacing (S.6, 20 nm) is not measured;
- on each via, every cut under its least width (V1.W.1 to V8.W.1).

M1's spacings at short edges (M1.S.2 to M1.S.5) are not measured: the kit's own cells break them
(59 of the 212 cells of the RVT library break M1.S.2 on their own).

Every layer named by --layers must hold shapes, so that a wrong layer map or an empty stream
fails. The exit status is 1 when a layer is empty or a marker is found, and 0 only when every
rule was run and found none.
"""

import argparse
import sys

import klayout.db as kdb

# name: (GDS layer, kind, least value in nm, metric); the flow's deck uses the Euclidian metric on
# M1 to M3 and on the cuts, and projections on M4 and above
RULES = {
    "M1": (19, "space", 18, "euclidian"),
    "M2": (20, "space", 18, "euclidian"),
    "M3": (30, "space", 18, "euclidian"),
    "M4": (40, "space", 24, "projection"),
    "M5": (50, "space", 24, "projection"),
    "M6": (60, "space", 32, "projection"),
    "M7": (70, "space", 32, "projection"),
    "M8": (80, "space", 40, "projection"),
    "M9": (90, "space", 40, "projection"),
    "V1": (21, "width", 18, "euclidian"),
    "V2": (25, "width", 18, "euclidian"),
    "V3": (35, "width", 18, "euclidian"),
    "V4": (45, "width", 24, "euclidian"),
    "V5": (55, "width", 24, "euclidian"),
    "V6": (65, "width", 32, "euclidian"),
    "V7": (75, "width", 32, "euclidian"),
    "V8": (85, "width", 40, "euclidian"),
}
RULE_NAMES = {"space": "{}.S.1", "width": "{}.W.1"}
# the layers whose spacings at short edges are measured
TIP_LAYERS = ("M2", "M3")
# rule: (edge class facing, edge class faced, least spacing in nm, description); classes by edge
# length: tip under 24 nm, tip of 24 to 36 nm, any tip of 36 nm or less, side over 36 nm
TIP_RULES = [
    ("S.2", "tip", "side", 25, "tip-to-side gaps"),
    ("S.3", "tip24", "tip24", 27, "tip-to-tip gaps, both tips of 24 to 36 nm"),
    ("S.4", "tip0", "tip0", 31, "tip-to-tip gaps, both tips under 24 nm"),
    ("S.5", "tip0", "tip24", 31, "tip-to-tip gaps, tips under 24 and of 24 to 36 nm"),
]
# edges shorter than this are the short edges of the deck's M1.S.1 to M3.S.1
SHORT_EDGE_NM = 36


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--layers", default=",".join(RULES), help="comma-separated layers to check, each of which must hold shapes")
    parser.add_argument("--report", help="file for the counts and places")
    parser.add_argument("--places", type=int, default=20, help="places listed for each rule")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--blocks", default="", help="comma-separated cells whose placed instances get their own count of markers")
    return parser.parse_args()


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"layout_gaps: no cell {name} in the layout")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layout_gaps: {len(tops)} top cells; name one with --top")
    return tops[0]


def block_boxes(layout, cell, names):
    """The outlines, in microns, of the instances of the named cells placed in the top cell."""
    boxes = []
    for name in names:
        block = layout.cell(name)
        if block is None:
            sys.exit(f"layout_gaps: no cell {name} in the layout")
        for inst in cell.each_inst():
            if inst.cell_index == block.cell_index():
                boxes.append(inst.bbox().to_dtype(layout.dbu))
    if names and not boxes:
        sys.exit(f"layout_gaps: no instance of {','.join(names)} in {cell.name}")
    return boxes


class Check:
    def __init__(self, layout, cell, store, boxes, blocks, places):
        self.layout = layout
        self.cell = cell
        self.store = store
        self.boxes = boxes
        self.blocks = blocks
        self.places = places
        self.lines = []
        self.total = 0
        self.failed = False

    def nm(self, value):
        return int(round(value * 1e-3 / self.layout.dbu))

    def region(self, gds_layer):
        index = self.layout.find_layer(gds_layer, 0)
        if index is None:
            return None
        region = kdb.Region(self.cell.begin_shapes_rec(index), self.store)
        return None if region.is_empty() else region

    def record(self, rule, pairs, text, note=""):
        dbu = self.layout.dbu
        places = [(pair.bbox().center().x * dbu, pair.bbox().center().y * dbu, pair.distance() * dbu * 1e3)
                  for pair in pairs.each()]
        count = len(places)
        if self.boxes:
            inside = sum(any(box.contains(kdb.DPoint(x, y)) for box in self.boxes) for x, y, _ in places)
            note += f", {inside} inside instances of {','.join(self.blocks)}"
        self.lines.append(f"{rule:8s} {'FAIL' if count else 'pass'}  {count} {text}{note}")
        for x, y, gap in sorted(places, key=lambda p: (p[2], p[0], p[1]))[: self.places]:
            self.lines.append(f"         at ({x:.3f}, {y:.3f}) um: {gap:.1f} nm")
        self.total += count
        self.failed |= count > 0

    def empty(self, rule, gds_layer):
        self.lines.append(f"{rule:8s} FAIL  layer {gds_layer}/0 holds no shapes")
        self.failed = True

    def least(self, name):
        gds_layer, kind, least_nm, metric_name = RULES[name]
        rule = RULE_NAMES[kind].format(name)
        region = self.region(gds_layer)
        if region is None:
            self.empty(rule, gds_layer)
            return
        metric = kdb.Metrics.Euclidian if metric_name == "euclidian" else kdb.Metrics.Projection
        check = region.space_check if kind == "space" else region.width_check
        pairs = check(self.nm(least_nm), False, metric)
        note = ""
        if kind == "space" and name in ("M1", "M2", "M3"):
            # the markers that touch an edge shorter than 36 nm, which the deck's S.1 leaves out
            short = region.edges().with_length(0, self.nm(SHORT_EDGE_NM), False)
            note = f", {pairs.polygons().interacting(short).count()} of them touching an edge under {SHORT_EDGE_NM} nm"
        what = "gaps" if kind == "space" else "cuts"
        self.record(rule, pairs, f"{what} under {least_nm} nm ({metric_name})", note)

    def tips(self, name):
        gds_layer = RULES[name][0]
        region = self.region(gds_layer)
        if region is None:
            self.empty(f"{name}.S.2", gds_layer)
            return
        edges = region.edges()
        classes = {
            "tip0": edges.with_length(0, self.nm(24), False),
            "tip24": edges.with_length(self.nm(24), self.nm(36) + 1, False),
            "tip": edges.with_length(0, self.nm(36) + 1, False),
            "side": edges.with_length(self.nm(36) + 1, None, False),
        }
        for suffix, facing, faced, least_nm, text in TIP_RULES:
            # projection: the edges face each other; corners apart are the manual's S.6
            if facing == faced:
                pairs = classes[facing].space_check(self.nm(least_nm), False, kdb.Metrics.Projection)
            else:
                pairs = classes[facing].separation_check(classes[faced], self.nm(least_nm), False, kdb.Metrics.Projection)
            self.record(f"{name}.{suffix}", pairs, f"{text} under {least_nm} nm")


def main():
    args = parse_args()
    names = [n.strip() for n in args.layers.split(",") if n.strip()]
    unknown = [n for n in names if n not in RULES]
    if unknown:
        sys.exit(f"layout_gaps: unknown layers {unknown}")
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = top_cell(layout, args.top)
    blocks = [n.strip() for n in args.blocks.split(",") if n.strip()]
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    check = Check(layout, cell, store, block_boxes(layout, cell, blocks), blocks, args.places)
    check.lines.append(f"layout_gaps: {args.gds}, cell {cell.name}, whole die, layers {','.join(names)}")
    for name in names:
        check.least(name)
        if name in TIP_LAYERS:
            check.tips(name)
    check.lines.append(f"layout_gaps: {'FAIL' if check.failed else 'PASS'}, {check.total} markers")
    text = "\n".join(check.lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
