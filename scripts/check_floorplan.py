#!/usr/bin/env python3
"""Holds a placed database and the flow settings to a level's floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_CHILD"):
        print("FAIL setup: the odb module is not available under openroad -python")
        sys.exit(1)
    os.environ["CHECK_FLOORPLAN_CHILD"] = "1"
    os.execvp("openroad", ["openroad", "-no_init", "-python", "-exit", *sys.argv])


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_index(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise ValueError(f"no layer {name}")
    return layer.getRoutingLevel()


def box_of(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def is_tap(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def check_utilization(report, block, targets, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    value = 100.0 * used / core_area
    limits = targets["utilization_pct"]
    report.result("utilization", limits["min"] <= value <= limits["max"],
                  f"{value:.1f}% of the core (cells, taps and macros), target {limits['min']} to {limits['max']}")


def check_outline(report, block, targets, dbu):
    die = block.getDieArea()
    ratio = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    limits = targets["outline_ratio"]
    report.result("outline", limits["min"] <= ratio <= limits["max"],
                  f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, long side over short {ratio:.2f}, "
                  f"target {limits['min']} to {limits['max']}")


def side_of(box, outline):
    x0, y0, x1, y1 = box
    touched = [side for side, hit in (("west", x0 <= outline.xMin()), ("east", x1 >= outline.xMax()),
                                      ("south", y0 <= outline.yMin()), ("north", y1 >= outline.yMax())) if hit]
    return " and ".join(touched) or "inside"


def check_pins(report, block, targets):
    die = block.getDieArea()
    sides = targets["pin_sides"]
    layers = set(targets["pins"]["layers"])
    supply_layers = set(targets["supply_pins"]["layers"])
    misplaced = []
    signal = 0
    supply = 0
    for term in block.getBTerms():
        name = term.getName()
        pins = term.getBPins()
        if not pins:
            misplaced.append((name, "has no pin"))
            continue
        is_supply = term.getSigType() in ("POWER", "GROUND")
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not is_supply and len(wanted) != 1:
            misplaced.append((name, f"has {' and '.join(wanted) or 'no side'} in the targets"))
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if is_supply:
                    supply += 1
                    if layer not in supply_layers:
                        misplaced.append((name, f"on {layer}"))
                    continue
                signal += 1
                side = side_of(box_of(shape), die)
                if side != wanted[0] or layer not in layers:
                    misplaced.append((name, f"{side} on {layer}, target {wanted[0]}"))
    report.result("pins", not misplaced and signal > 0 and supply > 0,
                  f"{signal} signal pin shapes, each on its port's side of {sorted(sides)} on {sorted(layers)}, "
                  f"{supply} supply pin shapes on {sorted(supply_layers)}"
                  + (f"; {len(misplaced)} off target: {[' '.join(entry) for entry in misplaced[:8]]}"
                     if misplaced else ""))
    return [name for name, _ in misplaced]


def check_bank_pins(report, block, targets):
    rules = targets["banks"]
    edge = rules["pin_edge"]
    misplaced = []
    signal = 0
    for name in rules["north_to_south"]:
        inst = block.findInst(name)
        if inst is None or not inst.getMaster().isBlock():
            misplaced.append((name, "is not a macro"))
            continue
        outline = inst.getBBox()
        count = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            count += 1
            side = side_of(box_of(iterm.getBBox()), outline)
            if side != edge:
                misplaced.append((f"{name}/{iterm.getMTerm().getName()}", f"{side} in {inst.getOrient()}"))
        if not count:
            misplaced.append((name, "has no signal pin"))
        signal += count
    report.result("bank pins", not misplaced,
                  f"{signal} signal pins of {len(rules['north_to_south'])} banks, each on its bank's {edge} edge"
                  + (f"; {len(misplaced)} off target: {[' '.join(entry) for entry in misplaced[:8]]}"
                     if misplaced else ""))
    return [name for name, _ in misplaced]


def check_macros(report, block, targets, dbu):
    rules = targets["macros"]
    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite()
    grid = block.getTech().getManufacturingGrid()
    keepout = round(rules["keepout_um"] * dbu)
    channel = round(rules["min_channel_um"] * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getOrient() not in rules["orientations"]:
            problems.append(f"{name} is {inst.getOrient()}")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} off the manufacturing grid")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            problems.append(f"{name} off the site and row grid")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append(f"{name} outside the core")

    gaps = []
    for inst in macros:
        box = inst.getBBox()
        for other in macros:
            if other is inst:
                continue
            near = other.getBBox()
            if near.yMin() >= box.yMax() or near.yMax() <= box.yMin() or near.xMin() < box.xMax():
                continue
            gap = near.xMin() - box.xMax()
            if all(third.getBBox().xMin() >= near.xMin() or third.getBBox().xMax() <= box.xMax()
                   or third.getBBox().yMin() >= box.yMax() or third.getBBox().yMax() <= box.yMin()
                   for third in macros if third is not inst and third is not other):
                gaps.append(gap)
                if site.getWidth() <= gap < channel:
                    problems.append(f"{inst.getName()} to {other.getName()}: {gap / dbu:.2f} um")

    if rules.get("pins_face_logic"):
        for inst in macros:
            box = inst.getBBox()
            xs = []
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getBBox()
                xs.append((pin.xMin() + pin.xMax()) / 2)
            if not xs:
                continue
            west = sum(1 for x in xs if x - box.xMin() < box.xMax() - x) > len(xs) / 2
            if west:
                facing = [o for o in macros if o is not inst and o.getBBox().xMax() <= box.xMin()
                          and box.xMin() - o.getBBox().xMax() < channel
                          and o.getBBox().yMin() < box.yMax() and o.getBBox().yMax() > box.yMin()]
                edge = box.xMin() - core.xMin() < channel
            else:
                facing = [o for o in macros if o is not inst and o.getBBox().xMin() >= box.xMax()
                          and o.getBBox().xMin() - box.xMax() < channel
                          and o.getBBox().yMin() < box.yMax() and o.getBBox().yMax() > box.yMin()]
                edge = core.xMax() - box.xMax() < channel
            if facing or edge:
                problems.append(f"{inst.getName()} pins face {'a macro' if facing else 'the core edge'}")

    crowded = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if (cell.xMin() < box.xMax() + keepout and cell.xMax() > box.xMin() - keepout
                    and cell.yMin() < box.yMax() + keepout and cell.yMax() > box.yMin() - keepout):
                crowded += 1
                if crowded <= 5:
                    problems.append(f"{inst.getName()} inside the keep-out of {macro.getName()}")
                break

    channels = sorted(set(round(g / dbu, 2) for g in gaps if g >= site.getWidth()))
    report.result("macros", bool(macros) and not problems,
                  f"{len(macros)} macros, orientations {sorted(set(m.getOrient() for m in macros))}, "
                  f"channels {channels} um, keep-out {rules['keepout_um']} um, {crowded} cells inside it"
                  + (f"; problems: {problems[:8]}" if problems else ""))


def check_taps(report, block, targets, dbu):
    limit = targets["tap_distance_um"] * dbu
    taps = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if master.getName().startswith("TAPCELL"):
            taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) / 2)
        elif not is_tap(master):
            cells.append(((box.xMin() + box.xMax()) / 2, box.yMin(), inst.getName()))
    far = []
    for x, y, name in cells:
        row = taps.get(y, [])
        if not row or min(abs(x - t) for t in row) > limit:
            far.append(name)
    report.result("taps", bool(cells) and not far,
                  f"{len(cells)} cells, {sum(len(v) for v in taps.values())} taps, "
                  f"{len(far)} cells farther than {targets['tap_distance_um']} um" + (f": {far[:5]}" if far else ""))


def check_routing(report, block, targets, config):
    tech = block.getTech()
    wanted = targets["routing"]
    problems = []
    for key, target in (("MIN_ROUTING_LAYER", wanted["min_layer"]), ("MAX_ROUTING_LAYER", wanted["max_layer"])):
        if config.get(key) != target:
            problems.append(f"{key} is {config.get(key)}, target {target}")
    top = layer_index(tech, wanted.get("max_supply_layer", wanted["max_layer"]))
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} has supply wires on {layer.getName()}")
                    break
    report.result("routing", not problems,
                  f"signal layers {wanted['min_layer']} to {wanted['max_layer']} in the settings, supply grid "
                  f"up to {wanted.get('max_supply_layer', wanted['max_layer'])}"
                  + (f"; {problems[:5]}" if problems else ""))


def follow(net, seen):
    """Scan flops and scan-out ports reached from a net, directly or through buffers."""
    flops = []
    ports = [term.getName() for term in net.getBTerms()
             if term.getIoType() == "OUTPUT" and term.getName().startswith("test_scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster()
        if pin == "SI":
            flops.append(inst)
            continue
        # a partition is entered once for each pin, since a functional net of the chain can reach
        # one of its other pins first
        if (inst.getName(), pin) in seen:
            continue
        # buffers and lockup latches pass the chain on, and so does a partition's own chain
        outputs = []
        if (master.getName().startswith(("BUF", "HB")) or (master.getName().startswith("DLL") and pin == "D")
                or (inst.getName().startswith("scan_out_gate_") and pin == "A")):
            outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
        elif master.isBlock() and pin.startswith("test_scan_in["):
            outputs = [inst.findITerm(pin.replace("test_scan_in", "test_scan_out"))]
        seen.add((inst.getName(), pin))
        for out in outputs:
            if out is not None and out.getNet() is not None:
                more, outs = follow(out.getNet(), seen)
                flops += more
                ports += outs
    return flops, ports


def check_scan(report, block, targets):
    rules = targets["scan"]
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None}
    visited = set()
    lengths = []
    problems = []
    for chain in range(rules["chains"]):
        term = block.findBTerm(f"test_scan_in[{chain}]")
        if term is None or term.getNet() is None:
            problems.append(f"test_scan_in[{chain}] is missing or unconnected")
            continue
        net, length, end = term.getNet(), 0, None
        while True:
            flops, ports = follow(net, set())
            if len(flops) + len(ports) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops")
                break
            if ports:
                end = ports[0]
                break
            flop = flops[0]
            if flop.getName() in visited:
                problems.append(f"chain {chain} revisits {flop.getName()}")
                break
            visited.add(flop.getName())
            length += 1
            out = flop.findITerm("QN") or flop.findITerm("Q")
            if out is None or out.getNet() is None:
                problems.append(f"chain {chain} ends at {flop.getName()}")
                break
            net = out.getNet()
        if end != f"test_scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        lengths.append(length)
    missing = len(scan_flops - visited)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 100.0
    if spread > rules["balance_pct"]:
        problems.append(f"lengths differ by {spread:.1f}%")
    report.result("scan", not problems and len(lengths) == rules["chains"],
                  f"{len(lengths)} chains of {lengths} flops, {len(scan_flops)} scan flops, spread {spread:.1f}%, "
                  f"target {rules['chains']} within {rules['balance_pct']}%" + (f"; {problems[:5]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        with open(args.targets) as handle:
            targets = json.load(handle)
        config = read_config(args.config)
        path = os.path.join(args.results, f"{args.stage}.odb")
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL setup: {error}")
        return 1

    print(f"check_floorplan: {targets.get('level')} from {path}")
    checks = [lambda: check_utilization(report, block, targets, dbu),
              lambda: check_outline(report, block, targets, dbu),
              lambda: check_pins(report, block, targets),
              lambda: check_macros(report, block, targets, dbu),
              lambda: check_taps(report, block, targets, dbu),
              lambda: check_routing(report, block, targets, config),
              lambda: check_scan(report, block, targets)]
    if "banks" in targets:
        checks.insert(3, lambda: check_bank_pins(report, block, targets))
    for check in checks:
        try:
            check()
        except Exception as error:
            report.result("crash", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'}, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
