#!/usr/bin/env python3
"""Checksums of one grade's base layout: python3 eco/base_sums.py GRADE STEM

Prints one line a file, 'GRADE KIND SHA256', for STEM.def, STEM.v and STEM.gds. In the GDS the
time stamps of the library and of each structure (BGNLIB and BGNSTR records) are cleared first,
so that two builds of one layout give one sum. eco/release-1.1.sums holds these lines for a build
of release 1.1 (70d6a25), written by this script.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_sum(path):
    data = bytearray(open(path, 'rb').read())
    pos = 0
    cleared = 0
    while pos + 4 <= len(data):
        length, kind = struct.unpack('>HH', data[pos:pos + 4])
        if length < 4:
            raise SystemExit(f'{path}: bad record length {length} at byte {pos}')
        if kind in (BGNLIB, BGNSTR):
            data[pos + 4:pos + length] = bytes(length - 4)
            cleared += 1
        pos += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise SystemExit(f'{path}: no ENDLIB record')
    if cleared == 0:
        raise SystemExit(f'{path}: no BGNLIB or BGNSTR record')
    return hashlib.sha256(bytes(data)).hexdigest()


def file_sum(path):
    return hashlib.sha256(open(path, 'rb').read()).hexdigest()


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    grade, stem = sys.argv[1], sys.argv[2]
    print(f'{grade} def {file_sum(stem + ".def")}')
    print(f'{grade} netlist {file_sum(stem + ".v")}')
    print(f'{grade} gds {gds_sum(stem + ".gds")}')


if __name__ == '__main__':
    main()
