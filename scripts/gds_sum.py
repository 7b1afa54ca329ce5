#!/usr/bin/env python3
"""SHA-256 of GDS files with their time stamps blanked.

usage: gds_sum.py FILE...

A GDS stream records when its library and each structure were made or
changed (the BGNLIB and BGNSTR records), so two writes of the same layout
differ in those bytes only. This hashes every record with those dates set
to zero and prints one line a file, as sha256sum does, with the count of
records read. It fails on a stream that ends inside a record or has no
ENDLIB.
"""
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR
ENDLIB = 0x0400


def digest(path):
    sha = hashlib.sha256()
    count = 0
    ended = False
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                raise ValueError(f"{path}: stream ends inside a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise ValueError(f"{path}: record {count} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: stream ends inside record {count}")
            if kind in DATED:
                body = bytes(len(body))
            sha.update(head)
            sha.update(body)
            count += 1
            if kind == ENDLIB:
                ended = True
                break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), count


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    status = 0
    for path in sys.argv[1:]:
        try:
            value, count = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_sum: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {path}  ({count} records)")
    return status


if __name__ == "__main__":
    sys.exit(main())
