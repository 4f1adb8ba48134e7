#!/usr/bin/env python3
"""Net activity of one scope of a SAIF file, as a table for the power sessions.

Writes one line per net of the scope's own NET section: the name (with the SAIF escapes taken
out), the time at 1, the toggle count, and a header line with the duration in the file's time
unit. Nets of instances below the scope are left out, since the power session reads one level's
netlist. With --minus, a second file of the same run that starts later, the table covers the time
between the two starts. Fails where the scope is missing or holds no nets.
"""
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(text):
    """The SAIF as nested lists of tokens."""
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError("unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced parentheses")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def field(entry, key):
    for item in entry[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item[1:]
    return None


def scope_nets(path, scope):
    """Duration, time unit and {net: (T1, TC)} of the scope's own nets."""
    tree = parse(Path(path).read_text())
    if not tree or not isinstance(tree[0], list) or tree[0][0] != "SAIFILE":
        sys.exit("%s: not a SAIF file" % path)
    top = tree[0]
    duration = field(top, "DURATION")
    timescale = field(top, "TIMESCALE")
    if not duration or not timescale:
        sys.exit("%s: no DURATION or TIMESCALE" % path)

    node = top
    for name in scope.split("/"):
        found = [item for item in node[1:] if isinstance(item, list) and len(item) > 1
                 and item[0] == "INSTANCE" and unescape(item[1]) == name]
        if not found:
            sys.exit("%s: no instance %s on the way to %s" % (path, name, scope))
        node = found[0]
    sections = [item for item in node[2:] if isinstance(item, list) and item and item[0] == "NET"]
    nets = {}
    for section in sections:
        for net in section[1:]:
            if not isinstance(net, list) or len(net) < 2:
                continue
            values = {item[0]: item[1] for item in net[1:] if isinstance(item, list) and len(item) == 2}
            if "T1" not in values or "TC" not in values:
                sys.exit("%s: net %s has no T1 or TC" % (path, net[0]))
            nets[unescape(net[0])] = (int(values["T1"]), int(values["TC"]))
    if not nets:
        sys.exit("%s: scope %s holds no nets" % (path, scope))
    return int(duration[0]), "".join(timescale), nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path, separated by /")
    parser.add_argument("--minus", help="a SAIF of the same run from a later start; the table then "
                        "covers the window between the two starts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    duration, unit, nets = scope_nets(args.saif, args.scope)

    # WINDOW
    # Both files end with the run, so the window's figures are the differences.
    if args.minus:
        later_duration, later_unit, later = scope_nets(args.minus, args.scope)
        if later_unit != unit:
            sys.exit("%s: time unit %s, not %s" % (args.minus, later_unit, unit))
        if set(later) != set(nets):
            sys.exit("%s: %d nets differ from those of %s" % (args.minus, len(set(later) ^ set(nets)), args.saif))
        if not 0 < later_duration < duration:
            sys.exit("%s: duration %d is not below %d" % (args.minus, later_duration, duration))
        window = {}
        for name, (time_high, toggles) in nets.items():
            later_high, later_toggles = later[name]
            if not (0 <= later_high <= time_high and 0 <= later_toggles <= toggles):
                sys.exit("net %s: the later start has more time at 1 or more toggles" % name)
            window[name] = (time_high - later_high, toggles - later_toggles)
        duration, nets = duration - later_duration, window

    rows = ["%s %d %d" % (name, time_high, toggles) for name, (time_high, toggles) in nets.items()]
    Path(args.out).write_text("duration %d %s\n" % (duration, unit) + "\n".join(rows) + "\n")
    print("%d nets of %s over %d %s" % (len(rows), args.scope, duration, unit))


if __name__ == "__main__":
    main()
