#!/usr/bin/env python3
"""Release 1.2's gain fix as a patch of spare gates on release 1.1's routed netlist.

The loop's decision pipeline registers every signal that the fix needs, so the patch is built on register
outputs and on a few nets found by the function they carry. Two signals of the gain cones are replaced: the
ACLR decision, which selects the step down, by the threshold's raise decision, and the step taken by a gated
copy that holds G where the new rows keep it. The ID's low bit gets the ID register's select. The patch is
checked by random simulation against the synthesized RTL of release 1.2 before it is written."""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Library, Netlist  # noqa: E402

WIDTH = 512

# Spare kinds and their pins: inputs in order, then the output
KINDS = {
    "nand2": (["A", "B"], "Y", "!(A*B)"),
    "nor2": (["A", "B"], "Y", "!(A+B)"),
    "inv": (["A"], "Y", "!(A)"),
    "o21ai": (["A1", "A2", "B1"], "Y", "!((A1+A2)*B1)"),
    "a21oi": (["A1", "A2", "B1"], "Y", "!((A1*A2)+B1)"),
    "mux2": (["A0", "A1", "S"], "X", "(!S*A0)+(S*A1)"),
    "buf": (["A"], "X", "A"),
}
MASTERS = {"nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1", "o21ai": "sg13g2_o21ai_1",
           "a21oi": "sg13g2_a21oi_1", "mux2": "sg13g2_mux2_1", "buf": "sg13g2_buf_4"}


def key_seed(key, seed):
    return int(hashlib.sha256(f"{seed}:{key}".encode()).hexdigest()[:16], 16)


def holds_complement(register):
    """Synthesis keeps a register that resets to 1 as its complement in a flip-flop that resets to 0."""
    return "_PP1_" in register


class Anchors:
    def __init__(self, netlist, values=None):
        self.netlist = netlist
        self.values = values

    def register(self, name):
        matches = self.netlist.register(re.escape(name) + r"\$_DFF\w*")
        if len(matches) != 1:
            raise SystemExit(f"patch: {len(matches)} registers match {name}")
        return matches[0]

    def q(self, name):
        """The net with the register's value: its Q, or the inverse of Q found by function."""
        register = self.register(name)
        net = self.netlist.output_net(register, "Q")
        if not holds_complement(register):
            return net
        if self.values is None:
            raise SystemExit(f"patch: {register} holds its complement, and no simulation is given")
        return find_by_function(self.values, ~self.values[net], f"the value of {name}")

    def d(self, name):
        return self.netlist.instances[self.register(name)][1]["D"]

    def vector(self, name, width):
        return [self.q(f"{name}[{index}]") for index in range(width)]


def source_values(netlist, seed, biased):
    """The same random word for a register, macro output or input port in any netlist, by its name. Words of
    the registers named in biased take whole values from their lists in half the patterns."""
    mask = (1 << WIDTH) - 1
    fixed = {}
    for name, (master, connections) in netlist.instances.items():
        cell = netlist.library.cells.get(master)
        combinational = cell is not None and not cell["sequential"] and all(cell["outputs"].values())
        if combinational:
            continue
        for pin, net in connections.items():
            if cell is None or pin in cell["outputs"]:
                if cell is None and pin.startswith(("A_DOUT", "B_DOUT")) is False:
                    continue
                fixed[net] = random.Random(key_seed(f"{name}/{pin}", seed)).getrandbits(WIDTH)
    for net in list(netlist.loads):
        if net not in netlist.drivers and net not in fixed:
            fixed[net] = random.Random(key_seed(f"port/{net}", seed)).getrandbits(WIDTH)
    for (register, width), choices in biased.items():
        generator = random.Random(key_seed(f"bias/{register}", seed))
        values = [generator.choice(choices) if generator.random() < 0.5 else generator.getrandbits(width)
                  for _ in range(WIDTH)]
        for index in range(width):
            matches = netlist.register(re.escape(f"{register}[{index}]") + r"\$_DFF\w*")
            if len(matches) != 1:
                continue
            word = 0
            for pattern, value in enumerate(values):
                word |= ((value >> index) & 1) << pattern
            if holds_complement(matches[0]):
                word = ~word
            fixed[netlist.output_net(matches[0], "Q")] = word & mask
    return fixed


def find_by_function(values, target, label):
    mask = (1 << WIDTH) - 1
    matches = sorted(net for net, value in values.items() if value == target & mask)
    if not matches:
        raise SystemExit(f"patch: no net carries {label}")
    return matches[0]




