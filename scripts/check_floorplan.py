#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan
# ---------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import subprocess
import sys

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

def read_settings(level):
    script = ("source flow/%s/settings.tcl\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n") % level
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def tcl_dict(text):
    words = [a or b for a, b in tcl_list(text)]
    return {words[i]: words[i + 1].split() for i in range(0, len(words), 2)}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    sizes[master] = {"class": "", "size": (0.0, 0.0)}
                elif master and words[0] == "CLASS":
                    sizes[master]["class"] = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000.0, "die": None}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = [n / design["units"] for n in numbers]
                else:
                    match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+", stripped)
                    if match:
                        section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    units = design["units"]
    words = statement.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        design["components"][words[1]] = {"master": words[2], "place": location}
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"].setdefault(words[1], []).append({
            "net": net.group(1) if net else words[1],
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "ports": [(int(x) / units, int(y) / units)
                      for x, y in re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)],
        })
    elif section == "NETS":
        pins = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", statement)
        design["nets"][words[1]] = pins


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, name, detail):
        print("%-6s %-34s %s" % ("ok" if passed else "MISS", name, detail))
        if not passed:
            self.misses += 1


def box_of(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_box(level, settings, die):
    # The floorplan sizes the core from the netlist, so the core is the
    # die less the settings' margins.
    if level == "hpe_part":
        margin_x, margin_y = float(settings["margin_x"]), float(settings["margin_y"])
    else:
        margin_x, margin_y = float(settings["ring_margin_x"]), float(settings["ring_margin_y"])
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def pin_side(pin, die):
    x, y = pin["at"]
    tolerance = 1.0
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def check_utilization(report, level, settings, design, sizes, core):
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            report.check(False, "views", "no LEF size for %s" % master)
            return
        width, height = sizes[master]["size"]
        if sizes[master]["class"] == "BLOCK":
            macro_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)_", master) and "tap" not in master:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    detail = "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" % (
        utilization, cell_area, macro_area, core_area)
    if "target_util" in settings:
        target = 100.0 * float(settings["target_util"])
        report.check(abs(utilization - target) <= 2.0, "utilization", detail + ", target %.0f%% +-2" % target)
    else:
        report.check(True, "utilization", detail + ", no target")


def check_outline(report, level, settings, design, sizes, core):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    detail = "die %.2f x %.2f um, %.4g um2" % (width, height, width * height)
    if level == "hpe_part":
        ratio = (core[2] - core[0]) / (core[3] - core[1])
        report.check(abs(ratio - 1.5) <= 0.02, "outline", "%s, core %.3f:1, wants 3:2" % (detail, ratio))
        return
    ratio = width / height
    report.check(abs(ratio * 0.75 - 1.0) <= 0.05, "outline", "%s, %.3f:1, wants 4:3 within 5%%" % (detail, ratio))

    # Channels between the partitions, from their placed boxes
    masters = settings["block_masters"].split()
    boxes = [box_of(c, sizes) for c in design["components"].values()
             if c["master"] in masters and c["place"]]
    gaps = []
    for a in boxes:
        for b in boxes:
            if a[2] <= b[0] and a[1] < b[3] and b[1] < a[3]:
                gaps.append(b[0] - a[2])
            if a[3] <= b[1] and a[0] < b[2] and b[0] < a[2]:
                gaps.append(b[1] - a[3])
    widest = max(gaps) if gaps else None
    report.check(len(boxes) == 4 and widest is not None and widest <= 30.0, "channels",
                 "%d partitions, widest channel %s um, limit 30" % (
                     len(boxes), "none" if widest is None else "%.2f" % widest))

    # Six taps on each rail, three on the north edge and three on the south
    middle = (die[1] + die[3]) / 2
    for net in ("VDD", "VSS"):
        taps = [at for pins in design["pins"].values() for p in pins
                if p["net"] == net and p["use"] in ("POWER", "GROUND") for at in p["ports"]]
        north = sum(1 for at in taps if at[1] > middle)
        south = len(taps) - north
        report.check(north == 3 and south == 3, "taps %s" % net, "%d north, %d south, wants 3 and 3" % (north, south))


