# a bad netlist for scripts/scan_sim.py: one flop of chain 3 takes its scan input from the net that feeds its
# predecessor's, so the chain skips a flop and comes out one bit short, and the check must fail on it
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set chain 3
set position 100

# the scan input reached from a net through buffers and delay cells
proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $iterm
      }
      if {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set previous ""
for {set index 1} {$index <= $position} {incr index} {
  set scan_input [next_scan_input $net]
  if {$scan_input eq ""} {
    utl::error FLW 931 "chain $chain ends before flop $index"
  }
  if {$index == $position} {
    break
  }
  set previous $scan_input
  set net [[[$scan_input getInst] findITerm Q] getNet]
}

set skipped [$previous getInst]
set flop [$scan_input getInst]
$scan_input disconnect
$scan_input connect [$previous getNet]
puts "chain $chain: [$flop getName] now follows the flop ahead of [$skipped getName]"
source scripts/unique_names.tcl
write_verilog $::env(CASE_OUT)
