foreach lib $::env(SRAM_LEAD_LIBS) {
  read_liberty $lib
}
read_db $::env(SRAM_LEAD_DB)
read_spef $::env(SRAM_LEAD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc emit {args} {
  puts [join [concat sram_lead $args] \t]
}

proc format_ns {time} {
  return [format %.3f $time]
}

# cells that pass a signal on unchanged between a register and a macro pin
proc passes {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                [string match sg13g2_dlygate* $name]}]
}

proc clock_iterm {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  return ""
}

# clock pins of the registers that drive a macro input, or take a macro output, through buffers and delay cells,
# and the delay cells on the way
proc port_registers {macro iterms} {
  set found [dict create]
  set delays [dict create]
  foreach iterm $iterms {
    set upstream [$iterm isInputSignal]
    set pending [list [$iterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
      dict set seen [$net getId] 1
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $macro} { continue }
        if {$upstream ? ![$other isOutputSignal] : ![$other isInputSignal]} { continue }
        if {[passes $inst]} {
          if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { dict set delays [$inst getName] 1 }
          foreach next [$inst getITerms] {
            if {$upstream ? [$next isInputSignal] : [$next isOutputSignal]} { lappend pending [$next getNet] }
          }
          continue
        }
        set clock [clock_iterm $inst]
        if {$clock ne ""} { dict set found [$inst getName] "[$inst getName]/[[$clock getMTerm] getName]" }
      }
    }
  }
  return [list [dict values $found] [dict size $delays]]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_property $clock name] }
  return $names
}

# worst path to or through a set of pins
proc worst_path {side kind pins} {
  if {![llength $pins]} { return {} }
  set paths [find_timing_paths -path_delay $side -$kind $pins -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# unannotated drivers with a load
# The tree builder's dummy loads and the outputs of write-only macro ports drive nothing, and have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} { continue }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} { incr unannotated; emit unannotated $name; break }
  }
}
emit annotation $unannotated

emit worst setup [format_ns [sta::worst_slack -max]]
emit worst hold [format_ns [sta::worst_slack -min]]

# latest flip-flop clock pin of clk_core, which the ECO stage's skew rule counts from
set latest ""
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
}
emit latest clk_core [format_ns $latest] $latest_pin

# buffers that the ECO stage put in front of a macro clock pin
proc skew_buffers {iterm} {
  set count 0
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkeco*_skew_* [[$driver getInst] getName]]} { return $count }
    incr count
    set iterm [[$driver getInst] findITerm A]
  }
}

set classes {address {ADDR} data {DIN} mask {BM} enable {MEN WEN REN} read {DOUT}}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
emit macros [llength $macros]

foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  foreach port {A B} {
    set clock_term [$macro findITerm ${port}_CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} { continue }
    set clock_pin [sta::find_pin $name/${port}_CLK]
    set clocks [clock_names $clock_pin]
    if {[llength $clocks] != 1} {
      emit fault $name/${port}_CLK "[llength $clocks] clocks"
      continue
    }
    set clock [lindex $clocks 0]

    # pins of the port by class, without the bist pins and the constant ones
    set by_class [dict create]
    set signal_iterms {}
    foreach iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match ${port}_* $pin_name] || [string match ${port}_BIST* $pin_name]} { continue }
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
      set pin [sta::find_pin $name/$pin_name]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} { continue }
      dict for {class stems} $classes {
        foreach stem $stems {
          if {[regexp "^${port}_${stem}(\\\[|$)" $pin_name]} {
            dict lappend by_class $class $pin
            lappend signal_iterms $iterm
          }
        }
      }
    }

    # lead of the clock pin against the registers at the port's pins
    set arrivals {}
    lassign [port_registers $macro $signal_iterms] registers delays
    foreach register $registers {
      set pin [sta::find_pin $register]
      if {[lsearch -exact [clock_names $pin] $clock] < 0} { continue }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![llength $arrivals]} {
      emit fault $name/${port}_CLK "no register of $clock at its pins"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    emit lead $name $port $master $clock [format_ns $arrival] [format_ns $mean] \
      [format_ns [tcl::mathfunc::min {*}$arrivals]] [format_ns [tcl::mathfunc::max {*}$arrivals]] [llength $arrivals] \
      [format_ns [expr {$mean - $arrival}]] [skew_buffers $clock_term] $delays

    dict for {class pins} $by_class {
      set kind [expr {$class eq "read" ? "through" : "to"}]
      foreach {side check} {max setup min hold} {
        set worst [worst_path $side $kind $pins]
        if {![llength $worst]} {
          emit fault $name/$port "no $check path $kind its $class pins"
          continue
        }
        lassign $worst slack start end
        emit path $name $port $class $check [llength $pins] [format_ns $slack] $start $end
      }
    }
  }
}
emit end
