#!/usr/bin/env python3
"""Power of a sign-off run's workload by kind of cell and by unit, from its instance table and the layout."""

import argparse
import collections
import os
import re
import sys
import tomllib
import threading
from pathlib import Path

KINDS = ("registers", "clock gates", "clock tree buffers", "hold buffers", "spare cells", "tie, tap and fill",
         "other logic", "SRAM macros")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")
PHYSICAL_NAMES = re.compile(r"(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)_")
SPARE = re.compile(r"spare_\d+_\d+_\w+")
HOLD = re.compile(r"hold\d+")
TREE = re.compile(r"(clkbuf_|sram_clock_buffer_)")
CLOCK_PINS = {"CLK", "clk"}


class SplitError(Exception):
    pass


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


def read_table(path):
    """Power of every leaf instance in watts, as (cell, internal, switching, leakage, total)."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SplitError(str(error)) from error
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise SplitError(f"{path}: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SplitError(f"{path}:{number}: unreadable line")
        try:
            table[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError as error:
            raise SplitError(f"{path}:{number}: {error}") from error
    if not table:
        raise SplitError(f"{path}: no instances")
    return table


def read_outputs(paths):
    """Output pins of every LEF macro."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def net_bits(expression):
    """Nets of one port connection, bit by bit, constants left out."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression.strip("{}")
    bits = []
    for item in expression.split(","):
        item = item.strip()
        if not item or re.fullmatch(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+", item):
            continue
        if item.startswith("\\"):
            bits.append(item[1:].strip())
            continue
        ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", item)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(item)
    return bits


def read_verilog(path):
    """Cell and pin connections of every instance of a flat netlist."""
    text = Path(path).read_text()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);\s*$", re.S | re.M)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = net_bits(expression)
        instances[name.lstrip("\\")] = (cell, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        raise SplitError(f"{path}: assign statements are not followed")
    if not instances:
        raise SplitError(f"{path}: no instances")
    return instances


def read_def(path):
    """Cell and pin connections of every component of a DEF."""
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise SplitError(f"{path}: no COMPONENTS or NETS section")
    instances = {}
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        instances[name.replace("\\", "")] = (cell, {})
    for statement in nets.group(1).split(";"):
        head = statement.split("+", 1)[0]
        named = re.match(r"\s*-\s+(\S+)", head)
        if not named:
            continue
        net = named.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = inst.replace("\\", "")
            if inst != "PIN" and inst in instances:
                instances[inst][1].setdefault(pin, []).append(net)
    return instances


def read_activity(path):
    """Toggle density of every pin in a sign-off activity file, by pin name (instance.pin)."""
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            density[match.group(1).replace("\\", "")] = float(match.group(2))
    if not density:
        raise SplitError(f"{path}: no pin activity")
    return density


def macro_adders(config):
    """Power that sign-off adds to each macro cell, in mW, from the level's configuration."""
    added = {}
    pending = [Path(config)]
    try:
        while pending:
            data = tomllib.loads(pending.pop().read_text())
            added |= data.get("power", {}).get("macro_mw", {})
            included = data.get("include", [])
            pending += [Path(path) for path in ([included] if isinstance(included, str) else included)]
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SplitError(f"configuration: {error}") from error
    return added


