set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
estimate_parasitics -placement

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [clock_arrival $iterm]}] }
  return [expr {$sum / [llength $iterms]}]
}

# register and macro clock pins below a net, through buffers and gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [string match sg13g2_*lgcp_* $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[clock_sinks [$output getNet]] }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend found $iterm
    }
  }
  return $found
}

# nets of a tree below a net, through buffers and delay cells only
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name])} { continue }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend nets {*}[tree_nets $output] }
  }
  return $nets
}

# registers joined to a macro's data pins through buffers only
proc neighbour_clock_pins {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {CLOCK POWER GROUND}} { continue }
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getId]]} { continue }
      dict set seen [$net getId] 1
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {$inst eq $macro || [$master isBlock]} { continue }
        if {[string match sg13g2_buf_* [$master getName]]} {
          if {[$iterm isOutputSignal] && [$other isInputSignal]} { lappend pending [[$inst findITerm X] getNet] }
          if {[$iterm isInputSignal] && [$other isOutputSignal]} { lappend pending [[$inst findITerm A] getNet] }
          continue
        }
        if {[string match sg13g2_*lgcp_* [$master getName]]} { continue }
        if {!(([$iterm isOutputSignal] && [$other isInputSignal]) || ([$iterm isInputSignal] && [$other isOutputSignal]))} { continue }
        foreach pin [$inst getITerms] {
          if {[[$pin getMTerm] getSigType] eq "CLOCK"} { dict set found [$inst getName] $pin }
        }
      }
    }
  }
  return [dict values $found]
}

# fanout split
# The tree builder drives up to 32 buffers from the root of some trees, against the fanout limit of 8.
# Such nets are split behind buffers, eight loads to a buffer, before the tree is balanced.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] <= 8} { continue }
  set loads [lsort -integer -index 1 $loads]
  set parts [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set buffer [odb::dbInst_create $block $::clock_buffer_master clksplit_$splits]
    set output [odb::dbNet_create $block clksplit_${splits}_net]
    $output setSigType CLOCK
    incr splits
    set sum_x 0
    set sum_y 0
    set members [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    foreach load $members {
      lassign $load iterm x y
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "fanout split buffers: $splits"
estimate_parasitics -placement

# delay buffers
# Latency is balanced with buffers placed in front of a pin: a group head (a gate or direct buffer), a
# regional buffer, or a domain's root buffer. The tree builder's own balancer is off, because it pads
# every branch to the mean of the latest group across the whole clock. sg13g2_buf_8 is used for its delay
# of about 0.105 ns in a chain, close to that of the tree's own buffers, at half their area.
set ::delay_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::delay_step 0.105
set ::pads {}
set ::pad_serial 0

proc pad_count {pin} {
  return [expr {[dict exists $::pads $pin] ? [llength [dict get $::pads $pin]] : 0}]
}

proc set_pads {pin count} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name mterm
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $mterm]
  set have [pad_count $pin]
  lassign [$inst getLocation] x y
  while {$have < $count} {
    set input [$iterm getNet]
    set delay [odb::dbInst_create $block $::delay_master clkdelay_$::pad_serial]
    set net [odb::dbNet_create $block clkdelay_${::pad_serial}_net]
    incr ::pad_serial
    $net setSigType CLOCK
    $iterm connect $net
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    dict lappend ::pads $pin [$delay getName]
    incr have
  }
  while {$have > $count} {
    set last [$block findInst [lindex [dict get $::pads $pin] end]]
    set upstream [[$last findITerm A] getNet]
    set own [[$last findITerm X] getNet]
    foreach other [$last getITerms] { $other disconnect }
    $iterm connect $upstream
    odb::dbInst_destroy $last
    odb::dbNet_destroy $own
    dict set ::pads $pin [lrange [dict get $::pads $pin] 0 end-1]
    incr have -1
  }
}

# low-power pads
# The running branch's balancing buffers switch while the block is idle, and the control branch's whenever a
# frame arrives. After the first round each pair of their pads ahead of the last one becomes one
# sg13g2_dlygate4sd1_1, which has about the pair's delay at a sixth of its power. The last pad stays, so that the
# head keeps a strong driver and the later rounds add or take buffers there. Merged on every branch, the tree
# lost 0.07 ns of insertion margin and 0.09 ns of skew margin on this placement.
set ::slow_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]

