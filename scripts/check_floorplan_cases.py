#!/usr/bin/env python3
"""Small databases with pins on the wrong side, each of which check_floorplan.py must find."""

import argparse
import json
import os
import sys

# Importing check_floorplan starts this script again under openroad -python when odb is missing.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import odb  # noqa: E402

# sides as Specification, Floorplan gives them, independent of the targets under test
TOP_PORTS = {
    "clk": "west", "rst_n": "west", "key_valid[0]": "west", "key_valid[1]": "west", "key_data[511]": "west",
    "key_credit[3]": "west", "res_valid[0]": "east", "res_ready[1]": "east", "res_data[191]": "east",
    "test_mode": "south", "test_scan_in[0]": "south", "test_scan_out[3]": "south", "test_bist_fail[51]": "south",
}
BANK_PORTS = ["clk", "rst_n", "req_valid[0]", "req_key[511]", "ret_valid", "ret_rule[191]", "test_scan_out[3]"]
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
LAYERS = [f"M{level}" for level in range(1, 10)]


class Outcome(floorplan.Report):
    def __init__(self):
        super().__init__()
        self.passed = {}

    def result(self, name, ok, detail):
        super().result(name, ok, detail)
        self.passed[name] = ok


def new_block(width, height):
    db = odb.dbDatabase.create()
    tech = odb.dbTech.create(db, "cases")
    for name in LAYERS:
        odb.dbTechLayer.create(tech, name, "ROUTING")
    block = odb.dbBlock.create(odb.dbChip.create(db, tech), "cases")
    block.setDieArea(odb.Rect(0, 0, width, height))
    return db, tech, block


def pin_box(side, slot, width, height):
    offset = 2000 + 1000 * slot
    return {"west": (0, offset, 300, offset + 24), "east": (width - 300, offset, width, offset + 24),
            "south": (offset, 0, offset + 24, 300), "north": (offset, height - 300, offset + 24, height)}[side]


def add_port(block, tech, name, side, slot, layer, kind="SIGNAL"):
    die = block.getDieArea()
    net = odb.dbNet.create(block, name)
    net.setSigType(kind)
    term = odb.dbBTerm.create(net, name)
    term.setSigType(kind)
    pin = odb.dbBPin.create(term)
    if kind == "SIGNAL":
        box = pin_box(side, slot, die.dx(), die.dy())
    else:
        box = (die.dx() // 2, die.dy() // 2, die.dx() // 2 + 500, die.dy() // 2 + 500)
    odb.dbBox.create(pin, tech.findLayer(layer), *box)
    pin.setPlacementStatus("PLACED")


def top_block(moved, orientations):
    width, height = 330000, 500000
    db, tech, block = new_block(width, height)
    for slot, (name, side) in enumerate(TOP_PORTS.items()):
        side = moved.get(name, side)
        add_port(block, tech, name, side, slot, "M5" if side in ("south", "north") else "M4")
    if "spare_in" in moved:
        add_port(block, tech, "spare_in", moved["spare_in"], len(TOP_PORTS), "M4")
    add_port(block, tech, "VDD", None, 0, "M9", "POWER")
    add_port(block, tech, "VSS", None, 0, "M9", "GROUND")

    # one partition with its pins on its west edge, placed once for each bank
    library = odb.dbLib.create(db, "banks", tech, ",")
    master = odb.dbMaster.create(library, "pce_bank")
    master.setType("BLOCK")
    master.setWidth(250000)
    master.setHeight(120000)
    for slot, name in enumerate(BANK_PORTS):
        mterm = odb.dbMTerm.create(master, name, "INPUT", "SIGNAL")
        odb.dbBox.create(odb.dbMPin.create(mterm), tech.findLayer("M4"), *pin_box("west", slot, 250000, 120000))
    supply = odb.dbMTerm.create(master, "VDD", "INOUT", "POWER")
    odb.dbBox.create(odb.dbMPin.create(supply), tech.findLayer("M6"), 10000, 10000, 240000, 11000)
    master.setFrozen()
    for row, name in enumerate(BANKS):
        inst = odb.dbInst.create(block, master, name)
        inst.setOrient(orientations.get(name, "R0"))
        inst.setLocation(70000, height - 5000 - 122000 * (row + 1))
        inst.setPlacementStatus("PLACED")
    return db, block


def bank_block(moved):
    width, height = 250000, 120000
    db, tech, block = new_block(width, height)
    for slot, name in enumerate(BANK_PORTS):
        side = moved.get(name, "west")
        add_port(block, tech, name, side, slot, "M5" if side in ("south", "north") else "M4")
    add_port(block, tech, "VDD", None, 0, "M6", "POWER")
    add_port(block, tech, "VSS", None, 0, "M6", "GROUND")
    return db, block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-targets", default="flow/pce_bank/targets.json")
    parser.add_argument("--top-targets", default="flow/pimento_pce/targets.json")
    args = parser.parse_args()
    with open(args.bank_targets) as handle:
        bank_targets = json.load(handle)
    with open(args.top_targets) as handle:
        top_targets = json.load(handle)

    # level, ports moved to another side, banks turned, and the pins the check must name
    cases = [
        ("top", {}, {}, set()),
        ("top", {"res_valid[0]": "west"}, {}, {"res_valid[0]"}),
        ("top", {"key_valid[1]": "south"}, {}, {"key_valid[1]"}),
        ("top", {"test_mode": "east"}, {}, {"test_mode"}),
        ("top", {"clk": "north"}, {}, {"clk"}),
        ("top", {"res_valid[0]": "west", "key_valid[1]": "south", "test_mode": "east"}, {},
         {"res_valid[0]", "key_valid[1]", "test_mode"}),
        ("top", {"spare_in": "west"}, {}, {"spare_in"}),
        ("top", {}, {"u_bank2": "MY"}, {f"u_bank2/{name}" for name in BANK_PORTS}),
        ("pce_bank", {}, {}, set()),
        ("pce_bank", {"ret_valid": "east"}, {}, {"ret_valid"}),
        ("pce_bank", {"test_scan_out[3]": "south"}, {}, {"test_scan_out[3]"}),
    ]
    failed = 0
    for level, moved, orientations, wanted in cases:
        label = ", ".join([f"{name} {side}" for name, side in moved.items()]
                          + [f"{name} {orient}" for name, orient in orientations.items()]) or "every pin on its side"
        print(f"case {level}, {label}:")
        report = Outcome()
        if level == "top":
            _, block = top_block(moved, orientations)
            found = set(floorplan.check_pins(report, block, top_targets))
            found |= set(floorplan.check_bank_pins(report, block, top_targets))
        else:
            _, block = bank_block(moved)
            found = set(floorplan.check_pins(report, block, bank_targets))
        if found != wanted or (report.failed == 0) != (not wanted):
            failed += 1
            print(f"case FAIL: named {sorted(found)}, expected {sorted(wanted)}")
    print(f"check_floorplan_cases: {'FAIL' if failed else 'PASS'}, "
          f"{len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
