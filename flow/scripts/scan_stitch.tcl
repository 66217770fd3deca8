# Scan chain stitching

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_1_gplace.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 16
set domains {core_clk rck0 rck1 hclk}

# Group the scan flops by clock
foreach domain $domains {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  set names [lsort -unique [lmap clock $clocks {get_name $clock}]]
  if {[llength $names] != 1 || [lindex $names 0] ni $domains} {
    error "scan: [$inst getName] is clocked by '$names'"
  }
  lappend members([lindex $names 0]) $inst
}

# Share the chains out by flop count, at least one a domain
set total 0
foreach domain $domains {
  incr total [llength $members($domain)]
}
set spare [expr {$chain_count - [llength $domains]}]
foreach domain $domains {
  set chains($domain) [expr {1 + int(floor($spare * [llength $members($domain)] / double($total)))}]
}
while {[tcl::mathop::+ {*}[lmap domain $domains {set chains($domain)}]] < $chain_count} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if {[llength $members($domain)] / double($chains($domain)) > [llength $members($longest)] / double($chains($longest))} {
      set longest $domain
    }
  }
  incr chains($longest)
}

# Find synchronizer flops
# A chain never ends on one, so that no scan output is taken from a flop that samples another domain.
proc in_synchronizer {inst} {
  return [regexp {sync[^.]*\.stage_q} [string map {\\ {}} [$inst getName]]]
}
set sync_flops 0
foreach domain $domains {
  foreach inst $members($domain) {
    incr sync_flops [in_synchronizer $inst]
  }
}
if {$sync_flops == 0} {
  error "scan: no synchronizer flops found, the name query needs updating"
}
puts "scan: $sync_flops synchronizer flops"

# Order flops along a serpentine of 10 um bands
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int($y / (10.0 * $::dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}
proc compare_serpentine {a b} {
  lassign [lindex $a 1] band_a along_a
  lassign [lindex $b 1] band_b along_b
  if {$band_a != $band_b} {
    return [expr {$band_a < $band_b ? -1 : 1}]
  }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}

# Buffer a scan input port and return the buffered net
proc input_buffer {port_name location} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_port"]
    $bterm connect $net
  }
  set buffer [new_buffer $port_name $location]
  set inner [odb::dbNet_create $block "[$buffer getName]_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Drive a scan output port from a net through a new buffer
# Synthesis may leave the port on a constant net that other ports share, so the port
# moves to a net of its own and the old driver goes only when nothing else uses it.
proc output_buffer {port_name source location} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    drop_idle_driver $old_net
  }
  set net [odb::dbNet_create $block "${port_name}_port"]
  $bterm connect $net
  set buffer [new_buffer $port_name $location]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

proc new_buffer {port_name location} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set name "scan_buffer_[string map {[ _ ] {}} $port_name]"
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a tie or buffer left without loads
proc drop_idle_driver {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
  set input [$driver findITerm A]
  set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  drop_idle_driver $source
}

# Output net of a flop, created when unused
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch each domain's chains
set report [open $::flow_build/reports/scan_chains.txt w]
set chain 0
foreach domain $domains {
  set keyed [lmap inst $members($domain) {list $inst [serpentine_key $inst]}]
  set ordered [lmap pair [lsort -command compare_serpentine $keyed] {lindex $pair 0}]
  set count [llength $ordered]
  set per_chain [expr {int(ceil($count / double($chains($domain))))}]
  for {set part 0} {$part < $chains($domain)} {incr part} {
    set flops [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set last [expr {[llength $flops] - 1}]
    if {[in_synchronizer [lindex $flops $last]]} {
      set index $last
      while {$index >= 0 && [in_synchronizer [lindex $flops $index]]} {
        incr index -1
      }
      if {$index < 0} {
        error "scan: chain $chain holds only synchronizer flops"
      }
      set moved [lindex $flops $index]
      set flops [concat [lreplace $flops $index $index] [list $moved]]
    }

    set previous [input_buffer "scan_in\[$chain\]" [[lindex $flops 0] getLocation]]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [flop_output $inst]
    }
    output_buffer "scan_out\[$chain\]" $previous [[lindex $flops end] getLocation]

    # Each stage inverts, so scan_out shows scan_in inverted when the length is odd.
    puts [format "scan: chain %2d %-8s %5d flops%s" $chain $domain [llength $flops] \
      [expr {[llength $flops] % 2 ? ", inverting" : ""}]]
    puts $report "chain $chain $domain [llength $flops]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
    incr chain
  }
}
close $report

# Check that every endpoint is constrained now the scan inputs are driven
check_constraints

save_stage 3_2_stitch.odb
