"""MD5 of a GDS stream with the dates of its library and structure headers set to zero.

A stream-out writes the time of writing into every BGNLIB and BGNSTR record, so two streams of
one layout differ there alone. 'make stage-digests' uses this sum to compare runs.
"""
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        md5.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    else:
        raise SystemExit(f"{path}: no ENDLIB record")
    return md5.hexdigest()


if __name__ == "__main__":
    for name in sys.argv[1:]:
        print(f"{digest(name)}  {name} without dates")
