#!/usr/bin/env python3
# ============================================================
# sic_products.py
# Products that move into multiplier modules
# ============================================================
"""Reads the design as JSON, with every $mul cell renamed sic_mul_N, and
writes a Yosys script that moves each module's products into a module of
its own, sic_multipliers_K. A product moves only where every load of its
output is a flip-flop or the write port of a register array: one that feeds
more arithmetic in the same cycle stays with it, so that ABC can still
merge the two.

Usage: sic_products.py DESIGN.json SCRIPT.ys
"""
import json
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    with open(argv[1]) as handle:
        design = json.load(handle)
    lines = []
    index = moved = kept = 0
    for module_name, module in sorted(design["modules"].items()):
        cells = module.get("cells", {})
        products = sorted((name for name, cell in cells.items() if cell["type"] == "$mul"),
                          key=lambda name: int(name[8:]) if name[8:].isdigit() else -1)
        if not products:
            continue
        loads = {}
        for name, cell in cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            loads.setdefault(bit, []).append(cell["type"])
        ports = set()
        for port in module.get("ports", {}).values():
            if port["direction"] == "output":
                ports.update(bit for bit in port["bits"] if isinstance(bit, int))
        chosen = []
        for name in products:
            if not name.startswith("sic_mul_"):
                sys.exit(f"sic_products: $mul cell {name} of {module_name} was not renamed")
            outputs = [bit for bit in cells[name]["connections"]["Y"] if isinstance(bit, int)]
            types = [kind for bit in outputs for kind in loads.get(bit, [])]
            if types and all("dff" in kind or "memwr" in kind for kind in types) \
                    and not ports.intersection(outputs):
                chosen.append(name)
            else:
                kept += 1
        if not chosen:
            continue
        moved += len(chosen)
        lines += [f"cd {module_name}", "memory_collect",
                  f"submod -name sic_multipliers_{index} " + " ".join(chosen), "cd ..",
                  f"setattr -mod -set sic_multipliers 1 sic_multipliers_{index}"]
        index += 1
    with open(argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sic_products: {moved} products move into {index} modules, {kept} stay with their logic")


if __name__ == "__main__":
    main(sys.argv)
