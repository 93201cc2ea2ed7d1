#!/usr/bin/env python3
"""Mutated copies of release 3.0's RTL for the survivors in its changed modules, each edit found exactly once."""

import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = ROOT / "build/final_fast/rtl"
OUT = ROOT / "build/survivors_fast/rtl"

MUTANTS = {
    # draw 1 (the three changed modules, default seed)
    "d1_20": [
        ("aclr_meter.sv", r"            strobe_delay <= '0;\n", ""),
        ("aclr_meter.sv", r"            strobe_delay <= \{strobe_delay\[6:1\], strobe\};\n", ""),
        ("aclr_meter.sv", r"    // clock gates\n",
         "    always_ff @(posedge strobe_clk) begin\n        strobe_delay <= {strobe_delay[6:1], strobe};\n    end\n\n"
         "    // clock gates\n"),
    ],
    "d1_94": [
        ("peak_detector.sv",
         r"  always_ff @\(posedge clk or negedge rst_n\) begin\n    if \(!rst_n\) begin\n      square_valid <= 1'b0;\n    end else begin\n      square_valid <= se;\n    end\n  end\n",
         "  always_ff @(posedge clk) begin\n    square_valid <= se;\n  end\n"),
    ],
    "d1_99": [
        ("polar_clipper.sv", r"      square_operand <= RESET_CLIP_T;\n      square_busy <= 1'b0;\n",
         "      square_operand <= RESET_CLIP_T;\n"),
        ("polar_clipper.sv", r"      square_busy <= 1'b1;\n", ""),
        ("polar_clipper.sv", r"      if \(square_step == 4'd15\) begin\n        square_busy <= 1'b0;\n      end\n", ""),
        ("polar_clipper.sv", r"  always_ff @\(posedge product_clk\) begin\n",
         "  always_ff @(posedge square_clk) begin\n    if (square_restart) begin\n      square_busy <= 1'b1;\n"
         "    end else if (square_step == 4'd15) begin\n      square_busy <= 1'b0;\n    end\n  end\n\n"
         "  always_ff @(posedge product_clk) begin\n"),
    ],
    "d1_100": [
        ("peak_detector.sv", r"\.enable      \(se && peak7\),", ".enable      (se && 1'b1),"),
    ],
    "d1_101": [
        ("aclr_meter.sv", r"\.enable      \(meter_active && \(dump_ready \|\| square_valid\)\),",
         ".enable      (meter_active && 1'b1),"),
    ],
    "d1_102": [
        ("polar_clipper.sv", r"\.enable      \(square_restart \|\| square_busy \|\| !rst_n\),",
         ".enable      (1'b1 || !rst_n),"),
    ],
    "d1_103": [
        ("cfr.sv", r"    end else if \(se && !output_open\) begin\n      warmup <= warmup \+ 6'd1;",
         "    end else if (1'b1) begin\n      warmup <= warmup + 6'd1;"),
    ],
    "d1_104": [
        ("aclr_meter.sv", r"\.enable      \(\(meter_active && \(strobe_delay\[7\] \|\| energy_valid\)\) \|\| !rst_n\),",
         ".enable      ((meter_active && (strobe_delay[7] || energy_valid)) || 1'b0),"),
    ],
    "d1_109": [
        ("peak_detector.sv", r"\.enable      \(se \|\| !rst_n\),", ".enable      (se || 1'b0),"),
    ],
    # draw 2 (--seed 2)
    "d2_4": [
        ("peak_detector.sv", r"    exc_q <= sat16\(scaled_q\);", "    exc_q <= sat16_bound(scaled_q);"),
        ("peak_detector.sv", r"  localparam logic \[128\*17-1:0\] RECIP_TABLE = recip_table\(\);\n",
         "  localparam logic [128*17-1:0] RECIP_TABLE = recip_table();\n\n"
         "  function automatic logic [15:0] sat16_bound(input logic signed [23:0] value);\n"
         "    if (value > 24'sd32766) begin\n      return 16'h7FFF;\n"
         "    end else if (value < -24'sd32768) begin\n      return 16'h8000;\n"
         "    end else begin\n      return value[15:0];\n    end\n  endfunction\n"),
    ],
    "d2_27": [
        ("aclr_meter.sv", r"\.enable      \(meter_active && \(dump_ready \|\| square_valid\)\),\n        \.test_enable \(scan_en\),",
         ".enable      (meter_active && (dump_ready || square_valid)),\n        .test_enable (!scan_en),"),
    ],
    "d2_91": [
        ("peak_detector.sv", r"\.enable      \(se && peak6\),", ".enable      (1'b1 && peak6),"),
    ],
    "d2_97": [
        ("aclr_meter.sv", r"assign meter_active = meter_enable \|\| strobe \|\| \(\|strobe_delay\);",
         "assign meter_active = meter_enable || strobe || (1'b1);"),
    ],
    "d2_101": [
        ("peak_detector.sv", r"\.enable      \(se && enable4 && above4 && rising4\),",
         ".enable      (se && enable4 && 1'b1 && rising4),"),
    ],
    "d2_109": [
        ("aclr_meter.sv", r"    always_ff @\(posedge meter_clk or negedge rst_n\) begin\n        if \(!rst_n\) begin\n            sample_valid <= 1'b0;\n        end else begin\n            sample_valid <= take;\n        end\n    end\n",
         "    always_ff @(posedge meter_clk) begin\n        sample_valid <= take;\n    end\n"),
    ],
    # draws 3 to 7 (--seed 3 to 7)
    "d3_11": [
        ('aclr_meter.sv', 'assign meter_active = meter_enable \\|\\| strobe \\|\\| \\(\\|strobe_delay\\);',
         'assign meter_active = meter_enable || strobe || (!(|strobe_delay));'),
    ],
    "d3_13": [
        ('peak_detector.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(se\\ \\&\\&\\ peak5\\),',
         ".enable      (1'b1),"),
    ],
    "d3_25": [
        ('peak_detector.sv', "      hi2 <= '0;\\n",
         ''),
        ('peak_detector.sv', '      hi2 <= hi_next;\\n',
         ''),
        ('peak_detector.sv', '  // Magnitude pipeline, reset so that',
         '  always_ff @(posedge magnitude_clk) begin\n    hi2 <= hi_next;\n  end\n\n  // Magnitude pipeline, reset so that'),
    ],
    "d3_90": [
        ('peak_detector.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(se\\ \\&\\&\\ enable4\\ \\&\\&\\ above4\\ \\&\\&\\ rising4\\),',
         ".enable      (1'b1 && above4 && rising4),"),
    ],
    "d3_94": [
        ('aclr_meter.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(\\(meter_active\\ \\&\\&\\ \\(strobe_delay\\[7\\]\\ \\|\\|\\ energy_valid\\)\\)\\ \\|\\|\\ !rst_n\\),',
         ".enable      ((meter_active && (strobe_delay[7] || energy_valid)) || 1'b0),"),
    ],
    "d3_97": [
        ('aclr_meter.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(meter_active\\ \\&\\&\\ \\(dump_ready\\ \\|\\|\\ square_valid\\)\\),',
         ".enable      (meter_active && (dump_ready || 1'b1)),"),
    ],
    "d4_8": [
        ('polar_clipper.sv', "      if \\(value\\[bit_index\\]\\) begin\\n        count = 4'\\(15 - bit_index\\);",
         "      if (value[bit_index] || (bit_index == 4)) begin\n        count = 4'(15 - bit_index);"),
    ],
    "d4_99": [
        ('aclr_meter.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(\\(meter_active\\ \\&\\&\\ take\\)\\ \\|\\|\\ !rst_n\\),',
         ".enable      ((meter_active && take) || 1'b0),"),
    ],
    "d5_24": [
        ('aclr_meter.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(\\(meter_active\\ \\&\\&\\ store_delay\\[7\\]\\ \\&\\&\\ !upper_channel\\)\\ \\|\\|\\ !rst_n\\),',
         ".enable      ((meter_active && store_delay[7] && !upper_channel) || 1'b0),"),
    ],
    "d5_94": [
        ('polar_clipper.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(square_restart\\ \\|\\|\\ square_busy\\ \\|\\|\\ !rst_n\\),',
         ".enable      (square_restart || square_busy || 1'b0),"),
    ],
    "d5_102": [
        ('polar_clipper.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(square_restart\\ \\|\\|\\ square_busy\\),',
         ".enable      (1'b1),"),
    ],
    "d6_2": [
        ('aclr_meter.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(meter_active\\ \\&\\&\\ \\(dump\\ \\|\\|\\ dump_ready\\)\\),',
         ".enable      (meter_active && 1'b1),"),
    ],
    "d6_13": [
        ("polar_clipper.sv", r"\.enable      \(square_restart \|\| square_busy\),\n    \.test_enable \(scan_en\)",
         ".enable      (square_restart || square_busy),\n    .test_enable (1'b1)"),
    ],
    "d6_93": [
        ('polar_clipper.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(se\\ \\&\\&\\ enable1\\),',
         ".enable      (se && 1'b1),"),
    ],
    "d6_96": [
        ('aclr_meter.sv', "    always_ff @\\(posedge meter_clk or negedge rst_n\\) begin\\n        if \\(!rst_n\\) begin\\n            dump_ready <= 1'b0;\\n        end else begin\\n            dump_ready <= dump;\\n        end\\n    end\\n",
         '    always_ff @(posedge meter_clk) begin\n        dump_ready <= dump;\n    end\n'),
    ],
    "d6_100": [
        ('peak_detector.sv', "      peak7 <= 1'b0;\\n",
         ''),
        ('peak_detector.sv', '      peak7 <= peak6;\\n',
         ''),
        ('peak_detector.sv', '  // Magnitude pipeline, reset so that',
         '  always_ff @(posedge magnitude_clk) begin\n    peak7 <= peak6;\n  end\n\n  // Magnitude pipeline, reset so that'),
    ],
    "d6_101": [
        ('peak_detector.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(se\\ \\&\\&\\ peak6\\),',
         ".enable      (se && 1'b1),"),
    ],
    "d7_8": [
        ('peak_detector.sv', "      peak6 <= 1'b0;\\n",
         ''),
        ('peak_detector.sv', '      peak6 <= peak5;\\n',
         ''),
        ('peak_detector.sv', '  // Magnitude pipeline, reset so that',
         '  always_ff @(posedge magnitude_clk) begin\n    peak6 <= peak5;\n  end\n\n  // Magnitude pipeline, reset so that'),
    ],
    "d7_19": [
        ('aclr_meter.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(meter_active\\ \\&\\&\\ \\(dump_ready\\ \\|\\|\\ square_valid\\)\\),',
         ".enable      (meter_active && (1'b1 || square_valid)),"),
    ],
    "d7_23": [
        ("aclr_meter.sv",
         r"\.enable      \(meter_active && \(sample_valid \|\| product_valid\)\),\n        \.test_enable \(scan_en\)",
         ".enable      (meter_active && (sample_valid || product_valid)),\n        .test_enable (!scan_en)"),
    ],
    "d7_24": [
        ('polar_clipper.sv', '\\.enable\\ \\ \\ \\ \\ \\ \\(square_restart\\ \\|\\|\\ square_busy\\ \\|\\|\\ !rst_n\\),',
         '.enable      (square_restart || square_busy || rst_n),'),
    ],
    "d7_97": [
        ('aclr_meter.sv', "            lower_valid <= 1'b0;",
         "            lower_valid <= 1'b1;"),
    ],
    # by hand, one for each changed line that no draw reached
    "h_shift5_reset": [
        ("polar_clipper.sv", r"      shift5 <= 4'd0;", "      shift5 <= 4'd1;"),
    ],
    "h_shift5_load": [
        ("polar_clipper.sv", r"      if \(over4\) begin\n        shift5 <= shift4;", "      if (1'b0) begin\n        shift5 <= shift4;"),
    ],
    "h_held5_low": [
        ("polar_clipper.sv", r"held5 <= \{product_q\[23:7\], product_i\[23:7\]\};",
         "held5 <= {product_q[23:7], product_i[23:8], 1'b0};"),
    ],
    "h_held5_top": [
        ("polar_clipper.sv", r"held5 <= \{product_q\[23:7\], product_i\[23:7\]\};",
         "held5 <= {1'b0, product_q[22:7], product_i[23:7]};"),
    ],
    "h_held5_pad": [
        ("polar_clipper.sv", r"held5 <= \{2'b00, held4\[29:15\], 2'b00, held4\[14:0\]\};",
         "held5 <= {2'b00, held4[29:15], 2'b01, held4[14:0]};"),
    ],
    "h_held5_pass": [
        ("polar_clipper.sv", r"held5 <= \{2'b00, held4\[29:15\], 2'b00, held4\[14:0\]\};",
         "held5 <= {2'b00, held4[29:15], 2'b00, held4[14:1], !held4[0]};"),
    ],
    "h_magnitude_q": [
        ("polar_clipper.sv", r"assign magnitude_q = 15'\(held5\[33:17\] >> shift5\);",
         "assign magnitude_q = 15'(held5[33:17] >> {shift5[3:1], 1'b0});"),
    ],
    "h_clipped_i": [
        ("polar_clipper.sv", r"assign clipped_i = signs5\[0\] \?", "assign clipped_i = 1'b0 ?"),
    ],
    "h_sample_out": [
        ("polar_clipper.sv", r"\{signs5\[1\], held5\[31:17\], signs5\[0\], held5\[14:0\]\}",
         "{signs5[1], held5[31:18], 1'b1, signs5[0], held5[14:0]}"),
    ],
    "h_scale_product": [
        ("peak_detector.sv", r"assign scale_product = ratio6 \* gain6;", "assign scale_product = {ratio6[11:1], 1'b0} * gain6;"),
    ],
    "h_ratio_clamp": [
        ("peak_detector.sv", r"ratio6 <= ratio_product\[33\] \? 12'hFFF", "ratio6 <= 1'b0 ? 12'hFFF"),
    ],
    "h_ratio_clamp_value": [
        ("peak_detector.sv", r"ratio6 <= ratio_product\[33\] \? 12'hFFF", "ratio6 <= ratio_product[33] ? 12'hFFE"),
    ],
    "h_product_common": [
        ("aclr_meter.sv", r"product_common <= mix_common\[23:7\];", "product_common <= {1'b0, mix_common[22:7]};"),
    ],
    "h_borrow_i": [
        ("aclr_meter.sv", r"borrow_i       <= mix_common\[6:0\] < mix_q\[6:0\];", "borrow_i       <= 1'b0;"),
    ],
    "h_sum_i": [
        ("aclr_meter.sv", r"assign sum_i = product_common - product_q - \{16'd0, borrow_i\};",
         "assign sum_i = product_common - {product_q[23:8], 1'b0} - {16'd0, borrow_i};"),
    ],
    "h_shifted_i": [
        ("aclr_meter.sv", r"shifted_i <= sum_i;", "shifted_i <= {1'b0, sum_i[15:0]};"),
    ],
    "h_shifted_q": [
        ("aclr_meter.sv", r"shifted_q <= sum_q;", "shifted_q <= {sum_q[16:1], 1'b1};"),
    ],
    "h_energy_clear": [
        ("aclr_meter.sv", r"energy <= dump_ready \? 33'd0 :", "energy <= 1'b0 ? 33'd0 :"),
    ],
    "h_energy_constant": [
        ("aclr_meter.sv", r"energy <= dump_ready \? 33'd0 :", "energy <= dump_ready ? 33'd1 :"),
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
