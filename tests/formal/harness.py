#!/usr/bin/env python3
"""Miters of release 1.2's RTL (gold) against a new revision's (gate), for tests/formal/run.sh"""

import argparse
import json
import re
import sys

TIED_LOW = {"scan_en", "test_mode"}


def sram_pins(prefix, kind):
    enable = prefix + "enable"
    contracts = {}
    if kind in ("read", "write"):
        contracts[prefix + "address"] = (enable, None)
    if kind == "write":
        contracts[prefix + "write_data"] = (enable, None)
    if kind == "single":
        writing = f"{enable} && {prefix}write_enable"
        contracts[prefix + "write_enable"] = (enable, None)
        contracts[prefix + "address"] = (enable, None)
        contracts[prefix + "write_mask"] = (writing, None)
        contracts[prefix + "write_data"] = (writing, prefix + "write_mask")
    if kind == "both":
        writing = f"{enable} && {prefix}write_enable"
        contracts[prefix + "write_enable"] = (enable, None)
        contracts[prefix + "address"] = (enable, None)
        contracts[prefix + "write_data"] = (writing, None)
    return contracts


def macro_pins(prefix):
    writing = f"{prefix}MEN && {prefix}WEN"
    return {
        prefix + "WEN": (prefix + "MEN", None),
        prefix + "REN": (prefix + "MEN", None),
        prefix + "ADDR": (prefix + "MEN", None),
        prefix + "BM": (writing, None),
        prefix + "DIN": (writing, prefix + "BM"),
    }


# Where a port matters: a condition over the module's own ports, and a mask for data written bit by bit. An
# output is compared only under its condition, and the new copy's input may take any other value outside
# it. cfr's check compares each connection under its consumer's condition with the producer's output free
# outside the producer's, which shows that the one lies within the other. warmN is set from the Nth sample
# enable after the core reset on. cfr's output opens at the 52nd (SAMPLE_DELAY - 2), and the clipper's five
# stages hold only samples taken since the reset from the fifth on. A third entry narrows the condition
# for cfr's check, which stays sound because it implies the block's own.
CONTRACTS = {
    "RM_IHPSG13_1P_64x64_c2_bm_bist": macro_pins("A_"),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": {**macro_pins("A_"), **macro_pins("B_")},
    "sram_1p_64x64": sram_pins("", "single"),
    "sram_2p_256x32": {**sram_pins("a_", "both"), **sram_pins("b_", "both")},
    "delay_line": {**sram_pins("ram_a_", "write"), **sram_pins("ram_b_", "read")},
    "ccdf_histogram": {
        **sram_pins("hist0_a_", "read"), **sram_pins("hist0_b_", "write"),
        **sram_pins("hist1_a_", "read"), **sram_pins("hist1_b_", "write"),
        "y": ("se_y", None),
    },
    "pulse_generator": {**sram_pins("ram_", "single"), "exc_i": ("start", None), "exc_q": ("start", None)},
    "cfr_regs": sram_pins("log_ram_", "single"),
    "peak_detector": {"exc_i": ("peak", None), "exc_q": ("peak", None)},
    "pulse_allocator": {
        "exc_i": ("peak", None), "exc_q": ("peak", None),
        "start_exc_i": ("|start", None), "start_exc_q": ("|start", None),
    },
    "polar_clipper": {"sample_out": ("se && warm5", None, "se && warm52"),
                      "clipped": ("se && warm5", None, "se && warm52")},
    "aclr_meter": {"y": ("se_y", None)},
    "loop_controller": {"clipped": ("se_y", None)},
}

# Values that a block's output holds while its core reset is asserted, and that a block's input is given
# then. Each input listed here is checked at cfr, and each output at its block.
RESET_VALUES = {
    "loop_controller": {"sweep_read": 0, "sweep_clear": 0, "strobe_accepted": 0},
    "ccdf_histogram": {"sweep_read": 0, "sweep_clear": 0, "swap": 0, "se_y": 0},
}

