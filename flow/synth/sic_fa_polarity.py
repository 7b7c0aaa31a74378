#!/usr/bin/env python3
# ============================================================
# sic_fa_polarity.py
# Kinds of the multipliers' full-adder levels for synthesis
# ============================================================
"""Reads the design as JSON after Yosys's booth pass, with every $fa cell
renamed sic_fa_N, and writes a Yosys script that retypes every $fa cell at
an odd level of its carry-save tree to $__SIC_FA_INV, in the modules marked
sic_multipliers. A cell's level is 0
where no $fa cell drives its inputs, else one more than the highest level
among its drivers. The kit's full adder gives inverted outputs, and a level
of that kind takes inverted inputs, so an edge between adjacent levels needs
no inverter; the script reports how many edges join levels of one kind.

Usage: sic_fa_polarity.py DESIGN.json SCRIPT.ys
"""
import json
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    with open(argv[1]) as handle:
        design = json.load(handle)
    lines = []
    total_cells = total_odd = total_edges = total_same = 0
    for module_name, module in sorted(design["modules"].items()):
        if "sic_multipliers" not in module.get("attributes", {}):
            continue
        cells = module.get("cells", {})
        adders = {name: cell for name, cell in cells.items() if cell["type"] == "$fa"}
        if not adders:
            continue
        for name in adders:
            if not name.startswith("sic_fa_"):
                sys.exit(f"sic_fa_polarity: $fa cell {name} of {module_name} was not renamed")
        driver = {}
        for name, cell in adders.items():
            for port in ("X", "Y"):
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name
        level = {}

        def level_of(name, stack=()):
            if name in level:
                return level[name]
            if name in stack:
                sys.exit(f"sic_fa_polarity: $fa loop through {name} in {module_name}")
            value = 0
            for port in ("A", "B", "C"):
                for bit in adders[name]["connections"][port]:
                    if isinstance(bit, int) and bit in driver:
                        value = max(value, level_of(driver[bit], stack + (name,)) + 1)
            level[name] = value
            return value

        for name in adders:
            level_of(name)
        odd = sorted((name for name in adders if level[name] % 2), key=lambda n: int(n[7:]))
        for name, cell in adders.items():
            for port in ("A", "B", "C"):
                for bit in cell["connections"][port]:
                    if isinstance(bit, int) and bit in driver:
                        total_edges += 1
                        if level[driver[bit]] % 2 == level[name] % 2:
                            total_same += 1
        total_cells += len(adders)
        total_odd += len(odd)
        if odd:
            lines.append(f"cd {module_name}")
            for start in range(0, len(odd), 50):
                lines.append("chtype -set $__SIC_FA_INV " + " ".join(odd[start:start + 50]))
            lines.append("cd ..")

    with open(argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sic_fa_polarity: {total_cells} $fa cells, {total_odd} at odd levels; "
          f"{total_edges} bit edges between them, {total_same} within one kind")


if __name__ == "__main__":
    main(sys.argv)
