#!/usr/bin/env python3
"""Copies a GDS file with the times of its library and structure records set to zero.

The stream writer stamps every BGNLIB and BGNSTR record with the time of writing, so two builds of
the same layout differ only there. With the stamps cleared, the GDS digest identifies the layout.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def main():
    if len(sys.argv) != 3:
        print("usage: gds_zero_time.py IN.gds OUT.gds", file=sys.stderr)
        return 2
    data = bytearray(open(sys.argv[1], "rb").read())
    position = 0
    stamped = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            print(f"{sys.argv[1]}: bad record of length {length} at byte {position}", file=sys.stderr)
            return 1
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                print(f"{sys.argv[1]}: time record of length {length} at byte {position}", file=sys.stderr)
                return 1
            data[position + 4:position + 28] = bytes(24)
            stamped += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        print(f"{sys.argv[1]}: no ENDLIB record", file=sys.stderr)
        return 1
    with open(sys.argv[2], "wb") as handle:
        handle.write(data)
    print(f"cleared the time of {stamped} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