class Split:
    def __init__(self, run, netlist, config, lefs):
        self.run = Path(run)
        self.table = read_table(self.run / "power/instances.tsv")
        self.activity = read_activity(self.run / "activity/activity.tcl")
        self.adders = macro_adders(config)
        outputs = read_outputs(lefs)
        netlist = Path(netlist)
        self.instances = read_def(netlist) if netlist.suffix == ".def" else read_verilog(netlist)

        unknown = sorted({cell for cell, _ in self.instances.values() if cell not in outputs})
        if unknown:
            raise SplitError(f"no LEF for {', '.join(unknown[:5])}")
        missing = [name for name in self.table if name not in self.instances and not self.physical(name)]
        extra = [name for name in self.instances if name not in self.table]
        if missing or extra:
            raise SplitError(f"{netlist} does not match the run's table: {len(missing)} instances missing "
                             f"(such as {missing[:2]}), {len(extra)} not in the table (such as {extra[:2]})")

        # Drivers and sinks of every net
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[cell]:
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
        self.outputs = outputs

        self.tree = self.trace_tree()
        self.kind = {name: self.kind_of(name) for name in self.table}
        self.rule = {}
        self.unit = {}
        self.shares = {}
        for name in self.table:
            self.assign(name)

    def physical(self, name):
        return bool(PHYSICAL_NAMES.match(name)) or self.table[name][0].startswith(PHYSICAL_CELLS[:3])

    def trace_tree(self):
        """Buffers and inverters between a clock port and the clock pins of registers, gates and SRAMs."""
        tree = set()
        pending = []
        for name, (cell, pins) in self.instances.items():
            if is_register(cell) or cell.startswith(("ICG", "fakeram", "DLL", "DHL")):
                pending += [net for pin in CLOCK_PINS & pins.keys() for net in pins[pin]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            if is_buffer(cell):
                tree.add(name)
                pending += [net for pin, nets in pins.items() if pin not in self.outputs[cell] for net in nets]
        tree |= {name for name in self.table if TREE.match(name)}
        return tree

    def kind_of(self, name):
        cell = self.table[name][0]
        if cell.startswith("fakeram"):
            return "SRAM macros"
        if SPARE.fullmatch(name):
            return "spare cells"
        if self.physical(name) or cell.startswith(PHYSICAL_CELLS):
            return "tie, tap and fill"
        if cell.startswith("ICG"):
            return "clock gates"
        if is_register(cell):
            return "registers"
        if name in self.tree:
            return "clock tree buffers"
        if HOLD.fullmatch(name):
            return "hold buffers"
        return "other logic"

    def named_unit(self, name):
        if "." in name:
            return name.split(".", 1)[0]
        if name in self.tree:
            return "clock tree"
        if SPARE.fullmatch(name):
            return "spare cells"
        if self.physical(name) and not self.table[name][0].startswith(PHYSICAL_CELLS[3:]):
            return "physical"
        return None

    def assign(self, name):
        """Unit of an instance: from its name, else the unit that takes more than half of its fan-out."""
        unit = self.named_unit(name)
        if unit:
            self.unit[name] = unit
            self.rule[name] = {"clock tree": "clock tree", "spare cells": "spares",
                               "physical": "physical"}.get(unit, "name")
            return
        shares, rule = self.share(name)
        if not shares:
            self.unit[name], self.rule[name] = "unassigned", "unassigned"
            return
        unit, part = max(shares.items(), key=lambda item: (item[1], item[0]))
        if part > 0.5:
            self.unit[name], self.rule[name] = unit, rule
        else:
            self.unit[name], self.rule[name] = "shared", "shared"

    def share(self, name, backward=True):
        """Share of each unit in an instance's fan-out, with the rule that found it.

        An anonymous sink passes on its own shares, so logic in front of several units splits between them
        instead of going to whichever comes first. A cell whose fan-out reaches no unit (a port buffer) takes
        the shares of its drivers."""
        unit = self.named_unit(name)
        if unit:
            return {unit: 1.0}, "name"
        key = (name, backward)
        if key in self.shares:
            return self.shares[key]
        self.shares[key] = ({}, "cycle")
        cell, pins = self.instances[name]
        total = collections.Counter()
        weight = 0
        for pin, nets in pins.items():
            if pin not in self.outputs[cell]:
                continue
            for net in nets:
                for sink, _ in self.sinks.get(net, []):
                    shares, _ = self.share(sink, backward=False)
                    if shares:
                        total.update(shares)
                        weight += 1
        rule = "forward"
        if not weight and backward:
            rule = "backward"
            for pin, nets in pins.items():
                if pin in self.outputs[cell]:
                    continue
                for net in nets:
                    if net in self.driver:
                        shares, _ = self.share(self.driver[net][0])
                        if shares:
                            total.update(shares)
                            weight += 1
        result = ({unit: value / weight for unit, value in total.items()} if weight else {}), rule
        self.shares[key] = result
        return result

    def sums(self, key):
        """Cell count and internal, switching, leakage and total power in mW, by key."""
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, *power) in self.table.items():
            entry = sums[key(name)]
            entry[0] += 1
            for index, value in enumerate(power, 1):
                entry[index] += value * 1e3
        return sums

    def adder(self):
        count = collections.Counter(cell for cell, *_ in self.table.values() if cell in self.adders)
        return sum(count[cell] * self.adders[cell] for cell in count), sum(count.values())

    def gates(self):
        """Registers behind a clock gate, and those whose gate output never toggles in the window."""
        rows = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
        for name, (cell, pins) in self.instances.items():
            if not is_register(cell) or name not in self.table or SPARE.fullmatch(name):
                continue
            row = rows[self.unit[name]]
            row[0] += 1
            nets = pins.get("CLK", [])
            if not nets or nets[0] not in self.driver:
                raise SplitError(f"register {name} has no clock driver")
            driver, pin = self.driver[nets[0]]
            output = next(iter(self.outputs[cell] & pins.keys()), None)
            if self.instances[driver][0].startswith("ICG"):
                row[1] += 1
                gate_pin = f"{driver}.{pin}"
                if gate_pin not in self.activity:
                    raise SplitError(f"no activity for {gate_pin}")
                if self.activity[gate_pin] == 0:
                    row[2] += 1
                    row[3] += self.table[name][4] * 1e3
            elif output:
                output_pin = f"{name}.{output}"
                if output_pin not in self.activity:
                    raise SplitError(f"no activity for {output_pin}")
                if self.activity[output_pin] == 0:
                    row[4] += 1
                    row[5] += self.table[name][4] * 1e3
        return rows


