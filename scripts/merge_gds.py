#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def contents(layout, cell):
    shapes = Counter()
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] += count
    children = Counter()
    for instance in cell.each_inst():
        children[instance.cell.name] += instance.size()
    return cell.dbbox(), shapes, children


def geometry(layout, cell):
    layers = {}
    for layer in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(layer))
        if not region.is_empty():
            info = layout.get_info(layer)
            layers[(info.layer, info.datatype)] = region.merged()
    return layers


def same_geometry(layout, cell, other_layout, other_cell):
    mine = geometry(layout, cell)
    theirs = geometry(other_layout, other_cell)
    if mine.keys() != theirs.keys():
        return False
    return all((mine[key] ^ theirs[key]).is_empty() for key in mine)


def describe(layout, cell):
    box, shapes, children = contents(layout, cell)
    return f"{sum(shapes.values())} shapes and {sum(children.values())} instances"


def fail(message):
    raise SystemExit(f"merge_gds: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="GDS of the level that places the block")
    parser.add_argument("--block", required=True, help="GDS of the block, its top cell named as the block")
    parser.add_argument("--cell", required=True, help="the block's cell name")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block = db.Layout()
    block.read(args.block)
    block_tops = [cell.name for cell in block.top_cells()]
    if block_tops != [args.cell]:
        fail(f"{args.block} has the top cells {block_tops}, not {args.cell} alone")
    block_cell = block.cell(args.cell)
    if block_cell.is_empty():
        fail(f"{args.block}: {args.cell} is empty")

    top = db.Layout()
    top.read(args.top)
    if top.dbu != block.dbu:
        fail(f"database units differ: {top.dbu} in {args.top}, {block.dbu} in {args.block}")
    top_cells = top.top_cells()
    if len(top_cells) != 1:
        fail(f"{args.top} has {len(top_cells)} top cells")
    top_name = top_cells[0].name
    held = top.cell(args.cell)
    if held is None:
        fail(f"{args.top} has no cell {args.cell}")
    copies = sum(parent.inst().size() for parent in held.each_parent_inst())
    if copies == 0:
        fail(f"{args.top} places no {args.cell}")

    # what the top's stream held for the block
    if held.is_empty():
        print(f"merge_gds: {top_name} held {args.cell} as an empty abstract cell")
    elif contents(top, held) == contents(block, block_cell):
        print(f"merge_gds: {top_name} held {args.cell} with the block's own top level ({describe(top, held)})")
    else:
        print(f"merge_gds: {top_name} held {args.cell} from another layout ({describe(top, held)}, "
              f"against {describe(block, block_cell)} in {args.block})")

    top.prune_subcells([held.cell_index()], -1)
    held.clear()

    # Every other cell that both streams hold is overwritten by the block's, so it must draw the
    # same layout. The flow's own merge adds the block's copy of such a cell to the one it holds,
    # so shapes are compared as drawn and not counted.
    differing = []
    for cell in block.each_cell():
        if cell.name == args.cell:
            continue
        same_name = top.cell(cell.name)
        if same_name is not None and not same_geometry(top, same_name, block, cell):
            differing.append(cell.name)
    if differing:
        fail(f"{len(differing)} cells differ between the two streams under one name: {differing[:10]}")

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    top.read(args.block, options)

    if [cell.name for cell in top.top_cells()] != [top_name]:
        fail(f"the merge left the top cells {[cell.name for cell in top.top_cells()]}")
    merged = top.cell(args.cell)
    if contents(top, merged) != contents(block, block_cell):
        fail(f"{args.cell} after the merge differs from {args.block}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
    refused = [name for name in empty if allowed is None or not allowed.fullmatch(name)]
    if refused:
        fail(f"cells without layout: {refused}")

    top.write(args.out)
    print(f"merge_gds: {copies} copies of {args.cell} in {top_name} now hold {describe(top, merged)}; "
          f"cells left empty: {', '.join(empty) if empty else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
