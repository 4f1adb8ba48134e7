#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef  # noqa: E402

# TARGETS
SLVT_SHARE_PCT = 25.0
UTILIZATION_PCT = 54.0
UTILIZATION_POINTS = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
MAX_CHANNEL_UM = 10.0
IR_SCALE = 1.25
IR_DROP_PCT = 3.0
LATENCY_CYCLES = 10
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")
LATENCY_FIGURE = "bench_max_latency_edges"
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

# The bench measures the edge after which eg_valid shows a copy. The queue write that the latency
# target counts is two edges earlier, since the queue read and the output skid take one edge each.
QUEUE_TO_EGRESS_EDGES = 2

UNPLACED_MASTERS = ("FILLER", "DECAP")
SIDEWAYS = ("W", "E", "FW", "FE")
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(R|L|SL))\s+\S")
MACRO = re.compile(r"^\s*(fake\w+)\s+\S")


class Missing(Exception):
    pass


def need(path, what):
    if not path or not os.path.isfile(path):
        raise Missing("no %s (%s)" % (what, path))
    return path


# READERS
def read_def(path):
    """Die, core rows and placed components of a DEF."""
    text = Path(need(path, "DEF")).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Missing("%s has no units or die area" % path)
    units = float(units.group(1))
    design = {"die": [float(v) / units for v in die.groups()], "rows": [], "components": {}}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in row.groups())
        design["rows"].append((x / units, y / units, count_x * step_x / units, max(count_y * step_y / units, 0.0)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Missing("%s has no components" % path)
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    return design


def count_cells(path):
    """Kit cells by flavour and RAM macros of a final netlist; hardened blocks are left out."""
    flavours = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    with open(need(path, "final netlist")) as file:
        for line in file:
            match = CELL.match(line)
            if match:
                flavours[match.group(2)] += 1
            elif MACRO.match(line):
                macros += 1
    if not sum(flavours.values()):
        raise Missing("no kit cells in %s" % path)
    return flavours, macros


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Missing("cannot read %s: %s" % (path, error))
    if not isinstance(report.get("checks"), dict):
        raise Missing("%s holds no checks" % path)
    return report


def workload_mode(report):
    """Mode of the power workload, from the power check's total."""
    for item in report["checks"].get("power", {}).get("items", []):
        if item.get("name") == "total":
            match = re.search(r"\bmode (\w+)", item.get("text", ""))
            if match:
                return match.group(1)
    return None


def rail_drops(path, report):
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*(%s) %%" % NUMBER, item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if set(RAILS) - set(drops):
        raise Missing("%s gives no drop for %s" % (path, ", ".join(sorted(set(RAILS) - set(drops)))))
    return drops


def current(report, path, files):
    """Fails where the report names an older copy of one of the files, or none of them."""
    named = {os.path.basename(key): digest for key, digest in report.get("inputs", {}).items()}
    for file in files:
        name = os.path.basename(file)
        if name not in named:
            raise Missing("%s does not name %s among its inputs" % (path, name))
        if named[name] != sha256(need(file, name)):
            raise Missing("%s was made on an older %s" % (path, name))


def stale_sources(report):
    """Sources of the report that have changed since, among the RTL and the testbench."""
    changed = []
    for key, digest in report.get("inputs", {}).items():
        if key.startswith(("rtl/", "tb/")) and (not os.path.isfile(key) or sha256(key) != digest):
            changed.append(key)
    return changed


# CHECKS
def check_slvt(args):
    rows = []
    counted = {}
    for level, path, copies in (("partition", args.partition_netlist, args.partition_copies),
                                ("top", args.top_netlist, 1)):
        try:
            flavours, macros = count_cells(path)
        except Missing as error:
            rows.append(("slvt_%s" % level, False, "cannot be measured: %s" % error, ""))
            continue
        cells = sum(flavours.values()) + macros
        share = 100.0 * flavours["SL"] / cells
        counted[level] = (copies * flavours["SL"], copies * cells)
        rows.append(("slvt_%s" % level, share <= SLVT_SHARE_PCT, "%.1f%% of %d cells" % (share, cells),
                     "at most %.0f%%" % SLVT_SHARE_PCT))
    if len(counted) == 2:
        slvt = sum(c[0] for c in counted.values())
        total = sum(c[1] for c in counted.values())
        share = 100.0 * slvt / total
        rows.append(("slvt_block", share <= SLVT_SHARE_PCT,
                     "%.1f%% of %d cells (%d partitions)" % (share, total, args.partition_copies),
                     "at most %.0f%%" % SLVT_SHARE_PCT))
    return rows


def check_outline(args, masters):
    design = read_def(args.partition_def)
    left, bottom, right, top = design["die"]
    aspect = (right - left) / (top - bottom)
    rows = design["rows"]
    if not rows:
        raise Missing("%s has no rows" % args.partition_def)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + max(r[3], 0.27) for r in rows))
    area = 0.0
    for name, (master, *_) in design["components"].items():
        if master.startswith(UNPLACED_MASTERS):
            continue
        if master not in masters:
            raise Missing("no LEF for %s" % master)
        width, height = masters[master]["size"]
        area += width * height
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    return [
        ("partition_utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_POINTS,
         "%.2f%%" % utilization, "%.0f%% within %.0f point" % (UTILIZATION_PCT, UTILIZATION_POINTS)),
        ("partition_aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
         "%.3f (%.2f x %.2f um)" % (aspect, right - left, top - bottom),
         "%.0f:1 within %.0f%%" % (ASPECT, 100 * ASPECT_TOLERANCE)),
    ]


