#!/usr/bin/env python3
"""Routed changed nets of the scratch session spliced into the edited DEF, whose other wires stay as they were."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def net_entries(path):
    header, entries, footer = [], {}, []
    order = []
    part = header
    current = None
    with open(path) as file:
        for line in file:
            if part is header:
                header.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = footer
                    footer.append(line)
                    continue
                if current is None:
                    match = ENTRY.match(line)
                    if not match:
                        sys.exit(f"metal_eco_splice: unreadable line in the NETS of {path}: {line.strip()}")
                    current = match.group(1)
                    order.append(current)
                    entries[current] = []
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
                continue
            footer.append(line)
    if part is not footer or current is not None:
        sys.exit(f"metal_eco_splice: {path} has no complete NETS section")
    return header, order, entries, footer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF of the edited netlist, changed nets without wires")
    parser.add_argument("routed", help="DEF of the scratch session, with the changed nets routed")
    parser.add_argument("changed", help="names of the changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    changed = [line.strip() for line in open(arguments.changed) if line.strip()]
    header, order, entries, footer = net_entries(arguments.edited)
    routed_header, routed_order, routed, routed_footer = net_entries(arguments.routed)
    escaped = {name.replace("\\", ""): name for name in entries}
    routed_escaped = {name.replace("\\", ""): name for name in routed}
    wired = 0
    for name in changed:
        if name not in escaped or name not in routed_escaped:
            sys.exit(f"metal_eco_splice: changed net {name} is missing from one of the DEF files")
        entry = routed[routed_escaped[name]]
        if "".join(entries[escaped[name]]).count("+ ROUTED"):
            sys.exit(f"metal_eco_splice: changed net {name} still has wires in the edited DEF")
        wired += "+ ROUTED" in "".join(entry)
        entries[escaped[name]] = entry

    with open(arguments.output, "w") as file:
        file.writelines(header)
        for name in order:
            file.writelines(entries[name])
        file.writelines(footer)
    print(f"splice: {len(changed)} changed nets, {wired} with wires from the scratch routing, "
          f"{len(order) - len(changed)} nets as edited")


if __name__ == "__main__":
    main()
