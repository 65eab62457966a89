include = ["signoff/drm_demap.limits.toml", "signoff/drm_demap_common.toml"]
design = "design.json"

# the flow's work folder and the base revision's floorplan work folder; make signoff passes both
[vars]
flow = "build/flow"
base = "build/base_floorplan/flow"

[files]
synth = "$flow/results/ihp-sg13g2/drm_demap/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/drm_demap/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/drm_demap/base/6_final.gds"

# the final revision keeps the base revision's outline and pins, from the base revision's floorplan
[frozen]
start = "$base/results/ihp-sg13g2/drm_demap/base/2_floorplan.odb"
keep = ["pins", "outline"]

# the base revision's rtl as a cycle-exact reference, bound into the testbench (tests/base_reference.sv), on the runs
# whose cases hold I = 0 in every packet: the specification (Final revision, Field at zero) requires the final
# revision to behave as the base revision cycle for cycle at every output then; make base-reference writes the copy
[[extra_bench]]
top = "drm_demap_tb"
files = ["tb/bench_pkg.sv", "tb/handshake_rules.sv", "tb/cell_source.sv", "tb/metric_sink.sv", "tb/decoder_model.sv",
         "tb/framing_model.sv", "tb/status_monitor.sv", "tb/drm_demap_tb.sv",
         "build/base_reference/base_drm_demap.sv", "tests/output_compare.sv", "tests/base_reference.sv"]
plusargs = ["+test=idle", "+test=depth1_qam16", "+test=skip_lengths", "+test=backpressure +seed=3",
            "+test=config_change", "+test=framing", "+test=reset_fe", "+test=reset_core", "+test=reset_both +seed=5",
            "+test=noisy"]
timescale = "1ns/1ps"

# part_lengths on the same testbench, since the design's bench takes twelve runs at most. make bench-assert and the
# lane benches run it from here too.
[[extra_bench]]
top = "drm_demap_tb"
files = ["tb/bench_pkg.sv", "tb/handshake_rules.sv", "tb/cell_source.sv", "tb/metric_sink.sv", "tb/decoder_model.sv",
         "tb/framing_model.sv", "tb/status_monitor.sv", "tb/drm_demap_tb.sv"]
plusargs = ["+test=part_lengths"]
timescale = "1ns/1ps"
