#!/usr/bin/env python3
"""Port buffer check of a revision held to its listed misses."""

import argparse
import csv
import pathlib
import re
import sys

STAGES = ("stitched", "tree", "routed")
FIGURE_KINDS = {"deep": r"\d+\.\d\d", "along": r"\d+\.\d\d", "loads": r"\d+", "ports": r"\d+"}
BARE_KINDS = ("not a buffer", "no cell")

# The figures are printed to 0.01 um, and a listed figure is one such print
ROUNDING = 0.005

PLACE = re.compile(r"^FAIL port (\S+): \S+ \(\S+\) lies (\d+\.\d\d) um (deep|along) ")
LOADS = re.compile(r"^FAIL port (\S+): its net has (\d+) cells and (\d+) ports, not one buffer$")
NOT_BUFFER = re.compile(r"^FAIL port (\S+): \S+ \(\S+\) is not a buffer$")
NO_CELL = re.compile(r"^FAIL port (\S+) reaches no cell$")
SUMMARY = re.compile(r"^floorplan check: (?:passed|(\d+) failures in )")


def read_listing(path, revision):
    """Listed misses of one revision as {(stage, port, kind): figure}, and the revisions listed."""
    misses = {}
    revisions = set()
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != ["revision", "stage", "port", "miss", "figure"]:
        sys.exit(f"{path}: the header is not revision,stage,port,miss,figure")
    for row in reader:
        where = f"{path}: row {','.join(row[name] or '' for name in reader.fieldnames)}"
        if None in row.values() or None in row:
            sys.exit(f"{where}: not five fields")
        stage, port, kind, figure = row["stage"], row["port"], row["miss"], row["figure"]
        if stage not in STAGES:
            sys.exit(f"{where}: stage is one of {', '.join(STAGES)}")
        if kind in FIGURE_KINDS:
            if not re.fullmatch(FIGURE_KINDS[kind], figure):
                sys.exit(f"{where}: a {kind} miss takes its figure as the check prints it")
            figure = float(figure)
        elif kind in BARE_KINDS:
            if figure:
                sys.exit(f"{where}: a '{kind}' miss has no figure")
            figure = None
        else:
            sys.exit(f"{where}: the miss is one of {', '.join(list(FIGURE_KINDS) + list(BARE_KINDS))}")
        revisions.add(row["revision"])
        if row["revision"] != revision:
            continue
        if (stage, port, kind) in misses:
            sys.exit(f"{where}: listed twice")
        misses[(stage, port, kind)] = figure
    return misses, revisions


def read_log(path):
    """FAIL lines of one run of the check, after making sure that it ran to its end."""
    if not path.is_file():
        sys.exit(f"{path}: no log of the check")
    lines = path.read_text().splitlines()
    fails = [line for line in lines if line.startswith("FAIL")]
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if len(summaries) != 1:
        sys.exit(f"{path}: the check did not run to its end")
    count = int(summaries[0].group(1) or 0)
    if count != len(fails):
        sys.exit(f"{path}: {len(fails)} FAIL lines, the check counts {count}")
    return fails


def misses_of(line):
    """The misses of one FAIL line as (port, kind, figure), or None if the line is not a port miss."""
    if found := PLACE.match(line):
        return [(found.group(1), found.group(3), float(found.group(2)))]
    if found := LOADS.match(line):
        cells, ports = int(found.group(2)), int(found.group(3))
        return [(found.group(1), kind, count) for kind, count in (("loads", cells), ("ports", ports)) if count != 1]
    if found := NOT_BUFFER.match(line):
        return [(found.group(1), "not a buffer", None)]
    if found := NO_CELL.match(line):
        return [(found.group(1), "no cell", None)]
    return None


def shown(figure):
    if figure is None:
        return ""
    return f"{figure:.2f}" if isinstance(figure, float) else str(figure)


def named(port, kind, figure):
    if figure is None:
        return f"{port} {kind}"
    return f"{port} {kind} {shown(figure)}{' um' if isinstance(figure, float) else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--listing", type=pathlib.Path, required=True)
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("logs", nargs="+", metavar="STAGE=LOG", help="log of the check at one stage")
    arguments = parser.parse_args()
    revision = arguments.revision

    listed, revisions = read_listing(arguments.listing, revision)
    pending = set(re.findall(r"^port-buffers-(\S+)\s", arguments.pending.read_text(), re.M))
    if pending != revisions:
        sys.exit(f"port-buffers rows of {arguments.pending} for {', '.join(sorted(pending)) or 'no revision'}, "
                 f"misses in {arguments.listing} for {', '.join(sorted(revisions)) or 'no revision'}")

    # Every FAIL line is a listed miss within its figure, and every listed miss of a stage is seen
    problems = []
    worst = {}
    fail_count = 0
    for argument in arguments.logs:
        stage, _, log = argument.partition("=")
        if stage not in STAGES or not log:
            sys.exit(f"{argument}: not STAGE=LOG with a stage of {', '.join(STAGES)}")
        seen = set()
        for line in read_log(pathlib.Path(log)):
            fail_count += 1
            misses = misses_of(line)
            if misses is None:
                problems.append(f"{stage}: not a listed kind of miss: {line}")
                continue
            for port, kind, figure in misses:
                key = (stage, port, kind)
                seen.add(key)
                if key not in worst or (figure is not None and figure > worst[key]):
                    worst[key] = figure
                if key not in listed:
                    problems.append(f"{stage}: {named(port, kind, figure)} is not listed: {line}")
                elif figure is not None and figure > listed[key] + (ROUNDING if kind in ("deep", "along") else 0):
                    problems.append(f"{stage}: {named(port, kind, figure)} is over its listed {shown(listed[key])}{' um' if kind in ('deep', 'along') else ''}: {line}")
        for key in sorted(listed):
            if key[0] == stage and key not in seen:
                problems.append(f"{stage}: {named(*key[1:], listed[key])} is listed but not seen, so the listing is out of date")

    for problem in problems:
        print(f"port buffer listing: {problem}")
    if problems:
        if worst:
            print(f"port buffer listing: the misses seen, as rows of {arguments.listing}:")
            for (stage, port, kind), figure in worst.items():
                print(f"  {revision},{stage},{port},{kind},{shown(figure)}")
        stale = sum("out of date" in problem for problem in problems)
        if revision in revisions and not fail_count:
            print(f"port-buffers-check: {revision} passes, and its row in {arguments.pending} is out of date")
        else:
            print(f"port-buffers-check: {revision} does not match {arguments.listing} "
                  f"({len(problems) - stale} new, {stale} listed but not seen)")
        sys.exit(1)
    if fail_count:
        print(f"port-buffers-check: {revision} misses, each as listed in {arguments.listing} ({fail_count} FAIL lines)")
    else:
        print(f"port-buffers-check: {revision} passes")


if __name__ == "__main__":
    main()
