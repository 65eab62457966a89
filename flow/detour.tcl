# Detours: signal nets routed far around their pins, read from their wires after detailed routing or from their
# guides after global routing, and guides over a net's own pin box that let the detailed router route it there.

# Routed length of a net's wire: the sum of its segments, walked with the wire decoder (op codes of
# odb::dbWireDecoder: PATH 0, JUNCTION 1, SHORT 2, POINT 4, POINT_EXT 5, END_DECODE 12).
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set px ""
  while {[set op [$decoder next]] != 12} {
    if {$op <= 2} { set px "" }
    if {$op == 4 || $op == 5} {
      lassign [$decoder getPoint] x y
      if {$px ne ""} { set length [expr {$length + abs($x - $px) + abs($y - $py)}] }
      set px $x
      set py $y
    }
  }
  rename $decoder ""
  return $length
}

# length of a net's guides, each counted along its longer side
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return $length
}

# box of a net's pins as {x0 y0 x1 y1}, or empty with fewer than two pins
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return {} }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc half_perimeter {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# A net is a detour when its length is over detour_factor times the half perimeter of its pins plus detour_slack.
# In the final revision's second run of release 1.1 the ECO stage's first round, whose incremental global route ended
# with congestion, sent five nets of SRAM output buffers that it had added beside the SRAMs' pin edges around the
# core, and its later rounds left them so: the nets of bank 7's A_DOUT[21] and A_DOUT[22] ran 5.3 and 5.4 mm for
# 251 and 289 um of half perimeter, and sign-off's slow corner read 2.584 and 2.515 ns of slew at their loads
# against 2.507 ns. One other net, of 7 reset pins, ran 671 um for 85 um. Five more nets of that database are longer
# than twice their half perimeter plus 300 um (the longest 2,742 um for 1,176 um, a net of 8 pins), none of them
# longer than three times it plus 300 um.
set detour_factor 3.0
set detour_slack [expr {300 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc is_detour {net length} {
  set box [pin_box $net]
  if {$box eq {}} { return 0 }
  return [expr {$length > $::detour_factor * [half_perimeter $box] + $::detour_slack}]
}

# routed signal nets that are detours, as name -> {net length half_perimeter}
proc detours {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set length [wire_length $wire]
    if {[is_detour $net $length]} {
      dict set found [$net getName] [list $net $length [half_perimeter [pin_box $net]]]
    }
  }
  return $found
}

# Guides over the pins' own box, widened by detour_margin global routing cells (gcells) on each side, on every signal
# layer. The global router gives a detoured net the same detour again (tried on release 1.1's second final database:
# all six nets came back at 660 to 5,413 um), since the channel between the pin edges of banks 7 and 4 is full on its
# view, and a comb of single gcells through its pins kept 16 to 32 violations from the detailed router's second pass
# to its twenty-second. Over the box the detailed router finds its tracks anywhere and makes room among the
# neighbours, as it does for any violation: the six nets came to 91 to 664 um, within 10% of their half perimeters,
# with 0 violations after 4 passes (20 minutes).
set detour_margin 2

proc gcell_step {block} {
  set xs [[$block getGCellGrid] getGridX]
  return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

proc box_guides {net step} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [pin_box $net] px0 py0 px1 py1
  set margin $::detour_margin
  set x0 [expr {max([$die xMin], ($px0 / $step - $margin) * $step)}]
  set y0 [expr {max([$die yMin], ($py0 / $step - $margin) * $step)}]
  set x1 [expr {min([$die xMax], ($px1 / $step + 1 + $margin) * $step)}]
  set y1 [expr {min([$die yMax], ($py1 / $step + 1 + $margin) * $step)}]
  $net clearGuides
  foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 Metal5} {
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
    if {$layer eq "Metal1"} { $guide setIsConnectedToTerm 1 }
  }
  return [list $x0 $y0 $x1 $y1]
}

# The detailed router's guides-tiles passes (those that start with at most 100 violations, after the first three)
# take each violation's nets' guide boxes that cover it, as the database holds them, and merge two boxes of one
# direction wherever they overlap, again and again, into their bounding box, with no limit on its size. Each merged
# box is routed by one worker on one thread, whose grid nodes the router counts in a 32-bit integer (OpenROAD's drt,
# FlexDR::guideTilesFlow and FlexGridGraph::initGrids, read in its source). A worker over most of the core overflows
# that count, and the router stops with the exception "vector<bool>::_M_fill_insert", whatever the thread count.
# One guide box that is large in both directions, such as the box guides above, which cover a net's pins' box on
# every layer, makes such a worker by itself. Before each detailed route of the ECO and mending stages, every guide
# box longer than guide_piece gcells on both sides is therefore cut into abutting pieces of at most that many gcells
# on each side, on the same layers and with the same flags. Strips are kept whole, so that a guides-tiles worker can
# still move a long wire along its whole strip. The cut does not bound a worker merged from many strips: in the
# final revision's clean run at commit 5dfe6a9, which had no box to cut, two guides-tiles passes of the ECO stage
# took 32 and 40 minutes with one thread busy, at peaks of 14.4 and 15.7 GB (runs/clean_signoff_5dfe6a9.rst).
# The router merges a net's guides on each layer into the same gcells as before for its routing, so only the
# guides-tiles workers change: each takes the pieces of a box at its violations, not the whole box.
set ::guide_piece 32

proc cut_guides {block} {
  set step [gcell_step $block]
  set limit [expr {$::guide_piece * $step}]
  set cut 0
  set pieces 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set long {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box dx] > $limit && [$box dy] > $limit} { lappend long $guide }
    }
    foreach guide $long {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      set congested [$guide isCongested]
      set term [$guide isConnectedToTerm]
      set jumper [$guide isJumper]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbGuide_destroy $guide
      for {set x $x0} {$x < $x1} {incr x $limit} {
        for {set y $y0} {$y < $y1} {incr y $limit} {
          set rect [odb::Rect]
          $rect init $x $y [expr {min($x + $limit, $x1)}] [expr {min($y + $limit, $y1)}]
          set piece [odb::dbGuide_create $net $layer $via $rect $congested]
          if {$term} { $piece setIsConnectedToTerm 1 }
          if {$jumper} { $piece setIsJumper 1 }
          incr pieces
        }
      }
      incr cut
    }
  }
  puts "guides: $cut guide boxes longer than $::guide_piece gcells on both sides cut into $pieces pieces"
  return $cut
}
