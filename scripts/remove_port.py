#!/usr/bin/env python3
"""Copy of a flat netlist without some of its output ports"""

import argparse
import re
import sys


def remove_port(text, port):
    # Take the port off the module header
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_port: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # Turn the declaration into a wire if the body still uses the net
    declaration = re.compile(rf"^\s*output\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;\s*$", re.M)
    found = declaration.search(text)
    if not found:
        sys.exit(f"remove_port: {port} is no output")
    width = found.group(1) or ""
    text = declaration.sub("", text, count=1)

    # Drop the assignments that only drove the port
    text = re.sub(rf"^\s*assign\s+{re.escape(port)}\b[^;]*;\s*$\n?", "", text, flags=re.M)
    header_end = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S).end()
    if re.search(rf"\b{re.escape(port)}\b", text[header_end:]):
        text = text[:header_end] + f"\n wire {width} {port};" + text[header_end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    for port in arguments.ports:
        text = remove_port(text, port)
    sys.stdout.write(text)
    print(f"remove_port: removed {' '.join(arguments.ports)}", file=sys.stderr)


if __name__ == "__main__":
    main()
