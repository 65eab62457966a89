# Timing ECO on the routed and filled database (5_3_fillcell.odb), written as 5_route.odb for the finishing stages.
# Parasitics come from extraction of the routed wires. Where setup or hold fails, a pin is over its slew or
# capacitance limit, or a net breaks an antenna rule, the fill cells are removed, slew, capacitance and timing are
# repaired, the new and resized cells are legalized with the others locked, the nets whose
# pins or cells changed lose their wires and are routed again, globally and in detail, antennas are repaired, and
# the rows are filled again. Without a miss the database passes unchanged.
#
# Extraction reorders the routed wires of a database (RCX's wire ordering joins a net's paths), and the detailed
# router's reader misreads some of the joined paths: where a path turns at a point that carries a wire extension it
# sees one segment from before the turn to after it, and stops with DRT-1010 "Unsupported non-orthogonal wire". So
# each extraction runs in a process of its own, this script with ECO_EXTRACT_DB set, on a copy of the database, and
# the database that is routed again keeps the wires as the router wrote them.
set eco_script [file normalize [info script]]
#
# The kit's extraction rules are nominal. As sign-off does, the slow corner gets their capacitance times 1.12 and the
# fast corner times 0.88, each from an extraction in a process of its own: adjust_rc scales from the factor that it
# applied last, so a second corner in one process got 0.88 / 1.12 of the nominal capacitance.
if {[info exists ::env(ECO_EXTRACT_DB)]} {
  read_db $::env(ECO_EXTRACT_DB)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $::env(ECO_EXTRACT_FACTOR) -gndc_factor $::env(ECO_EXTRACT_FACTOR)
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl

# A run that was stopped resumes after its last whole round, from the database and parasitics that the round saved,
# when the stage's inputs and thread count are those of the stopped run (ECO_RESUME_KEY).
set resume_state $::env(RESULTS_DIR)/eco_resume.txt
set resume {}
if {[file exists $resume_state]} {
  set file [open $resume_state]
  set saved [read -nonewline $file]
  close $file
  if {[lindex $saved 0] eq $::env(ECO_RESUME_KEY)} { set resume $saved }
  # A checkpoint of a run with other stage inputs is taken only where ECO_RESUME_FROM names its key: that run's
  # record must show that the change between the two runs leaves the rounds already run as they were.
  if {[env_var_exists_and_non_empty ECO_RESUME_FROM] && [lindex $saved 0] eq $::env(ECO_RESUME_FROM)} {
    set resume $saved
    puts "eco: checkpoint of the run with key $::env(ECO_RESUME_FROM) taken (ECO_RESUME_FROM)"
  }
}

# rounds of this run already started again after a router stop (request_restart)
set restart_requests $::env(RESULTS_DIR)/eco_restart.txt
set restarted_rounds {}
if {[file exists $restart_requests]} {
  set file [open $restart_requests]
  foreach line [split [read -nonewline $file] "\n"] {
    if {[lindex $line 0] eq $::env(ECO_RESUME_KEY)} { lappend restarted_rounds [lindex $line 1] }
  }
  close $file
}
if {$resume ne {} && [llength $restarted_rounds]} {
  puts "eco: round [lindex $restarted_rounds end] started again from the checkpoint after a router stop"
}

if {$resume ne {}} {
  load_design eco_resume.odb 5_1_grt.sdc
} else {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
}
source flow/detail_route.tcl
source flow/detour.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# instance and net names apart
# Where an instance bears a net's name, a SPEF node such as clkdelay_482:10 reads as an instance pin (STA-1652).
set clashes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[ord::get_db_block] findNet [$inst getName]] ne "NULL"} { incr clashes }
}
if {$clashes} {
  utl::error FLW 912 "$clashes instances share their names with nets"
}

proc extract {tag} {
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  set copy $::env(RESULTS_DIR)/eco_$tag.odb
  write_db $copy
  set ::env(ECO_EXTRACT_DB) $copy
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set ::env(ECO_EXTRACT_SPEF) $spef.$corner
    set ::env(ECO_EXTRACT_FACTOR) $factor
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
  }
  unset ::env(ECO_EXTRACT_DB) ::env(ECO_EXTRACT_SPEF) ::env(ECO_EXTRACT_FACTOR)
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $spef.$corner
  }
  puts "eco $tag: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns,\
    [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their\
    capacitance limit"
  report_tns

  # worst setup path of each round, for the run record
  report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins fanout} -format full_clock_expanded \
    -digits 3
}

