#!/usr/bin/env python3
"""Fingerprint of a layout's base layers: its cells, their places and their connections, from its DEF."""

import argparse
import hashlib
import sys
from pathlib import Path

TILES = 8
KINDS = ("cells", "connections", "ports")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")


class FingerprintError(Exception):
    pass


# DEF reading
# Only COMPONENTS, PINS, SPECIALNETS and NETS are read. Routes follow the connections of a net and are
# skipped, so a rerouted wire leaves the fingerprint as it is.

def statements(lines, section):
    """Token lists of the statements of one section, each from its '-' to its ';'."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if tokens:
                raise FingerprintError(f"{section}: statement '{' '.join(tokens[:4])}' has no ';'")
            if words[1:2] != [section]:
                raise FingerprintError(f"{section}: found '{line.strip()}' inside it")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise FingerprintError(f"{section}: no END {section}")


def net_statements(lines, section):
    """(net, [(instance, pin)]) of each net. The route words after the first '+' are skipped unread."""
    net = None
    pins = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if net is None:
            if words[0] == "END":
                if words[1:2] != [section]:
                    raise FingerprintError(f"{section}: found '{line.strip()}' inside it")
                return
            if words[0] != "-" or len(words) < 2:
                raise FingerprintError(f"{section}: expected a net, found '{line.strip()[:60]}'")
            net = words[1]
            words = words[2:]
            reading = True
        if reading:
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    if end - index < 3:
                        raise FingerprintError(f"{section}: net {net} has an incomplete pin")
                    pins.append((words[index + 1], words[index + 2]))
                    index = end + 1
                elif word in ("+", ";"):
                    reading = False
                    break
                else:
                    raise FingerprintError(f"{section}: net {net}: unexpected '{word}'")
        if ";" in words[:-1]:
            raise FingerprintError(f"{section}: net {net}: words after its ';'")
        if words and words[-1] == ";":
            yield net, pins
            net = None
            pins = []
    raise FingerprintError(f"{section}: no END {section}")


def read_def(path):
    """Records of each kind, with the design's name, units and die area."""
    design = {"design": None, "units": None, "die": None}
    records = {kind: [] for kind in KINDS}
    masters = {}
    seen = set()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "DESIGN" and design["design"] is None:
                design["design"] = words[1]
            elif head == "UNITS" and design["units"] is None:
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise FingerprintError("DIEAREA is not a rectangle")
                design["die"] = numbers
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                seen.add(head)
                if head == "COMPONENTS":
                    for tokens in statements(lines, head):
                        name, master, status, x, y, orient = component(tokens)
                        masters[name] = master
                        records["cells"].append(f"{name} {master} {x} {y} {orient} {status}")
                elif head == "PINS":
                    for tokens in statements(lines, head):
                        if tokens[:1] != ["-"] or "NET" not in tokens:
                            raise FingerprintError(f"PINS: cannot read '{' '.join(tokens[:6])}'")
                        port = tokens[1]
                        records["ports"].append(f"{port} {tokens[tokens.index('NET') + 1]}")
                else:
                    for net, pins in net_statements(lines, head):
                        for instance, pin in pins:
                            records["connections"].append(f"{instance} {pin} {net}")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in seen:
            raise FingerprintError(f"no {name} section")
    for key, value in design.items():
        if value is None:
            raise FingerprintError(f"no {key.upper() if key != 'die' else 'DIEAREA'} line")
    if not records["cells"]:
        raise FingerprintError("no cells")
    return design, records, masters


