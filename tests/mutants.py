#!/usr/bin/env python3
"""Mutated copies of the RTL for the mutant proofs, and the check of their answers."""

import argparse
import difflib
import pathlib
import shutil
import sys
import tomllib

ANSWERS = ("equivalent", "different", "undecided", "refused")


def named_entries(path, key):
    with open(path, "rb") as stream:
        entries = tomllib.load(stream)[key]
    names = [entry["name"] for entry in entries]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        sys.exit(f"{path}: names given twice: {' '.join(duplicates)}")
    return entries


def load(path):
    mutants = named_entries(path, "mutant")
    for mutant in mutants:
        if mutant["claim"] not in ("equivalent", "different"):
            sys.exit(f"{path}: {mutant['name']}: claim must be equivalent or different")
        if not mutant["name"].startswith(mutant["level"] + "_"):
            sys.exit(f"{path}: {mutant['name']}: the name must start with the level")
        if not mutant.get("edit"):
            sys.exit(f"{path}: {mutant['name']}: no edit")
        if not isinstance(mutant.get("top", False), bool):
            sys.exit(f"{path}: {mutant['name']}: top must be true or false")
        if "case" in mutant and (mutant["claim"] != "different" or not isinstance(mutant["case"], str)):
            sys.exit(f"{path}: {mutant['name']}: a case is the name of a run, and only a mutant "
                     "that claims different has one")
    return {mutant["name"]: mutant for mutant in mutants}


def names(args):
    for name, mutant in load(args.list).items():
        if args.level in (None, mutant["level"]) and (mutant.get("top", False) or not args.top):
            print(name)


def cases(args):
    for name, mutant in load(args.list).items():
        if "case" in mutant:
            if not (pathlib.Path(args.cases) / mutant["case"]).is_dir():
                sys.exit(f"{args.list}: {name}: no case folder {args.cases}/{mutant['case']}")
            print(name, mutant["case"])


def apply_edit(lines, edit, where):
    matches = [index for index, line in enumerate(lines) if line.strip() == edit["line"].strip()]
    if len(matches) != 1:
        sys.exit(f"{where}: the line '{edit['line']}' stands {len(matches)} times, not once")
    index = matches[0]
    return lines[:index] + list(edit["text"]) + lines[index + 1:]


def copy(args):
    mutant = load(args.list).get(args.name)
    if mutant is None:
        sys.exit(f"{args.list}: no mutant {args.name}")
    root = pathlib.Path(args.root).resolve()
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    sources = {}
    for file in args.files:
        relative = pathlib.Path(file).resolve().relative_to(root)
        sources[relative.as_posix()] = pathlib.Path(file)

    edited = {}
    for edit in mutant["edit"]:
        if edit["file"] not in sources:
            sys.exit(f"{args.name}: {edit['file']} is not among the sources of {mutant['level']}")
        lines = edited.get(edit["file"])
        if lines is None:
            lines = sources[edit["file"]].read_text().splitlines()
        edited[edit["file"]] = apply_edit(lines, edit, f"{args.name}: {edit['file']}")

    diff = []
    copied = []
    for relative, source in sources.items():
        target = out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if relative in edited:
            target.write_text("\n".join(edited[relative]) + "\n")
            diff += difflib.unified_diff(source.read_text().splitlines(), edited[relative],
                                         f"a/{relative}", f"b/{relative}", lineterm="")
        else:
            shutil.copyfile(source, target)
        copied.append(str(target))
    (out / "change.diff").write_text("\n".join(diff) + "\n")
    print(" ".join(copied))


def pending_keys(path):
    keys = set()
    if path and pathlib.Path(path).exists():
        for line in pathlib.Path(path).read_text().splitlines():
            if line.strip():
                keys.add(line.split()[0])
    return keys


