#!/usr/bin/env python3
"""Rewrite RTL files in place so that every clock gate is an enable.

Each instance of the clock gate wrapper becomes a plain copy of its clock, and each
always_ff block on its gated clock runs on that clock under the gate's enable or test
enable. A latch-based gate passes an edge exactly when its enable or test enable is
high just before the edge, which is what the rewritten block samples, so the design
keeps its behaviour and becomes one of a single clock. make proof-policy-gates proves
the gates themselves.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"\b(hes_clock_gate\w*)\s+(\w+)\s*\(")
PORT = re.compile(r"\.(\w+)\s*\(")


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def rewrite(text, name):
    gates = []
    out = []
    position = 0
    for match in INSTANCE.finditer(text):
        if match.start() < position:
            continue
        close = balanced(text, match.end() - 1)
        body = text[match.end():close - 1]
        ports = {}
        cursor = 0
        while True:
            port = PORT.search(body, cursor)
            if not port:
                break
            end = balanced(body, port.end() - 1)
            ports[port.group(1)] = body[port.end():end - 1].strip()
            cursor = end
        if set(ports) != {"clk", "enable", "test_enable", "gated_clk"}:
            sys.exit(f"gates_as_enables: {name}: gate {match.group(2)} has ports {sorted(ports)}")
        semicolon = text.index(";", close)
        indent = text[text.rindex("\n", 0, match.start()) + 1:match.start()]
        out.append(text[position:match.start()])
        out.append(f"assign {ports['gated_clk']} = {ports['clk']};")
        position = semicolon + 1
        gates.append(ports)
    out.append(text[position:])
    text = "".join(out)

    for ports in gates:
        clock = re.escape(ports["gated_clk"])
        pattern = re.compile(r"always_ff\s*@\(\s*posedge\s+" + clock + r"\s*\)")
        condition = f"if (({ports['enable']}) || ({ports['test_enable']}))"
        text, count = pattern.subn(f"always_ff @(posedge {ports['clk']}) {condition}", text)
        uses = len(re.findall(r"\b" + clock + r"\b", text))
        # the assign, the declaration and any macro clock pin remain
        if count == 0 and uses < 2:
            sys.exit(f"gates_as_enables: {name}: gated clock {ports['gated_clk']} drives nothing")
    return text, len(gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()
    total = 0
    for path in args.files:
        text, count = rewrite(path.read_text(), path)
        if count:
            path.write_text(text)
            total += count
    print(f"gates_as_enables: {total} gates in {len(args.files)} files")


if __name__ == "__main__":
    main()
