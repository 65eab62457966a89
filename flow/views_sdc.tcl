set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typ [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIB_FILES)]] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/drm_demap_$corner.spef

# The port delays count from the register nearest the mean clock arrival, which differs between corners, so each
# corner gets its own SDC, written in a session with only that corner loaded, as sign-off chooses it.
set clock_tree_built 1
source constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/drm_demap_${mode}_$corner.sdc
