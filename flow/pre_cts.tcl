set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::light_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::light_domains {running control}

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# a buffer that takes the given loads off their net onto a net named after it
proc clock_buffer {name input loads x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} { set master $::clock_buffer_master }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads { $iterm connect $output }
  if {$input ne ""} { [$buffer findITerm A] connect $input }
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc region_of {iterm} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$::clock_core xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$::clock_core yMin]}]
  return "[expr {$x / $::clock_region}]_[expr {$y / $::clock_region}]"
}

# root clock gates
set core_net [[$block findBTerm clk_core] getNet]
set root_gates {}
foreach iterm [load_pins $core_net] {
  set inst [$iterm getInst]
  if {[is_gate $inst] && [string match u_cg_* [$inst getName]]} { lappend root_gates $inst }
}
if {![llength $root_gates]} {
  utl::error FLW 910 "no root clock gate found on clk_core"
}

# sram clock pins off the tree
# The tree builder would balance the SRAMs with the registers. Their clock pins are taken off here, and
# flow/post_cts.tcl gives each one a branch that arrives ahead of the registers beside the macro.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# hub
# The hub sits at the height of the middle of the registers, in the column that no macro crosses, so that
# every spoke runs up or down the spine and then along a pin channel.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_gate $inst]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend registers $iterm }
  }
}
lassign [center $registers] middle_x hub_y

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box xMax] + 10 * $dbu}]]
  }
}
set free_columns {}
set x [$core xMin]
foreach range [lsort -integer -index 0 $blocked] {
  lassign $range low high
  if {$low > $x} { lappend free_columns [list $x $low] }
  set x [expr {max($x, $high)}]
}
if {$x < [$core xMax]} { lappend free_columns [list $x [$core xMax]] }
set hub_x ""
foreach range $free_columns {
  lassign $range low high
  set near [expr {min(max($middle_x, $low + 20 * $dbu), $high - 20 * $dbu)}]
  if {$hub_x eq "" || abs($near - $middle_x) < abs($hub_x - $middle_x)} { set hub_x $near }
}
puts [format "clock hub at %.0f %.0f" [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}]]

# ungated branch and root gates at the hub
# Each root gate drives only a buffer beside it, because an sg13g2_slgcp_1 on a long wire lost 0.9 ns.
set ungated {}
foreach iterm [load_pins $core_net] {
  if {[lsearch -exact $root_gates [$iterm getInst]] < 0} { lappend ungated $iterm }
}
set hub_cells {}
set domains {}
if {[llength $ungated]} {
  set free [clock_buffer clkroot_free $core_net $ungated $hub_x $hub_y]
  lappend hub_cells $free
  lappend domains [[$free findITerm X] getNet]
}
foreach gate $root_gates {
  regsub {^u_cg_} [lindex [split [$gate getName] .] 0] {} name
  set gated [[$gate findITerm GCLK] getNet]
  set root [clock_buffer clkroot_$name $gated [load_pins $gated] $hub_x $hub_y]
  lappend hub_cells $gate $root
  lappend domains [[$root findITerm X] getNet]
}

# enable gates copied by region
# Synthesis gives one gate to each enable, and some of them clock registers across the whole die. Each
# region of a gate's registers gets its own copy of the gate, placed in the middle of them.
set ::clock_core $core
set ::clock_region [expr {450 * $dbu}]
set enable_gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [lsearch -exact $root_gates $inst] < 0} { lappend enable_gates $inst }
}
set copies 0
foreach gate $enable_gates {
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [load_pins $output] { dict lappend groups [region_of $iterm] $iterm }
  set first 1
  dict for {key loads} $groups {
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$key]
      foreach pin {CLK GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
      }
      set net [odb::dbNet_create $block [$output getName]_$key]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $loads { $iterm connect $net }
      lappend enable_gates $copy
      incr copies
    }
    lassign [center $loads] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "enable gate copies added: $copies"

# one buffer behind each small gate
# A gate with eight registers or fewer gets one buffer instead of a tree of two levels.
set skip_nets {}
foreach gate $enable_gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [load_pins $output]
  if {[llength $loads] > 8} { continue }
  lassign [$gate getLocation] x y
  set leaf [clock_buffer clkleaf_[$gate getName] $output $loads $x $y]
  lappend skip_nets [[$leaf findITerm X] getNet]
}

