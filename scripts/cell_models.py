#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the kit's cell models, RVT only")
    parser.add_argument("output")
    args = parser.parse_args()

    files = sorted(Path(args.folder).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit("no cell models in %s" % args.folder)

    # The kit has models for RVT only, and the other flavours share their function, so each module is
    # repeated under the LVT and SLVT names. The UDPs appear in several files and are kept once.
    primitives = {}
    modules = []
    for path in files:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        modules.extend(match.group(0) for match in MODULE.finditer(text))
    if not modules:
        sys.exit("no cell modules found in %s" % args.folder)

    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(text + "\n" for text in primitives.values())
    lines.append("`celldefine")
    for flavour in FLAVOURS:
        for text in modules:
            lines.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text) + "\n")
    lines.append("`endcelldefine")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("%d cells in %d flavours, %d primitives" % (len(modules), len(FLAVOURS), len(primitives)))


if __name__ == "__main__":
    main()