def print_table(title, keys, columns, rows, widths):
    print(title)
    print("  " + f"{columns[0]:<{widths[0]}}" + "".join(f"{column:>{width}}" for column, width
                                                         in zip(columns[1:], widths[1:])))
    for key in keys:
        print("  " + f"{key:<{widths[0]}}" + "".join(f"{value:>{width}}" for value, width in zip(rows[key], widths[1:])))
    print()


def report(split, label):
    by_kind = split.sums(lambda name: split.kind[name])
    by_unit = split.sums(lambda name: split.unit[name])
    by_rule = split.sums(lambda name: split.rule[name])
    by_both = split.sums(lambda name: (split.unit[name], split.kind[name]))
    total = sum(entry[4] for entry in by_kind.values())
    adder, macros = split.adder()

    print(f"Run {label}: {len(split.table)} instances, {total:.3f} mW from the instance table\n")

    rows = {}
    for kind in KINDS:
        count, internal, switching, leakage, power = by_kind.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        rows[kind] = [count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{power:.3f}",
                      f"{100 * power / (total + adder):.1f}"]
    standard = total - by_kind.get("SRAM macros", [0, 0, 0, 0, 0.0])[4]
    rows["sign-off macro adder"] = [macros, "", "", "", f"{adder:.3f}", f"{100 * adder / (total + adder):.1f}"]
    rows["total"] = [len(split.table), *(f"{sum(entry[index] for entry in by_kind.values()):.3f}"
                                         for index in (1, 2, 3)), f"{total + adder:.3f}", "100.0"]
    rows["standard cells"] = ["", "", "", "", f"{standard:.3f}", f"{100 * standard / (total + adder):.1f}"]
    print_table("Power by kind (mW)", [*KINDS, "sign-off macro adder", "total", "standard cells"],
                ["kind", "cells", "internal", "switching", "leakage", "total", "%"], rows,
                [22, 8, 10, 10, 10, 10, 7])

    units = sorted(by_unit, key=lambda unit: -by_unit[unit][4])
    columns = ["registers", "clock gates", "clock tree buffers", "hold buffers", "other logic", "SRAM macros"]
    rows = {}
    for unit in units:
        count, *_, power = by_unit[unit]
        parts = [by_both.get((unit, kind), [0, 0, 0, 0, 0.0])[4] for kind in columns]
        rest = power - sum(parts)
        rows[unit] = [count, *(f"{part:.3f}" for part in parts), f"{rest:.3f}", f"{power:.3f}"]
    print_table("Power by unit (mW, SRAMs without the adder)", units,
                ["unit", "cells", "registers", "gates", "tree", "hold", "logic", "SRAM", "rest", "total"], rows,
                [20, 8, 10, 8, 8, 8, 8, 8, 8, 9])

    descriptions = {
        "name": "unit in the instance name",
        "forward": "anonymous cell, unit taking over half of its fan-out",
        "backward": "anonymous cell driving ports only, unit of its drivers",
        "shared": "anonymous cell, no unit takes over half of its fan-out",
        "clock tree": "tree buffer, unit 'clock tree'",
        "spares": "spare cell, unit 'spare cells'",
        "physical": "tap, edge and fill, unit 'physical'",
        "unassigned": "no unit found",
    }
    rows = {rule: [by_rule[rule][0], f"{by_rule[rule][4]:.3f}", f"{100 * by_rule[rule][4] / total:.1f}",
                   descriptions[rule]] for rule in descriptions if rule in by_rule}
    print_table("Unit assignment (mW, without the adder)", list(rows), ["rule", "cells", "total", "%", "  meaning"],
                {rule: [*row[:3], "  " + row[3]] for rule, row in rows.items()}, [12, 8, 10, 7, 0])

    gates = split.gates()
    flops = sum(row[0] for row in gates.values())
    gated = sum(row[1] for row in gates.values())
    closed = sum(row[2] for row in gates.values())
    closed_mw = sum(row[3] for row in gates.values())
    still = sum(row[4] for row in gates.values())
    still_mw = sum(row[5] for row in gates.values())
    rows = {unit: [row[0], row[1], row[2], f"{row[3]:.3f}", row[4], f"{row[5]:.3f}"]
            for unit, row in sorted(gates.items())}
    rows["all"] = [flops, gated, closed, f"{closed_mw:.3f}", still, f"{still_mw:.3f}"]
    print_table("Registers and clock gates in the workload window", [*sorted(gates), "all"],
                ["unit", "flops", "gated", "closed", "mW", "idle", "mW"], rows, [20, 8, 8, 8, 8, 8, 8])
    print(f"Flops behind a closed gate: {closed} of {flops} ({100 * closed / flops:.1f}%), "
          f"{closed} of {gated} gated ({100 * closed / max(gated, 1):.1f}%), {closed_mw:.3f} mW")
    print(f"Ungated flops whose output never toggles: {still} ({100 * still / flops:.1f}%), {still_mw:.3f} mW\n")

    figures = {"total_mw": total + adder, "standard_mw": standard, "adder_mw": adder, "flops": flops,
               "gated": gated, "closed": closed, "closed_mw": closed_mw, "idle": still, "idle_mw": still_mw}
    return by_kind, by_unit, by_rule, by_both, figures


