#!/usr/bin/env python3
"""Scan chains traced through the hand-off netlist, against the hand-off scan order."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import (Netlist, ScanError, cell_kind, is_spare, read_order, scan_successors, spares_used,  # noqa: E402
                        trace_back)


def trace_chain(netlist, chain):
    """Flops of one chain from scan_in to scan_out as [(name, clock)], its lockups and inversions."""
    net = netlist.port_net.get(f"scan_in[{chain}]")
    if net is None:
        raise ScanError(f"netlist has no scan_in[{chain}]")
    flops = []
    lockups = []
    inversions = 0
    while True:
        successors = scan_successors(netlist, net)
        where = f"after {flops[-1][0]}" if flops else f"at scan_in[{chain}]"
        if len(successors) != 1:
            raise ScanError(f"chain {chain}: {len(successors)} scan inputs reached {where}")
        name, inverters, latches = successors[0]
        inversions += inverters
        for latch in latches:
            clock, _ = trace_back(netlist, netlist.pins[latch].get("CLK"), True)
            lockups.append((latch, len(flops), clock))
        if name.startswith("scan_out["):
            if name != f"scan_out[{chain}]":
                raise ScanError(f"chain {chain}: ends at {name}")
            return flops, lockups, inversions
        if any(name == flop for flop, _ in flops):
            raise ScanError(f"chain {chain}: loops back to {name}")
        clock, _ = trace_back(netlist, netlist.pins[name].get("CLK"), True)
        flops.append((name, clock))
        pins = netlist.pins[name]
        inversions += "QN" in pins
        net = pins.get("QN", pins.get("Q"))
        if net is None:
            raise ScanError(f"chain {chain}: {name} has no output connected")


def check(netlist_path, order_path, top, used_path=None):
    netlist = Netlist(netlist_path, top)
    order = read_order(order_path)
    used = spares_used(netlist, used_path)
    chains = len(netlist.port_bits.get("scan_in", []))
    if not chains or chains != len(netlist.port_bits.get("scan_out", [])):
        raise ScanError(f"netlist has {chains} scan_in and {len(netlist.port_bits.get('scan_out', []))} scan_out bits")
    extra = sorted(set(order) - set(range(chains)))
    problems = [f"the order file names chain {chain}, which the netlist lacks" for chain in extra]

    on_chain = {}
    lengths = []
    latches = 0
    for chain in range(chains):
        try:
            flops, lockups, inversions = trace_chain(netlist, chain)
        except ScanError as error:
            problems.append(str(error))
            lengths.append(0)
            continue
        listed = order.get(chain, [])
        lengths.append(len(flops))
        latches += len(lockups)
        for name, _ in flops:
            if name in on_chain:
                problems.append(f"chain {chain}: {name} is also on chain {on_chain[name]}")
            on_chain[name] = chain
        changes = [position for position in range(1, len(flops)) if flops[position][1] != flops[position - 1][1]]
        at = [position for _, position, _ in lockups]
        if sorted(at) != changes:
            problems.append(f"chain {chain}: clock changes after positions {[p - 1 for p in changes]}, "
                            f"lockup latches after {[p - 1 for p in at]}")
        for latch, position, clock in lockups:
            if position and clock != flops[position - 1][1]:
                problems.append(f"chain {chain}: lockup {latch} is clocked by {clock}, the flop before it by "
                                f"{flops[position - 1][1]}")
        for position, (traced, entry) in enumerate(zip(flops, listed)):
            if traced != entry:
                problems.append(f"chain {chain}: position {position} is {traced[0]} on {traced[1]} in the netlist, "
                                f"{entry[0]} on {entry[1]} in the order file")
                break
        else:
            if len(flops) != len(listed):
                problems.append(f"chain {chain}: {len(flops)} flops in the netlist, {len(listed)} in the order file")
        joins = ", ".join(f"lockup {latch} after position {position - 1}" for latch, position, _ in lockups)
        print(f"  chain {chain}: {len(flops)} flops in the netlist, {len(listed)} in the order file"
              f"{', ' + joins if joins else ''}, {'inverting' if inversions % 2 else 'not inverting'}")

    # Spare flops stay off the chains and are counted apart. A used one is on a chain like any scan flop.
    all_flops = [name for name, cell in netlist.cells.items() if cell_kind(cell) == "scan"]
    spare_flops = [name for name in all_flops if is_spare(name) and name not in used]
    scan_flops = [name for name in all_flops if not is_spare(name) or name in used]
    used_flops = sorted(name for name in all_flops if name in used)
    missing = [name for name in scan_flops if name not in on_chain and name not in used]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    used_missing = [name for name in used_flops if name not in on_chain]
    if used_missing:
        problems.append(f"{len(used_missing)} used spare flops are on no chain, first {used_missing[0]}")
    chained_spares = sorted(name for name in spare_flops if name in on_chain)
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops are on a chain, first {chained_spares[0]}")
    summary = (f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {len(scan_flops)} "
               f"scan flops, {latches} lockup latch{'' if latches == 1 else 'es'}, "
               f"{len(spare_flops) - len(chained_spares)} of {len(spare_flops)} spare flops off the chains")
    if used:
        summary += f", {len(used_flops) - len(used_missing)} of {len(used_flops)} used spare flops on them"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("--top", default="ackgen")
    parser.add_argument("--spares-used", help="list of the spare cells that a metal-only change uses")
    args = parser.parse_args()
    try:
        problems, summary = check(args.netlist, args.order, args.top, args.spares_used)
    except (ScanError, OSError, ValueError, IndexError) as error:
        print(f"check handoff-scan: FAIL cannot run, {error}")
        return 1
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"check handoff-scan: FAIL {len(problems)} difference{'' if len(problems) == 1 else 's'}, {summary}")
        return 1
    print(f"check handoff-scan: PASS {summary}, each chain equal to the order file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
