# Detailed routing and antenna repair

source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
source $::env(FLOW_ROOT)/flow/scripts/route_procs.tcl
source $::env(FLOW_ROOT)/flow/scripts/hold_procs.tcl
load_stage 5_1_grt.odb
read_tree_constraints
set_flow_dont_use
if {![grt::have_routes]} {
  error "route: 5_1_grt.odb holds no global routes"
}

# Mend the slews that hold repair left on the global routes
# Run 19's hold rounds put buffers ahead of wide fanout trees, whose inputs then read up to 738 ps of slew and setup
# -127.2 ps. On the same global routes this repair took setup to -75.3 ps and left no slew miss.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 150
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Bound the router while global routing leaves overflow
# The guides then cross full edges and the violations do not converge. Run 16 gave 94,104 and 55,214 violations in
# the first two iterations, 11 and 12 minutes each, and the third ran past 15 minutes, so such a pass keeps the
# first iteration's routes without antenna repair, to show every failure in the layout.
set grt_report [open $flow_build/reports/5_1_grt_timing.txt]
if {![regexp -line {^overflow (\d+)$} [read $grt_report] -> overflow]} {
  error "route: 5_1_grt_timing.txt gives no overflow"
}
close $grt_report
if {$overflow > 0} {
  set iterations 0
  set antenna_rounds 0
  puts "route: $overflow overflowed edges, so the first iteration only and no antenna repair"
} else {
  set iterations 40
  set antenna_rounds 3
}

# Route
# The router's late iterations only repeat a stuck solution. Run 41 held three violations from its 27th to its 50th
# iteration and run 43 eight from its 29th to its 40th, so 40 iterations end the stage about 25 minutes sooner.
set drc_report $flow_build/reports/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
detailed_route {*}$route_args

# Repair antennas with diodes and reroute
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  incr round
  puts "route: antenna repair round $round"
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}

# Put hold buffers in front of the pins that miss hold on the routed wires
# The global-route stage leaves 10 ps of hold at both corners on its estimate, but run 52's first routes missed
# hold at FF on 71 pins, by up to 15.8 ps, on paths that threshold swaps cannot slow. Found here, the pins get
# their cells and the router runs again over their nets in this session, where the hold stage after the ECO
# would route the whole design again. HB4xp67 measured 38.7 ps at FF and 78.9 ps at SS on run 52's routes.
if {$overflow == 0} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $flow_build/5_2_route.spef
  write_spef $spef
  foreach pass {1 2} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    if {$pass == 1} {
      read_tree_constraints
      exclude_write_lanes
    }
  }
  puts "route: hold on the routed wires"
  report_worst_slack -min -digits 1

  set delays [dict create fast 38.7 slow 78.9]
  set records {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 500 \
        -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {[string first / $name] >= 0} {
        dict set records $name {}
      }
    }
  }
  dict for {name -} $records {
    set list {}
    foreach corner {fast slow} {
      set slacks {}
      foreach kind {min max} {
        set path [find_timing_paths -to [sta::find_pin $name] -path_delay $kind -corner $corner]
        lappend slacks [expr {[llength $path] ? [get_property $path slack] : 1000.0}]
      }
      lappend list [list $corner {*}$slacks]
      puts [format "route: %s at %s, hold %.1f ps, setup %.1f ps" $name $corner {*}$slacks]
    }
    dict set records $name $list
  }
  set plan [hold_plan $records $delays route]
  if {[dict size $plan]} {
    global_route -start_incremental
    unset_dont_use $delay_cell
    set added [insert_hold_cells $plan route hold_route]
    set_flow_dont_use
    set ripped {}
    foreach name $added {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          lappend ripped $net
        }
      }
    }
    puts "route: the routes of [llength $ripped] nets removed for the hold buffers"
    global_route -end_incremental -allow_congestion
    route_again $drc_report -droute_end_iter $iterations -verbose 1
  }

  # Clear the violations that routing leaves by moving the cells beside them
  mend_in_session $drc_report 2 -droute_end_iter $iterations -verbose 1
}
check_antennas -report_file $flow_build/reports/5_2_antenna.txt

# Count what is left
set drc_count 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route: $drc_count routing violations after $round antenna rounds"
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

save_stage 5_2_route.odb
