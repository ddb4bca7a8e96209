#!/usr/bin/env python3
"""Scan chain checks on a gate-level netlist and its scan order file."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares_used import SparesUsedError, read_spares_used  # noqa: E402

CHAIN_COUNT = 16
BALANCE_LIMIT = 1.05
FIRST_STAGE = "*first_stage*"
SPARE = re.compile(r"spare_\d+_\d+_\w+")
CELL_FLAVORS = ("L", "SL")
KIT_MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class ScanError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=#]"
)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise ScanError(f"netlist: cannot read '{skipped.strip()[:40]}'")
        tokens.append(match.group())
        position = match.end()
    return tokens


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        bits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"const{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, top=None):
        tokens = tokenize(Path(path).read_text())
        self.modules = {}
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                raise ScanError(f"netlist: expected a module, found '{tokens[index]}'")
            index = self._read_module(tokens, index + 1)
        instantiated = {cell for module in self.modules.values() for cell, _, _ in module["instances"]}
        tops = [name for name in self.modules if name not in instantiated]
        if top is None:
            if len(tops) != 1:
                raise ScanError(f"netlist: {len(tops)} top modules, name one")
            top = tops[0]
        if top not in self.modules:
            raise ScanError(f"netlist: no module {top}")
        submodules = [cell for cell, _, _ in self.modules[top]["instances"] if cell in self.modules]
        if submodules:
            raise ScanError(f"netlist: {top} is not flat, it holds {submodules[0]}")
        self.top = top
        self._connect(self.modules[top])

    def _read_module(self, tokens, index):
        name = plain_name(tokens[index])
        module = {"ranges": {}, "directions": {}, "port_order": [], "assigns": [], "instances": []}
        self.modules[name] = module
        index += 1
        if tokens[index] == "(":
            while tokens[index] != ")":
                index += 1
                if tokens[index] not in (",", ")"):
                    module["port_order"].append(plain_name(tokens[index]))
            index += 1
        index = self._expect(tokens, index, ";")
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                index = self._read_declaration(tokens, index, module)
            elif word == "assign":
                end = tokens.index(";", index)
                equal = tokens.index("=", index)
                module["assigns"].append((tokens[index + 1:equal], tokens[equal + 1:end]))
                index = end + 1
            else:
                index = self._read_instance(tokens, index, module)
        return index + 1

    @staticmethod
    def _expect(tokens, index, token):
        if tokens[index] != token:
            raise ScanError(f"netlist: expected '{token}', found '{tokens[index]}'")
        return index + 1

    def _read_declaration(self, tokens, index, module):
        kind = tokens[index]
        end = tokens.index(";", index)
        words = tokens[index + 1:end]
        if words and words[0] in ("wire", "reg", "logic"):
            words = words[1:]
        bounds = None
        if words and words[0] == "[":
            bounds = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = plain_name(word)
            if bounds:
                module["ranges"][name] = bounds
            if kind in ("input", "output", "inout"):
                module["directions"][name] = kind
        return end + 1

    def _read_instance(self, tokens, index, module):
        cell = plain_name(tokens[index])
        index += 1
        if tokens[index] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
                if depth == 0:
                    break
        name = plain_name(tokens[index])
        index = self._expect(tokens, index + 1, "(")
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            index = self._expect(tokens, index, ".")
            pin = plain_name(tokens[index])
            index = self._expect(tokens, index + 1, "(")
            depth = 1
            start = index
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
            pins[pin] = tokens[start:index - 1]
        index = self._expect(tokens, index + 1, ";")
        module["instances"].append((cell, name, pins))
        return index

    def _bits(self, words, module):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
            elif "'" in word:
                bits.extend(constant_bits(word))
                index += 1
            elif index + 1 < len(words) and words[index + 1] == "[":
                name = plain_name(word)
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{words[index + 2]}]")
                    index += 4
            else:
                name = plain_name(word)
                if name in module["ranges"]:
                    high, low = module["ranges"][name]
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    bits.append(name)
                index += 1
        return bits

    def _connect(self, module):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module["assigns"]:
            for left_bit, right_bit in zip(self._bits(left, module), self._bits(right, module)):
                parent[find(left_bit)] = find(right_bit)

        self.inputs = {}
        self.outputs = {}
        for name, direction in module["directions"].items():
            for bit in self._bits([name], module):
                target = self.inputs if direction == "input" else self.outputs
                target.setdefault(find(bit), []).append(bit)
        self.port_bits = {
            name: self._bits([name], module) for name in module["port_order"]
        }
        self.port_directions = dict(module["directions"])
        self.port_ranges = {name: module["ranges"].get(name) for name in module["port_order"]}

        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.net_pins = {}
        connected_cells = set()
        for cell, name, pins in module["instances"]:
            self.cells[name] = cell
            if pins:
                connected_cells.add(cell)
            self.pins[name] = {}
            for pin, words in pins.items():
                bits = self._bits(words, module)
                if len(bits) == 1:
                    net = find(bits[0])
                    self.pins[name][pin] = net
                    self.net_pins.setdefault(net, []).append((name, pin))
        for net, users in self.net_pins.items():
            self.loads[net] = [(name, pin) for name, pin in users if pin != output_pin(self.cells[name])]
        self.port_net = {bit: find(bit) for bits in self.port_bits.values() for bit in bits}
        self.physical_cells = set(self.cells.values()) - connected_cells


# Cells of the kit that the checks understand

def cell_kind(cell):
    if re.match(r"SDFH", cell):
        return "scan"
    if re.match(r"(DFF|SDFL|DHL)", cell):
        return "plain"
    if re.match(r"DLL", cell):
        return "lockup"
    if re.match(r"ICG", cell):
        return "gate"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"


def output_pin(cell):
    return {"scan": "QN", "lockup": "Q", "gate": "GCLK", "buffer": "Y", "inverter": "Y"}.get(cell_kind(cell))


def trace_back(netlist, net, through_gates):
    """Port that drives a net through buffers, inverters and, if asked, clock gates."""
    inversions = 0
    for _ in range(256):
        if net in netlist.inputs:
            return netlist.inputs[net][0], inversions
        for name, pin in netlist.net_pins.get(net, []):
            kind = cell_kind(netlist.cells[name])
            if pin == output_pin(netlist.cells[name]) and kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = netlist.pins[name]["A"]
                break
            if pin == "GCLK" and kind == "gate" and through_gates:
                net = netlist.pins[name]["CLK"]
                break
        else:
            return None, inversions
    return None, inversions


def scan_successors(netlist, net):
    """Scan inputs and scan ports that a net reaches through buffers, inverters and lockups."""
    found = []
    frontier = [(net, 0, ())]
    seen = set()
    while frontier:
        current, inversions, latches = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            kind = cell_kind(netlist.cells[name])
            output = netlist.pins[name].get(output_pin(netlist.cells[name]))
            if kind == "scan" and pin == "SI":
                found.append((name, inversions, latches))
            elif kind in ("buffer", "inverter") and output:
                frontier.append((output, inversions + (kind == "inverter"), latches))
            elif kind == "lockup" and pin == "D" and output:
                frontier.append((output, inversions, latches + (name,)))
        for bit in netlist.outputs.get(current, []):
            if bit.startswith("scan_out["):
                found.append((bit, inversions, latches))
    return found


# Structural check

def read_order(path):
    chains = {}
    lines = Path(path).read_text().split("\n")
    if lines[0].split() != ["chain", "position", "instance", "clock"]:
        raise ScanError(f"{path}: header is not 'chain position instance clock'")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ScanError(f"{path}:{number}: expected four tab-separated fields")
        chain, position, name, clock = fields
        entries = chains.setdefault(int(chain), [])
        if int(position) != len(entries):
            raise ScanError(f"{path}:{number}: position {position} out of order in chain {chain}")
        entries.append((name, clock))
    return chains


def is_spare(name):
    return bool(SPARE.fullmatch(name))


def spares_used(netlist, path):
    """Listed spare cells of the netlist, or ScanError where the list cannot be read or names another cell."""
    try:
        used = read_spares_used(path)
    except SparesUsedError as error:
        raise ScanError(str(error)) from error
    strangers = sorted(name for name in used if name not in netlist.cells)
    if strangers:
        raise ScanError(f"{len(strangers)} listed used spares are not spare cells of the netlist, "
                        f"first {strangers[0]}")
    return set(used)


def check_structure(netlist, order, used=frozenset()):
    errors = []
    # Spare flops have D, SI and SE tied low and stay off the chains, but a used one is a scan flop like any other
    all_flops = sorted(name for name, cell in netlist.cells.items() if cell_kind(cell) == "scan")
    spare_flops = [name for name in all_flops if is_spare(name) and name not in used]
    used_flops = [name for name in all_flops if name in used]
    scan_flops = [name for name in all_flops if not is_spare(name) or name in used]
    plain = sorted(name for name, cell in netlist.cells.items() if cell_kind(cell) == "plain")
    for name in plain[:5]:
        errors.append(f"{name} ({netlist.cells[name]}) is not a scan flop")

    clock_of = {}
    for name in all_flops:
        port, inversions = trace_back(netlist, netlist.pins[name].get("CLK"), True)
        if port is None or inversions % 2:
            errors.append(f"{name}: clock does not trace to a port without inversion")
        clock_of[name] = port
        if name in spare_flops:
            continue
        enable, inversions = trace_back(netlist, netlist.pins[name].get("SE"), False)
        if enable != "scan_en" or inversions % 2:
            errors.append(f"{name}: SE is not on scan_en")
    for name, cell in netlist.cells.items():
        if cell_kind(cell) == "gate":
            enable, inversions = trace_back(netlist, netlist.pins[name].get("SE"), False)
            if enable != "scan_en" or inversions % 2:
                errors.append(f"clock gate {name}: SE is not on scan_en")

    chain_count = len(netlist.port_bits.get("scan_in", []))
    if chain_count != CHAIN_COUNT or len(netlist.port_bits.get("scan_out", [])) != CHAIN_COUNT:
        raise ScanError(f"expected {CHAIN_COUNT} scan_in and scan_out bits, found {chain_count}")

    first_stages = {name for name in scan_flops if fnmatch.fnmatchcase(name, FIRST_STAGE)}
    on_chain = {}
    lengths = []
    for chain in range(CHAIN_COUNT):
        net = netlist.port_net[f"scan_in[{chain}]"]
        flops = []
        previous = None
        while True:
            successors = scan_successors(netlist, net)
            where = f"after {previous}" if previous else "at scan_in"
            if len(successors) != 1:
                errors.append(f"chain {chain}: {len(successors)} scan inputs reached {where}")
                break
            name, inversions, latches = successors[0]
            if inversions % 2:
                errors.append(f"chain {chain}: odd number of inverters {where}")
            launch = clock_of.get(previous)
            capture = clock_of.get(name)
            if previous is None or name.startswith("scan_out["):
                if latches:
                    errors.append(f"chain {chain}: lockup latch {latches[0]} {where}")
            elif launch != capture and len(latches) != 1:
                errors.append(f"chain {chain}: {launch} to {capture} {where} without one lockup latch")
            elif launch == capture and latches:
                errors.append(f"chain {chain}: lockup latch {latches[0]} inside {launch}")
            for latch in latches:
                latch_clock, inversions = trace_back(netlist, netlist.pins[latch].get("CLK"), True)
                if latch_clock != launch or inversions % 2:
                    errors.append(f"chain {chain}: lockup {latch} is clocked by {latch_clock}, not by {launch}")
            if name.startswith("scan_out["):
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {name}")
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                break
            if is_spare(name) and name not in used:
                errors.append(f"chain {chain}: spare flop {name} {where}")
            on_chain[name] = chain
            flops.append((name, clock_of[name]))
            previous = name
            net = netlist.pins[name].get("QN")
        lengths.append(len(flops))

        if previous in first_stages:
            errors.append(f"chain {chain}: ends on synchronizer first stage {previous}")

        if flops != order.get(chain, []):
            for position, pair in enumerate(zip(flops, order.get(chain, []))):
                if pair[0] != pair[1]:
                    errors.append(f"chain {chain}: position {position} is {' on '.join(pair[0])} in the netlist, "
                                  f"{' on '.join(pair[1])} in the order file")
                    break
            else:
                errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {len(order.get(chain, []))} in the order file")

    for name in used_flops:
        if name not in on_chain:
            errors.append(f"used spare flop {name} is on no chain")
    for name in scan_flops:
        if name not in on_chain and name not in used:
            errors.append(f"{name} is on no chain")
            break
    shortest = min(lengths)
    longest = max(lengths)
    if shortest == 0 or longest > BALANCE_LIMIT * shortest:
        errors.append(f"chains from {shortest} to {longest} flops are more than 5% apart")
    lockups = sum(1 for cell in netlist.cells.values() if cell_kind(cell) == "lockup")
    summary = (f"{len(scan_flops)} scan flops in {CHAIN_COUNT} chains of {shortest} to {longest}, "
               f"{lockups} lockup latches, {len(first_stages)} synchronizer first stages, "
               f"{sum(name not in on_chain for name in spare_flops)} of {len(spare_flops)} spare flops off the chains")
    if used:
        summary += f", {sum(name in on_chain for name in used_flops)} of {len(used_flops)} used spare flops on them"
    return errors, summary, clock_of


# Shift simulation

def kit_models(cell_dir, work):
    """Kit cell models renamed for every flavor, each primitive defined once."""
    primitives = set()
    parts = []
    for family in KIT_MODEL_FILES:
        found = sorted(Path(cell_dir).glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if not found:
            raise ScanError(f"no {family} cell models in {cell_dir}")
        source = found[0].read_text()

        def first_primitive(match):
            name = match.group(1)
            if name in primitives:
                return ""
            primitives.add(name)
            return match.group(0)

        source = re.sub(r"primitive\s+(\w+).*?endprimitive", first_primitive, source, flags=re.S)
        # With zero-delay cells a flop on a later clock branch can capture
        # what its neighbour has already shifted, so storage outputs get 10 ps.
        source = re.sub(r"buf \((Q|QN), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", source)
        parts.append(source)
        for flavor in CELL_FLAVORS:
            parts.append(re.sub(r"primitive\s+\w+.*?endprimitive", "",
                                source.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} "), flags=re.S))
    path = work / "cells.v"
    path.write_text("\n".join(parts))
    return path, set(re.findall(r"^module\s+(\w+)", "\n".join(parts), flags=re.M))


def testbench(netlist, order, clock_ports, path):
    lengths = [len(order.get(chain, [])) for chain in range(CHAIN_COUNT)]
    cycles = 2 * max(lengths) + 4
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", "  logic shift_clock = 1'b0;"]
    connections = []
    for port, direction in netlist.port_directions.items():
        bounds = netlist.port_ranges.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        signal = f"{port}_signal"
        if port in clock_ports:
            lines.append(f"  wire {signal} = shift_clock;")
        elif direction == "input":
            lines.append(f"  logic {width}{signal} = '0;")
        else:
            lines.append(f"  wire {width}{signal};")
        connections.append(f".{port}({signal})")
    lines += [
        "  int errors = 0;",
        f"  int lengths [{CHAIN_COUNT}] = '{{{', '.join(map(str, lengths))}}};",
        "",
        "  function automatic logic pattern(int chain, int cycle);",
        "    logic [31:0] mix;",
        "    mix = 32'(chain) * 32'h9e3779b1 ^ 32'(cycle) * 32'h85ebca6b;",
        "    mix = mix ^ (mix >> 15);",
        "    mix = mix * 32'h2c1b3c6d;",
        "    return mix[17];",
        "  endfunction",
        "",
        f"  {netlist.top} dut ({', '.join(connections)});",
        "",
    ]
    # Every SDFH passes SI on as QN, so a chain of odd length returns the
    # pattern inverted.
    lines += [
        "  always #5 shift_clock = ~shift_clock;",
        "",
        "  initial begin",
        "    scan_en_signal = 1'b1;",
        "    test_mode_signal = 1'b1;",
        f"    for (int chain = 0; chain < {CHAIN_COUNT}; chain++) scan_in_signal[chain] = pattern(chain, 0);",
        f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin",
        "      @(posedge shift_clock);",
        "      #2;",
        f"      for (int chain = 0; chain < {CHAIN_COUNT}; chain++) begin",
        "        if (cycle >= lengths[chain]) begin",
        "          logic expected;",
        "          expected = pattern(chain, cycle - lengths[chain]) ^ lengths[chain][0];",
        "          if (scan_out_signal[chain] !== expected) begin",
        "            if (errors < 20)",
        "              $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out_signal[chain], expected);",
        "            errors++;",
        "          end",
        "        end",
        "        scan_in_signal[chain] = pattern(chain, cycle);",
        "      end",
        "    end",
        "    if (errors == 0)",
        f"      $display(\"SCAN FLUSH PASS {CHAIN_COUNT} chains, {cycles} shift cycles\");",
        "    else",
        "      $error(\"SCAN FLUSH FAIL %0d wrong bits\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def run_flush(netlist_path, netlist, order, clock_ports, simulate, cell_dir, models, work):
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    cells, defined = kit_models(cell_dir, work)
    # Taps, fillers and decaps have no pins, and not all of them have a model.
    with cells.open("a") as stubs:
        for cell in sorted(netlist.physical_cells - defined):
            stubs.write(f"\nmodule {cell};\nendmodule\n")
    bench = work / "scan_flush_tb.sv"
    testbench(netlist, order, clock_ports, bench)
    file_list = work / "files.f"
    files = [str(cells)] + [str(Path(model).resolve()) for model in models]
    files += [str(Path(netlist_path).resolve()), str(bench)]
    file_list.write_text("\n".join(files) + "\n")
    command = [*simulate.split(), str(file_list), "scan_flush_tb"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "flush.log").write_text(log)
    passed = result.returncode == 0 and "SCAN FLUSH PASS" in log
    tail = [line for line in log.splitlines()
            if "chain" in line or "SCAN FLUSH" in line or "error" in line.lower()]
    return passed, tail[:24]


# Main

def run_checks(netlist_path, order_path, used_path, arguments, work):
    """Each check's result as (passed, messages)."""
    results = {}
    try:
        netlist = Netlist(netlist_path, arguments.top)
        order = read_order(order_path)
        used = spares_used(netlist, used_path)
        errors, summary, clock_of = check_structure(netlist, order, used)
    except ScanError as error:
        results["structure"] = (False, [str(error)])
        if arguments.simulate:
            results["flush"] = (False, ["not run, the netlist or order file could not be read"])
        return results
    results["structure"] = (not errors, errors[:40] + [summary])
    if arguments.simulate:
        clock_ports = {port for port in clock_of.values() if port}
        try:
            passed, lines = run_flush(netlist_path, netlist, order, clock_ports, arguments.simulate,
                                      arguments.cells, arguments.model, work)
        except (ScanError, OSError) as error:
            passed, lines = False, [f"not run: {error}"]
        if not lines:
            lines = [f"no result, see {work / 'flush.log'}"]
        results["flush"] = (passed, lines)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist")
    parser.add_argument("--order")
    parser.add_argument("--spares-used", help="list of the spare cells that a metal-only change uses")
    parser.add_argument("--case", action="append", default=[],
                        help="folder with netlist.v, scan_order.txt, expected_failures and, if any spare is "
                             "used, spares_used.txt")
    parser.add_argument("--top")
    parser.add_argument("--simulate", help="command that runs FILE_LIST TOP and exits 0 on success")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--work", default="scan_flush")
    arguments = parser.parse_args()
    if bool(arguments.case) == bool(arguments.netlist and arguments.order):
        parser.error("give either --netlist and --order, or --case")

    passed_count = 0
    failed_count = 0
    if arguments.netlist:
        for name, (passed, messages) in run_checks(arguments.netlist, arguments.order, arguments.spares_used,
                                                   arguments, Path(arguments.work)).items():
            for message in messages:
                print(f"scan {name}: {message}")
            print(f"scan {name}: {'pass' if passed else 'FAIL'}")
            passed_count += passed
            failed_count += not passed

    # A case passes when exactly the checks that it names fail, each
    # with a message that contains the text given for it.
    for case in map(Path, arguments.case):
        expected = {}
        for line in (case / "expected_failures").read_text().splitlines():
            if line.strip():
                check_name, _, text = line.partition(":")
                expected[check_name.strip()] = text.strip()
        used_path = case / "spares_used.txt"
        results = run_checks(case / "netlist.v", case / "scan_order.txt", used_path if used_path.exists() else None,
                             arguments, Path(arguments.work) / case.name)
        for name, (passed, messages) in results.items():
            if name in expected:
                matched = not passed and any(expected[name] in message for message in messages)
                outcome = f"failed as expected ({expected[name]})" if matched else "did not fail as expected"
            else:
                matched = passed
                outcome = "passed" if passed else f"failed: {messages[0]}"
            print(f"scan case {case.name} {name}: {outcome}")
            passed_count += matched
            failed_count += not matched
        for name in expected:
            if name not in results:
                print(f"scan case {case.name} {name}: not run")
                failed_count += 1

    print(f"scan: {passed_count} passed, {failed_count} failed")
    return 1 if failed_count else 0


if __name__ == "__main__":
    sys.exit(main())