def entries(netlist, net, targets, parity=0, found=None):
    """Load pins through which a net reaches only the target registers' D pins, with the inversions on the way.
    Buffers and inverters that also reach other registers are followed; any other shared gate stops the patch."""
    found = [] if found is None else found
    for instance, pin in netlist.loads.get(net, []):
        if not netlist.is_combinational(instance):
            if (instance, pin) in targets:
                found.append((instance, pin, parity))
            continue
        reached = {endpoint for endpoint in netlist.fanout_endpoints(netlist.output_net(instance))
                   if endpoint[1] not in ("SCD", "SCE")}
        if reached <= targets:
            found.append((instance, pin, parity))
        elif reached & targets:
            master = netlist.master(instance)
            if re.match(r"sg13g2_(buf|inv)_\d+$", master):
                entries(netlist, netlist.output_net(instance), targets, parity ^ master.startswith("sg13g2_inv"), found)
            else:
                raise SystemExit(f"patch: {instance} ({master}) reaches the gain registers and others")
    return found


def build_patch(netlist):
    biased = {("u_regs.gain", 12): [2047, 2048, 2049, 0, 4095, 1, 2050],
              ("u_loop.gain_sum", 14): [2047, 2048, 2049, 4096, 8191, 16383, 0, 6143],
              ("u_regs.g_min", 12): [2047, 2048, 2049, 0, 4095],
              ("u_regs.select", 27): [0, 1, 1, 1, 1] + [1 << index for index in range(27)]}
    values = netlist.simulate(WIDTH, fixed=source_values(netlist, 1, biased))
    anchors = Anchors(netlist, values)
    mask = (1 << WIDTH) - 1

    def word(net):
        return values[net]

    def integers(nets):
        return [sum(((word(net) >> pattern) & 1) << index for index, net in enumerate(nets)) for pattern in range(WIDTH)]

    def pack(flags):
        return sum(1 << pattern for pattern, flag in enumerate(flags) if flag)

    aclr_over = anchors.q("u_loop.aclr_over")
    below = anchors.q("u_loop.below")
    clip_over = anchors.q("u_loop.clip_over")
    step_taken = anchors.q("u_loop.step_taken")
    gain = anchors.vector("u_regs.gain", 12)
    gain_sum = anchors.vector("u_loop.gain_sum", 14)
    g_min = anchors.vector("u_regs.g_min", 12)
    select_id = anchors.q("u_regs.select[0]")
    phase = anchors.q("u_regs.register_phase")
    bad = anchors.q("u_regs.register_bad")
    write = anchors.q("u_ring_bridge.core_write")
    read_data_0 = anchors.d("u_regs.read_data[0]")

    clip_under = find_by_function(values, ~word(clip_over), "the clip count's inverse")
    sums = [value - (1 << 14) if value >> 13 else value for value in integers(gain_sum)]
    at_least_min = find_by_function(values, pack(s >= m for s, m in zip(sums, integers(g_min))), "gain_sum >= g_min")
    read_ok = find_by_function(values, word(phase) & ~word(bad) & ~word(write), "a register read")

    gains_next = {(anchors.register(f"u_loop.gain_next[{index}]"), "D") for index in range(12)}
    gains_sum = {(anchors.register(f"u_loop.gain_sum[{index}]"), "D") for index in range(14)}
    aclr_entries = entries(netlist, aclr_over, gains_next | gains_sum)
    step_entries = entries(netlist, step_taken, gains_next)

    # G above unity: bit 11 and any of bits 10 to 0
    gates = [
        # Threshold raised: the ACLR or the CCDF step up, in a copy for the gain cones alone
        ("raise_n", "a21oi", [below, clip_under, aclr_over]),
        ("raise", "inv", ["eco_gain_raise_n"]),
        ("raise_n_drive", "buf", ["eco_gain_raise_n"]),
        ("low01", "nor2", [gain[0], gain[1]]),
        ("low23", "nor2", [gain[2], gain[3]]),
        ("low45", "nor2", [gain[4], gain[5]]),
        ("low67", "nor2", [gain[6], gain[7]]),
        ("low89", "nor2", [gain[8], gain[9]]),
        ("any03", "nand2", ["eco_gain_low01", "eco_gain_low23"]),
        ("any47", "nand2", ["eco_gain_low45", "eco_gain_low67"]),
        ("none07", "nor2", ["eco_gain_any03", "eco_gain_any47"]),
        ("any09", "nand2", ["eco_gain_none07", "eco_gain_low89"]),
        ("unity_or_below", "o21ai", ["eco_gain_any09", gain[10], gain[11]]),
        # The step down ends at or above unity and G_MIN
        ("sum_low", "nor2", [gain_sum[12], gain_sum[11]]),
        ("sum_unity", "nor2", [gain_sum[13], "eco_gain_sum_low"]),
        ("under_floor", "nand2", ["eco_gain_sum_unity", at_least_min]),
        ("return_kept_n", "nand2", [below, "eco_gain_under_floor"]),
        # Rows that keep G, then the step taken for the gain cone
        ("gain_moves", "mux2", ["eco_gain_return_kept_n", "eco_gain_unity_or_below", clip_over]),
        ("step_n", "o21ai", [aclr_over, "eco_gain_gain_moves", step_taken]),
        ("step", "inv", ["eco_gain_step_n"]),
        # ID 0x43465203: the low bit reads 1 with the ID register selected
        ("id_n", "a21oi", [read_ok, select_id, read_data_0]),
        ("id", "inv", ["eco_gain_id_n"]),
    ]
    reconnect = []
    for instance, pin, parity in aclr_entries:
        reconnect.append((instance, pin, "eco_gain_raise_n_drive" if parity else "eco_gain_raise"))
    for instance, pin, parity in step_entries:
        reconnect.append((instance, pin, "eco_gain_step_n" if parity else "eco_gain_step"))
    reconnect.append((anchors.register("u_regs.read_data[0]"), "D", "eco_gain_id"))
    del mask
    return gates, reconnect, biased


