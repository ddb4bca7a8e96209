#!/usr/bin/env python3
"""Fan-in cones of named registers, copied from the synthesized netlist of the patched RTL into the edited layout.

Both netlists are evaluated with the same random register values. Walking back from the register's D pin in the
synthesized netlist, a net stops the walk where the edited layout has a net of the same function (in either
polarity) and the net depends on at most CUT_SUPPORT registers, such as one bit of a bank select; every gate above
those nets is copied. A net of that function whose driver is no parity gate stops the walk too, since its logic
(an enable, a compare) is proved alike in both. The output is a Tcl file that the ECO script sources: one line per copied gate and one per
register whose D pin moves to the copy.
"""
import argparse
import random
import re
import sys

import functional_eco_nets as nets

WIDTH = 4096
CUT_SUPPORT = 24
PARITY = ("XOR", "XNOR", "FA", "HA", "AO32")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram")


# The header registers its bank selects one-hot, once for each byte lane. Random selects would make the state
# word nearly all ones, and a compare such as the drop at syndrome 0x40 would then never be exercised.
SELECT = re.compile(r"^u_header\.h3_(source|context)\[\d+\]\[(\d+)\]")
WAYS = {"source": 9, "context": 4}


def select_word(name, stored):
    kind, way = SELECT.search(name).group(1, 2)
    key = f"select/{kind}"
    if key not in stored:
        generator = random.Random(kind)
        stored[key] = [generator.randrange(WAYS[kind]) for bit in range(WIDTH)]
    choice = stored[key]
    return sum(1 << bit for bit in range(WIDTH) if choice[bit] == int(way))