def check(args):
    mutants = load(args.list)
    if args.top:
        mutants = {name: mutant for name, mutant in mutants.items() if mutant.get("top", False)}
    if args.names:
        unknown = sorted(set(args.names) - set(mutants))
        if unknown:
            sys.exit(f"{args.list}: no mutant {' '.join(unknown)}")
        mutants = {name: mutants[name] for name in args.names}
    pending = pending_keys(args.pending)
    # one line a proof: name, answer and seconds
    results = {}
    for number, line in enumerate(pathlib.Path(args.results).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in ANSWERS:
            sys.exit(f"{args.results}:{number}: can't read '{line}'")
        results[fields[0]] = (fields[1], fields[2])

    # Each level's unmutated design against its own netlist comes first, since no
    # answer below means anything without it. At the top, the one level is the top.
    failed = 0
    listed = 0
    rows = []
    if args.names:
        levels = []
    elif args.top:
        levels = ["guayas_hes"]
    else:
        levels = sorted({mutant["level"] for mutant in mutants.values()})
    for level in levels:
        name = f"{level}_base"
        answer, seconds = results.get(name, ("missing", "-"))
        verdict = "as claimed" if answer == "equivalent" else "FAILED"
        failed += verdict == "FAILED"
        rows.append((name, "equivalent", answer, seconds, verdict))

    for name, mutant in mutants.items():
        answer, seconds = results.get(name, ("missing", "-"))
        key = f"{mutant['level']}_mutant_{name[len(mutant['level']) + 1:]}"
        if answer == mutant["claim"]:
            verdict = "as claimed"
        elif mutant["claim"] == "equivalent" and answer in ("different", "undecided") and key in pending:
            verdict = f"open, listed in {args.pending} as {key}"
            listed += 1
        else:
            verdict = "FAILED" if mutant["claim"] == "different" else f"FAILED, not listed as {key}"
            failed += 1
        rows.append((name, mutant["claim"], answer, seconds, verdict))

    width = max(len(row[0]) for row in rows)
    print(f"{'proof':<{width}} {'claim':<11} {'answer':<11} {'s':>7}  verdict")
    for row in rows:
        print(f"{row[0]:<{width}} {row[1]:<11} {row[2]:<11} {row[3]:>7}  {row[4]}")
    print(f"mutant proofs: {len(rows) - failed - listed} as claimed, {listed} open, {failed} failed")
    return 1 if failed else 0


EXPECTS = ("pass", "fail", "record")


def load_tasks(path):
    tasks = named_entries(path, "task")
    for task in tasks:
        if task["expect"] not in EXPECTS:
            sys.exit(f"{path}: {task['name']}: expect must be one of {', '.join(EXPECTS)}")
        if task.get("rename") and not task.get("tree"):
            sys.exit(f"{path}: {task['name']}: rename needs tree = true")
    return tasks


def tasks(args):
    for task in load_tasks(args.list):
        print(task["name"], task["file"], task["task"], task["mutant"] if task.get("tree") else "-",
              task.get("rename", "-"), task.get("timeout_s", args.timeout))


def answers(args):
    # one line a task: name, the status that SymbiYosys gave (PASS, FAIL, ERROR, ...) and seconds
    runs = {}
    for line in pathlib.Path(args.runs).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            runs[fields[0]] = (fields[1], int(fields[2]))

    # A control that does not fail makes its mutant's proof worthless. A part that
    # fails was proved on a block with free inputs, so it decides nothing at the
    # block's ports, and the mutant stays undecided.
    by_mutant = {}
    for task in load_tasks(args.list):
        by_mutant.setdefault(task["mutant"], []).append(task)
    for mutant, parts in by_mutant.items():
        status = {task["name"]: runs.get(task["name"], ("NONE", 0))[0] for task in parts}
        seconds = sum(runs.get(task["name"], ("NONE", 0))[1] for task in parts)
        claims = [task for task in parts if task["expect"] == "pass"]
        controls = [task for task in parts if task["expect"] == "fail"]
        if any(status[task["name"]] != "FAIL" for task in controls):
            answer = "refused"
        elif not claims:
            answer = "different"
        elif all(status[task["name"]] == "PASS" for task in claims):
            answer = "equivalent"
        else:
            answer = "undecided"
        print(mutant, answer, seconds)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("names")
    command.add_argument("list")
    command.add_argument("--level")
    command.add_argument("--top", action="store_true", help="only the mutants marked for the top")
    command.set_defaults(run=names)

    command = commands.add_parser("cases", help="the mutants that a bench run kills, with the run")
    command.add_argument("list")
    command.add_argument("--cases", default="tests/cases")
    command.set_defaults(run=cases)

    command = commands.add_parser("copy")
    command.add_argument("list")
    command.add_argument("name")
    command.add_argument("--root", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("files", nargs="+")
    command.set_defaults(run=copy)

    command = commands.add_parser("tasks", help="the formal tasks, one a line")
    command.add_argument("list")
    command.add_argument("--timeout", type=int, default=3600)
    command.set_defaults(run=tasks)

    command = commands.add_parser("answers", help="each mutant's answer from its formal tasks")
    command.add_argument("list")
    command.add_argument("runs")
    command.set_defaults(run=answers)

    command = commands.add_parser("check")
    command.add_argument("list")
    command.add_argument("results")
    command.add_argument("--pending", default="signoff/pending")
    command.add_argument("--top", action="store_true", help="the proofs at the top, against guayas_hes_base")
    command.add_argument("--names", nargs="+", help="only these mutants, with no base proof")
    command.set_defaults(run=check)

    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
