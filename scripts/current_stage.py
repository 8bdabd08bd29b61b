#!/usr/bin/env python3
"""Last stage of a level's current layout"""

import argparse
import hashlib
import os
import re
import sys

STAGES = ("1_floorplan", "2_scan", "3_power", "4_global_place", "5_place", "6_cts", "7_global_route", "8_route",
          "9_eco", "final")


def say(message):
    print(f"stage: {message}", file=sys.stderr)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def built_from(stamp):
    """Hash and path of the first file of a stage's stamp, the one that the stage read"""
    with open(stamp) as text:
        for line in text:
            if line.startswith("settings "):
                continue
            match = re.fullmatch(r"([0-9a-f]{64}) [ *](.+)\n?", line)
            return (match.group(1), match.group(2)) if match else None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="folder of the level's layout")
    level = parser.parse_args().level.rstrip("/")
    if not os.path.isdir(level):
        say(f"FAIL  no folder {level}")
        sys.exit(1)

    # Follow the stages while each was built from the present database of the one before
    # The chain begins at the level's first stage, which for an ECO's folder is
    # its final stage, built from another level's layout.
    chain = []
    for stage in STAGES:
        database = os.path.join(level, f"{stage}.odb")
        stamp = os.path.join(level, f"{stage}.inputs")
        if not os.path.isfile(database):
            if chain:
                say(f"{level} has no {stage}.odb")
                break
            continue
        if not os.path.isfile(stamp):
            say(f"{stage} has no stamp {stamp}")
            break
        record = built_from(stamp)
        if record is None:
            say(f"{stamp} does not begin with the hash of an input")
            break
        digest, source = record
        if chain:
            expected = f"{chain[-1]}.odb"
            if os.path.basename(source) != expected:
                say(f"{stamp} names {source} as its input, not {expected}")
                break
            source = os.path.join(level, expected)
        if not os.path.isfile(source):
            say(f"{stage} was built from {source}, which is missing")
            break
        if sha256(source) != digest:
            say(f"{stage} was built from another {source} than the present one")
            break
        chain.append(stage)
        say(f"{stage} was built from the present {source}")

    if not chain:
        say(f"FAIL  {level} has no stage built from its present input")
        sys.exit(1)
    say(f"{level} is current from {chain[0]} up to {chain[-1]}")
    print(os.path.join(level, f"{chain[-1]}.odb"))


if __name__ == "__main__":
    main()