def check_channels(args, masters):
    design = read_def(args.top_def)
    if args.partition_master not in masters:
        raise Missing("no LEF for %s" % args.partition_master)
    width, height = masters[args.partition_master]["size"]
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == args.partition_master:
            size = (height, width) if orient in SIDEWAYS else (width, height)
            boxes[name] = (x, y, x + size[0], y + size[1])
    if len(boxes) < 2:
        raise Missing("%d placed %s in %s" % (len(boxes), args.partition_master, args.top_def))

    # Each partition's nearest neighbour on either axis, among those that face it over some length.
    widest = (0.0, "")
    for name, box in boxes.items():
        for axis in (0, 1):
            other_axis = 1 - axis
            gaps = []
            for other, facing in boxes.items():
                overlap = min(box[other_axis + 2], facing[other_axis + 2]) - max(box[other_axis], facing[other_axis])
                if other == name or overlap <= 0 or facing[axis] < box[axis + 2]:
                    continue
                gaps.append((facing[axis] - box[axis + 2], other))
            if gaps:
                gap, other = min(gaps)
                widest = max(widest, (gap, "%s and %s" % (name, other)))
    return [("partition_channels", widest[0] <= MAX_CHANNEL_UM + 1e-3,
             "%.3f um widest, between %s" % widest, "at most %.0f um" % MAX_CHANNEL_UM)]


def check_clock_slew(args):
    limits = []
    for path in args.sdc:
        text = Path(need(path, "SDC")).read_text()
        if re.search(r"^\s*set_max_transition\b[^\n]*-clock_path", text, re.M):
            limits.append(path)
    if not limits:
        return [("clock_slew", None, "no SDC sets set_max_transition -clock_path",
                 "only where an SDC sets one")]
    return [("clock_slew", False, "a clock path limit is set in %s, and this script does not measure it"
             % ", ".join(limits), "measured at every clock tree pin")]


