#!/usr/bin/env python3
# ============================================================================
# drop_port.py - turn an output port of a netlist into a wire
# ============================================================================
"""Used on a copy of the placed netlist before eqcheck: the scan outputs are
stitched there and held low in the RTL, so neither side compares them."""

import re
import sys


def drop_port(text, port):
    header = re.search(r"module\s+penkridge_cfr\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("drop_port: no module penkridge_cfr")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"drop_port: {port} is no port")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(r"wire\1" + port + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"drop_port: no output declaration of {port}")
    return text


def main():
    port, path = sys.argv[1], sys.argv[2]
    with open(path) as source:
        text = source.read()
    with open(path, "w") as target:
        target.write(drop_port(text, port))


if __name__ == "__main__":
    main()
