"""Copy of an RTL folder for the lockstep bench, with its modules renamed or one planted fault."""

import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"rtl_copy: FAIL: {message}")


def source_files(rtl):
    # files.f names the sources in compile order, possibly in another folder, so only the names are kept
    listing = rtl / "files.f"
    if not listing.is_file():
        fail(f"{listing} is missing")
    names = [pathlib.Path(line.strip()).name for line in listing.read_text().splitlines() if line.strip()]
    for name in names:
        if not (rtl / name).is_file():
            fail(f"{rtl / name} is listed in files.f but missing")
    return names


def rename(texts, suffix):
    # Every module and package declared in the copy takes the suffix, wherever its name stands as a whole word.
    # The macro and clock-gate cell models are not in the folder, so both releases share them.
    declared = set()
    for text in texts.values():
        declared.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
    if "cfr" not in declared:
        fail("no module cfr in the copy")
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    return {name: pattern.sub(lambda match: match.group(1) + suffix, text) for name, text in texts.items()}


def gate_enable(text, instance, replace):
    # The enable connection of one clock_gate instance, with balanced parentheses
    start = re.search(r"\bclock_gate\s+" + re.escape(instance) + r"\s*\(", text)
    if not start:
        return None
    port = re.compile(r"\.enable\s*\(").search(text, start.end())
    if not port:
        return None
    depth = 1
    position = port.end()
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    expression = text[port.end():position - 1]
    return text[:port.end()] + replace(expression) + text[position - 1:]


# Faults for the planted-fault runs: the file, the text to find exactly once, and its replacement
EDITS = {
    # Read port of the delay line held on: the data is captured only on the sample enable, so no port sees it
    "delay_read_enable": ("delay_line.sv", r"assign\s+ram_b_enable\s*=[^;]*;", "assign ram_b_enable = 1'b1;"),
    # Log read data taken only at log writes, as from a gate shut between strobes
    "log_read_gated": ("cfr_regs.sv", r"log_word <= log_ram_read_data;",
                       "if (log_write) log_word <= log_ram_read_data;"),
    # No histogram clear pass after a core reset
    "no_clear_pass": ("ccdf_histogram.sv", r"clear_busy    <= 1'b1;", "clear_busy    <= 1'b0;"),
    # CLIP_COUNT never latched again
    "stale_clip_count": ("loop_controller.sv", r"clip_count       <= clip_counter;", "clip_count       <= clip_count;"),
    # A request caught by a core reset never answered
    "no_reset_abort": ("ring_bridge.sv", r"assign abort = [^;]*;", "assign abort = 1'b0;"),
    # Ring-side payload loaded in every ring cycle
    "payload_every_cycle": ("ring_bridge.sv", r"end else if \(load\) begin\n(\s*)payload_write <= ring_write;",
                            "end else begin\n\\1payload_write <= ring_write;"),
    # Bridge reset by a ring reset alone, as if the core were always in reset
    "ring_reset_alone": ("ring_bridge.sv",
                         r"assign ring_side_raw_n = ring_rst_n \|\| \(core_running_ring && !test_mode\);",
                         "assign ring_side_raw_n = ring_rst_n;"),
    # Pulse-table and log SRAMs reading in every access, a write included
    "read_in_write": ("sram_1p_64x64.sv", r"\.A_REN\s*\(~write_enable\)", ".A_REN       (1'b1)"),
    # Core-side request registers loaded in every core cycle
    "request_every_cycle": ("ring_bridge.sv", r"end else if \(new_request\) begin\n(\s*)core_write <= payload_write;",
                            "end else begin\n\\1core_write <= payload_write;"),
    # Test enable of the meter's square gate inverted, so that the gate stays open while scan_en is low
    "square_test_enable": ("aclr_meter.sv",
                           r"(\.enable\s*\(meter_active && \(dump_ready \|\| square_valid\)\),\s*\.test_enable\s*\()scan_en",
                           "\\1!scan_en"),
    # Leading-zero count of C taken as 11 for any CLIP_T below 16
    "clip_shift_bit4": ("polar_clipper.sv", r"if \(value\[bit_index\]\) begin",
                        "if (value[bit_index] || bit_index == 4) begin"),
    # Lower channel's power taken as measured from the reset on
    "lower_valid_at_reset": ("aclr_meter.sv", r"lower_valid <= 1'b0;", "lower_valid <= 1'b1;"),
    # Positive saturation one short
    "saturation_short": ("cfr_pkg.sv", r"return 16'h7FFF;", "return 16'h7FFE;"),
    # Ring input stage one cycle late after an idle word, as from a gate opened by a registered enable
    "late_ring_header": ("ring_node.sv", r"stage_valid\[1\] <= accept;",
                         "stage_valid[1] <= accept && valid_before;\n      valid_before <= ring_in_valid;"),
}


# Faults on a clock gate: the file, the gate instance and the new enable from the old one
GATE_EDITS = {
    # Request decode of the register file clocked in every cycle: it reloads the same held address
    "request_gate_enable": ("cfr_regs.sv", "u_request_gate", lambda expression: "1'b1"),
    # Log read register clocked in every cycle: it takes the macro's held read data again
    "log_word_gate_enable": ("cfr_regs.sv", "u_log_word_gate", lambda expression: "1'b1"),
    # Output register loaded on every sample enable, also in the warm-up while m_axis_tvalid is low
    "output_load_early": ("cfr.sv", "u_output_gate", lambda expression: re.sub(r"\bse_y\b", "se", expression)),
}


def plant(texts, kind):
    if kind in GATE_EDITS:
        name, instance, replace = GATE_EDITS[kind]
        changed = gate_enable(texts.get(name, ""), instance, replace)
        if changed is None or changed == texts.get(name):
            fail(f"no clock gate {instance} for {kind} in {name}")
    elif kind in EDITS:
        name, pattern, replacement = EDITS[kind]
        changed, count = re.subn(pattern, replacement, texts.get(name, ""))
        if count != 1:
            fail(f"{count} places for {kind} in {name}, expected one")
        if kind == "late_ring_header":
            changed, count = re.subn(r"(\n\s*logic\s+aligned;)", r"\1\n  logic valid_before;", changed)
            if count != 1:
                fail(f"no declaration of aligned in {name}")
    else:
        fail(f"unknown fault {kind}")
    texts[name] = changed
    print(f"rtl_copy: planted {kind} in {name}")
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder with the sources and files.f")
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffix", default="", help="appended to every module and package name")
    parser.add_argument("--plant", help="fault to plant in the copy")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    names = source_files(rtl)
    texts = {name: (rtl / name).read_text() for name in names}
    if args.suffix:
        texts = rename(texts, args.suffix)
    if args.plant:
        texts = plant(texts, args.plant)

    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        (out / name).write_text(texts[name])
    (out / "files.f").write_text("".join(f"{(out / name).resolve()}\n" for name in names))
    print(f"rtl_copy: {len(names)} files from {rtl} in {out}")


if __name__ == "__main__":
    main()
