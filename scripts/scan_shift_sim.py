#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as verilog  # noqa: E402

HEADER = re.compile(r"chain (\d+) length (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) inversions (\d+)\s*$")
FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
MAX_STEPS = 64


class DescriptionError(Exception):
    pass


def read_description(path):
    """[{number, length, scan_in, scan_out, clock, inversions, entries}], each entry ("cell", name)."""
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            header = HEADER.match(line)
            if header:
                chain, length, scan_in, scan_out, clock, inversions = header.groups()
                chains.append({"number": int(chain), "length": int(length), "scan_in": scan_in,
                               "scan_out": scan_out, "clock": clock, "inversions": int(inversions),
                               "entries": []})
            elif line[0].isspace() and len(line.split()) == 1 and chains:
                chains[-1]["entries"].append(("cell", line.strip()))
            else:
                raise DescriptionError("%s:%d: cannot read '%s'" % (path, number, line.rstrip()))
    if not chains:
        raise DescriptionError("%s holds no chain" % path)
    return chains


def joined_chains(spec, blocks):
    """Chains that run through chain k of each block in turn, from FIRST:CLOCK:MODULE:INSTANCE,INSTANCE."""
    try:
        first, clock, master, instances = spec.split(":")
        first = int(first)
        instances = instances.split(",")
    except ValueError:
        raise DescriptionError("cannot read --joined %s" % spec)
    if master not in blocks:
        raise DescriptionError("--joined %s names %s, which has no chain description" % (spec, master))
    chains = []
    for inner in blocks[master]:
        number = first + inner["number"]
        chains.append({"number": number, "length": inner["length"] * len(instances),
                       "scan_in": "scan_in[%d]" % number, "scan_out": "scan_out[%d]" % number,
                       "clock": clock, "inversions": inner["inversions"] * len(instances),
                       "entries": [("segment", instance, inner["number"]) for instance in instances]})
    return chains


def expand(chains, blocks, design, top):
    """Cells of each chain as (instance path, cell name), with the blocks' segments filled in."""
    for chain in chains:
        cells = []
        for entry in chain["entries"]:
            if entry[0] == "cell":
                cells.append(((), entry[1]))
                continue
            _, instance, number = entry
            master = design.modules[top].instances.get(instance, (None,))[0]
            if master not in blocks:
                raise DescriptionError("chain %d names %s, which is no instance of a block with a chain description"
                                       % (chain["number"], instance))
            inner = [c for c in blocks[master] if c["number"] == number]
            if not inner:
                raise DescriptionError("%s has no chain %d" % (master, number))
            cells.extend(((instance,), name) for _, name in inner[0]["entries"])
        chain["cells"] = cells
        if len(cells) != chain["length"]:
            print("note: chain %d lists %d cells and gives length %d; the testbench takes the length"
                  % (chain["number"], len(cells), chain["length"]))


class Tracer:
    """Follows a scan path backwards through buffers, inverters and block ports to the flop or port ahead."""

    def __init__(self, design, directions, top):
        self.design = design
        self.directions = directions
        self.top = top
        self.drivers = {}

    def module_of(self, path):
        module = self.top
        for instance in path:
            module = self.design.modules[module].instances[instance][0]
        return module

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.design.modules[name]
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for instance, (master, pins) in module.instances.items():
            if master in self.design.modules:
                directions = self.design.modules[master].directions
            else:
                directions = self.directions.get(master, {})
            for pin, bits in pins.items():
                if directions.get(pin) != "output":
                    continue
                for pin_bit, bit in zip(self.design.pin_bits(master, pin, len(bits)), bits):
                    drivers[bit] = ("instance", instance, pin_bit)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        self.drivers[name] = drivers
        return drivers

    def connection(self, path, instance, pin_bit):
        """The net bit on an instance's pin, in the module that holds the instance."""
        module = self.design.modules[self.module_of(path)]
        master, pins = module.instances[instance]
        pin = pin_bit.split("[")[0]
        bits = pins.get(pin)
        if bits is None:
            return None
        names = self.design.pin_bits(master, pin, len(bits))
        return bits[names.index(pin_bit)] if pin_bit in names else None

    def back(self, path, bit):
        """(inversions, what lies ahead) from a net bit: ('flop', path, name) or ('port', bit)."""
        inversions = 0
        for _ in range(MAX_STEPS):
            module = self.module_of(path)
            driver = self.driver_map(module).get(bit)
            if driver is None:
                raise DescriptionError("net %s in %s has no driver" % (bit, module))
            if driver[0] == "assign":
                bit = driver[1]
                if bit.startswith("'"):
                    raise DescriptionError("a scan path in %s is tied to a constant" % module)
                continue
            if driver[0] == "port":
                if not path:
                    return inversions, ("port", bit)
                bit = self.connection(path[:-1], path[-1], bit)
                path = path[:-1]
                if bit is None:
                    raise DescriptionError("port %s of %s is open" % (driver[1], "/".join(path)))
                continue
            _, instance, pin_bit = driver
            master = self.design.modules[module].instances[instance][0]
            if master in self.design.modules:
                path = path + (instance,)
                bit = pin_bit
                continue
            if FLOP.match(master) and pin_bit == "QN":
                return inversions, ("flop", path, instance)
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                bit = self.connection(path, instance, "A")
                continue
            raise DescriptionError("a scan path passes %s (%s) in %s" % (instance, master, module))
        raise DescriptionError("a scan path in %s is longer than %d cells" % (module, MAX_STEPS))


