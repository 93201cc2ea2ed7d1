"""Chain lengths for the scan shift simulation, from the flow's chain report, held against the netlist."""

import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
HEADER = re.compile(r"^# chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
POSITION = re.compile(r"^(\d+) (\d+) (\S+)$")


def fail(message):
    print(f"chain_lengths: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    lengths = {}
    clocks = {}
    members = {number: [] for number in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("# Scan chains"):
                continue
            header = HEADER.match(line)
            position = POSITION.match(line)
            if header:
                chain, clock, length, port_in, port_out = header.groups()
                chain = int(chain)
                if chain in lengths:
                    fail(f"{path}:{number}: chain {chain} has two headers")
                if int(port_in) != chain or int(port_out) != chain:
                    fail(f"{path}:{number}: chain {chain} is not between scan_in[{chain}] and scan_out[{chain}]")
                lengths[chain] = int(length)
                clocks[chain] = clock
            elif position:
                chain, index, name = position.groups()
                chain = int(chain)
                if chain not in members:
                    fail(f"{path}:{number}: chain {chain} is out of range")
                if int(index) != len(members[chain]):
                    fail(f"{path}:{number}: chain {chain} position {index} is out of order")
                # the report escapes brackets as the database names them
                members[chain].append(name.replace("\\[", "[").replace("\\]", "]"))
            else:
                fail(f"{path}:{number}: line not understood: {line!r}")
    for chain in range(CHAINS):
        if chain not in lengths:
            fail(f"{path}: no header for chain {chain}")
        if len(members[chain]) != lengths[chain]:
            fail(f"{path}: chain {chain} lists {len(members[chain])} flops against a length of {lengths[chain]}")
        if lengths[chain] == 0:
            fail(f"{path}: chain {chain} is empty")
    return lengths, clocks, members


def read_scan_flops(path):
    flops = set()
    with open(path) as handle:
        for line in handle:
            match = SCAN_FLOP.match(line)
            if match:
                name = match.group(2)
                flops.add(name[1:] if name.startswith("\\") else name)
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="plusargs file for the testbench")
    args = parser.parse_args()

    lengths, clocks, members = read_report(args.report)
    flops = read_scan_flops(args.netlist)
    if not flops:
        fail(f"{args.netlist}: no scan flops found")

    # Every scan flop of the netlist sits in exactly one chain
    seen = {}
    for chain in range(CHAINS):
        for name in members[chain]:
            if name in seen:
                fail(f"{name} is in chain {seen[name]} and chain {chain}")
            seen[name] = chain
            if name not in flops:
                fail(f"chain {chain}: {name} is not a scan flop of {args.netlist}")
    missing = sorted(flops - set(seen))
    if missing:
        fail(f"{len(missing)} scan flops of the netlist are in no chain, the first {missing[0]}")

    with open(args.out, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"+scan_length_{chain}={lengths[chain]}\n")
    for chain in range(CHAINS):
        print(f"chain {chain}: clock {clocks[chain]}, {lengths[chain]} flops")
    print(f"{len(flops)} scan flops, all in one chain each")


if __name__ == "__main__":
    main()
