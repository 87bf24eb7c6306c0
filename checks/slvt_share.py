#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py  share of SLVT standard cells in a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 32.0
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO = re.compile(r"^fakeram\w*$")

# Taps, fillers and decaps carry no logic and are left out of both counts
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify"}


class ReadError(Exception):
    pass


def masters_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    if not modules:
        raise ReadError("no module in the netlist")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
        if not match or match.group(1) in VERILOG_WORDS:
            continue
        masters.append(match.group(1))
    unknown = sorted({name for name in masters
                      if name not in modules and not STANDARD_CELL.match(name) and not MACRO.match(name)})
    if unknown:
        raise ReadError(f"instances of unknown cells: {', '.join(unknown[:5])}")
    return [name for name in masters if name not in modules]


def masters_of_def(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReadError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ReadError(f"COMPONENTS says {section.group(1)}, {len(masters)} were read")
    unknown = sorted({name for name in masters if not STANDARD_CELL.match(name) and not MACRO.match(name)})
    if unknown:
        raise ReadError(f"components of unknown cells: {', '.join(unknown[:5])}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest share in percent")
    args = parser.parse_args()
    try:
        text = Path(args.design).read_text()
        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
        masters = masters_of_def(text) if is_def else masters_of_verilog(text)
    except (OSError, UnicodeDecodeError, ReadError) as error:
        print(f"slvt_share: {args.design}: {error}")
        return 2

    logic = [name for name in masters if STANDARD_CELL.match(name) and not PHYSICAL.match(name)]
    if not logic:
        print(f"slvt_share: {args.design}: no standard cell found")
        return 2
    slvt = sum(1 for name in logic if name.endswith("_SL"))
    share = 100.0 * slvt / len(logic)
    flavours = {flavour: sum(1 for name in logic if name.rsplit("_", 1)[1] == flavour) for flavour in ("L", "R", "SL", "SRAM")}
    physical = sum(1 for name in masters if PHYSICAL.match(name))
    print(f"slvt_share: {len(logic)} standard cells ({', '.join(f'{key} {value}' for key, value in flavours.items())}), "
          f"{physical} tap, filler and decap cells left out")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"slvt_share: FAIL, {share:.2f}% is over {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    status = main()
    print("1 passed, 0 failed" if status == 0 else "0 passed, 1 failed")
    sys.exit(status)
