#!/usr/bin/env python3
# ---------------------------------------------------------------
# fill_drc.py : the kit's fill rules on a level's filled GDS
# ---------------------------------------------------------------
# Runs the kit's DRC runner with its fill tables alone (Activ, GatPoly,
# Metal1 to Metal5, TopMetal1 and TopMetal2 fill: widths, spaces and
# the space from fill to drawn shapes) on the whole GDS, the merged
# partitions included, and fails on any marker. A table that leaves no
# report or no end line, a report that can't be read, or a runner that
# stops with no marker fails too.
#
#   python3 scripts/fill_drc.py --gds build/hpe_top/7_final.gds --top hpe_top \
#     --work build/checks/fill_drc/hpe_top

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

TABLES = ["activfiller", "gatpolyfiller", "metalnfiller", "topmetal1filler", "topmetal2filler"]


def fail(message):
    print("FAIL  " + message)
    return 1


def read_report(path):
    """Markers of one report: a list of (rule, x1, y1, x2, y2) in um."""
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    number = re.compile(r"-?\d+(?:\.\d+)?")
    markers = []
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        xs, ys = [], []
        for value in item.find("values") or []:
            numbers = [float(n) for n in number.findall(value.text or "")]
            xs += numbers[0::2]
            ys += numbers[1::2]
        if not rule or not xs:
            raise ValueError("a marker without rule or place")
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tables", default=",".join(TABLES))
    parser.add_argument("--jobs", type=int, default=5)
    args = parser.parse_args()

    tables = [t for t in args.tables.split(",") if t]
    runner = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    python = os.environ.get("PYTHON_EXE", "python3")
    for path in (args.gds, runner):
        if not os.path.isfile(path):
            return fail("missing " + path)

    work = os.path.abspath(args.work)
    subprocess.run(["rm", "-rf", work], check=True)
    os.makedirs(work)
    command = [python, runner, "--path=" + os.path.abspath(args.gds), "--topcell=" + args.top,
               "--run_dir=" + work, "--mp=%d" % args.jobs, "--disable_extra_rules", "--no_density"]
    command += ["--table=" + t for t in tables]
    with open(os.path.join(work, "runner.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    # Each table writes its log and report; with several tables the
    # runner merges the reports into one (NAME_TOP_full.lyrdb) and
    # removes the tables' own.
    stem = os.path.join(work, "%s_%s" % (os.path.splitext(os.path.basename(args.gds))[0], args.top))
    errors = 0
    for table in tables:
        log_file = "%s_%s.log" % (stem, table)
        if not os.path.isfile(log_file):
            errors += fail("%s: no log %s" % (table, log_file))
            continue
        with open(log_file) as log:
            if not re.search(r"KLayout DRC run for tables '%s' completed in" % table, log.read()):
                errors += fail("%s: the run did not end (%s)" % (table, log_file))
    if os.path.isfile(stem + "_full.lyrdb"):
        reports = [stem + "_full.lyrdb"]
    else:
        reports = ["%s_%s.lyrdb" % (stem, table) for table in tables]
    markers = []
    for report in reports:
        if not os.path.isfile(report):
            errors += fail("no report %s" % report)
            continue
        try:
            found = read_report(report)
        except (ET.ParseError, ValueError) as error:
            errors += fail("report %s unread: %s" % (report, error))
            continue
        print("%-60s %6d markers" % (os.path.basename(report), len(found)))
        markers += found

    rules = {}
    for marker in markers:
        rules.setdefault(marker[0], []).append(marker[1:])
    for rule, boxes in sorted(rules.items()):
        errors += fail("%s: %d markers in %s, first at (%.3f, %.3f) to (%.3f, %.3f) um"
                       % (rule, len(boxes), args.top, *boxes[0]))
    if status != 0 and not markers:
        errors += fail("the kit's runner exited %d with no marker (%s/runner.log)" % (status, work))
    if errors:
        print("FILL DRC FAIL %s: %d problems" % (args.top, errors))
        return 1
    print("FILL DRC PASS %s: %d tables, no marker" % (args.top, len(tables)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
