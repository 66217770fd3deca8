# Clock tree synthesis and repair

# Repair step (CTS_STEP=repair)
# It runs in a session of its own, because it loads SS and FF where the tree step loads SS only.
if {$::env(CTS_STEP) eq "repair"} {

  # Read both corners and the constraints with the tree built
  # The port budgets then count from the register nearest the mean arrival. As in the other
  # stages, scan_en is left free with the shift budget.
  source $::env(FLOW_ROOT)/flow/scripts/corners.tcl
  load_stage 4_1_cts.odb
  read_tree_constraints
  set_flow_dont_use

  # Leave the write lanes out of the repair
  # With two corners loaded, tck takes latency from both corners and its hold reads 140 ps short,
  # which one corner alone does not show. The lanes are balanced by hand, one corner at a time.
  exclude_write_lanes
  reread_tree_constraints {estimate_parasitics -placement}
  puts "repair: before"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Repair slew and capacitance on the nets that the tree step made
  # The gate copies share their gate's enable and test enable nets, which then span up to 250 um. On run 50's
  # placement with copied gates they read up to 948 ps of slew here, and timing repair began at -400.7 ps.
  repair_design -slew_margin 20 -cap_margin 10
  estimate_parasitics -placement

  # Repair setup with SLVT
  repair_timing -setup -setup_margin 0 -max_utilization 80 -skip_last_gasp

  # Repair hold at both corners with the hold buffers and without SLVT
  # At FF about 6,200 scan inputs miss hold, most by less than 30 ps, because a chain steps between regions that share
  # only the root. The flow bars the HB*xp67 cells with the other weak cells, but HB4xp67 gives about 36 ps at FF
  # where BUFx2 gives 15 ps. On run 19's tree one round left 309 of 11,013 endpoints short, by at most 13.4 ps, with
  # 10,200 cells, where BUFx2 took 16,894 in two rounds and met them all. The global-route stage meets the rest.
  set_dont_use *_ASAP7_75t_SL
  unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
  if {[catch {repair_timing -hold -hold_margin 15 -max_utilization 80 -max_buffer_percent 20} error]} {
    if {![string match *RSZ-0060* $error]} {
      error $error
    }
    puts "repair: hold repair stopped at its buffer bound"
  }
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

  # Legalize, then recover the setup that the hold buffers and their legalization took
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -max_utilization 80 -skip_last_gasp
  detailed_placement
  check_placement -verbose

  # Report repaired timing, worst of both corners, with the write lanes still left out
  estimate_parasitics -placement
  set timing $flow_build/reports/4_2_timing.txt
  file mkdir [file dirname $timing]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1 > $timing
  report_tns -digits 1 >> $timing
  report_worst_slack -min -digits 1 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

  puts "save: 4_2_cts_repair.odb"
  write_db $flow_build/4_2_cts_repair.odb
  exit
}

# Tree step (CTS_STEP=tree)
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_4_dplace.odb
read_constraints
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Tree settings
# The tree builder of the flow reached 386 ps of mean insertion and 96 ps of skew here, through
# binary levels and balancing buffers, so the trees are built by this script. Leaves and levels are
# BUFx12 in SLVT. The feed stages, the gate heads and the SRAM buffers drive long wires and are
# BUFx16f, which on run 51's placement brought the far west gates 20 ps earlier than BUFx12 and 27 ps
# earlier than BUFx24, whose input loads the stage before. The root, driven by the port, is BUFx24. A leaf drives at most 24 registers,
# since a leaf of 26 read 60.2 ps of clock slew at TT in run 51 (limit 60 ps).
set tree_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set root_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set leaf_limit 24
set leaf_span [expr {20 * $dbu}]
set fanout 8
set region_limit 800

# Split register regions to at most 64 um
# The directory's channels made one region of 420 registers over 100 by 60 um in run 51, whose top net
# alone took 20 ps and which came last of all sinks at the tree stage.
set region_span [expr {64 * $dbu}]
set trunk_step [expr {80 * $dbu}]
set gate_span [expr {64 * $dbu}]
set stage_delay 25.0
set tree_cells {}

