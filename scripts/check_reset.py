#!/usr/bin/env python3
"""Four-state reset simulation of ackgen: no control output may be unknown after reset."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_scan import ScanError, kit_models

BENCH = Path(__file__).with_name("reset_tb.sv")
PHYSICAL = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", re.M)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("name", help="name of the check, such as reset-rtl")
parser.add_argument("sources", nargs="+", help="design files and macro models")
parser.add_argument("--simulate", required=True, help="command that runs FILE_LIST TOP")
parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
log_path = work / "reset.log"


def cannot_run(message):
    print(f"  {arguments.name}: {message}")
    print(f"check {arguments.name}: FAIL cannot run 0")
    sys.exit(1)


# File list
# Taps and fillers have no pins and some have no model, so they get empty modules.
try:
    cells, defined = kit_models(arguments.cells, work)
    physical = set()
    for source in arguments.sources:
        physical |= set(PHYSICAL.findall(Path(source).read_text()))
except (ScanError, OSError) as error:
    cannot_run(str(error))
with cells.open("a") as stubs:
    for cell in sorted(physical - defined):
        stubs.write(f"\nmodule {cell};\nendmodule\n")
files = [cells] + [Path(source).resolve() for source in arguments.sources] + [BENCH.resolve()]
file_list = work / "files.f"
file_list.write_text("".join(f"{path}\n" for path in files))

# Simulation
try:
    result = subprocess.run([*arguments.simulate.split(), str(file_list), "reset_tb"], cwd=work,
                            capture_output=True, text=True, timeout=1800)
except (OSError, subprocess.TimeoutExpired) as error:
    cannot_run(str(error))
log = result.stdout + result.stderr
log_path.write_text(log)

count = re.search(r"^RESET UNKNOWN_SAMPLES (\d+)$", log, re.M)
if result.returncode != 0 or not count:
    cannot_run(f"the simulation ended with status {result.returncode} and no count, see {log_path}")
for line in re.findall(r"^RESET (?!UNKNOWN_SAMPLES).*$", log, re.M)[:11]:
    print(f"  {arguments.name}: {line[6:]}")
unknown = int(count[1])
print(f"check {arguments.name}: {'PASS' if unknown == 0 else 'FAIL'} {unknown} 0")
sys.exit(1 if unknown else 0)
