#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_hashes.py  Content hashes of layouts and hand-off views
# -----------------------------------------------------------------------------
"""Print a SHA-256 line for each file named, relative to a root folder, in
the form of sha256sum. A GDS file is hashed with the dates of its library
and structure headers set to zero, since the stream writer stamps the time of
writing there; every other byte counts. A missing file is an error."""

import argparse
import hashlib
import os
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB and BGNSTR: two dates of six 16-bit fields


def gds_bytes(data):
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length, record = struct.unpack(">HH", out[offset:offset + 4])
        if length < 4:
            break
        if record in DATED:
            out[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    if offset != len(out):
        sys.exit(f"view_hashes: the GDS records do not end at the end of the file ({offset} of {len(out)} bytes)")
    return bytes(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder that the names count from")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    for name in args.names:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            sys.exit(f"view_hashes: {path} is missing")
        with open(path, "rb") as stream:
            data = stream.read()
        if name.endswith(".gds"):
            data = gds_bytes(data)
        print(f"{hashlib.sha256(data).hexdigest()}  {name}")


if __name__ == "__main__":
    main()
