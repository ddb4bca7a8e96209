#!/usr/bin/env python3
"""Compare the footprint and pins of one macro in two abstract LEFs."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

MACRO_ITEMS = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY")
SHOWN_LINES = 20


class Unreadable(Exception):
    pass


def number(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise Unreadable(f"number expected, found '{token}'")
    if not value.is_finite():
        raise Unreadable(f"number expected, found '{token}'")
    return format(value.normalize(), "f")


def tokens_of(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    words = []
    for line in text.splitlines():
        words += line.split("#", 1)[0].replace(";", " ; ").split()
    return words


class Reader:
    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise Unreadable(f"{self.path}: file ends inside the macro")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self):
        # The rest of a statement up to its semicolon
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def shape(self, kind):
        words = self.statement()
        mask = []
        if words[:1] == ["MASK"]:
            mask, words = ["MASK", number(words[1])], words[2:]
        if kind == "VIA":
            if len(words) != 3:
                raise Unreadable(f"{self.path}: VIA needs x y name, found {' '.join(words)}")
            return " ".join([kind] + mask + [number(words[0]), number(words[1]), words[2]])
        if (kind == "RECT" and len(words) != 4) or (kind == "POLYGON" and (len(words) < 6 or len(words) % 2)):
            raise Unreadable(f"{self.path}: {kind} with {len(words)} numbers")
        return " ".join([kind] + mask + [number(word) for word in words])

    def port(self, pin):
        shapes = []
        layer = None
        while (word := self.next()) != "END":
            if word == "LAYER":
                layer = " ".join(self.statement())
            elif word in ("RECT", "POLYGON", "VIA"):
                if layer is None and word != "VIA":
                    raise Unreadable(f"{self.path}: pin {pin} has a {word} before any LAYER")
                shapes.append(f"{layer if word != 'VIA' else '-'} {self.shape(word)}")
            else:
                raise Unreadable(f"{self.path}: pin {pin} has '{word}' in a PORT")
        return tuple(sorted(shapes))

    def pin(self, name):
        pin = {"DIRECTION": None, "USE": None, "ports": []}
        while True:
            word = self.next()
            if word in ("DIRECTION", "USE"):
                pin[word] = " ".join(self.statement())
            elif word == "PORT":
                pin["ports"].append(self.port(name))
            elif word == "END":
                if self.next() != name:
                    raise Unreadable(f"{self.path}: pin {name} is not closed by END {name}")
                pin["ports"].sort()
                return pin
            else:
                raise Unreadable(f"{self.path}: pin {name} has '{word}', which is not read")

    def skip_obstructions(self):
        while (word := self.next()) != "END":
            if word not in ("LAYER", "RECT", "POLYGON", "VIA"):
                raise Unreadable(f"{self.path}: '{word}' in OBS")
            self.statement()

    def macro(self, name):
        while self.position < len(self.words):
            if self.words[self.position] == "MACRO" and self.words[self.position + 1:self.position + 2] == [name]:
                break
            self.position += 1
        else:
            raise Unreadable(f"{self.path}: no MACRO {name}")
        self.position += 2

        items = {}
        pins = {}
        while True:
            word = self.next()
            if word == "PIN":
                pin = self.next()
                if pin in pins:
                    raise Unreadable(f"{self.path}: pin {pin} appears twice")
                pins[pin] = self.pin(pin)
            elif word == "OBS":
                self.skip_obstructions()
            elif word == "END":
                if self.next() != name:
                    raise Unreadable(f"{self.path}: macro {name} is not closed by END {name}")
                break
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise Unreadable(f"{self.path}: SIZE {' '.join(words)}")
                items[word] = f"{number(words[0])} BY {number(words[2])}"
            elif word == "ORIGIN":
                items[word] = " ".join(number(token) for token in self.statement())
            elif word in MACRO_ITEMS:
                items[word] = " ".join(self.statement())
            else:
                self.statement()
        if "SIZE" not in items:
            raise Unreadable(f"{self.path}: macro {name} has no SIZE")
        return items, pins


def read_macro(path, name):
    return Reader(tokens_of(path), path).macro(name)


def differences(reference, candidate):
    reference_items, reference_pins = reference
    candidate_items, candidate_pins = candidate
    found = []

    for item in MACRO_ITEMS:
        if reference_items.get(item) != candidate_items.get(item):
            found.append(f"{item}: {reference_items.get(item, 'none')} in reference, "
                         f"{candidate_items.get(item, 'none')} in candidate")

    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            found.append(f"pin {name}: missing from candidate")
            continue
        if name not in reference_pins:
            found.append(f"pin {name}: not in reference")
            continue
        old, new = reference_pins[name], candidate_pins[name]
        for item in ("DIRECTION", "USE"):
            if old[item] != new[item]:
                found.append(f"pin {name}: {item} {old[item]} in reference, {new[item]} in candidate")
        if old["ports"] != new["ports"]:
            old_shapes = [shape for port in old["ports"] for shape in port]
            new_shapes = [shape for port in new["ports"] for shape in port]
            gone = [shape for shape in old_shapes if shape not in new_shapes]
            added = [shape for shape in new_shapes if shape not in old_shapes]
            if gone or added:
                found.append(f"pin {name}: reference {gone[0] if gone else 'same'}, "
                             f"candidate {added[0] if added else 'same'} ({len(gone)} gone, {len(added)} added)")
            else:
                found.append(f"pin {name}: same shapes grouped into other ports")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    try:
        reference = read_macro(arguments.reference, arguments.macro)
        candidate = read_macro(arguments.candidate, arguments.macro)
    except Unreadable as error:
        print(f"check handoff-lef: FAIL cannot read {error}")
        return 1

    found = differences(reference, candidate)
    for line in found[:SHOWN_LINES]:
        print(f"  {line}")
    if len(found) > SHOWN_LINES:
        print(f"  ... {len(found) - SHOWN_LINES} more")
    if found:
        noun = "difference" if len(found) == 1 else "differences"
        print(f"check handoff-lef: FAIL {len(found)} {noun} from {arguments.reference} (OBS not compared)")
        return 1

    width, height = reference[0]["SIZE"].split(" BY ")
    print(f"check handoff-lef: PASS {len(reference[1])} pins, footprint {width} x {height} um equal to "
          f"{arguments.reference} (OBS not compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
