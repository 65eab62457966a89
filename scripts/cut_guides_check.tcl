# Check of cut_guides (flow/detour.tcl), which the ECO and mending stages run before each detailed route, on the
# placed database (CHECK_DB) with guides made here: one net gets a guide over the core on Metal1 to Metal5 (the
# shape of a box guide at its largest), one a strip one gcell high across the core on Metal3, marked congested, and
# one a guide of 5 by 3 gcells. The gcell grid is the global router's of this floorplan where the database has none.
# Every guide longer than guide_piece gcells on both sides must be replaced by pieces of at most guide_piece gcells a
# side that lie inside it, do not overlap and cover its area, on its layers and with its flags; the strip and the
# short guide must stay as they were. DETOUR_SCRIPT names the file to test (default flow/detour.tcl). Each miss is
# printed, and the script fails on any.
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the global router's gcells of this floorplan, 7.2 um (5_1_grt.odb)
set step [expr {round(7.2 * $dbu)}]
if {[$block getGCellGrid] eq "NULL"} {
  set die [$block getDieArea]
  set grid [odb::dbGCellGrid_create $block]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}

set script [expr {[info exists ::env(DETOUR_SCRIPT)] ? $::env(DETOUR_SCRIPT) : "flow/detour.tcl"}]
source $script
set step [gcell_step $block]
set limit [expr {$::guide_piece * $step}]

set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} { continue }
  lappend nets $net
  if {[llength $nets] == 3} { break }
}
lassign $nets whole strip short

# core edges on the gcell grid
set x0 [expr {([$core xMin] / $step) * $step}]
set y0 [expr {([$core yMin] / $step) * $step}]
set x1 [expr {([$core xMax] / $step) * $step}]
set y1 [expr {([$core yMax] / $step) * $step}]

proc add_guide {net layer via box congested term} {
  set rect [odb::Rect]
  $rect init {*}$box
  set guide [odb::dbGuide_create $net [[ord::get_db_tech] findLayer $layer] [[ord::get_db_tech] findLayer $via] \
    $rect $congested]
  if {$term} { $guide setIsConnectedToTerm 1 }
}

foreach net $nets { $net clearGuides }
foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 Metal5} {
  add_guide $whole $layer $via [list $x0 $y0 $x1 $y1] 0 [expr {$layer eq "Metal1"}]
}
add_guide $strip Metal3 Metal3 [list $x0 [expr {$y0 + 40 * $step}] $x1 [expr {$y0 + 41 * $step}]] 1 0
add_guide $short Metal2 Metal2 [list [expr {$x0 + 10 * $step}] [expr {$y0 + 10 * $step}] \
  [expr {$x0 + 15 * $step}] [expr {$y0 + 13 * $step}]] 0 1

proc guide_rows {net} {
  set rows {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend rows [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $rows
}

set before [dict create]
foreach net $nets { dict set before [$net getName] [guide_rows $net] }
set returned [cut_guides $block]

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

set long 0
foreach net $nets {
  set name [$net getName]
  set after [guide_rows $net]
  set used [dict create]
  foreach row $after {
    lassign $row layer via px0 py0 px1 py1 congested term jumper
    if {$px1 <= $px0 || $py1 <= $py0} { miss "$name: piece $row is empty" }
    # the guide that held the piece: same layers and flags, box around it
    set owner -1
    set index 0
    foreach old [dict get $before $name] {
      lassign $old olayer ovia ox0 oy0 ox1 oy1 ocongested oterm ojumper
      if {$olayer eq $layer && $ovia eq $via && $ocongested == $congested && $oterm == $term && $ojumper == $jumper
          && $px0 >= $ox0 && $py0 >= $oy0 && $px1 <= $ox1 && $py1 <= $oy1} { set owner $index; break }
      incr index
    }
    if {$owner < 0} {
      miss "$name: piece $row lies in no guide of its layers and flags"
      continue
    }
    # a piece of a guide over the limit on both sides is within it on both
    lassign [lindex [dict get $before $name] $owner] - - ox0 oy0 ox1 oy1
    if {$ox1 - $ox0 > $limit && $oy1 - $oy0 > $limit && ($px1 - $px0 > $limit || $py1 - $py0 > $limit)} {
      miss "$name: piece $row of a guide over $::guide_piece gcells on both sides is over $::guide_piece gcells a side"
    }
    dict lappend used $owner $row
  }
  set index 0
  foreach old [dict get $before $name] {
    lassign $old olayer ovia ox0 oy0 ox1 oy1
    set area [expr {wide($ox1 - $ox0) * ($oy1 - $oy0)}]
    set pieces [expr {[dict exists $used $index] ? [dict get $used $index] : {}}]
    if {$ox1 - $ox0 > $limit && $oy1 - $oy0 > $limit} {
      incr long
    } elseif {$pieces ne [list $old]} {
      miss "$name: guide $old within $::guide_piece gcells on a side changed to $pieces"
    }
    set sum 0
    foreach piece $pieces {
      lassign $piece - - px0 py0 px1 py1
      set sum [expr {$sum + wide($px1 - $px0) * ($py1 - $py0)}]
    }
    if {$sum != $area} { miss "$name: guide $old has pieces of [expr {$sum}] dbu2 for [expr {$area}]" }
    for {set i 0} {$i < [llength $pieces]} {incr i} {
      lassign [lindex $pieces $i] - - ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
        lassign [lindex $pieces $j] - - bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
          miss "$name: pieces [lindex $pieces $i] and [lindex $pieces $j] overlap"
        }
      }
    }
    incr index
  }
  puts "$name: [llength [dict get $before $name]] guides before, [llength $after] after"
}
if {$returned != $long} { miss "cut_guides returned $returned for $long long guides" }
if {$long != 5} { miss "the fixture made $long guides over $::guide_piece gcells on both sides, not 5" }

if {$misses} {
  puts "cut-guides check: $misses misses"
  exit 1
}
puts "cut-guides check: PASS, $long guides over $::guide_piece gcells on both sides cut, the strip and the short guide kept"
