# Worst enable paths of the clock gates that one sign-off run has and an earlier one lacks, from the runs' tables
import argparse
import re
import sys
from pathlib import Path

GATE_PIN = re.compile(r"^(.*)\.u_icg(_copy_\d+)?/GATE$")


def gate_slacks(run, corner, check):
    table = Path(run) / "timing" / "func" / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"gate_paths: FAIL no table {table}")
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 6 or fields[2] != check:
            continue
        match = GATE_PIN.match(fields[5])
        if not match:
            continue
        name = match.group(1) + (match.group(2) or "")
        start = fields[6].rsplit("/", 1)[0] if len(fields) > 6 else ""
        slack = float(fields[4])
        if name not in slacks or slack < slacks[name][0]:
            slacks[name] = (slack, re.sub(r"\$_\w+$", "", start))
    if not slacks:
        sys.exit(f"gate_paths: FAIL no clock gate enable in {table}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("earlier")
parser.add_argument("run")
parser.add_argument("--slow", default="slow_1p08V_125C")
parser.add_argument("--fast", default="fast_1p32V_m40C")
args = parser.parse_args()

earlier = {name.split("_copy_")[0] for name in gate_slacks(args.earlier, args.slow, "setup")}
setup = gate_slacks(args.run, args.slow, "setup")
hold = gate_slacks(args.run, args.fast, "hold")
new = sorted(name for name in setup if name.split("_copy_")[0] not in earlier)
if not new:
    sys.exit("gate_paths: FAIL no new clock gate")

print(f"{'Gate':46} {'Setup slow':>10} {'from':40} {'Hold fast':>9} from")
for name in new:
    if name not in hold:
        sys.exit(f"gate_paths: FAIL {name} has no hold check")
    print(f"{name:46} {setup[name][0]:10.3f} {setup[name][1]:40} {hold[name][0]:9.3f} {hold[name][1]}")
print(f"{len(new)} new gates and copies; worst setup {min(setup[n][0] for n in new):.3f} ns, "
      f"worst hold {min(hold[n][0] for n in new):.3f} ns")
