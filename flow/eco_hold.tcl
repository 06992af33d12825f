# ECO on the routed database, in two scripts: this one changes and places cells, eco_hold_route.tcl routes them.
# It applies the repairs of flow/shift_repair.tcl (hold of mode shift on the scan inputs' paths, a leaf buffer for
# each register clock pin over its slew) to a routed database, for a miss that the same repairs before the detailed
# route (route_shift.tcl) left. Every other cell is locked while the new ones are placed. The wires of each net that
# touches a new or changed cell are taken off here, and the global route gives them new guides.
source flow/load.tcl
source flow/backend.tcl
source flow/shift_repair.tcl
load_corners 6_eco.odb
set ::clock_tree_built 1
read_constraints flow/pmh_shift.sdc
# a clock gate whose SE is held at 1 passes no edge in OpenSTA, so with scan_en held the registers behind the gates
# are untimed here while sign-off times them (r6: scan_in[5] into u_context.load_limit[20], -14.5 ps at FF);
# this session repairs the scan inputs' paths only, so the case is dropped
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
set_layer_adjustments

# timed on the routed wires as the threshold ECO extracted them (eco.spef): the threshold swaps moved no
# wire, and an extraction in this session would drop the router's patches from the database it writes
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/eco.spef
}
report_corners eco_hold_start

set before [cell_places]
hold_scan_inputs_only
report_worst_slack -min -digits 1

remove_fillers
global_route -start_incremental
repair_scan_input_hold $::env(ECO_HOLD_BUFFER_MARGIN_PS)
# the clock-pin buffers come after the hold repair, into flops whose hold slack is large (77 ps into the APB reset
# synchronizer's output flop on r5, in mode shift at FF)
set clock_buffers [buffer_slow_clock_pins $::env(ECO_CLOCK_PIN_SLEW_PS) $::env(ECO_CLOCK_BUFFER) eco]
place_new_cells $before {400 100} $::env(FLOW_BUILD)/eco_hold_placement.rpt

# the wires of every net that touches a new, resized or moved cell are taken off and routed again
lassign [changed_cells $before] changed nets
puts "eco hold: [llength $changed] cells new or changed, [dict size $nets] nets to route again"
if {![llength $changed]} {
  puts "eco hold: nothing to repair, the threshold ECO's database goes on unchanged"
  close [open $::env(FLOW_BUILD)/eco_hold_none w]
  exit
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/eco_hold_congestion.rpt

# every net that the router will route again has guides from this global route
set unguided {}
foreach net [dict values $nets] {
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco hold: no global route guides on [join $unguided]"
}
report_corners eco_hold_placed
save_design 6_hold_placed.odb
