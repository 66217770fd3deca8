# Scan flop swap

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_1_floorplan.odb
read_constraints

set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# Remove a tie cell that no longer drives anything
proc drop_idle_tie {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Collect the flops
# ASAP7 has no scan twin of DFFHQx4 or of a flop with reset, so any other register stops the run.
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {[llength $others] > 0} {
  error "scan: registers without a scan twin:\n[join [lrange $others 0 19] \n]"
}

# Swap DFFHQN for SDFH
# SDFH has only QN, like DFFHQN, so the function is unchanged. Each chain stage inverts.
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_master_name
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped $scan_master_name
}
dict for {master count} $swapped {
  puts [format "scan: %6d %s" $count $master]
}

# Enable every clock gate in shift
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  drop_idle_tie $old_net
  incr gate_count
}
puts "scan: $gate_count clock gates take scan_en"

save_stage 2_2_scan.odb