# pins over their slew or capacitance limit, at any corner
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# each signal net's pins, sorted
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Delay cells in front of the pins whose hold checks repair_timing leaves failing (RSZ-0064). Each endpoint gets
# as many sg13g2_dlygate4sd3_1 (about 0.24 ns at the fast corner) as its slack and a 0.05 ns margin need, where its
# setup slack leaves 0.6 ns for each cell. Endpoints, slacks and the setup check come from the extracted parasitics.
proc mend_hold {round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set skipped 0
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins $name]
    set count [expr {int(ceil((0.05 - $slack) / 0.24))}]
    if {[get_property $pin slack_max] < 0.6 * $count} {
      puts "eco hold: $name left at [format %.3f $slack] ns, setup slack [format %.3f [get_property $pin slack_max]] ns"
      incr skipped
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set tag eco${round}_hold_$cells
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name $tag -net_name $tag \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr cells
    }
  }
  puts "eco hold: [llength $ends] endpoints below 0, $cells delay cells inserted, $skipped left for lack of setup slack"
}

# Clock pins over the slew bound at the slow corner, by net. Each net's late pins get a buffer of their own at
# their centroid. The first whole run at density 0.70 left a leaf net with two of its four flip-flops 270 um from
# the others, at 448 ps of clock slew at the typical corner.
proc slow_clock_pins {} {
  set late [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $late
}

proc mend_clock_slew {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {net pins} [slow_clock_pins] {
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / double([llength $pins]) / $dbu}]
    set y [expr {$sy / double([llength $pins]) / $dbu}]
    set tag clkeco${round}_$count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name $tag -net_name ${tag}_net -location [list $x $y]
    puts "eco clock: $net, [llength $pins] pins over [expr {$::env(ECO_CLOCK_SLEW) * 1000}] ps behind $tag"
    incr count
  }
  return $count
}

# Pins over their slew or capacitance limit at any corner, less ECO_ELECTRICAL_MARGIN of the limit, from the timer's
# report of its worst pins. The reroute of a round moves a net's extracted figures by several percent: in the final
# revision's first run, bank 5's A_DOUT[11] read 61.1, 57.8 and then 67.8 fF of wire after rounds 1, 2 and 3 against
# 64 fF, and store 2's A_ADDR[8], behind an sg13g2_buf_2, 102.4 and then 125.2 fF with an antenna diode, so that
# each ended the last round just over its limit without having been over it before. The electrical_misses count that
# decides whether a round runs at all stays on the limits themselves.
proc violating_pins {} {
  set file $::env(REPORTS_DIR)/eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set keep [expr {1.0 - $::env(ECO_ELECTRICAL_MARGIN)}]
  set pins {}
  set rows 0
  # the report lists each check's 5000 worst pins by slack; the last row of each must be outside the margin
  set last {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)$} $line]} { lappend last 0 }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> name limit value slack]} { continue }
    incr rows
    if {![string is double -strict $limit] || ![string is double -strict $value]} {
      error "eco: unparsed row of the electrical report: $line"
    }
    set within [expr {$value > $keep * $limit}]
    if {$within} { lappend pins $name }
    lset last end $within
  }
  if {[lsearch $last 1] >= 0} { error "eco: the 5000 worst pins of a check in $file are all within the margin" }
  if {$rows == 0 && [electrical_misses] > 0} {
    error "eco: [electrical_misses] pins over their limits, none read from $file"
  }
  return [lsort -unique $pins]
}

proc dont_use {name} {
  foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}] {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The next stronger cell of a standard cell's kind: the same name up to the drive suffix, not on the don't-use list.
proc stronger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} { return "" }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string first "${base}_" $name] != 0} { continue }
      set suffix [string range $name [string length "${base}_"] end]
      if {![string is digit -strict $suffix] || $suffix <= $drive || [dont_use $name]} { continue }
      if {$best eq "" || $suffix < $best_drive} { set best $candidate; set best_drive $suffix }
    }
  }
  return $best
}

