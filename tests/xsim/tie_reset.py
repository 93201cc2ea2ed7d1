"""Copy of a netlist with the reset pin of one register tied inactive, as a broken case for the X simulation."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="register bit as the RTL names it, such as warmup[0]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Synthesis appends the kind of register to its name after a dollar sign. The instance runs from
    # its name to the closing parenthesis of its connections.
    pattern = re.compile(r"\s\\?" + re.escape(args.register) + r"(\$\S*)?\s+\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"tie_reset: FAIL: {len(found)} instances of register {args.register} in {args.netlist}, expected one")
    start = found[0]
    end = text.find(");", start.end())
    body = text[start.end():end]
    tied, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", body)
    if count != 1:
        sys.exit(f"tie_reset: FAIL: {args.register} has {count} RESET_B connections, expected one")

    with open(args.out, "w") as handle:
        handle.write(text[:start.end()] + tied + text[end:])
    print(f"tie_reset: RESET_B of {args.register} tied high in {args.out}")


if __name__ == "__main__":
    main()
