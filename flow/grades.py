#!/usr/bin/env python3
"""Write each level's sign-off configuration at both speed grades from their shared part.

One layout of each level is signed off at 1.0 GHz (signoff/LEVEL.toml) and at
1.1 GHz (signoff/LEVEL_g1100.toml). The two differ only in the locked limits that
they include, the core period that their modes pass to the constraints, the
partitions' own runs that the top's levels check reads, and the bench period of
the power workload. Everything else stands once, in signoff/LEVEL.common.toml.
Both grades take the power check's case from the variable load, the workload unless
a run is given -D load=NAME (make power-report runs idle and half_load this way), and
count its power over the traffic window that the case prints.

    python3 flow/grades.py            write the six configurations
    python3 flow/grades.py --check    fail if a configuration differs from what it writes
"""

import argparse
import pathlib
import sys

SIGNOFF = pathlib.Path(__file__).resolve().parents[1] / "signoff"
LEVELS = ("hes_lane", "hes_policy", "guayas_hes")

# suffix of the configuration's name, core period in ps, and the power workload with
# the bench's clock period where design.json's (1.0 ns) is not the grade's
GRADES = {
    "": {"title": "1.0 GHz", "period": 1000, "workload": "test=workload +test=$load"},
    "_g1100": {"title": "1.1 GHz", "period": 909, "workload": "test=workload +test=$load +period_ns=0.909"},
}

# The power check counts activity from the edge that takes the first descriptor to the
# edge of the last rewrite beat, which the bench prints as FIGURE lines. half_load and
# idle print windows of the workload's length.
WINDOW = 'from_ns = "traffic_start_ns"\nto_ns = "traffic_end_ns"'

# Plusargs after a run's name come before the run's own and so take precedence: the
# power check runs the case named by load with the workload run's other settings.
LOAD = """
# the power check's case in tests/cases, the workload unless -D load=NAME is given
[vars]
load = "workload"
"""


def power_settings(suffix):
    """The lines that each configuration holds under [power]."""
    return f'workload = "{GRADES[suffix]["workload"]}"\n{WINDOW}'


def configuration(level, suffix):
    grade = GRADES[suffix]
    body = (SIGNOFF / f"{level}.common.toml").read_text()
    body = body.replace("@CORE_PERIOD@", str(grade["period"])).replace("@GRADE@", suffix)
    if "@" in body.replace("@ASAP7", ""):
        sys.exit(f"{level}.common.toml: a placeholder is left after substitution")
    settings = power_settings(suffix)
    if "\n[power]\n" in body:
        body = body.replace("\n[power]\n", f"\n[power]\n{settings}\n", 1)
    else:
        body += f"\n# the workload's activity at the grade's clock period, over its traffic window\n[power]\n{settings}\n"
    body += LOAD
    head = [f"# {level} at the {grade['title']} grade. Written by flow/grades.py from",
            f"# signoff/{level}.common.toml: edit that file and run the script again.",
            f'include = "signoff/{level}{suffix}.limits.toml"',
            ""]
    return "\n".join(head) + body


def write_or_check(texts, check, writer):
    """Writes each file, or with check fails on those that differ from what writer writes."""
    stale = []
    for path, text in texts.items():
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
            else:
                print(f"up to date: {path.name}")
        else:
            path.write_text(text)
    if stale:
        sys.exit(f"differ from what {writer} writes: " + ", ".join(stale))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    texts = {SIGNOFF / f"{level}{suffix}.toml": configuration(level, suffix)
             for level in LEVELS for suffix in GRADES}
    write_or_check(texts, args.check, "flow/grades.py")


if __name__ == "__main__":
    main()