# Drivers of the pins over their slew or capacitance limit. The repairs of repair_design read a net that an earlier
# round added on the wire-load model and bought sg13g2_buf_1 for wires that the reroute then made long: in the
# pocket run 50 pins over slew and 35 over capacitance were left, most of them behind such buffers and the rest
# behind weak flip-flops, delay cells and SRAM outputs. Here each driver is read on the extracted wires of its net: a
# standard cell is replaced by the next stronger cell of its kind, which keeps the net's pins and so its extracted
# parasitics; a driver without a stronger kind, or an SRAM output, gets an sg13g2_buf_8 beside its pin that takes over
# all of its loads. Passes repeat while a driver changes, at most six; clock nets are left to the clock tree.
set ::mend_count 0
proc mend_electrical {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set resized 0
  set buffered 0
  set left {}
  # a net buffered earlier in the round still reads its old extracted wire
  if {![info exists ::mend_round] || $::mend_round != $round} {
    set ::mend_round $round
    set ::mend_buffered [dict create]
  }
  for {set pass 1} {$pass <= 6} {incr pass} {
    set drivers [dict create]
    foreach name [violating_pins] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { continue }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} { continue }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} { continue }
      set clock 0
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$clock} { continue }
      dict set drivers [$net getName] $driver
    }
    if {[dict size $drivers] == 0} { break }
    set changed 0
    dict for {net_name driver} $drivers {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set stronger ""
      if {![$master isBlock]} { set stronger [stronger_master $master] }
      if {$stronger ne ""} {
        $inst swapMaster $stronger
        incr resized
        incr changed
        continue
      }
      # an SRAM output's net keeps its extracted wire on the timer after the buffer takes its loads, so a net is
      # buffered once
      if {[dict exists $::mend_buffered $net_name] || [string match "eco*_mend_*" [$inst getName]]} {
        lappend left $net_name
        continue
      }
      dict set ::mend_buffered $net_name 1
      set loads {}
      foreach load [[$driver getNet] getITerms] {
        if {$load eq $driver || ![$load isInputSignal]} { continue }
        lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
      if {[llength $loads] == 0} { lappend left $net_name; continue }
      set box [$driver getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set tag eco${round}_mend_[incr ::mend_count]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $tag -net_name $tag -location [list $x $y]
      incr buffered
      incr changed
    }
    puts "eco electrical pass $pass: [dict size $drivers] drivers behind pins over their limits, $changed changed"
    if {!$changed} { break }
  }
  puts "eco electrical: $resized drivers made stronger, $buffered buffers added, [llength [violating_pins]] pins over\
    their limits left on the timer's view ([llength [lsort -unique $left]] nets with no further step)"
}

# Clock skew over every sink of clk_core, SRAM clock pins included, is held at the slow corner to ECO_CLOCK_SKEW (ns):
# an SRAM clock pin whose arrival is earlier than the latest flip-flop clock pin less that figure gets a buffer in
# front of it, at the pin, until it arrives late enough, at most three each. The SRAM branches were built 0.35 ns ahead
# of the registers at their pins (flow/post_cts.tcl) for hold at the SRAM inputs; this takes back part of that lead
# where the skew limit needs it, and the hold repair after it covers the SRAM inputs. In the pocket run the earliest
# SRAM clock pin, the fifo's read clock, came 0.70 ns before the latest flip-flop on extracted parasitics.
# The arrival property reads the timer without bringing it up to date (it stopped the process on a fresh one), so
# the worst slack is asked first.
proc clock_arrival {pin} {
  sta::worst_slack -max
  return [get_property $pin arrival_max_rise]
}

# With round 0 the pins are only counted.
proc mend_clock_skew {round} {
  set late -1e9
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
    set arrival [clock_arrival $pin]
    if {$arrival > $late} { set late $arrival; set late_pin [get_full_name $pin] }
  }
  set floor [expr {$late - $::env(ECO_CLOCK_SKEW)}]
  puts "eco skew: latest flip-flop clock pin $late_pin at [format %.3f $late] ns, SRAM clock pins held at or after\
    [format %.3f $floor] ns"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} { continue }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      set clocks {}
      foreach clock [get_property $pin clocks] { lappend clocks [get_property $clock name] }
      if {[lsearch -exact $clocks clk_core] < 0} { continue }
      set start [clock_arrival $pin]
      if {$round == 0} {
        if {$start < $floor} { incr count }
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      for {set i 0} {$i < 3 && [clock_arrival $pin] < $floor} {incr i} {
        set tag clkeco${round}_skew_$count
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name $tag -net_name ${tag}_net \
          -location [list $x $y]
        incr count
      }
      if {$i} {
        puts "eco skew: $name from [format %.3f $start] to [format %.3f [clock_arrival $pin]] ns behind $i buffers"
      }
    }
  }
  return $count
}

