#!/usr/bin/env python3
"""Nets of the grade's routed netlist that the metal-only ECO connects to, found by structural trace.

Each wanted net is looked for in the fan-in of named registers or ports. A candidate's support (the registers,
ports and ties that its logic reads) comes from the netlist's structure, and its function is then evaluated over
every combination of that support, so a match is exact. Wanted functions are written from the RTL in terms of
named registers.
"""
import argparse
import re
import sys

from functional_eco_nets import python_expression, read_functions, read_netlist

MAX_SUPPORT = 16
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram")
CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}


class Design:
    def __init__(self, netlist, liberty):
        self.functions = read_functions(liberty)
        self.code = {cell: {pin: compile(python_expression(text), cell, "eval") for pin, text in outputs.items()}
                     for cell, outputs in self.functions.items()}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in read_netlist(netlist):
            self.cells[name] = (cell, pins)
            outputs = self.functions.get(cell, {})
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs or (cell.startswith(SEQUENTIAL) and pin in ("Q", "QN", "GCLK")) \
                            or cell.startswith("fakeram") and pin.startswith("rd_out"):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.support_cache = {}
        self.registers = {}
        for name, (cell, pins) in self.cells.items():
            if cell.startswith(("SDF", "DFF")):
                self.registers[re.sub(r"\$\w+$", "", name)] = name

    def register(self, rtl_name):
        if rtl_name not in self.registers:
            sys.exit(f"metal_eco_nets: no register {rtl_name}")
        return self.registers[rtl_name]

    def is_gate(self, net):
        if net not in self.driver:
            return False
        cell = self.cells[self.driver[net][0]][0]
        return not cell.startswith(SEQUENTIAL) and not cell.startswith("TIE") and cell in self.functions

    def inputs(self, instance):
        cell, pins = self.cells[instance]
        return [(pin, nets[0]) for pin, nets in pins.items() if pin not in self.functions[cell] and nets]

    # Sources: register outputs, ports and ties, through every combinational gate
    def support(self, net):
        stack = [net]
        order = []
        while stack:
            item = stack.pop()
            if item in self.support_cache:
                continue
            if not self.is_gate(item):
                self.support_cache[item] = frozenset([item])
                continue
            pending = [source for pin, source in self.inputs(self.driver[item][0])
                       if source not in self.support_cache]
            if pending:
                stack.append(item)
                stack.extend(pending)
                continue
            result = set()
            for pin, source in self.inputs(self.driver[item][0]):
                result |= self.support_cache[source]
            self.support_cache[item] = frozenset(result)
            order.append(item)
        return self.support_cache[net]

    # A source net as a variable: a register's stored value, in the polarity of its pin, or a port
    def variable(self, source):
        if source in CONSTANT_PORTS:
            return None, CONSTANT_PORTS[source]
        if source not in self.driver:
            return source, False
        instance, pin = self.driver[source]
        cell = self.cells[instance][0]
        if cell.startswith("TIELO"):
            return None, 0
        if cell.startswith("TIEHI"):
            return None, 1
        return re.sub(r"\$\w+$", "", instance), pin == "QN"

    # Truth table of a net over the given variables, each combination one bit of the word
    def truth(self, net, variables):
        size = 1 << len(variables)
        mask = (1 << size) - 1
        pattern = {}
        for index, name in enumerate(variables):
            word = 0
            for row in range(size):
                if row >> index & 1:
                    word |= 1 << row
            pattern[name] = word
        values = {}
        for source in self.support(net):
            name, inverted = self.variable(source)
            if name is None:
                values[source] = mask if inverted else 0
            elif name not in pattern:
                raise KeyError(name)
            else:
                values[source] = pattern[name] ^ (mask if inverted else 0)
        stack = [net]
        while stack:
            item = stack[-1]
            if item in values:
                stack.pop()
                continue
            instance = self.driver[item][0]
            cell, pins = self.cells[instance]
            missing = [source for pin, source in self.inputs(instance) if source not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            arguments = {pin: values[source] for pin, source in self.inputs(instance)}
            for pin, code in self.code[cell].items():
                for output in pins.get(pin, []):
                    values[output] = eval(code, {"MASK": mask}, {"v": arguments}) & mask
        return values[net], pattern, mask

    # Nets in the fan-in of the given nets, nearest first, down to the given depth
    def fan_in(self, nets, depth):
        seen = {}
        frontier = list(nets)
        for level in range(depth + 1):
            following = []
            for net in frontier:
                if net in seen or not self.is_gate(net):
                    continue
                seen[net] = level
                following.extend(source for pin, source in self.inputs(self.driver[net][0]))
            frontier = following
        return seen


# Wanted functions from the RTL: each reads stored register values through r(name) and ports through r(port)
def phase_run(r):
    return ~r("u_control.phase[2]") & ~r("u_control.phase[1]") & r("u_control.phase[0]")


def out_free(r):
    return ~r("u_header.out_valid") | (r("u_header.out_valid") & r("u_core_reset.q") & r("hdr_ready"))


def queue_used(r):
    return r("u_header.queue_count[0]") | r("u_header.queue_count[1]") | r("u_header.queue_count[2]")


def deliver(r):
    return r("u_header.h4_valid") & phase_run(r)


def queue_pop(r):
    return out_free(r) & queue_used(r) & phase_run(r)


def out_load(r):
    return queue_pop(r) | (out_free(r) & deliver(r))


def queue_push(r, entry):
    write = [r("u_header.queue_write[0]"), r("u_header.queue_write[1]")]
    chosen = (write[0] if entry & 1 else ~write[0]) & (write[1] if entry & 2 else ~write[1])
    return deliver(r) & ~(out_free(r) & ~queue_used(r)) & chosen


def accept(r):
    return (r("u_core_reset.q") & r("u_ring.u_regs.u_request_sync.q") & ~r("u_ring.u_regs.answer")
            & ~r("u_ring.u_regs.loading"))


def address_is(r, value):
    word = -1
    for k in range(8):
        bit = r(f"u_ring.u_node.request_address[{k}]")
        word &= bit if value >> k & 1 else ~bit
    return word


WANTED = {
    "core_reset_n": lambda r: r("u_core_reset.q"),
    "control_write": lambda r: accept(r) & r("u_ring.u_node.request_write") & address_is(r, 1),
    "control_read": lambda r: accept(r) & ~r("u_ring.u_node.request_write") & address_is(r, 1),
    "id_read": lambda r: accept(r) & ~r("u_ring.u_node.request_write") & address_is(r, 0),
    "read_accept": lambda r: accept(r) & ~r("u_ring.u_node.request_write"),
    "address_control": lambda r: address_is(r, 1),
    "accept": accept,
    "accept_control": lambda r: accept(r) & address_is(r, 1),
    "accept_id": lambda r: accept(r) & address_is(r, 0),
    "read_control": lambda r: ~r("u_ring.u_node.request_write") & address_is(r, 1),
    "read_id": lambda r: ~r("u_ring.u_node.request_write") & address_is(r, 0),
    "address_id": lambda r: address_is(r, 0),
    "out_load": out_load,
    "queue_pop": queue_pop,
    "load_from_queue": lambda r: out_load(r) & queue_pop(r),
    "load_from_h4": lambda r: out_load(r) & ~queue_pop(r),
    "queue_push_0": lambda r: queue_push(r, 0),
    "queue_push_1": lambda r: queue_push(r, 1),
    "queue_push_2": lambda r: queue_push(r, 2),
    "queue_push_3": lambda r: queue_push(r, 3),
    "queue_read_0": lambda r: r("u_header.queue_read[0]"),
    "queue_read_1": lambda r: r("u_header.queue_read[1]"),
}


def names_read(function):
    names = []

    def record(name):
        names.append(name)
        return 0
    function(record)
    return sorted(set(names))


# Every net of the candidates whose function is the wanted one, as (net, polarity)
def matches(design, candidates, function):
    wanted_names = names_read(function)
    found = []
    for net in candidates:
        support = design.support(net)
        names = {design.variable(source)[0] for source in support} - {None}
        if not names <= set(wanted_names) | names or len(names | set(wanted_names)) > MAX_SUPPORT:
            continue
        if not names <= set(wanted_names):
            continue
        variables = sorted(names | set(wanted_names))
        value, pattern, mask = design.truth(net, variables)
        wanted = function(lambda name: pattern[name]) & mask
        if value == wanted:
            found.append((net, "positive"))
        elif value == ~wanted & mask:
            found.append((net, "negative"))
    return found



WANTED["request_write"] = lambda r: r("u_ring.u_node.request_write")
MIG_REQ_CRC = 0xCAFB7B7D
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
SINGLE_INPUT = ("INV", "BUF", "HB")


def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                int(match.group(4)) / units)
    return places


