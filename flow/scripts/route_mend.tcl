# Routing repair by cell moves

# Runs 43 and 46 held a few violations through their last iterations where dense logic meets a column of the
# grid's M2 to M5 via stacks, with signal wires shorted to the stacks' M4 pads. The stage follows the hold stage,
# whose routing is the last, and reads the report of the layout it loads.
source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
source $::env(FLOW_ROOT)/flow/scripts/route_procs.tcl
load_stage 5_3_hold.odb

set block [ord::get_db_block]
set max_rounds 1

set route_args [list -droute_end_iter 40 -verbose 1]
set report $flow_build/reports/5_3_hold_drc.rpt
set markers [read_markers $report]
puts "mend: [llength $markers] violations after routing"

for {set round 1} {[llength $markers] > 0 && $round <= $max_rounds} {incr round} {

  # Move the cells beside each marker and legalize
  global_route -start_incremental
  move_beside $markers "round $round"

  # Remove every signal route
  # The router stops on a routed database (DRT-1231, a pin with no access point, on run 46's layout loaded
  # with nothing changed), so the design is routed again from its global routes.
  set ripped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "mend: round $round removes the routes of $ripped nets"

  # Route the moved cells' nets globally, then the design in detail
  # Congestion is allowed here as in the other incremental routes. On run 48 the global router stopped
  # (GRT-0232) on the nets of 14 moved cells at copy bank 1's pin edge, and the detailed router that follows
  # routes every net again in any case.
  global_route -end_incremental -allow_congestion
  set report $flow_build/reports/5_4_mend_drc_$round.rpt
  file delete -force $report
  detailed_route -output_drc $report {*}$route_args
  set previous [llength $markers]
  set markers [read_markers $report]
  puts "mend: round $round leaves [llength $markers] violations, $previous before"
  mend_in_session $report 2 {*}$route_args
  set markers [read_markers $report]
}

# Report antennas
# Diodes are not added here, since placing them would need another routing pass on a routed database.
check_antennas -report_file $flow_build/reports/5_4_mend_antenna.txt
file copy -force $report $flow_build/reports/5_4_mend_drc.rpt
puts "mend: [llength $markers] routing violations left"
if {![design_is_routed]} {
  error "mend: some nets are not routed"
}

save_stage 5_4_mend.odb
