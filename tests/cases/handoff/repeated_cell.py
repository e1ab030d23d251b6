# ==========================================================================
# repeated_cell.py : a GDS stream that defines one cell name twice, for the
#                    check of gds_readback.py on a bad input
# ==========================================================================

# Writes a library with the structure "filler" defined twice and a top
# "seq_top" that places it. Usage: python3 repeated_cell.py OUT.gds

import struct
import sys


def record(kind, datatype, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def text(kind, value):
    return record(kind, 0x06, value.encode("ascii"))


def shorts(kind, *values):
    return record(kind, 0x02, struct.pack(">%dh" % len(values), *values))


def longs(kind, *values):
    return record(kind, 0x03, struct.pack(">%di" % len(values), *values))


def real8(value):
    """GDS eight-byte real, excess-64 base 16."""
    if value == 0:
        return b"\0" * 8
    exponent = 64
    while value < 1.0 / 16:
        value *= 16
        exponent -= 1
    while value >= 1:
        value /= 16
        exponent += 1
    return struct.pack(">B", exponent) + int(value * (1 << 56)).to_bytes(7, "big")


def structure(name, body):
    return shorts(0x05, *([0] * 12)) + text(0x06, name) + body + record(0x07, 0x00)


filler = record(0x08, 0x00) + shorts(0x0D, 1) + shorts(0x0E, 0) + \
    longs(0x10, 0, 0, 0, 100, 100, 100, 100, 0, 0, 0) + record(0x11, 0x00)
placed = record(0x0A, 0x00) + text(0x12, "filler") + longs(0x10, 0, 0) + record(0x11, 0x00)

stream = shorts(0x00, 600) + shorts(0x01, *([0] * 12)) + text(0x02, "repeated") + \
    record(0x03, 0x05, real8(0.00025) + real8(0.25e-9)) + \
    structure("filler", filler) + structure("filler", filler) + structure("seq_top", placed) + record(0x04, 0x00)

with open(sys.argv[1], "wb") as handle:
    handle.write(stream)
