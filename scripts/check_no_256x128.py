#!/usr/bin/env python3
"""Fail on any netlist, GDS, LEF or Liberty file that holds the withdrawn fakeram_256x128."""
import re
import struct
import sys

WITHDRAWN = "fakeram_256x128"
MENTION = re.compile(re.escape(WITHDRAWN), re.I)

# Netlists
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(
    r"(?:^|[;\s])\\?" + WITHDRAWN + r"\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)[^;]*?\(",
    re.S,
)


class Unreadable(Exception):
    pass


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as source:
        return source.read()


def shown(names):
    return ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")


def check_netlist(path):
    text = COMMENTS.sub(" ", read_text(path))
    names = [match.group(1) for match in INSTANCE.finditer(text)]
    if names:
        return f"{len(names)} {WITHDRAWN} instance(s): {shown(names)}"
    print(f"PASS {path}: no {WITHDRAWN} instance")
    return None


# GDS record and data types
HEADER, ENDLIB, BGNSTR, STRNAME, ENDSTR, SNAME = 0x00, 0x04, 0x05, 0x06, 0x07, 0x12
ASCII = 0x06
RECORD_NAMES = {0x02: "library name", STRNAME: "cell", SNAME: "reference", 0x19: "text", 0x2C: "property"}


def check_gds(path):
    with open(path, "rb") as stream:
        data = stream.read()
    size = len(data)
    if size < 4 or data[2] != HEADER:
        raise Unreadable("not a GDS file (no HEADER record)")

    # Every ASCII record is decoded, so a name in a label or a property counts too.
    found = []
    cells = references = 0
    cell = None
    opened = closed = 0
    position = 0
    ended = False
    while position < size:
        if size - position < 4:
            raise Unreadable(f"truncated record at byte {position}")
        length, record, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2 or position + length > size:
            raise Unreadable(f"bad record length {length} at byte {position}")
        if datatype == ASCII:
            text = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            if record == STRNAME:
                cell = text
                cells += 1
            elif record == SNAME:
                references += 1
            if MENTION.search(text):
                kind = RECORD_NAMES.get(record, f"record 0x{record:02x}")
                found.append(f"{kind} {text}" + (f" in {cell}" if record != STRNAME and cell else ""))
        if record == BGNSTR:
            opened += 1
        elif record == ENDSTR:
            closed += 1
            cell = None
        position += length
        if record == ENDLIB:
            ended = True
            break

    # Blocks are padded with zeros after ENDLIB, and nothing else may follow.
    if not ended:
        raise Unreadable("no ENDLIB record")
    if data[position:].strip(b"\0"):
        raise Unreadable(f"data after ENDLIB at byte {position}")
    if opened != closed or opened != cells or not cells:
        raise Unreadable(f"{opened} cells opened, {closed} closed, {cells} named")
    if found:
        return f"{len(found)} {WITHDRAWN} name(s): {shown(found)}"
    print(f"PASS {path}: {cells} cells, {references} references, no {WITHDRAWN}")
    return None


def mentions(text):
    lines = []
    for match in MENTION.finditer(text):
        start = text.rfind("\n", 0, match.start()) + 1
        end = text.find("\n", match.end())
        number = text.count("\n", 0, start) + 1
        lines.append(f"line {number}: {text[start:end if end >= 0 else None].strip()}")
    return lines


def check_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if not macros or not re.search(r"^\s*END\s+LIBRARY\b", text, re.M):
        raise Unreadable("not a complete LEF library with a MACRO")
    found = mentions(text)
    if found:
        return f"{len(found)} {WITHDRAWN} reference(s): {shown(found)}"
    print(f"PASS {path}: macros {', '.join(macros)}, no {WITHDRAWN}")
    return None


def check_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)
    if len(libraries) != 1 or not cells:
        raise Unreadable("not a Liberty library with a cell")
    found = mentions(text)
    if found:
        return f"{len(found)} {WITHDRAWN} entry(ies): {shown(found)}"
    print(f"PASS {path}: library {libraries[0]}, cells {shown(cells)}, no {WITHDRAWN}")
    return None


KINDS = {".v": check_netlist, ".gds": check_gds, ".lef": check_lef, ".lib": check_liberty}


def main(paths):
    if not paths:
        print("check_no_256x128: no file given", file=sys.stderr)
        return 1
    failed = False
    for path in paths:
        check = next((KINDS[suffix] for suffix in KINDS if path.endswith(suffix)), None)
        if check is None:
            print(f"FAIL {path}: not a netlist (.v), GDS, LEF or Liberty file")
            failed = True
            continue
        try:
            problem = check(path)
        except (OSError, Unreadable) as error:
            print(f"FAIL {path}: unreadable: {error}")
            failed = True
            continue
        if problem:
            print(f"FAIL {path}: {problem}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