def write_tsv(file, label, results):
    by_kind, by_unit, by_rule, by_both, figures = results
    for table, sums in (("kind", by_kind), ("unit", by_unit), ("rule", by_rule), ("unit_kind", by_both)):
        for key in sorted(sums, key=str):
            count, *power = sums[key]
            name = "/".join(key) if isinstance(key, tuple) else key
            file.write(f"{label}\t{table}\t{name}\t{count}\t" + "\t".join(f"{value:.6f}" for value in power) + "\n")
    for key, value in figures.items():
        file.write(f"{label}\tfigure\t{key}\t\t\t\t\t{value:.6f}\n" if isinstance(value, float)
                   else f"{label}\tfigure\t{key}\t{value}\t\t\t\t\n")


def compare(first, second, labels):
    print(f"Before and after: {labels[0]} against {labels[1]} (mW)")
    for title, index in (("kind", 0), ("unit", 1)):
        keys = list(KINDS) if index == 0 else sorted(set(first[index]) | set(second[index]),
                                                      key=lambda key: -first[index].get(key, [0] * 5)[4])
        print(f"  {title:<22}{'before':>10}{'after':>10}{'change':>10}")
        for key in keys:
            before = first[index].get(key, [0] * 5)[4]
            after = second[index].get(key, [0] * 5)[4]
            print(f"  {key:<22}{before:>10.3f}{after:>10.3f}{after - before:>+10.3f}")
        print()
    for key in ("total_mw", "standard_mw", "adder_mw", "closed_mw", "idle_mw", "flops", "gated", "closed", "idle"):
        before, after = first[4][key], second[4][key]
        form = ".3f" if isinstance(before, float) else "d"
        print(f"  {key:<22}{before:>10{form}}{after:>10{form}}{after - before:>+10{form}}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder of a level (with power/ and activity/)")
    parser.add_argument("--netlist", help="final netlist (.v) or DEF of the layout; the run's layout/final.v if left out")
    parser.add_argument("--config", help="sign-off configuration of the level; signoff/<run folder name>.toml if left out")
    parser.add_argument("--compare", metavar="RUN", help="second run, printed against the first")
    parser.add_argument("--compare-netlist", help="final netlist or DEF of the second run's layout")
    parser.add_argument("--compare-config", help="sign-off configuration of the second run's level")
    parser.add_argument("--tsv", help="write the tables here")
    arguments = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(platform.glob("fakeram7_*.lef"))
    if not lefs:
        print(f"power-split: no LEF in {platform}")
        return 1

    results = []
    labels = []
    runs = ((arguments.run, arguments.netlist, arguments.config),
            (arguments.compare, arguments.compare_netlist, arguments.compare_config))
    for run, netlist, config in runs:
        if run is None:
            continue
        netlist = netlist or Path(run) / "layout/final.v"
        config = config or f"signoff/{Path(run).resolve().name}.toml"
        try:
            split = Split(run, netlist, config, lefs)
            results.append(report(split, run))
        except (OSError, SplitError) as error:
            print(f"power-split: {run}: {error}")
            return 1
        labels.append(run)
    if arguments.tsv:
        with open(arguments.tsv, "w") as file:
            file.write("run\ttable\tkey\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for label, result in zip(labels, results):
                write_tsv(file, label, result)
    if len(results) == 2:
        compare(*results, labels)
    return 0


if __name__ == "__main__":
    # The fan-out walk recurses through long cones, deeper than the default stack allows.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=lambda: status.append(main()))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
