"""SHA-256 of a GDS file with the dates of its library and structure
records blanked, so that two streams of the same layout compare equal.

Usage: python3 eco/gds_digest.py FILE...
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: truncated record at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"{path}: no ENDLIB record")
    return hasher.hexdigest()


if len(sys.argv) < 2:
    sys.exit(__doc__)
for path in sys.argv[1:]:
    print(f"{digest(path)}  {path}")