# Keep tree cells out of the macros
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
      [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }
}

# Delay in ps of a clock wire of a length in um into one input, with the clock wire estimate
proc stub_delay {length} {
  return [expr {30.0 * $length * (0.215 * $length / 2 + 1.2) * 1e-3}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_center {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Halve a point set along its wider side until each part is small enough
proc split_points {points limit span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $limit && max($dx, $dy) <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_points [lrange $sorted $half end] $limit $span]]
}

proc clear_point {x y} {
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set moves [lsort -integer -index 2 [lmap move $moves {list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]}]]
      set x [expr {$x + [lindex $moves 0 0]}]
      set y [expr {$y + [lindex $moves 0 1]}]
    }
  }
  set x [expr {max([$::core xMin], min([$::core xMax] - 2 * $::dbu, $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - $::dbu, $y))}]
  return [list $x $y]
}

proc add_buffer {name x y {master ""}} {
  if {$master eq ""} {
    set master $::tree_buffer
  }
  lassign [clear_point $x $y] x y
  set inst [odb::dbInst_create $::block $master $name]
  dict set ::tree_cells $name 1
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc move_pins {points net} {
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Put a buffer on each group of points and return the buffer inputs as new points
proc buffer_groups {prefix points limit span} {
  set inputs {}
  set index 0
  foreach group [split_points $points $limit $span] {
    set inst [add_buffer ${prefix}_$index {*}[box_center $group]]
    move_pins $group [[$inst findITerm Y] getNet]
    lappend inputs [list {*}[pin_point [$inst findITerm A]] [$inst findITerm A]]
    incr index
  }
  return $inputs
}

# Build leaves and levels until at most top_limit inputs are left
proc build_levels {prefix points top_limit} {
  set current [buffer_groups ${prefix}_leaf $points $::leaf_limit $::leaf_span]
  set level 1
  while {[llength $current] > $top_limit} {
    incr level
    set current [buffer_groups ${prefix}_l$level $current $::fanout 1000000000]
  }
  return $current
}

proc input_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend points [list {*}[pin_point $iterm] $iterm]
    }
  }
  return $points
}

# Split a gate's register pins into parts of equal count along the wider side, each at most span wide
proc split_gate {points span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {max(1, int(ceil(max($dx, $dy) / double($span))))}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $sorted [expr {$part * [llength $sorted] / $count}] [expr {($part + 1) * [llength $sorted] / $count - 1}]]
  }
  return $parts
}

# Copy a clock gate with its enable and test enable, with a net of its own on the gated clock
proc copy_gate {inst copy} {
  set cell [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_copy$copy"]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK} || [$iterm getNet] eq "NULL"} continue
    [$cell findITerm $pin] connect [$iterm getNet]
  }
  set net [odb::dbNet_create $::block "[$inst getName]_copy${copy}_gclk"]
  $net setSigType CLOCK
  [$cell findITerm GCLK] connect $net
  $cell setPlacementStatus PLACED
  return $cell
}

