# Timing ECO on the routed layout

# The ECO changes nothing but threshold flavours, which keep every footprint, pin and wire. It runs in
# sessions. The first times the routed layout at SS and finds the swaps that even the core_clk leaves,
# balance the write lanes against tck and mend failing setup paths. Two more at FF add what that corner
# needs (eco_fast.tcl). The last applies them all to a fresh copy of the routed database. Applied by the resizer, the swaps dropped the detailed routes of
# 65 nets that they touched (trial on run 23), while a plain master swap keeps every wire.
# The flow runs the ECO twice: on the first routes, ahead of the hold stage, and on the last routes, since every
# reroute moves the slacks again. ECO_INPUT names the database and ECO_NAME the stage.
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
set eco_name $::env(ECO_NAME)
load_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set swap_file $flow_build/reports/${eco_name}_swaps.txt

# Limit and margin of the core_clk spread at SS
set clock_skew_limit 80.0
set clock_skew_margin 4.0

# Setup margin of the latest write-lane bits once tck is slowed, at SS
# Every picosecond of it is taken from the hold of the earliest bits, which then cost their own cells a slower
# flavour. On run 38's layout 0.5 ps left lane 1 at +0.6 ps where 1.5 and 3.0 ps left it at -0.2 ps.
set lane_margin 0.5

# Slew limit of the library at SS
set slew_limit 320.0

# Hold slack that the paths into a lane's flops are given, where setup allows, before their leaf is slowed
set lane_hold_room 20.0

# Shared procedures
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

# The timer keeps a generated clock's latency through a cell swap in its source path, so every delay is
# computed afresh when tck's path changes.
proc lane_setup_score {ports} {
  sta::delays_invalid
  return [expr {min([lindex [port_slacks $ports] 0], $::lane_margin)}]
}

# Worst hold slack of the paths into a group of pins, or a large number where none is timed
proc inner_hold {pins} {
  set path [find_timing_paths -to $pins -path_delay min]
  if {![llength $path]} {
    return 1000.0
  }
  return [get_property $path slack]
}

# Worst hold slack of a group of bits while every bit keeps the setup margin, the delays computed afresh
# A bit that misses setup cannot be made faster later, where one that misses hold can still be slowed alone.
# A slower leaf also delays the capture of the paths into its flops. In run 44 the scan inputs of lane 1's
# flops, fed from the host write buffer, missed hold by 16.7 ps once their leaf was slowed, so a leaf is
# never slowed below the hold those inputs had before, or below zero.
proc group_score {ports inner floor} {
  sta::delays_invalid
  lassign [port_slacks $ports] setup hold
  if {$setup < $::lane_margin} {
    return [expr {$setup - 1000}]
  }
  set inner_slack [inner_hold $inner]
  if {$inner_slack < $floor} {
    return [expr {$inner_slack - 2000}]
  }
  return [expr {min($hold, $::lane_margin)}]
}

proc bit_score {port} {
  lassign [port_slacks $port] setup hold
  return [expr {min($setup, $hold)}]
}

# Flavours that a cell may take, its own and the slower ones, at most count of them
proc flavours {cell count} {
  set masters [list [get_lib_cells */[get_property $cell ref_name]]]
  while {[llength $masters] < $count} {
    set slower [slower_cell_of [lindex $masters end]]
    if {$slower eq ""} break
    lappend masters $slower
  }
  return $masters
}

# Give a bit's flop, inverter and output buffer the flavours that even its setup and hold best
# Every combination is timed, because one flavour step of the flop moves the bit by about 12 ps and of the
# buffers by 2 to 5 ps, and a swap shifts the rising and the falling edge by different amounts. Of equal
# scores the one with fewer slow cells wins.
proc balance_bit {port flop inverter output} {
  set flop_masters [flavours $flop 2]
  set inverter_masters [flavours $inverter 3]
  set output_masters [flavours $output 3]
  set best {}
  foreach flop_master $flop_masters {
    swap_cell $flop $flop_master
    foreach inverter_master $inverter_masters {
      swap_cell $inverter $inverter_master
      foreach output_master $output_masters {
        swap_cell $output $output_master
        set score [bit_score $port]
        if {$best eq "" || $score > [lindex $best 0] + 0.1} {
          set best [list $score $flop_master $inverter_master $output_master]
        }
      }
    }
  }
  lassign $best score flop_master inverter_master output_master
  swap_cell $flop $flop_master
  swap_cell $inverter $inverter_master
  swap_cell $output $output_master
}

