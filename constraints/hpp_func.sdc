# Kericho-HPP functional mode

# Core clock
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Read lane clocks
create_clock -name rck0 -period 937 [get_ports rck0]
create_clock -name rck1 -period 937 [get_ports rck1]
set_clock_uncertainty -setup 28 [get_clocks {rck0 rck1}]
set_clock_uncertainty -hold 8 [get_clocks {rck0 rck1}]

# Forwarded write lane clocks
# The source is the clock pin of each lane's tck gate, so the clock fails to build if the gate is renamed or bypassed.
# The name filter matches the gate in a flat netlist (u_wr_lane0.u_tck_gate.u_cell) and in a hierarchical one.
set lane0_gate [get_cells -hierarchical -filter "ref_name =~ ICGx* && full_name =~ *u_wr_lane0?u_tck_gate?u_cell"]
set lane1_gate [get_cells -hierarchical -filter "ref_name =~ ICGx* && full_name =~ *u_wr_lane1?u_tck_gate?u_cell"]
create_generated_clock -name tck0 -master_clock core_clk -divide_by 1 \
    -source [get_pins -of_objects $lane0_gate -filter "lib_pin_name == CLK"] [get_ports tck0]
create_generated_clock -name tck1 -master_clock core_clk -divide_by 1 \
    -source [get_pins -of_objects $lane1_gate -filter "lib_pin_name == CLK"] [get_ports tck1]
set_clock_uncertainty -setup 28 [get_clocks {tck0 tck1}]
set_clock_uncertainty -hold 8 [get_clocks {tck0 tck1}]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock domain crossings
# core_clk, rck0, rck1 and hclk are asynchronous. Every path between them ends in a two-flop synchronizer or carries data
# that a synchronized pointer or handshake qualifies, so hold is not checked. Setup is replaced by a 700 ps bound, which
# keeps the bits of a Gray pointer within one 937 ps period of each other after both trees' skew and the uncertainty.
# The exceptions come ahead of the port budgets, because at_mean_arrival times the design.
set_max_delay 700 -ignore_clock_latency -from [get_clocks rck0] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rck0]
set_max_delay 700 -ignore_clock_latency -from [get_clocks rck1] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rck1]
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks rck0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rck0]
set_false_path -hold -from [get_clocks rck1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rck1]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Reset crossings
# A reset port's path starts at the outside clock edge, so its bound adds the port budget and a 350 ps clock insertion to
# the 700 ps crossing bound. core_rst_n enters the hclk synchronizer, and ahb_hresetn the core_clk one. The rck
# synchronizers take the core_clk copy of the reset and fall under the clock bounds above.
set_max_delay 1520 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks hclk]
set_max_delay 2300 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# Hold scan_en low so that scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {tck0 tck1 phy_wr0_* phy_wr1_*}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their models have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Host links
set_input_delay {*}$core_outside -max 420 [get_ports -filter "direction == input" host_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$core_outside -max 420 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" host_*]

# Scheduler command port
set_input_delay {*}$core_outside -max 470 [get_ports -filter "direction == input" sched_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" sched_*]
set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" sched_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" sched_*]

# AHB-Lite slave, ahb_hresetn included
set_input_delay {*}$fabric_outside -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_outside -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == output" ahb_*]

# Read lanes
# Data is valid from 240 ps before to 240 ps after each rck edge at the pin, so it settles 697 ps after the launching edge
# and holds 240 ps past it. The delays count from the rck pin, not from the mean arrival, because the window is the PHY's.
set_input_delay -clock rck0 -max 697 [get_ports {phy_rd0_valid phy_rd0_data*}]
set_input_delay -clock rck0 -min 240 [get_ports {phy_rd0_valid phy_rd0_data*}]
set_input_delay -clock rck1 -max 697 [get_ports {phy_rd1_valid phy_rd1_data*}]
set_input_delay -clock rck1 -min 240 [get_ports {phy_rd1_valid phy_rd1_data*}]

# Write lanes
# Every bit must change within 45 ps of its tck edge at the pins. With launch and capture on one edge, -45 for setup and
# +45 for hold give exactly that window around the tck pin.
set_output_delay -clock tck0 -max -45 [get_ports {phy_wr0_valid phy_wr0_data*}]
set_output_delay -clock tck0 -min 45 [get_ports {phy_wr0_valid phy_wr0_data*}]
set_output_delay -clock tck1 -max -45 [get_ports {phy_wr1_valid phy_wr1_data*}]
set_output_delay -clock tck1 -min 45 [get_ports {phy_wr1_valid phy_wr1_data*}]

# The tck ports carry the forwarded clock and no data, so this delay times no path. It keeps check_setup from listing the
# ports as unconstrained endpoints.
set_output_delay -clock core_clk 0 [get_ports {tck0 tck1}]

# Compare each write-lane bit with the tck edge that leaves with it, not with the next one. One core_clk edge launches
# both, and the window is a bound on their offset at the pins; the PHY centers its own capture clock. The testbench
# asserts the functional relation: a beat launched at edge t+2 holds until edge t+3, where the PHY model takes it.
set_multicycle_path -setup 0 -from [get_clocks core_clk] -to [get_clocks {tck0 tck1}]
set_multicycle_path -hold -1 -from [get_clocks core_clk] -to [get_clocks {tck0 tck1}]

# Reset and scan enable
set_input_delay {*}$core_outside -max 470 [get_ports {core_rst_n scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_en}]

# Scan ports by chain clock
# Chains 0 to 10 run on core_clk, 11 and 12 on rck0, 13 and 14 on rck1 and 15 on hclk. Each port is timed against its own
# chain's clock to avoid false crossings into the lanes and the AHB side.
foreach {clock first last} {core_clk 0 10 rck0 11 12 rck1 13 14 hclk 15 15} {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$outside -max 470 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 470 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
}