proc merge_pads {domains} {
  set block [ord::get_db_block]
  set pins {}
  dict for {root regions} $::domain_regions {
    regsub {^clkroot_} $root {} label
    if {[lsearch -exact $domains $label] < 0} { continue }
    lappend pins $root/A
    foreach region $regions {
      lappend pins $region/A
      if {[dict exists $::clock_groups $region]} { lappend pins {*}[dict get $::clock_groups $region] }
    }
  }
  set merged 0
  dict for {pin names} $::pads {
    if {[lsearch -exact $pins $pin] < 0} { continue }
    set upstream [lrange $names 0 end-1]
    set kept {}
    for {set i 0} {$i + 1 < [llength $upstream]} {incr i 2} {
      set first [$block findInst [lindex $upstream $i]]
      set second [$block findInst [lindex $upstream [expr {$i + 1}]]]
      set own [[$second findITerm X] getNet]
      set loads {}
      foreach iterm [$own getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      foreach other [$second getITerms] { $other disconnect }
      foreach iterm $loads { $iterm connect [[$first findITerm X] getNet] }
      odb::dbInst_destroy $second
      odb::dbNet_destroy $own
      $first swapMaster $::slow_delay_master
      lappend kept [$first getName]
      incr merged
    }
    if {[llength $upstream] % 2} { lappend kept [lindex $upstream end] }
    dict set ::pads $pin [concat $kept [lrange $names end end]]
  }
  return $merged
}

proc steps {delay} {
  return [expr {int(floor($delay / $::delay_step + 0.5))}]
}

# registers of each group
set head_sinks {}
dict for {region heads} $::clock_groups {
  foreach head $heads {
    lassign [split $head /] inst_name
    set sinks {}
    foreach output [[$block findInst $inst_name] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet]] }
    }
    if {[llength $sinks]} { dict set head_sinks $head $sinks }
  }
}
set core_regions {}
dict for {root regions} $::domain_regions { lappend core_regions {*}$regions }

