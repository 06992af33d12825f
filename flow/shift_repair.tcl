# Repairs that the functional mode cannot see, shared by the pre-route stage (route_shift.tcl) and the ECO on the
# routed database (eco_hold.tcl); each is timed in mode shift (pmh_shift.sdc).
# 1. Hold of mode shift on the paths from a scan input port to its chain's first flop. The flow's other repairs
#    time mode func only, where scan_en = 0 disables them, and sign-off then read r5's 8 such paths at -63.0 ps at
#    SS (runs/signoff_whole_r5.rst).
# 2. Clock-pin slew: a register whose clock pin's slew at SS exceeds a limit gets a leaf buffer of its own, midway
#    along the wire from its driver. On r5 the APB reset synchronizer's output flop hung on an inner net of the
#    APB tree, 73 um from its driver (72.8 ps at TT against the 60 ps of the statement of work, section Targets).

# every cell's master, place and orientation, to find later what a repair added or changed
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# hold of every path but the scan inputs' is set aside in this session only, so that no buffer lands on a
# functional path or a chain's flop-to-flop hop (those pass sign-off)
proc hold_scan_inputs_only {} {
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
}

proc repair_scan_input_hold {margin} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells */HB*]
}

# a leaf buffer for each register clock pin whose slew at SS exceeds limit, midway from its driver, on the parent
# net's rule; returns the number of buffers
proc buffer_slow_clock_pins {limit cell tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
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
      error "clock pin slew: the net [$parent getName] of $name has no driving cell"
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok sx sy
    set x [expr {($dx + $sx) / 2.0 / $dbu}]
    set y [expr {($dy + $sy) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -net [get_nets [$parent getName]] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name ${tag}_clkbuf_$count -net_name ${tag}_clknet_$count
    # the resizer may name the new net itself: it is the one that now reaches the clock pin
    set net [$iterm getNet]
    if {[$net getName] eq [$parent getName]} {
      error "clock pin slew: $name is still on [$parent getName] after the buffer was inserted"
    }
    $net setSigType CLOCK
    if {[$parent getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$parent getNonDefaultRule]
    }
    puts [format "clock pin slew: %s %.1f ps at SS, net %s from a buffer at (%.1f, %.1f) um on %s" $name $slew \
      [$net getName] $x $y [$parent getName]]
    incr count
  }
  puts "clock pin slew: $count leaf buffers"
  return $count
}

# only the new cells move: every cell that was placed before is locked while they are legalised
proc place_new_cells {before displacement report} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fence
  detailed_placement -max_displacement $displacement -report_file_name $report
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the names of cells new or changed since before, and the signal and clock nets that touch them
proc changed_cells {before} {
  set changed {}
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
  return [list $changed $nets]
}
