#!/usr/bin/env python3
"""Net activity of one scope of a SAIF file, as a table for the power sessions.

Writes one line per net of the scope's own NET section: the name (with the SAIF escapes taken
out), the time at 1, the toggle count, and a header line with the duration in the file's time
unit. Nets of instances below the scope are left out, since the power session reads one level's
netlist. Fails where the scope is missing or holds no nets.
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path, separated by /")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tree = parse(Path(args.saif).read_text())
    if not tree or not isinstance(tree[0], list) or tree[0][0] != "SAIFILE":
        sys.exit("%s: not a SAIF file" % args.saif)
    top = tree[0]
    duration = field(top, "DURATION")
    timescale = field(top, "TIMESCALE")
    if not duration or not timescale:
        sys.exit("%s: no DURATION or TIMESCALE" % args.saif)

    node = top
    for name in args.scope.split("/"):
        found = [item for item in node[1:] if isinstance(item, list) and len(item) > 1
                 and item[0] == "INSTANCE" and unescape(item[1]) == name]
        if not found:
            sys.exit("%s: no instance %s on the way to %s" % (args.saif, name, args.scope))
        node = found[0]
    nets = [item for item in node[2:] if isinstance(item, list) and item and item[0] == "NET"]
    rows = []
    for section in nets:
        for net in section[1:]:
            if not isinstance(net, list) or len(net) < 2:
                continue
            values = {item[0]: item[1] for item in net[1:] if isinstance(item, list) and len(item) == 2}
            if "T1" not in values or "TC" not in values:
                sys.exit("%s: net %s has no T1 or TC" % (args.saif, net[0]))
            rows.append("%s %s %s" % (unescape(net[0]), values["T1"], values["TC"]))
    if not rows:
        sys.exit("%s: scope %s holds no nets" % (args.saif, args.scope))
    Path(args.out).write_text("duration %s %s\n" % (duration[0], "".join(timescale))
                              + "\n".join(rows) + "\n")
    print("%d nets of %s over %s %s" % (len(rows), args.scope, duration[0], "".join(timescale)))


if __name__ == "__main__":
    main()
