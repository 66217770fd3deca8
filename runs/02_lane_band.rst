Read lanes placed away from their pins
======================================

The first placement of the RTL (no placement regions) missed the read window
on both lanes after repair_design::

  u_rd_lane0.capture_data[165]$_DFF_P_/D   required 885.1  arrival 947.6  slack -62.4
  phy_rd1_data[152] (in)   175.4 ps on the port net (42.5 fF)

Diagnosis: the capture flops followed their fanout (FIFO entries and the
steering in the centre) and left their pins. The capture flop of
phy_rd1_data[152] (pin at x 201, south edge) was placed at (26.0, 67.2), in the
other subchannel's half and 67 um up. The write-lane launch flops did the same
(u_wr_lane0.phy_data[33] at x 223 for a pin at x 18).

Fix: global placement now holds each read lane and write lane in its half of
the lane band (y 0 to 20 um) by an inclusive region with a group of its
cells. The first attempt added the cells to the region without a group, and
the placer ignored it (only "Initialize Region: Top-level" in the log); with
odb::dbGroup_create on the region it initializes lane0 and lane1.

==============================  ===========  ===========
After repair_design, SS         no region    lane band
==============================  ===========  ===========
rck0 worst slack                -62.4 ps     +51.5 ps
rck1 worst slack                -29.2 ps     +71.1 ps
cells in each lane region       none         2,042
==============================  ===========  ===========

The write lanes (groups tck0, tck1) still show -250 to -370 ps, which the
ideal tck clock makes unavoidable before the lane tree is built.
