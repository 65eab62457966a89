read_db $::env(RESULTS_DIR)/6_final.odb

# cells without a signal pin: fill, decaps, taps and end caps
# The antenna diodes stay in the logical netlist, since the SPEF has nodes on their pins and a netlist without
# them leaves those nets' drivers partly annotated.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {^(POWER|GROUND)$}]
    if {[regexp {^(CORE|ENDCAP)} [$master getType]] && $signals eq ""} {
      lappend supply_only [$master getName]
    }
  }
}
puts "cells without a signal pin: $supply_only"

# netlists
write_verilog -remove_cells $supply_only $::env(VIEWS_DIR)/drm_demap.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/drm_demap_physical.v

# abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/drm_demap.lef

# def for the gds, without the flow's routing obstructions, which would be streamed as blockage shapes
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(VIEWS_WORK)/drm_demap.def
