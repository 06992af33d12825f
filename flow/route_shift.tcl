# Mode shift before the detailed route, on the repaired global route: the repairs of flow/shift_repair.tcl, so that
# the routed database needs no ECO route of its own for them. On r5 they ran as an ECO on the routed database, and
# its detailed route took an hour and two attempts (runs/eco_hold_r5.rst).
source flow/load.tcl
source flow/backend.tcl
source flow/shift_repair.tcl
load_corners 6_1_global.odb
set ::clock_tree_built 1
read_constraints flow/pmh_shift.sdc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
set_layer_adjustments
estimate_parasitics -global_routing
report_corners route_shift_start

set before [cell_places]
global_route -start_incremental

# the clock-pin buffers first, so that the hold repair sees the clock arrivals they give; the placement check
# sets up the legaliser's grid, without which insert_buffer stopped on a division by zero (signal 8)
check_placement -verbose
set clock_buffers [buffer_slow_clock_pins $::env(ROUTE_CLOCK_PIN_SLEW_PS) $::env(ECO_CLOCK_BUFFER) route]

hold_scan_inputs_only
estimate_parasitics -global_routing
puts "mode shift, scan inputs only, before repair:"
report_worst_slack -min -digits 1
repair_scan_input_hold $::env(SHIFT_HOLD_MARGIN_PS)

place_new_cells $before {400 100} $::env(FLOW_BUILD)/route_shift_placement.rpt
lassign [changed_cells $before] changed nets
puts "route shift: [llength $changed] cells new or changed, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/route_shift_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts "mode shift, scan inputs only, after repair:"
report_worst_slack -min -digits 1
report_corners route_shift

save_design 6_1_shift.odb
