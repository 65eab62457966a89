# Timing ECO on the routed and filled database (5_3_fillcell.odb), written as 5_route.odb for the finishing stages.
# Parasitics come from extraction of the routed wires. Where setup or hold fails, the fill cells are removed,
# timing is repaired, the moved and new cells are legalized, the nets whose pins changed lose their wires and are
# routed again, globally and in detail, and the rows are filled again. Without a miss the database passes unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/detail_route.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc extract {tag} {
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts "eco $tag: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
  report_tns
}

extract before
set rounds 0
while {([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0) && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  remove_fillers

  # every instance's master and place before the repair
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing_helper
  detailed_placement -max_displacement {600 300}

  # nets whose pins were added, moved or resized lose their wires
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco round $rounds: [dict size $touched] nets rerouted"
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract round$rounds
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
