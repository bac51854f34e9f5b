#!/usr/bin/env python3
"""Whether two GDS streams hold the same layout apart from their dates

Hashes every record of each stream, with the dates of BGNLIB and BGNSTR
left out, and exits 0 only when both hashes are equal. A stream that ends
inside a record or holds no ENDLIB fails.

    python3 scripts/gds_same.py A.gds B.gds
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def layout_hash(path):
    with open(path, "rb") as stream:
        data = stream.read()
    digest, offset, records = hashlib.sha256(), 0, 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds same: FAIL: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds same: FAIL: {path} has a record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        digest.update(record[:4] if kind in (BGNLIB, BGNSTR) else record)
        offset += length
        records += 1
        if kind == ENDLIB:
            return digest.hexdigest(), records
    sys.exit(f"gds same: FAIL: {path} has no ENDLIB")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1].strip())
    (first, count_a), (second, count_b) = layout_hash(sys.argv[1]), layout_hash(sys.argv[2])
    same = first == second
    print(f"gds same: {'PASS' if same else 'FAIL'}: {sys.argv[1]} {count_a} records {first[:16]}, "
          f"{sys.argv[2]} {count_b} records {second[:16]}, dates of BGNLIB and BGNSTR left out")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
