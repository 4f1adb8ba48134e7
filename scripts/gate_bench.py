#!/usr/bin/env python3
"""Runs of the testbench on final netlists.

prepare: writes a folder for each run of the bench that the design description lists, with the
run's file list: the design files given, the bench's include folders and files, and the run's
plusargs, one to a line.

verdict: reads each run's simulation log. A run passes only where its log has the bench's SUMMARY
line and ends in BENCH PASS; a missing log, a crash or a failed bench fails it. The bench prints
its verdict and calls $finish either way, so the exit status alone does not tell a failed bench.
"""
import argparse
import json
import re
import sys
from pathlib import Path


def prepare(args):
    description = json.loads(Path(args.design).read_text())
    bench = description.get("bench")
    if not bench or not bench.get("plusargs") or not bench.get("files"):
        sys.exit("%s: no bench with files and plusargs" % args.design)
    for path in args.file:
        if not Path(path).is_file():
            sys.exit("missing design file %s" % path)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    base = ["--timescale %s" % bench.get("timescale", "1ns/1ps")]
    base += ["+incdir+%s" % folder for folder in bench.get("inc", [])]
    base += args.file + bench["files"]
    for number, plusargs in enumerate(bench["plusargs"], 1):
        run = out / ("run%02d" % number)
        run.mkdir()
        (run / "files.f").write_text("\n".join(base + plusargs.split()) + "\n")
        (run / "plusargs.txt").write_text(plusargs + "\n")
    print("%d bench runs prepared in %s" % (len(bench["plusargs"]), out))


def verdict(args):
    runs = sorted(Path(args.out).glob("run[0-9][0-9]"))
    if not runs:
        print("FAIL  no bench runs in %s" % args.out)
        return 1
    failed = 0
    for run in runs:
        plusargs = (run / "plusargs.txt").read_text().strip()
        test = re.search(r"\+test=(\S+)", plusargs)
        name = "%s %s" % (run.name, test.group(1) if test else plusargs)
        log = run / "simulation.log"
        if not log.is_file():
            print("FAIL  %s: no simulation log" % name)
            failed += 1
            continue
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        summary = [line for line in lines if line.startswith("SUMMARY test ")]
        if lines and lines[-1] == "BENCH PASS" and summary:
            print("PASS  %s: %s" % (name, summary[-1][len("SUMMARY "):]))
        else:
            last = lines[-1] if lines else "empty log"
            mismatch = next((line for line in lines if line.startswith("MISMATCH")), "")
            print("FAIL  %s: %s%s" % (name, last, "; first: " + mismatch if mismatch else ""))
            failed += 1
    print("%d of %d bench runs pass (%s)" % (len(runs) - failed, len(runs), args.label))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--design", required=True, help="the design description with the bench's runs")
    first.add_argument("--out", required=True)
    first.add_argument("file", nargs="+", help="netlists, models and RTL, in the order they are read")
    second = commands.add_parser("verdict")
    second.add_argument("--out", required=True)
    second.add_argument("--label", default="final netlists")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
