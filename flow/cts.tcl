source flow/load.tcl
source flow/backend.tcl
load_corners 4_place.odb
read_constraints flow/pmh_func.sdc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
set block [ord::get_db_block]
set ::units [$block getDbUnitsPerMicron]

# macro clock pins stay off the tree builder, which would give them a macro tree of their own
set core_clock [[$block findBTerm clk] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $core_clock} {
      error "[$inst getName]/clk is not on the clk port's net"
    }
    $pin disconnect
    lappend macros $inst
  }
}
puts "macro clock pins taken off the tree: [llength $macros]"

# core tree from the clk pin in the middle of the south edge, APB tree from pclk at the south-west corner
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
# the 81 slot, context and queue gates each start a branch of their own; levels are balanced across them
# a buffer every CTS_BUFFER_DISTANCE_UM along the tree's long nets: r5's tree then repaired to -0.6 ps in
# 37 min, where r4's without it stopped at -10.3 ps after 80 min (runs/route_r4.rst)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -balance_levels -repair_clock_nets -distance_between_buffers $::env(CTS_BUFFER_DISTANCE_UM)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# a tap must be ungated: only buffers between it and the clk pin
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}

# tap candidates: the core tree's ungated buffers
sta::worst_slack_cmd max
set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || ![ungated [$driver getInst]]} {
    continue
  }
  set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend taps [list $net $x $y [lindex [clock_arrival_ps $pin core_clk] 0]]
}
puts "core tree buffers: [llength $taps]"

# registers with their places, for the local mean arrival around each macro
set registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  lappend registers [list $x $y [sta::time_sta_ui [dict get $corners slow]]]
}

proc local_arrival {x y reach registers} {
  set sum 0.0
  set count 0
  foreach register $registers {
    lassign $register register_x register_y arrival
    if {abs($register_x - $x) + abs($register_y - $y) <= $reach} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    # a macro in a corner can have its nearest registers beyond the first reach
    if {$reach < 4 * $::local_reach} {
      return [local_arrival $x $y [expr {2 * $reach}] $registers]
    }
    error "no register within [expr {$reach / $::units}] um of ([expr {$x / $::units}], [expr {$y / $::units}])"
  }
  return [expr {$sum / $count}]
}

# the tap whose arrival plus the tap buffer's delay comes nearest the target, among those within reach; the
# buffer's delay is modelled as offset + slope * distance to the tap, plus what the macro measured beyond that
proc pick_tap {x y target model residual reach taps} {
  lassign $model offset slope
  set best {}
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $::units}]
    if {$distance > $reach} {
      continue
    }
    # nearer taps win ties, since a long tap wire also loads the registers' branch
    set error [expr {abs($arrival + $offset + $slope * $distance + $residual - $target) + 0.1 * $distance}]
    if {$error < $best_error} {
      set best [list {*}$tap $distance]
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no core tree buffer within $reach um of ([expr {$x / $::units}], [expr {$y / $::units}])"
  }
  return $best
}

# least-squares line through {distance delay} samples
proc fit_line {samples model} {
  set count [llength $samples]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach sample $samples {
    lassign $sample distance delay
    set sum_x [expr {$sum_x + $distance}]
    set sum_y [expr {$sum_y + $delay}]
    set sum_xx [expr {$sum_xx + $distance * $distance}]
    set sum_xy [expr {$sum_xy + $distance * $delay}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {$count < 2 || $spread < 1.0} {
    return $model
  }
  set slope [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
  return [list [expr {($sum_y - $slope * $sum_x) / $count}] $slope]
}

# each macro hangs on the register tree through a buffer of its own beside its clock pin, tapped where the
# tree runs about MACRO_CLOCK_LEAD_PS ahead of the registers around it: the macros' 50 ps input hold is then
# met without delay chains, and the read stage gets that time
set reach $::env(MACRO_TAP_REACH_UM)
# registers within 60 um give the local arrival
set ::local_reach [expr {60 * $::units}]
set tap_master [[ord::get_db] findMaster $::env(MACRO_TAP_BUFFER)]
set index 0
foreach inst $macros {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set target [expr {[local_arrival $x $y $::local_reach $registers] - $::env(MACRO_CLOCK_LEAD_PS)}]
  set buffer [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set tapped $inst [list $buffer $target $x $y 0.0 {} {} {}]
  incr index
}

# a macro keeps its tap once it lands within MACRO_TAP_TOLERANCE_PS of its target
set model {50.0 0.4}
set samples {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set moved 0
  dict for {inst entry} $tapped {
    lassign $entry buffer target x y residual tap_arrival distance arrival
    if {$arrival ne "" && abs($arrival - $target) <= $::env(MACRO_TAP_TOLERANCE_PS)} {
      continue
    }
    set tap [pick_tap $x $y $target $model $residual $reach $taps]
    set input [$buffer findITerm A]
    if {[$input getNet] ne [lindex $tap 0]} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $tap 0]
      incr moved
    }
    dict set tapped $inst [list $buffer $target $x $y $residual {*}[lrange $tap 3 4]]
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {inst entry} $tapped {
    lassign $entry buffer target x y residual tap_arrival distance
    set arrival [lindex [clock_arrival_ps [sta::find_pin [$inst getName]/clk] core_clk] 0]
    lappend samples [list $distance [expr {$arrival - $tap_arrival}]]
    dict set tapped $inst [list $buffer $target $x $y $residual $tap_arrival $distance $arrival]
  }
  set model [fit_line $samples $model]
  dict for {inst entry} $tapped {
    lassign $entry buffer target x y residual tap_arrival distance arrival
    set modelled [expr {[lindex $model 0] + [lindex $model 1] * $distance}]
    set residual [expr {max(-30.0, min(30.0, $arrival - $tap_arrival - $modelled))}]
    dict set tapped $inst [list $buffer $target $x $y $residual $tap_arrival $distance $arrival]
  }
  puts [format "macro taps, pass %d: %d moved, tap buffer delay %.1f ps + %.2f ps/um" $pass $moved {*}$model]
}
join_fence
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {inst entry} $tapped {
  lassign $entry buffer target
  set arrival [clock_arrival_ps [sta::find_pin [$inst getName]/clk] core_clk]
  puts [format "macro %s: tap %s, target %.1f ps, arrival %.1f ps slow, %.1f ps fast" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] $target {*}$arrival]
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints flow/pmh_func.sdc
estimate_parasitics -placement
report_corners cts_unrepaired
write_db $::env(FLOW_BUILD)/5_1_tree.odb

# scan_en is held by case analysis here, which hides its net from repair: lifted for one repair_design,
# the enable gets the buffer tree that the shift mode needs
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]

# setup at the slow corner, then hold at the fast corner with a margin for extraction
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_END_PCT)
# the delay cells, which the platform's *xp* pattern bars, hold a scan path with fewer cells than buffers
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS)
set_dont_use [get_lib_cells */HB*]
join_fence
detailed_placement
check_placement -verbose
check_macros
global_connect

estimate_parasitics -placement
report_corners cts
report_clock_skew -digits 1
write_clock_report cts
report_design_area
save_design 5_cts.odb
