#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# cell classes
TIE_OR_BUFFER = re.compile(r"^(BUF|TIE|HB)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def modules(path):
    """Local cells of each module: {name: {cell type: (count, area)}}."""
    found = {}
    name = None
    for line in open(path):
        if line.strip() == "=== design hierarchy ===":
            break
        header = re.match(r"^=== (\S+) ===$", line.strip())
        if header:
            name = header.group(1)
            found[name] = {}
            continue
        if name is None:
            continue
        cell = re.match(r"^\s*(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\S+)\s*$", line)
        if cell:
            found[name][cell.group(3)] = (int(cell.group(1)), float(cell.group(2)))
    return found


def unit_of(module, top):
    """First instance below the top in the module's elaborated path."""
    if module == top:
        return "(own logic)"
    path = module.split("$", 1)[1] if "$" in module else module
    parts = path.split(".")
    return parts[1] if len(parts) > 1 and parts[0] == top else path


def main():
    path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) > 2 else "cre_chan"
    # totals per unit
    units = defaultdict(lambda: [0, 0, 0, 0.0])
    for module, cells in modules(path).items():
        entry = units[unit_of(module, top)]
        for cell, (count, area) in cells.items():
            entry[0] += count
            entry[3] += area
            if FLOP.match(cell):
                entry[1] += count
            if TIE_OR_BUFFER.match(cell):
                entry[2] += count
    # unit table
    print(f"{'unit':24} {'cells':>8} {'flops':>7} {'buf/tie':>8} {'area um2':>9}")
    total = [0, 0, 0, 0.0]
    for unit in sorted(units, key=lambda u: -units[u][0]):
        cells, flops, buffers, area = units[unit]
        print(f"{unit:24} {cells:8d} {flops:7d} {buffers:8d} {area:9.1f}")
        total = [a + b for a, b in zip(total, units[unit])]
    print(f"{'total':24} {total[0]:8d} {total[1]:7d} {total[2]:8d} {total[3]:9.1f}")


if __name__ == "__main__":
    main()
