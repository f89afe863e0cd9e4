#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_shift_sim.py : shift simulation through every scan chain
# ---------------------------------------------------------------
"""Shift a pattern through each chain of a stitched netlist and check
its length, its contents at scan_out and its clock domain.

Each chain is also traced through the netlist from scan_out back to
scan_in. A lock-up latch on the way must open while its clock is low
and take that clock from the same branch as the flip-flop ahead of it,
and the traced flip-flops must number what the shift measured.

With --changes, a list of changed instances and nets (one a line),
each chain is also traced through the netlist and said to observe the
change when one of its flip-flops has a listed instance or net in the
fan-in of its D input.

Usage: scripts/scan_shift_sim.py --level hpe_part [--def FILE | --netlist FILE]
       scripts/scan_shift_sim.py --level hpe_top --partition PART_NETLIST [--changes FILE]
Exit status 0 when every chain passes, 1 otherwise."""

import argparse
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
STAGES = ["7_eco", "6_final", "5_route", "4_cts", "3_place"]

# The top's scan_out[79:0] pass through the four partitions' 20 chains.
LEVELS = {
    "hpe_part": {"first_chain": 0, "clocks": ["clk"]},
    "hpe_top":  {"first_chain": 80, "clocks": ["clk", "apb_pclk", "jtag_tck"]},
}

# The TAP's flip-flops stay out of the chains.
FORBIDDEN_CLOCKS = {"jtag_tck"}

