#!/usr/bin/env python3
"""Runs the lane's and the top's proofs listed in lane_top_proofs.toml and judges
each answer against the one the list expects."""

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RTL_SCRIPT = HERE / "lane_release_rtl.py"
MUTANTS = ROOT / "tests" / "mutants.py"
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.sv"]
DONE = re.compile(r"DONE \((PASS|FAIL|UNKNOWN|ERROR)")


def load(path):
    with open(path, "rb") as stream:
        runs = tomllib.load(stream)["run"]
    names = [run["name"] for run in runs]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        sys.exit(f"{path}: names given twice: {' '.join(twice)}")
    for run in runs:
        if run.get("expect") not in ("pass", "fail"):
            sys.exit(f"{path}: {run['name']}: expect must be pass or fail")
    return runs


def sources(tree, folders):
    files = ["rtl/hes_pkg.sv"]
    for folder in folders:
        files += sorted(str(path.relative_to(tree)) for path in (tree / "rtl" / folder).glob("*.sv"))
    return files


def prepare(run, work, reference, bad_list, tree):
    folder = work / "in"
    if work.exists():
        shutil.rmtree(work)
    folder.mkdir(parents=True)
    for file in HERE.iterdir():
        if file.suffix in (".sv", ".svh", ".sby"):
            shutil.copy(file, folder)
    for check in (ROOT / "tests").glob("*.sv"):
        shutil.copy(check, folder)
    for model in CELL_MODELS:
        shutil.copy(ROOT / model, folder)

    folders = run.get("folders", ["common", "lane"])
    if "bad" in run:
        bad = work / "bad"
        subprocess.run([sys.executable, str(MUTANTS), "copy", str(bad_list), run["bad"], "--root", str(tree),
                        "--out", str(bad), *sources(tree, folders)], check=True, cwd=tree, stdout=subprocess.DEVNULL)
        tree = bad
        print(f"{run['name']}: {run['bad']} applied\n" + (bad / "change.diff").read_text().rstrip())
    leave_out = [argument for name in run.get("leave_out", []) for argument in ("--leave-out", name)]
    subprocess.run([sys.executable, str(RTL_SCRIPT), "--tree", str(tree), "--folders", *folders, *leave_out,
                    "--out", str(folder / "candidate"), "--list", str(folder / "candidate.f"),
                    "--relative-to", str(folder)], check=True)
    if run.get("reference", False):
        subprocess.run([sys.executable, str(RTL_SCRIPT), "--commit", reference, "--suffix", "_reference",
                        "--folders", *folders, *leave_out, "--out", str(folder / "reference"),
                        "--list", str(folder / "reference.f"), "--relative-to", str(folder)],
                       check=True, cwd=ROOT)
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", default=str(HERE / "lane_top_proofs.toml"))
    parser.add_argument("--bad", default=str(HERE / "lane_bad.toml"))
    parser.add_argument("--group", required=True)
    parser.add_argument("--only", nargs="*", help="these runs of the group")
    parser.add_argument("--reference", required=True, help="commit of the reference release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tree", default=str(ROOT), help="checkout whose RTL is the candidate")
    args = parser.parse_args()

    runs = [run for run in load(args.list) if run["group"] == args.group]
    if args.only:
        runs = [run for run in runs if run["name"] in args.only]
    if not runs:
        sys.exit(f"{args.list}: no run in group {args.group}")

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for run in runs:
        work = out / run["name"]
        folder = prepare(run, work, args.reference, pathlib.Path(args.bad).resolve(), pathlib.Path(args.tree).resolve())
        start = time.time()
        command = ["sby", "-f", "-d", str(work / "run"), run["file"], run["task"]]
        # The run gets a session of its own, so that a time-out ends the solvers too.
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        try:
            log, _ = process.communicate(timeout=run.get("timeout_s", 1800))
            found = DONE.findall(log)
            answer = found[-1] if found else "ERROR"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            log, _ = process.communicate()
            answer = "TIMEOUT"
        seconds = time.time() - start
        (work / "sby.log").write_text(log)
        wanted = "PASS" if run["expect"] == "pass" else "FAIL"
        verdict = "as expected" if answer == wanted else "NOT AS EXPECTED"
        rows.append((run["name"], answer, wanted, seconds, verdict))
        print(f"{run['name']}: {answer}, expected {wanted}, {seconds:.0f} s, {verdict}", flush=True)
        if answer != wanted:
            for line in log.splitlines():
                if re.search(r"Assert failed|failed assertion|ERROR|error:|Unreached cover", line):
                    print("  " + line.strip())

    missed = [row for row in rows if row[4] != "as expected"]
    print(f"{args.group}: {len(rows) - len(missed)} of {len(rows)} runs as expected")
    if missed:
        print("open or failed: " + " ".join(f"{name} ({answer})" for name, answer, *_ in missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
