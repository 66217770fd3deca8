Placement of the final RTL
==========================

The flow ran from a clean synthesis on the RTL of the last retiming step with
16 hot-list entries (commit 0b11429, ``make place check image``, 8 threads)::

  placed cells 70281, SLVT 0.7 percent, cell area 11801 um2, utilization 59.0 percent
  core_clk  worst    -47.2 ps  total    -1116.2 ps  failing endpoints 55
  rck0      worst      0.0 ps  total        0.0 ps  failing endpoints 0
  hclk      worst      0.0 ps  total        0.0 ps  failing endpoints 0
  tck0      worst   -282.2 ps  total   -55198.9 ps  failing endpoints 289
  check_floorplan: pass

Every failing core_clk endpoint is in the sketch's read-modify-write loop,
from the register file's ``rclk`` through the counter add and the bypass mux
into ``u_sketch.write_data_q`` (-47.2 ps at ``write_data_q[1][6]``). The
retiming removed every other unit from the failing list, and their paths now
hold at least +3.7 ps. The register file's read rests on a typical-only view
with a 10% derate, so the figure is an estimate.

The worst slack sits on the milestone's bound of about -47 ps (5% of the
period), not inside it, and swings between -24 and -47 ps from run to run on
nearly the same RTL (runs 6 and 8). The next step is to split the sketch loop
so that the bypass compare and the counter add do not follow the SRAM read
in one cycle.

=========================  ==============  ==============
3_4_dplace, SS, func       run 6           run 8
=========================  ==============  ==============
core_clk worst slack       -24.7 ps        -47.2 ps
core_clk failing ends      48              55
units failing              sketch          sketch
placed cells               71,262          70,281
SLVT                       1.1%            0.7%
=========================  ==============  ==============