# Build one clock: a tree under every gate and every register region, each with its top left open
proc build_clock {name net} {
  set registers {}
  set entries {}
  set index 0
  set copies 0
  foreach point [input_points $net] {
    set inst [[lindex $point 2] getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $point
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [input_points $gated]
    [lindex $point 2] disconnect

    # Give a core_clk gate whose registers spread wide a copy of the gate for each part of them
    # Each write-buffer entry's registers lie along the whole south band (x 2 to 248 um), since their data go to
    # both write lanes. With one gate, its head drove four second-level buffers across 181 um, the entries'
    # clocks came 48 ps (SS) after the port reference register at this stage of run 50, and its balancing
    # could not feed the gates early enough. A copy shares the gate's enable and test enable, so it passes the
    # same edges. Each copy then sits in the middle of its part, is fed by the balanced tree like any other
    # gate, and drives only local leaves.
    set parts [list $sinks]
    if {$name eq "core_clk"} {
      set parts [split_gate $sinks $::gate_span]
    }
    set copy 0
    foreach part $parts {
      if {$copy == 0} {
        set cell $inst
      } else {
        set cell [copy_gate $inst $copy]
        move_pins $part [[$cell findITerm GCLK] getNet]
      }
      incr copies [expr {$copy > 0}]
      incr copy

      # Move the gate to the middle of its registers
      # The placer left the read-lane FIFO gates up to 100 um from the far end of their entries, so their
      # trees were the latest of the lane and set the whole rck insertion. Their enables have about 490 ps of
      # slack at SS.
      lassign [clear_point {*}[box_center $part]] x y
      set master [$cell getMaster]
      $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      set top [build_levels ${name}_g$index $part $::fanout]
      set head [add_buffer ${name}_g${index}_head {*}[pin_point [$cell findITerm GCLK]] $::trunk_buffer]
      set gated [[$cell findITerm GCLK] getNet]
      move_pins $top [[$head findITerm Y] getNet]
      [$head findITerm A] connect $gated
      lappend entries [$cell findITerm CLK]
      incr index
    }
  }
  set gates $index
  set regions [split_points $registers $::region_limit $::region_span]
  set index 0
  foreach region $regions {
    lappend entries [lindex [build_levels ${name}_r$index $region 1] 0 2]
    incr index
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  set root [add_buffer ${name}_root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $::root_buffer]
  [$root findITerm A] connect $net
  puts "cts: $name, [llength $registers] registers in [llength $regions] regions, $gates gated trees, $copies gate copies"
  return $entries
}

# Arrival midway between early and late, as sign-off measures latency
proc mid_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [mid_arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [$iterm isClocked]
  }
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] \
    && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Register clock pins reached through tree cells and gates
proc registers_below {iterm} {
  set found {}
  set frontier [list $iterm]
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set inst [$pin getInst]
      if {[dict exists $::tree_cells [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
              lappend next $load
            }
          }
        }
      } elseif {[is_register_clock $pin]} {
        lappend found $pin
      }
    }
    set frontier $next
  }
  return $found
}

# Cells at and below a pin
proc cells_below {iterm} {
  set found {}
  set frontier [list $iterm]
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set inst [$pin getInst]
      if {[dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Drive a group of pins through a chain of stages from a source net
proc feed_group {name group stages source} {
  set pins [lmap point $group {lindex $point 2}]
  set net [[lindex $pins 0] getNet]

  # Remove the old chain
  # Other groups may hang on its nets, so their inputs move one stage up rather than lose the clock.
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match "${name}_feed_*" [$inst getName]]} break
    set upstream [[$inst findITerm A] getNet]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [lsearch $pins $iterm] < 0} {
        lappend others $iterm
      }
      $iterm disconnect
    }
    dict unset ::tree_cells [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach iterm $others {
      $iterm connect $upstream
    }
    set net $upstream
  }
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
  }
  lassign [pin_point [$source getFirstOutput]] source_x source_y
  lassign [box_center $group] group_x group_y
  set loads $pins

  # Place the first stage beside the source and the last at the group, the rest evenly between
  # In run 51, with every stage inside the line, the root's net reached 33 chains up to 48 um away and took
  # 30 ps, and a last stage 38 um from eight gates took 34 ps once routed.
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {$stages == 1 ? 1.0 : ($stage - 1) / double($stages - 1)}]
    set inst [add_buffer ${name}_feed_[incr ::feed_index] [expr {$source_x + ($group_x - $source_x) * $share}] \
      [expr {$source_y + ($group_y - $source_y) * $share}] $::trunk_buffer]
    foreach load $loads {
      $load connect [[$inst findITerm Y] getNet]
    }
    set loads [list [$inst findITerm A]]
  }
  foreach load $loads {
    $load connect $source
  }
  return [lindex $loads 0]
}