class Netlist:
    def __init__(self, path, functions, stored, seed):
        self.functions = functions
        self.mask = (1 << WIDTH) - 1
        generator = random.Random(seed)
        self.value = {"1'b0": 0, "1'b1": self.mask, "scan_en": 0, "test_mode": 0}
        self.driver = {}
        self.registers = {}
        gates = []
        for cell, name, pins in nets.read_netlist(path):
            outputs = functions.get(cell, {})
            if outputs and not cell.startswith(SEQUENTIAL):
                gates.append((cell, name, pins))
                for pin in outputs:
                    for net in pins.get(pin, []):
                        self.driver[net] = (cell, name, pins)
            else:
                self.registers[name] = (cell, pins)
        for name, (cell, pins) in sorted(self.registers.items()):
            if name not in stored:
                stored[name] = select_word(name, stored) if SELECT.search(name) else generator.getrandbits(WIDTH)
            for pin, connected in pins.items():
                for net in connected:
                    if pin == "QN":
                        self.value[net] = ~stored[name] & self.mask
                    elif pin in ("Q", "GCLK") or pin.startswith("rd_out"):
                        self.value[net] = stored.setdefault(f"{name}/{pin}/{net}", generator.getrandbits(WIDTH))
        compiled = {cell: {pin: compile(nets.python_expression(text), cell, "eval") for pin, text in outputs.items()}
                    for cell, outputs in functions.items()}
        pending = gates
        while pending:
            waiting = []
            for cell, name, pins in pending:
                inputs = {}
                for pin, connected in pins.items():
                    if pin in functions[cell] or not connected:
                        continue
                    net = connected[0]
                    if net not in self.value:
                        if net in self.driver:
                            break
                        self.value[net] = stored.setdefault(f"port/{net}", generator.getrandbits(WIDTH))
                    inputs[pin] = self.value[net]
                else:
                    for pin, code in compiled[cell].items():
                        for net in pins.get(pin, []):
                            self.value[net] = eval(code, {"MASK": self.mask}, {"v": inputs}) & self.mask
                    continue
                waiting.append((cell, name, pins))
            if len(waiting) == len(pending):
                sys.exit(f"functional_eco_cones: a loop holds {len(waiting)} gates in {path}")
            pending = waiting

    def inputs(self, net):
        cell, name, pins = self.driver[net]
        return [(pin, connected[0]) for pin, connected in pins.items()
                if pin not in self.functions[cell] and connected]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="netlist of the edited layout")
    parser.add_argument("synthesized", help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True, help="register whose cone is copied")
    parser.add_argument("--output", required=True)
    parser.add_argument("--prefix", default="", help="start of every copied gate's name")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = nets.read_functions(arguments.liberty)
    stored = {}
    edited = Netlist(arguments.edited, functions, stored, arguments.seed)
    synthesized = Netlist(arguments.synthesized, functions, stored, arguments.seed + 1)

    # Nets of the edited layout by function; register outputs first, so that a cut on a register stays on it
    by_value = {}
    for name, (cell, pins) in sorted(edited.registers.items()):
        for net in pins.get("QN", []) + pins.get("Q", []):
            by_value.setdefault(edited.value[net], net)
    for net, value in sorted(edited.value.items()):
        if net in edited.driver:
            by_value.setdefault(value, net)

    # Registers each synthesized net depends on, as a bit set
    index = {name: bit for bit, name in enumerate(sorted(synthesized.registers))}
    support = {}
    for name, (cell, pins) in synthesized.registers.items():
        for net in pins.get("QN", []) + pins.get("Q", []):
            support[net] = 1 << index[name]

    def depends(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in support:
                stack.pop()
                continue
            if top not in synthesized.driver:
                support[top] = 0
                stack.pop()
                continue
            missing = [child for pin, child in synthesized.inputs(top) if child not in support]
            if missing:
                stack.extend(missing)
                continue
            total = 0
            for pin, child in synthesized.inputs(top):
                total |= support[child]
            support[top] = total
            stack.pop()
        return support[net]

    # Gates to copy, children ahead of their loads
    gates = []
    copied = {}
    inverted = {}
    hookups = []

    def new_gate(cell, inputs, outputs):
        name = f"{arguments.prefix}eco_cone_{len(gates)}"
        gates.append([name, cell, inputs, outputs])
        return name

    def place(net, register):
        value = synthesized.value[net]
        if (net not in synthesized.driver or bin(depends(net)).count("1") <= CUT_SUPPORT
                or not synthesized.driver[net][0].startswith(PARITY)):
            if value in by_value:
                return by_value[value]
            complement = ~value & synthesized.mask
            if complement in by_value:
                if net not in inverted:
                    name = new_gate("INVx1_ASAP7_75t_L", [("A", by_value[complement])], [])
                    inverted[net] = f"{name}_Y"
                    gates[-1][3].append(("Y", inverted[net]))
                return inverted[net]
            if net not in synthesized.driver:
                sys.exit(f"functional_eco_cones: {net} of {register} has no equal in the edited layout")
        if net in copied:
            return copied[net]
        cell, name, pins = synthesized.driver[net]
        inputs = [(pin, place(child, register)) for pin, child in synthesized.inputs(net)]
        gate = new_gate(cell, inputs, [])
        for pin in sorted(functions[cell]):
            for output in pins.get(pin, []):
                copied[output] = f"{gate}_{pin}"
                gates[-1][3].append((pin, copied[output]))
        return copied[net]

    for register in arguments.register:
        if register not in synthesized.registers or register not in edited.registers:
            sys.exit(f"functional_eco_cones: no register {register} in both netlists")
        hookups.append((register, place(synthesized.registers[register][1]["D"][0], register)))

    # Outputs that nothing reads stay unconnected
    read = {net for gate in gates for pin, net in gate[2]} | {net for register, net in hookups}
    lines = ["# Generated by flow/functional_eco_cones.py from the edited layout and the synthesized netlist"]
    for name, cell, inputs, outputs in gates:
        used = [(pin, net) for pin, net in outputs if net in read]
        lines.append(f"cone_gate {name} {cell} {{{' '.join(f'{pin} {net}' for pin, net in inputs)}}} "
                     f"{{{' '.join(f'{pin} {net}' for pin, net in used)}}}")
    for register, net in hookups:
        lines.append(f"cone_register {{{register}}} {net}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"functional_eco_cones: {len(gates)} gates copied for {len(hookups)} registers")


if __name__ == "__main__":
    main()