def read_scan_order(path):
    chains = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "clock"]:
            sys.exit(f"metal_eco_nets: {path} does not begin with chain, position, instance, clock")
        for line in file:
            chain, position, instance, clock = line.rstrip("\n").split("\t")[:4]
            chains.setdefault(int(chain), []).append((int(position), instance, clock))
    return {chain: [entry[1:] for entry in sorted(entries)] for chain, entries in chains.items()}


class Plan:
    def __init__(self, design, places):
        self.design = design
        self.places = places
        self.free = {}
        for name in design.cells:
            match = SPARE.match(name)
            if match:
                self.free.setdefault(f"{match.group(1)}_{match.group(2)}", {})[match.group(3)] = name
        self.lines = []
        self.slack = {}
        self.used = []
        self.changed = set()

    def distance(self, a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def at(self, thing):
        if isinstance(thing, tuple):
            return thing
        if thing in self.places:
            return self.places[thing]
        return self.places[self.design.driver[thing][0]]

    # The free spare of one of the kinds nearest a point, or in the given group
    def take(self, kinds, near, function, group=None, exclude=()):
        best = None
        for name, cells in self.free.items():
            if group is not None and name != group or name in exclude:
                continue
            for kind in kinds:
                if kind in cells:
                    cost = self.distance(self.places[cells[kind]], self.at(near))
                    if best is None or cost < best[0]:
                        best = (cost, name, kind)
                    break
        if best is None:
            sys.exit(f"metal_eco_nets: no free spare of {', '.join(kinds)} for {function}")
        cost, name, kind = best
        instance = self.free[name].pop(kind)
        self.used.append((instance, function))
        return instance, kind

    # The net of a function nearest a point, in the wanted polarity. A late select gains a long wire best from a
    # buffer or inverter of size 4 or more, so a weaker driver counts as WEAK_DRIVER um further away.
    def nearest(self, label, polarity, near, roots, depth=8):
        cone = self.design.fan_in(roots, depth)
        found = [net for net, sign in matches(self.design, sorted(cone), WANTED[label]) if sign == polarity]
        if not found:
            sys.exit(f"metal_eco_nets: no {polarity} net of {label}")

        def cost(net):
            size = re.match(r"^(INV|BUF)x(\d+)", self.design.cells[self.design.driver[net][0]][0])
            weak = 0 if size and int(size.group(2)) >= 4 else WEAK_DRIVER
            # A tap slows every path through the net, so the copy with the most slack is taken
            slack = self.slack.get("/".join(self.design.driver[net]), (0.0, 0.0))[0] if self.slack else 0.0
            return (self.distance(self.at(net), self.at(near)) + weak - TAP_SLACK_WEIGHT * slack, net)
        chosen = min(found, key=cost)
        support = sorted({self.design.variable(source)[0] for source in self.design.support(chosen)} - {None})
        print(f"eco: net {chosen} is {label}, {polarity}, driven by {self.design.cells[self.design.driver[chosen][0]][0]}"
              f" (proved over all {2 ** len(support)} values of its {len(support)} sources; "
              f"{len(found)} nets of that function in the cone)")
        return chosen

    def pin(self, instance, pin, net):
        self.lines.append(f"eco_pin {{{instance}}} {pin} {{{net}}}")
        self.changed.add(net)

    def drive(self, instance, pin, net):
        self.lines.append(f"eco_drive {{{instance}}} {pin} {{{net}}}")
        self.changed.add(net)

    def move_loads(self, source, target):
        self.lines.append(f"eco_move_loads {{{source}}} {{{target}}}")
        self.changed.update((source, target))

    def comment(self, text):
        self.lines.append(f"# {text}")


def register_pin(design, rtl_name, pin):
    return design.cells[design.register(rtl_name)][1][pin][0]


# Forward reach of a net through combinational gates, as the register and port pins that it ends on
def reach(design, start, blocked=()):
    ends = set()
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen or net in blocked:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            cell, pins = design.cells[instance]
            if cell.startswith(SEQUENTIAL) or cell not in design.functions:
                ends.add((instance, pin))
                continue
            for output in design.functions[cell]:
                stack.extend(pins.get(output, []))
    return ends


# Cells whose output drives a few tens of microns of wire within the slew limit
STRONG = re.compile(r"^(INV|BUF|XOR2|XNOR2|NAND2|NOR2|AND2|OR2|SDFH)x\d+f?_")
LINEAR = ("FAx", "XOR2", "XNOR2")
# A net driven by a weaker cell (a full adder's sum, a delay cell) is taken only this far, in um
WEAK_REACH = 28
# um that a select net from a weak driver counts further away
WEAK_DRIVER = 40
# um of distance that one ps of slack on a tapped select net is worth
TAP_SLACK_WEIGHT = 2.0
# loads of each buffer in the mig_req tree
FANOUT = 4
# um that an inversion inside the CRC tree counts further away than one on its finished net, and the most that
# any inversion may lie from its net
EARLY_NET = 15
CRC_REACH = 60
# Estimate of what an inversion adds to the data path through it at SS, in ps: one or two gates, and wire per um,
# and the least slack that such a path keeps
GATE_DELAY = {1: 60, 2: 100}
WIRE_DELAY = 0.8
SLACK_FLOOR = 110
# mig_req at the inversions' inputs, at the end of its buffer tree, in ps after the clock edge at the register
MIG_ARRIVAL = 700
# um of wire that one more buffer level is worth in the tree
TREE_LEVEL = 30


def strong(design, net):
    return net in design.driver and bool(STRONG.match(design.cells[design.driver[net][0]][0]))


# Nets where a CRC bit can take its inversion: nets after the finished XOR that every path to the queue and the
# output register passes, or nets inside its XOR tree that reach it alone, each with a strong driver
def crc_candidates(design, bit):
    data_ends = {(design.register(f"u_header.queue[{entry}][{bit}]"), "D") for entry in range(4)}
    data_ends.add((design.register(f"u_header.out_header[{bit}]"), "D"))
    instance = design.driver[register_pin(design, f"u_header.queue[0][{bit}]", "D")][0]
    net = dict(design.inputs(instance))["B1"]
    chain = [net]
    while design.cells[design.driver[net][0]][0].startswith(SINGLE_INPUT):
        net = dict(design.inputs(design.driver[net][0]))["A"]
        chain.append(net)
    chain.reverse()
    root = chain[0]
    sources = [register_pin(design, f"u_header.h4_crc_first[{bit}]", "QN")]
    sources += [source for pin, source in design.inputs(design.driver[root][0])]
    candidates = []
    for node in chain:
        ends = reach(design, node)
        if ends != data_ends:
            continue
        if any(reach(design, source, blocked={node}) & data_ends for source in sources):
            continue
        driver = design.cells[design.driver[node][0]][0]
        other = dict(design.inputs(design.driver[node][0]))["A"] if driver.startswith("INV") else None
        candidates.append((node, other if other and strong(design, other) else None, None))
    if reach(design, root) != data_ends:
        return candidates, set(chain)
    frontier = [root]
    while frontier:
        net = frontier.pop()
        instance, pin = design.driver[net]
        cell, pins = design.cells[instance]
        if not cell.startswith(LINEAR):
            continue
        if cell.startswith("FAx") and (pin != "SN" or design.loads.get(pins["CON"][0])):
            continue
        # Any input of a gate on the way to the finished net can take the inversion at that pin alone
        for input_pin, source in design.inputs(instance):
            if source not in design.driver:
                continue
            candidates.append((source, None, ((instance, input_pin),)))
            if len(design.loads.get(source, [])) == 1:
                frontier.append(source)

    # The first CRC register's own output, where only its loads into the finished XOR move: the others keep its
    # hold mux and the scan chain
    first = sources[0]
    moved = []
    for instance, pin in design.loads.get(first, []):
        ends = reach_pin(design, instance)
        if ends & data_ends:
            cell = design.cells[instance][0]
            if not ends <= data_ends or not cell.startswith(LINEAR) or \
                    cell.startswith("FAx") and design.loads.get(design.cells[instance][1]["CON"][0]):
                moved = None
                break
            moved.append((instance, pin))
    if moved:
        candidates.append((first, None, tuple(moved)))
    return candidates, set(chain)


def reach_pin(design, instance):
    cell, pins = design.cells[instance]
    if cell.startswith(SEQUENTIAL) or cell not in design.functions:
        return {(instance, "?")}
    ends = set()
    for output in design.functions[cell]:
        for net in pins.get(output, []):
            ends |= reach(design, net)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--scan-order", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="Tcl edit list for the ECO script")
    parser.add_argument("--used", required=True, help="used spare cells with their new function")
    parser.add_argument("--slack", required=True, help="setup slack of the header builder's pins, in ps")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.liberty)
    slack = {}
    with open(arguments.slack) as file:
        if file.readline().split() != ["pin", "slack_ps", "required_ps"]:
            sys.exit(f"metal_eco_nets: {arguments.slack} does not begin with pin, slack_ps, required_ps")
        for line in file:
            pin, value, required = line.split()
            slack[pin] = (float(value), float(required))

    # Slack and required time of the data path through a candidate, at its load pins or its driver
    def path_timing(node, loads):
        pins = [f"{instance}/{pin}" for instance, pin in loads] if loads else \
            ["/".join(design.driver[node])]
        missing = [pin for pin in pins if pin not in slack]
        if missing:
            sys.exit(f"metal_eco_nets: no slack for {missing[0]}")
        return min(slack[pin][0] for pin in pins), min(slack[pin][1] for pin in pins)
    places = read_places(arguments.layout)
    plan = Plan(design, places)
    plan.slack = slack
    regs = [design.cells[instance][1]["D"][0] for name, instance in sorted(design.registers.items())
            if name.startswith("u_ring.u_regs.")]
    header = [design.cells[design.register(f"u_header.{name}")][1]["D"][0] for name in
              ["out_header[5]", "out_header[14]", "out_header[91]"] + [f"queue[{i}][5]" for i in range(4)]]

    # CRC groups: the spare groups nearest the finished CRC, kept for its inversions
    candidates = {}
    finished = {}
    for bit in range(32):
        if MIG_REQ_CRC >> bit & 1:
            candidates[bit], finished[bit] = crc_candidates(design, bit)
    for bit, found in candidates.items():
        if not found:
            sys.exit(f"metal_eco_nets: CRC bit {bit} has no net for its inversion")
    points = [plan.at(node) for found in candidates.values() for node, other, loads in found]
    centre = tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1))
    groups = sorted((plan.distance(plan.places[cells["flop"]], centre), name)
                    for name, cells in plan.free.items() if "flop" in cells)
    crc_groups = [name for distance, name in groups[:5]]

    # CONTROL bit 3, beside the CONTROL registers
    # The flop holds the complement, so that QN gives mig_req itself: D = write ? ~data[3] : ~(mig_req & reset_n).
    credit = places[design.register("u_ring.u_regs.cfg_credit_invalid")]
    group = min((plan.distance(plan.places[cells["flop"]], credit), name) for name, cells in plan.free.items()
                if all(kind in cells for kind in ("flop", "ao22", "nand2", "buffer")))[1]
    flop, kind = plan.take(["flop"], credit, "register u_ring.u_regs.cfg_mig_req (complement)", group)
    # Each used flop's output net takes the name of the RTL register whose value it carries, so that the
    # equivalence checks pair the spare flop with that register
    mig = "u_ring.u_regs.cfg_mig_req"
    plan.comment("CONTROL bit 3")
    plan.drive(flop, "QN", mig)
    hold, kind = plan.take(["nand2"], places[flop], "mig_req hold and core reset", group)
    select, kind = plan.take(["ao22"], places[flop], "mig_req write select")
    plan.drive(hold, "Y", "eco_mig_req_hold")
    plan.pin(hold, "A", mig)
    plan.pin(hold, "B", plan.nearest("core_reset_n", "positive", places[hold], regs))
    plan.drive(select, "Y", "eco_mig_req_next")
    plan.pin(select, "A1", plan.nearest("control_write", "positive", places[select], regs))
    plan.pin(select, "A2", register_pin(design, "u_ring.u_node.request_data[3]", "QN"))
    plan.pin(select, "B1", plan.nearest("control_write", "negative", places[select], regs))
    plan.pin(select, "B2", "eco_mig_req_hold")
    plan.pin(flop, "D", "eco_mig_req_next")

    # Read-back and ID
    # Each answer bit's D pin is driven by an inverter; an OAI22 with both B pins on that inverter's input takes
    # its place and adds the new term: D = ~Y | (accept & term).
    plan.comment("read-back of bit 3 and ID bit 0")
    answer = {bit: design.register(f"u_ring.u_regs.answer_data[{bit}]") for bit in (0, 3)}
    inverted = {}
    for bit, instance in answer.items():
        driver = design.driver[design.cells[instance][1]["D"][0]][0]
        if not design.cells[driver][0].startswith("INV"):
            sys.exit(f"metal_eco_nets: answer_data[{bit}] is not driven by an inverter")
        inverted[bit] = (driver, dict(design.inputs(driver))["A"], design.cells[instance][1]["D"][0])
    address, kind = plan.take(["nor2"], places[answer[3]], "CONTROL read decode")
    term, kind = plan.take(["nand2"], places[answer[3]], "CONTROL read of mig_req")
    bit3, kind = plan.take(["oai22"], places[answer[3]], "answer_data[3] next state")
    bit0, kind = plan.take(["oai22"], places[answer[0]], "answer_data[0] next state, ID bit 0")
    plan.drive(address, "Y", "eco_control_read")
    plan.pin(address, "A", plan.nearest("address_control", "negative", places[address], regs))
    plan.pin(address, "B", plan.nearest("request_write", "positive", places[address], regs, 10))
    plan.drive(term, "Y", "eco_control_read_mig_req_n")
    plan.pin(term, "A", "eco_control_read")
    plan.pin(term, "B", mig)
    for bit, gate, second in ((3, bit3, "eco_control_read_mig_req_n"), (0, bit0, None)):
        driver, before, net = inverted[bit]
        plan.lines.append(f"eco_open {{{driver}}} Y")
        plan.drive(gate, "Y", net)
        plan.pin(gate, "A1", plan.nearest("accept", "negative", places[gate], regs))
        plan.pin(gate, "A2", second or plan.nearest("read_id", "negative", places[gate], regs))
        plan.pin(gate, "B1", before)
        plan.pin(gate, "B2", before)

    # Output register's MigReq, near the output register's selects
    plan.comment("MigReq of the output register")
    port_buffer = design.driver["hdr_data[14]"][0]
    tie = dict(design.inputs(port_buffer))["A"]
    if not design.cells[port_buffer][0].startswith("BUF") or \
            not design.cells[design.driver[tie][0]][0].startswith("TIELO"):
        sys.exit("metal_eco_nets: hdr_data[14] is not a buffer on a tie cell")
    selects = plan.nearest("queue_pop", "positive", places[port_buffer], header)
    out_flop, kind = plan.take(["flop"], plan.at(selects), "register u_header.out_mig (complement)",
                               exclude=crc_groups)
    out_group = out_flop[len("spare_"):-len("_flop")]
    out_hold, kind = plan.take(["ao22"], places[out_flop], "out_mig load select", out_group)
    out_next, kind = plan.take(["aoi22"], places[out_flop], "out_mig queue select", out_group)
    plan.drive(out_flop, "QN", "u_header.out_mig")
    plan.pin(port_buffer, "A", "u_header.out_mig")
    plan.changed.add(tie)

    # The selects lie on the hdr_ready path of the output register, so each is tapped once, from a strong
    # driver, and its complement is made here. The queue select also passes a buffer, for hold at FF.
    load_n, kind = plan.take(["inverter1", "inverter0"], places[out_flop], "out_mig load select complement",
                             exclude=crc_groups)
    load = plan.nearest("out_load", "positive", places[out_hold], header)
    plan.drive(load_n, "Y", "eco_out_load_n")
    plan.pin(load_n, "A", load)
    plan.drive(out_hold, "Y", "eco_out_mig_held")
    plan.pin(out_hold, "A1", load)
    plan.pin(out_hold, "A2", "eco_mig_req_a")
    plan.pin(out_hold, "B1", "eco_out_load_n")
    plan.pin(out_hold, "B2", "u_header.out_mig")
    delay, kind = plan.take(["buffer"], places[out_next], "out_mig queue select hold delay", exclude=crc_groups)
    pop_n, kind = plan.take(["inverter0", "inverter1"], places[out_next], "out_mig queue select complement",
                            exclude=crc_groups)
    plan.drive(delay, "Y", "eco_out_pop")
    plan.pin(delay, "A", plan.nearest("queue_pop", "positive", places[delay], header))
    plan.drive(pop_n, "Y", "eco_out_pop_n")
    plan.pin(pop_n, "A", "eco_out_pop")
    plan.drive(out_next, "Y", "eco_out_mig_next")
    plan.pin(out_next, "A1", "eco_out_pop")
    plan.pin(out_next, "A2", "eco_queue_mig")
    plan.pin(out_next, "B1", "eco_out_pop_n")
    plan.pin(out_next, "B2", "eco_out_mig_held")
    plan.pin(out_flop, "D", "eco_out_mig_next")

    # Groups' own drivers of mig_req and its complement
    local = {}

    # Queue entries, each loading with its entry's write enable
    plan.comment("MigReq of the queue entries")
    queue_nets = []
    for entry in range(4):
        # Each entry's register and load mux go to the group nearest its write enable's two polarities, which lie
        # on the hdr_ready path
        target = plan.at(plan.nearest(f"queue_push_{entry}", "positive", centre, header))
        label = f"register u_header.queue_mig[{entry}]"
        best = min((plan.distance(plan.places[cells["flop"]], target), name) for name, cells in plan.free.items()
                   if "flop" in cells and ("aoi22" in cells or "oai22" in cells)
                   and "inverter1" in cells and "inverter0" in cells)
        entry_group = best[1]
        queue_flop, kind = plan.take(["flop"], target, label, entry_group)
        load, kind = plan.take(["aoi22", "oai22"], places[queue_flop], f"queue_mig[{entry}] load select",
                               entry_group)
        complement, kind_n = plan.take(["inverter1"], places[queue_flop],
                                       f"queue_mig[{entry}] load select complement", entry_group)
        mig_n, kind_n = plan.take(["inverter0"], places[queue_flop], "mig_req complement", entry_group)
        local[entry_group] = {"mig": "eco_mig_req_a", "mig_n": f"eco_mig_req_n_{entry_group}"}
        plan.drive(mig_n, "Y", local[entry_group]["mig_n"])
        plan.pin(mig_n, "A", "eco_mig_req_a")
        # The queue flops hold queue_mig itself, so that their start state matches the RTL's
        net = f"eco_queue_mig_{entry}_n"
        queue_nets.append(net)
        plan.drive(queue_flop, "QN", net)
        plan.drive(load, "Y", f"eco_queue_mig_{entry}_next")
        push = plan.nearest(f"queue_push_{entry}", "positive", places[load], header)
        push_n = f"eco_queue_push_{entry}_n"
        plan.drive(complement, "Y", push_n)
        plan.pin(complement, "A", push)
        # AOI22: ~(push & ~mig | ~push & ~q), OAI22: ~((~push | ~mig) & (push | ~q)), both push ? mig : q
        if kind == "aoi22":
            pins = (push, local[entry_group]["mig_n"], push_n, net)
        else:
            pins = (push_n, local[entry_group]["mig_n"], push, net)
        for pin, source in zip(("A1", "A2", "B1", "B2"), pins):
            plan.pin(load, pin, source)
        plan.pin(queue_flop, "D", f"eco_queue_mig_{entry}_next")

    # Queue read select, from the read pointer alone
    plan.comment("queue read select")
    read = {bit: (plan.nearest(f"queue_read_{bit}", "positive", places[out_flop], header, 10),
                  register_pin(design, f"u_header.queue_read[{bit}]", "QN")) for bit in (0, 1)}
    pairs = []
    for first, second in ((0, 1), (2, 3)):
        gate, kind = plan.take(["ao22"], places[out_flop], f"queue_mig read select, entries {first} and {second}",
                               exclude=crc_groups)
        plan.drive(gate, "Y", f"eco_queue_mig_{first}{second}")
        for pin, source in zip(("A1", "A2", "B1", "B2"),
                               (queue_nets[first], read[0][1], queue_nets[second], read[0][0])):
            plan.pin(gate, pin, source)
        pairs.append(f"eco_queue_mig_{first}{second}")
    gate, kind = plan.take(["aoi22"], places[out_flop], "queue_mig read select", exclude=crc_groups)
    plan.drive(gate, "Y", "eco_queue_mig")
    for pin, source in zip(("A1", "A2", "B1", "B2"), (pairs[0], read[1][1], pairs[1], read[1][0])):
        plan.pin(gate, pin, source)

    # mig_req for the header, buffered beside its register
    buffer, kind = plan.take(["buffer"], places[flop], "mig_req buffer for the header", group)
    plan.drive(buffer, "Y", "eco_mig_req_a")
    plan.pin(buffer, "A", mig)

    # CRC inversions
    # Nearest first over every bit, net and group. Each group that takes one has a buffer of its own for mig_req
    # and, where a gate needs it, an inverter for its complement, so that no net of mig_req spans the header.
    # XOR2 gives the inversion alone; AOI22 with a NOR2 and OAI22 with a NAND2 make one from a single polarity;
    # AO22, AOI22 and OAI22 alone need both polarities of the CRC net, where an inverter already gives them.
    plan.comment("CRC inversions")
    options = [
        ("xor2", ["xor2"], False, False, 0),
        ("aoi22_alone", ["aoi22"], True, True, 0),
        ("oai22_alone", ["oai22"], True, True, 0),
        ("ao22_alone", ["ao22"], True, True, 0),
        ("aoi22_nor2", ["aoi22", "nor2"], False, False, 2),
        ("oai22_nand2", ["oai22", "nand2"], True, False, 2),
        ("ao22_inverter", ["ao22", "inverter1"], True, False, 2),
    ]
    pending = dict(candidates)
    choices = []
    while pending:
        # The bit with the fewest places left takes its best one first
        best = None
        for bit, found in pending.items():
            feasible = []
            for node, other, loads in found:
                path, required = path_timing(node, loads)
                for name, cells in plan.free.items():
                    for label, kinds, needs_complement, needs_other, penalty in options:
                        if needs_other and other is None or any(kind not in cells for kind in kinds):
                            continue
                        if needs_complement and "mig_n" not in local.get(name, {}) and "inverter0" not in cells:
                            continue
                        distance = plan.distance(plan.at(node), plan.places[cells[kinds[0]]])
                        if distance > (CRC_REACH if strong(design, node) else WEAK_REACH):
                            continue
                        # The data path through the net takes the gate and the wire out and back
                        added = GATE_DELAY[len(kinds)] + WIRE_DELAY * distance
                        if path - added - WIRE_DELAY * distance < SLACK_FLOOR or \
                                required - added - MIG_ARRIVAL < SLACK_FLOOR:
                            continue
                        cost = distance + penalty
                        if loads is not None or node not in finished[bit]:
                            cost += EARLY_NET
                        feasible.append((cost, bit, node, other, loads, name, label, kinds, needs_complement))
            if not feasible:
                sys.exit(f"metal_eco_nets: no spare group left for CRC bit {bit}")
            groups_left = len({option[5] for option in feasible})
            choice = min(feasible, key=lambda option: option[0])
            if best is None or (groups_left, choice[0]) < best[0]:
                best = ((groups_left, choice[0]), choice)
        cost, bit, node, other, loads, name, label, kinds, needs_complement = best[1]
        del pending[bit]
        drivers = local.setdefault(name, {"mig": "eco_mig_req_a"})
        if needs_complement and "mig_n" not in drivers:
            instance, kind = plan.take(["inverter0"], plan.places[plan.free[name]["inverter0"]],
                                       "mig_req complement for the CRC inversions", name)
            drivers["mig_n"] = f"eco_mig_req_n_{name}"
            plan.drive(instance, "Y", drivers["mig_n"])
            plan.pin(instance, "A", drivers["mig"])
        cells = [plan.take([kind], plan.at(node), f"CRC bit {bit} inversion", name)[0] for kind in kinds]
        choices.append((bit, node, other, loads, label, cells, dict(drivers)))
        print(f"eco: CRC bit {bit}: {node}{' and ' + other if other else ''} -> {', '.join(cells)} ({label}), "
              f"{cost:.1f} um")

    for bit, node, other, loads, label, cells, drivers in sorted(choices):
        inverted_node = f"eco_crc_{bit}"
        mig_local = drivers["mig"]
        mig_n_local = drivers.get("mig_n")
        if loads:
            for instance, pin in loads:
                plan.pin(instance, pin, inverted_node)
            plan.changed.add(node)
        else:
            plan.move_loads(node, inverted_node)
        gate = cells[0]
        plan.drive(gate, "Y", inverted_node)
        if label == "xor2":
            pins = (("A", node), ("B", mig_local))
        elif label == "aoi22_alone":
            pins = (("A1", node), ("A2", mig_local), ("B1", other), ("B2", mig_n_local))
        elif label == "oai22_alone":
            pins = (("A1", node), ("A2", mig_n_local), ("B1", other), ("B2", mig_local))
        elif label == "ao22_alone":
            pins = (("A1", node), ("A2", mig_n_local), ("B1", other), ("B2", mig_local))
        elif label == "aoi22_nor2":
            # ~(a & m | ~(a | m)) = a ^ m
            inner = f"eco_crc_{bit}_nor"
            plan.drive(cells[1], "Y", inner)
            plan.pin(cells[1], "A", node)
            plan.pin(cells[1], "B", mig_local)
            pins = (("A1", node), ("A2", mig_local), ("B1", inner), ("B2", inner))
        elif label == "oai22_nand2":
            # ~((a | ~m) & ~(a & ~m)) = a ^ m
            inner = f"eco_crc_{bit}_nand"
            plan.drive(cells[1], "Y", inner)
            plan.pin(cells[1], "A", node)
            plan.pin(cells[1], "B", mig_n_local)
            pins = (("A1", node), ("A2", mig_n_local), ("B1", inner), ("B2", inner))
        else:
            inner = f"eco_crc_{bit}_n"
            plan.drive(cells[1], "Y", inner)
            plan.pin(cells[1], "A", node)
            pins = (("A1", node), ("A2", mig_n_local), ("B1", inner), ("B2", mig_local))
        for pin, source in pins:
            plan.pin(gate, pin, source)

    # Scan: each used flop joins the nearest chain of clk flops ahead of a flop of its own clock leaf
    plan.comment("scan")
    chains = read_scan_order(arguments.scan_order)
    lengths = {chain: len(entries) for chain, entries in chains.items()}
    inserted = []
    for instance, function in [used for used in plan.used if used[0].endswith("_flop")]:
        clock = design.cells[instance][1]["CLK"][0]
        best = None
        for chain, entries in chains.items():
            for position in range(1, len(entries)):
                previous, before_clock = entries[position - 1]
                following, clock_name = entries[position]
                if clock_name != "clk" or before_clock != "clk" or SPARE.match(following) or SPARE.match(previous):
                    continue
                cost = plan.distance(places[instance], places[following])
                cost += 0 if design.cells[following][1]["CLK"][0] == clock else 40
                cost += 10 * (lengths[chain] - min(lengths.values()))
                if best is None or cost < best[0]:
                    best = (cost, chain, position, following)
        cost, chain, position, following = best
        shift_in = design.cells[following][1]["SI"][0]
        plan.pin(instance, "SI", shift_in)
        plan.pin(instance, "SE", design.cells[following][1]["SE"][0])
        qn = [line for line in plan.lines if line.startswith(f"eco_drive {{{instance}}} QN ")][0].split()[-1].strip("{}")
        if design.cells[following][1]["CLK"][0] != clock:
            # The next flop is on another clock branch: a spare buffer delays the new shift path for hold at FF
            delay, kind = plan.take(["buffer", "inverter1"], places[following], f"scan hold delay into {following}")
            if kind != "buffer":
                sys.exit(f"metal_eco_nets: no spare buffer near {following} for the scan path")
            plan.drive(delay, "Y", f"eco_scan_{instance}")
            plan.pin(delay, "A", qn)
            qn = f"eco_scan_{instance}"
        plan.pin(following, "SI", qn)
        plan.changed.add(shift_in)
        chains[chain].insert(position, (instance, "clk"))
        lengths[chain] += 1
        inserted.append((instance, chain, position, following))
        print(f"eco: scan {instance} joins chain {chain} at position {position}, ahead of {following}")

    # mig_req tree
    # The buffer beside the register drives its own group's loads and up to FANOUT groups' buffers; each such
    # group buffer drives its group's loads and up to FANOUT more group buffers, so every load is at most three
    # buffers from the register. A group without a free buffer hangs its loads on the nearest buffer with room.
    trunk = "eco_mig_req_a"
    sinks = {}
    for index, line in enumerate(plan.lines):
        if line.startswith("eco_pin ") and line.endswith(f"{{{trunk}}}"):
            instance = line.split()[1].strip("{}")
            sinks.setdefault(instance[len("spare_"):].rsplit("_", 1)[0] if SPARE.match(instance) else instance,
                             []).append(index)
    hubs = {group: (buffer, trunk, 0)}
    children = {group: 0}
    order = sorted((name for name in sinks if name != group and "buffer" in plan.free.get(name, {})),
                   key=lambda name: plan.distance(plan.places[plan.free[name]["buffer"]], places[buffer]))
    for name in order:
        instance, kind = plan.take(["buffer"], places[buffer], "mig_req buffer", name)
        parent = min((plan.distance(places[hubs[hub][0]], places[instance]) + TREE_LEVEL * hubs[hub][2], hub)
                     for hub in hubs if children[hub] < FANOUT and hubs[hub][2] < 2)[1]
        children[parent] += 1
        net = f"eco_mig_req_{name}"
        plan.drive(instance, "Y", net)
        plan.pin(instance, "A", hubs[parent][1])
        hubs[name] = (instance, net, hubs[parent][2] + 1)
        children[name] = 0
    for name, indices in sinks.items():
        if name in hubs:
            net = hubs[name][1]
        else:
            point = places[plan.lines[indices[0]].split()[1].strip("{}")]
            net = hubs[min(hubs, key=lambda hub: plan.distance(places[hubs[hub][0]], point))][1]
        for index in indices:
            plan.lines[index] = plan.lines[index].replace(f"{{{trunk}}}", f"{{{net}}}")
    for name, (instance, net, level) in sorted(hubs.items()):
        print(f"eco: mig_req tree {instance} at level {level}, {len(sinks.get(name, []))} loads of its group "
              f"and {children[name]} buffers")

    with open(arguments.output, "w") as file:
        file.write("# Generated by flow/metal_eco_nets.py from the grade's routed netlist; not edited by hand\n")
        file.write("\n".join(plan.lines) + "\n")
        file.write(f"set eco_changed_nets {{{' '.join('{' + net + '}' for net in sorted(plan.changed))}}}\n")
    with open(arguments.used, "w") as file:
        file.write("name\tfunction\n")
        for instance, function in sorted(plan.used):
            file.write(f"{instance}\t{function}\n")
    with open(arguments.output.replace(".tcl", "_scan_order.txt"), "w") as file:
        file.write("chain\tposition\tinstance\tclock\n")
        for chain in sorted(chains):
            for position, (instance, clock) in enumerate(chains[chain]):
                file.write(f"{chain}\t{position}\t{instance}\t{clock}\n")
    groups = sorted({SPARE.match(name).group(1) + "_" + SPARE.match(name).group(2) for name, f in plan.used})
    print(f"eco: {len(plan.used)} spare cells used in {len(groups)} groups, "
          f"{sum(len(cells) for cells in plan.free.values())} left; {len(plan.changed)} nets change their pins")


if __name__ == "__main__":
    main()