# Feed every region, gate and lane root from the root so that all of them meet one arrival
# Groups share a place and a downstream latency within 15 ps. Whole stages set the coarse arrival,
# and the chain's first input then moves to the tree net whose arrival removes what is left.
proc balance_clock {name entries} {
  set root [[[$::block findInst ${name}_root] findITerm Y] getNet]
  foreach entry $entries {
    $entry connect $root
  }
  estimate_parasitics -placement
  set points {}
  foreach entry $entries {
    set downstream [expr {[mean_arrival [registers_below $entry]] - [mid_arrival $entry]}]
    lappend points [list {*}[pin_point $entry] $entry $downstream]
  }
  set groups {}
  foreach place [split_points $points 8 [expr {30 * $::dbu}]] {
    set place [lsort -real -index 3 $place]
    set group [list [lindex $place 0]]
    foreach point [lrange $place 1 end] {
      if {[lindex $point 3] - [lindex $group 0 3] > 15} {
        lappend groups $group
        set group {}
      }
      lappend group $point
    }
    lappend groups $group
  }

  # Feed every group through its least stages and measure where each arrives
  # A group within one trunk step of the root takes one stage, and a farther one a stage at the root and one
  # for each trunk step. The latest group then sets the target. In run 51 an estimate of 30 ps a stage set it,
  # and the far groups took a stage more than their distance needs, at about 47 ps a stage.
  lassign [pin_point [$root getFirstOutput]] root_x root_y
  set starts {}
  foreach group $groups {
    lassign [box_center $group] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set least [expr {$distance <= $::trunk_step ? 1 : 1 + int(ceil($distance / double($::trunk_step)))}]
    dict set starts $group [list $least [feed_group $name $group $least $root] $least]
  }
  estimate_parasitics -placement
  set target 0.0
  set arrivals {}
  foreach group $groups {
    dict set arrivals $group [mean_arrival [concat {*}[lmap point $group {registers_below [lindex $point 2]}]]]
    set target [expr {max($target, [dict get $arrivals $group])}]
  }
  foreach group $groups {
    lassign [dict get $starts $group] least start
    set stages [expr {$least + int(round(($target - [dict get $arrivals $group]) / $::stage_delay))}]
    if {$stages > $least} {
      dict set starts $group [list $stages [feed_group $name $group $stages $root] $least]
    }
  }
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
  puts [format "cts: %s, target %.1f ps, set by %s at %d stages" $name $target \
    [[[lindex $latest 0 2] getInst] getName] [lindex [dict get $starts $latest] 0]]

  # Correct by whole stages, then move each chain's first input
  for {set pass 0} {$pass < 10} {incr pass} {
    estimate_parasitics -placement
    set means {}
    foreach group $groups {
      dict set means $group [mean_arrival [concat {*}[lmap point $group {registers_below [lindex $point 2]}]]]
    }
    set all [concat {*}[lmap point $points {registers_below [lindex $point 2]}]]
    set goal [mean_arrival $all]

    # Aim no earlier than a group that is already at its least stages
    # Such a group cannot come earlier, so the rest come to it. In a trial on run 51's placement, aiming at the
    # mean alone left the far west groups 28 ps late.
    foreach group $groups {
      lassign [dict get $starts $group] stages start least
      if {$stages == $least} {
        set goal [expr {max($goal, [dict get $means $group])}]
      }
    }

    # Stop on a measured state once every group lies near the goal
    # Each correction re-hangs inputs that other groups may hang on, so late passes swing rather than settle.
    # On run 50's placement with copied gates, the groups came within 14.3 ps after three passes and 19.1 after
    # six, and ten unchecked passes left two gated trees 45 ps early and one 28 ps late. On run 51's placement
    # with the present chains, the worst group stayed at 12.2 ps from the second pass to the fifth.
    set worst [tcl::mathfunc::max {*}[lmap group $groups {expr {abs([dict get $means $group] - $goal)}}]]
    puts [format "cts: %s, pass %d, worst group %.1f ps from %.1f ps" $name $pass $worst $goal]
    if {$worst <= 10 || ($pass >= 3 && $worst <= 15)} break
    set candidates {}
    foreach inst [$::block getInsts] {
      if {[regexp "^${name}_(root|feed_\\d+)$" [$inst getName]]} {
        set output [$inst findITerm Y]
        lappend candidates [list $output [mid_arrival $output] {*}[pin_point $output]]
      }
    }
    set moved 0
    foreach group $groups {
      lassign [dict get $starts $group] stages start least
      set error [expr {[dict get $means $group] - $goal}]
      if {abs($error) <= 6} continue
      set step [expr {int(round($error / $::stage_delay))}]
      if {$step != 0 && $stages - $step >= $least} {
        set stages [expr {$stages - $step}]
        dict set starts $group [list $stages [feed_group $name $group $stages $root] $least]
        incr moved
        continue
      }
      set below [cells_below $start]
      set want [expr {[mid_arrival $start] - $error}]
      lassign [pin_point $start] x y
      set best {}
      foreach candidate $candidates {
        lassign $candidate output arrival cx cy
        if {[dict exists $below [[$output getInst] getName]]} continue
        set length [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
        set stub [stub_delay $length]
        set cost [expr {abs($arrival + $stub - $want) + 0.05 * $length}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $output]
        }
      }
      if {$best eq "" || [[lindex $best 1] getNet] eq [$start getNet]} continue
      $start disconnect
      $start connect [[lindex $best 1] getNet]
      incr moved
    }
    if {!$moved} break
  }
  puts [format "cts: %s, %d fed groups after %d passes, mean %.1f ps" $name [llength $groups] $pass $goal]
}

