source $::env(MACRO_PLAN)
set block [ord::get_db_block]

# macros by master and instance name
set placed {}
foreach entry $macro_plan {
  lassign $entry master pattern x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
    utl::error FLW 902 "macro [$inst getName] has no place in the floorplan"
  }
}

# the pocket around the fifo, held below the placement density
create_blockage -region $pocket_box -max_density $::env(POCKET_DENSITY)

# The pin edges of the macros, held below the placement density over 20 um beyond the halo. In the final revision's
# first global route 117 of its 130 tracks of overflow were on Metal4 at the pin edges of the lower channel, where
# the port registers and their fanout filled the rows in front of the pins; with the strips at 40% it ended at 13.
# The base revision's floorplan has none (PIN_EDGE_DENSITY none), since on its placement they left a setup path of
# -3.35 ns through a gate placed far from its loads.
if {$::env(PIN_EDGE_DENSITY) ne "none"} {
  foreach box $pin_edge_boxes {
    create_blockage -region $box -max_density $::env(PIN_EDGE_DENSITY)
  }
}
