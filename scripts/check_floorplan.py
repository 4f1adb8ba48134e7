#!/usr/bin/env python3
"""Holds a placed partition DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

SPINE_PREFIXES = ("bc_", "cfg_", "done_", "bist_", "scan_", "test_mode", "err", "clk", "rst_n")
OUTER_PREFIXES = ("eg_", "rel_")
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE = 1.0  # um between a pin and its edge


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = box

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, count_x, count_y, step_x / units, step_y / units))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = {"master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient}
        else:
            name, master = statement.split()[1:3]
            components[name] = {"master": master, "x": None, "y": None, "orient": None}
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "layers": layers,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        layer = re.search(r"LAYER\s+(\S+)", statement)
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append((layer.group(1) if layer else None, [float(v) / units for v in rect.groups()]))
    design["blockages"] = blockages

    straps = []
    for statement in statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.append((net, layer, float(width) / units, float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units))
    design["straps"] = straps

    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


def check(design, settings, masters, stitched):
    failures = []
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom

    # OUTLINE
    aspect = float(settings["aspect_ratio"])
    if abs(width / height - aspect) > 0.02 * aspect:
        failures.append("aspect %.3f, planned %.2f +-2%%" % (width / height, aspect))

    rows = design["rows"]
    design["utilization"] = 0.0
    if not rows:
        failures.append("no rows")
        return failures
    core = (
        min(r[0] for r in rows),
        min(r[1] for r in rows),
        max(r[0] + r[2] * r[4] for r in rows),
        max(r[1] + r[3] * max(r[5], 0.27) for r in rows),
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.append("no LEF for %s" % component["master"])
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / core_area
    design["utilization"] = utilization
    planned = float(settings["core_utilization"])
    if abs(utilization - planned) > 2.0:
        failures.append("utilization %.1f%%, planned %.0f%% +-2 points" % (utilization, planned))

    # SPINE BAND
    band_height = float(settings["band_height"])
    band_layer = settings["band_layer"]
    band = [
        rect for layer, rect in design["blockages"]
        if layer == band_layer and rect[1] <= bottom + 0.1 and rect[3] >= bottom + band_height - 1.0
        and rect[0] <= left + 0.1 and rect[2] >= right - 0.1
    ]
    if not band:
        failures.append("no %s blockage over the %.0f um spine band" % (band_layer, band_height))
    else:
        band_top = band[0][3]
        for net in ("VDD", "VSS"):
            crossing = [
                s for s in design["straps"]
                if s[0] == net and s[1] == band_layer and bottom <= s[4] <= band_top and s[4] == s[6]
                and abs(s[5] - s[3]) >= 0.9 * (core[2] - core[0])
            ]
            if not crossing:
                failures.append("no %s strap on %s crosses the spine band" % (net, band_layer))

    # MACROS
    rams = settings["ram_masters"]
    queue_allowed = {ORIENTATIONS[o] for o in settings["queue_orientations"]}
    overlay_allowed = {ORIENTATIONS[settings["overlay_orientation"]]}
    macros = [(n, c) for n, c in design["components"].items() if c["master"] in rams]
    if len(macros) != 13:
        failures.append("%d RAMs, not 13" % len(macros))
    for name, component in macros:
        if component["x"] is None:
            failures.append("RAM %s is not placed" % name)
            continue
        size = masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            size = (size[1], size[0])
        box = (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.append("RAM %s lies outside the core" % name)
        allowed = queue_allowed if component["master"] == settings["ram_queue_master"] else overlay_allowed
        if component["orient"] not in allowed:
            failures.append("RAM %s is %s, planned %s" % (name, component["orient"], "/".join(sorted(allowed))))
        if box[1] < bottom + band_height:
            failures.append("RAM %s reaches into the spine band" % name)

    # PIN SIDES
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["y"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        base = name.split("[")[0]
        if base.startswith(OUTER_PREFIXES) and abs(pin["y"] - top) > EDGE_TOLERANCE:
            failures.append("outer pin %s is not on the north edge" % name)
        elif base.startswith(SPINE_PREFIXES) and not base.startswith(OUTER_PREFIXES) and abs(pin["y"] - bottom) > EDGE_TOLERANCE:
            failures.append("spine pin %s is not on the south edge" % name)

    # ROUTING LAYERS
    highest = settings["max_routing_layer"]
    if LAYERS.index(highest) > LAYERS.index("M6"):
        failures.append("signal routing reaches %s, above M6" % highest)
    for layer in design["routed_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M6"):
            failures.append("a signal net is routed on %s" % layer)
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M6"):
                failures.append("pin %s is on %s" % (name, layer))

    # SCAN CHAINS
    if stitched:
        failures.extend(check_chains(design, masters, int(settings["scan_chains"])))
    return failures


def check_chains(design, masters, count):
    failures = []
    by_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                continue
            master = masters.get(design["components"].get(instance, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                return instance, pin
        return None

    for chain in range(count):
        scan_in = "scan_in[%d]" % chain
        scan_out = "scan_out[%d]" % chain
        net = by_pin.get(("PIN", scan_in))
        loads = []
        for _ in range(32):
            if net is None:
                break
            loads = [c for c in design["nets"].get(net, []) if c[1] == "SI"]
            buffers = [c for c in design["nets"].get(net, [])
                       if c[0] != "PIN" and c[1] == "A"
                       and design["components"][c[0]]["master"].startswith(("BUF", "INV", "HB"))]
            if loads or len(buffers) != 1:
                break
            net = by_pin.get((buffers[0][0], "Y"))
        if not loads:
            failures.append("chain %d: %s reaches no scan input" % (chain, scan_in))
        net = by_pin.get(("PIN", scan_out))
        source = driver(net) if net else None
        for _ in range(32):
            if source is None or source[1] == "QN":
                break
            master = design["components"][source[0]]["master"]
            if not master.startswith(("BUF", "INV", "HB")):
                break
            source = driver(by_pin.get((source[0], "A")))
        if source is None or source[1] != "QN":
            failures.append("chain %d: %s is not driven by a scan flop" % (chain, scan_out))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or folders")
    parser.add_argument("--unstitched", action="store_true", help="the chains are not stitched yet")
    args = parser.parse_args()

    lefs = []
    for item in args.lef:
        lefs.extend(sorted(glob.glob(os.path.join(item, "*.lef"))) if os.path.isdir(item) else [item])
    settings = read_settings(args.settings)
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    failures = check(design, settings, masters, not args.unstitched)
    print("utilization %.1f%%, outline %.2f x %.2f um" % (
        design["utilization"], design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]))
    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    print("PASS floorplan %s" % args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