def check_macros(report, level, settings, design, sizes, core):
    blocks = {name: c for name, c in design["components"].items()
              if sizes.get(c["master"], {}).get("class") == "BLOCK"}
    if level == "hpe_part":
        places = tcl_dict(settings["bank_places"])
        halos = {name: float(settings["bank_halo"]) for name in blocks}
    else:
        places = tcl_dict(settings["part_places"])
        places.update(tcl_dict(settings["sram_places"]))
        halos = {}
        for name, component in blocks.items():
            is_part = component["master"] in settings["block_masters"].split()
            halos[name] = float(settings["part_halo"] if is_part else settings["sram_halo"])

    found = set()
    for name, component in sorted(blocks.items()):
        wrapper = re.split(r"[./]", name.replace("\\", ""))[0]
        found.add(wrapper)
        if component["place"] is None:
            report.check(False, "macro %s" % name, "not placed")
            continue
        if wrapper not in places:
            report.check(False, "macro %s" % name, "has no place in the settings")
            continue
        place = places[wrapper]
        orient = ORIENTS[place[-1]]
        report.check(component["place"][2] == orient, "orientation %s" % wrapper,
                     "%s, wants %s" % (component["place"][2], orient))
        box = box_of(component, sizes)
        inside = core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01 and \
            core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01
        report.check(inside, "inside core %s" % wrapper, "(%.2f %.2f %.2f %.2f)" % box)
        if level == "hpe_part":
            side_x, side_y = place[0], place[1]
            flush_x = abs(box[0] - core[0]) < 0.01 if side_x == "west" else abs(box[2] - core[2]) < 0.01
            flush_y = abs(box[1] - core[1]) < 0.01 if side_y == "south" else abs(box[3] - core[3]) < 0.01
            report.check(flush_x and flush_y, "corner %s" % wrapper, "%s %s, flush with the core" % (side_y, side_x))

    if level == "hpe_part":
        check_output_registers(report, settings, design, sizes, blocks)

    missing = set(places) - found
    report.check(not missing, "macro count", "%d placed, missing %s" % (len(blocks), sorted(missing) or "none"))

    # Keep-outs: no standard cell within a macro's halo
    intruders = 0
    keepouts = [grow(box_of(c, sizes), halos[n]) for n, c in blocks.items() if c["place"]]
    for name, component in design["components"].items():
        if name in blocks or component["place"] is None:
            continue
        master = component["master"]
        if sizes.get(master, {}).get("class") == "BLOCK":
            continue
        box = box_of(component, sizes)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
    report.check(intruders == 0, "keep-outs", "%d cells inside macro halos" % intruders)


def check_output_registers(report, settings, design, sizes, blocks):
    # Read data registers lie in the band along their bank's pin edge.
    halo = float(settings["bank_halo"])
    depth = float(settings["output_band"])
    for name, component in sorted(blocks.items()):
        box = box_of(component, sizes)
        if component["place"][2] == "N":
            low, high = box[1] - halo - depth, box[1] - halo
        else:
            low, high = box[3] + halo, box[3] + halo + depth
        registers = set()
        for net, pins in design["nets"].items():
            if (name, next((p for i, p in pins if i == name and p.startswith("A_DOUT")), None)) in pins:
                for instance, pin in pins:
                    if pin == "D" and re.match(r"sg13g2_s?df", design["components"][instance]["master"]):
                        registers.add(instance)
        outside = [r for r in registers
                   if not (low - 0.01 <= design["components"][r]["place"][1] <= high + 0.01
                           and box[0] - 0.01 <= design["components"][r]["place"][0] <= box[2])]
        report.check(len(registers) == 32 and not outside, "output registers %s" % name.split(".")[0],
                     "%d found, %d outside the band" % (len(registers), len(outside)))


