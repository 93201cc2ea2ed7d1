# Power of a sign-off run by kind, unit, clock gate and toggle rate, written as reStructuredText
import argparse
import functools
import math
import operator
import re
import sys
import textwrap
import time
from collections import defaultdict
from pathlib import Path

LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CORE_PERIOD = 7.5e-9
NOMINAL_SLEW = 0.1
PORT_BUSES = ["s_axis_tdata", "m_axis_tdata", "obs_in_data", "obs_out_data", "ring_in_data", "ring_out_data"]
REGISTER_BUSES = ["x", "u_delay_line.x_delayed", "u_cancel_sum.x14", "u_cancel_sum.y", "u_clipper.sample1",
                  "u_clipper.sample2", "u_clipper.held5", "m_axis_tdata", "u_obs_pipe.data1", "u_obs_pipe.obs_out_data",
                  "u_ring_node.stage_data[*]"]
ENABLES = ["A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN"]
KINDS = ["Clock tree", "Register clock pins (estimate)", "Other internal", "Switching", "SRAMs", "Leakage"]
COLUMNS = ["Registers", "Logic", "SRAM", "Clock tree"]


def fail(message):
    sys.exit(f"power_breakdown: FAIL {message}")


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), Path(path).read_text(), flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    token = re.compile(r'\s*(?:([\w.]+)\s*\(([^)]*)\)\s*\{|(\})|([\w.]+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
                       r'|([\w.]+)\s*\(([^)]*)\)\s*;)')
    stack = [{"groups": []}]
    position = 0
    while position < len(text.rstrip()):
        match = token.match(text, position)
        if not match or (match.group(3) and len(stack) < 2):
            fail(f"{path}: cannot parse the Liberty text near line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        if match.group(1):
            stack.append({"type": match.group(1), "name": match.group(2).strip(' "'), "attrs": {}, "groups": []})
            stack[-2]["groups"].append(stack[-1])
        elif match.group(3):
            stack.pop()
        else:
            stack[-1]["attrs"][match.group(4) or match.group(6)] = (match.group(5) or match.group(7) or "").strip('"')
    if len(stack) != 1 or len(stack[0]["groups"]) != 1:
        fail(f"{path}: unbalanced Liberty groups")
    return stack[0]["groups"][0]


def table_energy(table):
    number = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
    values = [float(value) for value in re.findall(number, table["attrs"]["values"])]
    if "index_2" in table["attrs"] or not values:
        fail(f"clock pin power table {table['name']} is not handled")
    if "index_1" not in table["attrs"]:
        return values[0]
    index = [float(value) for value in table["attrs"]["index_1"].split(",")]
    if len(index) != len(values):
        fail(f"clock pin power table {table['name']} has {len(values)} values for {len(index)} slews")
    step = max(1, min(len(index) - 1, sum(1 for slew in index if slew <= NOMINAL_SLEW)))
    fraction = (NOMINAL_SLEW - index[step - 1]) / (index[step] - index[step - 1])
    return values[step - 1] + fraction * (values[step] - values[step - 1])


def when_literals(expression):
    if re.search(r"[^\w\s!*&()]|!\s*\(", expression):
        fail(f"Liberty condition {expression} is not a product of pins")
    return [(name, not negated) for negated, name in re.findall(r"(!?)\s*(\w+)", expression)]


def cell_models(library):
    units = (re.sub(r"\s", "", library["attrs"]["capacitive_load_unit"]), library["attrs"]["voltage_unit"])
    if units != ("1,pf", "1V"):
        fail("Liberty energy unit is not 1 pF x 1 V x 1 V")
    models = {}
    for cell in (group for group in library["groups"] if group["type"] == "cell"):
        pins = {pin["name"]: pin for pin in cell["groups"] if pin["type"] == "pin"}
        inputs = [name for name, pin in pins.items() if pin["attrs"].get("direction") == "input"]
        outputs = [name for name, pin in pins.items() if pin["attrs"].get("direction") == "output"]
        function = re.sub(r"[\s()]", "", pins[outputs[0]]["attrs"].get("function", "")) if outputs else ""
        model = {"kind": "logic", "outputs": outputs, "clock": None, "clock_power": []}
        if any(group["type"] == "ff" for group in cell["groups"]):
            model["kind"] = "flop"
            model["clock"] = next(name for name in inputs if pins[name]["attrs"].get("clock") == "true")
            for power in (group for group in pins[model["clock"]]["groups"] if group["type"] == "internal_power"):
                tables = [table for table in power["groups"] if table["type"] in ("rise_power", "fall_power")]
                condition = when_literals(power["attrs"].get("when", ""))
                model["clock_power"].append((condition, sum(map(table_energy, tables)) / 2 * 1e-12))
        elif "clock_gating_integrated_cell" in cell["attrs"]:
            model["kind"] = "gate"
            model["clock"] = next(name for name in inputs if pins[name]["attrs"].get("clock_gate_clock_pin") == "true")
        elif len(inputs) == 1 and len(outputs) == 1 and function in (inputs[0], "!" + inputs[0]):
            model["kind"] = "buffer"
        models[cell["name"]] = model
    return models


def read_netlist(path, models):
    statements = Path(path).read_text().split(";")
    if statements.pop().strip() != "endmodule" or not re.match(r"\s*module\s+\w+\s*\(", statements[0]):
        fail(f"{path}: not a single flat module")
    ports = {"input": set(), "output": set()}
    cells, pins, loads = {}, {}, defaultdict(list)
    for statement in statements[1:]:
        declaration = re.fullmatch(r"\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*", statement)
        instance = re.fullmatch(r"\s*(\w+)\s+\\?(\S+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\)\s*", statement)
        if declaration and declaration.group(1) != "wire":
            bits = range(int(declaration.group(3) or 0), int(declaration.group(2) or 0) + 1)
            suffixes = [f"[{bit}]" for bit in bits] if declaration.group(2) else [""]
            ports[declaration.group(1)].update(declaration.group(4) + suffix for suffix in suffixes)
        elif instance:
            cell, name = instance.group(1), instance.group(2)
            if cell not in models and not cell.startswith("RM_IHPSG13_"):
                fail(f"{path}: no Liberty model for {cell} ({name})")
            cells[name] = cell
            pins[name] = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", instance.group(3)):
                bits = net.strip("{}").split(",")
                for index, bit in enumerate(reversed(bits)):
                    pins[name][f"{pin}[{index}]" if net.startswith("{") else pin] = bit.strip().lstrip("\\")
            for pin, net in pins[name].items():
                if cell not in models or pin not in models[cell]["outputs"]:
                    loads[net].append((name, pin))
        elif not declaration:
            fail(f"{path}: cannot parse the statement {statement.strip()[:80]!r}")
    return ports, cells, pins, loads


def read_power(path):
    lines = Path(path).read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header {lines[0]!r}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        values = [float(field) for field in fields[2:] if re.fullmatch(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", field)]
        if len(fields) != 6 or len(values) != 4 or fields[0] in power:
            fail(f"{path}:{number}: cannot parse {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            fail(f"{path}:{number}: total is not internal + switching + leakage")
        power[fields[0]] = (fields[1], *values)
    return power


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\d\S*) (\d\S*)\}')
    activity = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = pattern.fullmatch(line)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach ") and activity:
            break
        elif line.strip():
            fail(f"{path}:{number}: cannot parse {line!r}")
    return activity


def pin_activity(name, pin):
    return activity.get(f"{name}.{pin}") or fail(f"no activity for {name}.{pin}")


@functools.cache
def cone(name):
    if name in visiting:
        fail(f"combinational loop through {name}")
    visiting.add(name)
    return functools.reduce(operator.or_, map(cone, fanout[name]), direct[name])


def register_group(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    group = register_group(name)
    return "spare cells" if group.startswith("spare_") else f"{group} (top level)"


def section(title, text):
    return [title, "-" * len(title), "", *textwrap.wrap(text, 116, break_on_hyphens=False, break_long_words=False), ""]


def milliwatts(watts):
    return [f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f} %"]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


started = time.time()
parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path, help="sign-off run folder")
parser.add_argument("--liberty", default=LIBERTY, help="typical standard-cell Liberty")
parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
parser.add_argument("--period", type=float, default=CORE_PERIOD * 1e9, help="core clock period of the run, in ns")
arguments = parser.parse_args()
CORE_PERIOD = arguments.period * 1e-9

# Inputs
models = cell_models(read_liberty(arguments.liberty))
ports, cells, pins, loads = read_netlist(arguments.run / "layout/final.v", models)
power = read_power(arguments.run / "power/instances.tsv")
activity = read_activity(arguments.run / "activity/activity.tcl")
kind = {name: models[cell]["kind"] if cell in models else "macro" for name, cell in cells.items()}
total = math.fsum(row[4] for row in power.values())

# Cross-checks
for name, row in power.items():
    if name not in cells and (row[4] != 0 or not re.search(r"fill|tap|decap|antenna", row[0])):
        fail(f"{name} ({row[0]}) has power but is not in the netlist")
for name, cell in cells.items():
    if power.get(name, ("",))[0] != cell:
        fail(f"{name} ({cell}) has no power row of the same cell")
clock_rate = activity.get("clk", (0, 0))[0]
if abs(clock_rate * CORE_PERIOD / 2 - 1) > 1e-3:
    fail(f"clk toggles at {clock_rate:.6g}/s, not twice per {CORE_PERIOD * 1e9:g} ns")

# Clock trees
clock_cells, sink_group, gate_parent = {}, {}, {}
for root in ("clk", "ring_clk"):
    queue = [(root, "ungated" if root == "clk" else root)]
    while queue:
        net, group = queue.pop()
        for name, pin in loads[net]:
            model = models.get(cells[name])
            if kind[name] == "buffer" and name not in clock_cells:
                clock_cells[name] = group
                queue.append((pins[name][model["outputs"][0]], group))
            elif kind[name] == "gate" and pin == model["clock"]:
                clock_cells[name] = name
                gate_parent[name] = group
                queue.append((pins[name][model["outputs"][0]], name))
            elif (kind[name] == "flop" and pin == model["clock"]) or (kind[name] == "macro" and pin.endswith("_CLK")):
                sink_group[name, pin] = group
            elif kind[name] != "buffer":
                fail(f"clock {root} reaches {name}.{pin}, which is neither a clock pin nor a buffer")
strays = [name for name in cells if name.startswith("clkbuf_") and name not in clock_cells]
if strays:
    fail(f"{len(strays)} clkbuf_ cells are not on a traced clock net, first {strays[0]}")

# Register clock pins
clock_estimate = {}
for name in (name for name in cells if kind[name] == "flop"):
    model = models[cells[name]]
    density = pin_activity(name, model["clock"])[0]
    clock_estimate[name] = 0.0
    for condition, energy in model["clock_power"] if density else []:
        duty = math.prod(pin_activity(name, pin)[1] if high else 1 - pin_activity(name, pin)[1] for pin, high in condition)
        clock_estimate[name] += energy * duty * density

# By kind
kinds = dict.fromkeys(KINDS, 0.0)
for name, (cell, internal, switching, leakage, whole) in power.items():
    if name in clock_cells or kind.get(name) == "macro":
        kinds["Clock tree" if name in clock_cells else "SRAMs"] += whole
        continue
    kinds["Register clock pins (estimate)"] += clock_estimate.get(name, 0.0)
    kinds["Other internal"] += internal - clock_estimate.get(name, 0.0)
    kinds["Switching"] += switching
    kinds["Leakage"] += leakage

# Output cones of top-level logic
top_logic = [name for name in cells if kind[name] in ("logic", "buffer") and "." not in name]
top_logic = [name for name in top_logic if name not in clock_cells]
port_nets = ports["input"] | ports["output"]
port_cells = {name for name in top_logic if re.match(r"(input|output)\d", name) or set(pins[name].values()) & port_nets}
cone_cells = {name for name in top_logic if name not in port_cells and not name.startswith("spare_")}
endpoint_bit, unit_masks, fanout, direct = {}, defaultdict(int), defaultdict(list), defaultdict(int)
for name in cone_cells:
    for net in (pins[name][pin] for pin in models[cells[name]]["outputs"] if pin in pins[name]):
        for load, pin in loads[net] + ([("port " + net, "")] if net in ports["output"] else []):
            if load in cone_cells:
                fanout[name].append(load)
                continue
            if load not in endpoint_bit:
                endpoint_bit[load] = len(endpoint_bit)
                unit = "clock tree" if load in clock_cells and kind[load] == "buffer" else unit_of(load)
                unit = "ports" if load in port_cells or load.startswith("port ") else unit
                unit_masks[unit] |= 1 << endpoint_bit[load]
            direct[name] |= 1 << endpoint_bit[load]
visiting = set()
sys.setrecursionlimit(100000)
masks = {name: cone(name) for name in cone_cells}

# By unit
units = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
for name in cells:
    whole = power[name][4]
    count = masks[name].bit_count() if name in cone_cells else 0
    if name in clock_cells:
        units["clock tree"]["Clock tree"] += whole
    elif kind[name] in ("flop", "macro"):
        units[unit_of(name)]["Registers" if kind[name] == "flop" else "SRAM"] += whole
    elif name not in cone_cells:
        units["ports" if name in port_cells else unit_of(name)]["Logic"] += whole
    elif not count:
        units["no register or SRAM in the output cone"]["Logic"] += whole
    else:
        for unit, unit_mask in unit_masks.items():
            units[unit]["Logic"] += whole * (masks[name] & unit_mask).bit_count() / count

# Gated groups
groups = defaultdict(lambda: {"tree": 0.0, "gate": 0.0, "sinks": 0, "estimate": 0.0})
for name, group in clock_cells.items():
    groups[group]["gate" if kind[name] == "gate" else "tree"] += power[name][4]
for (name, pin), group in sink_group.items():
    groups[group]["sinks"] += 1
    groups[group]["estimate"] += clock_estimate.get(name, 0.0)

# Sum checks
clock_sum = math.fsum(group["tree"] + group["gate"] for group in groups.values())
checks = [("By kind", math.fsum(kinds.values()), total),
          ("By unit", math.fsum(sum(row.values()) for row in units.values()), total),
          ("Clock tree groups", clock_sum, kinds["Clock tree"])]
for label, value, expected in checks:
    if abs(value - expected) > 1e-9 * total:
        fail(f"{label.lower()} adds up to {value * 1e3:.6f} mW, not {expected * 1e3:.6f} mW")

# Toggle rates
buses = []
for number, bus in enumerate(PORT_BUSES + REGISTER_BUSES):
    pattern = re.escape(bus).replace(r"\*", r"\d+")
    if number < len(PORT_BUSES):
        bits = [activity.get(port) for port in sorted(port_nets) if register_group(port) == bus]
    else:
        flops = [name for name in cells if kind[name] == "flop" and re.fullmatch(pattern, register_group(name))]
        bits = [pin_activity(name, "Q") for name in flops]
    if not bits or None in bits:
        fail(f"bus {bus} is missing or has a bit without activity")
    label = f"``{bus}`` ({'port' if number < len(PORT_BUSES) else 'register Q'})"
    buses.append([label, len(bits), f"{math.fsum(bit[0] for bit in bits) / len(bits) * CORE_PERIOD:.4f}",
                  f"{math.fsum(bit[1] for bit in bits) / len(bits):.3f}"])

# SRAM enables
enables = []
for name in sorted(name for name in cells if kind[name] == "macro"):
    connected = [pin for pin in ENABLES if pin in pins[name]]
    if not connected:
        fail(f"SRAM {name} has no enable pin in the netlist")
    for pin in connected:
        rate, duty = pin_activity(name, pin)
        enables.append([f"``{name}``", pin, f"{rate * CORE_PERIOD:.5f}", f"{duty:.4f}"])

# Free-running registers
free = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name in (name for name in cells if kind[name] == "flop"):
    if pin_activity(name, models[cells[name]]["clock"])[0] >= 0.999 * clock_rate:
        values = (1, power[name][4], clock_estimate[name], pin_activity(name, "Q")[0] * CORE_PERIOD)
        free[register_group(name)] = [old + new for old, new in zip(free[register_group(name)], values)]

# Document
run = arguments.run.resolve()
lines = [f"Power breakdown of {run.name}", "=" * (19 + len(run.name)), ""]
lines += section("Total", f"Generated by ``flow/power_breakdown.py`` from ``{run}`` and ``{arguments.liberty}``. Powers "
                 "are in mW, shares are of the total, and the kinds, units and clock tree groups each add up to it.")
parts = (("Internal", 1), ("Switching", 2), ("Leakage", 3), ("Total", 4))
lines += table("Total", ["Part", "mW", "Share"], [[part, *milliwatts(math.fsum(row[column] for row in power.values()))]
                                                 for part, column in parts])
lines += section("By kind", "The clock tree is the buffers, inverters and gates on traced clock nets. Register clock pins "
                 "are an estimate from the CLK internal_power tables of the typical Liberty at a nominal slew of "
                 f"{NOMINAL_SLEW:g} ns. Clock tree and SRAM rows include their leakage.")
lines += table("Power by kind", ["Kind", "mW", "Share"], [[name, *milliwatts(value)] for name, value in kinds.items()])
lines += section("By unit", "Top-level logic is shared among the units whose registers, SRAMs or clock gates its output "
                 "cone reaches first, in proportion to the number it reaches in each.")
lines += table("Power by unit (mW)", ["Unit", *COLUMNS, "Total", "Share"],
               [[f"``{unit}``", *(f"{row[column] * 1e3:.3f}" for column in COLUMNS), *milliwatts(sum(row.values()))]
                for unit, row in sorted(units.items(), key=lambda item: -sum(item[1].values()))])
lines += section("Clock tree by gated group", "The ungated row runs from the root to the gates, the SRAMs and the "
                 "free-running registers. The enable duty is the gated clock's toggle rate over the core clock's.")
order = ["ungated", "ring_clk"] + sorted(gate_parent, key=lambda gate: -groups[gate]["tree"] - groups[gate]["gate"])
header = ["Group", "Tree mW", "Gate mW", "Total mW", "Share", "Sinks", "Sink clock pins mW", "Enable duty"]
lines += table("Clock tree power by group", header,
               [[f"``{group}``", f"{groups[group]['tree'] * 1e3:.3f}", f"{groups[group]['gate'] * 1e3:.3f}",
                 *milliwatts(groups[group]["tree"] + groups[group]["gate"]), groups[group]["sinks"],
                 f"{groups[group]['estimate'] * 1e3:.3f}",
                 f"{pin_activity(group, 'GCLK')[0] / clock_rate:.3f}" if group in gate_parent else "n/a"] for group in order])
lines += section("Toggle rates", f"Toggles are per core cycle of {CORE_PERIOD * 1e9:g} ns and per bit, also on the ring. "
                 "The duty is the fraction of time high.")
lines += table("Bus toggle rates", ["Bus", "Bits", "Toggles per cycle per bit", "Duty"], buses)
lines += table("SRAM enable pins", ["SRAM", "Pin", "Toggles per cycle", "Duty"], enables)
lines += section("Free-running registers", f"{sum(entry[0] for entry in free.values())} registers have their clock pin "
                 f"toggling at the full core rate and draw {sum(entry[1] for entry in free.values()) * 1e3:.3f} mW.")
header = ["Register", "Count", "mW", "Share", "Clock pins mW", "Q toggles per cycle per bit"]
lines += table("Free-running registers by name, largest 40", header,
               [[f"``{group}``", entry[0], *milliwatts(entry[1]), f"{entry[2] * 1e3:.3f}", f"{entry[3] / entry[0]:.4f}"]
                for group, entry in sorted(free.items(), key=lambda item: -item[1][1])[:40]])
arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text("\n".join(lines))
print("\n".join(lines))
print(f"power_breakdown: {total * 1e3:.3f} mW in {time.time() - started:.1f} s", file=sys.stderr)
