source flow/load.tcl
source flow/backend.tcl
# the router's memory follows the design (about 36 GB here), and its peak rises a little with the threads, so the
# thread count is DETAIL_ROUTE_THREADS and nothing else may run beside it on a 48 GB machine (runs/route_r3.rst)
set_thread_count $::env(DETAIL_ROUTE_THREADS)
load_corners 6_1_shift.odb
set ::clock_tree_built 1
read_constraints flow/pmh_func.sdc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
estimate_parasitics -global_routing
report_corners route_detail_start

# detailed routing takes most of the run: start it only close to timing closure
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup < $::env(ROUTE_SETUP_LIMIT_PS) || $hold < $::env(ROUTE_HOLD_LIMIT_PS)} {
  error "after global route, setup slack $setup ps and hold slack $hold ps against limits of\
    $::env(ROUTE_SETUP_LIMIT_PS) and $::env(ROUTE_HOLD_LIMIT_PS) ps"
}
# ASAP7 has no antenna rules, so both find nothing; they stay for a kit that has them
check_antennas
repair_antennas -iterations 3

# one detailed route from the global route to the end: a second call starts again at the router's iteration 0
# and redid 72 minutes of work on r3's draft (runs/route_r3.rst)
detailed_route -output_drc $::env(FLOW_BUILD)/route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_END_ITER) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
# a restart point for an ECO on the routed database, written before the check
write_db $::env(FLOW_BUILD)/6_2_detail.odb
if {$violations > $::env(ROUTE_MAX_VIOLATIONS)} {
  error "detailed route left $violations violations (limit ROUTE_MAX_VIOLATIONS $::env(ROUTE_MAX_VIOLATIONS)), listed in route_drc.rpt"
}

# fill every row, keeping the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the database and the DEF go out before any extraction, which would drop the router's patches
write_def $::env(FLOW_BUILD)/6_route.def
report_design_area
save_design 6_route.odb