def check_ir(args):
    # Each level's functional figure comes from its own sign-off run, and its shift figure from a run
    # of the same level named with -shift, whose workload is the shift mode's.
    levels = (("partition", args.partition_top, args.partition_def), ("top", args.top_top, args.top_def))
    rows = []
    for mode in MODES:
        drops = {}
        missing = []
        for level, top, layout in levels:
            name = top if mode == MODES[0] else "%s-%s" % (top, mode)
            path = os.path.join(args.signoff, name, "report.json")
            if not os.path.isfile(path):
                missing.append("no %s-mode IR figure for %s (%s)" % (mode, top, path))
                continue
            try:
                report = load_report(path)
                found = workload_mode(report)
                if found != mode:
                    raise Missing("%s has the workload of mode %s, not %s" % (path, found, mode))
                current(report, path, [layout])
                drops[level] = rail_drops(path, report)
            except Missing as error:
                missing.append(str(error))
        if missing:
            found = ["%s %s" % (level, ", ".join("%s %.3f%%" % rail for rail in sorted(rails.items())))
                     for level, rails in drops.items()]
            rows.append(("ir_drop_%s" % mode, False, "; ".join(missing + found), "at most %.0f%%" % IR_DROP_PCT))
            continue
        for rail in RAILS:
            total = IR_SCALE * (drops["partition"][rail] + drops["top"][rail])
            rows.append(("ir_drop_%s_%s" % (mode, rail), total <= IR_DROP_PCT,
                         "%.2f%% = %.2f x (%.3f%% + %.3f%%)" % (total, IR_SCALE, drops["partition"][rail],
                                                                drops["top"][rail]),
                         "at most %.0f%%" % IR_DROP_PCT))
    return rows


def check_latency(args):
    edges = []
    stale = []
    for path in sorted(glob.glob(os.path.join(args.signoff, "*", "report.json"))):
        try:
            report = load_report(path)
        except Missing:
            continue
        figure = report.get("figures", {}).get(LATENCY_FIGURE)
        if report.get("top") not in (args.top_top, args.partition_top) or figure is None:
            continue
        changed = stale_sources(report)
        if changed:
            stale.append("%s (%s changed since)" % (path, changed[0]))
            continue
        edges.append((float(figure), path))
    if not edges:
        raise Missing("no bench figure %s under %s%s" % (LATENCY_FIGURE, args.signoff,
                                                         "; stale: " + "; ".join(stale) if stale else ""))
    figure, path = max(edges)
    latency = figure - QUEUE_TO_EGRESS_EDGES
    return [("latency", latency <= LATENCY_CYCLES,
             "%.0f cycles to the queue write (eg_valid after edge %.0f, %s)" % (latency, figure, path),
             "at most %d cycles" % LATENCY_CYCLES)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells, RAMs and partition")
    parser.add_argument("--sdc", action="append", default=[], help="every SDC of both levels")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--partition-top", default="mcx_partition")
    parser.add_argument("--top-top", default="mcx_top")
    parser.add_argument("--partition-master", default="mcx_partition")
    parser.add_argument("--partition-copies", type=int, default=8)
    args = parser.parse_args()

    masters = read_lef([path for path in args.lef if os.path.isfile(path)])
    checks = [
        ("slvt", lambda: check_slvt(args)),
        ("partition_outline", lambda: check_outline(args, masters)),
        ("partition_channels", lambda: check_channels(args, masters)),
        ("clock_slew", lambda: check_clock_slew(args)),
        ("ir_drop", lambda: check_ir(args)),
        ("latency", lambda: check_latency(args)),
    ]
    rows = []
    for name, check in checks:
        try:
            rows.extend(check())
        except (Missing, OSError, ValueError, KeyError, ZeroDivisionError) as error:
            rows.append((name, False, "cannot be measured: %s" % error, ""))

    width = max(len(row[0]) for row in rows)
    for name, passed, figure, target in rows:
        status = "SKIP" if passed is None else "PASS" if passed else "FAIL"
        print("%-4s  %-*s  %s%s" % (status, width, name, figure, "  (%s)" % target if target else ""))
    passed = sum(1 for row in rows if row[1] is True)
    failed = sum(1 for row in rows if row[1] is False)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