# Shift at 25 MHz: a flush of zeros, one marker bit, then 0011
# repeated and rotated per chain so that neighbours differ.
PERIOD_NS = 40
FLUSH = 1000
CYCLES = 1600

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def sequence(chain):
    pattern = "0011" * ((CYCLES - FLUSH) // 4 + 1)
    rotation = chain % 4
    return "0" * FLUSH + "1" + (pattern[rotation:] + pattern[:rotation])[:CYCLES - FLUSH - 1]


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
def netlist_from_def(level, def_file, work, timeout):
    netlist = os.path.join(work, f"{level}.v")
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", f"{sram}.lef") for sram in SRAMS]
    if level == "hpe_top":
        lefs.append("build/hpe_part/hpe_part.lef")
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"FAIL  missing LEF {lef}")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        for lef in lefs:
            out.write(f"read_lef {lef}\n")
        out.write(f"read_def {def_file}\nwrite_verilog {netlist}\n")
    status = run(["openroad", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"), timeout)
    if status != 0 or not os.path.isfile(netlist):
        sys.exit(f"FAIL  netlist not written from {def_file} ({status}), see {work}/write_netlist.log")
    return netlist


def module_text(netlist, module):
    text = open(netlist).read()
    match = re.search(rf"^module {module}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL  module {module} not found in {netlist}")
    return match.group(0)


def ports(text):
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            found.append((direction, width, name.strip()))
    return found


def scan_flops(text):
    return [name for name in re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)", text, re.M)
            if not name.lstrip("\\").startswith("spare_")]


def unstitched(text, chains):
    tied = set()
    for bit in re.findall(r"assign scan_out\[(\d+)\] = \d+'b[01]", text):
        tied.add(int(bit))
    for bit in re.findall(r"\.L_(?:LO|HI)\(scan_out\[(\d+)\]\)", text):
        tied.add(int(bit))
    return sorted(tied & set(chains))


# ---------------------------------------------------------------
# Chains that observe a change
# ---------------------------------------------------------------
def clean(name):
    return name.replace("\\", "").strip()


def cell_pins():
    """Input and output pins of each kit cell, and whether it holds state."""
    cells = {}
    text = open(CELL_LIB).read()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        pins = {"input": set(), "output": set()}
        for pin, direction in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', block):
            if direction in pins:
                pins[direction].add(pin)
        state = re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", block)
        enable = re.search(r'\blatch\s*\([^)]*\)\s*\{[^{}]*?\benable\s*:\s*"([^"]+)"', block)
        cells[name] = {"inputs": pins["input"], "outputs": pins["output"], "state": bool(state),
                       "flop": re.search(r"\bff\s*\(", block) is not None,
                       "enable": enable.group(1).replace(" ", "") if enable else None}
    return cells


def connections(text):
    """Master and pin nets of each instance; a bus pin lists its nets from the MSB."""
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin_name, net in pin.findall(body):
            if net.startswith("{"):
                nets = [clean(part) for part in re.findall(r"\\\S+|[^\s,{}]+", net)]
            else:
                nets = [clean(net)] if net else []
            pins[pin_name] = [None if re.match(r"\d+'[bh]", net) else net for net in nets]
        instances[clean(name)] = (master, pins)
    return instances


def port_bits(text):
    """Direction of each port bit, and the bits of each port from the MSB."""
    directions, buses = {}, {}
    for direction, width, name in ports(text):
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            step = -1 if high >= low else 1
            buses[name] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            buses[name] = [name]
        for bit in buses[name]:
            directions[bit] = direction
    return directions, buses


class Level:
    """Loads and drivers of each net of one module."""

    def __init__(self, text, cells, block_buses):
        self.directions, self.buses = port_bits(text)
        self.instances = connections(text)
        self.wires = {clean(name) for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\S+?)\s*;", text, re.M)}
        self.loads, self.drivers = {}, {}
        for instance, (master, pins) in self.instances.items():
            for pin_name, nets in pins.items():
                if master in block_buses:
                    bits = block_buses[master][1].get(pin_name, [])
                    output = bits and block_buses[master][0].get(bits[0]) == "output"
                    ends = [(instance, bit) for bit in bits] if len(bits) == len(nets) else []
                elif master in cells:
                    output = pin_name in cells[master]["outputs"]
                    ends = [(instance, pin_name)] * len(nets)
                else:
                    output = False
                    ends = [(instance, pin_name)] * len(nets)
                for net, end in zip(nets, ends):
                    if net is not None:
                        (self.drivers if output else self.loads).setdefault(net, []).append(end)

    def has_net(self, net):
        return net in self.wires or net in self.directions or net in self.loads or net in self.drivers


def read_levels(netlist, module, partition):
    """The checked module as "top", and the partition's where it is given."""
    cells = cell_pins()
    levels = {}
    block_buses = {}
    if partition:
        part_text = module_text(partition, "hpe_part")
        levels["hpe_part"] = Level(part_text, cells, {})
        block_buses["hpe_part"] = (levels["hpe_part"].directions, levels["hpe_part"].buses)
    levels["top"] = Level(module_text(netlist, module), cells, block_buses)
    return cells, levels


def top_net(levels, instance, bit):
    """Net of the top that a partition instance's port bit connects to."""
    pins = levels["top"].instances[instance][1]
    port = bit.split("[")[0]
    nets = pins.get(port, [])
    bits = levels["hpe_part"].buses.get(port, [])
    return nets[bits.index(bit)] if len(nets) == len(bits) else None


def trace_chain(chain, cells, levels, latches=None):
    """Flip-flops of one chain from scan_out back to scan_in, as (place, instance).

    Each latch passed on the way is added to latches with the number
    of flip-flops traced before it, counted from scan_out."""
    place, net, flops = "", f"scan_out[{chain}]", []
    for _ in range(100000):
        level = levels["hpe_part" if place else "top"]
        if not place and level.directions.get(net) == "input":
            if net != f"scan_in[{chain}]":
                return flops, f"ends at {net}"
            return flops[::-1], ""
        if place and level.directions.get(net) == "input":
            place, net = "", top_net(levels, place, net)
            continue
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            return flops, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        master, pins = level.instances[instance]
        if master == "hpe_part":
            place, net = instance, pin
            continue
        data = [name for name in cells[master]["inputs"] if pins.get(name)]
        if cells[master]["flop"] and "SCD" in pins:
            flops.append((place, instance))
            net = pins["SCD"][0]
        elif cells[master]["state"] and "D" in pins:
            if latches is not None:
                latches.append((place, instance, len(flops)))
            net = pins["D"][0]
        elif not cells[master]["state"] and len(data) == 1:
            net = pins[data[0]][0]
        else:
            return flops, f"passes through {master} {instance}"
    return flops, "does not end"


def clock_source(level, cells, net):
    """The net where a clock pin's tree starts, through buffers and
    inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(1000):
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            return net, inverted
        master, pins = level.instances[drivers[0][0]]
        if master not in cells or cells[master]["state"]:
            return net, inverted
        data = [name for name in cells[master]["inputs"] if pins.get(name)]
        if len(data) != 1:
            return net, inverted
        if "inv" in master:
            inverted = not inverted
        net = pins[data[0]][0]
    return net, inverted


def check_latches(chain, flops, latches, cells, levels):
    """Problems of the lock-up latches of one traced chain."""
    problems = []
    order = flops[::-1]
    for place, instance, after in latches:
        level = levels["hpe_part" if place else "top"]
        master, pins = level.instances[instance]
        enable = cells[master]["enable"] or ""
        if not re.fullmatch(r"!\w+", enable):
            problems.append(f"lock-up latch {instance} ({master}) is open while its clock is high")
            continue
        if after >= len(order):
            problems.append(f"lock-up latch {instance} has no flip-flop ahead of it")
            continue
        launch_place, launch = order[after]
        launch_pins = levels["hpe_part" if launch_place else "top"].instances[launch][1]
        if launch_place != place or not launch_pins.get("CLK") or not pins.get(enable[1:]):
            problems.append(f"lock-up latch {instance} and flip-flop {launch} have no clock to compare")
            continue
        latch_clock = clock_source(level, cells, pins[enable[1:]][0])
        launch_clock = clock_source(level, cells, launch_pins["CLK"][0])
        if latch_clock != launch_clock:
            problems.append(f"lock-up latch {instance} is clocked from {latch_clock[0]}, "
                            f"flip-flop {launch} ahead of it from {launch_clock[0]}")
    return problems


def capture_cone(start, cells, levels):
    """Flip-flops whose D input has the nets in start in its fan-in."""
    seen, captured = set(start), set()
    queue = list(start)
    while queue:
        place, net = queue.pop()
        level = levels["hpe_part" if place else "top"]
        following = []
        if place and level.directions.get(net) == "output":
            following.append(("", top_net(levels, place, net)))
        for instance, pin in level.loads.get(net, []):
            master, pins = level.instances[instance]
            if master == "hpe_part" and "hpe_part" in levels:
                following.append((instance, pin))
            elif master not in cells:
                continue
            elif cells[master]["flop"]:
                if pin == "D":
                    captured.add((place, instance))
            elif not cells[master]["state"]:
                following += [(place, out) for name in cells[master]["outputs"] for out in pins.get(name, []) if out]
        for item in following:
            if item[1] is not None and item not in seen:
                seen.add(item)
                queue.append(item)
    return captured


def read_changes(path, cells, levels):
    """Starting nets of each listed instance or net of the top."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL  missing change list {path}")
    top = levels["top"]
    starts, listed, unknown = {}, {}, []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        # The ECO's list: spare INSTANCE ..., rewired INSTANCE/PIN NET,
        # net NAME, branch NET INSTANCE/PIN (its spare is listed apart);
        # a line of one word names an instance or a net.
        if words[0] == "branch":
            continue
        if words[0] in ("spare", "rewired", "net") and len(words) >= 2:
            name = clean(words[1].split("/")[0] if words[0] == "rewired" else words[1])
        elif len(words) == 1:
            name = clean(words[0])
        else:
            sys.exit(f"FAIL  {path}: unparsed line: {line.strip()}")
        if name in top.instances:
            master, pins = top.instances[name]
            outputs = cells[master]["outputs"] if master in cells else set()
            starts[name] = [("", net) for pin in outputs for net in pins.get(pin, []) if net]
            if master in cells and cells[master]["flop"]:
                listed[name] = ("", name)
        elif top.has_net(name):
            starts[name] = [("", name)]
        else:
            unknown.append(name)
    if unknown:
        more = f" and {len(unknown) - 1} more" if len(unknown) > 1 else ""
        sys.exit(f"FAIL  {path}: no instance or net of hpe_top is named {unknown[0]}{more}")
    if not starts:
        sys.exit(f"FAIL  {path} lists no instance or net")
    return starts, listed


