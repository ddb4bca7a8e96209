"""Spare cells that a metal-only change puts to use, read from its list."""

import re
from pathlib import Path

SPARE = re.compile(r"spare_\d+_\d+_\w+")
HEADER = "name\tfunction"


class SparesUsedError(Exception):
    pass


def read_spares_used(path):
    """Function of each listed spare cell by name. No path means no spare is used."""
    if not path:
        return {}
    try:
        lines = Path(path).read_text().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise SparesUsedError(f"used spares: {error}") from error
    if lines[0] != HEADER:
        raise SparesUsedError(f"{path}: header is not 'name<TAB>function'")
    used = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1].strip():
            raise SparesUsedError(f"{path}:{number}: expected a name and a function, tab-separated")
        name, function = fields
        if not SPARE.fullmatch(name):
            raise SparesUsedError(f"{path}:{number}: {name} is not a spare cell name")
        if name in used:
            raise SparesUsedError(f"{path}:{number}: {name} is listed twice")
        used[name] = function
    return used
