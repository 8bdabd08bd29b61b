#!/usr/bin/env python3
"""Hand-off sources, copies, bindings, verdicts, power summary and manifest"""

import argparse
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

import signed_files

SIGNED_KINDS = ("netlist", "def", "spef-ss", "spef-ff", "spef-tt")
DIGESTS = {}


def fail(message):
    print(f"handoff: FAIL  {message}")
    sys.exit(1)


def sha256(path):
    if path not in DIGESTS:
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        DIGESTS[path] = digest.hexdigest()
    return DIGESTS[path]


def read_run(run):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        fail(f"no sign-off report {report}")
    with open(report) as source:
        return json.load(source)


def read_list(listing):
    """Kinds of a level's list, each with its hash and path"""
    if not os.path.isfile(listing):
        fail(f"no list {listing}; run make handoff-sources")
    entries = {}
    with open(listing) as text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split(" ", 2)
            if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{64}", words[1]):
                fail(f"{listing} line {number} is not understood: {line.rstrip()}")
            entries[words[0]] = (words[1], words[2])
    return entries


def listed(entries, listing, kind):
    """Path of one kind, unless the file is missing or has changed since it was listed"""
    if kind not in entries:
        fail(f"{listing} lists no {kind}")
    digest, path = entries[kind]
    if not os.path.isfile(path):
        fail(f"{path}, the {kind} of {listing}, is missing")
    if sha256(path) != digest:
        fail(f"{path}, the {kind} of {listing}, has changed since it was checked against its sign-off run")
    return path


