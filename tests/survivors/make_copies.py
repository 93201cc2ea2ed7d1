#!/usr/bin/env python3
"""Mutated copies of release 2.0's RTL, one folder per survivor, each edit found exactly once."""

import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = ROOT / "build/final_power/rtl"
OUT = ROOT / "build/survivors/rtl"

# One instance only: a parameter that defaults to the mutant, so that a module-level formal check sees it, and
# that cfr or the bridge clears for every other instance.
MUTANTS = {
    # draw 1 (the sign-off's own)
    "d1_3": [
        ("ring_bridge.sv",
         r"      request_seen <= 1'b0;\n      waiting <= 1'b0;\n      core_request <= 1'b0;\n    end else begin\n      core_request <= new_request && core_ready;\n",
         "      request_seen <= 1'b0;\n      waiting <= 1'b0;\n    end else begin\n"),
        ("ring_bridge.sv", r"  // A pulse-table write that reached",
         "  always_ff @(posedge clk) begin\n    core_request <= new_request && core_ready;\n  end\n\n"
         "  // A pulse-table write that reached"),
    ],
    "d1_18": [
        ("sync_2ff.sv", r"module sync_2ff \(", "module sync_2ff #(parameter bit INVERT_META = 1'b0) ("),
        ("sync_2ff.sv", r"q <= meta;", "q <= meta ^ INVERT_META;"),
        ("ring_bridge.sv", r"sync_2ff u_core_state_sync \(", "sync_2ff #(.INVERT_META(1'b1)) u_core_state_sync ("),
    ],
    "d1_92": [
        ("ring_bridge.sv", r"end else if \(load\) begin\n      payload_write <= ring_write;",
         "end else if (1'b1) begin\n      payload_write <= ring_write;"),
    ],
    "d1_94": [
        ("pulse_generator.sv", r"module pulse_generator\n  import cfr_pkg::\*;\n\(",
         "module pulse_generator\n  import cfr_pkg::*;\n#(parameter bit MUTANT = 1'b1)\n("),
        ("pulse_generator.sv",
         r"      access_pending <= 1'b0;\n      access_read_pending <= 1'b0;\n      access_done <= 1'b0;\n",
         "      access_pending <= 1'b0;\n      access_read_pending <= 1'b0;\n"),
        ("pulse_generator.sv", r"      access_done <= access_pending;\n    end\n  end\n",
         "    end\n  end\n\n"
         "  logic access_done_rst_n;\n  assign access_done_rst_n = rst_n || MUTANT;\n\n"
         "  always_ff @(posedge control_clk or negedge access_done_rst_n) begin\n"
         "    if (!access_done_rst_n) begin\n      access_done <= 1'b0;\n    end else begin\n"
         "      access_done <= access_pending;\n    end\n  end\n"),
        ("cfr.sv", r"pulse_generator u_generator \(", "pulse_generator #(.MUTANT(g == 1)) u_generator ("),
    ],
    "d1_97": [
        ("pulse_generator.sv", r"module pulse_generator\n  import cfr_pkg::\*;\n\(",
         "module pulse_generator\n  import cfr_pkg::*;\n#(parameter bit MUTANT = 1'b1)\n("),
        ("pulse_generator.sv", r"\(datapath_enable && tap_take && !tap_odd\)",
         "(datapath_enable && tap_take && (MUTANT || !tap_odd))"),
        ("cfr.sv", r"pulse_generator u_generator \(", "pulse_generator #(.MUTANT(g == 1)) u_generator ("),
    ],
    "d1_100": [
        ("ccdf_histogram.sv", r"\(clear_busy \|\| swap \|\| sweep_read \|\| sweep_clear_valid \|\| !rst_n\)",
         "(clear_busy || swap || sweep_read || 1'b0 || !rst_n)"),
    ],
    "d1_103": [
        ("peak_detector.sv",
         r"  always_ff @\(posedge clk or negedge rst_n\) begin\n    if \(!rst_n\) begin\n      square_valid <= 1'b0;\n    end else begin\n      square_valid <= se;\n    end\n  end\n",
         "  always_ff @(posedge clk) begin\n    square_valid <= se;\n  end\n"),
    ],
    # draw 2 (--seed 2)
    "d2_14": [
        ("peak_detector.sv", r"    exc_q <= sat16\(scaled_q\);", "    exc_q <= sat16_bound(scaled_q);"),
        ("peak_detector.sv", r"  localparam logic \[128\*17-1:0\] RECIP_TABLE = recip_table\(\);\n",
         "  localparam logic [128*17-1:0] RECIP_TABLE = recip_table();\n\n"
         "  function automatic logic [15:0] sat16_bound(input logic signed [23:0] value);\n"
         "    if (value > 24'sd32766) begin\n      return 16'h7FFF;\n"
         "    end else if (value < -24'sd32768) begin\n      return 16'h8000;\n"
         "    end else begin\n      return value[15:0];\n    end\n  endfunction\n"),
    ],
    "d2_19": [
        ("sram_1p_64x64.sv", r"module sram_1p_64x64 \(", "module sram_1p_64x64 #(parameter bit MUTANT = 1'b1) ("),
        ("sram_1p_64x64.sv", r"\.A_REN       \(~write_enable\)", ".A_REN       (MUTANT ? 1'b1 : ~write_enable)"),
        ("cfr.sv", r"sram_1p_64x64 u_pulse \(", "sram_1p_64x64 #(.MUTANT(g == 1)) u_pulse ("),
        ("cfr.sv", r"sram_1p_64x64 u_log \(", "sram_1p_64x64 #(.MUTANT(1'b0)) u_log ("),
    ],
    "d2_31": [
        ("pulse_generator.sv", r"module pulse_generator\n  import cfr_pkg::\*;\n\(",
         "module pulse_generator\n  import cfr_pkg::*;\n#(parameter bit MUTANT = 1'b1)\n("),
        ("pulse_generator.sv", r"assign ram_enable = \(pulse_read \|\| access_grant\) && reset_pending_n;",
         "assign ram_enable = (MUTANT || pulse_read || access_grant) && reset_pending_n;"),
        ("cfr.sv", r"pulse_generator u_generator \(", "pulse_generator #(.MUTANT(g == 1)) u_generator ("),
    ],
    "d2_97": [
        ("ring_bridge.sv", r"assign ring_side_raw_n = ring_rst_n \|\| \(core_running_ring && !test_mode\);",
         "assign ring_side_raw_n = ring_rst_n || (core_running_ring && 1'b1);"),
    ],
    "d2_104": [
        ("ring_bridge.sv", r"end else if \(new_request\) begin\n      core_write <= payload_write;",
         "end else if (1'b1) begin\n      core_write <= payload_write;"),
    ],
    "d2_106": [
        ("reset_sync.sv", r"module reset_sync \(", "module reset_sync #(parameter bit MUTANT = 1'b0) ("),
        ("reset_sync.sv", r"assign rst_sync_n = test_mode \? raw_rst_n : stage2;",
         "assign rst_sync_n = test_mode ? (raw_rst_n && !MUTANT) : stage2;"),
        ("cfr.sv", r"reset_sync u_ring_reset \(", "reset_sync #(.MUTANT(1'b1)) u_ring_reset ("),
    ],
}


def make(name, edits):
    folder = OUT / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(SOURCE, folder)
    for path in folder.iterdir():
        path.chmod(0o644)
    lines = (SOURCE / "files.f").read_text().splitlines()
    (folder / "files.f").write_text("".join(str(folder / pathlib.Path(line).name) + "\n" for line in lines if line.strip()))
    for file, pattern, replacement in edits:
        path = folder / file
        text = path.read_text()
        found = len(re.findall(pattern, text))
        if found != 1:
            sys.exit(f"{name}: {file}: pattern found {found} times: {pattern!r}")
        path.write_text(re.sub(pattern, lambda match: replacement, text))


for name in sys.argv[1:] or MUTANTS:
    make(name, MUTANTS[name])
    print(name)
