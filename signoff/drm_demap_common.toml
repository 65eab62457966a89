# modes, macros, power, scan and crossings, the same in both revisions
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
