"""Whether two GDS files hold the same layout: every record equal, leaving out the dates.

The library's and each structure's header (BGNLIB, BGNSTR) carry only the dates of writing, so a
layout written again from the same database differs in those records alone. Exit 0 when the rest
is equal, 1 otherwise.
"""
import struct
import sys

DATE_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    found = []
    index = 0
    while index < len(data):
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length == 0:
            break
        body = b"" if kind >> 8 in DATE_RECORDS else data[index + 4:index + length]
        found.append((kind, body))
        index += length
    return found


def main():
    first, second = sys.argv[1:3]
    left, right = records(first), records(second)
    same = left == right
    print(f"gds_same: {len(left)} and {len(right)} records, "
          f"{'the same apart from dates' if same else 'DIFFERENT'}: {first} {second}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
