Placed design at SS
===================

The flow ran from synthesis of the RTL in design.json to detailed placement
(make -f flow/flow.mk place check image, 8 threads). Synthesis gave 64,690
cells and 16,421 flops, and the floorplan stage sized the core at
260.604 x 163.620 um (aspect 1.59, 56.0%).

Placed timing at SS, 0.63 V, 100 C, func constraints with their 5% derates and
uncertainty, ideal clocks, placement parasitics::

  worst slack max -293.0
  tns max -109800.0
  worst slack min 22.9
  core_clk  worst    -19.0 ps  total      -67.5 ps  failing endpoints 14
  rck0      worst      0.0 ps  total        0.0 ps  failing endpoints 0
  rck1      worst      0.0 ps  total        0.0 ps  failing endpoints 0
  hclk      worst      0.0 ps  total        0.0 ps  failing endpoints 0
  tck0      worst   -273.5 ps  total   -55187.6 ps  failing endpoints 289
  tck1      worst   -293.0 ps  total   -54544.9 ps  failing endpoints 289
  placed cells 70709, SLVT 0.4 percent, cell area 11840 um2, utilization 59.1 percent

The worst core_clk paths run from the sketch register file read (rclk to
rdata_out 239.8 ps with the 10% view derate) through the counter add and the
same-counter bypass into u_sketch.write_data_q[1][*] (-19.0 ps at bit 38).

The tck groups hold every write-lane output and are not a result yet: with
ideal clocks tck reaches its pin at 0, while the data path carries clk to QN
(69 ps), the QN inverter (44 ps), the port buffer (86 ps) and the wire to the
pin (93 ps). The lane tree must make both branches alike. Note that the
launch flop's QN needs an inverter that the tck gate branch does not have.

=========================  ============  ============  ============
Run                        3_3 repair    3_4, before   3_4, final
=========================  ============  ============  ============
core_clk worst slack       +0.4 ps       -30.3 ps      -19.0 ps
core_clk failing ends      0             43            14
max slew violations        not reported  213           5 (0.3 ps)
placed cells               not counted   70,294        70,709
=========================  ============  ============  ============

The 3_4 "before" column is the previous run of the same netlist, without
repair_design after the post-legalization setup repair.

The floorplan check passed on 3_4_dplace.odb (16 chains: 11 on core_clk of
1,213 to 1,223 flops, 2 of 724 on each rck, 82 on hclk, 16,421 scan flops all
chained). The picture is build/flow/reports/3_4_dplace.png, drawn with the
supply straps removed in that session.

Not run: clock tree, routing, hold repair, the FF corner (placement loads the
slow corner only), signoff --early, static IR drop.
