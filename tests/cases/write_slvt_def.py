#!/usr/bin/env python3
"""Writes a DEF whose only cells are COUNT SLVT inverters, a bad input for the SLVT count goal."""
import sys

count, path = int(sys.argv[1]), sys.argv[2]
with open(path, "w", encoding="utf-8") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN slvt_over ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    handle.write(f"COMPONENTS {count} ;\n")
    for index in range(count):
        handle.write(f"    - inv{index} INVx1_ASAP7_75t_SL + PLACED ( {index * 216} 0 ) N ;\n")
    handle.write("END COMPONENTS\nEND DESIGN\n")
