#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_manifest.py : size and checksum of every hand-off file
# ---------------------------------------------------------------
"""List every file under the hand-off folder with its size and
SHA-256, under a header that names the release, the commit of this
checkout and whether the checkout was clean, the run that built the
databases and the verdict of each level's sign-off run. Every
uncommitted change, untracked files included, is listed. A file whose
checksum equals one that a sign-off run recorded among its inputs is
marked with that input, so the copy is known to be the file that was
signed off.

A release build (--release) writes the manifest and fails when the
checkout is not clean. --check-clean checks the checkout alone.

Usage: scripts/handoff_manifest.py --dir build/handoff [--version 1.0] [--release]
         [--run TEXT] [--database DEF] [--signoff DIR | --level LEVEL=DIR ...]
       scripts/handoff_manifest.py --check-clean"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

LEVELS = ["hpe_part", "hpe_top"]
NAME = "manifest.txt"


def git(*words, cwd="."):
    result = subprocess.run(["git", *words], cwd=cwd, capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def uncommitted():
    """Every change of the work tree against HEAD, one status line
    each, or None when git cannot tell."""
    result = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if result.returncode:
        return None
    return [line for line in result.stdout.splitlines() if line.strip()]


def refuse(changes):
    print(f"FAIL  release build from a checkout with {len(changes)} uncommitted changes; commit them first:")
    for line in changes:
        print(f"        {line}")


def database_run(database):
    """The checkout whose build folder holds the final databases, if
    that folder lies in a work tree of its own."""
    real = os.path.realpath(database)
    folder = os.path.dirname(real)
    tree = git("rev-parse", "--show-toplevel", cwd=folder) if os.path.isdir(folder) else ""
    if tree and os.path.realpath(tree) != os.path.realpath("."):
        return f"databases of the checkout {tree} at {git('rev-parse', '--short', 'HEAD', cwd=tree)}"
    return f"databases in {os.path.dirname(folder) or folder}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir")
    parser.add_argument("--version", default="", help="release that the views belong to")
    parser.add_argument("--release", action="store_true", help="fail when the checkout is not clean")
    parser.add_argument("--check-clean", action="store_true", help="check the checkout and write nothing")
    parser.add_argument("--run", default="")
    parser.add_argument("--database", default="build/hpe_top/7_eco.def", help="the top's final DEF")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off folder of a level (default: LEVEL under --signoff)")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changes = uncommitted()
    if not commit or changes is None:
        print("FAIL  not in a git checkout, so no commit to name")
        return 1
    if args.check_clean:
        if changes:
            refuse(changes)
            return 1
        print(f"handoff_manifest: checkout clean at {commit}")
        return 0
    if not args.dir:
        parser.error("--dir is required")

    folders = {level: os.path.join(args.signoff, level) for level in LEVELS}
    for item in args.level:
        level, _, folder = item.partition("=")
        if level not in folders or not folder:
            parser.error(f"--level {item}: expected one of {', '.join(LEVELS)}=DIR")
        folders[level] = folder

    signed = {}
    verdicts = []
    for level in LEVELS:
        report = os.path.join(folders[level], "report.json")
        if not os.path.isfile(report):
            verdicts.append(f"{level} no sign-off report at {report}")
            continue
        data = json.load(open(report))
        when = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(report)))
        verdicts.append(f"{level} SIGNOFF {data.get('verdict', '?')}, report of {when}, {os.path.realpath(report)}")
        for path, digest in data.get("inputs", {}).items():
            signed.setdefault(digest, f"sign-off input {path} of {level}")

    rows = []
    for root, _, files in os.walk(args.dir):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.dir)
            if relative == NAME:
                continue
            digest = sha256(path)
            rows.append((relative, os.path.getsize(path), digest, signed.get(digest, "")))
    if not rows:
        print(f"FAIL  {args.dir} holds no files")
        return 1
    rows.sort()

    lines = [f"# hand-off manifest, generated by scripts/handoff_manifest.py"]
    if args.version:
        kind = "release build from a clean checkout" if args.release and not changes else \
               "release build refused" if args.release else "not a release build"
        lines.append(f"{'release':<10} {args.version}, {kind}")
    lines.append(f"{'commit':<10} {commit}" + (" with uncommitted changes" if changes else ""))
    if changes:
        lines.append(f"{'checkout':<10} NOT CLEAN: {len(changes)} uncommitted changes, listed below, so these "
                     f"views need not be those of the commit")
        lines += [f"{'changed':<10} {line}" for line in changes]
    else:
        lines.append(f"{'checkout':<10} clean")
    lines.append(f"{'run':<10} {args.run or database_run(args.database)}")
    lines += [f"{'signoff':<10} {verdict}" for verdict in verdicts]
    lines.append(f"{'written':<10} {time.strftime('%Y-%m-%d %H:%M')}")
    lines.append("")
    width = max(len(row[0]) for row in rows)
    lines.append(f"# {'file':<{width - 2}} {'bytes':>11}  {'sha256':<64}  note")
    for relative, size, digest, note in rows:
        lines.append(f"{relative:<{width}} {size:11d}  {digest}  {note}".rstrip())
    with open(os.path.join(args.dir, NAME), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {os.path.join(args.dir, NAME)}")
    if changes:
        print(f"handoff_manifest: the checkout has {len(changes)} uncommitted changes, listed in the manifest")
        if args.release:
            refuse(changes)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