# regions and spokes
# Each domain's loads are grouped by region. A regional buffer drives the gates of its region and a
# direct buffer for the ungated registers, so that both become balanced groups. The regional buffer is fed
# by a chain of buffers from the hub, up or down the spine and then along the region's row.
set spoke_spacing [expr {600 * $dbu}]
set ::clock_groups {}
set ::domain_regions {}
set spokes {}
foreach domain $domains {
  set groups {}
  foreach iterm [load_pins $domain] { dict lappend groups [region_of $iterm] $iterm }
  set root_name [[[$domain getFirstOutput] getInst] getName]
  regsub {^clkroot_} $root_name {} label

  # the running and control branches have few registers and are padded up to the latest region, so their
  # spokes and regional buffers are sg13g2_buf_8, whose longer delay takes the place of balancing buffers
  set master [expr {$label in $::light_domains ? $::light_buffer_master : $::clock_buffer_master}]

  set feeds {}
  if {[dict size $groups] <= 8} {
    foreach key [dict keys $groups] { lappend feeds $domain }
  } else {
    set fans [expr {int(ceil([dict size $groups] / 7.0))}]
    for {set f 0} {$f < $fans} {incr f} {
      set fan [clock_buffer clkfan_${label}_$f $domain {} $hub_x [expr {$hub_y - 20 * $dbu}] $master]
      lappend spokes $fan
      lappend skip_nets [[$fan findITerm X] getNet]
      for {set i 0} {$i < 7} {incr i} { lappend feeds [[$fan findITerm X] getNet] }
    }
  }
  lappend skip_nets $domain

  set index 0
  dict for {key loads} $groups {
    set name ${label}_$key
    set gated {}
    set plain {}
    foreach iterm $loads {
      if {[is_gate [$iterm getInst]]} { lappend gated $iterm } else { lappend plain $iterm }
    }
    lassign [center $loads] x y
    set region [clock_buffer clkregion_$name "" $loads $x $y $master]
    set region_net [[$region findITerm X] getNet]
    set heads {}
    foreach iterm $gated { lappend heads "[[$iterm getInst] getName]/CLK" }
    if {[llength $gated] && [llength $plain]} {
      lassign [center $plain] px py
      set direct [clock_buffer clkdirect_$name $region_net $plain $px $py $master]
      lappend heads "[$direct getName]/A"
      if {[llength $plain] <= 8} { lappend skip_nets [[$direct findITerm X] getNet] }
    }
    if {![llength $gated]} { lappend heads "[$region getName]/A" }
    if {[llength [load_pins $region_net]] <= 8} { lappend skip_nets $region_net }
    dict set ::clock_groups [$region getName] $heads
    dict lappend ::domain_regions $root_name [$region getName]

    set vertical [expr {abs($y - $hub_y)}]
    set length [expr {$vertical + abs($x - $hub_x)}]
    set count [expr {max(1, int(ceil($length / double($spoke_spacing))))}]
    set input [lindex $feeds $index]
    incr index
    for {set i 0} {$i < $count} {incr i} {
      set along [expr {$length * $i / $count}]
      if {$along <= $vertical} {
        set sx $hub_x
        set sy [expr {$hub_y + ($y > $hub_y ? 1 : -1) * $along}]
      } else {
        set sx [expr {$hub_x + ($x > $hub_x ? 1 : -1) * ($along - $vertical)}]
        set sy $y
      }
      set link [clock_buffer clkspoke_${name}_$i $input {} $sx $sy $master]
      lappend spokes $link
      set input [[$link findITerm X] getNet]
    }
    [$region findITerm A] connect $input
  }
}
puts "[dict size $::clock_groups] regions, [llength $spokes] spoke buffers"

# clk_fe registers behind a buffer of their own, to balance against its gates
set fe_net [[$block findBTerm clk_fe] getNet]
set heads {}
set plain {}
foreach iterm [load_pins $fe_net] {
  if {[is_gate [$iterm getInst]]} {
    lappend heads "[[$iterm getInst] getName]/CLK"
  } else {
    lappend plain $iterm
  }
}
lassign [center $plain] x y
set direct [clock_buffer clkdirect_clk_fe $fe_net $plain $x $y]
lappend heads "[$direct getName]/A"
dict set ::clock_groups clk_fe $heads

# trunk from the clock pin down to the hub
set trunk_spacing [expr {400 * $dbu}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core yMax] - 5 * $dbu}]
set vertical [expr {abs($pin_y - $hub_y)}]
set length [expr {$vertical + abs($pin_x - $hub_x)}]
set count [expr {int(ceil($length / double($trunk_spacing)))}]
set driven $core_net
set trunk {}
for {set i 0} {$i < $count} {incr i} {
  set along [expr {$length * $i / $count}]
  if {$along <= $vertical} {
    set x $pin_x
    set y [expr {$pin_y - $along}]
  } else {
    set x [expr {$pin_x + ($hub_x > $pin_x ? 1 : -1) * ($along - $vertical)}]
    set y $hub_y
  }
  set link [clock_buffer clktrunk_$i $driven [load_pins $driven] $x $y]
  lappend trunk $link
  set driven [[$link findITerm X] getNet]
}
lappend skip_nets $driven

# hub cells held in place
# The tree builder moves clock gates to the middle of their loads unless they are fixed, so the hub cells
# are set FIRM until flow/post_cts.tcl has finished the tree.
set x0 [expr {$hub_x - 40 * $dbu}]
set i 0
foreach inst $hub_cells {
  $inst setLocation [expr {$x0 + ($i / 2) * 14 * $dbu}] [expr {$hub_y + ($i % 2) * 4 * $dbu}]
  $inst setPlacementStatus PLACED
  incr i
}
detailed_placement
set ::hub_cells [concat $trunk $hub_cells]
foreach inst $::hub_cells { $inst setPlacementStatus FIRM }

# tree builder below the regional buffers only
set names {}
foreach net $skip_nets { lappend names [$net getName] }
set_cts_config -skip_nets $names
