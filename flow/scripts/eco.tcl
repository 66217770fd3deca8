# Timing ECO on the routed layout

# The ECO runs in two sessions. The first finds threshold swaps for the failing setup paths, and
# the second applies them to a fresh copy of the routed database. Applied by the resizer, the
# swaps dropped the detailed routes of 65 nets that they touched (trial on run 23), while a plain
# master swap keeps every wire.
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 5_2_route.odb
set block [ord::get_db_block]
set swap_file $flow_build/reports/5_3_eco_swaps.txt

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
  write_spef $flow_build/5_3_eco.spef
  read_spef $flow_build/5_3_eco.spef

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
  read_spef $flow_build/5_3_eco.spef
  puts "eco: before"
  report_worst_slack -max -digits 1
  report_tns -digits 1

  # Swap failing setup paths to faster threshold flavours
  # A swap changes only the threshold implant and keeps the footprint and every pin. Incremental
  # global routing is opened first, because a swap on a database loaded with routes crashed the
  # router's change callback outside it.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set_false_path -to [get_ports {phy_wr0_* phy_wr1_*}]
  repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_last_gasp
  puts "eco: after"
  report_worst_slack -max -digits 1
  report_tns -digits 1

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
  set file [open $swap_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  set applied 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot apply '$line'"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      error "eco: $master_name does not fit $name"
    }
    $inst swapMaster $master
    incr applied
  }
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
  save_stage 5_3_eco.odb
}
