# Electrical and timing repair

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
load_stage 3_2_stitch.odb
read_constraints
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Give each tied input its own tie cell
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $tie
}

# Repair slew, capacitance and fanout without SLVT
estimate_parasitics -placement
set_dont_use *_ASAP7_75t_SL
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup, with SLVT allowed
# The write-lane outputs are left out until the lane tree exists, because with an
# ideal clock tck reaches its pin at 0 and no repair of the data side can meet it.
set_false_path -to [get_ports {phy_wr0_* phy_wr1_*}]
unset_dont_use *_ASAP7_75t_SL
set_flow_dont_use
repair_timing -setup -setup_margin 0 -max_utilization 80
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_3_repair.odb