def sources(arguments):
    """Check a level's files against its sign-off run and list them with their hashes"""
    run_folder = arguments.run.rstrip("/")
    run = read_run(run_folder)
    inputs = run.get("inputs", {})
    print(f"handoff: sign-off run {run_folder} of {run.get('name')}, verdict {run.get('verdict')}")
    entries = []

    # Take the run's netlist, DEF and parasitics where they hold to the level's layout
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "signed_files.py")
    signed = subprocess.run([script, run_folder, arguments.level, *SIGNED_KINDS], capture_output=True, text=True)
    messages = signed.stderr.splitlines()
    for line in messages:
        if not line.startswith("signed: FAIL"):
            print(line)
    if signed.returncode != 0:
        reasons = [line.split("FAIL", 1)[1].strip() for line in messages if line.startswith("signed: FAIL")]
        fail(reasons[0] if reasons else f"{script} ended with {signed.returncode}")
    paths = signed.stdout.split()
    if len(paths) != len(SIGNED_KINDS):
        fail(f"{script} gave {len(paths)} files for the {len(SIGNED_KINDS)} kinds {' '.join(SIGNED_KINDS)}")
    entries.extend(zip(SIGNED_KINDS, paths))

    # Check the files that the run read from the level against its record
    for path in arguments.judged:
        if not os.path.isfile(path):
            fail(f"missing {path}")
        if path not in inputs:
            fail(f"{path} is not among the inputs of {run_folder}")
        if sha256(path) != inputs[path]:
            fail(f"{path} has changed since {run_folder} judged it; run its sign-off again")
        print(f"handoff: {path} is the one judged")
        entries.append((os.path.basename(path), path))

    # Take the run's own reports
    for name in arguments.reports:
        path = os.path.join(run_folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
        entries.append((name, path))

    # Write the list, noting the kinds that are one file
    kinds = [kind for kind, _ in entries]
    repeated = sorted({kind for kind in kinds if kinds.count(kind) > 1})
    if repeated:
        fail(f"two files of the kind {', '.join(repeated)}")
    copies = {}
    for kind, path in entries:
        copies.setdefault(sha256(path), []).append(path)
    for paths in copies.values():
        if len(paths) > 1:
            print(f"handoff: {', '.join(paths)} are one file")
    with open(arguments.list, "w") as out:
        for kind, path in entries:
            out.write(f"{kind} {sha256(path)} {path}\n")
    print(f"handoff: {len(entries)} files of {arguments.level} and {run_folder} listed in {arguments.list}")


def copy(arguments):
    """Copy listed files, each exactly as it was listed"""
    entries = read_list(arguments.list)
    for pair in arguments.pairs:
        kind, separator, destination = pair.partition("=")
        if not separator or not destination:
            fail(f"'{pair}' is not KIND=DESTINATION")
        path = listed(entries, arguments.list, kind)
        if destination.endswith("/") or os.path.isdir(destination):
            destination = os.path.join(destination, os.path.basename(path))
        digest = hashlib.sha256()
        with open(path, "rb") as source, open(destination, "wb") as target:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
                target.write(block)
        if digest.hexdigest() != entries[kind][0]:
            fail(f"{path}, the {kind} of {arguments.list}, changed while it was copied to {destination}")
        print(f"handoff: {path} to {destination}")


def path(arguments):
    """Print the path of one listed kind"""
    print(listed(read_list(arguments.list), arguments.list, arguments.kind))


def recorded(arguments):
    """Fail unless a flat run's record holds the listed files in their roles"""
    record = arguments.record
    where = os.path.dirname(record)
    if not os.path.isfile(record):
        fail(f"{where} has no record {os.path.basename(record)} of the files that it read; run {arguments.remedy}")
    read = {}
    with open(record) as text:
        for number, line in enumerate(text, 1):
            words = line.split(None, 2)
            if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{64}", words[1]):
                fail(f"{record} line {number} is not understood: {line.rstrip()}")
            read.setdefault(words[0], []).append((words[1], words[2].strip()))
    lists = {}
    for role, listing, kind in arguments.signed:
        entries = lists.setdefault(listing, read_list(listing))
        path = listed(entries, listing, kind)
        found = read.get(role, [])
        if len(found) != 1:
            fail(f"{record} holds {len(found)} files as {role}, where {path} was expected; run {arguments.remedy}")
        digest, their_path = found[0]
        if digest != entries[kind][0]:
            fail(f"{path} differs from the {role} that {where} read ({their_path}, sha256 {digest[:16]} against "
                 f"{entries[kind][0][:16]} now); run {arguments.remedy}")
        print(f"handoff: {where} read {path} as its {role}")
    print(f"handoff: {where} read all {len(arguments.signed)} files of the hand-off that it takes")


def parasitics(arguments):
    """Fail unless each listed SPEF equals a new extraction of the listed DEF apart from its date"""
    entries = read_list(arguments.list)
    layout = listed(entries, arguments.list, "def")
    extracted = arguments.extracted
    if not os.path.isfile(extracted) or os.path.getsize(extracted) == 0:
        fail(f"missing or empty extraction {extracted} of {layout}")
    with open(extracted) as source:
        fresh = source.read().splitlines()
    for kind in arguments.kinds:
        path = listed(entries, arguments.list, kind)
        with open(path) as source:
            theirs = source.read().splitlines()
        for number in range(max(len(fresh), len(theirs))):
            ours = fresh[number] if number < len(fresh) else "nothing"
            line = theirs[number] if number < len(theirs) else "nothing"
            # The writer puts the time of writing on the date line alone.
            if ours.startswith("*DATE ") and line.startswith("*DATE "):
                continue
            if ours != line:
                fail(f"{path}, the {kind} of {arguments.list}, differs from {extracted}, the extraction of {layout}, "
                     f"at line {number + 1}: '{line[:120]}' against '{ours[:120]}'")
        print(f"handoff: {path} is the extraction of {layout}, {len(theirs)} lines equal apart from the date")


def database(arguments):
    """Fail unless a database's own DEF and netlist hold the listed files' statements"""
    entries = read_list(arguments.list)
    for kind, written, statements in (("def", arguments.layout, signed_files.def_statements),
                                      ("netlist", arguments.netlist, signed_files.netlist_statements)):
        path = listed(entries, arguments.list, kind)
        if not os.path.isfile(written) or os.path.getsize(written) == 0:
            fail(f"missing or empty {written}, the {kind} of {arguments.database}")
        count = 0
        for count, (theirs, ours) in enumerate(itertools.zip_longest(statements(path), statements(written)), 1):
            if theirs != ours:
                fail(f"{arguments.database} differs from {path}, the {kind} of {arguments.list}, in statement {count}: "
                     f"'{(ours or 'nothing')[:120]}' against '{(theirs or 'nothing')[:120]}'")
        print(f"handoff: {arguments.database} holds {path}, {count} statements")


def read_pending(pending):
    """Rows of the pending list, each as its key and its whole text"""
    if not os.path.isfile(pending):
        fail(f"no pending list {pending}")
    rows = []
    with open(pending) as text:
        for line in text:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows.append((words[0], line.strip()))
    return rows


def open_miss(rows, key, figure, what, unit=""):
    """Fail unless a pending row of the key holds the figure of a miss"""
    pattern = rf"(?<![0-9.]){re.escape(figure)} ?{re.escape(unit)}" if figure else None
    for row_key, text in rows:
        if row_key == key and (pattern is None or re.search(pattern, text)):
            print(f"handoff: {what} stands in the pending list: {text[:160]}")
            return
    fail(f"{what} fails, and the pending list has no row {key}" + (f" with {figure} {unit}" if figure else ""))


def verdicts(arguments):
    """Fail on a carried report's failing verdict unless the miss stands in the pending list"""
    rows = read_pending(arguments.pending)
    judged = 0

    # Sign-off runs: an open check must stand under the run's name
    for run_folder in arguments.runs:
        run = read_run(run_folder)
        name, verdict = run.get("name"), run.get("verdict")
        if verdict not in ("PASS", "OPEN"):
            fail(f"{run_folder} of {name} has the verdict {verdict}")
        for check, result in run.get("checks", {}).items():
            if result.get("status") not in ("pass", "n/a"):
                # A row may name the check or one of its items.
                checks = [(":".join(key.split(":")[:2]), text) for key, text in rows]
                open_miss(checks, f"{name}:{check}", None, f"check {check} of {run_folder} ({result.get('status')})")
        print(f"handoff: {run_folder} of {name}: SIGNOFF {verdict}")
        judged += 1

    # Own timing summaries: every line is one check with its verdict and worst slack
    for key, path in arguments.timing:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
        with open(path) as text:
            for number, line in enumerate(text, 1):
                line = line.strip()
                if not line:
                    continue
                found = re.fullmatch(r"[a-z-]+: (pass|FAIL)\s+(.+) worst (-?[0-9]+\.[0-9]) ps, "
                                     r"total negative (-?[0-9]+\.[0-9]) ps", line)
                if not found:
                    fail(f"{path} line {number} is not understood: {line}")
                if found.group(1) == "FAIL":
                    open_miss(rows, key, found.group(3), f"{path} line {number} ({found.group(2)})", "ps")
        print(f"handoff: {path} read")
        judged += 1

    # Flat drop: each rail's worst lines, then the report's verdict
    for key, path in arguments.drop:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
        with open(path) as text:
            lines = [line.strip() for line in text]
        final = [line for line in lines if line.startswith("flat IR drop: ")]
        if len(final) != 1 or final[0] not in ("flat IR drop: pass", "flat IR drop: FAIL"):
            fail(f"{path} has no single verdict line 'flat IR drop: pass' or 'flat IR drop: FAIL'")
        worst = [line for line in lines if re.match(r"V(DD|SS) worst ", line)]
        if len(worst) != 4:
            fail(f"{path} has {len(worst)} worst lines where each rail has a cell and an M6 pin line")
        for line in worst:
            found = re.fullmatch(r"(V(?:DD|SS) worst .+?) [0-9.]+ mV \(([0-9]+\.[0-9]+) %, limit .+: (pass|FAIL)", line)
            if not found:
                fail(f"{path}: '{line}' is not understood")
            if found.group(3) == "FAIL":
                open_miss(rows, key, found.group(2), f"{path}: {found.group(1)}", "%")
        if final[0].endswith("FAIL") and not any(line.endswith(": FAIL") for line in worst):
            fail(f"{path} fails with no failing worst line")
        print(f"handoff: {path} read")
        judged += 1
    if judged == 0:
        fail("no report was given to judge")
    print(f"handoff: {judged} report{'' if judged == 1 else 's'} judged against {len(rows)} pending row{'' if len(rows) == 1 else 's'}")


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
    command.add_argument("level", help="folder of the level's layout")
    command.add_argument("list", help="list to write")
    command.add_argument("judged", nargs="*", help="files of the level that the run must have judged")
    command.add_argument("--report", dest="reports", action="append", default=[], help="report of the run, within it")
    command.set_defaults(action=sources)
    command = commands.add_parser("copy")
    command.add_argument("list")
    command.add_argument("pairs", nargs="+", metavar="KIND=DESTINATION")
    command.set_defaults(action=copy)
    command = commands.add_parser("path")
    command.add_argument("list")
    command.add_argument("kind")
    command.set_defaults(action=path)
    command = commands.add_parser("recorded")
    command.add_argument("record", help="a flat run's record of the files that it read")
    command.add_argument("--signed", nargs=3, action="append", default=[], required=True,
                         metavar=("ROLE", "LIST", "KIND"), help="role in the record, and the listed file it must be")
    command.add_argument("--remedy", default="the flat run again", help="command that writes a fresh record")
    command.set_defaults(action=recorded)
    command = commands.add_parser("parasitics")
    command.add_argument("list")
    command.add_argument("extracted", help="a new extraction of the listed DEF")
    command.add_argument("kinds", nargs="+", choices=[kind for kind in SIGNED_KINDS if kind.startswith("spef")])
    command.set_defaults(action=parasitics)
    command = commands.add_parser("database")
    command.add_argument("list")
    command.add_argument("database", help="the database that the views are written from")
    command.add_argument("layout", help="DEF written from that database")
    command.add_argument("netlist", help="netlist written from that database")
    command.set_defaults(action=database)
    command = commands.add_parser("verdicts")
    command.add_argument("--pending", default="signoff/pending")
    command.add_argument("--run", dest="runs", action="append", default=[], help="folder of a whole sign-off run")
    command.add_argument("--timing", nargs=2, action="append", default=[], metavar=("KEY", "SUMMARY"),
                         help="an own timing summary, and the key of its misses in the pending list")
    command.add_argument("--drop", nargs=2, action="append", default=[], metavar=("KEY", "REPORT"),
                         help="a flat drop report, and the key of its misses in the pending list")
    command.set_defaults(action=verdicts)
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
