# The clock tree's delay buffers share their names with their output nets, which Verilog forbids in one scope. Before
# a netlist is written for simulation, each instance whose name is also a net's gets "_cell", in the open database
# only.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "renamed $renamed instances"
