# Detailed route of the hold and clock ECO (eco_hold.tcl placed its cells, took the changed nets' wires off and
# global-routed them). On a routed database the router's first pass rebuilds every worker, and it can stop with
# DRT-1231 (a pin without access point in its worker) on a net that the ECO never touched: on r5 a flop's scan
# enable, twice in the same place (runs/signoff_r5.rst). Such a net's wires are taken off as well, so that the
# router builds it again from its guides: this script exits with code 3 after adding each named pin's net to
# eco_hold_reroute.txt, and the stage runs it again, up to ECO_HOLD_ROUTE_ATTEMPTS times.
source flow/load.tcl
read_db $::env(FLOW_BUILD)/6_hold_placed.odb
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
set block [ord::get_db_block]

set reroute_file $::env(FLOW_BUILD)/eco_hold_reroute.txt
set reroute {}
if {[file exists $reroute_file]} {
  set f [open $reroute_file]
  set reroute [split [string trim [read $f]] "\n"]
  close $f
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco hold route: no net $name, named in eco_hold_reroute.txt"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength [$net getGuides]]} {
    error "eco hold route: net $name has no guides to route it again from"
  }
}
puts "eco hold route: [llength $reroute] further nets taken off to be routed again"

# The clock tree's non-default rules (wider spacing on 176 tree nets) are set aside while the ECO routes.
# Read back from the database, the tree nets' existing pin connections next to the M1 and M2 supply rails
# break that wider spacing, and the router can't move pins or rails: on r5, of the 664 M1 and M2 spacing
# violations that three iterations left, 565 lay between a clock net and VDD or VSS and the other 99 between
# a clock net and a neighbouring net (runs/eco_hold_r5.rst).
# The original route ended with none, and sign-off holds these nets to the LEF's spacing. The rules go back
# onto their nets before the database is written.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "eco hold route: [llength $ndr_nets] nets routed without their non-default rule"

set_thread_count $::env(DETAIL_ROUTE_THREADS)
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(FLOW_BUILD)/eco_hold_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_END_ITER) -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "eco hold route: detailed route stopped: $message"
  }
  set f [open $reroute_file a]
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco hold route: DRT-1231 names $pin, which is no connected pin of the database"
    }
    set name [[$iterm getNet] getName]
    if {$name in $reroute} {
      error "eco hold route: DRT-1231 again on $pin, whose net $name was already routed again"
    }
    puts "eco hold route: DRT-1231 on $pin, net $name goes to eco_hold_reroute.txt"
    puts $f $name
  }
  close $f
  exit 3
}
set violations [drt::detailed_route_num_drvs]
puts "eco hold route: detailed route left $violations violations"
if {$violations > $::env(ROUTE_MAX_VIOLATIONS)} {
  error "eco hold route: detailed route left $violations violations (limit ROUTE_MAX_VIOLATIONS $::env(ROUTE_MAX_VIOLATIONS)), listed in eco_hold_drc.rpt"
}

foreach item $ndr_nets {
  lassign $item net rule
  $net setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# written before any extraction, which would drop the router's patches
save_design 6_hold.odb