# Tell whether a tree cell lies below an instance
proc is_below {inst ancestor} {
  while {[dict exists $::tree_cells [$inst getName]]} {
    if {$inst eq $ancestor} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[$net getFirstOutput] getInst]
  }
  return 0
}

# Move the inputs of early or late leaves to nearby tree nets whose arrival suits them
# A leaf only moves within its own gate's tree, or among the ungated nets.
proc trim_leaves {name tolerance} {
  estimate_parasitics -placement
  set leaves {}
  set all {}
  foreach inst [$::block getInsts] {
    if {![regexp "^${name}_(\[gr\])(\\d+)_leaf_\\d+$" [$inst getName]]} continue
    set below [registers_below [$inst findITerm A]]
    lappend leaves [list $inst [mean_arrival $below]]
    lappend all {*}$below
  }
  set target [mean_arrival $all]
  set candidates {}
  foreach inst [$::block getInsts] {
    set iname [$inst getName]
    if {![dict exists $::tree_cells $iname] || [regexp {_leaf_\d+(_delay(_\d+)?)?$} $iname]} continue
    if {[regexp "^${name}_(g\\d+)_" $iname -> domain]} {
    } elseif {[regexp "^${name}_(r\\d+_|root|feed_)" $iname]} {
      set domain free
    } else {
      continue
    }
    set output [$inst findITerm Y]
    lappend candidates [list $output [mid_arrival $output] {*}[pin_point $output] $domain]
  }
  # Leaves are no candidates: hung on each other's nets they formed chains of two or three leaves under
  # one gate, 85 ps apart, when a whole gated tree came early. A leaf that moved takes no loads and one
  # that took a load stays, within a pass. A net under the leaf is never a candidate.
  set fixed {}
  set moved 0
  foreach leaf $leaves {
    lassign $leaf inst mean
    set error [expr {$mean - $target}]
    if {abs($error) <= $tolerance || [dict exists $fixed [$inst getName]]} continue
    regexp "^${name}_(\[gr\]\\d+)_" [$inst getName] -> domain
    if {[string match r* $domain]} {
      set domain free
    }
    set input [$inst findITerm A]
    set want [expr {[mid_arrival $input] - $error}]
    lassign [pin_point $input] x y
    set best {}
    foreach candidate $candidates {
      lassign $candidate output arrival cx cy owner_domain
      set owner [[$output getInst] getName]
      if {$owner_domain ne $domain || $owner eq [$inst getName] || [dict exists $fixed moved,$owner]} continue
      if {[is_below [$output getInst] $inst]} continue
      set length [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
      if {$length > 40} continue
      set stub [stub_delay $length]
      set cost [expr {abs($arrival + $stub - $want)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $output]
      }
    }
    if {$best eq "" || [lindex $best 0] >= abs($error) - 5} continue
    set output [lindex $best 1]
    $input disconnect
    $input connect [$output getNet]
    dict set fixed [[$output getInst] getName] 1
    dict set fixed moved,[$inst getName] 1
    incr moved
  }
  puts [format "cts: %s, %d of %d leaves moved toward %.1f ps" $name $moved [llength $leaves] $target]
}

# Correct leaves still off the mean by whole stages
# Trimming finds no net of the right arrival within reach for some leaves. An early leaf then gets one more buffer
# ahead of it, and a late leaf moves to its parent's input, never above a gate head or a root.
proc step_leaves {name tolerance} {
  estimate_parasitics -placement
  set leaves {}
  set all {}
  foreach inst [$::block getInsts] {
    if {![regexp "^${name}_(\[gr\])(\\d+)_leaf_\\d+$" [$inst getName]]} continue
    set below [registers_below [$inst findITerm A]]
    lappend leaves [list $inst [mean_arrival $below]]
    lappend all {*}$below
  }
  set target [mean_arrival $all]
  set delayed 0
  set raised 0
  foreach leaf $leaves {
    lassign $leaf inst mean
    set error [expr {$mean - $target}]
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$error < -$tolerance} {
      set buffer_name [$inst getName]_delay
      set count 1
      while {[$::block findInst $buffer_name] ne "NULL"} {
        set buffer_name [$inst getName]_delay_[incr count]
      }
      set buffer [add_buffer $buffer_name {*}[pin_point $input]]
      $input disconnect
      $input connect [[$buffer findITerm Y] getNet]
      [$buffer findITerm A] connect $net
      incr delayed
    } elseif {$error > $tolerance} {
      set parent [[$net getFirstOutput] getInst]
      if {![dict exists $::tree_cells [$parent getName]] || [regexp {_(root|root_\d+|head)$} [$parent getName]]} continue
      $input disconnect
      $input connect [[$parent findITerm A] getNet]
      incr raised
    }
  }
  puts [format "cts: %s, %d leaves delayed and %d raised toward %.1f ps" $name $delayed $raised $target]
}

