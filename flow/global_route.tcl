# route-stage capacities
# The first pass on the spine placement left overflow only on Metal4 in the pin channels, where every macro pin
# climbs to Metal5. Metal2 and Metal4 give up less capacity here than in the placer's estimate. Metal3 carries
# half of a channel's east-west tracks, and detailed routing of the release run left its shorts on Metal4 and
# Metal5 only, so Metal3 keeps 15% in reserve here: on the release run's placement the overflow after 15
# iterations fell from 981 to 210 with a quarter against a reserve of 45%, and on one later placement the final
# overflow fell from 91 to 49 tracks with 15% against a quarter.
# Release 1.1's placement of the final revision ended at 84 tracks with Metal3 at 15%, Metal4 at 5% and Metal5 at
# 10%: the lower channel east of the spine, between store 4's and bank 5's pin edges, ran one to three tracks over
# its horizontal capacity at the spine, and the nets that did not fit climbed over the macros, whose Metal4 holds
# their supply pins, so that detailed routing shorted two of them to VDD and VSS under the first Metal5 straps.
# Metal5 carries no supply in the channels and no cell pins, and no reserve is kept on it or on Metal4; Metal3
# keeps 10%. On that placement (its 4_cts.odb) the overflow fell from 84 to 1 track, and on the base revision's
# from 60 to 0 (runs/global_route_reserves.rst).
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 1.0

# clock nets without non-default rules
# The router otherwise drops the tree's rules one congested net at a time, with 30 more iterations for each.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