# Read data of the SRAM ports at a block's boundary, with the condition of a read. The word changes only
# on a read, to a value that both copies share.
SRAM_READS = {
    "delay_line": {"ram_b_read_data": "ram_b_enable"},
    "ccdf_histogram": {"hist0_a_read_data": "hist0_a_enable", "hist1_a_read_data": "hist1_a_enable"},
    "pulse_generator": {"ram_read_data": "ram_enable && !ram_write_enable"},
    "cfr_regs": {"log_ram_read_data": "log_ram_enable && !log_ram_write_enable"},
}


def ports_of(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def local(name):
    return re.sub(r"\W", "_", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def vector(width):
    return "" if width == 1 else f"[{width - 1}:0] "


def substitute(expression, names):
    return re.sub(r"\b[A-Za-z_]\w*\b", lambda match: names.get(match.group(0), match.group(0)), expression)


def declared_parameters(source):
    path = source.split(":")[0]
    text = re.sub(r"//.*", "", open(path).read())
    return set(re.findall(r"\bparameter\b[^;=,)]*?(\w+)\s*=", text))


def list_cuts(arguments):
    modules = json.load(open(arguments.design))["modules"]
    top = [name for name, module in modules.items() if "blackbox" not in module["attributes"]]
    if arguments.top:
        top = [arguments.top]
    if len(top) != 1:
        sys.exit(f"expected one top in {arguments.design}, found {top}")
    for name, cell in sorted(modules[top[0]]["cells"].items()):
        if cell["type"].startswith("$"):
            continue
        kind = cell["type"]
        definition = modules.get(kind, {}).get("attributes", {})
        overridable = declared_parameters(definition["src"]) if "src" in definition else set()
        if arguments.suffix and kind.endswith(arguments.suffix):
            kind = kind[:-len(arguments.suffix)]
        values = [f"{key}={int(value, 2)}" for key, value in sorted(cell["parameters"].items()) if key in overridable]
        print(" ".join([name, kind] + values))


class Harness:
    def __init__(self):
        self.lines = ["module harness;"]
        self.late_lines = []
        self.monitor_lines = []
        self.monitors = {}

    def add(self, *lines):
        self.lines += lines

    def warm_monitor(self, samples, sample_enable, reset):
        key = (samples, sample_enable, reset)
        if key not in self.monitors:
            number = len(self.monitors) + 1
            count = f"sample_count{number}"
            self.monitors[key] = f"warmed{number}"
            bits = samples.bit_length()
            self.monitor_lines += [
                f"  reg [{bits - 1}:0] {count} = {bits}'d0;",
                f"  wire warmed{number} = {count} == {bits}'d{samples};",
                "",
                f"  always @(posedge clk or negedge {reset}) begin",
                f"    if (!{reset}) begin",
                f"      {count} <= {bits}'d0;",
                f"    end else if ({sample_enable} && !warmed{number}) begin",
                f"      {count} <= {count} + {bits}'d1;",
                "    end",
                "  end",
                "",
            ]
        return self.monitors[key]


def write_miter(arguments):
    modules = json.load(open(arguments.design))["modules"]
    gold = ports_of(modules["gold"])
    gate = ports_of(modules["gate"])
    top = arguments.raw_resets
    instances = {}
    if arguments.cuts:
        for line in open(arguments.cuts):
            fields = line.split()
            instances[fields[0]] = fields[1]

    # The new copy may add a test input, tied low like the others, and cfr may feed one to a cut block,
    # which is then checked to be low
    missing = sorted(set(gold) - set(gate))
    changed = sorted(name for name in set(gold) & set(gate) if gold[name] != gate[name])
    added_inputs = []
    added_outputs = []
    unknown = []
    for name in sorted(set(gate) - set(gold)):
        direction = gate[name][0]
        if direction == "input" and name in TIED_LOW:
            added_inputs.append(name)
        elif direction == "output" and top and name.split("__")[-1] in TIED_LOW:
            added_outputs.append(name)
        else:
            unknown.append(name)
    if missing or changed or unknown:
        print(f"ports differ: missing {missing}, changed {changed}, added {unknown}")
        sys.exit(3)

    inputs = [name for name, (direction, _) in gold.items() if direction == "input"]
    outputs = [name for name, (direction, _) in gold.items() if direction == "output"]
    width = {name: size for name, (_, size) in gate.items()}
    harness = Harness()

    # Clocks. One clock takes one step per cycle. Two clocks take one step per edge and a low step after it.
    core = "clk" in gold
    ring = "ring_clk" in gold or "ring_rst_n" in gold
    if core and ring:
        mode = "edges"
        harness.add(
            "  reg clk = 1'b0;",
            "  reg ring_clk = 1'b0;",
            "  reg [2:0] core_edges = 3'd0;",
            "  (* anyseq *) wire pick;",
            "",
            "  // Five to seven clk edges fit in one ring_clk period of 40 ns at any phase: five or six at 7.5 ns,",
            "  // six or seven at 6.666 ns with the two clocks' tolerance",
            "  always @($global_clock) begin",
            "    if (clk || ring_clk) begin",
            "      clk <= 1'b0;",
            "      ring_clk <= 1'b0;",
            "    end else if (core_edges == 3'd7 || (core_edges >= 3'd5 && pick)) begin",
            "      ring_clk <= 1'b1;",
            "      core_edges <= 3'd0;",
            "    end else begin",
            "      clk <= 1'b1;",
            "      core_edges <= core_edges + 3'd1;",
            "    end",
            "  end",
            "",
        )
    else:
        mode = "cycles"
        harness.add(f"  (* anyseq *) wire {'clk' if core else 'ring_clk'};", "")

    # Resets, raw at cfr and from cfr's synchronizers at a block
    bind = {"clk": "clk", "ring_clk": "ring_clk"}
    harness.add("  (* anyseq *) wire raw_rst_n;", "  (* anyseq *) wire raw_ring_rst_n;")
    if top:
        bind.update(rst_n="raw_rst_n", ring_rst_n="raw_ring_rst_n")
    if not top and core:
        harness.add(
            "  wire core_rst_n;",
            "  wire core_reset_pending_n;",
            "",
            "  reset_sync u_core_reset (.clk(clk), .raw_rst_n(raw_rst_n), .test_mode(1'b0),",
            "    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));",
        )
        bind.update(rst_n="core_rst_n", reset_pending_n="core_reset_pending_n")
    if not top and ring:
        harness.add(
            "  wire ring_rst_sync_n;",
            "  wire ring_reset_pending_n;",
            "",
            "  reset_sync u_ring_reset (.clk(ring_clk), .raw_rst_n(raw_ring_rst_n), .test_mode(1'b0),",
            "    .reset_pending_n(ring_reset_pending_n), .rst_sync_n(ring_rst_sync_n));",
        )
        bind.update(ring_rst_n="ring_rst_sync_n", ring_reset_pending_n="ring_reset_pending_n")
    harness.add("")
    for name in TIED_LOW:
        if name in gold:
            bind[name] = f"{width[name]}'d0"

    # Each port by the name of its block, for the conditions
    def owner(name):
        if "__" not in name:
            return (None if top else arguments.module), name
        instance, port = name.rsplit("__", 1)
        return instances.get(instance), port

    # Free inputs, shared. SRAM read data holds between reads of gold and starts at zero like the registers.
    reads = {} if top else SRAM_READS.get(arguments.module, {})
    for name in inputs:
        if name in bind:
            continue
        bind[name] = local(name)
        kind, port = owner(name)
        held = RESET_VALUES.get(kind, {}).get(port)
        bits = vector(width[name])
        if name in reads:
            harness.add(f"  (* anyseq *) wire {bits}{local(name)}_word;", f"  reg {bits}{local(name)} = {width[name]}'d0;")
        elif held is not None:
            reset = bind["rst_n"] if not top else f"gold_{local(name[:len(name) - len(port)] + 'rst_n')}"
            harness.add(f"  (* anyseq *) wire {bits}{local(name)}_free;", f"  wire {bits}{local(name)};")
            harness.late_lines.append(
                f"  assign {local(name)} = {reset} ? {local(name)}_free : {width[name]}'d{held};")
        else:
            harness.add(f"  (* anyseq *) wire {bits}{local(name)};")
    harness.add("")

    def condition_names(name, condition):
        kind, port = owner(name)
        prefix = name[:len(name) - len(port)]
        names = {}
        for other in gold:
            if other.startswith(prefix) and "__" not in other[len(prefix):]:
                direction = gold[other][0]
                names[other[len(prefix):]] = bind[other] if direction == "input" else f"gold_{local(other)}"
        for samples in re.findall(r"\bwarm(\d+)\b", condition):
            names[f"warm{samples}"] = harness.warm_monitor(int(samples), names["se"], names["rst_n"])
        return names

    def contract(name):
        kind, port = owner(name)
        if kind is None or port not in CONTRACTS.get(kind, {}):
            return None, None
        condition, mask = CONTRACTS[kind][port][:2]
        if top and len(CONTRACTS[kind][port]) > 2:
            condition = CONTRACTS[kind][port][2]
        names = condition_names(name, condition)
        return f"({substitute(condition, names)})", (names[mask] if mask else None)

    # Outside its condition the new copy's input is free
    gate_bind = dict(bind)
    for name in inputs:
        condition, _ = contract(name)
        if condition and name not in TIED_LOW:
            other = f"{local(name)}_other"
            harness.add(f"  (* anyseq *) wire {vector(width[name])}{other};")
            gate_bind[name] = f"({condition} ? {bind[name]} : {other})"
    harness.add("")

    for copy in ("gold", "gate"):
        extra_outputs = added_outputs if copy == "gate" else []
        for name in outputs + extra_outputs:
            harness.add(f"  wire {vector(width[name])}{copy}_{local(name)};")
        source = bind if copy == "gold" else gate_bind
        connections = [f"    .{escaped(name)}({source[name]})" for name in inputs]
        if copy == "gate":
            connections += [f"    .{escaped(name)}({width[name]}'d0)" for name in added_inputs]
        connections += [f"    .{escaped(name)}({copy}_{local(name)})" for name in outputs + extra_outputs]
        harness.add("", f"  {copy} u_{copy} (", ",\n".join(connections), "  );", "")

    for name, read in reads.items():
        condition = substitute(read, {port: f"gold_{local(port)}" for port in outputs})
        harness.add(
            "  always @(posedge clk) begin",
            f"    if ({condition}) begin",
            f"      {local(name)} <= {local(name)}_word;",
            "    end",
            "  end",
            "",
        )

    # Every output in every step, within its condition
    checks = []
    for name in outputs:
        condition, mask = contract(name)
        gold_value = f"gold_{local(name)}"
        gate_value = f"gate_{local(name)}"
        if mask:
            gold_value = f"({gold_value} & {mask})"
            gate_value = f"({gate_value} & {mask})"
        equal = f"{gold_value} == {gate_value}"
        checks.append(("equal_" + local(name), f"!{condition} || {equal}" if condition else equal))
    for name in added_outputs:
        checks.append(("low_" + local(name), f"gate_{local(name)} == {width[name]}'d0"))

    # Reset values that the blocks rely on
    for name in outputs:
        kind, port = owner(name)
        held = RESET_VALUES.get(kind, {}).get(port)
        if held is None or (top and "__" not in name):
            continue
        reset = bind["rst_n"] if not top else f"gold_{local(name[:len(name) - len(port)] + 'rst_n')}"
        checks.append(("reset_" + local(name), f"{reset} || gold_{local(name)} == {width[name]}'d{held}"))

    harness.add(*harness.late_lines, "", *harness.monitor_lines)
    harness.add("  always @* begin")
    for label, condition in checks:
        harness.add(f"    {label}: assert ({condition});")
    harness.add("  end", "", "endmodule")

    with open(arguments.out, "w") as output:
        output.write("\n".join(harness.lines) + "\n")
    print(mode)


def check_clocks(arguments):
    """No latch left, and in cycle mode every register on the one clock"""
    module = json.load(open(arguments.design))["modules"]["harness"]
    clock = module["netnames"].get(arguments.clock, {}).get("bits") if arguments.clock else None
    problems = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if "LATCH" in kind.upper():
            problems.append(f"latch {name}")
        elif clock is not None and "ff" in kind.lower() and "CLK" in cell["connections"]:
            if cell["connections"]["CLK"] != clock:
                problems.append(f"register {name} off {arguments.clock}")
    if problems:
        print("; ".join(sorted(problems)[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))
        sys.exit(1)


ARITHMETIC = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow"}


def pair_arithmetic(arguments):
    """Turn each multiplier or divider of gold that has a twin in gate into a free value, and the twin into
    the same value whenever both take the same operands, or into another free value otherwise"""
    design = json.load(open(arguments.design))
    module = design["modules"]["harness"]
    names = {}
    for name, net in module["netnames"].items():
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and not name.startswith("$"):
                names.setdefault(bit, []).append((name, offset))

    def labels(bits, copy):
        found = []
        for bit in bits:
            if not isinstance(bit, int):
                found.append(bit)
                continue
            named = sorted(f"{name[len(copy) + 3:]}[{offset}]" for name, offset in names.get(bit, [])
                           if name.startswith(f"u_{copy}."))
            if not named:
                return None
            found.append(named[0])
        return tuple(found)

    # By the name of the result, or else by the names of the operands
    def key(cell, copy):
        kind = (cell["type"], json.dumps(cell["parameters"], sort_keys=True))
        result = labels(cell["connections"]["Y"], copy)
        if result:
            return kind + ("Y", result)
        operands = [labels(cell["connections"][port], copy) for port in ("A", "B") if port in cell["connections"]]
        if all(operands):
            return kind + ("AB",) + tuple(operands)
        return None

    cells = module["cells"]
    gold = {}
    gate = {}
    for name, cell in cells.items():
        # A product with a constant is cheap, and a free one could leave the ranges of the table reads
        if cell["type"] in ARITHMETIC and all(
                any(isinstance(bit, int) for bit in cell["connections"][port]) for port in ("A", "B")):
            for copy, table in (("gold", gold), ("gate", gate)):
                if name.startswith(f"$flatten\\u_{copy}."):
                    found = key(cell, copy)
                    if found and found not in table:
                        table[found] = name
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for cell in cells.values():
        for bits in cell["connections"].values():
            next_bit = max([next_bit] + [bit + 1 for bit in bits if isinstance(bit, int)])

    def fresh(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def binary(value, width=32):
        return format(value, f"0{width}b")

    paired = 0
    for found, gold_name in sorted(gold.items()):
        if found not in gate:
            continue
        gate_name = gate[found]
        original = cells.pop(gold_name)
        twin = cells.pop(gate_name)
        width = len(original["connections"]["Y"])
        cells[gold_name + "$free"] = {
            "hide_name": 1, "type": "$anyseq", "parameters": {"WIDTH": binary(width)}, "attributes": {},
            "port_directions": {"Y": "output"}, "connections": {"Y": original["connections"]["Y"]}}
        same = []
        for port in ("A", "B"):
            if port not in twin["connections"]:
                continue
            bit = fresh(1)
            size = len(twin["connections"][port])
            cells[f"{gate_name}$same{port}"] = {
                "hide_name": 1, "type": "$eq", "attributes": {},
                "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(size),
                               "B_WIDTH": binary(size), "Y_WIDTH": binary(1)},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": twin["connections"][port], "B": original["connections"][port], "Y": bit}}
            same.append(bit)
        select = fresh(1)
        cells[gate_name + "$same"] = {
            "hide_name": 1, "type": "$and", "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": same[0], "B": same[-1], "Y": select}}
        other = fresh(width)
        cells[gate_name + "$other"] = {
            "hide_name": 1, "type": "$anyseq", "parameters": {"WIDTH": binary(width)}, "attributes": {},
            "port_directions": {"Y": "output"}, "connections": {"Y": other}}
        cells[gate_name + "$pick"] = {
            "hide_name": 1, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": binary(width)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": other, "B": original["connections"]["Y"], "S": select,
                            "Y": twin["connections"]["Y"]}}
        paired += 1
    json.dump(design, open(arguments.out, "w"))
    unpaired = len(gold) + len(gate) - 2 * paired
    print(f"{paired} paired, {unpaired} left as they are")


REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}


def add_hints(arguments):
    """Add, for each register that both copies hold under one name, a flag that is set while the two copies
    last loaded it together, and assert that the copies agree while it is set"""
    design = json.load(open(arguments.design))
    module = design["modules"]["harness"]
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and not name.startswith("$"):
                names.setdefault(bit, []).append((name, offset))
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))
    next_bit = max([next_bit] + [bit + 1 for net in module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)])
    template = next((cell for cell in cells.values() if cell["type"] == "$check"), None)
    if template is None:
        sys.exit("no assertion to copy")

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def key(cell, copy):
        labels = []
        for bit in cell["connections"]["Q"]:
            found = sorted(f"{name[len(copy) + 3:]}[{offset}]" for name, offset in names.get(bit, [])
                           if name.startswith(f"u_{copy}."))
            if not found:
                return None
            labels.append(found[0])
        return tuple(labels)

    registers = {"gold": {}, "gate": {}}
    for name, cell in cells.items():
        if cell["type"] not in REGISTERS:
            continue
        for copy in registers:
            if name.startswith(f"$flatten\\u_{copy}."):
                found = key(cell, copy)
                if found:
                    registers[copy][found] = cell

    def binary(value, width=32):
        return format(value, f"0{width}b")

    def gate_cell(kind, inputs, width=1):
        output = fresh()
        parameters = {"A_SIGNED": binary(0), "A_WIDTH": binary(width), "Y_WIDTH": binary(1)}
        directions = {"A": "input", "Y": "output"}
        connections = {"A": inputs[0], "Y": [output]}
        if len(inputs) > 1:
            parameters.update(B_SIGNED=binary(0), B_WIDTH=binary(width))
            directions["B"] = "input"
            connections["B"] = inputs[1]
        cells[f"$hint${output}"] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                                   "port_directions": directions, "connections": connections}
        return output

    def enable(cell):
        if "EN" not in cell["connections"]:
            return "1"
        bit = cell["connections"]["EN"][0]
        return bit if int(cell["parameters"]["EN_POLARITY"], 2) else gate_cell("$not", [[bit]])

    count = 0
    for found, gold in sorted(registers["gold"].items()):
        gate = registers["gate"].get(found)
        if gate is None or gold["connections"]["CLK"] != gate["connections"]["CLK"]:
            continue
        if gold["parameters"].get("CLK_POLARITY") != gate["parameters"].get("CLK_POLARITY"):
            continue
        asynchronous = [cell for cell in (gold, gate) if "ALOAD" in cell["connections"] or "ARST" in cell["connections"]]
        if asynchronous:
            # Only a clear that both copies share and that sets the same value
            if len(asynchronous) != 2 or gold["type"].removesuffix("e") != gate["type"].removesuffix("e"):
                continue
            shared = [port for port in ("ALOAD", "AD", "ARST") if port in gold["connections"]]
            if any(gold["connections"][port] != gate["connections"][port] for port in shared):
                continue
            if any(gold["parameters"].get(name) != gate["parameters"].get(name)
                   for name in ("ALOAD_POLARITY", "ARST_POLARITY", "ARST_VALUE")):
                continue
        gold_enable = enable(gold)
        gate_enable = enable(gate)
        both = gate_cell("$and", [[gold_enable], [gate_enable]])
        neither = gate_cell("$and", [[gate_cell("$not", [[gold_enable]])], [gate_cell("$not", [[gate_enable]])]])
        flag = fresh()
        kept = gate_cell("$and", [[flag], [neither]])
        following = gate_cell("$or", [[both], [kept]])
        register = {"hide_name": 1, "type": "$dff", "attributes": {},
                    "parameters": {"WIDTH": binary(1), "CLK_POLARITY": gold["parameters"]["CLK_POLARITY"]},
                    "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                    "connections": {"CLK": gold["connections"]["CLK"], "D": [following], "Q": [flag]}}
        if "ALOAD" in gold["connections"]:
            register["type"] = "$aldff"
            register["parameters"]["ALOAD_POLARITY"] = gold["parameters"]["ALOAD_POLARITY"]
            register["port_directions"].update(ALOAD="input", AD="input")
            register["connections"].update(ALOAD=gold["connections"]["ALOAD"], AD=["1"])
        elif "ARST" in gold["connections"]:
            register["type"] = "$adff"
            register["parameters"].update(ARST_POLARITY=gold["parameters"]["ARST_POLARITY"], ARST_VALUE="1")
            register["port_directions"]["ARST"] = "input"
            register["connections"]["ARST"] = gold["connections"]["ARST"]
        cells[f"$hint${flag}$flag"] = register
        label = re.sub(r"\W", "_", found[0].split("[")[0])
        module["netnames"][f"hint_{label}_{count}_loaded"] = {
            "hide_name": 0, "bits": [flag], "attributes": {"init": "1"}}
        width = len(gold["connections"]["Q"])
        same = gate_cell("$eq", [gold["connections"]["Q"], gate["connections"]["Q"]], width)
        holds = gate_cell("$or", [[gate_cell("$not", [[flag]])], [same]])
        check = json.loads(json.dumps(template))
        check["connections"] = {"A": [holds], "ARGS": [], "EN": ["1"], "TRG": []}
        check["attributes"] = {}
        cells[f"hint_{label}_{count}"] = check
        count += 1
    json.dump(design, open(arguments.out, "w"))
    print(f"{count} hints")


def list_conditioned(arguments):
    print(" ".join(sorted(set(CONTRACTS) | set(RESET_VALUES))))


def name_assertion(arguments):
    print(json.load(open(arguments.map))["asserts"][arguments.index][-1].lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cuts = commands.add_parser("cuts", help="list the instances of the top that stay black boxes")
    cuts.add_argument("design")
    cuts.add_argument("--suffix", default="")
    cuts.add_argument("--top")
    cuts.set_defaults(run=list_cuts)
    miter = commands.add_parser("miter", help="write the harness of gold against gate")
    miter.add_argument("design", help="JSON with modules gold and gate")
    miter.add_argument("module")
    miter.add_argument("--raw-resets", action="store_true", help="the top, whose resets are raw inputs")
    miter.add_argument("--cuts", help="instances that were cut away, with their modules")
    miter.add_argument("--out", required=True)
    miter.set_defaults(run=write_miter)
    clocks = commands.add_parser("clocks", help="check the registers' clocks after the clock gates are taken out")
    clocks.add_argument("design")
    clocks.add_argument("--clock")
    clocks.set_defaults(run=check_clocks)
    pairs = commands.add_parser("pair", help="pair the multipliers and dividers of gold and gate")
    pairs.add_argument("design")
    pairs.add_argument("--out", required=True)
    pairs.set_defaults(run=pair_arithmetic)
    hints = commands.add_parser("hints", help="assert that registers loaded together agree")
    hints.add_argument("design")
    hints.add_argument("--out", required=True)
    hints.set_defaults(run=add_hints)
    conditioned = commands.add_parser("conditioned", help="list the modules with conditions on their ports")
    conditioned.set_defaults(run=list_conditioned)
    assertion = commands.add_parser("assertion", help="name an AIGER output from its witness map")
    assertion.add_argument("map")
    assertion.add_argument("index", type=int)
    assertion.set_defaults(run=name_assertion)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
