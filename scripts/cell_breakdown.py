#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

KINDS = [
    ("port", "Port buffers"),
    ("bus", "Slew, load and length repair on the broadcast and release buses"),
    ("design", "Slew, load and length repair elsewhere"),
    ("tree", "Clock tree buffers and inverters"),
    ("balance", "Clock balance and partition clock delay buffers"),
    ("hold", "Hold buffers of timing repair"),
    ("hold_eco", "Delay buffers of the hold ECO"),
    ("setup", "Setup repair (rebuffering, cloning, remapping)"),
    ("scan", "Scan"),
    ("tie", "Tie cells"),
    ("other", "Other"),
]
SHORT = {"port": "port", "bus": "bus repair", "design": "repair", "tree": "tree", "balance": "balance",
         "hold": "hold", "hold_eco": "hold ECO", "setup": "setup", "scan": "scan", "tie": "tie",
         "other": "other"}
PHYSICAL = [
    ("taps", "Taps and end caps"),
    ("fill", "Fill and decap cells"),
]
PHYSICAL_TYPES = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fill"}
SYNTH_INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
DESIGN_PREFIXES = {"wire", "max_length", "load_slew", "max_cap", "fanout", "slew", "load", "max_fanout"}
REBUFFER_PREFIXES = {"rebuffer", "split", "clone", "remap", "gate_clone"}
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
PIN_GROUPS = [
    ("broadcast (bc_*)", re.compile(r"^bc_")),
    ("done (done_*)", re.compile(r"^done_")),
    ("configuration (cfg_*)", re.compile(r"^cfg_")),
    ("egress (eg_*)", re.compile(r"^eg_")),
    ("release (rel_*)", re.compile(r"^rel_")),
    ("other partition pins", re.compile(r"")),
]
BUS_GROUPS = {"broadcast (bc_*)", "done (done_*)"}
TIMING_COMMANDS = re.compile(r"^\s*(repair_timing|repair_on_routes)\b", re.M)


class Missing(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "master_type", "area", "clock", "outputs", "inputs")

    def __init__(self, fields):
        self.name = fields[0].replace("\\", "")
        self.master = fields[1]
        self.master_type = fields[2]
        self.area = float(fields[3])
        self.clock = fields[4] == "1"
        self.outputs = pins(fields[5])
        self.inputs = pins(fields[6])


def pins(text):
    found = {}
    for item in text.split():
        pin, net = item.split("=", 1)
        found[pin] = net
    return found


def read_dump(path):
    if not path.is_file():
        raise Missing("no dump %s" % path)
    instances = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Missing("%s:%d: %d fields, not 7" % (path, number, len(fields)))
            instance = Instance(fields)
            instances[instance.name] = instance
    if not instances:
        raise Missing("no instances in %s" % path)
    return instances


def read_synthesized(path):
    if not path.is_file():
        raise Missing("no synthesized netlist %s" % path)
    names = {}
    with open(path) as file:
        for line in file:
            match = SYNTH_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                names[match.group(2).replace("\\", "")] = match.group(1)
    if not names:
        raise Missing("no instances in %s" % path)
    return names


def stages_of(scripts):
    """The numbered stage scripts in their order, with whether each repairs timing."""
    stages = []
    for path in scripts.glob("*.tcl"):
        match = re.match(r"^(\d+)_\w+$", path.stem)
        if match:
            stages.append((int(match.group(1)), path.stem, bool(TIMING_COMMANDS.search(path.read_text()))))
    if not stages:
        raise Missing("no numbered stage scripts in %s" % scripts)
    return [(name, timing) for _, name, timing in sorted(stages)]


def pin_groups(final):
    """Added or synthesized buffers and inverters between a partition pin and the next other cell, by
    the pin's group."""
    drivers = {}
    loads = collections.defaultdict(list)
    for instance in final.values():
        for net in instance.outputs.values():
            drivers[net] = instance
        for net in instance.inputs.values():
            loads[net].append(instance)

    def chain(instance):
        return (instance.master_type == "CORE" and BUFFER_MASTER.match(instance.master)
                and len(instance.inputs) == 1 and len(instance.outputs) == 1)

    found = {}
    for block in sorted(final.values(), key=lambda instance: instance.name):
        if block.master_type != "BLOCK":
            continue
        # RAMs have none of the named pins and are passed over.
        named = [pin for pin in {**block.inputs, **block.outputs}
                 if any(pattern.match(pin) for _, pattern in PIN_GROUPS[:-1])]
        if not named:
            continue
        for group, pattern in PIN_GROUPS:
            for pin, net in sorted(block.inputs.items()):
                if not pattern.match(pin):
                    continue
                driver = drivers.get(net)
                while driver is not None and chain(driver) and driver.name not in found:
                    found[driver.name] = group
                    driver = drivers.get(next(iter(driver.inputs.values())))
            for pin, net in sorted(block.outputs.items()):
                if not pattern.match(pin):
                    continue
                queue = [net]
                while queue:
                    for load in loads[queue.pop()]:
                        if chain(load) and load.name not in found:
                            found[load.name] = group
                            queue.append(next(iter(load.outputs.values())))
    return found


