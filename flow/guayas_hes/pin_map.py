#!/usr/bin/env python3
"""Write the top's pin map, each signal pin's layer and shape, from a LEF view of the top.

A chip laid out for release 1.1 must take the block of every later release, so the
top's signal pins keep the places, layers and shapes of that release's LEF view. The
top's pin script makes exactly these shapes the pins, before the pin placer runs.

    python3 flow/guayas_hes/pin_map.py            rewrite flow/guayas_hes/pin_map.tcl
    python3 flow/guayas_hes/pin_map.py --check    fail if the file differs
"""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
OUTPUT = HERE / "pin_map.tcl"
RELEASE = "2e1003a"
VIEW = "handoff/lef/guayas_hes.lef"

sys.path.insert(0, str(ROOT / "flow"))
from check_lef import read_lef, signal_pins  # noqa: E402


def commands(lef_path):
    errors = []
    macros = [macro for macro in read_lef(lef_path, errors) if macro.name == "guayas_hes"]
    if errors or len(macros) != 1:
        sys.exit(f"{lef_path}: unreadable view of guayas_hes: {errors[:3]}")
    lines = [f"# Written by flow/guayas_hes/pin_map.py from {VIEW} of release 1.1 ({RELEASE});",
             "# do not edit by hand. Each entry: pin, layer, x1 y1 x2 y2 in um.",
             "set ::pin_map {"]
    for name, shapes in sorted(signal_pins(macros[0]).items()):
        if len(shapes) != 1:
            sys.exit(f"{lef_path}: pin {name} has {len(shapes)} shapes, the map takes one")
        (layer, (x1, y1, x2, y2)), = shapes
        lines.append(f"  {{{name}}} {layer} {x1} {y1} {x2} {y2}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    view = ROOT / "build" / "checks" / f"guayas_hes_{RELEASE}.lef"
    view.parent.mkdir(parents=True, exist_ok=True)
    view.write_bytes(subprocess.run(["git", "-C", str(ROOT), "show", f"{RELEASE}:{VIEW}"],
                                    check=True, capture_output=True).stdout)
    text = commands(view)
    if args.check:
        if not OUTPUT.exists() or OUTPUT.read_text() != text:
            sys.exit(f"{OUTPUT.name} differs from what pin_map.py writes")
        print(f"up to date: {OUTPUT.name}")
    else:
        OUTPUT.write_text(text)


if __name__ == "__main__":
    main()
