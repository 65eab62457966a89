# Global route trial on a copy of a clock tree database, with the flow's routing layers and reserves
# (flow/fastroute.tcl, flow/global_route.tcl) and then the reserves given in ADJ, as pairs of layer and fraction.
# BAND (um) and BAND_LAYERS, if given, obstruct those layers over each macro from its pin edge inward.
# Writes OUT/congestion.rpt and OUT/route.guide; the log's last congestion table is the result.
#   DB=.../4_cts.odb OUT=trial ADJ="Metal5 0.0 Metal3 0.1 Metal4 0.0" openroad -no_splash -exit -threads 3 \
#     runs/trials/global_route_reserves.tcl
read_db $::env(DB)
source flow/fastroute.tcl
source flow/global_route.tcl
foreach {layer value} $::env(ADJ) { set_global_routing_layer_adjustment $layer $value }
if {[info exists ::env(BAND)] && $::env(BAND) > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name $::env(BAND_LAYERS) {
      set layer [[ord::get_db_tech] findLayer $name]
      # the SRAMs' pins lie on their bottom edge, which mirroring about x turns to the top
      if {[$inst getOrient] in {MX R180}} {
        odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMax] - $::env(BAND) * $dbu}] [$box xMax] [$box yMax]
      } else {
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $::env(BAND) * $dbu}]
      }
      incr count
    }
  }
  puts "band obstructions: $count"
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(OUT)/congestion.rpt -verbose -allow_congestion
write_guides $::env(OUT)/route.guide
