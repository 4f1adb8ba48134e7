#!/usr/bin/env python3
import argparse
import statistics
import sys
from pathlib import Path

CHECKS = (("SS", "setup"), ("FF", "hold"))
SIDE = {"setup": "max", "hold": "min"}


class ReportError(Exception):
    pass


def read_flow(path, mode, corner, check):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if len(lines) < 2:
        raise ReportError(f"{path}: no header")
    header = lines[0].split()
    expected = ["mode", mode, "corner", corner, "check", check]
    if header != expected:
        raise ReportError(f"{path}: header '{lines[0]}', expected '{' '.join(expected)}'")
    if lines[1].split() != ["slack_ps", "endpoint", "startpoint"]:
        raise ReportError(f"{path}: column line '{lines[1]}'")
    slacks = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split()
        if len(fields) != 3:
            raise ReportError(f"{path}:{number}: expected slack, endpoint and startpoint")
        try:
            slack = float(fields[0])
        except ValueError:
            raise ReportError(f"{path}:{number}: slack '{fields[0]}' is not a number") from None
        if fields[1] in slacks:
            raise ReportError(f"{path}:{number}: endpoint {fields[1]} listed twice")
        slacks[fields[1]] = (slack, fields[2])
    if not slacks:
        raise ReportError(f"{path}: no endpoints")
    return slacks


# Sign-off's sta.tsv has a slack line for the worst path of every endpoint: side, role, port flag,
# slack in ns, endpoint and start point.
def read_signoff(folder, mode, corner, check):
    table = folder / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        raise ReportError(f"{table}: missing")
    side = SIDE[check]
    slacks = {}
    worst = None
    for number, line in enumerate(table.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = float(fields[2]) * 1000.0
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != side:
            continue
        if len(fields) != 7:
            raise ReportError(f"{table}:{number}: slack line with {len(fields)} fields, expected 7")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise ReportError(f"{table}:{number}: slack '{fields[4]}' is not a number") from None
        endpoint = fields[5]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, fields[6])
    if not slacks:
        raise ReportError(f"{table}: no {side} slack lines")
    least = min(slack for slack, _ in slacks.values())
    if worst is None or abs(worst - least) > 0.001:
        raise ReportError(f"{table}: worst {side} slack line does not match its endpoints ({worst} and {least:.3f} ps)")

    # The path report of the same run must show the same worst slack.
    report = table.parent / f"{check}.rpt"
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    reported = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[1] == "slack" and fields[2] in ("(MET)", "(VIOLATED)"):
            reported.append(float(fields[0]) * 1000.0)
    if not reported:
        raise ReportError(f"{report}: no slack lines")
    if abs(min(reported) - least) > 0.1:
        raise ReportError(f"{report}: worst slack {min(reported):.1f} ps, but {table.name} gives {least:.1f} ps")
    return slacks


# Sign-off's worst endpoints and the flow's listed ones, matched by endpoint; returns the failures.
def compare(flow, signoff, count, tolerance, label):
    failures = 0
    signoff_worst = sorted(signoff, key=lambda endpoint: signoff[endpoint][0])[:count]
    if len(signoff_worst) < count:
        print(f"{label}: sign-off times only {len(signoff_worst)} endpoints, all compared")
    if len(flow) < min(count, len(signoff)):
        print(f"{label}: the flow lists {len(flow)} endpoints, fewer than {count}")
    flow_last = max(slack for slack, _ in flow.values())

    rows = []
    unknown = []
    for endpoint in sorted(set(signoff_worst) | set(flow)):
        if endpoint not in signoff:
            print(f"{label}: {endpoint} is not timed by sign-off")
            failures += 1
            continue
        signoff_slack, start = signoff[endpoint]
        if endpoint in flow:
            rows.append((flow[endpoint][0] - signoff_slack, endpoint, signoff_slack, start))
        elif signoff_slack < flow_last - tolerance:
            # Beyond the flow's list, its slack is at least that of the list's last endpoint.
            print(f"{label}: {endpoint} at {signoff_slack:.1f} ps in sign-off is not among the flow's worst "
                  f"{len(flow)}, whose last is {flow_last:.1f} ps")
            failures += 1
        else:
            unknown.append(endpoint)

    differences = [row[0] for row in rows]
    largest = max((abs(difference) for difference in differences), default=0.0)
    within = sum(abs(difference) <= tolerance for difference in differences)
    mean = statistics.mean(differences) if differences else 0.0
    print(f"{label}: {len(rows)} endpoints compared, worst difference {largest:.1f} ps, "
          f"mean {mean:+.1f} ps (flow minus sign-off), {within} within {tolerance:g} ps")
    print(f"  worst slack: flow {min(slack for slack, _ in flow.values()):.1f} ps, "
          f"sign-off {signoff[signoff_worst[0]][0]:.1f} ps")
    if unknown:
        print(f"  {len(unknown)} of sign-off's worst {count} lie just beyond the flow's list and are not compared")
    for difference, endpoint, signoff_slack, start in sorted(rows, key=lambda row: -abs(row[0]))[:5]:
        if abs(difference) <= tolerance:
            break
        print(f"  {difference:+7.1f} ps  {endpoint} from {start} (sign-off {signoff_slack:.1f} ps)")
    failures += len(rows) - within
    if not rows:
        print(f"{label}: no endpoint in both lists")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compares the flow's final timing with sign-off's by endpoint.")
    parser.add_argument("flow", type=Path, help="folder of timing_SS.txt and timing_FF.txt")
    parser.add_argument("signoff", type=Path, help="sign-off's output folder of the same design")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--paths", type=int, default=100, help="worst endpoints compared")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    arguments = parser.parse_args()

    failures = 0
    for corner, check in CHECKS:
        label = f"{arguments.mode} {corner} {check}"
        try:
            flow = read_flow(arguments.flow / f"timing_{corner}.txt", arguments.mode, corner, check)
            signoff = read_signoff(arguments.signoff, arguments.mode, corner, check)
        except (ReportError, OSError) as error:
            print(f"{label}: {error}")
            failures += 1
            continue
        failures += compare(flow, signoff, arguments.paths, arguments.tolerance, label)

    if failures:
        print(f"FAIL: {failures} findings (differences over {arguments.tolerance:g} ps, endpoints missing or reports unreadable)")
        return 1
    print(f"PASS: every compared endpoint within {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
