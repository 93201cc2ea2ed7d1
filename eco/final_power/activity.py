#!/usr/bin/env python3
"""Toggle rates of the register and SRAM outputs and of the ports, taken from a sign-off run's activity."""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_s?(df|dll|dlh)")
REGISTER_OUTPUTS = {"Q", "Q_N"}
SRAM_OUTPUT = re.compile(r"^[AB]_DOUT\[\d+\]$")
ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_cells(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"{path}: no instance and cell columns")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            cells[fields[0]] = fields[1]
    return cells


def read_activity(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            match = ENTRY.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                entries.append((name, float(match.group(2)), float(match.group(3))))
    if not entries:
        sys.exit(f"{path}: no activity entries")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--run", required=True, help="the run's name, for the file's title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.instances)
    lines = []
    registers = sram_pins = ports = 0
    for name, rate, duty in read_activity(args.activity):
        if "." not in name:
            lines.append(f"port {name} - {rate:.4g} {duty:.4f}")
            ports += 1
            continue
        instance, pin = name.rsplit(".", 1)
        cell = cells.get(instance)
        if cell is None:
            continue
        if SEQUENTIAL.match(cell) and pin in REGISTER_OUTPUTS:
            registers += 1
        elif cell.startswith("RM_") and SRAM_OUTPUT.match(pin):
            sram_pins += 1
        else:
            continue
        lines.append(f"pin {instance} {pin} {rate:.4g} {duty:.4f}")

    with open(args.out, "w") as handle:
        handle.write(f"# Toggle rates of {args.run}, written by eco/final_power/activity.py\n")
        handle.write("# from the run's activity and instance tables. Each line: kind (pin or port), instance or port, pin,\n")
        handle.write("# toggles per second and the share of time high.\n")
        for line in sorted(lines):
            handle.write(line + "\n")
    print(f"activity: {registers} register outputs, {sram_pins} SRAM outputs and {ports} ports written to {args.out}")


if __name__ == "__main__":
    main()