# The nets whose wires the detailed router's reader would read as a segment that changes both coordinates
# (DRT-1010). The walk follows the reader's: a path ends at a path, via or end code, or where the next plain point
# turns; a segment begins at the last end when the path ended at a turn. Op codes of odb::dbWireDecoder: PATH 0,
# JUNCTION 1, SHORT 2, VWIRE 3, POINT 4, POINT_EXT 5, VIA 6, TECH_VIA 7, END_DECODE 12.
proc skew_nets {block} {
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} { continue }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set op [$decoder next]
    lassign {0 -1 -1 -1 -1 -1 -1 0} turn bx by ex ey nx ny skew
    while {$op != 12 && !$skew} {
      if {$turn} { set has_begin 1; set bx $ex; set by $ey } else { set has_begin 0; set bx -1; set by -1 }
      set has_end 0
      set turn 0
      while 1 {
        if {$op == 4 || $op == 5} {
          lassign [$decoder getPoint] x y
          if {!$has_begin} { set bx $x; set by $y; set has_begin 1 } else { set ex $x; set ey $y; set has_end 1 }
        } elseif {($op == 6 || $op == 7) && !$has_begin} {
          set bx $nx; set by $ny; set has_begin 1
        }
        set op [$decoder next]
        if {$op == 4 && $has_end} {
          lassign [$decoder getPoint] x y
          set turn [expr {($bx == $ex) != ($ex == $x)}]
        }
        if {$op <= 3 || $op == 6 || $op == 7 || $op == 12 || $turn} {
          if {$has_end} { set nx $ex; set ny $ey } else { set nx $bx; set ny $by }
          break
        }
      }
      if {$has_end && $bx != $ex && $by != $ey} { set skew 1 }
    }
    rename $decoder ""
    if {$skew} { lappend found $net }
  }
  return $found
}

# a clock net by its type, or by a clock pin among its pins
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Clock nets whose routed wire is a detour, as name -> {net length half_perimeter}
proc clock_detours {block} {
  set found [dict create]
  dict for {name entry} [detours $block] {
    if {[is_clock_net [lindex $entry 0]]} { dict set found $name $entry }
  }
  return $found
}

# Every clock net, rerouted or not, whose guides run far around its pins is guided over its pins' box. The global
# router rewrites the guides of more nets than those whose wires were removed (an antenna repair's nets, and nets
# that its incremental view marks as changed), and the detailed router follows a net's guides wherever it rips the
# net up.
proc guide_clock_detours {block label} {
  set step [gcell_step $block]
  set dbu [$block getDbUnitsPerMicron]
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![is_clock_net $net]} { continue }
    set length [guide_length $net]
    if {![is_detour $net $length]} { continue }
    box_guides $net $step
    puts "$label: [$net getName] guided over its pins' box, [format %.1f [expr {$length / double($dbu)}]] um of\
      guides for [format %.1f [expr {[half_perimeter [pin_box $net]] / double($dbu)}]] um of half perimeter"
    incr guided
  }
  puts "$label: $guided clock nets guided over their pins' box"
}

# Detailed routing on the routed database. The nets that its reader would misread lose their wires first (none,
# where the wires were never reordered). Should the reader still stop with DRT-1010, the nets it names lose their
# wires and the route starts again, at most 40 times.
#
# Any other stop is an exception from inside the router, such as "vector<bool>::_M_fill_insert" in a guides-tiles
# pass. By the router's source, such a pass makes a worker of the merged guide boxes at the violations, with no limit
# on its size, and a worker over most of the core overflows the router's count of its grid nodes, whatever the
# thread count (flow/detour.tcl, cut_guides). route_in_detail therefore cuts every guide box longer than 32 gcells on
# both sides into pieces before each route, and keeps strips whole; that bounds a worker made of one such box, not
# one merged from many strips (runs/clean_signoff_5dfe6a9.rst). Should the router still stop, the round is run
# again in a new process from the last whole round's checkpoint (request_restart, and the Makefile's loop): the
# global router there starts from the guides in the database, not from those that it kept in memory over the
# earlier rounds, so the round routes differently (runs/eco_router_stop.rst). A round that stops again after its
# restart ends the stage, and so does a stop in the first round, which has no checkpoint.
proc request_restart {message} {
  set round $::eco_round
  if {$round < 2} {
    error "eco: detailed routing stopped in round $round, which has no checkpoint to start again from: $message"
  }
  if {$round in $::restarted_rounds} {
    error "eco: detailed routing stopped again in round $round after its restart: $message"
  }
  set file [open $::restart_requests a]
  puts $file [list $::env(ECO_RESUME_KEY) $round $message]
  close $file
  error "eco: detailed routing stopped in round $round ($message), the stage starts again after round\
    [expr {$round - 1}]"
}

