# Hold buffers on the routed layout

# Threshold swaps cannot mend a hold path whose cells are RVT already, such as the copy RAM inputs that missed
# hold at FF in run 51. Such endpoints get delay buffers in front of their pins. One session a corner and mode
# times the swapped layout and records the hold and setup of every endpoint found so far, FF first and SS last,
# so that the slow corner reads the setup of every endpoint that a fast one found. The last session inserts the
# buffers, places them and routes the design again.
set flow_build $::env(FLOW_BUILD)
set step $::env(HOLD_STEP)
set endpoint_file $flow_build/reports/5_3_hold_endpoints.txt

# Delay cell, the hold that an endpoint is given, and the setup that its buffers must leave
set delay_cell HB4xp67_ASAP7_75t_R
set hold_margin 3.0
set setup_floor 15.0
set max_buffers 4

if {$step eq "find"} {
  set corner $::env(HOLD_CORNER)
  set mode $::env(HOLD_MODE)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $flow_build/5_3_eco.odb
  set block [ord::get_db_block]

  # Read the routed wires and the mode's constraints, as the swap sessions do
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  read_spef $flow_build/5_3_eco.spef
  set clock_tree_built 1
  read_sdc $::env(SDC_[string toupper $mode])
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set_max_delay 7000 -from [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  }
  set_propagated_clock [all_clocks]
  read_spef $flow_build/5_3_eco.spef
  puts "hold: $mode at $corner"
  report_worst_slack -min -digits 1

  # Measure the delay cell on the layout
  # The median over the hold buffers that repair placed stands for one more buffer in a chain.
  set delays {}
  foreach cell [get_cells -filter "ref_name == $delay_cell"] {
    set name [get_full_name $cell]
    set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    if {$delay > 0 && $delay < 1000} {
      lappend delays $delay
    }
  }
  if {[llength $delays] < 10} {
    error "hold: only [llength $delays] timed $delay_cell cells to measure"
  }
  set delays [lsort -real $delays]
  set delay [lindex $delays [expr {[llength $delays] / 2}]]
  puts [format "hold: %s %.1f ps at %s, median of %d" $delay_cell $delay $corner [llength $delays]]

  # Gather the endpoints that earlier sessions found and those that miss here
  # Ports are left out, since the lanes are balanced at their pins by the swap sessions.
  set endpoints {}
  if {[file exists $endpoint_file]} {
    set file [open $endpoint_file]
    foreach line [split [string trim [read $file]] \n] {
      if {[lindex $line 0] eq "endpoint"} {
        lappend endpoints [lindex $line 3]
      }
    }
    close $file
  }
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] >= 0} {
      lappend endpoints $name
    }
  }
  set endpoints [lsort -unique $endpoints]

  # Record each endpoint's hold and setup here
  set file [open $endpoint_file a]
  puts $file [format "delay %s %s %.2f" $corner $mode $delay]
  foreach name $endpoints {
    set slacks {}
    foreach kind {min max} {
      set path [find_timing_paths -to [sta::find_pin $name] -path_delay $kind]
      lappend slacks [expr {[llength $path] ? [get_property $path slack] : 1000.0}]
    }
    lassign $slacks hold setup
    puts $file [format "endpoint %s %s %s %.2f %.2f" $corner $mode $name $hold $setup]
    puts [format "hold: %s hold %.1f ps, setup %.1f ps" $name $hold $setup]
  }
  close $file
  puts "hold: [llength $endpoints] endpoints recorded at $corner in $mode"

} else {
  source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
  load_stage 5_3_eco.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Count the violations of a router report
  proc count_violations {report} {
    if {![file exists $report]} {
      error "hold: no router report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
  }

  # Read the sessions' records
  set file [open $endpoint_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  set delays {}
  set records {}
  foreach line $lines {
    switch [lindex $line 0] {
      delay {
        lassign $line - corner mode delay
        dict set delays "$corner $mode" $delay
      }
      endpoint {
        lassign $line - corner mode name hold setup
        dict lappend records $name [list $corner $mode $hold $setup]
      }
      default {
        error "hold: cannot read '$line'"
      }
    }
  }

  # Count the buffers that each endpoint needs, as its setup allows
  # Every corner's shortfall is divided by the cell's delay there, and every corner's setup must keep the
  # floor after the buffers.
  set plan {}
  dict for {name list} $records {
    set need 0
    set allowed $max_buffers
    foreach record $list {
      lassign $record corner mode hold setup
      set delay [dict get $delays "$corner $mode"]
      set need [expr {max($need, int(ceil(($hold_margin - $hold) / $delay)))}]
      set allowed [expr {min($allowed, int(floor(($setup - $setup_floor) / $delay)))}]
    }
    if {$need <= 0} continue
    set count [expr {min($need, $allowed)}]
    puts [format "hold: %s needs %d buffers, setup allows %d" $name $need $allowed]
    if {$count > 0} {
      dict set plan $name $count
    }
  }

  # Insert each endpoint's chain at its pin
  # The resizer appends a number to each buffer and net name given. Incremental global routing is opened first,
  # so that it routes the new nets.
  if {[dict size $plan]} {
    global_route -start_incremental
  }
  set added {}
  dict for {name count} $plan {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "hold: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name hold_eco -net_name hold_eco_net]
      lappend added [get_full_name $cell]
      set pin [sta::find_pin [get_full_name $cell]/A]
    }
  }
  puts "hold: [llength $added] buffers at [dict size $plan] endpoints"

  if {[llength $added]} {

    # Legalize the new buffers with every other cell held in place
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Remove every signal wire and route the design again from its global routes
    # Loaded in a new session, a routed layout makes the router stop on pins that it had connected (DRT-1231).
    # On run 52's layout, with only the moved cells' nets and each named net's wires removed, the router stopped
    # twice, about 7 minutes into each start, and the third start ended with 758 violations, so the whole design
    # is routed again, as the routing repair stage does.
    set ripped 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
    puts "hold: the routes of $ripped nets removed"
    global_route -end_incremental -allow_congestion
    set report $flow_build/reports/5_3_hold_drc.rpt
    file delete -force $report
    detailed_route -output_drc $report -droute_end_iter 40 -verbose 1
    puts "hold: [count_violations $report] routing violations"
    if {![design_is_routed]} {
      error "hold: some nets are not routed"
    }
  } else {

    # Pass the routing report on with the unchanged routes
    file copy -force $flow_build/reports/5_2_route_drc.rpt $flow_build/reports/5_3_hold_drc.rpt
    puts "hold: [count_violations $flow_build/reports/5_3_hold_drc.rpt] routing violations, routes unchanged"
  }

  save_stage 5_3_hold.odb
}
