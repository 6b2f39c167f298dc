#!/usr/bin/env python3
"""Copy a GDS file with the time stamps of its library and structure headers set to zero, so that two
streams of one layout are equal byte for byte.

    python3 scripts/gds_dates.py IN.gds OUT.gds
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    data = bytearray(open(sys.argv[1], "rb").read())
    position = 0
    stamped = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_dates: record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_dates: record of {length} bytes at byte {position} does not fit the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_dates: header record at byte {position} holds {length} bytes, not 28")
            data[position + 4:position + 28] = bytes(24)
            stamped += 1
        position += length
        if kind == 0x0400:
            break
    if stamped == 0:
        sys.exit("gds_dates: no library or structure header found")
    open(sys.argv[2], "wb").write(data)
    print(f"gds_dates: {stamped} headers without dates in {sys.argv[2]}")


if __name__ == "__main__":
    main()