def check_pins(report, level, settings, design):
    die = design["die"]
    signal_pins = {name: pins for name, pins in design["pins"].items() if pins[0]["use"] == "SIGNAL"}
    unplaced = [name for name, pins in signal_pins.items() if pins[0]["at"] is None]
    report.check(not unplaced, "pins placed", "%d unplaced" % len(unplaced))
    if unplaced:
        return
    top_layer = LAYERS.index(settings["top_signal_layer"])
    high = [name for name, pins in signal_pins.items() if LAYERS.index(pins[0]["layer"]) > top_layer]
    report.check(not high, "pin layers", "%d signal pins above %s" % (len(high), settings["top_signal_layer"]))

    if level == "hpe_part":
        rules = [("*", "west")]
        bank_height = float(settings["bank_height"])
        core = core_box(level, settings, die)
        low = core[1] + bank_height + float(settings["bank_halo"])
        high_y = core[3] - bank_height - float(settings["bank_halo"])
        outside_band = [n for n, p in signal_pins.items() if not low <= p[0]["at"][1] <= high_y]
        report.check(not outside_band, "pin band", "%d pins outside %.1f to %.1f um between the west banks" % (
            len(outside_band), low, high_y))
    else:
        rules = [(p, "west") for p in settings["west_pins"].split()]
        rules += [(p, "east") for p in settings["east_pins"].split()]
        rules += [(p, "south") for p in settings["south_pins"].split()]
    wrong = []
    for name, pins in signal_pins.items():
        bare = name.replace("\\", "")
        for pattern, side in rules:
            if fnmatch.fnmatch(bare, pattern):
                if pin_side(pins[0], die) != side:
                    wrong.append("%s on %s" % (bare, pin_side(pins[0], die)))
                break
        else:
            wrong.append("%s has no side" % bare)
    report.check(not wrong, "pin sides", "%d wrong%s" % (len(wrong), (", such as " + wrong[0]) if wrong else ""))

    if level == "hpe_top":
        check_capture(report, settings, design)

    supply = settings["supply_pin_layer"]
    supply_layers = {p["layer"] for name, pins in design["pins"].items() for p in pins if p["use"] in ("POWER", "GROUND")}
    report.check(supply_layers == {supply}, "supply pins", "on %s, wants %s" % (sorted(supply_layers) or "none", supply))


def capture_loads(design, net):
    # A port buffer may stand between the pin and its register
    components = design["components"]
    loads = []
    for instance, pin in design["nets"].get(net, []):
        if instance not in components:
            continue
        master = components[instance]["master"]
        if pin == "D" and re.match(r"sg13g2_s?df", master):
            loads.append(instance)
        elif pin == "A" and re.match(r"sg13g2_buf_", master):
            for name, members in design["nets"].items():
                if (instance, "X") in [tuple(m) for m in members]:
                    loads += [i for i, p in members
                              if p == "D" and i in components and re.match(r"sg13g2_s?df", components[i]["master"])]
                    break
    return loads


def check_capture(report, settings, design):
    # Camera inputs land in registers within 100 um of their pins.
    components = design["components"]
    worst = 0.0
    missing = []
    for name, pins in design["pins"].items():
        if not any(fnmatch.fnmatch(name, p) for p in settings["west_pins"].split()):
            continue
        loads = capture_loads(design, pins[0]["net"])
        if not loads:
            missing.append(name)
            continue
        x, y = components[loads[0]]["place"][:2]
        worst = max(worst, abs(x - pins[0]["at"][0]) + abs(y - pins[0]["at"][1]))
    report.check(not missing and worst <= 100.0, "camera capture",
                 "farthest register %.1f um from its pin, %d pins without one" % (worst, len(missing)))


def check_layers(report, level, settings):
    limits = "signoff/%s.limits.toml" % level
    top_layer = None
    supply_layer = None
    with open(limits) as text:
        for line in text:
            match = re.match(r'\s*(top_layer|top_supply_layer)\s*=\s*"(\S+)"', line)
            if match and match.group(1) == "top_layer":
                top_layer = match.group(2)
            elif match:
                supply_layer = match.group(2)
    report.check(top_layer is not None and supply_layer is not None, "limits layers", "read from %s" % limits)
    signal_top = settings["signal_layers"].split("-")[-1]
    report.check(signal_top == top_layer == settings["top_signal_layer"], "routing layers",
                 "router up to %s, limit %s" % (signal_top, top_layer))
    report.check(settings["supply_pin_layer"] == supply_layer, "supply layer",
                 "%s, limit %s" % (settings["supply_pin_layer"], supply_layer))