def trace_chains(chains, cells, levels):
    """Flip-flops and lock-up latches of every chain, and the latches' problems."""
    traced, latches, problems = {}, {}, {}
    for chain in chains:
        found = []
        flops, problem = trace_chain(chain, cells, levels, found)
        if problem:
            sys.exit(f"FAIL  chain {chain} cannot be traced in the netlist: {problem}")
        traced[chain] = flops
        latches[chain] = found
        problems[chain] = check_latches(chain, flops, found, cells, levels)
    return traced, latches, problems


def observation(cells, levels, changes):
    """The flip-flops that capture each change."""
    starts, listed = read_changes(changes, cells, levels)

    # A listed flip-flop counts as capturing its own change, since the
    # list does not say which of its pins moved.
    captures = {}
    for name, start in starts.items():
        captures[name] = capture_cone(start, cells, levels)
        if name in listed:
            captures[name].add(listed[name])
    return captures


def report_observation(chains, traced, captures):
    in_chain = {flop: chain for chain in chains for flop in traced[chain]}
    print(f"{'chain':>5}  {'flops':>6}  observes the change")
    observing = 0
    for chain in chains:
        members = set(traced[chain])
        sources = sorted(name for name, flops in captures.items() if flops & members)
        count = len(members & set().union(*captures.values()))
        if sources:
            observing += 1
            print(f"{chain:>5}  {len(members):>6}  yes, {', '.join(sources[:3])}{' and more' if len(sources) > 3 else ''}"
                  f" into {count} flip-flop{'s' if count > 1 else ''}")
        else:
            print(f"{chain:>5}  {len(members):>6}  no")
    print(f"the change is observed by {observing} of {len(chains)} chains")
    for name in sorted(captures):
        outside = sorted(f"{place + '/' if place else ''}{instance}" for place, instance in captures[name]
                         if (place, instance) not in in_chain)
        if not captures[name]:
            print(f"note: {name} reaches the D input of no flip-flop")
        elif outside:
            print(f"note: {name} reaches {len(outside)} flip-flop{'s' if len(outside) > 1 else ''} in no chain "
                  f"({', '.join(outside[:3])})")


