#!/usr/bin/env python3
"""Vt mix of a level at each saved stage of its layout, and the cells that one stage made SLVT.

usage: vt_share.py stages LEVEL STAGE.cells...
       vt_share.py revert LEVEL STAGE STAGE.cells... --out LIST [--new FLAVOUR]
                          [--paths PATHS (--start PIN | --slack-above PS)]
       vt_share.py paths LEVEL PATHS
"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FLAVOURS, SLVT_LIMIT  # noqa: E402

# classes left out of the count, as in the floorplan check
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
SUFFIXES = {flavour: suffix for suffix, flavour in FLAVOURS.items()}
ORDER = ("LVT", "RVT", "SLVT")


def flavour(master):
    return next((f for suffix, f in FLAVOURS.items() if master.endswith(suffix)), None)


def with_flavour(master, wanted):
    for suffix in FLAVOURS:
        if master.endswith(suffix):
            return master[:-len(suffix)] + SUFFIXES[wanted]
    raise ValueError(f"{master} has no Vt suffix")


def read_cells(path):
    """Standard cells of one stage, instance to master."""
    cells = {}
    unknown = set()
    for line in Path(path).read_text().splitlines():
        name, master, kind = line.split()
        if not kind.startswith("CORE") or kind in PHYSICAL_TYPES:
            continue
        if flavour(master) is None:
            unknown.add(master)
        cells[name] = master
    if unknown:
        sys.exit(f"{path}: masters of no known flavour: {' '.join(sorted(unknown)[:4])}")
    if not cells:
        sys.exit(f"{path}: no standard cells")
    return cells


def read_stages(paths):
    """The lists that vt_cells.tcl writes, one a stage in flow order."""
    stages = []
    for path in paths:
        name = Path(path).name
        if not name.endswith(".cells"):
            sys.exit(f"{path}: the name must be STAGE.cells")
        stages.append((name[:-len(".cells")], read_cells(path)))
    return stages


def counts(cells):
    found = collections.Counter(flavour(m) for m in cells.values())
    return [found[f] for f in ORDER]


def share(slvt, total):
    return 100 * slvt / total


def stage_table(level, stages):
    print(f"{level:24s} {'cells':>7s} {'LVT':>6s} {'RVT':>6s} {'SLVT':>6s} {'share':>7s}")
    for name, cells in stages:
        lvt, rvt, slvt = counts(cells)
        print(f"{name:24s} {len(cells):7d} {lvt:6d} {rvt:6d} {slvt:6d} {share(slvt, len(cells)):6.2f}%")


def changes(before, after):
    """Cells that a stage added, removed or gave another flavour, by (from, to)."""
    moved = collections.Counter()
    for name, master in after.items():
        old = before.get(name)
        if old is None:
            moved[("new", flavour(master))] += 1
        elif flavour(old) != flavour(master):
            moved[(flavour(old), flavour(master))] += 1
    for name, master in before.items():
        if name not in after:
            moved[(flavour(master), "removed")] += 1
    return moved


def change_table(stages):
    print()
    print(f"{'stage':24s} {'new SLVT':>9s} {'LVT>SLVT':>9s} {'RVT>SLVT':>9s} "
          f"{'SLVT>LVT':>9s} {'SLVT>RVT':>9s} {'SLVT gone':>9s}")
    for (_, before), (name, after) in zip(stages, stages[1:]):
        moved = changes(before, after)
        row = [moved[("new", "SLVT")], moved[("LVT", "SLVT")], moved[("RVT", "SLVT")],
               moved[("SLVT", "LVT")], moved[("SLVT", "RVT")], moved[("SLVT", "removed")]]
        if any(row):
            print(f"{name:24s} " + " ".join(f"{value:9d}" for value in row))


def made_slvt(stages):
    """Stage from which each final SLVT cell has stayed SLVT."""
    origin = {}
    for name, master in stages[-1][1].items():
        if flavour(master) != "SLVT":
            continue
        since = None
        for stage, cells in stages:
            if name in cells and flavour(cells[name]) == "SLVT":
                since = since or stage
            else:
                since = None
        origin[name] = since
    return origin


def origin_table(stages):
    origin = made_slvt(stages)
    total = len(stages[-1][1])
    print()
    print(f"SLVT cells of {stages[-1][0]} by the stage that made them SLVT")
    for stage, _ in stages:
        count = sum(1 for since in origin.values() if since == stage)
        if count:
            print(f"  {stage:22s} {count:6d}  {share(count, total):5.2f}% of the cells")


def chosen_by_path(path, start=None, slack_above=None):
    """Cells of a vt_paths.tcl list whose worst path starts at start, or has at least
    slack_above of slack."""
    found = set()
    for line in Path(path).read_text().splitlines():
        name, begin, _, slack = line.split()
        if start is not None and begin == start:
            found.add(name)
        if slack_above is not None and slack != "untimed" and float(slack) >= slack_above:
            found.add(name)
    if not found:
        sys.exit(f"{path}: no cell on such a path")
    return found


def revert(level, stage, stages, out, new_flavour, only=None):
    names = [name for name, _ in stages]
    if stage not in names[1:]:
        sys.exit(f"{stage} is not one of the stages after the first: {' '.join(names[1:])}")
    before = stages[names.index(stage) - 1][1]
    final = stages[-1][1]
    origin = made_slvt(stages)

    # A cell keeps its size and place, and takes the flavour that it had before the stage.
    # A cell that the stage inserted takes new_flavour.
    kept = collections.Counter()
    lines = []
    chosen = sorted(n for n, since in origin.items()
                    if since == stage and (only is None or n in only))
    for name in chosen:
        old = before.get(name)
        wanted = flavour(old) if old else new_flavour
        kept[(old is not None, wanted)] += 1
        lines.append(f"{name} {final[name]} {with_flavour(final[name], wanted)}")
    Path(out).write_text("".join(line + "\n" for line in lines))

    slvt = counts(final)[2]
    left = slvt - len(lines)
    which = "" if only is None else " on the paths chosen"
    print(f"{level}: {len(lines)} of {slvt} SLVT cells made SLVT at {stage}{which}, written to {out}")
    for (existed, wanted), count in sorted(kept.items()):
        print(f"  {count:6d} {'back to ' + wanted if existed else 'inserted there, taken as ' + wanted}")
    print(f"  SLVT {slvt} of {len(final)} cells is {share(slvt, len(final)):.2f}%; without them "
          f"{left} is {share(left, len(final)):.2f}% (limit {SLVT_LIMIT}%)")


def bus(pin):
    """A pin name with its bit indices and cell suffix taken off, to group paths by bus."""
    pin = re.sub(r"\$\S*", "", pin)
    return re.sub(r"\\?\[\d+\\?\]", "", pin)


def path_table(level, path):
    groups = collections.defaultdict(list)
    untimed = 0
    for line in Path(path).read_text().splitlines():
        name, start, end, slack = line.split()
        if slack == "untimed":
            untimed += 1
            continue
        groups[(bus(start), bus(end))].append(float(slack))
    total = sum(len(slacks) for slacks in groups.values()) + untimed
    if not total:
        sys.exit(f"{path}: no cells")
    print(f"{level}: worst path through each of {total} cells, by start and end bus")
    print(f"{'cells':>6s} {'worst':>7s} {'median':>7s}  start -> end")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: -len(item[1])):
        slacks.sort()
        print(f"{len(slacks):6d} {slacks[0]:7.1f} {slacks[len(slacks) // 2]:7.1f}  {start} -> {end}")
    if untimed:
        print(f"{untimed:6d} {'':7s} {'':7s}  on no timed path")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    stages = commands.add_parser("stages")
    stages.add_argument("level")
    stages.add_argument("cells", nargs="+")
    back = commands.add_parser("revert")
    back.add_argument("level")
    back.add_argument("stage")
    back.add_argument("cells", nargs="+")
    back.add_argument("--out", required=True)
    back.add_argument("--new", default="RVT", choices=ORDER)
    back.add_argument("--paths")
    choice = back.add_mutually_exclusive_group()
    choice.add_argument("--start")
    choice.add_argument("--slack-above", type=float)
    paths = commands.add_parser("paths")
    paths.add_argument("level")
    paths.add_argument("paths")
    args = parser.parse_args()

    if args.command == "paths":
        path_table(args.level, args.paths)
        return
    read = read_stages(args.cells)
    if args.command == "stages":
        stage_table(args.level, read)
        change_table(read)
        origin_table(read)
    else:
        chosen = args.start is not None or args.slack_above is not None
        if bool(args.paths) != chosen:
            sys.exit("--paths goes with --start or --slack-above")
        only = chosen_by_path(args.paths, args.start, args.slack_above) if chosen else None
        revert(args.level, args.stage, read, args.out, args.new, only)


if __name__ == "__main__":
    main()