# Give the host write-buffer gates the SLVT gate
# Their enables come from host_req_valid, 420 ps into the cycle, and the gate's clock is the earliest
# of its tree. The regular gate's 75 ps of setup left run 27 28 ps short after the tree stage, and the
# SLVT gate needs 53 ps.
set fast_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match {u_host_if.g_write*.u_entry_gate.u_cell} [$inst getName]]} {
    $inst swapMaster $fast_gate
  }
}

# Take the SRAM clock pins off the net
# Each pin carries 25 fF, as much as 50 flops, so it gets a buffer of its own on the register tree
# once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      $iterm disconnect
      dict lappend sram_pins $inst $iterm
    }
  }
}
puts "cts: [llength [concat {*}[dict values $sram_pins]]] SRAM clock pins on [dict size $sram_pins] macros"

# Build the write-lane trees
source $::env(FLOW_ROOT)/flow/scripts/lane_clocks.tcl

# Build the trees
set feed_index 0
set entries {}
foreach clock {core_clk rck0 rck1 hclk} {
  dict set entries $clock [build_clock $clock [$block findNet $clock]]
}
dict lappend entries core_clk {*}$lane_roots
set_propagated_clock [all_clocks]

# Balance each clock
foreach clock {core_clk rck0 rck1 hclk} {
  balance_clock $clock [dict get $entries $clock]
}