# ---------------------------------------------------------------
# Models and testbench
# ---------------------------------------------------------------
def write_models(work, macro_libs, timeout):
    cells = os.path.join(work, "cells.v")
    stubs = os.path.join(work, "macros.v")
    for lib in [CELL_LIB] + macro_libs:
        if not os.path.isfile(lib):
            sys.exit(f"FAIL  missing Liberty {lib}")
    commands = f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}; design -reset; "
    commands += "".join(f"read_liberty -lib {lib}; " for lib in macro_libs)
    commands += f"write_verilog -noattr -blackboxes {stubs}"
    status = run(["yosys", "-q", "-p", commands], os.path.join(work, "models.log"), timeout)
    if status != 0:
        sys.exit(f"FAIL  cell models not written ({status}), see {work}/models.log")
    return [cells, stubs]


def write_testbench(work, top, top_ports, chains, clocks, resets):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in top_ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in top_ports)});")
    lines.append(f"  logic [{CYCLES - 1}:0] pattern [{len(chains)}];")
    lines.append(f"  logic [{CYCLES - 1}:0] trace [{len(chains)}];")
    lines.append("  string shift_clock;")
    lines.append("  initial begin")
    lines.append('    if (!$value$plusargs("clock=%s", shift_clock)) shift_clock = "all";')
    for direction, width, name in top_ports:
        if direction != "input":
            continue
        value = "'1" if name in resets or name in ("test_mode", "scan_en") else "'0"
        lines.append(f"    {name} = {value};")
    for index, chain in enumerate(chains):
        lines.append(f"    pattern[{index}] = {CYCLES}'b{sequence(chain)[::-1]};")
    lines.append(f"    for (int cycle = 0; cycle < {CYCLES}; cycle++) begin")
    for index, chain in enumerate(chains):
        lines.append(f"      scan_in[{chain}] = pattern[{index}][cycle];")
    lines.append(f"      #{PERIOD_NS // 4};")
    for index, chain in enumerate(chains):
        lines.append(f"      trace[{index}][cycle] = scan_out[{chain}];")
    lines.append(f"      #{PERIOD_NS // 4};")
    for clock in clocks:
        lines.append(f'      if (shift_clock == "all" || shift_clock == "{clock}") {clock} = 1;')
    lines.append(f"      #{PERIOD_NS // 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 0;")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f'    $display("TRACE {chain} %b", trace[{index}]);')
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


