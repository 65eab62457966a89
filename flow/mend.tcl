# Route mending on the ECO stage's database (5_4_eco.odb, a copy of the ECO stage's 5_route.odb), written as
# 5_route.odb for the finishing stages. Two kinds of net are routed again: those that the ECO stage's last detailed
# route left shorted (5_4_eco_drc.rpt), each short's place closed to its layer while they are, and those that it
# routed far around their pins (detours, below).
#
# In release 1.1's runs every such short lay in the band between an SRAM's pin edge and the first pair of the SRAM
# grid's Metal5 straps, where a gcell that straddles the edge counts the Metal5 tracks over the macro, which are
# reached only across the macro's own Metal4 supply pins. The ECO stage's routes keep a short there through every
# pass, since the nets' guides stay as they were: only nets whose pins or cells change are routed globally again.
# Here an iterm of each shorted net is taken off and put back inside the incremental global route, which gives the
# net new guides, and the short's place is obstructed on its layer until the detailed route has ended.
# A database without shorts or detours passes unchanged. The stage fails on a violation that names no net; a detour
# that is left is written to the log by name, for sign-off's timing and electrical checks to judge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source flow/detail_route.tcl
source flow/detour.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# the shorts and their signal nets
# The report writes a net's name with its escapes (u_pos_bank.write_value\[43\]), so the sources are split at spaces
# and not read as a Tcl list, which would drop the backslashes.
set nets [dict create]
set boxes {}
set names {}
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs: (.*)$} $line -> srcs]} {
    set names {}
    foreach src [split [string trim $srcs] " "] {
      if {[regexp {^net:(.*)$} $src -> name] && $name ni {VDD VSS}} { lappend names $name }
    }
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    if {[llength $names] == 0} {
      utl::error FLW 931 "mend: a violation at ($x1, $y1) on $layer names no signal net"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { utl::error FLW 932 "mend: no net $name in the database" }
      dict set nets [$net getName] $net
    }
    lappend boxes [list $x1 $y1 $x2 $y2 $layer]
  }
}
close $report
puts "mend: [llength $boxes] violations left by the ECO stage, [dict size $nets] nets: [dict keys $nets]"

set detoured [detours $block]
dict for {name entry} $detoured {
  lassign $entry net length half
  puts "mend: detour $name, [format %.1f [expr {$length / double($dbu)}]] um of wire for\
    [format %.1f [expr {$half / double($dbu)}]] um of half perimeter"
}
puts "mend: [dict size $detoured] detoured nets"

if {[dict size $nets] > 0 || [dict size $detoured] > 0} {
  set obstructions {}
  set margin [expr {round(0.2 * $dbu)}]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 name
    set layer [$tech findLayer $name]
    if {[$layer getRoutingLevel] == 0} { continue }
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
  }
  remove_fillers
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  set step [gcell_step $block]
  dict for {name entry} $detoured {
    set net [lindex $entry 0]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set box [box_guides $net $step]
    puts "mend: $name guided over ([join [lmap v $box {format %.1f [expr {$v / double($dbu)}]}] {, }])"
  }
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_5_mend_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  cut_guides $block
  detailed_route {*}$drt_args
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  # the rerouted nets' antennas: up to three repairs, each with its detailed route, while check_antennas finds any
  # (repair_antennas returned true with no violation found, and the ECO stage's loop then routed again)
  for {set try 1} {$try <= 3} {incr try} {
    if {[check_antennas] == 0} { break }
    repair_antennas -allow_congestion
    cut_guides $block
    detailed_route {*}$drt_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set left 0
  if {[file exists $::env(REPORTS_DIR)/5_5_mend_drc.rpt]} {
    set left [llength [regexp -all -inline {violation type:} [read [set f [open $::env(REPORTS_DIR)/5_5_mend_drc.rpt]]]]]
    close $f
  }
  puts "mend: $left violations left"
  set still [detours $block]
  dict for {name entry} $still {
    lassign $entry net length half
    puts "mend: detour left on $name, [format %.1f [expr {$length / double($dbu)}]] um of wire for\
      [format %.1f [expr {$half / double($dbu)}]] um of half perimeter"
  }
  puts "mend: [dict size $still] detoured nets left"
}

check_antennas -report_file $::env(REPORTS_DIR)/mend_antennas.log
if {![design_is_routed]} {
  error "mend: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
