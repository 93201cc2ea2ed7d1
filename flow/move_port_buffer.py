#!/usr/bin/env python3
"""Copy of a DEF with the buffer of one port moved further into the core, as a case that the port buffer
check must fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--east", type=float, default=0.0, help="move in um")
    parser.add_argument("--north", type=float, default=0.0, help="move in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"{args.def_file}: no units")
    scale = int(units.group(1))
    net = re.search(r"^\s*- " + re.escape(args.port) + r" \( PIN " + re.escape(args.port) + r" \) \( (\S+) \S+ \)", text, re.M)
    if not net:
        sys.exit(f"{args.def_file}: no net of port {args.port} with one cell")
    instance = net.group(1)
    place = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
    found = place.search(text)
    if not found:
        sys.exit(f"{args.def_file}: no placed component {instance}")
    x = int(found.group(2)) + round(args.east * scale)
    y = int(found.group(3)) + round(args.north * scale)
    text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.port}: {instance} moved by ({args.east}, {args.north}) um in {args.out}")


if __name__ == "__main__":
    main()
