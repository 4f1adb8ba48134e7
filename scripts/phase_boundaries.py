#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as verilog  # noqa: E402

SCRIPT = "scripts/phase_boundaries.py"
PHASE = re.compile(r"scan_clk(\d+)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
MAX_STEPS = 200
KINDS = ("top to partition", "partition to top", "chain joint", "partition to partition",
         "top to top", "port to top", "top to port", "port to partition", "partition to port", "port to port")


class ReportError(Exception):
    pass


def read_report(path):
    """Worst path of every endpoint, each register's clock and each port's clocks, from sign-off's sta.tsv."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    slacks, registers, ports = [], {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7:
                raise ReportError(f"{path}:{number}: slack line of {len(fields)} fields")
            _, side, check, is_port, slack, endpoint, startpoint = fields
            slacks.append((side, check, is_port == "1", float(slack) * 1000, endpoint, startpoint))
        elif kind == "sink":
            registers[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            clocks = [f.split(":", 1)[1] for f in fields if f.startswith("clocks:")]
            for field in fields:
                if field.startswith("ports:"):
                    ports.setdefault(field.split(":", 1)[1], set()).update(clocks)
    if not slacks:
        raise ReportError(f"{path}: no endpoint slacks")
    return slacks, registers, ports


def block_clocks(netlist_paths, top, block, pin):
    """Top port that reaches each block instance's clock pin through buffers and inverters."""
    design = verilog.Netlist()
    for path in netlist_paths:
        design.read(path)
    module = design.modules.get(top)
    if module is None:
        raise ReportError(f"the netlists hold no module {top}")
    driver = dict(module.assigns)
    for master, pins in module.instances.values():
        if PASS_THROUGH.match(master) and "A" in pins and "Y" in pins:
            driver[pins["Y"][0]] = pins["A"][0]
    found = {}
    for instance, (master, pins) in module.instances.items():
        if master != block:
            continue
        bit = pins[pin][0]
        for _ in range(MAX_STEPS):
            if bit in module.directions:
                break
            if bit not in driver:
                raise ReportError(f"{instance}/{pin}: the net {bit} is driven by no buffer, inverter or port")
            bit = driver[bit]
        else:
            raise ReportError(f"{instance}/{pin}: no port within {MAX_STEPS} buffers")
        found[instance] = bit
    if not found:
        raise ReportError(f"{top} holds no instance of {block}")
    return found


def classify(point, is_port, registers, ports, partitions):
    """(place, clock) of a start or end point: place is top, partition or port."""
    if is_port or "/" not in point:
        clocks = sorted(ports.get(point, ()))
        return "port", "/".join(clocks) if clocks else "no clock"
    instance = point.split("/", 1)[0]
    if instance in partitions:
        return "partition", partitions[instance]
    owner = point.rsplit("/", 1)[0]
    return "top", registers.get(owner, "no clock")


def kind_of(start, end, startpoint, endpoint):
    if start == "partition" and end == "partition":
        outside = startpoint.rsplit("/", 1)[1].startswith("scan_out")
        inside = endpoint.rsplit("/", 1)[1].startswith("scan_in")
        return "chain joint" if outside and inside else "partition to partition"
    return f"{start} to {end}"


def worst_by_group(slacks, check, registers, ports, partitions):
    """{(launch clock, capture clock, kind): [worst slack ps, endpoints, worst endpoint, its startpoint]}"""
    groups = {}
    for _, role, is_port, slack, endpoint, startpoint in slacks:
        if role.split()[-1] != check:
            continue
        end, capture = classify(endpoint, is_port, registers, ports, partitions)
        start, launch = classify(startpoint, False, registers, ports, partitions)
        key = (launch, capture, kind_of(start, end, startpoint, endpoint))
        entry = groups.setdefault(key, [slack, 0, endpoint, startpoint])
        entry[1] += 1
        if slack < entry[0]:
            entry[0], entry[2], entry[3] = slack, endpoint, startpoint
    return groups


def phase(clock):
    match = PHASE.match(clock)
    return int(match.group(1)) if match else None


def table(hold, setup, phases):
    boundaries = [(p, (p + 1) % phases) for p in range(phases)] + [(p, p) for p in range(phases)]
    clock = [f"scan_clk{p}" for p in range(phases)]
    rows = []
    for launch, capture in boundaries:
        name = f"{launch} to {capture}" if launch != capture else f"within {launch}"
        kinds = sorted({key[2] for key in list(hold) + list(setup)
                        if key[:2] == (clock[launch], clock[capture])}, key=KINDS.index)
        if not kinds:
            rows.append((name, "no paths", "", "", "", ""))
        for kind in kinds:
            rows.append(row(name, kind, hold.get((clock[launch], clock[capture], kind)),
                            setup.get((clock[launch], clock[capture], kind))))
    others = sorted({key for key in list(hold) + list(setup)
                     if (phase(key[0]), phase(key[1])) not in boundaries or None in (phase(key[0]), phase(key[1]))},
                    key=lambda key: (key[0], key[1], KINDS.index(key[2])))
    for key in others:
        rows.append(row(f"{key[0]} to {key[1]}", key[2], hold.get(key), setup.get(key)))
    return rows


def row(name, kind, hold, setup):
    return (name, kind,
            f"{hold[0]:+.1f}" if hold else "none", str(hold[1]) if hold else "0",
            f"{setup[0]:+.1f}" if setup else "none",
            f"{hold[2]} from {hold[3]}" if hold else "")


def main():
    parser = argparse.ArgumentParser(description="Worst shift-mode hold at FF and setup at SS by phase boundary.")
    parser.add_argument("timing", type=Path, help="sign-off's timing folder of the shift mode (FF and SS inside)")
    parser.add_argument("--netlist", action="append", required=True, help="the top's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="module of the partitions")
    parser.add_argument("--block-clock", default="scan_clk", help="the block's shift clock pin")
    parser.add_argument("--phases", type=int, default=4)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        hold_slacks, hold_registers, hold_ports = read_report(args.timing / "FF" / "sta.tsv")
        setup_slacks, setup_registers, setup_ports = read_report(args.timing / "SS" / "sta.tsv")
        partitions = block_clocks(args.netlist, args.top, args.block, args.block_clock)
        hold = worst_by_group(hold_slacks, "hold", hold_registers, hold_ports, partitions)
        setup = worst_by_group(setup_slacks, "setup", setup_registers, setup_ports, partitions)
    except (ReportError, OSError, ValueError, KeyError) as error:
        sys.exit(f"phase boundaries: {error}")

    rows = [("boundary", "paths", "hold FF ps", "ends", "setup SS ps", "worst hold end")]
    rows += table(hold, setup, args.phases)
    widths = [max(len(r[i]) for r in rows) for i in range(5)]
    sources = f"{args.timing}/FF/sta.tsv and {args.timing}/SS/sta.tsv"
    lines = [f"# {args.top} shift mode, generated by {SCRIPT} from {sources}",
             "# worst slack of each endpoint's worst path, grouped by its launch and capture phase",
             "# partition clocks: " + ", ".join(f"{name} {port}" for name, port in sorted(partitions.items()))]
    for r in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(r, widths)) + "  " + r[5])
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
