# a bad netlist for scripts/reset_sim.py: the register behind status_error loses its reset, its reset pin tied high
# like that of a datapath register, so status_error stays unknown after reset and the check must fail on it
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set port status_error

# the flop behind the port, through the output buffers
set net [[$block findBTerm $port] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 932 "[$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst findITerm RESET_B] ne "NULL"} {
    break
  }
  if {![string match sg13g2_buf_* $master]} {
    utl::error FLW 933 "$port is driven through $master [$inst getName]"
  }
  set net [[$inst findITerm A] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] reset_missing_tie]
set tied [odb::dbNet_create $block reset_missing_tied]
[$tie findITerm L_HI] connect $tied
[$inst findITerm RESET_B] disconnect
[$inst findITerm RESET_B] connect $tied
puts "$port: [$inst getName] has its reset pin tied high"
source scripts/unique_names.tcl
write_verilog $::env(CASE_OUT)
