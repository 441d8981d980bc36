#!/usr/bin/env python3
"""Compare the files of a rebuild with those of an earlier build, file by file under two folders.

A file is equal when its bytes are; a GDS file (.gds) is equal when its records are, with the modification and
access dates of the library and structure headers (BGNLIB, BGNSTR) set aside, since the stream writer stamps the
time of the run. A file missing on either side, an unreadable GDS stream or no file to compare fails.
"""

import argparse
import os
import struct

from result import fail, passed

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


class Unreadable(Exception):
    pass


def gds_records(path):
    """Yield each record of a GDS stream as (type, body), with the dates of a dated record left out."""
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise Unreadable(f"{path}: a record header is cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise Unreadable(f"{path}: record of length {length} at byte {offset}")
        record_type = kind >> 8
        body = b"" if record_type in DATED_RECORDS else data[offset + 4:offset + length]
        yield record_type, body
        offset += length
        if record_type == 0x04:  # ENDLIB
            return
    raise Unreadable(f"{path}: no ENDLIB record")


def compare_gds(first, second):
    """Return None when equal, else where they first differ."""
    records_first = gds_records(first)
    records_second = gds_records(second)
    index = 0
    while True:
        one = next(records_first, None)
        other = next(records_second, None)
        if one is None and other is None:
            return None
        if one != other:
            return f"record {index}"
        index += 1


def compare_bytes(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        offset = 0
        while True:
            block_one = one.read(1 << 20)
            block_other = other.read(1 << 20)
            if block_one != block_other:
                for position, (byte_one, byte_other) in enumerate(zip(block_one, block_other)):
                    if byte_one != byte_other:
                        return f"byte {offset + position}"
                return f"byte {offset + min(len(block_one), len(block_other))} (lengths differ)"
            if not block_one:
                return None
            offset += len(block_one)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="rebuild_compare")
    parser.add_argument("earlier", help="folder of the earlier build")
    parser.add_argument("rebuilt", help="folder of the rebuild")
    parser.add_argument("files", nargs="+", help="paths under both folders")
    arguments = parser.parse_args()

    differ = []
    gds = 0
    for relative in arguments.files:
        first = os.path.join(arguments.earlier, relative)
        second = os.path.join(arguments.rebuilt, relative)
        missing = [path for path in (first, second) if not os.path.isfile(path)]
        if missing:
            fail(arguments.name, f"{relative} is missing: {', '.join(missing)}", "every file must be on both sides")
        if relative.endswith(".gds"):
            gds += 1
            try:
                where = compare_gds(first, second)
            except Unreadable as error:
                fail(arguments.name, str(error), "every GDS must be a whole stream")
        else:
            where = compare_bytes(first, second)
        if where is not None:
            differ.append(f"{relative} at {where}")
            print(f"differ: {relative}, first at {where}")
        else:
            print(f"equal: {relative}")

    if differ:
        fail(arguments.name, f"{len(differ)} of {len(arguments.files)} files differ, first {differ[0]}",
             "every file must be equal")
    passed(arguments.name, f"{len(arguments.files)} files equal, {len(arguments.files) - gds} byte for byte and "
           f"{gds} GDS record by record with the header dates set aside")


if __name__ == "__main__":
    main()
