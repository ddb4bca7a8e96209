#!/usr/bin/env python3
"""Nets of the start netlist that the functional ECO cuts, found by their logic function.

Every register and macro output is given random values, the logic between them is evaluated with the cell
functions from the Liberty files, and each wanted function (written from the RTL in terms of named registers)
is looked for among all nets, in either polarity. The first net of each function, the one whose driver takes
no other net of that function, is the one that the ECO edits. The result is a Tcl file of net names.
"""
import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty cell functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(function):
    if function.strip() in ("0", "1"):
        return "MASK" if function.strip() == "1" else "0"
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip()


# Netlist: instances with their pin connections, bus bits expanded
def read_netlist(path):
    text = open(path).read()
    widths = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s+\[(\d+):(\d+)\]\s+([^;]+);", text, re.M):
        for name in names.split(","):
            widths[name.strip()] = (int(msb), int(lsb))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", body, re.S):
            pins[pin] = expand(connection, widths)
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def expand(connection, widths):
    connection = connection.strip()
    if connection.startswith("{"):
        bits = []
        for part in split_concatenation(connection[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    match = re.match(r"^(\\\S+|\w+)\s*\[(\d+)\]$", connection)
    if match:
        return [f"{match.group(1).lstrip(chr(92))}[{match.group(2)}]"]
    name = connection.lstrip("\\").strip()
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def split_concatenation(text):
    return [part.strip() for part in text.split(",") if part.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    generator = random.Random(arguments.seed)

    def random_word(probability=0.5):
        if probability == 0.5:
            return generator.getrandbits(WIDTH)
        word = 0
        for bit in range(WIDTH):
            if generator.random() < probability:
                word |= 1 << bit
        return word

    # Sources: every output that no combinational function gives. The functional mode holds both test inputs at 0.
    value = {"1'b0": 0, "1'b1": MASK, "scan_en": 0, "test_mode": 0}
    registers = {}
    gates = []
    driver = {}
    for cell, name, pins in instances:
        outputs = functions.get(cell, {})
        if outputs and not cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
            gates.append((cell, name, pins))
            for pin in outputs:
                for net in pins.get(pin, []):
                    driver[net] = (cell, name, pins)
        else:
            registers[name] = (cell, pins)

    # Registers: a random stored value, QN its complement
    stored = {}
    biased = {
        "u_core_reset.q$_DFF_P_": 0.8,
        "u_ring.u_regs.u_request_sync.q$_DFF_P_": 0.8,
        "u_ring.u_regs.answer$_DFFE_PP_": 0.2,
        "u_ring.u_regs.loading$_SDFFE_PP0P_": 0.2,
    }
    # Request addresses: a third ID or CONTROL, which the ECO decodes, and most of the rest within the register
    # map, so that every other register's decode is seen often too
    address_words = [0] * 8
    for bit in range(WIDTH):
        draw = generator.random()
        if draw < 1 / 3:
            address = generator.randrange(2)
        elif draw < 0.9:
            address = generator.randrange(32)
        else:
            address = generator.randrange(256)
        for k in range(8):
            if address >> k & 1:
                address_words[k] |= 1 << bit
    for name, (cell, pins) in sorted(registers.items()):
        match = re.match(r"u_ring\.u_node\.request_address\[(\d)\]", name)
        word = address_words[int(match.group(1))] if match else random_word(biased.get(name, 0.5))
        stored[name] = word
        for pin, nets in pins.items():
            for net in nets:
                if pin == "QN":
                    value[net] = ~word & MASK
                elif pin == "Q":
                    value[net] = word
                elif cell.startswith("fakeram") and pin.startswith("rd_out"):
                    value[net] = random_word()
                elif cell.startswith(("DHL", "DLL", "ICG")) and pin in ("Q", "GCLK"):
                    value[net] = random_word()

    # Gates in dependency order
    compiled = {cell: {pin: compile(python_expression(text), cell, "eval") for pin, text in outputs.items()}
                for cell, outputs in functions.items()}
    pending = list(gates)
    while pending:
        waiting = []
        for cell, name, pins in pending:
            inputs = {}
            ready = True
            for pin, nets in pins.items():
                if pin in functions[cell]:
                    continue
                net = nets[0] if nets else None
                if net not in value:
                    if net in driver:
                        ready = False
                        break
                    value[net] = random_word()
                inputs[pin] = value[net]
            if not ready:
                waiting.append((cell, name, pins))
                continue
            for pin, code in compiled[cell].items():
                for net in pins.get(pin, []):
                    value[net] = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
        if len(waiting) == len(pending):
            sys.exit(f"functional_eco_nets: a combinational loop holds {len(waiting)} gates")
        pending = waiting

    # Wanted functions, from the RTL
    def register(name):
        if name not in stored:
            sys.exit(f"functional_eco_nets: no register {name}")
        return stored[name]

    def state_word(k):
        word = register(f"u_header.h3_source[6][8]$_DFFE_PP_") & register(f"u_header.h3_state[{k}]$_DFFE_PP_")
        for bank in range(8):
            word |= (register(f"u_header.h3_source[6][{bank}]$_DFFE_PP_")
                     & register(f"g_state_bank[{bank}].u_bank.read_data[{k}]$_SDFF_PP0_"))
        return word

    address = [register(f"u_ring.u_node.request_address[{k}]$_DFFE_PP_") for k in range(8)]
    upper_zero = MASK
    for k in range(1, 8):
        upper_zero &= ~address[k]
    accept = (register("u_core_reset.q$_DFF_P_") & register("u_ring.u_regs.u_request_sync.q$_DFF_P_")
              & ~register("u_ring.u_regs.answer$_DFFE_PP_") & ~register("u_ring.u_regs.loading$_SDFFE_PP0P_"))
    write = register("u_ring.u_node.request_write$_DFFE_PP_")
    wanted = {f"syndrome_{k}": state_word(k) for k in range(48, 56)}
    wanted["accept"] = accept & MASK
    wanted["address_id"] = upper_zero & ~address[0] & MASK
    wanted["address_control"] = upper_zero & address[0] & MASK
    wanted["control_write"] = accept & write & upper_zero & address[0] & MASK
    wanted["core_reset_n"] = register("u_core_reset.q$_DFF_P_")

    # Every net of each function, and the first of them
    found = {}
    for label, word in wanted.items():
        ones = bin(word).count("1")
        if ones < WIDTH // 50 or ones > WIDTH - WIDTH // 50:
            sys.exit(f"functional_eco_nets: {label} is nearly constant in the random values ({ones} of {WIDTH})")
        same = sorted(net for net, v in value.items() if v == word and net in driver)
        inverse = sorted(net for net, v in value.items() if v == ~word & MASK and net in driver)
        matches = set(same) | set(inverse)
        first = []
        for net in same + inverse:
            cell, name, pins = driver[net]
            inputs = [n for pin, nets in pins.items() if pin not in functions[cell] for n in nets]
            if not matches.intersection(inputs):
                first.append((net, "positive" if net in same else "negative", name))
        found[label] = (first, same, inverse)
        print(f"{label}: {len(same)} nets, {len(inverse)} inverted; first: "
              + ", ".join(f"{net} ({polarity}, from {name})" for net, polarity, name in first))

    with open(arguments.output, "w") as file:
        file.write("# Generated by flow/functional_eco_nets.py from the start netlist; not edited by hand\n")
        for label, (first, same, inverse) in found.items():
            roots = {net for net, polarity, name in first}
            entries = [f"{{{net} positive {int(net in roots)}}}" for net in same]
            entries += [f"{{{net} negative {int(net in roots)}}}" for net in inverse]
            file.write(f"set eco_nets({label}) [list {' '.join(entries)}]\n")


if __name__ == "__main__":
    main()
