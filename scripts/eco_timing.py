#!/usr/bin/env python3
"""Worst slack by endpoint group in two sign-off timing tables, before and after a change."""
import argparse
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6:
                continue
            key = (fields[1], fields[5])
            value = float(fields[4]) * 1000.0
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        sys.exit(f"eco_timing: {path} has no slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sta.tsv of the start's sign-off run")
    parser.add_argument("after", help="sta.tsv of the change's sign-off run")
    parser.add_argument("--group", nargs=3, action="append", required=True, metavar=("LABEL", "CHECK", "PATTERN"),
                        help="a row: its label, max or min, and a regular expression over endpoint pins")
    arguments = parser.parse_args()

    before = read_slacks(arguments.before)
    after = read_slacks(arguments.after)
    print("group\tcheck\tendpoints\tbefore_ps\tafter_ps")
    for label, check, pattern in arguments.group:
        expression = re.compile(pattern)
        rows = []
        for table in (before, after):
            values = [value for (kind, pin), value in table.items() if kind == check and expression.search(pin)]
            rows.append(values)
        if not rows[1]:
            sys.exit(f"eco_timing: no {check} endpoint of {label} after the change")
        worst_before = f"{min(rows[0]):.1f}" if rows[0] else "none"
        print(f"{label}\t{check}\t{len(rows[1])}\t{worst_before}\t{min(rows[1]):.1f}")


if __name__ == "__main__":
    main()
