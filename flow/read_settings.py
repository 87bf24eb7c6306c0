# ------------------------------------------------------------------
# read_settings.py  reads the flow's Tcl settings files
# ------------------------------------------------------------------

import re

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$")


def read(*paths):
    """Values of the files in order, a later file's value replacing an earlier one."""
    values = {}
    for path in paths:
        for number, line in enumerate(open(path), 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = SET_LINE.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: not a plain 'set name value' line: {line.rstrip()}")
            name, value = match.groups()
            if value.startswith("{"):
                value = value[1:-1]
            values[name] = value
    return values


def number(values, name):
    return float(values[name])


def words(values, name):
    return values[name].split()
