#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the spare cells drawn over the other cells, as SVG."""

import argparse
import re


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--views", required=True, help="the flow's list of views, whose lef lines are read")
    parser.add_argument("--highlight", default="spare_")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lefs = [line.split()[1] for line in open(arguments.views) if line.startswith("lef ")]
    sizes = master_sizes(lefs)
    units = 1000.0
    die = None
    cells = []
    with open(arguments.def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if inside and match:
                name, master, x, y, orient = match.groups()
                if master.startswith("sg13g2_fill"):
                    continue
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((name, master, int(x) / units, int(y) / units, width, height))
    if die is None:
        raise SystemExit("spares-picture: no DIEAREA")

    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def box(x, y, width, height_um, fill, opacity=1.0):
        return (f'<rect x="{(x - die[0]) * scale:.2f}" y="{height - (y - die[1] + height_um) * scale:.2f}" '
                f'width="{max(width * scale, 0.6):.2f}" height="{max(height_um * scale, 0.6):.2f}" '
                f'fill="{fill}" fill-opacity="{opacity}"/>')

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height}">',
             f'<rect width="{arguments.width}" height="{height}" fill="white" stroke="black"/>']
    spares = []
    for name, master, x, y, width, height_um in cells:
        if name.startswith(arguments.highlight):
            spares.append((x, y, width, height_um))
        elif width > 100:
            parts.append(box(x, y, width, height_um, "#8a9bb0"))
        else:
            parts.append(box(x, y, width, height_um, "#c8c8c8", 0.6))
    for x, y, width, height_um in spares:
        parts.append(box(x - 2, y - 2, width + 4, height_um + 4, "#d01010"))
    parts.append("</svg>")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    print(f"spares-picture: {len(cells)} cells, {len(spares)} highlighted")


if __name__ == "__main__":
    main()
