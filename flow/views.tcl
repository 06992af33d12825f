source flow/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_BUILD)/views

# rectangles covering an area less a set of windows, in slabs across x
proc uncovered_boxes {area windows} {
  lassign $area left bottom right top
  set cuts [list $left $right]
  foreach window $windows {
    lappend cuts [lindex $window 0] [lindex $window 2]
  }
  set cuts [lsort -integer -unique $cuts]
  set boxes {}
  foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wx0 <= $x0 && $wx1 >= $x1} {
        lappend spans [list $wy0 $wy1]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend boxes [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend boxes [list $x0 $y $x1 $top]
    }
  }
  return $boxes
}

# abstract: the pins as built, and every layer up to the supply pins blocked over the whole die except the
# sensor keep-out on the layers that the block keeps free there
if {$corner eq "abstract"} {
  load_design 6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/pmh.lef.tmp
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [list 0 0 [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
  set micron [$block getDbUnitsPerMicron]
  set top_level [[[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)] getRoutingLevel]

  # the sensor keep-out stays open on the layers that the floorplan obstructs over it, because the sensor and
  # its wiring there belong to the chip
  set keep_out {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] ne "NULL" || [[$box getTechLayer] getName] ni $::env(SENSOR_BLOCKED_LAYERS)} {
      continue
    }
    dict lappend keep_out [[$box getTechLayer] getName] [list \
      [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
  foreach layer_name $::env(SENSOR_BLOCKED_LAYERS) {
    if {![dict exists $keep_out $layer_name]} {
      error "6_final.odb has no routing obstruction over the sensor keep-out on $layer_name"
    }
  }

  # the writer blocks the bounding box of each used layer, which covers the edge pins; each pin keeps
  # a track of room on every side instead, so that the chip's router can land on it
  set obstructions "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    set room [$layer getPitch]
    set windows {}
    if {[dict exists $keep_out [$layer getName]]} {
      set windows [dict get $keep_out [$layer getName]]
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          lappend windows [list \
            [expr {max(0, [$box xMin] - [$die xMin] - $room)}] [expr {max(0, [$box yMin] - [$die yMin] - $room)}] \
            [expr {min([lindex $area 2], [$box xMax] - [$die xMin] + $room)}] \
            [expr {min([lindex $area 3], [$box yMax] - [$die yMin] + $room)}]]
        }
      }
    }
    # slabs run across the pins' edge, so that a row of edge pins costs one rectangle each
    set across_x [uncovered_boxes $area $windows]
    set swapped {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      lappend swapped [list $y0 $x0 $y1 $x1]
    }
    set across_y {}
    foreach box [uncovered_boxes [list 0 0 [lindex $area 3] [lindex $area 2]] $swapped] {
      lassign $box y0 x0 y1 x1
      lappend across_y [list $x0 $y0 $x1 $y1]
    }
    append obstructions "    LAYER [$layer getName] ;\n"
    foreach box [expr {[llength $across_x] <= [llength $across_y] ? $across_x : $across_y}] {
      append obstructions "      RECT"
      foreach value $box {
        append obstructions [format " %.3f" [expr {double($value) / $micron}]]
      }
      append obstructions " ;\n"
    }
  }
  append obstructions "  END\n"

  set file [open $views/pmh.lef.tmp]
  set text [read $file]
  close $file
  set first [string first "\n  OBS\n" $text]
  set last [string first "\nEND pmh\n" $text]
  if {$first < 0 || $last < $first} {
    error "pmh.lef.tmp has no obstruction section to replace"
  }
  set file [open $views/pmh.lef.tmp w]
  puts -nonewline $file "[string range $text 0 $first]$obstructions[string range $text [expr {$last + 1}] end]"
  close $file
  exit
}

# one corner's cells in this session only
set libraries [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
if {![dict exists $libraries $corner]} {
  error "VIEW_CORNER is $corner, not one of abstract [dict keys $libraries]"
}
suppress_message STA 1212
foreach lib [concat $::env([dict get $libraries $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/6_final.odb
source $::env(RC_TCL)
read_spef $views/pmh_$corner.spef

# the timing model would count the ports' driving cells into every arc, so the view's copy of the
# constraints leaves them out
set source [open flow/pmh_func.sdc]
set copy [open $::env(FLOW_BUILD)/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_constraints $::env(FLOW_BUILD)/views_$corner.sdc

# the model holds the tree's own latency; the source latency is the top's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pmh_$corner -cell_name pmh $views/pmh_$corner.lib.tmp
