# ------------------------------------------------------------------
# eco_except.py  frozen exceptions against the ECO's own reports
# ------------------------------------------------------------------

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="compare [frozen] except with the cells the ECO added and removed")
    parser.add_argument("--config", required=True)
    parser.add_argument("--derive", required=True, help="report of the patch derivation")
    parser.add_argument("--spares", required=True, help="report of the spare stage")
    parser.add_argument("--damaged", action="store_true", help="drop one name from the list, which must fail")
    args = parser.parse_args()

    listed = set(tomllib.load(open(args.config, "rb"))["frozen"]["except"])
    text = open(args.derive).read()
    registers = re.search(r"^new registers\s+(\d+)\n((?:    .*\n)*)", text, re.M)
    swept = re.search(r"^cells swept\s+(\d+)\n((?:    .*\n)*)", text, re.M)
    if not registers or not swept:
        sys.exit("FAIL the derivation report has no list of new registers or swept cells")
    expected = {line.split()[0] for line in registers.group(2).splitlines()}
    expected |= {line.strip() for line in swept.group(2).splitlines()}
    if len(expected) != int(registers.group(1)) + int(swept.group(1)):
        sys.exit("FAIL the derivation report's counts do not match its lists")
    # Spare flops are excepted by one pattern, which must name flops that
    # the spare stage placed
    flops = re.search(r"^total\s.*?(\d+)\s+\d+\s*$", open(args.spares).read(), re.M)
    header = re.search(r"^group\s.*$", open(args.spares).read(), re.M)
    if not flops or not header or header.group().split()[-2] != "flop":
        sys.exit("FAIL the spare report has no total of spare flops")
    patterns = {name for name in listed if "*" in name}
    if patterns != {"spare_g*_flop_*"} or int(flops.group(1)) == 0:
        print(f"FAIL the spare flops are excepted as {sorted(patterns)}, with {flops.group(1)} placed")
        listed -= patterns
        patterns = set()
    listed -= patterns
    if args.damaged:
        listed.discard(sorted(listed)[0])

    failures = [f"FAIL {name} is removed or added by the patch but not excepted" for name in sorted(expected - listed)]
    failures += [f"FAIL {name} is excepted but the patch neither removes nor adds it" for name in sorted(listed - expected)]
    for failure in failures:
        print(failure)
    print(f"frozen exceptions: {len(listed)} listed, {len(expected)} from the patch, "
          f"and the {flops.group(1)} spare flops by pattern")
    if args.damaged:
        if not failures:
            sys.exit("FAIL the comparison passed a list with a name taken out")
        print("the comparison failed on the shortened list, as it must")
        return 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
