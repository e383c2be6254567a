#!/usr/bin/env python3
"""Hold-repair cells by the class of path they serve, from hold_census.tcl tables.

    hold_census.py --level bank|top --chains AFTER.tsv.chains --after AFTER.tsv
                   [--view LABEL=TABLE.tsv ...] [--samples N] [--out SUMMARY.tsv]

AFTER.tsv times each pin that a chain of hold cells drives, in the session
that found the chains; it gives the class. Each --view adds a column with the
same pins timed in another session (before repair, one corner, routed). The
chain's class is that of its worst pin in the first view given (the repair's
own target), or in AFTER.tsv without views. A table line that can't be read,
or a chain pin missing from a table, stops the script with exit 1.
"""
import argparse
import csv
import re
import statistics
import sys

CLASSES = [
    "scan hop, one clock leaf",
    "scan hop, across leaves",
    "functional register to register",
    "bank input port",
    "SRAM pin",
    "other",
]


def fail(message):
    print(f"hold_census: FAIL {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader)
            if header[:4] != ["pin", "slack_ps", "start", "end"]:
                fail(f"{path}: unexpected header {header}")
            for line in reader:
                if len(line) != len(header):
                    fail(f"{path}: line {reader.line_num} has {len(line)} fields")
                rows[line[0]] = dict(zip(header, line))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path}: no pins")
    return rows


def read_chains(path):
    chains = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader)
            if header != ["first", "driver", "cells", "masters", "pins"]:
                fail(f"{path}: unexpected header {header}")
            for line in reader:
                if len(line) != 5:
                    fail(f"{path}: line {reader.line_num} has {len(line)} fields")
                chains.append({"first": line[0], "driver": line[1], "cells": int(line[2]),
                               "masters": line[3].split(","), "pins": line[4].split(",")})
    except (OSError, ValueError) as error:
        fail(str(error))
    return chains


def is_port(name):
    return "/" not in name


def instance(name):
    return name.rsplit("/", 1)[0]


def classify(row, level):
    start, end = row["start"], row["end"]
    if start == "-":
        return "other", "untimed"
    end_pin = end.rsplit("/", 1)[-1]
    start_is_reg = not is_port(start) and row["start_clock_net"] != "-" \
        and not re.match(r"u_sram\d+\.u_macro/", start.replace("\\", ""))
    if level == "top" and not is_port(end) and re.fullmatch(r"u_bank\d+", instance(end)):
        return "bank input port", end_pin
    if level == "bank" and is_port(start) and start not in ("clk",):
        return "bank input port", start
    if any(re.match(r"u_sram\d+\.u_macro/", pin.replace("\\", "")) for pin in (start, end)):
        return "SRAM pin", end_pin
    if end_pin == "SI" and start_is_reg:
        same = row["start_clock_net"] == row["end_clock_net"] and row["start_clock_net"] != "-"
        return ("scan hop, one clock leaf" if same else "scan hop, across leaves"), ""
    if start_is_reg and not is_port(end):
        return "functional register to register", end_pin
    return "other", f"{'port ' if is_port(start) else ''}{start.rsplit('/', 1)[-1]} to {'port ' if is_port(end) else ''}{end_pin}"


def slack(row):
    try:
        return float(row["slack_ps"])
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["bank", "top"], required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--view", action="append", default=[])
    parser.add_argument("--samples", type=int, default=3)
    parser.add_argument("--out")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    after = read_table(args.after)
    views = []
    for item in args.view:
        if "=" not in item:
            fail(f"--view {item}: give LABEL=TABLE")
        label, path = item.split("=", 1)
        views.append((label, read_table(path)))
    judge = views[0][1] if views else after

    for chain in chains:
        for pin in chain["pins"]:
            if pin not in after:
                fail(f"pin {pin} of chain {chain['first']} is not in {args.after}")
            for label, table in views:
                if pin not in table:
                    fail(f"pin {pin} of chain {chain['first']} is not in view {label}")
        timed = [p for p in chain["pins"] if slack(judge[p]) is not None]
        worst = min(timed, key=lambda p: slack(judge[p])) if timed else chain["pins"][0]
        chain["worst"] = worst
        chain["class"], chain["detail"] = classify(after[worst], args.level)
        chain["mixed"] = len({classify(after[p], args.level)[0] for p in chain["pins"]}) > 1

    total_cells = sum(c["cells"] for c in chains)
    print(f"{len(chains)} chains, {total_cells} hold cells")
    print()
    header = ["class", "chains", "cells", "cells per chain", "mixed chains"]
    for label, _ in views:
        header.append(f"worst pin, {label}: median ps")
    print("\t".join(header))
    summary = []
    for name in CLASSES:
        members = [c for c in chains if c["class"] == name]
        cells = sum(c["cells"] for c in members)
        line = [name, str(len(members)), str(cells),
                f"{cells / len(members):.2f}" if members else "-",
                str(sum(c["mixed"] for c in members))]
        for label, table in views:
            values = [slack(table[c["worst"]]) for c in members if slack(table[c["worst"]]) is not None]
            line.append(f"{statistics.median(values):.2f}" if values else "-")
        print("\t".join(line))
        summary.append(line)
    print()
    masters = {}
    for chain in chains:
        for master in chain["masters"]:
            masters[master] = masters.get(master, 0) + 1
    print("cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items(), key=lambda x: -x[1])))
    details = {}
    for chain in chains:
        if chain["class"] == "other":
            details[chain["detail"]] = details.get(chain["detail"], 0) + chain["cells"]
    if details:
        print("other, cells by path kind: " + ", ".join(f"{k}: {v}" for k, v in sorted(details.items(), key=lambda x: -x[1])[:12]))
    print()
    print("samples (slack in ps of the worst path through the chain's worst pin)")
    sample_header = ["class", "pin", "cells", "start", "end"] + [label for label, _ in views]
    print("\t".join(sample_header))
    for name in CLASSES:
        members = sorted([c for c in chains if c["class"] == name],
                         key=lambda c: (slack(judge[c["worst"]]) if slack(judge[c["worst"]]) is not None else 1e9, c["first"]))
        if not members:
            continue
        picks = [members[0], members[len(members) // 2], members[-1]][: args.samples]
        for chain in picks:
            row = after[chain["worst"]]
            line = [name, chain["worst"], str(chain["cells"]), row["start"], row["end"]]
            for label, table in views:
                line.append(table[chain["worst"]]["slack_ps"])
            print("\t".join(line))
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(["first", "class", "cells", "worst_pin", "start", "end"] + [l for l, _ in views])
            for chain in chains:
                row = after[chain["worst"]]
                writer.writerow([chain["first"], chain["class"], chain["cells"], chain["worst"], row["start"], row["end"]]
                                + [table[chain["worst"]]["slack_ps"] for _, table in views])


if __name__ == "__main__":
    main()
