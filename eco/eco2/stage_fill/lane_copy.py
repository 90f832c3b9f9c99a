#!/usr/bin/env python3
# lane_copy.py ROW_CACHE EDIT OUTPUT: a copy of row_cache for the stage_fill miter
import re
import sys

source, edit, output = sys.argv[1:4]
text = open(source).read()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"lane_copy: {old.splitlines()[0].strip()!r} found {text.count(old)} times in {source}")
    return text.replace(old, new)


# lane 1's stage_fill as the mutation check left it alive, and as a copy that must fail the miter
edits = {
    "next_inverted": "stage_fill <= (y == 1) ? ~(read_cycle ? stage_fill : slot_fill) : (read_cycle ? stage_fill : slot_fill);",
    "condition_inverted": "stage_fill <= ((y == 1) ? read_cycle : !read_cycle) ? slot_fill : stage_fill;",
}
stage_block = """    always_ff @(posedge clk) begin
      if (!read_cycle) begin
        stage_fill <= slot_fill;
        stage_tag <= slot_tag;
        stage_word <= slot_word;
      end
    end
"""

# lane registers brought out, so that the miter can relate the two copies
lane_registers = ["captured", "update_data", "update_valid", "update_word", "slot_valid", "slot_fill",
                  "slot_tag", "slot_word", "stage_valid", "stage_fill", "stage_tag", "stage_word",
                  "check_valid", "check_target", "check_hit", "check_writeback", "check_rank", "check_count"]
ports = """  output logic             idle,
  input  logic [1:0][255:0] f_read,
  output logic [1:0]       f_ce,
  output logic [1:0]       f_we,
  output logic [1:0][5:0]  f_addr,
  output logic [1:0][255:0] f_wdata,
  output logic [1:0][239:0] f_captured,
  output logic [1:0][239:0] f_update_data,
  output logic [1:0]       f_update_valid,
  output logic [1:0][5:0]  f_update_word,
  output logic [1:0]       f_slot_valid,
  output logic [1:0]       f_slot_fill,
  output logic [1:0][14:0] f_slot_tag,
  output logic [1:0][5:0]  f_slot_word,
  output logic [1:0]       f_stage_valid,
  output logic [1:0]       f_stage_fill,
  output logic [1:0][14:0] f_stage_tag,
  output logic [1:0][5:0]  f_stage_word,
  output logic [1:0]       f_check_valid,
  output logic [1:0][7:0]  f_check_target,
  output logic [1:0]       f_check_hit,
  output logic [1:0]       f_check_writeback,
  output logic [1:0][2:0]  f_check_rank,
  output logic [1:0][9:0]  f_check_count
);
"""

text = replace_once(text, "module row_cache (", f"module row_cache_{edit} (")
text = replace_once(text, "  output logic             idle\n);\n", ports)

if edit != "original":
    if edit not in edits:
        sys.exit(f"lane_copy: no edit named {edit}")
    edited = stage_block.replace("        stage_fill <= slot_fill;\n", "")
    edited = edited.replace("    always_ff @(posedge clk) begin\n", f"    always_ff @(posedge clk) begin\n      {edits[edit]}\n", 1)
    text = replace_once(text, stage_block, edited)

# gated registers take their clock gate's enable, with scan_en low. The capture loop is written as
# one block, since the parser does not take a generate loop that writes a packed array of the lane
text = replace_once(text, """    for (genvar w = 0; w < 8; w++) begin : capture
      always_ff @(posedge capture_clock) begin
        captured[w] <= read_data[y][32*w+2 +: 30];
      end
    end
""", """    always_ff @(posedge clk) if (slot_valid) begin
      for (int w = 0; w < 8; w++) captured[w] <= read_data[y][32*w+2 +: 30];
    end
""")
text = replace_once(text, "always_ff @(posedge update_clock) begin", "always_ff @(posedge clk) if (write_enable) begin")
text = re.sub(r"\n    clock_gate u_(capture|update)_gate \(.*?\);\n", "\n", text, flags=re.S)

# the design's own assertions are not part of the miter
text = re.sub(r"^ *\w+ : assert property \(.*?\);\n", "", text, flags=re.S | re.M)
text = re.sub(r"\n    for \(genvar w = 0; w < 8; w\+\+\) begin : unique_way\n.*?\n    end\n", "\n", text, flags=re.S)

# macros cut at their ports
macros = re.search(r"\n  sram_row u_rcc0 \(.*?\n  sram_row u_rcc1 \(.*?\);\n", text, flags=re.S)
if not macros:
    sys.exit(f"lane_copy: no cache macros in {source}")
text = text[:macros.start()] + """
  assign read_data[0] = f_read[0];
  assign read_data[1] = f_read[1];
  assign f_ce = macro_ce;
  assign f_we = macro_we;
  assign f_addr = macro_addr;
  assign f_wdata = macro_wdata;
""" + text[macros.end():]
text = replace_once(text, "    assign busy[y] = slot_valid | stage_valid;\n",
                    "".join(f"    assign f_{name}[y] = {name};\n" for name in lane_registers)
                    + "    assign busy[y] = slot_valid | stage_valid;\n")

for leftover in ("assert", "capture_clock)", "update_clock)", "sram_row"):
    if leftover in text:
        sys.exit(f"lane_copy: {leftover} left in the copy of {source}")
open(output, "w").write(text)
