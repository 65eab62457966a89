#!/usr/bin/env python3
# bad designs for the lockstep against release 1.0.1: a copy of a design.json whose rtl has one fault at the control
# gate, written to OUT/rtl with OUT/design.json naming the copies beside the unchanged files
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

FAULTS = {
    # the control gate opens a core cycle after enable_control rises, and closes with it
    "control_late": [
        ("drm_demap.sv",
         "  clock_gate u_cg_control (\n    .clk         (clk_core),\n    .enable      (enable_control),",
         "  logic enable_control_seen;\n\n"
         "  always_ff @(posedge clk_running) begin\n    enable_control_seen <= enable_control;\n  end\n\n"
         "  clock_gate u_cg_control (\n    .clk         (clk_core),\n"
         "    .enable      (~rst_core_sync_n | (enable_control & enable_control_seen)),"),
    ],

    # the core's flag of the clk_fe reset behind the control gate
    "fe_flag_gated": [
        ("cell_fifo.sv",
         "  input  logic        clk_core,\n",
         "  input  logic        clk_core,\n  input  logic        clk_control,\n"),
        ("cell_fifo.sv",
         "  ) u_fe_flag (\n    .clk   (clk_core),",
         "  ) u_fe_flag (\n    .clk   (clk_control),"),
        ("drm_demap.sv",
         "    .clk_core      (clk_running),\n",
         "    .clk_core      (clk_running),\n    .clk_control   (clk_control),\n"),
    ],
}

name, design_path, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
if name not in FAULTS:
    sys.exit(f"gate_faults: no fault {name}; the faults are {', '.join(FAULTS)}")
design = json.loads(design_path.read_text())
files = {Path(path).name: path for path in design["files"]}

texts = {}
for file_name, line, replacement in FAULTS[name]:
    if file_name not in files:
        sys.exit(f"gate_faults: {design_path} names no {file_name}")
    text = texts.get(file_name) or (ROOT / files[file_name]).read_text()
    if text.count(line) != 1:
        sys.exit(f"gate_faults: {files[file_name]} has no single '{line}'")
    texts[file_name] = text.replace(line, replacement)

shutil.rmtree(out, ignore_errors=True)
(out / "rtl").mkdir(parents=True)
for file_name, text in texts.items():
    copy = out / "rtl" / file_name
    copy.write_text(text)
    design["files"][design["files"].index(files[file_name])] = str(copy.resolve())
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"{out}: {name} in {', '.join(texts)}")
