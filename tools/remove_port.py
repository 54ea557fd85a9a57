#!/usr/bin/env python3
"""Copy a gate netlist with one output port of its top module turned into a wire.

The equivalence check compares the scanned netlist in functional mode, where
the scan outputs carry nothing that the RTL has.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py NETLIST COPY PORT")
    source, copy, port = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is not a port of the first module in {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"\boutput(\s*\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {source}")
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