def flop_input(tracer, path, name):
    module = tracer.design.modules[tracer.module_of(path)]
    if name not in module.instances:
        raise DescriptionError("%s is not in %s" % (name, module.name))
    master = module.instances[name][0]
    if not FLOP.match(master):
        raise DescriptionError("%s is a %s, not a scan flop" % (name, master))
    bit = tracer.connection(path, name, "SI")
    if bit is None:
        raise DescriptionError("%s has no scan input" % name)
    return bit


def reference(path, name, pin):
    return "dut." + "".join(verilog.escaped(p) + "." for p in path) + verilog.escaped(name) + "." + pin


def bit_literal(bits):
    value = "".join("1" if b else "0" for b in reversed(bits))
    return "%d'b%s" % (len(bits), value)


def write_testbench(args, design, chains, stages, top):
    module = design.modules[top]
    clocks = {}
    for item in args.clock:
        port, timing = item.split("=")
        phase, _, period = timing.partition(":")
        clocks[port] = (float(phase), float(period or args.period))
    slowest = max(period for _, period in clocks.values())
    held = dict(item.split("=") for item in args.set)
    chain_ports = {c["scan_in"].split("[")[0] for c in chains}
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "", "  localparam time SETTLE = 20;", "", "  // PORTS"]
    for port in module.ports:
        span = module.ranges.get(port)
        width = "[%d:%d] " % span if span else ""
        kind = "logic" if module.directions.get(port) == "input" and port not in chain_ports else "wire"
        lines.append("  %s %s%s;" % (kind, width, verilog.escaped(port)))
    lines += ["", "  %s dut (" % top]
    lines.append(",\n".join("    .%s(%s)" % (verilog.escaped(p), verilog.escaped(p)) for p in module.ports))
    lines += ["  );", "", "  // HELD INPUTS", "  initial begin"]
    for port in module.ports:
        if module.directions.get(port) != "input" or port in clocks or port in chain_ports:
            continue
        lines.append("    %s = %s;" % (verilog.escaped(port), "'1" if held.get(port) == "1" else "'0"))
    lines += ["  end", "", "  // SHIFT CLOCKS"]
    for clock, (phase, period) in clocks.items():
        lines.append("  initial begin %s = 1'b0; #(%s + %g); forever #%g %s = ~%s; end"
                     % (clock, "SETTLE", phase, period / 2, clock, clock))

    lines += ["", "  // CHAINS"]
    driven = set()
    for chain in chains:
        length = chain["length"]
        number = chain["number"]
        invert = stages[number]
        cells = chain["cells"][:length]
        observed = ", ".join(reference(p, n, "QN") for p, n in reversed(cells))
        if len(cells) < length:
            observed = "%d'bx, %s" % (length - len(cells), observed) if cells else "%d'bx" % length
        driven.add(chain["scan_in"])
        lines += [
            "  wire done_%d;" % number,
            "  int failures_%d;" % number,
            "  scan_chain_checker #(",
            "    .CHAIN(%d), .LENGTH(%d), .OUT_INVERTED(1'b%d), .SEED(%d)," % (number, length, chain["inversions"] % 2, args.seed * 1000 + number + 1),
            "    .STAGE_INVERTED(%s)" % bit_literal(invert + [0] * (length - len(invert))),
            "  ) chain_%d (" % number,
            "    .clock(%s), .scan_in(%s), .scan_out(%s)," % (chain["clock"], chain["scan_in"], chain["scan_out"]),
            "    .observed({%s})," % observed,
            "    .done(done_%d), .failures(failures_%d)" % (number, number),
            "  );",
            "",
        ]
    span = module.ranges.get(chains[0]["scan_in"].split("[")[0])
    if span:
        name = chains[0]["scan_in"].split("[")[0]
        for bit in range(min(span), max(span) + 1):
            if "%s[%d]" % (name, bit) not in driven:
                lines.append("  assign %s[%d] = 1'b0;" % (name, bit))

    numbers = [c["number"] for c in chains]
    lines += [
        "",
        "  // END",
        "  initial begin",
        "    wait (%s);" % " && ".join("done_%d" % n for n in numbers),
        "    #(%g);" % slowest,
        "    if (%s != 0) $fatal(1, \"SCAN SHIFT FAIL\");" % " + ".join("failures_%d" % n for n in numbers),
        "    $display(\"SCAN SHIFT PASS: %d chains\");" % len(chains),
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        "    #(%d);" % int((max(c["length"] for c in chains) * 5 + 20) * slowest + 1000),
        "    $fatal(1, \"SCAN SHIFT FAIL: time-out\");",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain description of the level")
    parser.add_argument("--netlist", required=True, action="append", help="final netlists, the level's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=DESCRIPTION of a block inside")
    parser.add_argument("--joined", action="append", default=[],
                        help="FIRST:CLOCK:MODULE:INSTANCE,... chains FIRST on through each block chain in turn")
    parser.add_argument("--models", action="append", default=[], help="cell and RAM models, for pin directions")
    parser.add_argument("--clock", action="append", required=True,
                        help="PORT=PHASE_NS[:PERIOD_NS] of a shift clock, by default of --period")
    parser.add_argument("--set", action="append", default=[], help="PORT=1 held high; other inputs are held low")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_description(args.chains)
        blocks = {}
        for item in args.block:
            master, path = item.split("=", 1)
            blocks[master] = read_description(path)
        for item in args.joined:
            chains.extend(joined_chains(item, blocks))
        design = verilog.Netlist()
        for path in args.netlist:
            design.read(path)
        if args.top not in design.modules:
            raise DescriptionError("no module %s in %s" % (args.top, " ".join(args.netlist)))
        expand(chains, blocks, design, args.top)
        tracer = Tracer(design, verilog.model_directions(args.models), args.top)

        # INVERTING STAGES
        # Each scan flop inverts, and so does every inverter on the wire ahead of it. Each stage's
        # parity goes to the testbench's model of the chain, which checks every cell. The scan output
        # is checked against the description's own count, so that a wrong count fails.
        stages = {}
        report = []
        for chain in chains:
            inverted = []
            inverters = 0
            mismatches = 0
            ahead = ("port", chain["scan_in"])
            for path, name in chain["cells"]:
                count, found = tracer.back(path, flop_input(tracer, path, name))
                inverted.append(count % 2)
                inverters += count
                mismatches += found != ahead
                ahead = ("flop", path, name)
            count, found = tracer.back((), chain["scan_out"])
            last = found == ahead
            counted = len(chain["cells"]) + inverters + count
            stages[chain["number"]] = inverted
            report.append("chain %d: %d cells, %d inversions described and %d counted in the netlist (%s), "
                          "%d links differ from the netlist%s"
                          % (chain["number"], len(chain["cells"]), chain["inversions"], counted,
                             "same parity" if (counted - chain["inversions"]) % 2 == 0 else "parity differs",
                             mismatches, "" if last else ", and scan_out is not on the last cell"))
    except (DescriptionError, OSError, ValueError, KeyError) as error:
        sys.exit("scan shift testbench: %s" % error)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(write_testbench(args, design, chains, stages, args.top))
    with open(out / "cells.txt", "w") as file:
        for chain in chains:
            for index, (path, name) in enumerate(chain["cells"]):
                file.write("%d %d %s\n" % (chain["number"], index, "/".join(path + (name,))))
    (out / "trace.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
