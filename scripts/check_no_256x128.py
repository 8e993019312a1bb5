#!/usr/bin/env python3
"""Fail on any netlist that instantiates the withdrawn fakeram_256x128."""
import re
import sys

WITHDRAWN = "fakeram_256x128"
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(
    r"(?:^|[;\s])\\?" + WITHDRAWN + r"\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)[^;]*?\(",
    re.S,
)


def main(paths):
    if not paths:
        print("check_no_256x128: no netlist given", file=sys.stderr)
        return 1
    failed = False
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as netlist:
                text = COMMENTS.sub(" ", netlist.read())
        except OSError as error:
            print(f"check_no_256x128: {error}", file=sys.stderr)
            failed = True
            continue
        names = [match.group(1) for match in INSTANCE.finditer(text)]
        if names:
            failed = True
            shown = ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")
            print(f"FAIL {path}: {len(names)} {WITHDRAWN} instance(s): {shown}")
        else:
            print(f"PASS {path}: no {WITHDRAWN} instance")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
