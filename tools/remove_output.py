#!/usr/bin/env python3
"""Copy of a flat netlist in which one output port of the top becomes an inner wire."""
import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()

header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\);)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"module {top} not found in {source}")
ports = [name.strip() for name in match.group(2).split(",")]
if port not in ports:
    sys.exit(f"port {port} not found on {top}")
ports.remove(port)
text = text[:match.start(2)] + ",\n    ".join(ports) + text[match.end(2):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
text, count = declaration.subn(r"\1wire\2", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port}")

open(target, "w").write(text)