def follow_chain(net, loads, buffers, pins_of, out_nets):
    # Repair may have put buffers or inverter pairs between a scan
    # output and the next scan input, so the walk passes through them
    # and takes only loads behind an even number of inverters.
    frontier = [(net, 0)]
    for depth in range(8):
        found = [(n, load) for n, odd in frontier if not odd for load in loads.get(n, [])]
        ends = [n for n, odd in frontier if not odd and n in out_nets]
        if found or ends:
            if ends and not found:
                return [], ends[0]
            return [load for n, load in found], found[0][0]
        frontier = [(pins_of.get((b, "Y" if inverting else "X")), odd ^ inverting)
                    for n, odd in frontier for b, inverting in buffers.get(n, [])]
        frontier = [(n, odd) for n, odd in frontier if n]
    return [], net


def check_scan(report, level, settings, design):
    components = design["components"]
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of[(instance, pin)] = net
    loads = {}
    buffers = {}
    for net, pins in design["nets"].items():
        loads[net] = [(i, p) for i, p in pins if p == "SCD"]
        buffers[net] = [(i, components[i]["master"].startswith("sg13g2_inv")) for i, p in pins
                        if p == "A" and i in components
                        and re.match(r"sg13g2_(buf|dlygate|inv)", components[i]["master"])]

    excluded = [p for p in settings.get("scan_exclude", "").split()]
    plain = [n for n, c in components.items() if re.match(r"sg13g2_df", c["master"])
             and not any(fnmatch.fnmatch(n.replace("\\", ""), p) for p in excluded)]
    scan = [n for n, c in components.items() if re.match(r"sg13g2_sdf", c["master"])]
    report.check(not plain, "scan swap", "%d scan flip-flops, %d plain ones left" % (len(scan), len(plain)))

    first = int(settings.get("scan_first_chain", "0"))
    count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    port_in = settings["scan_in_port"]
    port_out = settings["scan_out_port"]
    out_nets = {}
    for name, pins in design["pins"].items():
        if name.startswith(port_out + "["):
            out_nets[pins[0]["net"]] = name
    lengths = []
    broken = []
    for chain in range(first, first + count):
        name = "%s[%d]" % (port_in, chain)
        if name not in design["pins"]:
            broken.append("%s missing" % name)
            continue
        net = design["pins"][name][0]["net"]
        length = 0
        seen = set()
        while net not in out_nets:
            following, net = follow_chain(net, loads, buffers, pins_of, out_nets)
            if net in out_nets and not following:
                break
            if len(following) != 1 or following[0][0] in seen:
                broken.append("chain %d breaks after %d" % (chain, length))
                break
            instance = following[0][0]
            seen.add(instance)
            length += 1
            net = pins_of.get((instance, "Q"))
        else:
            if out_nets[net] != "%s[%d]" % (port_out, chain):
                broken.append("chain %d ends on %s" % (chain, out_nets[net]))
        lengths.append(length)
    report.check(not broken, "scan chains", "%d chains%s" % (len(lengths), (", " + broken[0]) if broken else ""))
    longest = max(lengths) if lengths else 0
    report.check(0 < longest <= limit, "scan chain length", "longest %d, limit %d, %d flip-flops in chains" % (
        longest, limit, sum(lengths)))


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["hpe_part", "hpe_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    settings = read_settings(args.level)
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, m + ".lef") for m in settings["sram_masters"].split()]
    lefs += ["build/%s/%s.lef" % (b, b) for b in settings["block_masters"].split()]
    sizes = read_lef_sizes(lefs + args.lef)
    design = read_def(args.def_file)
    if not design["components"] or design["die"] is None:
        print("MISS   %-34s %s" % ("design", "no components or die area in " + args.def_file))
        return 1

    report = Report()
    core = core_box(args.level, settings, design["die"])
    check_outline(report, args.level, settings, design, sizes, core)
    check_utilization(report, args.level, settings, design, sizes, core)
    check_macros(report, args.level, settings, design, sizes, core)
    check_pins(report, args.level, settings, design)
    check_layers(report, args.level, settings)
    check_scan(report, args.level, settings, design)
    print("%s: %d misses" % (args.level, report.misses))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
