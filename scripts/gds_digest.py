#!/usr/bin/env python3
# ============================================================================
# gds_digest.py : GDS checksum without the write dates
# ============================================================================
"""SHA-256 of a GDS stream with the dates of its BGNLIB and BGNSTR records
set to zero, since the stream writer stamps the time of each run."""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    with open(path, 'rb') as handle:
        data = bytearray(handle.read())
    unpack = struct.Struct('>HH').unpack_from
    size = len(data)
    position = 0
    records = 0
    while position < size:
        if position + 4 > size:
            raise SystemExit('gds_digest: %s ends inside a record header' % path)
        length, kind = unpack(data, position)
        if length < 4 or position + length > size:
            if length == 0 and not data[position:].strip(b'\0'):
                break
            raise SystemExit('gds_digest: %s has a bad record at byte %d' % (path, position))
        if kind == BGNLIB or kind == BGNSTR:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        records += 1
    if records == 0:
        raise SystemExit('gds_digest: %s holds no records' % path)
    return hashlib.sha256(bytes(data[:position])).hexdigest()


if __name__ == '__main__':
    for name in sys.argv[1:]:
        print('%s  %s' % (digest(name), name))
