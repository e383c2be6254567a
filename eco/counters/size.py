#!/usr/bin/env python3
"""Cells and area that the counters change adds at synthesis.

Reads Yosys's synth_stat.txt of release 1.2's synthesis and of the patched
copy's (the same script), and prints the difference of the top module by
cell kind: logic, buffers and inverters, registers. Exits 1 when a report or
its top-module section is missing or a line can't be read.

    size.py BASE/synth_stat.txt PATCHED/synth_stat.txt
"""
import re
import sys


def read_stat(path):
    """Cell counts and areas of module vue: {cell: (count, area)}."""
    cells = {}
    section = False
    total = None
    with open(path) as stat:
        for line in stat:
            if line.startswith("=== "):
                section = line.strip() == "=== vue ==="
                continue
            if not section:
                continue
            match = re.match(r"^\s+(\d+)\s+(\S+)\s+cells$", line)
            if match:
                total = int(match.group(1))
                continue
            match = re.match(r"^\s+(\d+)\s+([0-9.E+]+)\s+(\S+_ASAP7_75t_\S+|vue_bank)$", line)
            if match:
                cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
                continue
            if re.match(r"^\s+\d+\s+-\s+(submodules|  vue_bank_link\S+)$", line):
                continue
            if re.match(r"^\s+Chip area for module '\\vue':", line):
                break
    if total is None or not cells:
        sys.exit(f"size.py: no section for module vue in {path}")
    if sum(count for count, _ in cells.values()) != total:
        sys.exit(f"size.py: cells of {path} add up to {sum(c for c, _ in cells.values())}, not {total}")
    return cells


def kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"^(DFF|SDF|DHL|DLL|ICG)", base):
        return "registers"
    if re.match(r"^(BUF|INV|HB)", base):
        return "buffers and inverters"
    return "logic"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base = read_stat(sys.argv[1])
    patched = read_stat(sys.argv[2])
    rows = []
    totals = {}
    for cell in sorted(set(base) | set(patched)):
        before = base.get(cell, (0, 0.0))
        after = patched.get(cell, (0, 0.0))
        count = after[0] - before[0]
        area = after[1] - before[1]
        if count:
            rows.append((cell, before[0], after[0], count, area))
        group = totals.setdefault(kind(cell), [0, 0, 0.0])
        group[0] += before[0]
        group[1] += after[0]
        group[2] += area
    print(f"{'Cell':<28} {'1.2':>7} {'1.3':>7} {'added':>7} {'area um2':>9}")
    for cell, before, after, count, area in rows:
        print(f"{cell:<28} {before:>7} {after:>7} {count:>+7} {area:>+9.3f}")
    print()
    print(f"{'Kind':<28} {'1.2':>7} {'1.3':>7} {'added':>7} {'area um2':>9}")
    for name in ("logic", "buffers and inverters", "registers"):
        before, after, area = totals.get(name, [0, 0, 0.0])
        print(f"{name:<28} {before:>7} {after:>7} {after - before:>+7} {area:>+9.3f}")
    before = sum(count for count, _ in base.values())
    after = sum(count for count, _ in patched.values())
    area = sum(area for _, area in patched.values()) - sum(area for _, area in base.values())
    print(f"{'all':<28} {before:>7} {after:>7} {after - before:>+7} {area:>+9.3f}")


if __name__ == "__main__":
    main()
