#!/usr/bin/env python3
# ============================================================================
# tiny_gds.py
# A GDS stream of one empty cell, written at a given date, as a test input
# of flow/view_manifest.py (make views-manifest-bad)
# ============================================================================

import argparse
import struct


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path")
    parser.add_argument("--date", required=True, help="YYYY-MM-DD-hh-mm-ss")
    parser.add_argument("--cut", type=int, default=0, help="bytes to cut off the end")
    options = parser.parse_args()

    date = struct.pack(">6H", *(int(field) for field in options.date.split("-"))) * 2
    stream = b"".join([
        record(0x0002, struct.pack(">H", 600)),          # HEADER
        record(0x0102, date),                            # BGNLIB
        record(0x0206, b"tiny"),                         # LIBNAME
        record(0x0305, bytes(16)),                       # UNITS
        record(0x0502, date),                            # BGNSTR
        record(0x0606, b"cell"),                         # STRNAME
        record(0x0700),                                  # ENDSTR
        record(0x0400),                                  # ENDLIB
    ])
    with open(options.path, "wb") as handle:
        handle.write(stream[:len(stream) - options.cut])


if __name__ == "__main__":
    main()
