Integration notes
=================

The block is hardened once and placed once for each of the controller's eight
channels. This section tells you what the controller's top level must provide
and what it receives.

Hand-off views
--------------

``make views`` builds the hand-off set from the final database into
``build/flow/views``:

=======================  =====================================================
File                     Contents
=======================  =====================================================
``hpp.gds``              routed layout of ``hpp``, streamed with KLayout. The
                         SRAM cells are empty, because their abstracts have no
                         layout.
``hpp.lef``              abstract with pins, obstructions and the M7 supply pins
``hpp_SS.lib``,          timing model at SS and at FF, each written in a session
``hpp_FF.lib``           with one corner loaded and without the input driving
                         cell, carrying the lane windows as port arcs
``hpp.v``                final netlist with scan, without physical-only cells
``hpp.spef``             extracted parasitics, one process model for both corners
``hpp_func.sdc``,        ``func`` and ``shift`` constraints with the port budgets
``hpp_shift.sdc``        resolved to numbers for the built tree
=======================  =====================================================

Figures taken from these views rest on the SRAMs' typical-only timing views and
are estimates. The views of a run that did not close timing or routing carry
its misses, which ``signoff/pending`` lists.

Placement
---------

The outline was fixed at RTL freeze from 56% utilization at 1.6:1: a core of
262.440 x 164.160 um with a 1.08 um margin, so a die of 264.600 x 166.320 um.
The host links face north, where the fabric router abuts, the scheduler and the
control port face west, clock, reset and scan face east, and the four PHY lanes
face south in the PHY's bit order (see the physical design section).

Clocks and resets
-----------------

===============  ==============================================================
Input            Requirement
===============  ==============================================================
``core_clk``     1.067 GHz from the chip PLL, on the east edge
``hclk``         400 MHz fabric clock, asynchronous to ``core_clk``
``rck0/1``       forwarded by the PHY with read data, 1.067 GHz, any phase,
                 running during a core reset
``core_rst_n``   asserted for at least 64 ``core_clk`` cycles with every clock
                 running. The channel scheduler and the PHY data path must be
                 reset with it. Both must drop the reads they have accepted
                 and send no beat for them after ``core_rst_n`` has risen, and
                 must complete every write whose two beats they have taken.
``ahb_hresetn``  asserted and released on ``hclk`` edges, at least 4 cycles
===============  ==============================================================

Software must flush the block (``CTRL.FLUSH``, then wait for
``STATUS.FLUSH_DONE``) before a core reset or power-down, because promoted
dirty lines live only in DRAM frames until they are demoted. At
``FLUSH_DONE`` the scheduler has taken both beats of every demotion write, so
the write rule above keeps them across the reset.

The promotion area (``PROMO_BASE``) takes 8 MB of the DRAM DIMM, which the
host's DRAM address map must leave out.

Power
-----

The supply pins are the M7 straps of ``VDD`` and ``VSS``. The controller's
grid adds its own drop to the block's. The block's static IR drop, measured
by the sign-off command's IR-drop check on run 17's layout, is 1.02% on
``VDD`` and 0.97% on ``VSS``, against a limit of 3% per rail. Run 47's
sign-off gave 1.02% on the worst rail. Both are estimates, because the SRAM
views carry no power and 4 mW per SRAM is assumed.

Scan
----

Sixteen chains run between ``scan_in[k]`` and ``scan_out[k]``: chains 0 to 10
on ``core_clk``, 11 and 12 on ``rck0``, 13 and 14 on ``rck1`` and 15 on
``hclk``. ASAP7's scan flop has only an inverted output, so a bit is inverted once
by every flop that it passes and leaves a chain of odd length inverted. Shift runs at 100 MHz on every clock with ``scan_en`` high.