def classify(instance, stage, timing_stage, on_bus):
    name = instance.name
    prefix = re.sub(r"_?\d+$", "", name)
    if instance.master_type in PHYSICAL_TYPES:
        return PHYSICAL_TYPES[instance.master_type]
    if instance.master_type in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie"
    if re.match(r"^(input|output)\d+$|^scan_in_buffer_\d+$", name):
        return "port"
    if re.match(r"^clock_(balance|delay)_\d+$", name):
        return "balance"
    if name.startswith(("clkbuf", "clkload", "delaybuf")) or instance.clock:
        return "tree"
    if re.match(r"^hold_eco_\d+$", name):
        return "hold_eco"
    if re.match(r"^hold\d+$", name):
        return "hold"
    # The timing-driven placement buffers for slew, load and fanout under the same names as setup repair.
    if prefix in REBUFFER_PREFIXES and timing_stage:
        return "setup"
    if prefix in DESIGN_PREFIXES or prefix in REBUFFER_PREFIXES:
        return "bus" if on_bus else "design"
    if "scan" in stage:
        return "scan"
    return "other"


def breakdown(synthesized_path, scripts, dumps):
    synthesized = read_synthesized(synthesized_path)
    stages = stages_of(scripts)
    timing = dict(stages)
    present = {}
    started = {}
    first = None
    removed = collections.Counter()
    removed_area = 0.0
    dropped = collections.defaultdict(collections.Counter)
    for stage, _ in stages:
        current = read_dump(dumps / ("%s.tsv" % stage))
        if first is None:
            first = current
            missing = [name for name in synthesized if name not in current]
            if missing:
                raise Missing("%d synthesized instances are not in %s, such as %s"
                              % (len(missing), stage, missing[0]))
        for name in list(started):
            if name in current:
                continue
            if name in synthesized:
                removed[stage] += 1
                removed_area += first[name].area
            else:
                kind = classify(present[name], started[name], timing[started[name]], False)
                dropped[kind][stage] += 1
            del started[name]
        for name in current:
            started.setdefault(name, stage)
        present = current
    final = present

    groups = pin_groups(final)
    added = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    others = collections.Counter()
    by_group = collections.defaultdict(collections.Counter)
    changed = 0
    changed_area = 0.0
    for name, instance in final.items():
        if instance.master_type == "BLOCK":
            continue
        if name in synthesized:
            if instance.master != first[name].master:
                changed += 1
                changed_area += instance.area - first[name].area
            continue
        stage = started[name]
        kind = classify(instance, stage, timing[stage], groups.get(name) in BUS_GROUPS)
        added[kind][stage] += 1
        area[kind] += instance.area
        if kind == "other":
            others[re.sub(r"\d+", "N", name)] += 1
        if name in groups:
            by_group[groups[name]][kind] += 1

    placed = [instance for instance in final.values()
              if instance.master_type not in PHYSICAL_TYPES and instance.master_type != "BLOCK"]
    return {
        "stages": [stage for stage, _ in stages],
        "synthesized": sum(1 for cell in synthesized.values() if "_ASAP7_75t_" in cell),
        "synthesized_area": sum(first[name].area for name in synthesized
                                if first[name].master_type != "BLOCK"),
        "placed": len(placed),
        "placed_area": sum(instance.area for instance in placed),
        "added": added,
        "area": area,
        "removed": removed,
        "removed_area": removed_area,
        "dropped": dropped,
        "changed": changed,
        "changed_area": changed_area,
        "swapped": sum(1 for name in synthesized if name in final and first[name].master.startswith("DFF")
                       and final[name].master.startswith("SDF")),
        "others": others,
        "by_group": by_group,
    }


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def count(value):
    return "{:,}".format(value)


def um2(value):
    return "{:,.1f}".format(value + 0.0)


def total(counter):
    return sum(counter.values())


