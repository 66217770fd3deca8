Eight hot-list entries
======================

With the retiming finished, the hot list was set to its smallest size
(``HOT_ENTRIES`` = 8), which brings the placed cell count nearest the planned
50,000. The bench passed all twelve runs at that size. The flow then stopped
in repair::

  [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.
  [INFO RSZ-0038] Inserted 142450 buffers in 41539 nets.
  worst slack max -4357.1
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [ERROR RSZ-0025] max utilization reached.

Diagnosis: global placement ended at its iteration limit with an overflow of
0.44, so the cells were still spread when repair_design ran, and it found
41,613 slew violations. The outline at 8 entries is smaller, and the
timing-driven placement did not settle in it. The cause inside the placer was
not traced in this run.

Fix: none yet. The default returned to 16 entries, the last size at which the
flow converged (run 6), and the choice of 8 stays open.

=========================  ==============  ==============
SS, func                   run 6 (16)      run 7 (8)
=========================  ==============  ==============
global placement           converged       5,000 iterations, overflow 0.44
core_clk worst slack       -24.7 ps        -4,357 ps after repair_design
buffers from repair        normal          142,450
stage reached              3_4             3_3, stopped
=========================  ==============  ==============
