Placement of the retimed RTL
============================

The flow was run from a clean build folder on the RTL of commit c9ae005
(``make place check image``, 8 threads), which holds the retiming of the
core. Synthesis, floorplan and every placement stage ran unchanged.

Placed timing at SS, functional mode, ideal clocks, placement parasitics::

  placed cells 71262, SLVT 1.1 percent, cell area 11901 um2, utilization 59.1 percent
  core_clk  worst    -24.7 ps  total     -436.8 ps  failing endpoints 48
  rck0      worst      0.0 ps  total        0.0 ps  failing endpoints 0
  hclk      worst      0.0 ps  total        0.0 ps  failing endpoints 0
  tck0      worst   -265.1 ps  total   -55422.9 ps  failing endpoints 289

The worst path is still the sketch's read-modify-write loop, from the
register file's ``rclk`` through the counter add and the bypass mux into
``u_sketch.write_data_q[1][39]`` (-24.7 ps). The register file's read rests on
a typical-only view with a 10% derate, so the figure is an estimate. It lies
inside the milestone's bound of about -47 ps (5% of the period).

=========================  ==============  ==============
3_4_dplace, SS, func       run 5           run 6
=========================  ==============  ==============
core_clk worst slack       -19.0 ps        -24.7 ps
core_clk failing ends      14              48
placed cells               70,709          71,262
SLVT                       0.4%            1.1%
floorplan and scan check   pass            pass
=========================  ==============  ==============

Run 5 ran on RTL that was still being retimed, so the two differ by more
than the seed. The ``tck`` groups are not a result before the lane clock
trees exist. Not run: clock tree, routing, hold, the FF corner.
