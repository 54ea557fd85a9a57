#!/usr/bin/env python3
"""Write the ECO trial's sign-off configurations at both grades from the top's own.

    python3 flow/eco/trial_config.py            write both configurations
    python3 flow/eco/trial_config.py --check    fail if one differs from what it writes
"""

import argparse
import importlib.util
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SIGNOFF = ROOT / "signoff"
BUMPS_END = "# end of the section written by flow/guayas_hes/bumps.py"

spec = importlib.util.spec_from_file_location("grades", ROOT / "flow" / "grades.py")
grades = importlib.util.module_from_spec(spec)
spec.loader.exec_module(grades)

INTRO = """# The trial's layout is the base tree's top after the metal-only change, judged against
# this tree's RTL and its synthesized netlist. The base tree's partitions have this tree's
# routed DEF and views, which make eco-partition-check compares, so the partitions named
# here, with their own sign-off runs, are this tree's. The trial has no hand-off views.
"""

FILES = """[files]
synth = "build/synth/guayas_hes/synth.v"
def = "build/eco/base/build/pnr/guayas_hes/eco/final.def"
gds = "build/eco/base/build/pnr/guayas_hes/eco/final.gds"
"""

FROZEN = """
[frozen]
start = "build/eco/base/build/pnr/guayas_hes/final.def"
keep = ["ports", "placement", "base_layers", "pins", "outline"]
reason = "the change is made by metal alone, from spare cells placed with the base layout"

# The base-layer check must see a cell moved by one site, and a cell given another
# drive strength, in the changed layout.
[[fault]]
name = "moved_cell"
build = "python3 flow/eco/plant_fault.py build/eco/base/build/pnr/guayas_hes/eco/final.def build/eco/base/build/pnr/guayas_hes/eco/final.def --move"
fails = "frozen:base_layers"

[[fault]]
name = "swapped_master"
build = "python3 flow/eco/plant_fault.py build/eco/base/build/pnr/guayas_hes/eco/final.def build/eco/base/build/pnr/guayas_hes/eco/final.def --swap"
fails = "frozen:base_layers"
"""


def configuration(suffix):
    grade = grades.GRADES[suffix]
    body = grades.configuration("guayas_hes", suffix)
    main = f"signoff/guayas_hes{suffix}.toml"
    if not body.startswith("# guayas_hes at the") or body.count("[[rebuilt]]") != 3:
        sys.exit(f"{main}: what flow/grades.py writes no longer has the expected head and views")

    # own head
    lines = body.split("\n")
    head = [f"# ECO trial of guayas_hes at the {grade['title']} grade. Written by flow/eco/trial_config.py",
            f"# from {main} as flow/grades.py writes it: edit the top's shared part",
            "# and run both scripts again."]
    body = "\n".join(head + lines[2:])

    # the changed layout, its start and the faults, in place of the files and hand-off views
    start = body.index("[files]\n")
    end = body.index("[[macro]]")
    if "[[rebuilt]]" in body[end:]:
        sys.exit(f"{main}: a hand-off view follows the macros")
    body = body[:start] + INTRO + FILES + FROZEN + "\n" + body[end:]

    # bumps.py compares its section whole, so the workload and its window stay under
    # [power] past it
    settings = grades.power_settings(suffix)
    if f"[power]\n{settings}\n" not in body or f"{BUMPS_END}\n" not in body:
        sys.exit(f"{main}: the workload is not where flow/grades.py puts it")
    body = body.replace(f"[power]\n{settings}\n", "[power]\n", 1)
    body = body.replace(f"{BUMPS_END}\n", f"{BUMPS_END}\n{settings}\n", 1)
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    texts = {SIGNOFF / f"guayas_hes{suffix}.eco_trial.toml": configuration(suffix) for suffix in grades.GRADES}
    grades.write_or_check(texts, args.check, "flow/eco/trial_config.py")


if __name__ == "__main__":
    main()
