#!/usr/bin/env python3
"""Files of a sign-off run for the own checks"""

import argparse
import hashlib
import itertools
import json
import os
import re
import sys

KINDS = ("netlist", "def", "spef-ss", "spef-ff", "spef-tt")


def fail(message):
    print(f"signed: FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_statements(path):
    """Statements of a DEF without comments, with each group's members sorted"""
    words = []
    in_groups = False
    with open(path) as text:
        for line in text:
            line_words = line.split()
            if not line_words or line_words[0].startswith("#"):
                continue

            # Take a section's END line alone, since it has no semicolon
            if not words and line_words[0] == "END":
                in_groups = in_groups and line_words[1:2] != ["GROUPS"]
                yield " ".join(line_words)
                continue
            for word in line_words:
                words.append(word)
                if word != ";":
                    continue
                if words[0] == "GROUPS":
                    in_groups = True
                elif in_groups and words[0] == "-":
                    # The run's writer lists a group's members in an order of its own.
                    end = words.index("+") if "+" in words else len(words) - 1
                    words[2:end] = sorted(words[2:end])
                yield " ".join(words)
                words = []
    if words:
        yield " ".join(words)


def split_top_level(text):
    """Split a port connection list at the commas outside any bracket"""
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    parts.append(text[start:].strip())
    return parts


def netlist_statements(path):
    """Statements of a netlist, sorted within each module, each instance's pins sorted"""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    # Sort the statements and pins, since the run's writer orders the
    # declarations and a macro's pins its own way.
    module = ""
    statements = []
    for raw in text.split(";"):
        statement = " ".join(raw.split())
        if not statement:
            continue
        if statement.startswith("module "):
            module = statement.split()[1].split("(")[0]
        instance = re.fullmatch(r"(\S+ \S+ )\((.*)\)", statement)
        if instance and instance.group(2).strip().startswith("."):
            pins = sorted(split_top_level(instance.group(2)))
            statement = f"{instance.group(1)}({', '.join(pins)})"
        statements.append((module, statement))
    return [f"{module}: {statement}" for module, statement in sorted(statements)]


def compare(copy, own, statements):
    """Fail unless the run's copy and the level's own file hold the same statements"""
    need(copy)
    need(own)
    count = 0
    for count, (theirs, ours) in enumerate(itertools.zip_longest(statements(copy), statements(own)), 1):
        if theirs != ours:
            fail(f"{copy} differs from {own} in statement {count}: "
                 f"'{(theirs or 'nothing')[:160]}' against '{(ours or 'nothing')[:160]}'")
    print(f"signed: {copy} matches {own}, {count} statements", file=sys.stderr)


def check_judged(run, own):
    """Fail unless the run's record names the level's DEF with its present hash"""
    report = os.path.join(run, "report.json")
    need(report)
    with open(report) as source:
        inputs = json.load(source).get("inputs", {})
    recorded = inputs.get(own) or inputs.get(os.path.abspath(own))
    if recorded is None:
        fail(f"{own} is not among the inputs of {report}")
    if recorded != sha256(own):
        fail(f"{own} has changed since {run} judged it")
    print(f"signed: {own} is the layout that {run} judged", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("level", help="folder of the level's layout")
    parser.add_argument("kinds", nargs="+", choices=KINDS)
    arguments = parser.parse_args()
    run, level = arguments.run.rstrip("/"), arguments.level.rstrip("/")
    own_def = os.path.join(level, "final.def")
    copy_def = os.path.join(run, "layout", "final.def")

    # Check the layout once for every kind that rests on it
    check_judged(run, own_def)
    compare(copy_def, own_def, def_statements)

    # Print the run's file of each kind
    paths = []
    for kind in arguments.kinds:
        if kind == "netlist":
            copy = os.path.join(run, "layout", "final.v")
            compare(copy, os.path.join(level, "final.v"), netlist_statements)
        elif kind == "def":
            copy = copy_def
        else:
            # The run extracts its own parasitics from its copy of the DEF, so
            # they never equal the level's final.spef and are held to the DEF.
            copy = os.path.join(run, "parasitics", f"{kind[-2:].upper()}.spef")
            need(copy)
            with open(copy) as source:
                header = "".join(itertools.islice(source, 20))
            design = re.search(r'^\*DESIGN "([^"]+)"', header, re.M)
            top = next((words[1] for words in map(str.split, def_statements(own_def))
                        if words and words[0] == "DESIGN"), None)
            if not design or design.group(1) != top:
                fail(f"{copy} is of {design.group(1) if design else 'no design'}, and {own_def} of {top}")
        paths.append(copy)
    print("\n".join(paths))


if __name__ == "__main__":
    main()
