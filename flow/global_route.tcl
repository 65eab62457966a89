# route-stage capacities
# The first pass on the spine placement left overflow only on Metal4 in the pin channels, where every macro pin
# climbs to Metal5. Metal2 and Metal4 give up less capacity here than in the placer's estimate.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 1.0

# clock nets without non-default rules
# The router otherwise drops the tree's rules one congested net at a time, with 30 more iterations for each.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# no capacity below Metal5 over the macros
# Their Metal2 to Metal4 obstructions leave gaps, and on Metal4 the supply pins fill the gaps next to the pin edge.
# The router counted those gaps as tracks and sent pin escapes up to 60 um into the macros, where detailed routing
# then shorted them to the supply pins. The regions stop one gcell inside each macro, so that the gcells along its
# edge keep their capacity for the pins.
set gcell 7.2
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [list [expr {[$box xMin] / double($dbu) + $gcell}] [expr {[$box yMin] / double($dbu) + $gcell}] \
                   [expr {[$box xMax] / double($dbu) - $gcell}] [expr {[$box yMax] / double($dbu) - $gcell}]]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
