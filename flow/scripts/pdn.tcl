# Power grid

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 2_2_scan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, M7 straps are the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts to 80 nm, because the default arrays break the 45 nm cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro grid, M5 straps across the M4 supply rails
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 3.0 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Check the supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "grid: $net fails the connectivity check"
  }
}
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "grid: $loose supply pins are not connected"
}
puts "grid: every supply pin is connected"

save_stage 2_3_pdn.odb
