# ECO on the routed database, in two scripts: this one changes and places cells, eco_hold_route.tcl routes them.
# 1. Hold of mode shift: delay buffers on the paths that miss hold while the chains shift, placed beside the
#    cells they serve. The flow's repair times mode func only, where scan_en = 0 disables each chain's scan
#    inputs, so the paths from a scan input port to its chain's first flop are never repaired before sign-off
#    times them in mode shift (runs/route_r5.rst: -63.0 ps at SS on 8 first flops of r5).
# 2. Clock-pin slew: a register whose clock pin's slew at SS exceeds ECO_CLOCK_PIN_SLEW_PS gets a leaf buffer of
#    its own, midway along the wire from its driver. On r5 the APB reset synchronizer's output flop hangs on an
#    inner net of the APB tree, 73 um from the buffer that also drives twelve leaf buffers (72.8 ps at TT
#    against the 60 ps of the statement of work, section Targets).
# Every other cell is locked while the new ones are placed. The wires of each net that touches a new or changed
# cell are taken off here, and the global route gives them new guides.
source flow/load.tcl
source flow/backend.tcl
load_corners 6_eco.odb
set ::clock_tree_built 1
read_constraints flow/pmh_shift.sdc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
set_layer_adjustments
set block [ord::get_db_block]

# timed on the routed wires as the threshold ECO extracted them (eco.spef): the threshold swaps moved no
# wire, and an extraction in this session would drop the router's patches from the database it writes
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/eco.spef
}
report_corners eco_hold_start

# each cell's master and place before the repair, to find what the repair added or changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the repair is held to the paths from the scan inputs: every other path's hold is set aside in this session
# only, so that no buffer lands on a functional path or a chain's flop-to-flop hop (those pass sign-off)
set other_starts [all_registers]
foreach port [all_inputs] {
  if {![string match "scan_in*" [get_full_name $port]]} {
    lappend other_starts $port
  }
}
set_false_path -hold -from $other_starts
set macros [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macros]} {
  set_false_path -hold -from $macros
}
report_worst_slack -min -digits 1

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_BUFFER_MARGIN_PS)
set_dont_use [get_lib_cells */HB*]

# registers whose clock pin's slew exceeds the limit at SS: a leaf buffer of their own, midway from the driver,
# on the parent net's rule; its delay comes after the hold repair, into flops whose hold slack is large (77 ps
# into the APB reset synchronizer's output flop on r5, in mode shift at FF)
set clock_buffers 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(ECO_CLOCK_PIN_SLEW_PS)} {
    continue
  }
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  set parent [$iterm getNet]
  set driver ""
  foreach other [$parent getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    error "eco clock: the net [$parent getName] of $name has no driving cell"
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok sx sy
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($dx + $sx) / 2.0 / $dbu}]
  set y [expr {($dy + $sy) / 2.0 / $dbu}]
  set buffer eco_clkbuf_$clock_buffers
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets [$parent getName]] -load_pins [list $pin] \
    -location [list $x $y] -buffer_name $buffer -net_name eco_clknet_$clock_buffers
  # the resizer may name the new net itself: it is the one that now reaches the clock pin
  set net [$iterm getNet]
  if {[$net getName] eq [$parent getName]} {
    error "eco clock: $name is still on [$parent getName] after the buffer was inserted"
  }
  $net setSigType CLOCK
  if {[$parent getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$parent getNonDefaultRule]
  }
  puts [format "eco clock: %s slew %.1f ps at SS, net %s from a buffer at (%.1f, %.1f) um on %s" $name $slew \
    [$net getName] $x $y [$parent getName]]
  incr clock_buffers
}
puts "eco clock: $clock_buffers leaf buffers"

# only the new cells move: every cell that was placed before is locked while they are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fence
detailed_placement -max_displacement {400 100} -report_file_name $::env(FLOW_BUILD)/eco_hold_placement.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net that touches a new, resized or moved cell are taken off and routed again
set changed {}
set nets [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco hold: [llength $changed] cells new or changed, [dict size $nets] nets to route again"
if {![llength $changed]} {
  error "eco hold: the repair changed nothing, so there is nothing for this stage to route"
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
