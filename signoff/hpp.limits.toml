# Kericho-HPP channel block limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power estimate
[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 4.0
fakeram7_64x256 = 4.0

# 1.067 GHz clocks
[[timing.clock]]
name = ["core_clk", "rck0", "rck1", "tck0", "tck1"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# fabric clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# write lanes, window at the pin around tck
[[timing.port]]
name = ["phy_wr0_*", "phy_wr1_*", "tck0", "tck1"]
modes = ["func"]
output_ns = [0.045, -0.045]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# read lanes, window at the pin around rck
[[timing.port]]
name = ["phy_rd0_*", "phy_rd1_*", "rck0", "rck1"]
modes = ["func"]
input_ns = [0.240, 0.697]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# north host links
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# west scheduler command port
[[timing.port]]
name = ["sched_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# west AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# host throughput, one line a cycle
[[goal]]
figure = "bench_host_gbps"
min = 68.0

# corners
[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"
