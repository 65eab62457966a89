include = "signoff/drm_demap.limits.toml"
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

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in placement and the RTL ties scan_out low"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cell_fifo.g_pointer_sync[*].u_write_sync.d", "u_cell_fifo.g_pointer_sync[*].u_read_sync.d"]
stages = 3
reason = "Gray pointers of the cell FIFO, one bit of change per transfer, three stages in each direction; synthesis names each pointer register after its synchronizer's input"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_fe.released", "u_cell_fifo.fe_ready_core"]
reason = "reset flags between the domains, two stages, so that each side drops its pointers only after the other has left reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "asynchronous pin resets, asserted at once and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls every flip-flop's reset, and the tester holds both resets inactive while it shifts"

# budgets in the modes that the specification's limits leave open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["s_cell_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["m_metric_*", "s_dec_*"]
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["status_*"]
modes = ["shift"]
output_ns = [0.0, 6.1]
