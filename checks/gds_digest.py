#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_digest.py  sha256 of a GDS stream with its write dates set to zero
# ------------------------------------------------------------------

# A GDS stream holds the time it was written in its library header (BGNLIB)
# and in each structure header (BGNSTR), so two writes of one layout differ
# in those bytes alone. This reads the stream record by record, sets the
# twelve two-byte date fields of each such record to zero and gives the
# sha256 of the rest, which is every other byte of the file unchanged. With
# --expect it fails unless the digest is the one given. With --damage OUT it
# writes a copy whose first shape point past the middle of the stream lies
# one database unit off, to show that --expect refuses it.

import argparse
import hashlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
XY = 0x1003
DATE_BYTES = 24


class ReadError(Exception):
    pass


def records(data):
    """Offset, length and kind of each record up to the end of the library."""
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ReadError(f"record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length == 0 and ended:
            break  # padding after the end of the library
        if length < 4 or offset + length > len(data):
            raise ReadError(f"record of length {length} at byte {offset} does not fit the file")
        yield offset, length, kind
        if kind == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ReadError("no end of library record")
    if any(data[offset:]):
        raise ReadError(f"bytes after the end of the library at byte {offset}")


def digest(path):
    """sha256 of the stream with the dates zeroed, and the number of dated records."""
    data = bytearray(open(path, "rb").read())
    dated = 0
    for offset, length, kind in list(records(data)):
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ReadError(f"header record at byte {offset} holds {length - 4} bytes, not {DATE_BYTES}")
            data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            dated += 1
    return hashlib.sha256(data).hexdigest(), dated


def damage(path, out):
    """Copy of the stream with the first point past its middle moved by one unit in x."""
    data = bytearray(open(path, "rb").read())
    for offset, length, kind in list(records(data)):
        if kind == XY and offset > len(data) // 2 and length >= 12:
            data[offset + 7] ^= 1  # lowest byte of the first x coordinate
            open(out, "wb").write(data)
            return offset
    raise ReadError("no shape past the middle of the stream")


def main():
    parser = argparse.ArgumentParser(description="sha256 of a GDS stream with its write dates set to zero.")
    parser.add_argument("gds")
    parser.add_argument("--expect", help="fail unless the digest is this one")
    parser.add_argument("--damage", metavar="OUT", help="write a copy with one shape point moved, and stop")
    args = parser.parse_args()
    if args.damage:
        try:
            offset = damage(args.gds, args.damage)
        except (OSError, ReadError) as error:
            print(f"gds_digest: FAIL {args.gds}: {error}")
            return 1
        print(f"gds_digest: {args.damage}: the point at byte {offset + 4} moved by one unit")
        return 0
    try:
        value, dated = digest(args.gds)
    except (OSError, ReadError) as error:
        print(f"gds_digest: FAIL {args.gds}: {error}")
        return 1
    print(f"gds_digest: {args.gds}: {value} ({dated} dated headers set to zero)")
    if args.expect is not None:
        if value != args.expect:
            print(f"gds_digest: FAIL {args.gds} is not the released stream {args.expect}")
            return 1
        print(f"gds_digest: PASS {args.gds} is the released stream apart from its write dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
