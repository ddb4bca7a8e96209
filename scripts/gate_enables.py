#!/usr/bin/env python3
# Proof copy of RTL with every clock gate read as a load enable
import argparse
import os
import re
import sys

GATE_MODULE = "ackgen_clock_gate"
GATE_PORTS = ("clk", "enable", "test_enable", "gclk")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


class TransformError(Exception):
    pass


def mask(text):
    # Comments and strings become blanks of the same length, so that offsets hold in both copies.
    out = list(text)
    i = 0
    n = len(text)
    while i < n:
        if text.startswith("//", i):
            j = text.find("\n", i)
            j = n if j < 0 else j
        elif text.startswith("/*", i):
            j = text.find("*/", i + 2)
            if j < 0:
                raise TransformError("unterminated block comment")
            j += 2
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            j += 1
        else:
            i += 1
            continue
        for k in range(i, min(j, n)):
            if out[k] != "\n":
                out[k] = " "
        i = j
    return "".join(out)


def line_of(text, pos):
    return text.count("\n", 0, pos) + 1


def closing_paren(masked, start):
    depth = 0
    for i in range(start, len(masked)):
        if masked[i] == "(":
            depth += 1
        elif masked[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    raise TransformError(f"unbalanced parenthesis at line {line_of(masked, start)}")


def split_top(masked, start, end):
    # Top-level comma-separated spans of masked[start:end], as offsets
    spans = []
    depth = 0
    first = start
    for i in range(start, end):
        if masked[i] in "([{":
            depth += 1
        elif masked[i] in ")]}":
            depth -= 1
        elif masked[i] == "," and depth == 0:
            spans.append((first, i))
            first = i + 1
    spans.append((first, end))
    return spans


def block_depth_change(masked, start, end):
    # Net begin/end balance of a span, and its lowest point.
    depth = 0
    lowest = 0
    for token in re.finditer(r"\b(begin|end)\b", masked[start:end]):
        depth += 1 if token.group(1) == "begin" else -1
        lowest = min(lowest, depth)
    return depth, lowest


def parse_gates(text, masked):
    gates = []
    for found in re.finditer(r"\b" + GATE_MODULE + r"\b", masked):
        before = masked[max(0, found.start() - 40):found.start()]
        if re.search(r"\bmodule\s+$", before):
            continue
        line = line_of(text, found.start())
        head = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(").match(masked, found.end())
        if not head:
            raise TransformError(f"line {line}: {GATE_MODULE} instance without a plain name and port list "
                                 "(parameters and instance arrays are not handled)")
        name = head.group(1)
        open_paren = head.end() - 1
        close_paren = closing_paren(masked, open_paren)
        tail = re.compile(r"\s*;").match(masked, close_paren + 1)
        if not tail:
            raise TransformError(f"line {line}: instance {name} does not end with ';'")
        ports = {}
        for first, last in split_top(masked, open_paren + 1, close_paren):
            port = re.compile(r"\s*\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*\Z", re.S).match(masked[:last], first)
            if not port:
                raise TransformError(f"line {line}: instance {name} has a connection that is not '.port (net)': "
                                     f"{' '.join(text[first:last].split())!r}")
            if port.group(1) not in GATE_PORTS or port.group(1) in ports:
                raise TransformError(f"line {line}: instance {name} has an unknown or repeated port "
                                     f"{port.group(1)}")
            expression = " ".join(masked[port.start(2):port.end(2)].split())
            if not expression:
                raise TransformError(f"line {line}: instance {name} leaves port {port.group(1)} open")
            ports[port.group(1)] = expression
        missing = [port for port in GATE_PORTS if port not in ports]
        if missing:
            raise TransformError(f"line {line}: instance {name} does not connect {', '.join(missing)}")
        for port in ("clk", "gclk"):
            if not IDENTIFIER.match(ports[port]):
                raise TransformError(f"line {line}: instance {name} port {port} is not a plain net: {ports[port]}")
        gates.append({"name": name, "line": line, "start": found.start(), "end": tail.end(), **ports})
    return gates


def transform(text):
    masked = mask(text)
    gates = parse_gates(text, masked)
    nets = [gate["gclk"] for gate in gates]
    for net in set(nets):
        if nets.count(net) > 1:
            raise TransformError(f"gated clock {net} is driven by more than one gate")
    for gate in gates:
        if gate["clk"] in nets:
            raise TransformError(f"line {gate['line']}: gate {gate['name']} is clocked by gated clock {gate['clk']}")

    edits = []
    report = []
    for gate in gates:
        net = gate["gclk"]
        blocks = 0
        for use in re.finditer(r"(?<![A-Za-z0-9_$])" + re.escape(net) + r"(?![A-Za-z0-9_$])", masked):
            line = line_of(text, use.start())
            if gate["start"] <= use.start() < gate["end"]:
                continue

            # declaration alone on its line
            line_start = masked.rfind("\n", 0, use.start()) + 1
            declaration = re.fullmatch(r"[ \t]*(logic|wire)[ \t]+", masked[line_start:use.start()])
            after = re.compile(r"[ \t]*;[ \t]*(\n|\Z)").match(masked, use.end())
            if declaration and after:
                edits.append((line_start, after.end(), ""))
                continue

            event = re.search(r"\balways_ff\s*@\s*\(\s*posedge\s+\Z", masked[max(0, use.start() - 200):use.start()])
            opening = re.compile(r"\s*\)\s*begin\b(\s*:\s*[A-Za-z_][A-Za-z0-9_$]*)?").match(masked, use.end())
            if not event:
                raise TransformError(f"line {line}: gated clock {net} is used other than as always_ff @(posedge {net})")
            if not re.compile(r"\s*\)").match(masked, use.end()):
                raise TransformError(f"line {line}: always_ff on {net} has an event control other than "
                                     f"@(posedge {net})")
            if not opening:
                raise TransformError(f"line {line}: always_ff @(posedge {net}) has no begin/end block")
            body_start = opening.end()
            depth = 1
            for token in re.finditer(r"\b(begin|end)\b", masked[body_start:]):
                depth += 1 if token.group(1) == "begin" else -1
                if depth == 0:
                    body_end = body_start + token.start()
                    break
            else:
                raise TransformError(f"line {line}: always_ff @(posedge {net}) has no matching end")

            # The enable is written in the gate's scope, so the block must sit in that same scope.
            first, last = sorted((gate["start"], use.start()))
            depth_change, lowest = block_depth_change(masked, first, last)
            if depth_change != 0 or lowest < 0:
                raise TransformError(f"line {line}: always_ff @(posedge {net}) is not in the scope of gate "
                                     f"{gate['name']} (line {gate['line']})")

            indent = re.search(r"[ \t]*$", text[:body_end]).group(0)
            condition = f"({gate['enable']}) | ({gate['test_enable']})"
            edits.append((use.start(), use.end(), gate["clk"]))
            edits.append((body_start, body_start, f"\n{indent}  if ({condition}) begin"))
            edits.append((body_end, body_end, f"  end\n{indent}"))
            blocks += 1
        if blocks == 0:
            raise TransformError(f"line {gate['line']}: gate {gate['name']} clocks no always_ff block")

        # instance with the blank line after it
        end = gate["end"]
        trailing = re.compile(r"[ \t]*\n([ \t]*\n)?").match(text, end)
        start = text.rfind("\n", 0, gate["start"]) + 1
        if text[start:gate["start"]].strip():
            start = gate["start"]
        edits.append((start, trailing.end() if trailing else end, ""))
        report.append(f"{gate['name']}: {net} -> {gate['clk']} with load enable {condition}, {blocks} block(s)")

    edits.sort(key=lambda edit: (edit[0], edit[1]))
    for (start_a, end_a, _), (start_b, end_b, _) in zip(edits, edits[1:]):
        if start_b < end_a:
            raise TransformError(f"overlapping edits at line {line_of(text, start_b)}")
    for start, end, replacement in reversed(edits):
        text = text[:start] + replacement + text[end:]
    return text, report


def defines_gate(masked):
    return re.search(r"\bmodule\s+" + GATE_MODULE + r"\b", masked) is not None


def main():
    parser = argparse.ArgumentParser(description="Write a copy of RTL files with every clock gate read as a "
                                     "load enable.")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--out", required=True, help="folder for the copies and the file list files.f")
    parser.add_argument("--cell", default="ICGx1_ASAP7_75t_L", help="kit clock-gating cell inside the wrapper")
    args = parser.parse_args()

    names = [os.path.basename(path) for path in args.files]
    if len(set(names)) != len(names):
        sys.exit("gate-enables: FAIL two input files share a name")
    os.makedirs(args.out, exist_ok=True)
    listed = []
    gates = 0
    for path, name in zip(args.files, names):
        try:
            with open(path) as handle:
                text = handle.read()
            masked = mask(text)
            if defines_gate(masked):
                # The wrapper is left out, so that a gate the transform missed cannot elaborate.
                print(f"gate-enables: {path}: gate definition left out")
                continue
            if re.search(r"\b" + re.escape(args.cell) + r"\b", masked):
                raise TransformError(f"instantiates {args.cell} outside the gate wrapper")
            result, report = transform(text)
            if re.search(r"\b" + GATE_MODULE + r"\b", mask(result)):
                raise TransformError(f"a {GATE_MODULE} instance is left after the transform")
        except (OSError, TransformError) as error:
            print(f"gate-enables: FAIL {path}: {error}", file=sys.stderr)
            sys.exit(1)
        for line in report:
            print(f"gate-enables: {path}: {line}")
        gates += len(report)
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(result)
        listed.append(os.path.abspath(os.path.join(args.out, name)))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    print(f"gate-enables: {gates} gate(s) read as load enables in {len(listed)} file(s)")


if __name__ == "__main__":
    main()