def render(levels, command):
    names = list(levels)
    out = ["Added cells by kind", "===================", "",
           "Generated by ``scripts/cell_breakdown.py`` (``make cell-breakdown``) from the stage databases and",
           "the synthesized netlists. It is not to be edited.", "",
           "Synthesized cells are the kit cells of the synthesized netlist. Placed cells are the standard cells",
           "of the final database except taps, end caps, fill and decap cells. RAMs and partitions are left out",
           "of both. A cell counts as added when its name is not in the synthesized netlist, and it belongs to",
           "the stage from which it is present in every database up to the last. The broadcast and release",
           "buses are the buffers and inverters between a partition's bc_* and done_* pins and the next other",
           "cell. Areas are those of the final masters.", ""]

    def row(title, cells, area, parenthesized=False):
        """A row of cells and area for every level, from functions of a level's figures."""
        texts = [title]
        for level in names:
            value = count(cells(levels[level]))
            texts += ["(%s)" % value if parenthesized else value, um2(area(levels[level]))]
        return texts

    def added_cells(data):
        return sum(total(data["added"][key]) for key, _ in KINDS)

    def added_area(data):
        return sum(data["area"][key] for key, _ in KINDS)

    header = ["kind"] + [text for level in names for text in ("%s cells" % level, "%s um2" % level)]
    rows = [row(title, lambda data: total(data["added"][key]), lambda data: data["area"][key])
            for key, title in KINDS]
    rows += [
        row("Added in all", added_cells, added_area),
        row("Synthesized cells removed", lambda data: -total(data["removed"]), lambda data: -data["removed_area"]),
        row("Synthesized cells resized or swapped", lambda data: data["changed"], lambda data: data["changed_area"],
            parenthesized=True),
        row("Synthesized", lambda data: data["synthesized"], lambda data: data["synthesized_area"]),
        row("Placed", lambda data: data["placed"], lambda data: data["placed_area"]),
    ]
    rows += [row("%s, not placed cells" % title, lambda data: total(data["added"][key]),
                 lambda data: data["area"][key]) for key, title in PHYSICAL]
    out += [table(header, rows), ""]

    out += ["The count of resized or swapped cells, in parentheses, is not part of the sums.", ""]
    for level in names:
        data = levels[level]
        cells = data["synthesized"] - total(data["removed"]) + added_cells(data)
        area = data["synthesized_area"] - data["removed_area"] + added_area(data) + data["changed_area"]
        agree = cells == data["placed"] and abs(area - data["placed_area"]) < 0.05
        text = ("%s: %s synthesized cells, less %s removed, plus %s added, give %s cells of %s um2 with the "
                "resized ones, %s the %s placed cells of %s um2."
                % (level.capitalize(), count(data["synthesized"]), count(total(data["removed"])),
                   count(added_cells(data)), count(cells), um2(area), "as do" if agree else "against",
                   count(data["placed"]), um2(data["placed_area"])))
        if data["swapped"]:
            text += " Of the resized cells, %s are flops swapped to scan flops in place." % count(data["swapped"])
        dropped = sum(total(data["dropped"][key]) for key, _ in KINDS)
        if dropped:
            parts = ["%s %s" % (count(total(data["dropped"][key])), SHORT[key])
                     for key, _ in KINDS if total(data["dropped"][key])]
            text += (" A further %s added cells were taken out again before the last stage (%s)."
                     % (count(dropped), ", ".join(parts)))
        if data["others"]:
            text += " Other cells: %s." % ", ".join("%s %s" % (count(value), name)
                                                   for name, value in data["others"].most_common(10))
        out += textwrap.wrap(text, 100, initial_indent="* ", subsequent_indent="  ")
    out.append("")

    for level in names:
        data = levels[level]
        title = "%s by stage" % level.capitalize()
        out += [title, "-" * len(title), "",
                "Cells added in each stage that are still in the last one, and the cells that each stage",
                "takes out.", ""]
        keys = KINDS + PHYSICAL
        stages = [stage for stage in data["stages"]
                  if any(data["added"][key][stage] or data["dropped"][key][stage] for key, _ in keys)
                  or data["removed"][stage]]
        rows = []
        for key, title in keys:
            if total(data["added"][key]):
                rows.append([title] + [count(data["added"][key][stage]) for stage in stages])
        rows.append(["Synthesized cells removed"] + [count(-data["removed"][stage]) for stage in stages])
        rows.append(["Added cells taken out again"] + [count(-sum(data["dropped"][key][stage] for key, _ in KINDS))
                                                      for stage in stages])
        out += [table(["kind"] + stages, rows), ""]

    for level in names:
        data = levels[level]
        if not data["by_group"]:
            continue
        title = "%s buffers at partition pins" % level.capitalize()
        out += [title, "-" * len(title), "",
                "Added buffers and inverters between a partition pin and the next other cell, by the pin's group",
                "and by kind.", ""]
        kinds = [(key, title) for key, title in KINDS
                 if any(data["by_group"][group][key] for group, _ in PIN_GROUPS)]
        rows = []
        for group, _ in PIN_GROUPS:
            if total(data["by_group"][group]):
                rows.append([group] + [count(data["by_group"][group][key]) for key, _ in kinds]
                            + [count(total(data["by_group"][group]))])
        out += [table(["pins"] + [SHORT[key] for key, _ in kinds] + ["all"], rows), ""]

    out += ["Command::", "", "   " + command, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Added cells of each level by kind and by stage.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "SYNTHESIZED", "SCRIPTS", "DUMPS"),
                        help="a level: its synthesized netlist, folder of numbered stage scripts, "
                             "and folder of the stage dumps named STAGE.tsv")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    levels = {}
    try:
        for name, synthesized, scripts, dumps in args.level:
            levels[name] = breakdown(Path(synthesized), Path(scripts), Path(dumps))
    except Missing as error:
        print("cell breakdown: %s" % error, file=sys.stderr)
        return 1
    text = render(levels, " ".join(["python3", "scripts/cell_breakdown.py"] + sys.argv[1:]))
    Path(args.out).write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
