#!/usr/bin/env python3
"""Power of each SRAM in the bank's sign-off report against the specification's figure."""

import json
import re
import sys
from pathlib import Path

LIMIT_MW = 3.5
MACRO = "fakeram_256x64"
UNITS_MW = {"w": 1e3, "mw": 1.0, "uw": 1e-3, "nw": 1e-6}


def plain(name):
    return name.strip().replace("\\", "")


def sram_names(netlist):
    pattern = re.compile(r"^\s*" + MACRO + r"\s+(\\\S+|[\w.$\[\]/]+)\s*\(", re.MULTILINE)
    names = [plain(name) for name in pattern.findall(netlist.read_text())]
    if not names:
        raise ValueError(f"no {MACRO} instance in {netlist}")
    return names


def column(header, wanted, what):
    found = [index for index, name in enumerate(header) if wanted(name.lower())]
    if len(found) != 1:
        raise ValueError(f"{len(found)} columns for the {what} in the header {header}")
    return found[0]


def instance_power(table):
    lines = table.read_text().splitlines()
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip()]
    if not rows:
        raise ValueError(f"{table} is empty")
    header = [name.strip() for name in rows[0][1].lstrip("#").split("\t")]
    name_column = column(header, lambda name: "instance" in name or name in ("inst", "name"), "instance")
    total_columns = [index for index, name in enumerate(header) if "total" in name.lower()]
    if total_columns:
        power_column = column(header, lambda name: "total" in name, "total power")
    else:
        power_column = column(header, lambda name: "power" in name, "power")

    # The unit ends the column's name, as in total_mw or "total (W)".
    unit = re.search(r"(?:^|[^a-z])([num]?w)\W*$", header[power_column].lower())
    if not unit:
        raise ValueError(f"no unit in the column name {header[power_column]!r}")
    scale = UNITS_MW[unit.group(1)]

    power = {}
    for number, line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"line {number} of {table} has {len(fields)} fields, the header {len(header)}")
        try:
            power[plain(fields[name_column])] = float(fields[power_column]) * scale
        except ValueError:
            raise ValueError(f"line {number} of {table}: {fields[power_column]!r} is not a number") from None
    return power


def macro_figure(report):
    figures = dict(report.get("figures", {}))
    figures.update(report.get("checks", {}).get("power", {}).get("figures", {}))
    return figures.get("macro_power_mw")


def main(arguments):
    if len(arguments) != 2:
        print("FAIL sram_power: could not be checked: usage check_sram_power.py SIGNOFF_REPORT_DIR BANK_NETLIST")
        return 1
    report_dir, netlist = (Path(argument) for argument in arguments)
    try:
        names = sram_names(netlist)
        power = instance_power(report_dir / "power" / "instances.tsv")
        report = json.loads((report_dir / "report.json").read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL sram_power: could not be checked: {error}")
        return 1

    missing = [name for name in names if name not in power]
    for name in names:
        if name in power:
            print(f"INFO {name}: {power[name]:.3f} mW")
    if missing:
        print(f"FAIL sram_power: {len(missing)} of {len(names)} SRAMs not in the power report: {', '.join(missing)}")
        return 1

    # The bank's only macros are its SRAMs. The report's macro power adds the
    # configured power of each SRAM (power.macro_mw) to what Liberty gives
    # in the instance table, so that difference is shared out equally. A
    # wrong column or unit shows up as a macro figure below the table's sum.
    total = sum(power[name] for name in names)
    figure = macro_figure(report)
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        print("FAIL sram_power: could not be checked: the report has no macro_power_mw figure")
        return 1
    if figure < 0.99 * total:
        print(f"FAIL sram_power: the SRAMs add up to {total:.3f} mW, the report's macro power is {figure:.3f} mW")
        return 1
    added = (figure - total) / len(names)
    if added > 0:
        print(f"INFO the report adds {added:.3f} mW to each SRAM")
    power = {name: power[name] + added for name in names}

    lowest = min(names, key=lambda name: power[name])
    low = [name for name in names if power[name] < LIMIT_MW]
    verdict = "FAIL" if low else "PASS"
    detail = f", {len(low)} below" if low else ""
    print(f"{verdict} sram_power: {len(names)} SRAMs, lowest {power[lowest]:.3f} mW ({lowest}), "
          f"{LIMIT_MW} mW wanted{detail}")
    return 1 if low else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
