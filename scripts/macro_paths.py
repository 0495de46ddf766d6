#!/usr/bin/env python3
"""Cells between the SRAM macros and their flops, one level of the design at a time."""

import argparse
import sys

import netlist

INPUT_LIMIT = 1
SOURCES = ("flop", "latch", "macro", "block", "clock_gate", "tie")


class Cone:
    def __init__(self, graph):
        self.graph = graph
        self.memo = {}
        self.open = set()

    # Worst count of logic cells from a source to this net, with the cells of that path.
    # Buffers and delay cells are not counted, because repair adds them for hold at every macro pin.
    def depth(self, net):
        if net is None:
            raise netlist.NetlistError("an input is unconnected")
        if net.startswith("1'b"):
            return 0, [], "constant"
        if net in self.memo:
            return self.memo[net]
        if net in self.open:
            raise netlist.NetlistError(f"combinational loop at {net}")
        driver = self.graph.driver(net)
        if driver is None:
            raise netlist.NetlistError(f"net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            result = (0, [], f"port {pin}")
        else:
            role = netlist.kind(instance.cell)
            if role in SOURCES:
                result = (0, [], f"{role} {instance.name}")
            else:
                self.open.add(net)
                worst = None
                for pin_in in netlist.input_pins(self.graph.cells, instance):
                    count, path, source = self.depth(self.graph.net(instance, pin_in))
                    if worst is None or count > worst[0]:
                        worst = (count, path, source)
                self.open.discard(net)
                count, path, source = worst
                if role == "buffer":
                    result = (count, path, source)
                else:
                    result = (count + 1, path + [f"{instance.cell} {instance.name}"], source)
        self.memo[net] = result
        return result


def check(path, top, cells):
    module = netlist.read_modules(path, cells)[top]
    graph = netlist.Graph(module, cells)
    cone = Cone(graph)
    macros = sorted((i for i in module.instances.values() if netlist.kind(i.cell) == "macro"), key=lambda i: i.name)
    failures = 0
    if not macros:
        print(f"{top}: error: no macro in {path}")
        return 1
    for macro in macros:
        model = cells[macro.cell]
        worst = (-1, [], "", "")
        for pin in model.port_bits("input"):
            if pin.split("[")[0] in netlist.CLOCK_PINS:
                continue
            count, cells_on_path, source = cone.depth(graph.net(macro, pin))
            if count > worst[0]:
                worst = (count, cells_on_path, source, pin)
        read_bits = model.port_bits("output")
        direct = 0
        unused = 0
        first_bad = None
        for pin in read_bits:
            net = graph.net(macro, pin)
            loads = graph.sinks(net) if net else []
            if not loads:
                unused += 1
                continue
            if any(netlist.kind(i.cell) == "flop" and p == "D" for i, p in loads if i != "port"):
                direct += 1
            elif first_bad is None:
                first_bad = (pin, ", ".join(f"{i.cell} {i.name}" if i != "port" else p for i, p in loads[:3]))
        count, cells_on_path, source, pin = worst
        state = "PASS"
        if count > INPUT_LIMIT or first_bad or unused:
            state = "FAIL"
            failures += 1
        through = f" through {', '.join(cells_on_path)}" if cells_on_path else ""
        print(f"{top}: {macro.name} ({macro.cell}): inputs at most {count} cells (worst {pin} from {source}{through}); "
              f"read data {direct} of {len(read_bits)} bits straight into a flop: {state}")
        if first_bad:
            print(f"{top}:   read data {first_bad[0]} reaches {first_bad[1]} before any flop")
        if unused:
            print(f"{top}:   {unused} read data bits have no load")
    print(f"{top}: {len(macros)} macros, {failures} failing, at most {INPUT_LIMIT} cell at an input and none on read data")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a partition, for its ports")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        cells = netlist.read_cells(args.cells)
        for item in args.block:
            name, path = item.split("=", 1)
            cells[name] = netlist.read_modules(path, keep_bodies=False)[name]
        failures = check(args.netlist, args.top, cells)
    except netlist.NetlistError as error:
        print(f"macro paths: FAIL: {error}")
        return 1
    print(f"macro paths: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