# balancing rounds
# The first round pads every group up to the latest group of its region, every region up to the latest
# region, and moves the part common to a whole domain in front of its root buffer. Later rounds correct
# against the first round's target, so that overshoot cannot ratchet the target up.
for {set round 0} {$round < 8} {incr round} {
  set group_means {}
  dict for {head sinks} $head_sinks { dict set group_means $head [mean_arrival $sinks] }
  set region_tops {}
  dict for {region heads} $::clock_groups {
    set top ""
    foreach head $heads {
      if {[dict exists $group_means $head] && ($top eq "" || [dict get $group_means $head] > $top)} {
        set top [dict get $group_means $head]
      }
    }
    if {$top ne ""} { dict set region_tops $region $top }
  }
  if {$round == 0} {
    set first_tops $region_tops
    set target ""
    foreach region $core_regions {
      if {[dict exists $region_tops $region] && ($target eq "" || [dict get $region_tops $region] > $target)} {
        set target [dict get $region_tops $region]
      }
    }
  }
  set changes 0

  if {$round == 0} {
    dict for {region heads} $::clock_groups {
      if {![dict exists $region_tops $region] || [llength $heads] == 1} { continue }
      foreach head $heads {
        if {![dict exists $group_means $head]} { continue }
        set count [expr {max(0, [steps [expr {[dict get $region_tops $region] - [dict get $group_means $head]}]])}]
        if {$count != [pad_count $head]} { set_pads $head $count; incr changes }
      }
    }
    set region_counts {}
    foreach region $core_regions {
      if {[dict exists $region_tops $region]} {
        dict set region_counts $region [expr {max(0, [steps [expr {$target - [dict get $region_tops $region]}]])}]
      }
    }
    dict for {root regions} $::domain_regions {
      set common ""
      foreach region $regions {
        if {[dict exists $region_counts $region] && ($common eq "" || [dict get $region_counts $region] < $common)} {
          set common [dict get $region_counts $region]
        }
      }
      if {$common eq "" || $common == 0} { continue }
      set_pads $root/A $common
      incr changes
      foreach region $regions {
        if {[dict exists $region_counts $region]} { dict incr region_counts $region [expr {-$common}] }
      }
    }
    dict for {region count} $region_counts {
      set pin $region/A
      if {$count != [pad_count $pin]} { set_pads $pin $count; incr changes }
    }
  } else {
    dict for {region heads} $::clock_groups {
      set core_region [expr {[lsearch -exact $core_regions $region] >= 0}]
      if {!$core_region && ![dict exists $first_tops $region]} { continue }
      set reference [expr {$core_region ? $target : [dict get $first_tops $region]}]
      set errors {}
      foreach head $heads {
        if {[dict exists $group_means $head]} { dict set errors $head [expr {[dict get $group_means $head] - $reference}] }
      }
      if {![dict size $errors]} { continue }

      # a region whose latest group is late gives up region pads first
      set shift 0
      if {$core_region} {
        set pin $region/A
        set have [pad_count $pin]
        set shift [steps [tcl::mathfunc::max {*}[dict values $errors]]]
        set count [expr {max(0, $have - $shift)}]
        set shift [expr {$have - $count}]
        if {$count != $have} { set_pads $pin $count; incr changes }
      }
      dict for {head error} $errors {
        set have [pad_count $head]
        set count [expr {max(0, $have - [steps [expr {$error - $shift * $::delay_step}]])}]
        if {$count != $have} { set_pads $head $count; incr changes }
      }
    }
  }

  if {$round == 0} {
    puts "delay buffer pairs merged into delay cells: [merge_pads {running control}]"
  }

  set total 0
  dict for {pin names} $::pads { incr total [llength $names] }
  puts [format "balance round %d: target %.3f ns, %d changes, %d delay buffers" $round $target $changes $total]
  if {!$changes} { break }
  detailed_placement
  estimate_parasitics -placement
}

# sram branches
# Each SRAM clock pin gets a chain of buffers from the tap of its own domain that best meets 0.35 ns ahead
# of the mean of the registers at its pins. The SRAM inputs need about 1 ns of hold, and the early clock
# covers part of it. The chain runs from the tap to the pin's channel and along it, with a buffer at most
# every 400 um. Branches outside 0.3 to 0.4 ns are rebuilt from the measured error.
set ::lead 0.35
set ::branch_spacing 400.0
set ::tap_use {}

proc branch_delay {length count} {
  set segment [expr {$length / ($count + 1.0)}]
  return [expr {($count + 1) * (0.115 + 1.8e-7 * $segment * $segment + 8.3e-5 * $segment)}]
}

proc choose_tap {plan shift} {
  lassign $plan inst_name pin pin_x pin_y lane_y mean taps
  set target [expr {$mean - $::lead + $shift}]
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival fanout
    set extra [expr {[dict exists $::tap_use [$net getId]] ? [dict get $::tap_use [$net getId]] : 0}]
    if {$fanout + $extra > 8} { continue }
    set length [expr {(abs($x - $pin_x) + abs($y - $lane_y)) / double($::dbu)}]
    set least [expr {max(0, int(ceil($length / $::branch_spacing)) - 1)}]
    for {set count $least} {$count <= $least + 6} {incr count} {
      set estimate [expr {$arrival + [branch_delay $length $count]}]
      set cost [expr {abs($estimate - $target) + 0.0001 * $length + 0.01 * $count}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $x $y $count $estimate $target] }
    }
  }
  return $best
}