proc route_in_detail {args} {
  set block [ord::get_db_block]
  set skewed [skew_nets $block]
  foreach net $skewed { odb::dbWire_destroy [$net getWire] }
  puts "eco: [llength $skewed] nets whose wires the router's reader would misread lose them"
  cut_guides $block
  for {set try 1} {$try <= 40} {incr try} {
    set out ""
    if {![catch {tee -variable out [list detailed_route {*}$args]} message]} {
      return
    }
    set nets {}
    foreach line [split $out "\n"] {
      if {[regexp {^\[ERROR DRT-1010\] Unsupported non-orthogonal wire .* on net (\S+)$} $line -> name]} {
        lappend nets $name
      }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
      request_restart $message
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: try $try, [llength $nets] nets with non-orthogonal wires lose them, detailed routing again"
  }
  error "eco: detailed routing still stops after 40 tries"
}

# up to three antenna repairs, each with its detailed route: in the pocket run one repair left 4 of 31 nets
# repair_antennas also returns true when it finds no violation, and in release 1.2's base run that cost two more
# detailed routes of 16 passes each in round 3, so the check comes first, as in the mending stage. The repair routes
# its diodes' nets globally again, so the clock nets' guides are read before each detailed route. It runs with
# -allow_congestion, as the global route before it: otherwise the guides of a congested reroute are marked
# congested, and detailed routing refuses them (DRT-0352).
proc route_antennas {block label drt_args} {
  for {set try 1} {$try <= 3} {incr try} {
    if {[check_antennas] == 0} { break }
    repair_antennas -allow_congestion
    guide_clock_detours $block $label
    route_in_detail {*}$drt_args
  }
}

# Repairs read the extracted parasitics, and new nets get the Liberty's wire-load model until the next extraction
# (EST-0027). The estimator is never switched on: estimate_parasitics would replace the extracted parasitics of
# every net, and it would then queue each net that a later antenna diode or supply connection changes, so that the
# next round's first repair stopped with EST-0104.
if {$resume ne {}} {
  lassign $resume key rounds antennas ::mend_count
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_round$rounds.spef.$corner
  }
  puts "eco: resumed after round $rounds, setup [format %.3f [sta::worst_slack -max]] ns, hold\
    [format %.3f [sta::worst_slack -min]] ns, $antennas antenna violations"
} else {
  file delete $::env(RESULTS_DIR)/eco_resume.odb
  extract before
  set rounds 0
  set antennas [check_antennas]
  puts "eco before: $antennas antenna violations"
}
while {([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $antennas > 0 || [electrical_misses] > 0
        || [dict size [slow_clock_pins]] > 0 || [mend_clock_skew 0] > 0
        || [dict size [clock_detours [ord::get_db_block]]] > 0) && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  set ::eco_round $rounds
  remove_fillers

  # every instance's master and place, and every signal net's pins, before the repair
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [net_pins $block]

  # A clock net left far around its pins (from a stopped run's database) is routed again in this round, and the
  # skew step waits for the next round, since arrivals behind such a net are the detour's and not the tree's.
  set clock_late [clock_detours $block]
  dict for {name entry} $clock_late {
    puts "eco round $rounds: clock net $name is a detour, routed again in this round"
  }

  # antenna diodes off their nets during the repairs
  # The timer counts a diode as a load, so that a net of eight gates and a diode from an earlier round breaks the
  # Liberty's fanout limit of 8, and repair_design splits it with a small buffer that then drives the rerouted wire.
  # Sign-off counts a diode as capacitance only.
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} { continue }
    set iterm [$inst findITerm A]
    if {[$iterm getNet] eq "NULL"} { continue }
    lappend diodes [list $iterm [$iterm getNet]]
    $iterm disconnect
  }

  global_route -start_incremental

  # slew and capacitance first: the drivers on their extracted nets, then repair_design with a tenth in hand
  mend_electrical $rounds

  # Its new nets read as free wire until the next extraction, so repair_design buys sg13g2_buf_1 and _2 for long
  # wires. In the third round of the first run with these steps one such sg13g2_buf_1 left two bank write data pins
  # at 0.978 ns of slew against 0.595 ns, and none is allowed here.
  set small_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
  set_dont_use $small_buffers
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  unset_dont_use $small_buffers

  # setup by sizing alone, then clock slew and hold
  # A net whose pins change (a buffer, a swapped or cloned pin) falls back to the wire-load model (EST-0027), which
  # reads its wire as free, so repair then stops on slacks that the reroute does not keep. In the second round of
  # the density run one pin swap took the worst slack from -0.462 to +0.195 ns, and sign-off read -0.479 ns.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -repair_tns 100 -match_cell_footprint -verbose
  mend_clock_slew $rounds
  if {[dict size $clock_late] == 0} {
    mend_clock_skew $rounds
  } else {
    puts "eco round $rounds: skew step left to the next round, [dict size $clock_late] clock nets are detours"
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
  mend_hold $rounds
  mend_electrical $rounds
  foreach diode $diodes {
    lassign $diode iterm net
    $iterm connect $net
  }
  puts "eco round $rounds: [llength $diodes] antenna diodes off their nets during the repairs"

  # only new and resized cells move in legalization: the others are locked around it
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} { continue }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {600 300}
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # nets that are new, whose pins changed (a buffer added or removed), or that reach a new, moved or resized cell,
  # lose their wires
  set touched [dict create]
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name entry} $clock_late {
    dict set touched $name [lindex $entry 0]
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco round $rounds: [dict size $touched] nets rerouted"
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # A clock net whose guides run far around its pins is guided over its pins' box instead. In release 1.2's first
  # final run the first round put a buffer on one clock gate's pin of a stream leaf net, and the congested global
  # route sent the leaf net around: 0.80 pF of wire, so that its sinks' clocks came 1.7 ns late. The skew mending
  # then delayed every SRAM clock pin in each later round after a flip-flop whose clock only the route had delayed.
  # Signal nets keep their guides: with all 35 detoured nets of that round guided over their boxes, the detailed
  # route stayed at about 200 violations from its fifteenth pass on, against 4 with the detours.
  set step [gcell_step $block]
  set dbu [$block getDbUnitsPerMicron]
  guide_clock_detours $block "eco round $rounds"

  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  route_in_detail {*}$drt_args
  route_antennas $block "eco round $rounds" $drt_args

  # A clock net that the route still leaves far around its pins loses its wire and is routed again over its pins'
  # box, within the round, so that no round's timing repair reads a clock that only the route made late. In the
  # third final run of release 1.2 the leaf net that the first round had guided so came back from the second
  # round's route at 4,949 um for 570 um of half perimeter (the guides were checked only on the nets that the round
  # had rerouted, and this one was not among them), and issued[0]'s clock read 4.709 ns against 2.838 ns after the
  # first round.
  for {set try 1} {$try <= 2} {incr try} {
    set late [clock_detours $block]
    if {[dict size $late] == 0} { break }
    dict for {name entry} $late {
      lassign $entry net length half
      odb::dbWire_destroy [$net getWire]
      box_guides $net $step
      puts "eco round $rounds: clock net $name routed again over its pins' box, [format %.1f [expr {$length / double($dbu)}]]\
        um of wire for [format %.1f [expr {$half / double($dbu)}]] um of half perimeter"
    }
    route_in_detail {*}$drt_args
    route_antennas $block "eco round $rounds" $drt_args
  }
  set antennas [check_antennas]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract round$rounds

  # the round's database and state, for a resume
  write_db $::env(RESULTS_DIR)/eco_resume.odb
  set file [open $resume_state w]
  puts $file [list $::env(ECO_RESUME_KEY) $rounds $antennas $::mend_count]
  close $file
  set detoured [detours $block]
  puts "eco round $rounds: [dict size $detoured] detoured nets after the route"
  dict for {name entry} $detoured {
    lassign $entry net length half
    puts "eco round $rounds: detour $name, [format %.1f [expr {$length / double($dbu)}]] um of wire for\
      [format %.1f [expr {$half / double($dbu)}]] um of half perimeter"
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
file delete $resume_state $::env(RESULTS_DIR)/eco_resume.odb $restart_requests
