#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_breakdown.py : sign-off power by unit and class
# ---------------------------------------------------------------
"""Split the power that sign-off reports for one level by unit and by
class, and optionally set it beside the same split of another run.

Usage: scripts/power_breakdown.py --signoff DIR [--block NAME=DIR ...]
           [--depth N] [--baseline DIR [--baseline-block NAME=DIR ...]]"""

import argparse
import collections
import csv
import json
import os
import re
import sys

CLASSES = ("clock network", "register clock pins", "logic", "SRAM", "block", "leakage")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 1e-4
SHARED = "layout"


class ReportError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    return path


# ---------------------------------------------------------------
# Sign-off results
# ---------------------------------------------------------------

def read_instances(path):
    rows = []
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise ReportError(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise ReportError(f"{path} has no column {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise ReportError(f"{path}:{number}: unparsed line {chr(9).join(fields)!r}")
            try:
                power = [float(fields[index[name]]) for name in COLUMNS[2:]]
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line {chr(9).join(fields)!r}")
            internal, switching, leakage, total = power
            if abs(internal + switching + leakage - total) > TOLERANCE * max(abs(total), 1e-9):
                raise ReportError(f"{path}:{number}: total {total} is not the sum of its parts")
            rows.append((fields[index["instance"]], fields[index["cell"]], internal, switching, leakage))
    if not rows:
        raise ReportError(f"{path} lists no instance")
    return rows


def read_groups(path):
    groups = {}
    clocks = 0
    finished = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
                groups[fields[2]] = fields[1]
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks += 1
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise ReportError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
    if not finished or clocks == 0:
        raise ReportError(f"{path} did not finish or names no clock")
    return groups


def read_power_log(path):
    lines = [line.strip() for line in open(need(path)) if line.strip()]
    for line in lines:
        if not re.fullmatch(r"PINS \d+|SCRIPT FINISHED", line):
            raise ReportError(f"{path}: unparsed line {line!r}")
    if "SCRIPT FINISHED" not in lines:
        raise ReportError(f"{path}: the power script did not finish")


def read_figures(path):
    try:
        report = json.load(open(need(path)))
    except ValueError as error:
        raise ReportError(f"{path} is not JSON ({error})")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path} holds no power results (power: {check.get('status', 'absent')})")
    figures = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        figure = check.get("figures", {}).get(name)
        value = figure.get("value") if isinstance(figure, dict) else figure
        if value is None:
            raise ReportError(f"{path} has no power figure {name}")
        figures[name] = float(value)
    return figures


def power_script_libraries(path):
    text = open(need(path)).read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        raise ReportError(f"{path} names no Liberty files")
    return [os.path.expandvars(path) for path in re.findall(r'"([^"]+)"', match.group(1))]


# ---------------------------------------------------------------
# Netlist and Liberty
# ---------------------------------------------------------------

def read_outputs(libraries):
    outputs = collections.defaultdict(set)
    for path in libraries:
        cell = None
        pin = None
        for line in open(need(path)):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


NAME = r"(\\\S+\s|[\w$\[\]]+)"
INSTANCE = re.compile(r"^\s*([\w$]+)\s+" + NAME + r"\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, outputs):
    """Each instance's cell with its driven and read nets."""
    text = open(need(path)).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        driven, read = [], []
        for pin, net in PIN.findall(body):
            net = clean(net)
            if not net or "'" in net:
                continue
            (driven if pin in outputs.get(cell, ()) else read).append(net)
        instances[name] = (cell, driven, read)
    if not instances:
        raise ReportError(f"{path} holds no instance")
    return instances


# ---------------------------------------------------------------
# Units
# ---------------------------------------------------------------

def own_unit(name, cell, level, depth, macros, blocks):
    """The unit that an instance name gives, or None for a name that the layout made."""
    if cell in blocks or cell in macros:
        return name.split(".")[0]
    if "." in name:
        path = name.split(".")[:-1]
        return ".".join(path[:depth])
    if "$" in name:
        return level
    return None


def assign_units(rows, netlist, outputs, level, depth, macros, blocks):
    """Instances that the layout made go by the sinks of the nets they drive,
    then by the drivers of the nets they read, and otherwise to SHARED."""
    units = {}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (cell, driven, read) in netlist.items():
        for net in read:
            loads[net].append(name)
        for net in driven:
            drivers[net].append(name)
        unit = own_unit(name, cell, level, depth, macros, blocks)
        if unit is not None:
            units[name] = unit

    sinks = {}

    def forward(name):
        if name in units:
            return collections.Counter({units[name]: 1})
        if name in sinks:
            return sinks[name]
        sinks[name] = collections.Counter()
        count = collections.Counter()
        for net in netlist[name][1]:
            for load in loads[net]:
                count.update(forward(load))
        sinks[name] = count
        return count

    def backward(name, seen):
        count = collections.Counter()
        for net in netlist[name][2]:
            for driver in drivers[net]:
                if driver in units:
                    count[units[driver]] += 1
                elif driver not in seen:
                    seen.add(driver)
                    count.update(backward(driver, seen))
        return count

    sys.setrecursionlimit(100000)
    result = {}
    for name, cell, *_ in rows:
        if name in units:
            result[name] = units[name]
            continue
        if name not in netlist:
            # Fill, decap and tap cells have no signal pin, so the netlist leaves them out.
            if outputs.get(cell):
                raise ReportError(f"instance {name} of the power table is not in the netlist")
            result[name] = SHARED
            continue
        count = forward(name) or backward(name, {name})
        unit, top = count.most_common(1)[0] if count else (SHARED, 0)
        result[name] = unit if 2 * top > sum(count.values()) else SHARED
    return result


# ---------------------------------------------------------------
# Breakdown
# ---------------------------------------------------------------

def breakdown(directory, block_dirs, depth):
    power = os.path.join(directory, "power")
    rows = read_instances(os.path.join(power, "instances.tsv"))
    groups = read_groups(os.path.join(power, "clocks.log"))
    read_power_log(os.path.join(power, "power.log"))
    figures = read_figures(os.path.join(directory, "report.json"))
    libraries = power_script_libraries(os.path.join(power, "power.tcl"))
    outputs = read_outputs(libraries)
    macros = {cell for path in libraries if "macro" in os.path.basename(path)
              for cell in read_outputs([path])}
    netlist = read_netlist(os.path.join(directory, "layout", "final.v"), outputs)
    level = json.load(open(os.path.join(directory, "report.json"))).get("top", "level")

    blocks = {}
    for name, block_dir in block_dirs.items():
        blocks[name] = read_figures(os.path.join(block_dir, "report.json"))["power_mw"]

    units = assign_units(rows, netlist, outputs, level, depth, macros, blocks)
    table = collections.defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    sums = collections.Counter()
    for name, cell, internal, switching, leakage in rows:
        row = table[units[name]]
        if cell in blocks:
            if internal or switching or leakage:
                raise ReportError(f"block {name} has power of its own in the table")
            row["block"] += blocks[cell]
            continue
        row["leakage"] += leakage * 1e3
        dynamic = (internal + switching) * 1e3
        group = groups.get(name)
        if cell in macros:
            row["SRAM"] += dynamic
            sums["macro_power_mw"] += (internal + switching + leakage) * 1e3
        elif group == "clock":
            row["clock network"] += dynamic
            sums["clock_power_mw"] += (internal + switching + leakage) * 1e3
        elif group == "sequential":
            row["register clock pins"] += internal * 1e3
            row["logic"] += switching * 1e3
            sums["sequential_power_mw"] += (internal + switching + leakage) * 1e3
        else:
            row["logic"] += dynamic
            sums["combinational_power_mw"] += (internal + switching + leakage) * 1e3
        sums["internal_power_mw"] += internal * 1e3
        sums["switching_power_mw"] += switching * 1e3
        sums["leakage_power_mw"] += leakage * 1e3

    own = sum(sum(row.values()) for row in table.values()) - sum(row["block"] for row in table.values())
    sums["power_mw"] = own + sum(row["block"] for row in table.values())
    if blocks:
        # The report's groups of a top leave out its hardened blocks, so
        # only the totals can be compared there.
        checked = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
        sums["macro_power_mw"] = figures["macro_power_mw"]
    else:
        checked = tuple(figures)
    for name in checked:
        if abs(sums[name] - figures[name]) > max(TOLERANCE * figures[name], 1e-6):
            raise ReportError(f"{name} sums to {sums[name]:.4f} mW over the table, "
                              f"but the report gives {figures[name]:.4f} mW")
    return table, figures["power_mw"]


def print_table(title, table, total):
    classes = [name for name in CLASSES if any(row[name] for row in table.values())]
    width = max(len(unit) for unit in table) + 2
    print(title)
    print(f"{'unit':<{width}}" + "".join(f"{name:>21}" for name in classes) + f"{'total':>11}{'share':>8}")
    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    for unit in order:
        row = table[unit]
        print(f"{unit:<{width}}" + "".join(f"{row[name]:>21.3f}" for name in classes)
              + f"{sum(row.values()):>11.3f}{100 * sum(row.values()) / total:>7.1f}%")
    column = {name: sum(row[name] for row in table.values()) for name in classes}
    print(f"{'total':<{width}}" + "".join(f"{column[name]:>21.3f}" for name in classes) + f"{total:>11.3f}")
    print(f"{'share':<{width}}" + "".join(f"{100 * column[name] / total:>20.1f}%" for name in classes))
    print()


def print_comparison(table, total, baseline, baseline_total):
    print("Against the baseline (mW)")
    print(f"{'':<24}{'baseline':>10}{'this run':>10}{'change':>10}")
    for name in CLASSES:
        before = sum(row[name] for row in baseline.values())
        after = sum(row[name] for row in table.values())
        if before or after:
            print(f"{name:<24}{before:>10.3f}{after:>10.3f}{after - before:>+10.3f}")
    units = sorted(set(table) | set(baseline), key=lambda unit: -sum(baseline.get(unit, {}).values() or [0]))
    for unit in units:
        before = sum(baseline[unit].values()) if unit in baseline else 0.0
        after = sum(table[unit].values()) if unit in table else 0.0
        print(f"{unit:<24}{before:>10.3f}{after:>10.3f}{after - before:>+10.3f}")
    print(f"{'total':<24}{baseline_total:>10.3f}{total:>10.3f}{total - baseline_total:>+10.3f}")


def pairs(values):
    result = {}
    for value in values:
        name, _, path = value.partition("=")
        if not path:
            raise ReportError(f"--block takes NAME=DIR, not {value!r}")
        result[name] = path
    return result


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit and class.")
    parser.add_argument("--signoff", required=True, help="a level's sign-off folder")
    parser.add_argument("--block", action="append", default=[], help="NAME=DIR of a hardened block")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path in a unit")
    parser.add_argument("--baseline", help="another run's sign-off folder of the same level")
    parser.add_argument("--baseline-block", action="append", default=[])
    arguments = parser.parse_args()
    try:
        table, total = breakdown(arguments.signoff, pairs(arguments.block), arguments.depth)
        print_table(f"Power of {arguments.signoff} by unit and class (mW)", table, total)
        if arguments.baseline:
            baseline, baseline_total = breakdown(arguments.baseline, pairs(arguments.baseline_block),
                                                 arguments.depth)
            print_comparison(table, total, baseline, baseline_total)
    except (ReportError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
