#!/usr/bin/env python3
"""Write a small GDS whose top cell places the withdrawn fakeram_256x128."""
import struct
import sys

# Record types and data types of the GDSII stream format
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x00, 0x01, 0x02, 0x03, 0x04
BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
BOUNDARY, SREF, LAYER, DATATYPE, XY, ENDEL, SNAME = 0x08, 0x0A, 0x0D, 0x0E, 0x10, 0x11, 0x12
NODATA, INT16, INT32, REAL8, ASCII = 0x00, 0x02, 0x03, 0x05, 0x06


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def int16s(*values):
    return struct.pack(f">{len(values)}h", *values)


def int32s(*values):
    return struct.pack(f">{len(values)}i", *values)


def text(name):
    data = name.encode("ascii")
    return data + b"\0" * (len(data) % 2)


# Eight-byte reals are excess-64 base-16 with a 56-bit mantissa.
def real8(value):
    if value == 0:
        return bytes(8)
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([exponent]) + round(value * 2**56).to_bytes(7, "big")


def rectangle(layer, x1, y1, x2, y2):
    return (record(BOUNDARY, NODATA) + record(LAYER, INT16, int16s(layer))
            + record(DATATYPE, INT16, int16s(0))
            + record(XY, INT32, int32s(x1, y1, x2, y1, x2, y2, x1, y2, x1, y1))
            + record(ENDEL, NODATA))


def cell(name, body):
    return record(BGNSTR, INT16, int16s(*[0] * 12)) + record(STRNAME, ASCII, text(name)) + body + record(ENDSTR, NODATA)


# Database unit 1 nm, user unit 1 um
def layout():
    stream = record(HEADER, INT16, int16s(600))
    stream += record(BGNLIB, INT16, int16s(*[0] * 12))
    stream += record(LIBNAME, ASCII, text("bad_256x128"))
    stream += record(UNITS, REAL8, real8(1e-3) + real8(1e-9))

    # The withdrawn macro, a bare outline
    stream += cell("fakeram_256x128", rectangle(1, 0, 0, 40000, 60000))

    # A top cell with a shape of its own and one placement of the macro
    placement = (record(SREF, NODATA) + record(SNAME, ASCII, text("fakeram_256x128"))
                 + record(XY, INT32, int32s(10000, 10000)) + record(ENDEL, NODATA))
    stream += cell("bad_top", rectangle(1, 0, 0, 80000, 100000) + placement)

    return stream + record(ENDLIB, NODATA)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: write_bad_gds.py OUTPUT.gds")
    with open(sys.argv[1], "wb") as output:
        output.write(layout())
