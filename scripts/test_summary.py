#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

LEVELS = {"primula_enc": "design.json", "track_tile": "designs/track_tile.json"}
CHECKS = ("bench", "coverage", "mutants")
CASE_LINE = re.compile(r"case (\S+): (\d+) cycles, (\d+) words, (\d+) register operations, clk_core ([\d.]+) ns$")
COVERED = re.compile(r"([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) covered")
CAUGHT = re.compile(r"([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) caught")
SURVIVOR = re.compile(r"survivor (\d+) \((\w+)\): (\S+): (.*)$")
HISTORY = 300


class SummaryError(Exception):
    pass


def load_report(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        raise SummaryError(f"no sign-off report {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        raise SummaryError(f"{path} is not readable: {error}")
    if report.get("name") != level:
        raise SummaryError(f"{path} is the report of {report.get('name')}, not {level}")
    for check in CHECKS:
        if check in report.get("not_run", []) or check not in report.get("checks", {}):
            raise SummaryError(f"{path} has no {check} check")
    return path, report


def item(report, path, check, name, pattern):
    for entry in report["checks"][check].get("items", []):
        if entry.get("name") == name:
            matched = pattern.match(entry.get("text", ""))
            if not matched:
                raise SummaryError(f"{path}: {check} item {name} reads '{entry.get('text')}'")
            percent, bar, count, total = matched.groups()
            return float(percent), float(bar), int(count), int(total)
    raise SummaryError(f"{path}: {check} has no item {name}")


def bench_runs(folder, level, path, report):
    with open(LEVELS[level]) as file:
        plusargs = json.load(file)["bench"]["plusargs"]
    statuses = {entry.get("name"): entry.get("status") for entry in report["checks"]["bench"].get("items", [])}
    runs = []
    for arguments in plusargs:
        # sign-off names a run by its plusargs, with a path cut to its last part
        words = []
        for word in arguments.split():
            key, equals, value = word.lstrip("+").partition("=")
            if equals and "/" in value:
                value = os.path.basename(value.rstrip("/"))
            words.append(key + equals + value)
        name = ",".join(words)
        if f"run/{name}" not in statuses:
            raise SummaryError(f"{path}: the bench has no run {name}")
        log = os.path.join(folder, level, "bench", f"run.{name}.log")
        if not os.path.isfile(log):
            raise SummaryError(f"no bench log {log}")
        with open(log, errors="replace") as file:
            lines = [line.rstrip("\n") for line in file]
        cases = [CASE_LINE.match(line) for line in lines if line.startswith("case ")]
        if len(cases) != 1 or not cases[0]:
            raise SummaryError(f"{log} has no line 'case NAME: ... words ...'")
        own = [line for line in lines if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
        verdict = "pass" if own and own[-1] == "BENCH PASS" and "BENCH FAIL" not in lines else "fail"
        if verdict != statuses[f"run/{name}"]:
            raise SummaryError(f"{log} ends in {verdict}, but the report says {statuses[f'run/{name}']}")
        case, cycles, words, operations, period = cases[0].groups()
        runs.append((case, int(cycles), int(words), int(operations), verdict))
    return runs


def git(*arguments, data=None):
    result = subprocess.run(["git", *arguments], input=data, capture_output=True, check=True)
    return result.stdout


def commit_of(inputs):
    # the newest commit whose files equal every committed input that the reports hashed; built views
    # (the tile's Liberty at the top) are not in the history
    try:
        paths = sorted(set(git("ls-files", "--", *inputs).decode().splitlines()))
        if not paths:
            raise SummaryError("none of the inputs that the reports hashed is committed")
        commits = git("rev-list", f"--max-count={HISTORY}", "HEAD").decode().split()
        digests = {}
        for commit in commits:
            blobs = {}
            for line in git("ls-tree", "-r", commit, "--", *paths).decode().splitlines():
                info, name = line.split("\t", 1)
                blobs[name] = info.split()[2]
            missing = [blob for blob in blobs.values() if blob not in digests]
            if missing:
                contents = git("cat-file", "--batch", data="\n".join(missing).encode() + b"\n")
                for blob in missing:
                    header, _, contents = contents.partition(b"\n")
                    size = int(header.split()[2])
                    digests[blob] = hashlib.sha256(contents[:size]).hexdigest()
                    contents = contents[size + 1:]
            if all(name in blobs and digests[blobs[name]] == inputs[name] for name in paths):
                return git("rev-parse", "--short", commit).decode().strip()
    except (subprocess.CalledProcessError, OSError, IndexError, ValueError) as error:
        raise SummaryError(f"cannot read the history: {error}")
    raise SummaryError(f"no commit of the last {HISTORY} holds the inputs that the reports hashed")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def summarize(folder):
    levels = {}
    inputs = {}
    for level in LEVELS:
        path, report = load_report(folder, level)
        for name, digest in report.get("inputs", {}).items():
            if inputs.setdefault(name, digest) != digest:
                raise SummaryError(f"the two reports hashed different copies of {name}")
        lines = item(report, path, "coverage", "lines", COVERED)
        branches = item(report, path, "coverage", "branches", COVERED)
        drawn = item(report, path, "mutants", "all", CAUGHT)
        control = item(report, path, "mutants", "control", CAUGHT)
        survivors = []
        for note in report["checks"]["mutants"].get("notes", []):
            if note.startswith("survivor"):
                matched = SURVIVOR.match(note)
                if not matched:
                    raise SummaryError(f"{path}: mutant note '{note}' is not read")
                survivors.append(matched.groups())
        failed = [check for check in CHECKS if report["checks"][check].get("status") != "pass"]
        levels[level] = dict(report=report, path=path, lines=lines, branches=branches, drawn=drawn, control=control,
                             survivors=survivors, failed=failed, runs=bench_runs(folder, level, path, report))
    if not inputs:
        raise SummaryError("the reports hash no inputs")
    commit = commit_of(inputs)

    version = levels[list(levels)[-1]]["report"].get("version", "unknown")
    text = ["Test results", "============", ""]
    text += textwrap.wrap(
        f"The testbench, coverage and mutants of both levels were run by sign-off {version} on the sources of "
        f"commit {commit}, which the reports hash. This file was written by ``scripts/test_summary.py`` from "
        f"``{folder}/<level>/report.json`` and the bench logs beside it. Every case compares each position word "
        "with the reference model, and a run passes only when exactly the expected number of words arrived.",
        width=100, break_on_hyphens=False) + [""]
    rows = []
    for level, data in levels.items():
        checks = ", ".join(f"{check} {'fail' if check in data['failed'] else 'pass'}" for check in CHECKS)
        lines, branches, drawn, control = (data[key] for key in ("lines", "branches", "drawn", "control"))
        rows.append([f"``{level}``", data["report"].get("verdict"), checks,
                     f"{lines[0]:.1f}% ({lines[2]} of {lines[3]})", f"{branches[0]:.1f}% ({branches[2]} of {branches[3]})",
                     f"{drawn[2]} of {drawn[3]} (bar {drawn[1]:g}%)", f"{control[2]} of {control[3]} (bar {control[1]:g}%)"])
    text += table(["level", "verdict", "checks", "lines", "branches", "mutants caught", "control mutants"], rows)
    text += ["", "The verdict is PARTIAL for a run of some checks (``--only``) and PASS only for a whole sign-off."]

    for level, data in levels.items():
        title = f"``{level}``"
        text += ["", title, "-" * len(title), ""]
        if level.startswith("track_tile"):
            text += ["The tile is tested where it stands, through the top's bench, so its cases are those of the",
                     "top.", ""]
        text += table(["case", "cycles", "words compared", "register operations", "result"],
                      [[f"``{case}``", f"{cycles:,}", f"{words:,}", operations, verdict.upper()]
                       for case, cycles, words, operations, verdict in data["runs"]])
        total = sum(run[2] for run in data["runs"])
        text += ["", f"The {len(data['runs'])} cases compare {total:,} position words together."]
        if data["survivors"]:
            text += ["", "Surviving mutants:", ""]
            text += table(["mutant", "draw", "place", "change"],
                          [[number, draw, f"``{place}``", change] for number, draw, place, change in data["survivors"]])
        else:
            text += ["", "No mutant survived."]
    return "\n".join(text) + "\n", levels, commit


def main():
    parser = argparse.ArgumentParser(description="summary of the test results of both levels for the hand-off")
    parser.add_argument("--reports", required=True, help="folder that holds <level>/report.json and <level>/bench/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", default=[],
                        help="NAME=DESIGN_FILE of a level, in place of the release levels")
    args = parser.parse_args()
    if args.level:
        LEVELS.clear()
        for entry in args.level:
            name, _, design = entry.partition("=")
            if not name or not design:
                print(f"TEST SUMMARY FAIL: --level {entry} is not NAME=DESIGN_FILE")
                return 1
            LEVELS[name] = design

    try:
        text, levels, commit = summarize(args.reports)
    except (SummaryError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"TEST SUMMARY FAIL: {error}")
        return 1
    failed = [f"{level} {check}" for level, data in levels.items() for check in data["failed"]]
    if failed:
        print(f"TEST SUMMARY FAIL: {', '.join(failed)} failed on commit {commit}")
        return 1
    with open(args.out, "w") as file:
        file.write(text)
    words = ", ".join(f"{level} {sum(run[2] for run in data['runs']):,} words in {len(data['runs'])} cases"
                      for level, data in levels.items())
    print(f"TEST SUMMARY PASS: {args.out} for commit {commit}: {words}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
