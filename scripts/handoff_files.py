#!/usr/bin/env python3
"""Hand-off sources, power summary and manifest"""

import argparse
import hashlib
import json
import os
import sys


def fail(message):
    print(f"handoff: FAIL  {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(run):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        fail(f"no sign-off report {report}")
    with open(report) as source:
        return json.load(source)


def sources(arguments):
    """Fail unless each layout file is the one that the sign-off run judged"""
    run = read_run(arguments.run)
    inputs = run.get("inputs", {})
    print(f"handoff: sign-off run {arguments.run} of {run.get('name')}, verdict {run.get('verdict')}")
    for path in arguments.files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
        if path not in inputs:
            fail(f"{path} is not among the inputs of {arguments.run}")
        if sha256(path) != inputs[path]:
            fail(f"{path} has changed since {arguments.run} judged it; run its sign-off again")
        print(f"handoff: {path} is the one judged")
    # Name the copies that are one file, such as one extraction for every corner
    copies = {}
    for path in arguments.copies:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
        copies.setdefault(sha256(path), []).append(path)
    for paths in copies.values():
        if len(paths) > 1:
            print(f"handoff: {', '.join(paths)} are one file")
    print(f"handoff: {len(arguments.copies)} files of the run present")


def power(arguments):
    """Write the workload's power figures of the run's power check"""
    run = read_run(arguments.run)
    check = run.get("checks", {}).get("power")
    if not check or "figures" not in check:
        fail(f"no power check in {arguments.run}/report.json")
    lines = [f"Power of {run.get('name')}, sign-off run verdict {run.get('verdict')}, power check {check.get('status')}", ""]
    for item in check.get("items", []):
        lines.append(f"{item['name']}: {item['text']}")
    lines.append("")
    for name, figure in check["figures"].items():
        value = figure.get("value") if isinstance(figure, dict) else figure
        if not isinstance(value, (int, float)):
            fail(f"figure {name} of the power check is not a number: {value}")
        lines.append(f"{name:28s} {value:12.3f}")
    lines.append("")
    lines.extend(f"note: {note}" for note in check.get("notes", []))
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    total = check["figures"].get("power_mw", {}).get("value")
    if total is None:
        fail(f"no power_mw figure in {arguments.run}/report.json")
    print(f"handoff: {run.get('name')} draws {total:.1f} mW on the workload, summary in {arguments.output}")


def manifest(arguments):
    """List every file of the hand-off with its size and checksum"""
    root = arguments.folder
    output = os.path.join(root, "MANIFEST.txt")
    entries = []
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, root)
            if relative == "MANIFEST.txt":
                continue
            if os.path.islink(path):
                fail(f"{path} is a link")
            entries.append((relative, os.path.getsize(path), sha256(path)))
    if not entries:
        fail(f"no files under {root}")
    entries.sort()
    with open(output, "w") as out:
        for relative, size, digest in entries:
            out.write(f"{digest}  {size:>12d}  {relative}\n")
    print(f"handoff: {len(entries)} files, {sum(size for _, size, _ in entries) / 1e6:.1f} MB, listed in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sources")
    command.add_argument("run", help="folder of a whole sign-off run")
    command.add_argument("files", nargs="*", help="layout files that the run must have judged")
    command.add_argument("--copy", dest="copies", action="append", default=[], help="file that the run wrote")
    command.set_defaults(action=sources)
    command = commands.add_parser("power")
    command.add_argument("run")
    command.add_argument("output")
    command.set_defaults(action=power)
    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command.set_defaults(action=manifest)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
