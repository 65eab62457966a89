# global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
# The overflow is allowed so that the layout and sign-off runs end even where global routing cannot close; any
# overflow left stands as a miss in signoff/pending.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# flow/global_route_stage.tcl replaces the stock stage: the stock stage's last incremental route, after power
# recovery, fails on any overflow. The own stage repairs design and timing on the global route's parasitics and
# reroutes the touched nets; antennas are repaired after detailed routing.

# detailed route and fill cells
export PRE_DETAIL_ROUTE_TCL = flow/detail_route.tcl
# Detailed routing stops after its twelfth pass (iterations 0 to 11). A database that routes clean converges well
# before that. On one with global overflow (the channels' east-west demand) the first twelve passes took three to
# four minutes each, and the thirteenth over 40 minutes for 10% fewer violations; the violations that are left stand
# as a miss in signoff/pending. Antennas are repaired in the ECO stage (flow/eco.tcl), with one more detailed route,
# in place of the stock stage's up to five rounds of repair and a whole detailed route each.
export DETAILED_ROUTE_END_ITERATION = 11
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# IHP's decap cells break Metal1 rules beside some cells, so the rows are filled with plain fill cells only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