# Share the root's loads between two root buffers on the clock pin
# After balancing, the root drives the first stage of every chain that starts beside it, 37 inputs on run 54's
# tree, whose global routes gave the root's output 64.7 ps of slew at SS. With the loads split by height between
# two roots, the same tree step on the same placement gave core_clk 291.9 to 372.4 ps at SS on global routes
# (mean 332.9 ps, skew 80.4 ps), against 291.1 to 374.9 ps (mean 339.3 ps, skew 83.9 ps) with one root.
# Three roots load the port's driver more and gained less.
proc split_root {name} {
  set root [$::block findInst ${name}_root]
  set net [[$root findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list {*}[pin_point $iterm] $iterm]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  lassign [pin_point [$root findITerm Y]] x y
  set second [add_buffer ${name}_root_1 $x [expr {$y + 2 * [[$root getMaster] getHeight]}] $::root_buffer]
  [$second findITerm A] connect [[$root findITerm A] getNet]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  move_pins $moved [[$second findITerm Y] getNet]
  puts "cts: $name, [llength $moved] of [llength $loads] root loads on a second root"
}
split_root core_clk

# Trim leaves twice
# A leaf more than 14 ps from the mean moves. With 20 ps, run 51's placement kept leaves up to 20 ps late,
# and the latest sinks came 17 ps after the mean.
foreach clock {core_clk rck0 rck1} {
  trim_leaves $clock 14
  trim_leaves $clock 14
}
step_leaves core_clk 14

# Hang each SRAM on the register tree through a buffer of its own
# The SRAMs launch late data (240 ps from the clock at SS) and hold their inputs 50 ps past it,
# so each is clocked ahead of the mean of the registers. The sketch register files lead by 25 ps,
# since their read-modify-write loop (read data, increment, write data) has the least slack, and a
# sketch clock 75 ps late on its capturing flop failed setup and hold there in run 23. The others lead
# by 5 ps.
# Retapping leaf nets to correct an SRAM moved the other SRAMs and the goal with it, and the
# errors swung by 50 ps. So a tap buffer of each SRAM sits on an upper tree level that arrives
# early, drives the long wire to the SRAM's own buffer, and delay pads beside that buffer make up
# the rest, added or taken away on the measured error.
set pad_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set pad_delay 21.0

# Put an SRAM's tap buffer on the upper-level net that brings it nearest the wanted arrival
# A late choice costs three times an early one.
proc tap_sram {tap pins want} {
  lassign [box_center [lmap pin $pins {list {*}[pin_point $pin] $pin}]] x y
  set best {}
  foreach candidate $::sram_taps {
    lassign $candidate output arrival cx cy
    set length [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
    set reach [expr {$arrival + 45 + [stub_delay $length]}]
    set cost [expr {abs($want - $reach) + 2 * max(0.0, $reach - $want) + 0.1 * $length}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $output $cx $cy]
    }
  }
  lassign $best cost output cx cy
  set input [$tap findITerm A]
  if {[$input getNet] eq [$output getNet]} {
    return 0
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [$output getNet]
  lassign [clear_point $cx $cy] cx cy
  $tap setLocation [expr {$cx - [[$tap getMaster] getWidth] / 2}] [expr {$cy - [[$tap getMaster] getHeight] / 2}]
  return 1
}

set heads {}
set taps {}
set leads {}
set index 0
dict for {inst pins} $sram_pins {
  lassign [box_center [lmap pin $pins {list {*}[pin_point $pin] $pin}]] x y
  set head [add_buffer core_clk_sram_$index $x $y $trunk_buffer]
  foreach pin $pins {
    $pin connect [[$head findITerm Y] getNet]
  }
  set tap [add_buffer core_clk_sram_${index}_tap $x $y $trunk_buffer]
  [$head findITerm A] connect [[$tap findITerm Y] getNet]
  lappend heads [$head findITerm A]
  lappend taps $tap
  lappend leads [expr {[string match u_sketch.* [$inst getName]] ? 25 : 5}]
  incr index
}
set pads [lrepeat [llength $heads] {}]
set wants {}
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set registers {}
  foreach entry [dict get $entries core_clk] {
    foreach pin [registers_below $entry] {
      if {![[[$pin getInst] getMaster] isBlock]} {
        lappend registers $pin
      }
    }
  }
  set mean [mean_arrival $registers]

  # Tap early, leaving about 40 ps for pads
  if {$pass == 0} {
    set sram_taps {}
    foreach inst [$block getInsts] {
      if {![regexp {^core_clk_(r\d+_l\d+|feed)_\d+$} [$inst getName]]} continue
      set output [$inst findITerm Y]
      lappend sram_taps [list $output [mid_arrival $output] {*}[pin_point $output]]
    }
    foreach tap $taps lead $leads position [lsearch -all $taps *] {
      lappend wants [expr {$mean - $lead - 40}]
      tap_sram $tap [dict get $sram_pins [lindex [dict keys $sram_pins] $position]] [lindex $wants end]
    }
    continue
  }

  # Add pads to an early SRAM, and take them from a late one or tap it earlier
  set errors {}
  set changed 0
  foreach head $heads tap $taps lead $leads position [lsearch -all $heads *] {
    set pins [dict get $sram_pins [lindex [dict keys $sram_pins] $position]]
    set error [expr {[mean_arrival $pins] - ($mean - $lead)}]
    lappend errors [format %.1f $error]
    if {($error >= -14 && $error <= 7) || $pass == 7} continue

    # Retap a late SRAM without pads
    # A retap that finds the same net again changes nothing, and is not counted, so that the loop can end.
    if {$error > 0 && ![llength [lindex $pads $position]]} {
      lset wants $position [expr {[lindex $wants $position] - $error - 10}]
      incr changed [tap_sram $tap $pins [lindex $wants $position]]
      continue
    }
    incr changed
    set inst [$head getInst]
    set count [expr {max(1, int(round(abs($error) / $pad_delay)))}]
    for {set step 0} {$step < $count} {incr step} {
      if {$error < 0} {
        set feed [$head getNet]
        set pad [add_buffer [$inst getName]_pad_[llength [lindex $pads $position]] {*}[pin_point $head] $pad_buffer]
        $head disconnect
        $head connect [[$pad findITerm Y] getNet]
        [$pad findITerm A] connect $feed
        lset pads $position [concat [lindex $pads $position] [$pad getName]]
      } elseif {[llength [lindex $pads $position]]} {
        set pad [$block findInst [lindex $pads $position end]]
        set feed [[$pad findITerm A] getNet]
        set net [[$pad findITerm Y] getNet]
        $head disconnect
        $head connect $feed
        dict unset tree_cells [$pad getName]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        lset pads $position [lrange [lindex $pads $position] 0 end-1]
      }
    }
  }
  puts "cts: SRAM clock errors [join $errors {, }] ps, $changed corrected"
  if {!$changed} break
}

# Correct the leaves once more
# The SRAM taps load upper tree nets and move the leaves below them. This pass took the skew at the
# tree stage from 75.6 to 68.1 ps in run 31.
step_leaves core_clk 14

# Remove tree buffers left without a load
# Trimming and the SRAM heads can take the last load off a feed chain. Run 17 kept two such buffers, whose
# open nets have no parasitics.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [dict keys $tree_cells] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset tree_cells $name
    incr removed
    set found 1
  }
}
puts "cts: $removed tree buffers without a load removed"