proc balance_lane {lane} {
  set ports [get_ports "phy_wr${lane}_data* phy_wr${lane}_valid"]
  lassign [port_slacks $ports] setup hold
  puts [format "eco: write lane %d setup %.1f ps, hold %.1f ps" $lane $setup $hold]

  # Slow tck until every bit meets setup with the margin
  # The gate keeps its master, because tck is generated at its clock pin.
  set tck_output [port_driver [get_ports tck$lane]]
  set tck_cells [concat $tck_output [get_cells wr_lane${lane}_tck_delay_*]]
  while {[best_swap $tck_cells [list lane_setup_score $ports]]} {}
  sta::delays_invalid

  # Find each bit's flop, inverter and output buffer, and group the bits by their clock leaf
  set bits {}
  set groups {}
  set inputs {}
  foreach port $ports {
    set output [port_driver $port]
    set inverter [driver_cell [get_pins -of_objects $output -filter "direction == input"]]
    set flop [driver_cell [get_pins -of_objects $inverter -filter "direction == input"]]
    lappend bits [list $port $flop $inverter $output]
    lappend ::lane_flops $flop
    lappend ::lane_flop_names [get_full_name $flop]
    set leaf [get_full_name [driver_cell [get_pins -of_objects $flop -filter "is_register_clock == 1"]]]
    dict lappend groups $leaf $port
    dict lappend inputs $leaf {*}[get_pins -of_objects $flop -filter "direction == input && is_register_clock == 0"]
  }

  # Slow the leaves whose bits lead, as far as their latest bit allows
  # A leaf moves about 36 bits on the rising clock edge alone, so it costs less of their windows than a swap in
  # each bit's own path.
  # The leaf that clocks the tck delay moves tck with its bits, and is left as it is.
  set tck_leaf [get_full_name [driver_cell [get_pins wr_lane${lane}_tck_delay_0/A]]]
  dict for {leaf group} $groups {
    if {$leaf eq $tck_leaf} continue
    set inner [dict get $inputs $leaf]
    set endpoints [lmap path [find_timing_paths -to $inner -path_delay min -slack_max $::lane_hold_room \
      -group_path_count 40 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
    foreach endpoint $endpoints {
      mend_hold [sta::find_pin $endpoint] $::lane_hold_room
    }
    set floor [expr {min(0.0, [inner_hold $inner])}]
    while {[best_swap [get_cells $leaf] [list group_score $group $inner $floor]]} {}
  }
  sta::delays_invalid
  lassign [port_slacks $ports] setup hold
  puts [format "eco: write lane %d setup %.1f ps, hold %.1f ps with the leaves slowed" $lane $setup $hold]

  # Even each bit's setup and hold
  foreach bit $bits {
    balance_bit {*}$bit
  }
  lassign [port_slacks $ports] setup hold
  puts [format "eco: write lane %d setup %.1f ps, hold %.1f ps balanced" $lane $setup $hold]
}

if {$::env(ECO_STEP) eq "find"} {

  # Rename nets that share an instance's name
  # The tree step names each buffer's output net after the buffer, and a SPEF with such names
  # leaves those nets without parasitics when it is read back.
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }

  # Time the routed wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $flow_build/$eco_name.spef
  read_spef $flow_build/$eco_name.spef

  # Read the slow corner's constraints as the earlier repairs do
  # They are read over the extracted wires, so that the port budgets count from the register that sign-off
  # chooses, and the SPEF is read again for the port loads.
  set clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_max_delay 7000 -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  source $::env(FLOW_ROOT)/flow/scripts/wire_rc.tcl
  set_flow_dont_use
  read_spef $flow_build/$eco_name.spef
  puts "eco: before"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  # Record every master and open incremental routing
  # A swap on a database loaded with routes crashed the router's change callback outside it.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Delay the earliest core_clk leaves
  # Run 38's tree spread its sinks over 88.3 ps at SS against the limit of 80 ps, and its 30 earliest sinks hung on
  # seven leaves of one to six sinks each. Each leaf whose sinks come more than the limit less a margin ahead of the
  # latest sink goes one threshold flavour slower per round, which delays its sinks and keeps its footprint and wires.
  # A leaf already at the slowest flavour passes the swap to its driver, if that driver feeds only leaves and every
  # sink below it is at least 20 ps ahead of the latest.
  set clock_sinks [clock_sinks core_clk]
  for {set round 1} {$round <= 4} {incr round} {
    lassign [clock_spread $clock_sinks] first last leaves
    puts [format "eco: core_clk sinks %.1f to %.1f ps, round %d" $first $last $round]
    set floor [expr {$last - $clock_skew_limit + $clock_skew_margin}]
    set parents {}
    dict for {leaf times} $leaves {
      set parent [get_full_name [driver_cell [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]]]
      lassign $times earliest latest
      if {[dict exists $parents $parent]} {
        set latest [expr {max($latest, [dict get $parents $parent])}]
      }
      dict set parents $parent $latest
    }
    set swapped {}
    dict for {leaf times} $leaves {
      if {[lindex $times 0] >= $floor} continue
      set cell [get_cells $leaf]
      if {[slower_cell $cell] eq ""} {
        set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
        set parent [get_full_name $cell]
        set loads [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell \
          -filter "direction == output"]] -filter "direction == input"]]
        set others [lmap load $loads {expr {[dict exists $leaves [get_full_name $load]] ? [continue] : $load}}]
        if {[llength $others] || [dict get $parents $parent] > $last - 20 || [slower_cell $cell] eq ""} {
          puts "eco: $leaf and its driver $parent cannot be slowed"
          continue
        }
      }
      if {[get_full_name $cell] in $swapped} continue
      swap_cell $cell [slower_cell $cell]
      lappend swapped [get_full_name $cell]
    }
    if {![llength $swapped]} break
    puts "eco: slowed [join $swapped {, }]"
  }
  lassign [clock_spread $clock_sinks] first last
  puts [format "eco: core_clk sinks %.1f to %.1f ps, skew %.1f ps" $first $last [expr {$last - $first}]]

  # Balance each write lane against its tck
  # Every bit's own window fits the pin window at SS, but run 38's bits spread over 25.4 ps where the window leaves
  # about 13 ps. The launch stages are already at the fastest flavour, so the tck path is first made slower until no
  # bit misses setup. The clock leaves whose bits lead are then slowed, and last each bit's own cells.
  set lane_flops {}
  set lane_flop_names {}
  for {set lane 0} {$lane < 2} {incr lane} {
    balance_lane $lane
  }

  # Record each write-lane bit's slacks at SS for the fast-corner pass
  set file [open $flow_build/reports/${eco_name}_lanes_SS.txt w]
  foreach port [get_ports {phy_wr0_* phy_wr1_*}] {
    lassign [port_slacks $port] setup hold
    puts $file [format "%s %.2f %.2f" [get_full_name $port] $setup $hold]
  }
  close $file

  # Swap failing setup paths to faster threshold flavours
  # The lanes stay out of this repair. A lane flop that it makes faster for another path is given its
  # balanced flavour back.
  set balanced [lmap flop $lane_flops {get_property $flop ref_name}]
  set_false_path -to [get_ports {phy_wr0_* phy_wr1_*}]
  repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_last_gasp
  foreach flop $lane_flops master $balanced {
    if {[get_property $flop ref_name] ne $master} {
      puts "eco: [get_full_name $flop] back to $master"
      swap_cell $flop [get_lib_cells */$master]
    }
  }

  # Delay the clock of registers that still miss setup
  # A path whose cells are all SLVT gains only from a later capture clock, as the scheduler's ready input into the
  # command counters needed on run 53's first routes (-8.7 ps at SS). The clock cell that drives such an endpoint
  # goes one flavour slower at a time while the endpoint gains, the worst setup into and out of every register
  # below that cell improves, their hold keeps the lane hold room and no sink below passes the latest core_clk
  # sink. The step runs on the last routes alone, whose setup is the one that sign-off reads.
  if {$eco_name eq "5_5_eco"} {
    set latest [lindex [clock_spread $clock_sinks] 1]
    set endpoints [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] \
      {get_full_name [get_property $path endpoint]}]
    set drivers {}
    foreach endpoint $endpoints {
      set pin [sta::find_pin $endpoint]
      if {$pin eq "" || $pin eq "NULL"} continue
      set cell [get_cells -of_objects $pin]
      set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      if {[string match ICG* [get_property $cell ref_name]]} {
        set clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      }
      if {[llength $clock_pins] != 1} continue
      set driver [driver_cell $clock_pins]
      if {[llength $driver] != 1 || ![string match BUF* [get_property $driver ref_name]]} continue
      if {[[sta::sta_to_db_inst $driver] isDoNotTouch]} continue
      dict lappend drivers [get_full_name $driver] $pin
    }
    set delayed 0
    dict for {name pins} $drivers {
      set driver [get_cells $name]
      set below [registers_below $driver]
      if {[llength [lmap cell $below {expr {[get_full_name $cell] in $lane_flop_names ? $cell : [continue]}}]]} continue
      set inputs [get_pins -of_objects $below -filter "direction == input && is_register_clock == 0"]
      set outputs [get_pins -of_objects $below -filter "direction == output"]
      set below_clocks [get_pins -of_objects $below -filter "is_register_clock == 1"]
      while {[set slower [slower_cell $driver]] ne ""} {
        set end_before [worst_slack [find_timing_paths -to $pins -path_delay max]]
        if {$end_before >= 2.0} break
        set group_before [expr {min([worst_slack [find_timing_paths -to $inputs -path_delay max]], \
          [worst_slack [find_timing_paths -through $outputs -path_delay max]])}]
        set hold_before [worst_slack [find_timing_paths -to $inputs -path_delay min]]
        set master [get_lib_cells */[get_property $driver ref_name]]
        swap_cell $driver $slower
        sta::delays_invalid
        set end_after [worst_slack [find_timing_paths -to $pins -path_delay max]]
        set group_after [expr {min([worst_slack [find_timing_paths -to $inputs -path_delay max]], \
          [worst_slack [find_timing_paths -through $outputs -path_delay max]])}]
        set hold_after [worst_slack [find_timing_paths -to $inputs -path_delay min]]
        set last [tcl::mathfunc::max {*}[lmap clock_pin $below_clocks {mid_arrival $clock_pin}]]
        set last [expr {$last - [mid_arrival [sta::find_pin core_clk]]}]
        if {$end_after <= $end_before + 0.2 || $group_after <= $group_before || \
            $hold_after < min($hold_before, $lane_hold_room) || $last > $latest} {
          swap_cell $driver $master
          sta::delays_invalid
          break
        }
        puts [format "eco: %s to %s, setup %.1f to %.1f ps" $name [get_name $slower] $end_before $end_after]
        incr delayed
      }
    }
    puts "eco: $delayed clock swaps for setup"
  }

  # Slow the cells of paths that still miss hold
  # The endpoints are named before any swap, which leaves the timer's paths stale. Ports are left out.
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] \
    {get_full_name [get_property $path endpoint]}]
  set mended 0
  foreach endpoint $endpoints {
    if {[string first / $endpoint] < 0} continue
    incr mended [mend_hold [sta::find_pin $endpoint] 0.0]
  }
  puts "eco: $mended swaps for hold"

  # Speed the drivers of pins near the slew limit
  # Sign-off read 320.5 ps against the 320 ps limit at SS on two pins of run 44, which this extraction put just
  # under it, so every pin within 15 ps of the limit is taken. A driver keeps its faster flavour only where every
  # hold path through it stays met. Clock tree cells are left to the skew.
  set_max_transition [expr {$slew_limit - 15}] [current_design]
  tee -variable slew_log {report_check_types -max_slew -violators}
  set sped 0
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_log] {
    set pin [sta::find_pin $pin]
    if {$pin eq "" || $pin eq "NULL"} continue
    set cell [driver_cell $pin]
    if {[llength $cell] != 1} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [lsearch [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : \
      [[$iterm getNet] getSigType]}}] CLOCK] >= 0} continue
    set faster [faster_cell $cell]
    if {$faster eq ""} continue
    set master [get_lib_cells */[get_property $cell ref_name]]
    swap_cell $cell $faster
    set through [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay min]
    if {[llength $through] && [get_property $through slack] < 0} {
      swap_cell $cell $master
      continue
    }
    incr sped
  }
  puts "eco: $sped drivers made faster for slew"

  puts "eco: after"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  # Write the swaps
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
      lappend swaps [list $name $master]
    }
  }
  set file [open $swap_file w]
  puts $file [join $swaps \n]
  close $file
  puts "eco: [llength $swaps] swaps written"

} else {

  # Apply the swaps
  set applied [apply_swaps $swap_file]
  puts "eco: $applied swaps applied"

  # Check that every connected net kept its wire
  set bare 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      puts "eco: [$net getName] has no wire"
      incr bare
    }
  }
  if {$bare > 0} {
    error "eco: $bare nets lost their wires"
  }
  save_stage $eco_name.odb
}