proc build_branch {index plan choice} {
  set block [ord::get_db_block]
  lassign $plan inst_name pin pin_x pin_y lane_y
  lassign $choice cost net x y count estimate target
  dict incr ::tap_use [$net getId]
  set length [expr {abs($x - $pin_x) + abs($y - $lane_y)}]
  set vertical [expr {abs($y - $lane_y)}]
  set input $net
  set names {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    if {$along <= $vertical} {
      set bx $x
      set by [expr {$y + ($lane_y > $y ? 1 : -1) * $along}]
    } else {
      set bx [expr {$x + ($pin_x > $x ? 1 : -1) * ($along - $vertical)}]
      set by $lane_y
    }
    set name clksram_${index}_$i
    set buffer [odb::dbInst_create $block $::clock_buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($bx)}] [expr {int($by)}]
    $buffer setPlacementStatus PLACED
    set input $output
    lappend names $name
  }
  [[$block findInst $inst_name] findITerm $pin] connect $input
  return $names
}

proc remove_branch {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# targets and taps, all read before the first edit
set plans {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin]
  set root [$block findNet $net_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])} {
    set lane_y [expr {$pin_y - 12 * $::dbu}]
  } else {
    set lane_y [expr {$pin_y + 12 * $::dbu}]
  }
  set clock [get_name [lindex [get_property [pin_of [lindex [clock_sinks $root] 0]] clocks] 0]]
  set arrivals {}
  foreach neighbour [neighbour_clock_pins $macro] {
    set clocks [get_property [pin_of $neighbour] clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock} { lappend arrivals [clock_arrival $neighbour] }
  }
  if {![llength $arrivals]} {
    utl::error FLW 911 "no register of $clock found beside $inst_name/$pin"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set taps {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }

    # a delay cell is too weak to take a branch
    if {[string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} { continue }
    set box [$driver getBBox]
    lappend taps [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [get_property [pin_of $driver] arrival_max_rise] [llength [$net getITerms]]]
  }
  lappend plans [list $inst_name $pin $pin_x $pin_y $lane_y $mean $taps]
}

set branches {}
set index 0
foreach plan $plans {
  set choice [choose_tap $plan 0.0]
  lappend branches [list $plan $choice [build_branch $index $plan $choice] 0.0]
  incr index
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 8} {incr round} {
  set redo {}
  set kept {}
  foreach branch $branches {
    lassign $branch plan choice names shift
    lassign $plan inst_name pin pin_x pin_y lane_y mean
    set ahead [expr {$mean - [get_property [sta::find_pin $inst_name/$pin] arrival_max_rise]}]
    if {$ahead < 0.3 || $ahead > 0.4} {
      lappend redo [list $plan $choice $names [expr {$shift + $ahead - $::lead}]]
    } else {
      lappend kept $branch
    }
  }
  if {![llength $redo] || $round == 5} { break }
  set branches $kept
  foreach branch $redo {
    lassign $branch plan choice names shift
    lassign $plan inst_name pin
    [[$block findInst $inst_name] findITerm $pin] disconnect
    remove_branch $names
    dict incr ::tap_use [[lindex $choice 1] getId] -1
    set choice [choose_tap $plan $shift]
    lappend branches [list $plan $choice [build_branch $index $plan $choice] $shift]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}

foreach branch $branches {
  lassign [lindex $branch 0] inst_name pin pin_x pin_y lane_y mean
  set ahead [expr {$mean - [get_property [sta::find_pin $inst_name/$pin] arrival_max_rise]}]
  puts [format "sram clock %s/%s %.3f ns ahead of its registers" $inst_name $pin $ahead]
}

foreach inst $::hub_cells { $inst setPlacementStatus PLACED }

# port budgets count from the built tree's mean arrival, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# timing repair on the built tree
# hold buffers at the fifo's write side crowd the inner channel, so they may move further than the placer's default
repair_timing_helper
detailed_placement -max_displacement {600 300}
global_connect