# Legalize the tree and lane cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report insertion and skew at SS
# Arrivals are midway between early and late and count from the clock pin.
set reports $flow_build/reports
file mkdir $reports
set lines {}
lappend lines [format "%-10s %7s %9s %9s %9s %9s" clock sinks "min ps" "max ps" "mean ps" "skew ps"]
foreach clock {core_clk rck0 rck1 hclk} {
  set origin [expr {([get_property [sta::find_pin $clock] arrival_max_rise] + [get_property [sta::find_pin $clock] arrival_min_rise]) / 2}]
  set cells [get_cells [all_registers -edge_triggered -clock $clock] -filter "ref_name !~ ICG*"]
  set arrivals {}
  foreach pin [get_pins -of_objects $cells -filter "is_register_clock == 1"] {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 - $origin}]
  }
  if {$clock eq "core_clk"} {
    foreach pin [concat {*}[dict values $sram_pins]] {
      lappend arrivals [expr {[mid_arrival $pin] - $origin}]
    }
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  lappend lines [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] $first $last \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$last - $first}]]
}
set tree_count 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[dict exists $tree_cells [$inst getName]]} {
    incr tree_count
  }
}
lappend lines [format "%d tree cells, %d cells, SLVT %.1f percent" $tree_count $cells [expr {100.0 * $slvt / $cells}]]
puts "cts: clocks at SS\n[join $lines \n]"
set file [open $reports/4_1_clocks.txt w]
puts $file [join $lines \n]
close $file
if {$slvt > 0.25 * $cells} {
  error "cts: SLVT cells exceed a quarter of the cells"
}

save_stage 4_1_cts.odb
