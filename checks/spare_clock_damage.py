#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_clock_damage.py  spare flop clock moved off its tie
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def damage_def(text, flop, net):
    pin = f"( {flop} CLK )"
    tied = re.search(rf"^\s*- (spare_\w+_high) [^;]*?{re.escape(pin)}", text, re.M)
    if not tied:
        raise SystemExit(f"the DEF has no tie net with {pin}")
    text = text[:tied.start()] + text[tied.start():].replace(pin + " ", "", 1)
    if not net:
        return text
    target = re.search(rf"^\s*- {re.escape(net)} ", text, re.M)
    if not target:
        raise SystemExit(f"the DEF has no net {net}")
    return text[:target.end()] + pin + " " + text[target.end():]


def damage_verilog(text, flop, net):
    match = re.search(rf"\b{re.escape(flop)} \(\.CLK\((spare_\w+_high)\)", text)
    if not match:
        raise SystemExit(f"the netlist has no {flop} with its clock tied")
    return text[:match.start(1)] + net + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Copy of a DEF or netlist with one spare flop's clock on a net.")
    parser.add_argument("source")
    parser.add_argument("--flop", default="spare_g00_flop_0")
    parser.add_argument("--net", default="", help="net that takes the clock pin; left open without one")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.source).read_text()
    damaged = damage_def(text, args.flop, args.net) if args.source.endswith(".def") else \
        damage_verilog(text, args.flop, args.net)
    Path(args.out).write_text(damaged)
    print(f"{args.out}: {args.flop}/CLK moved onto {args.net or 'no net'}")


if __name__ == "__main__":
    sys.exit(main())