def component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise FingerprintError(f"COMPONENTS: cannot read '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    for index, word in enumerate(tokens):
        if word in PLACEMENTS and tokens[index - 1] == "+":
            if word == "UNPLACED":
                return name, master, word, "-", "-", "-"
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise FingerprintError(f"COMPONENTS: {name} has no place")
            return name, master, word, tokens[index + 2], tokens[index + 3], tokens[index + 5]
    return name, master, "NONE", "-", "-", "-"


# Fingerprint

def digest(records):
    return hashlib.sha256("\n".join(sorted(records)).encode()).hexdigest()


def fingerprint(design, records, masters):
    """{(kind, group): (count, sha256)} over the whole of each kind and over groups that locate a difference."""
    groups = {}
    for kind in KINDS:
        groups[(kind, "all")] = records[kind]
    left, bottom, right, top = design["die"]
    width = max(right - left, 1)
    height = max(top - bottom, 1)
    for record in records["cells"]:
        name, master, x, y = record.split()[:4]
        groups.setdefault(("cells", f"master {master}"), []).append(record)
        if x != "-":
            column = min(max((int(x) - left) * TILES // width, 0), TILES - 1)
            row = min(max((int(y) - bottom) * TILES // height, 0), TILES - 1)
            groups.setdefault(("cells", f"tile {column} {row}"), []).append(record)
    for record in records["connections"]:
        instance = record.split()[0]
        if instance == "PIN":
            group = "port"
        elif instance in masters:
            group = f"master {masters[instance]}"
        else:
            group = f"instance {instance}"
        groups.setdefault(("connections", group), []).append(record)
    return {key: (len(value), digest(value)) for key, value in groups.items()}


def write(path, source, design, table):
    left, bottom, right, top = design["die"]
    lines = [f"# Generated by scripts/base_fingerprint.py from {source}",
             f"design {design['design']}", f"units {design['units']}", f"die {left} {bottom} {right} {top}",
             "# kind, group, records, SHA-256 of the sorted records"]
    lines += [f"{kind}\t{group}\t{count}\t{sha}" for (kind, group), (count, sha) in sorted(table.items())]
    Path(path).write_text("\n".join(lines) + "\n")


def read(path):
    design = {}
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] in KINDS and fields[2].isdigit() and len(fields[3]) == 64:
            table[(fields[0], fields[1])] = (int(fields[2]), fields[3])
        elif line.split()[0] in ("design", "units", "die") and len(fields) == 1:
            key, _, value = line.partition(" ")
            design[key] = value
        else:
            raise FingerprintError(f"{path}:{number}: cannot read '{line[:60]}'")
    for key in ("design", "units", "die"):
        if key not in design:
            raise FingerprintError(f"{path}: no {key} line")
    for kind in KINDS:
        if (kind, "all") not in table:
            raise FingerprintError(f"{path}: no {kind} line")
    return design, table


def compare(design, table, expected_design, expected):
    """Differences as lines, most telling first."""
    problems = []
    left, bottom, right, top = design["die"]
    found = {"design": design["design"], "units": str(design["units"]), "die": f"{left} {bottom} {right} {top}"}
    for key in ("design", "units", "die"):
        if found[key] != expected_design[key]:
            problems.append(f"{key} is {found[key]}, the fingerprint has {expected_design[key]}")
    for kind in KINDS:
        count, sha = table[(kind, "all")]
        expected_count, expected_sha = expected[(kind, "all")]
        if sha == expected_sha:
            continue
        problems.append(f"{kind} differ: {count} here, {expected_count} in the fingerprint")
        keys = sorted(key for key in set(table) | set(expected) if key[0] == kind and key[1] != "all")
        for key in keys:
            now = table.get(key, (0, ""))
            before = expected.get(key, (0, ""))
            if now[0] != before[0]:
                problems.append(f"  {kind} of {key[1]}: {now[0]} here, {before[0]} in the fingerprint")
            elif now != before:
                problems.append(f"  {kind} of {key[1]}: {now[0]} in both, but not the same")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--output", help="fingerprint to write")
    action.add_argument("--check", help="fingerprint to compare the DEF with")
    parser.add_argument("--source", help="name of the DEF in the fingerprint's first line")
    arguments = parser.parse_args()

    try:
        design, records, masters = read_def(arguments.def_file)
        table = fingerprint(design, records, masters)
        if arguments.output:
            write(arguments.output, arguments.source or arguments.def_file, design, table)
            print(f"base-fingerprint: {table[('cells', 'all')][0]} cells, {table[('connections', 'all')][0]} "
                  f"connections and {table[('ports', 'all')][0]} ports of {arguments.def_file} "
                  f"written to {arguments.output}")
            return 0
        expected_design, expected = read(arguments.check)
        problems = compare(design, table, expected_design, expected)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, FingerprintError) as error:
        if arguments.output:
            print(f"base-fingerprint: cannot run, {error}")
        else:
            print(f"check base-fingerprint: FAIL cannot run, {error}")
        return 1

    summary = (f"{table[('cells', 'all')][0]} cells, {table[('connections', 'all')][0]} connections and "
               f"{table[('ports', 'all')][0]} ports of {arguments.def_file}")
    for problem in problems[:30]:
        print(f"  {problem}")
    if len(problems) > 30:
        print(f"  {len(problems) - 30} more")
    if problems:
        kinds = [kind for kind in KINDS if any(problem.startswith(f"{kind} differ") for problem in problems)]
        what = " and ".join(kinds) or "design"
        print(f"check base-fingerprint: FAIL {what} differ from {arguments.check}, {summary}")
        return 1
    print(f"check base-fingerprint: PASS {summary} as in {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
