# trial, run through the flow's run target on a copy of the route stage's work folder:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<copy> DESIGN_JSON=design.json \
#     NUM_CORES=<n> run RUN_SCRIPT=runs/trials/guide_workers.tcl RUN_LOG_NAME_STEM=<name> \
#     GUIDE_TRIAL=<whole|cut|own> GUIDE_TRIAL_EXTRA=<nets> GUIDE_TRIAL_PASSES=<passes>
# It asks whether a detailed router's guides-tiles pass on this design stops with "vector<bool>::_M_fill_insert"
# when a violation's net has a guide over the whole core, and whether the ECO stage's cut_guides (flow/detour.tcl)
# avoids that. The nets are those of the route stage's last violations (5_route_drc.rpt) and, so that some
# violations are left for the guides-tiles passes, up to GUIDE_TRIAL_EXTRA signal nets whose wires are removed.
# With GUIDE_TRIAL=whole each of them gets one guide over the core on Metal1 to Metal5, with cut the same guides are
# cut by cut_guides, and with own the nets keep the global router's guides. The detailed route then runs
# GUIDE_TRIAL_PASSES passes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/detail_route.tcl
source flow/detour.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set mode $::env(GUIDE_TRIAL)

# the route stage's violations' nets
set nets [dict create]
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs: (.*)$} $line -> srcs]} { continue }
  foreach src [split [string trim $srcs] " "] {
    if {[regexp {^net:(.*)$} $src -> name] && $name ni {VDD VSS}} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "trial: no net $name" }
      dict set nets [$net getName] $net
    }
  }
}
close $report
puts "trial: [dict size $nets] nets of the route stage's violations"

# more nets, with their wires removed: of the signal nets of 4 to 8 pins, in the database's order, one in fifty,
# up to GUIDE_TRIAL_EXTRA
set extra 0
set seen 0
foreach net [$block getNets] {
  if {$extra >= $::env(GUIDE_TRIAL_EXTRA)} { break }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} { continue }
  set pins [llength [$net getITerms]]
  if {$pins < 4 || $pins > 8} { continue }
  if {[pin_box $net] eq {}} { continue }
  if {[incr seen] % 50} { continue }
  odb::dbWire_destroy [$net getWire]
  dict set nets [$net getName] $net
  incr extra
}
puts "trial: $extra nets lose their wires"

set die [$block getCoreArea]
dict for {name net} $nets {
  if {$mode eq "own"} { continue }
  $net clearGuides
  foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 Metal5} {
    set rect [odb::Rect]
    $rect init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
    if {$layer eq "Metal1"} { $guide setIsConnectedToTerm 1 }
  }
}
puts "trial: mode $mode, [dict size $nets] nets"
if {$mode eq "cut"} { cut_guides $block }

set start [clock seconds]
set status [catch {detailed_route -output_drc $::env(REPORTS_DIR)/guide_trial_$mode.rpt -verbose 1 \
  -droute_end_iter $::env(GUIDE_TRIAL_PASSES)} message]
puts "trial: mode $mode, detailed route [expr {$status ? "stopped: $message" : "ended"}] after\
  [expr {[clock seconds] - $start}] s"