# ---------------------------------------------------------------
# Trace judgement
# ---------------------------------------------------------------
def judge(chain, trace, max_detect):
    expected = sequence(chain)
    marker = trace.find("1", 1)
    if marker < 0:
        return None, f"marker never reached scan_out[{chain}] (held at {sorted(set(trace))})"
    length = marker - FLUSH
    if length < 1 or length > max_detect:
        return None, f"marker seen at cycle {marker}, so broken or longer than {max_detect}"
    errors = [cycle for cycle in range(length, CYCLES) if trace[cycle] != expected[cycle - length]]
    if errors:
        return length, f"{len(errors)} of {CYCLES - length} bits differ, first at cycle {errors[0]}"
    return length, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF (default: latest stage of the level)")
    parser.add_argument("--netlist", help="stitched Verilog netlist, in place of the DEF")
    parser.add_argument("--partition", help="partition netlist, to shift the partitions' chains at the top")
    parser.add_argument("--chains", help="chain indices, as FIRST-LAST")
    parser.add_argument("--changes", help="changed instances and nets of hpe_top, one a line")
    parser.add_argument("--max-length", type=int, default=250)
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    level = LEVELS[args.level]
    work = args.work or f"build/checks/scan_{args.level}"
    os.makedirs(work, exist_ok=True)
    # Netlist
    if args.netlist:
        netlist = args.netlist
    else:
        def_file = args.def_file
        if not def_file:
            found = [f"build/{args.level}/{stage}.def" for stage in STAGES
                     if os.path.isfile(f"build/{args.level}/{stage}.def")]
            if not found:
                sys.exit(f"FAIL  no placed DEF of {args.level} under build/{args.level}")
            def_file = found[0]
        netlist = netlist_from_def(args.level, def_file, work, args.timeout)
    if not os.path.isfile(netlist):
        sys.exit(f"FAIL  missing netlist {netlist}")
    print(f"netlist   {netlist}")
    text = module_text(netlist, args.level)
    top_ports = ports(text)
    width = [w for direction, w, name in top_ports if name == "scan_out"]
    if not width or not width[0]:
        sys.exit(f"FAIL  {netlist} has no scan_out bus")
    first = 0 if args.partition else level["first_chain"]
    chains = list(range(first, int(width[0].strip("[]").split(":")[0]) + 1))
    if args.chains:
        first, last = (int(value) for value in args.chains.split("-"))
        chains = list(range(first, last + 1))

    # Stitching
    flops = len(scan_flops(text))
    tied = unstitched(text, chains)
    if flops == 0 or tied:
        detail = "no scan flip-flops" if flops == 0 else f"scan_out bits {tied} are tied"
        sys.exit(f"FAIL  chains of {args.level} are not stitched: {detail} in {netlist}")
    sources = [netlist]
    if args.level == "hpe_top" and args.partition:
        part_text = module_text(args.partition, "hpe_part")
        copies = len(re.findall(r"^\s*hpe_part\s", text, re.M))
        flops += copies * len(scan_flops(part_text))
        sources.append(args.partition)

    # Chains traced through the netlist before the runs, so that a bad
    # change list fails at once
    if args.changes and (args.level != "hpe_top" or not args.partition):
        sys.exit("FAIL  --changes goes with --level hpe_top and --partition")
    cells, levels = read_levels(netlist, args.level, args.partition if args.level == "hpe_top" else None)
    traced, latches, latch_problems = trace_chains(chains, cells, levels)
    if args.changes:
        captures = observation(cells, levels, args.changes)

    # Models and testbench
    macro_libs = [os.path.join(KIT, "sg13g2_sram", "lib", f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    if args.level == "hpe_top" and not args.partition:
        macro_libs.append("build/hpe_part/hpe_part_typ.lib")
    models = write_models(work, macro_libs, args.timeout)
    resets = {"rst_n", "apb_presetn", "jtag_trst_n"}
    clocks = [clock for clock in level["clocks"] if any(name == clock for _, _, name in top_ports)]
    bench = write_testbench(work, args.level, top_ports, chains, clocks, resets)
    sources_file = os.path.join(work, "sources.f")
    with open(sources_file, "w") as out:
        out.write("\n".join(models + ["tb/checks/clock_gate_cells.v"] + sources + [bench]) + "\n")

    # Runs: every clock alone, then all together
    runs = clocks + (["all"] if len(clocks) > 1 else [])
    results = {}
    for clock in runs:
        log = os.path.join(work, f"shift_{clock}.log")
        status = run(["tools/check_sim.sh", sources_file, "scan_shift_tb", log, f"+clock={clock}"], log + ".run",
                     args.timeout)
        traces = {}
        done = False
        for line in open(log, errors="replace"):
            match = re.match(r"TRACE (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                traces[int(match.group(1))] = match.group(2)[::-1].lower()
            elif line.strip() == "SHIFT DONE":
                done = True
        if status != 0 or not done or set(traces) != set(chains) or any(len(t) != CYCLES for t in traces.values()):
            sys.exit(f"FAIL  shift run with clock {clock} did not finish ({status}), see {log}")
        results[clock] = traces

    # Judgement
    print(f"{'chain':>5}  {'length':>6}  {'latches':>7}  {'clock':<9}  result")
    total = 0
    lengths = {}
    for chain in chains:
        passed = []
        notes = {}
        for clock in runs:
            length, problem = judge(chain, results[clock][chain], FLUSH)
            if problem:
                notes[clock] = problem
            else:
                passed.append((clock, length))
        single = [(clock, length) for clock, length in passed if clock != "all"]
        if len(single) == 1:
            clock, length = single[0]
            total += length
            lengths[chain] = length
            verdict = "pass" if length <= args.max_length else f"longer than {args.max_length}"
            if clock in FORBIDDEN_CLOCKS:
                verdict = f"shifts on {clock}"
            print(f"{chain:>5}  {length:>6}  {len(latches[chain]):>7}  {clock:<9}  {verdict}")
            if length > args.max_length:
                fail(f"chain {chain} holds {length} flip-flops, over {args.max_length}")
            if clock in FORBIDDEN_CLOCKS:
                fail(f"chain {chain} holds flip-flops clocked by {clock}")
        elif passed:
            print(f"{chain:>5}  {passed[0][1]:>6}  {len(latches[chain]):>7}  {'mixed':<9}  shifts only with several clocks")
            fail(f"chain {chain} spans clock domains")
        else:
            print(f"{chain:>5}  {'-':>6}  {len(latches[chain]):>7}  {'-':<9}  {'; '.join(f'{c}: {n}' for c, n in notes.items())}")
            fail(f"chain {chain} is broken")

    for chain in chains:
        for problem in latch_problems[chain]:
            fail(f"chain {chain}: {problem}")
        if chain in lengths and lengths[chain] != len(traced[chain]):
            fail(f"chain {chain} traces to {len(traced[chain])} flip-flops but shifts through {lengths[chain]}")

    print(f"scan flip-flops in the netlist {flops}, in the chains {total}, "
          f"lock-up latches {sum(len(found) for found in latches.values())}")
    if total != flops and not failures:
        fail(f"{flops - total} scan flip-flops are in no chain")
    if args.changes:
        report_observation(chains, traced, captures)
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
