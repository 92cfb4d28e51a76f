#!/usr/bin/env python3
"""GDS digest without write times

Usage: gds_digest.py FILE.gds [FILE.gds ...]

Prints the SHA-256 of each file as it is, and of its records with the
modification and access times of BGNLIB and BGNSTR set to zero, which a GDS
writer fills with the time of the run. Two layouts written from the same
database at different times have equal second digests.
"""

import hashlib
import struct
import sys

TIMED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def digests(path):
    raw = hashlib.sha256()
    timeless = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    raw.update(data)
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds_digest: {path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds_digest: {path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in TIMED_RECORDS:
            if length != 28:
                raise SystemExit(f"gds_digest: {path}: time record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        timeless.update(record)
        records += 1
        position += length
        # ENDLIB ends the stream; anything after it is padding
        if kind == 0x04:
            break
    if records == 0:
        raise SystemExit(f"gds_digest: {path}: no records")
    return raw.hexdigest(), timeless.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        raw, timeless, records = digests(path)
        print(f"{path}: sha256 {raw}, without write times {timeless}, {records} records")


if __name__ == "__main__":
    main()
