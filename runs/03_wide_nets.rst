Scan enable and wide nets
=========================

With scan_en left free (unset_case_analysis after reading the SDC), repair_design
after placement strung its 15,894 loads into one chain of 29 BUFx24 cells::

  scan_en (in)                  470.0 input delay
  input1258/Y (BUFx12)          600.4
  wire8387/Y (BUFx24)  ...  wire8194/Y (BUFx24)   3299.2
  u_host_if.g_write[0].entry_upper_q[34]/SE       slack -2474.7

and the same repair turned the lane select nets of u_cmd into chains of 45
buffers (u_wr_lane1.phy_data[209]/D at -1700.6 ps).

Diagnosis: repair_design mends slew, capacitance and wire length on a placed
net but builds no fanout tree. repair_design -pre_placement on every net built
trees (21,284 buffers in 22,002 nets) but doubled the logic depth of ordinary
paths (six gain buffers in a row on a fanout of 19) and still left scan_en
paths at -288 ps.

Fix, in two parts:

* scan_en only switches in shift mode, so the flow bounds it with the shift
  budget, set_max_delay 7000 -from [get_ports scan_en]. Sign-off holds it at 0
  in func and times it in shift, so the bound is the flow's alone.
* Before global placement, repair_design -pre_placement runs with every net of
  24 pins or fewer set dont-touch, so trees are built on the wide nets only
  (4,748 buffers in 400 nets).

=============================  ============  =============  ============
After repair_design, SS        first run     trees on all   wide nets
=============================  ============  =============  ============
scan_en bound                  no            yes            yes
lane band region               no            no             yes
worst slack, core_clk          -2,678 ps     -1,108 ps      -641 ps
TNS, all groups                -20,843 ns    -1,263 ns      -975 ns
failing core_clk endpoints     21,927        3,739 (D)      3,854
=============================  ============  =============  ============

In the middle column 12,908 further SE endpoints failed before the bound was
added. The remaining paths are logic: u_migrate.superseded_q, u_cmd.g_sub and
u_regs.counter.
