foreach lib $::env(RESET_READY_LIBS) {
  read_liberty $lib
}
read_db $::env(RESET_READY_DB)
if {$::env(RESET_READY_SPEF) ne ""} {
  read_spef $::env(RESET_READY_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# the path runs through the clear arc of the fifo's clk_fe flag, which timing leaves out unless asked
set sta_preset_clear_arcs_enabled 1

set paths [find_timing_paths -from [get_ports rst_core_n] -to [get_ports s_cell_tready] -path_delay max \
             -unconstrained -group_path_count 1]
if {[llength $paths] == 0} {
  puts "reset_ready: no path from rst_core_n to s_cell_tready"
  exit 1
}
set arrival [sta::format_time [[lindex $paths 0] data_arrival_time] 3]
report_checks -from [get_ports rst_core_n] -to [get_ports s_cell_tready] -path_delay max -unconstrained \
  -fields {slew cap fanout} -digits 3
puts "reset_ready\t$arrival"
