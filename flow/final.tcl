source flow/load.tcl
source flow/backend.tcl
load_corners 6_hold.odb
set ::clock_tree_built 1
read_constraints flow/pmh_func.sdc
global_connect

# the database, the DEF and the netlist go out before extraction, which drops the router's patches
save_design 6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(FLOW_BUILD)/6_final.v

# the extraction rules have one corner, read for each of the session's corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/6_final.spef
}

report_corners final
report_clock_skew -digits 1
write_clock_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_wire_length -detailed_route -summary
report_design_area
