#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_guard.py  hand-off port guard against a second timer
# ------------------------------------------------------------------

import argparse
import re
import sys

from handoff_check import ReadError, read_port_slacks, read_text

TOLERANCE = 0.001
KINDS = (("input", "setup"), ("output", "setup"), ("input", "hold"), ("output", "hold"))


def read_slacks(path):
    """Database, reference pin with its early and late arrival, and the slack of each (port, direction, check)."""
    database, slacks = read_port_slacks(path)
    reference = re.search(r"^# Reference pin of \S+: (\S+) early (\S+) late (\S+)$", read_text(path), re.M)
    if not reference:
        raise ReadError(f"{path} names no reference pin")
    pin, early, late = reference.group(1), float(reference.group(2)), float(reference.group(3))
    return database, (pin, early, late), slacks


def written_guard(path):
    """Guard and reference register stated in the header of a stand-alone file."""
    text = read_text(path)
    guard = re.search(r"^# Every max port delay is ([\d.]+) ps longer", text, re.M)
    reference = re.search(r"^#\s+Reference pin of \S+: (\S+)$", text, re.M)
    if not guard or not reference:
        raise ReadError(f"{path} states no guard or reference pin")
    return float(guard.group(1)), reference.group(1)


def main():
    parser = argparse.ArgumentParser(description="Hold the guard of a hand-off constraint file to the difference "
                                                 "that a second timer reads against the committed constraints.")
    parser.add_argument("--committed", required=True, help="port slacks of the committed constraints")
    parser.add_argument("--handoff", required=True, help="port slacks of the stand-alone file")
    parser.add_argument("--sdc", required=True, help="the stand-alone file, for the guard it was written with")
    parser.add_argument("--guard", type=float, required=True, help="guard of the settings, ps")
    parser.add_argument("--title", required=True, help="mode and corner, for the report")
    parser.add_argument("--covers", nargs="*", default=[],
                        help="stand-alone files of the other modes at this corner, which must take the same "
                             "reference register and guard")
    arguments = parser.parse_args()

    failures = []
    try:
        committed_database, committed_pin, committed = read_slacks(arguments.committed)
        handoff_database, handoff_pin, handoff = read_slacks(arguments.handoff)
        guard, reference = written_guard(arguments.sdc)
        covered = {path: written_guard(path) for path in arguments.covers}
    except ReadError as error:
        print(f"handoff_guard: {error}")
        print("0 passed, 1 failed")
        return 2

    if abs(guard - arguments.guard) > TOLERANCE:
        failures.append(f"{arguments.sdc} was written with a guard of {guard:g} ps, not {arguments.guard:g} ps")
    if reference != handoff_pin[0]:
        failures.append(f"the stand-alone timing took {handoff_pin[0]}, not the file's reference {reference}")
    for path, (other_guard, other_reference) in covered.items():
        if (other_guard, other_reference) != (guard, reference):
            failures.append(f"{path} takes {other_reference} with a guard of {other_guard:g} ps, not the measured "
                            f"{reference} with {guard:g} ps")
        else:
            print(f"# {path} takes the same reference register and guard, and is covered")
    if committed_database != handoff_database:
        failures.append("the two timings read different layouts")
    unmatched = sorted(" ".join(key) for key in set(committed) ^ set(handoff))
    if unmatched:
        failures.append(f"ports timed by one file and not by the other: {', '.join(unmatched[:6])}")

    for label, (pin, early, late) in (("committed", committed_pin), ("stand-alone", handoff_pin)):
        print(f"# reference of the {label:<11} constraints  {pin}  early {early:.3f}  late {late:.3f}")
    print(f"# late arrival difference {handoff_pin[2] - committed_pin[2]:+.3f} ps, "
          f"early {handoff_pin[1] - committed_pin[1]:+.3f} ps")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'ports':<8} {'committed':>10} {'stand-alone':>12} "
          f"{'difference':>11} {'guard':>6}  port")

    # The difference is the amount by which a port of the file without its
    # guard reads kinder than the committed constraints
    largest = None
    for direction, check in KINDS:
        keys = [key for key in committed if key[1:] == (direction, check) and key in handoff]
        if not keys:
            failures.append(f"no {check} slack at the {direction}s")
            continue
        difference, port = max((handoff[key] + guard - committed[key], key[0]) for key in keys)
        largest = difference if largest is None else max(largest, difference)
        mode, corner = arguments.title.split()
        print(f"{mode:<6} {corner:<6} {check:<6} {direction + 's':<8} {min(committed[key] for key in keys):>10.3f} "
              f"{min(handoff[key] for key in keys):>12.3f} {difference:>11.3f} {guard:>6g}  {port}")
        if difference > arguments.guard + TOLERANCE:
            failures.append(f"{arguments.title} {direction} {check}: the file without its guard reads {port} "
                            f"{difference:.3f} ps kinder than the committed constraints, more than the "
                            f"{arguments.guard:g} ps guard")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("handoff_guard: FAIL")
        print("0 passed, 1 failed")
        return 1
    print(f"handoff_guard: PASS, largest difference {largest:.3f} ps within the {arguments.guard:g} ps guard")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
