# Every corner is timed in a session of its own, as the chip would, so that no other corner's libraries are loaded.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_TIMING_WORK)
set spef $views/drm_demap_$corner.spef
set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typ [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIB_FILES)]] $corner]
foreach lib $libs {
  read_liberty $lib
}

# The kit's Liberty files have no supply pins, so every supply connection of the physical netlist warns at the
# link. Those warnings are counted, and any other is passed on.
proc link_physical {} {
  sta::redirect_string_begin
  link_design drm_demap
  set supplies 0
  foreach message [split [sta::redirect_string_end] \n] {
    if {[regexp {^Warning 201: .* port (VDD|VSS|VDDARRAY)!? not found\.$} $message]} {
      incr supplies
    } elseif {$message ne ""} {
      puts $message
    }
  }
  puts "supply connections without a Liberty pin: $supplies"
}

proc worst {name side args} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$end eq ""} {
    puts "figure $name none"
    return
  }
  puts "figure $name [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
}

# clock arrival at the port delays' reference registers, midway between early and late
proc reference_arrivals {mode corner} {
  set source [open $::env(VIEWS_TIMING_WORK)/reference_pins_${mode}_$corner]
  foreach {clock origin name} [read $source] {
    set pin [get_pins $name]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    puts "figure reference $clock $origin [format %.6f $arrival] $name"
  }
  close $source
}

proc clock_to_output {ports} {
  foreach port $ports {
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -unconstrained -path_delay max -${edge}_to [get_ports $port]] 0]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts "figure clock_to_output $port $edge $arrival"
    }
  }
}

# the model at 20 fF outside the block, with an ideal edge at the clock pins
puts "section model"
set outputs {m_metric_tlast m_metric_tdata[63] status_idle s_cell_tready}
read_liberty $views/drm_demap_$corner.lib
read_verilog $work/chip.v
link_design chip
create_clock -name clk_core -period 11.111 [get_ports clk_core]
create_clock -name clk_fe -period 40.690 [get_ports clk_fe]
set_input_transition 0 [get_ports {clk_core clk_fe}]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
clock_to_output $outputs

# functional mode from the physical netlist
puts "section physical_func"
read_verilog $views/drm_demap_physical.v
link_physical
read_sdc $views/drm_demap_func_$corner.sdc
read_spef $spef
report_parasitic_annotation
worst setup max
worst hold min
worst input_hold_clk_core min -from [all_inputs] -path_group clk_core
worst output_setup_clk_core max -to [all_outputs] -path_group clk_core
reference_arrivals func $corner

# The block's own clock-to-output is taken with the constraints that the models were written from, without
# derate and with an ideal edge at the clock pins. The netlist is read and linked again, which clears the
# constraints and the parasitics.
puts "section physical_clock_to_output"
read_verilog $views/drm_demap_physical.v
link_physical
read_sdc $work/model_$corner.sdc
read_spef $spef
unset_timing_derate
set_input_transition 0 [get_ports {clk_core clk_fe}]
clock_to_output $outputs

# shift mode from the physical netlist
puts "section physical_shift"
read_verilog $views/drm_demap_physical.v
link_physical
read_sdc $views/drm_demap_shift_$corner.sdc
read_spef $spef
report_parasitic_annotation
worst setup max
worst hold min
reference_arrivals shift $corner

# functional mode from the netlist without fill cells
puts "section logical_func"
read_verilog $views/drm_demap.v
link_design drm_demap
read_sdc $views/drm_demap_func_$corner.sdc
read_spef $spef
report_parasitic_annotation
worst setup max
worst hold min

puts "section end"
