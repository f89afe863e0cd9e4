# ---------------------------------------------------------------
# placed_def.py : DEF and LEF reading for the layout checks
# ---------------------------------------------------------------

import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
        os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
        os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
        os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
        "build/hpe_part/hpe_part.lef"]
STAGES = ["7_eco", "6_final", "5_route", "4_cts", "3_place"]


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def latest_def(level):
    for stage in STAGES:
        path = f"build/{level}/{stage}.def"
        if os.path.isfile(path):
            return path
    stop(f"no placed DEF of {level} under build/{level}")


def read_masters(paths=LEFS):
    """Size and class of every LEF macro and site, in um."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"missing LEF {path}")
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "site": words[0] == "SITE", "width": None, "height": None,
                                 "inputs": set()}
                pin = None
            elif name and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                masters[name]["inputs"].add(pin)
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and pin is None:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path, masters):
    """Components, rows and die of a DEF; locations in um."""
    if not os.path.isfile(path):
        stop(f"missing DEF {path}")
    text = open(path, errors="replace").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        stop(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        if not masters.get(site, {}).get("site"):
            stop(f"{path}: row site {site} is in no LEF read")
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        width = count_x * step_x / scale if count_x > 1 else masters[site]["width"]
        height = (count_y - 1) * step_y / scale + masters[site]["height"]
        rows.append((x / scale, y / scale, x / scale + width, y / scale + height))

    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            stop(f"unparsed component entry in {path}: {entry.strip()[:80]}")
        name, master = words[1].replace("\\", ""), words[2]
        if master not in masters:
            stop(f"{path}: master {master} of {name} is in no LEF read")
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        component = {"name": name, "master": master, "placed": bool(placed)}
        if placed:
            size = masters[master]
            width, height = size["width"], size["height"]
            if placed.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            component["x"] = int(placed.group(2)) / scale + width / 2
            component["y"] = int(placed.group(3)) / scale + height / 2
        components.append(component)
    if len(components) != int(section.group(1)):
        stop(f"{path} declares {section.group(1)} components and lists {len(components)}")

    die_box = [int(value) / scale for value in die.groups()]
    return {"components": components, "rows": rows, "die": die_box}


def read_nets(path):
    """Net of each instance pin, from the NETS section."""
    text = open(path, errors="replace").read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no NETS section")
    pins = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            if instance != "PIN":
                pins[(instance.replace("\\", ""), pin)] = match.group(1).replace("\\", "")
    return pins


def read_net_members(path):
    """Instance pins of each net, from the NETS section; ports as PIN."""
    text = open(path, errors="replace").read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no NETS section")
    members = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        # Routing points follow the first option, so they are cut off.
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        net = match.group(1).replace("\\", "")
        members[net] = [(instance.replace("\\", ""), pin)
                        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return members


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        stop("the DEF has no rows, so no core area")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def kind(master, masters):
    """block, fill, decap, tap or cell."""
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK"):
        return "block"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_") or "SPACER" in lef_class:
        return "fill"
    if "WELLTAP" in lef_class or "ENDCAP" in lef_class:
        return "tap"
    return "cell"


def area(master, masters):
    return masters[master]["width"] * masters[master]["height"]
