#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
MAX_CHANNEL_UM = 10.0
BUMP_PITCH_UM = 50.0
TOP_SIGNAL_LAYER = 7
POWER_LAYERS = ("M8", "M9")
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS",
                "MYR90": "FE", "MXR90": "FW"}
TOLERANCE = 0.002


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([^\s\[{]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_partition(path, master):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (master, master), text, re.S)
    if not match:
        sys.exit("no MACRO %s in %s" % (master, path))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    return float(size.group(1)), float(size.group(2))


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def read_def(path, master):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    parts = sections(text)
    partitions = []
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if match and match.group(2) == master:
            name = match.group(1).replace("\\", "")
            partitions.append((name, float(match.group(3)) / units, float(match.group(4)) / units, match.group(5)))
    pins = []
    for item in parts.get("PINS", []):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        if not layer or not place:
            pins.append((name, None, None, None, use.group(1) if use else "SIGNAL"))
            continue
        x = (float(place.group(1)) + (float(layer.group(2)) + float(layer.group(4))) / 2) / units
        y = (float(place.group(2)) + (float(layer.group(3)) + float(layer.group(5))) / 2) / units
        pins.append((name, layer.group(1), x, y, use.group(1) if use else "SIGNAL"))
    special = {}
    for item in parts.get("SPECIALNETS", []):
        name = re.match(r"-\s+(\S+)", item).group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
        special[name] = (use.group(1) if use else "SIGNAL", layers)
    routed = {}
    for item in parts.get("NETS", []):
        name = re.match(r"-\s+(\S+)", item).group(1)
        routed[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    return die, partitions, pins, special, routed


def planned_port(name):
    match = re.fullmatch(r"(eg_valid|eg_ready|rel_valid|eg_data|rel_slot)\[(\d+)\]", name)
    if not match:
        return None
    width = {"eg_data": 144, "rel_slot": 7}.get(match.group(1), 1)
    return int(match.group(2)) // width


def check(arguments):
    settings = read_settings(arguments.settings)
    master = settings.get("partition_master", "mcx_partition")
    width, height = read_partition(arguments.partition_lef, master)
    die, partitions, pins, special, routed = read_def(arguments.def_file, master)
    x_low, y_low, x_high, y_high = die
    faults = []

    # PARTITIONS AND CHANNELS
    if len(partitions) != 8:
        faults.append("%d partitions placed, planned 8" % len(partitions))
    middle = (y_low + y_high) / 2
    north = sorted((p for p in partitions if p[2] + height / 2 > middle), key=lambda p: p[1])
    south = sorted((p for p in partitions if p[2] + height / 2 <= middle), key=lambda p: p[1])
    for row, key in ((north, "north_orientation"), (south, "south_orientation")):
        planned = ORIENTATIONS[settings[key]]
        for name, x, y, orientation in row:
            if orientation != planned:
                faults.append("%s is %s, planned %s" % (name, orientation, planned))
        for left, right in zip(row, row[1:]):
            gap = right[1] - (left[1] + width)
            if gap > MAX_CHANNEL_UM + TOLERANCE or gap < -TOLERANCE:
                faults.append("channel between %s and %s is %.3f um, limit %.1f um" % (left[0], right[0], gap, MAX_CHANNEL_UM))
    if north and south:
        spine = min(p[2] for p in north) - max(p[2] + height for p in south)
        if spine > MAX_CHANNEL_UM + TOLERANCE or spine < float(settings["spine_height"]) - TOLERANCE:
            faults.append("spine is %.3f um, planned %s um and at most %.1f um" % (spine, settings["spine_height"], MAX_CHANNEL_UM))
    head = float(settings["head_width"])
    for name, x, y, orientation in partitions:
        if x < x_low + head - TOLERANCE:
            faults.append("%s starts at x %.3f um, inside the %.1f um head" % (name, x, head))
    columns = north + south

    # PIN SIDES
    for name, layer, x, y, use in pins:
        if use in ("POWER", "GROUND"):
            continue
        if layer is None:
            faults.append("pin %s is not placed" % name)
            continue
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            faults.append("pin %s is on %s, above M%d" % (name, layer, TOP_SIGNAL_LAYER))
        depth = float(settings["pin_depth"])
        side = ("west" if x <= x_low + depth else "east" if x >= x_high - depth else
                "north" if y >= y_high - depth else "south" if y <= y_low + depth else "inside")
        port = planned_port(name)
        planned = "west" if port is None else "north" if port < 16 else "south"
        if side != planned:
            faults.append("pin %s is on the %s edge, planned %s" % (name, side, planned))
        elif port is not None and len(columns) == 8:
            owner = columns[port // 4]
            if not owner[1] <= x <= owner[1] + width:
                faults.append("pin %s at x %.3f um is not over its partition %s" % (name, x, owner[0]))

    # ROUTING LAYERS
    for key in ("max_routing_layer",):
        if layer_number(settings[key]) > TOP_SIGNAL_LAYER:
            faults.append("setting %s is %s, above M%d" % (key, settings[key], TOP_SIGNAL_LAYER))
    for name, layers in routed.items():
        high = [layer for layer in layers if layer_number(layer) > TOP_SIGNAL_LAYER]
        if high:
            faults.append("net %s is routed on %s, above M%d" % (name, " ".join(sorted(high)), TOP_SIGNAL_LAYER))
    power_layers = set()
    for name, (use, layers) in special.items():
        if use in ("POWER", "GROUND"):
            power_layers |= layers
        elif layers & set(POWER_LAYERS):
            faults.append("special net %s (%s) uses %s, which carry power only" % (name, use, " ".join(sorted(layers & set(POWER_LAYERS)))))
    for layer in POWER_LAYERS:
        if layer not in power_layers:
            faults.append("no supply mesh on %s" % layer)

    # BUMPS
    bumps = []
    for line in open(arguments.bumps):
        if line.strip() and not line.startswith("#"):
            net, x, y = line.split()
            bumps.append((net, float(x), float(y)))
    if not bumps:
        faults.append("no bumps in %s" % arguments.bumps)
    for axis, label in ((1, "x"), (2, "y")):
        values = sorted({round(bump[axis], 3) for bump in bumps})
        for low, high in zip(values, values[1:]):
            if abs(high - low - BUMP_PITCH_UM) > TOLERANCE:
                faults.append("bump pitch %.3f um along %s, planned %.1f um" % (high - low, label, BUMP_PITCH_UM))
                break
    at = {(round(x, 3), round(y, 3)): net for net, x, y in bumps}
    for (x, y), net in at.items():
        for neighbour in ((round(x + BUMP_PITCH_UM, 3), y), (x, round(y + BUMP_PITCH_UM, 3))):
            if at.get(neighbour) == net:
                faults.append("bumps at %.1f %.1f and %.1f %.1f are both %s, planned a checkerboard" % (x, y, *neighbour, net))

    for fault in faults:
        print("FAIL " + fault)
    print("%s: %d partitions, %d pins, %d bumps, %d faults" % (arguments.def_file, len(partitions), len(pins), len(bumps), len(faults)))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--bumps", required=True)
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
