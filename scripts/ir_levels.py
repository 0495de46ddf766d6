#!/usr/bin/env python3
import argparse
import csv
import json
import sys


def voltages(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                rows.append((row["Instance"], row["Layer"], float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"ir_levels: {path}: unreadable row {row}")
    if not rows:
        raise SystemExit(f"ir_levels: {path}: no rows")
    return rows


def partition_counted(top, partition):
    """The top's run gives a partition the power of the partition's own run only when its levels
    check finds that run; otherwise the partition draws no current in the top's drop results."""
    try:
        with open(f"{top}/report.json") as handle:
            report = json.load(handle)
        items = {item["name"]: item for item in report["checks"]["levels"]["items"]}
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise SystemExit(f"ir_levels: {top}/report.json: no levels check to read ({error})")
    item = items.get(partition)
    if item is None:
        return f"the top's levels check has no item {partition}"
    if item.get("status") != "pass":
        return f"the top's levels check says {item.get('status')} for {partition} ({item.get('text')}), so the top's drop leaves out its power"
    return ""


def drop(value, supply, ground):
    return supply - value if not ground else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="folder of the top's sign-off run")
    parser.add_argument("--bank", required=True, help="folder of the partition's sign-off run")
    parser.add_argument("--partition", default="pce_bank")
    parser.add_argument("--instances", nargs="+", default=["u_bank0", "u_bank1", "u_bank2", "u_bank3"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--pin-layer", default="M6", help="layer of the partition's supply pins")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    failed = False
    missing = partition_counted(args.top, args.partition)
    if missing:
        print(f"ir_levels: {missing}")
        failed = True
    for net, ground in (("VDD", False), ("VSS", True)):
        bank = voltages(f"{args.bank}/ir/{net}.voltage.csv")
        bank_worst = max(drop(v, args.supply, ground) for _, _, v in bank)
        top = voltages(f"{args.top}/ir/{net}.voltage.csv")
        for name in args.instances:
            # The top's results give a partition its pins on the pin layer or, as the analysis
            # draws a macro's current at its pins and reports the instance once, one node of its own.
            pins = [v for instance, layer, v in top if instance == name and layer == args.pin_layer]
            where = f"its {args.pin_layer} pins"
            if not pins:
                pins = [v for instance, layer, v in top if instance == name]
                where = "its node"
            if not pins:
                print(f"ir_levels: {net}: {name} is not in the top's drop results")
                failed = True
                continue
            at_pins = max(drop(v, args.supply, ground) for v in pins)
            total = at_pins + bank_worst
            verdict = "PASS" if total <= args.limit_pct / 100 * args.supply else "FAIL"
            failed |= verdict == "FAIL"
            print(f"ir_levels: {net} {name}: {1000 * at_pins:.2f} mV at {where} + {1000 * bank_worst:.2f} mV inside "
                  f"= {100 * total / args.supply:.3f}% of {args.supply} V, limit {args.limit_pct}%: {verdict}")
    print(f"ir_levels: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