def apply(netlist, gates, reconnect):
    """The patched netlist in memory: virtual instances for the spare gates and the moved pins."""
    for role, kind, inputs in gates:
        pins, output, _ = KINDS[kind]
        connections = dict(zip(pins, inputs))
        connections[output] = f"eco_gain_{role}"
        netlist.instances[f"eco_gain_{role}"] = (MASTERS[kind], connections)
    for instance, pin, net in reconnect:
        netlist.instances[instance][1][pin] = net
    netlist.drivers.clear()
    netlist.loads.clear()
    for name, (master, connections) in netlist.instances.items():
        cell = netlist.library.cells.get(master)
        for pin, net in connections.items():
            if cell and pin in cell["outputs"]:
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))


def compare(patched, reference, biased, seed):
    """Next-state functions of every register, clock-gate enable, macro input and output port of the
    reference, in the patched netlist, on the same random register values."""
    left = patched.simulate(WIDTH, fixed=source_values(patched, seed, biased))
    right = reference.simulate(WIDTH, fixed=source_values(reference, seed, biased))
    differing = []
    compared = 0
    for name, (master, connections) in reference.instances.items():
        if reference.is_combinational(name) or name not in patched.instances:
            continue
        cell = reference.library.cells.get(master)
        for pin, net in connections.items():
            if cell is not None and (pin in cell["outputs"] or pin in ("CLK", "SCE", "SCD", "RESET_B")):
                continue
            if cell is None and not pin.startswith(("A_", "B_")) or pin.endswith(("_CLK", "CLK")):
                continue
            other = patched.instances[name][1].get(pin)
            if other is None:
                continue
            compared += 1
            if left.get(other) != right.get(net):
                differing.append(f"{name}/{pin}")
    return compared, differing


def write_tcl(path, gates, reconnect, netlist_path):
    with open(path, "w") as handle:
        handle.write(f"# Release 1.2's gain fix on release 1.1's netlist; generated by eco/final_gain/patch.py from\n")
        handle.write(f"# {netlist_path}\n")
        handle.write("# Spare gates: name, kind, then the nets on its inputs in the order of eco_gain_pins\n")
        handle.write("set eco_gain_gates {\n")
        for role, kind, inputs in gates:
            handle.write(f"    {{eco_gain_{role} {kind} {{{' '.join(inputs)}}}}}\n")
        handle.write("}\n")
        handle.write("# Pins of the routed layout moved to another net\n")
        handle.write("set eco_gain_moves {\n")
        for instance, pin, net in reconnect:
            handle.write(f"    {{{{{instance}}} {pin} {net}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 1.1's routed netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reference", required=True, help="release 1.2's synthesized netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    netlist = Netlist(arguments.netlist, library)
    reference = Netlist(arguments.reference, library)
    gates, reconnect, biased = build_patch(netlist)

    unpatched_compared, unpatched = compare(netlist, reference, biased, 2)
    print(f"patch: unpatched, {len(unpatched)} of {unpatched_compared} pins differ from release 1.2")
    changed = sorted({re.sub(r"\[\d+\]\$.*", "", pin) for pin in unpatched})
    print(f"patch: unpatched differences in {', '.join(changed)}")
    expected = ["u_loop.gain_next", "u_loop.gain_sum", "u_regs.read_data"]
    if changed != expected:
        raise SystemExit(f"patch: the unpatched netlist should differ in {', '.join(expected)} alone")

    apply(netlist, gates, reconnect)
    for round_index in range(arguments.rounds):
        compared, differing = compare(netlist, reference, biased, 100 + round_index)
        if differing:
            print(f"patch: FAIL, round {round_index}: {len(differing)} of {compared} pins differ: {' '.join(differing[:10])}")
            return 1
    print(f"patch: {len(gates)} spare gates, {len(reconnect)} pins moved; {compared} pins equal release 1.2 in "
          f"{arguments.rounds} rounds of {WIDTH} random patterns")
    write_tcl(arguments.out, gates, reconnect, arguments.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
