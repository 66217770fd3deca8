Runs 27 to 37: lane branches, read-lane gates and the host gate enables
=====================================================================

Run 27 was ``make signoff`` from a clean checkout of ``f6af030``, the flow of
run 26 with the threshold-swap ECO. It repeated run 26 exactly to global
routing (setup -26.4 ps on the host write-buffer gate enables, hold +9.0 ps).
Its detailed routing then followed run 25's slow course, not run 23's:

.. code-block:: text

   run 23  48493 12414 10681 1062 311 135 88 72 ...
   run 25  49439 14052 11154 1536 811 603 541 483 415 ...
   run 27  49502 13212 11457 1512 825 567 465 430 ...

Run 27 has no firm write-lane stacks, so the stacks are not what slowed run
25's routing. The two runs share the SRAM tap buffers and pads and the macro
fanout buffers. Run 27 was stopped after eight iterations, to give the machine
to run 38, and a copy of its detailed routing was started on its global
routes with a violation report every second iteration, to find where the
violations sit.

The tree stage of run 27 showed three causes behind the open items.

* Write lanes. One root drove all eight leaves along the 130 um lane, and
  the outer leaves arrived 16 ps after the inner ones after the tree repair,
  so the launch flops spread over 18 ps.
* ``rck0`` insertion. The four FIFO gates of each read lane sat where the
  placer left them, up to 100 um from the far end of their entries, and
  their trees were the latest of the clock. The capture flops were padded to
  meet them, through four stages, and reached 218 to 260 ps.
* Host write-buffer gates. The enable comes from ``host_req_valid`` 420 ps
  into the cycle, crosses the die from the north edge to the buffer at the
  south edge, and meets a gate clock that arrives about 200 ps ahead of the
  registers. The regular gate's 75 ps of setup left 28 ps of slack missing.

Runs 28 to 37 each took run 27's placement, or run 35's, through the tree
stage, some of them further, with one change or a group of changes. Runs 30
to 37 also held the write-lane stacks firm.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 6 44 25 25

   * - Run
     - Change from run 27
     - ``core_clk`` after the tree stage (skew, range)
     - Other result
   * - 27
     - None
     - 55.3 ps, 288.7 to 344.0
     - Setup -26.4 ps after global routing
   * - 29
     - FIFO gates moved to the middle of their entries
     - 55.3 ps, unchanged
     - ``rck0`` capture 181 to 222 ps, ``rck1`` 173 to 213 ps
   * - 30
     - Run 29, lane branch buffers, SLVT host gates, firm lane stacks
     - 75.6 ps, 282.0 to 357.6
     - Lane 0 launch skew 6 ps; setup -9.0 ps, hold +1.5 ps after global
       routing
   * - 31
     - Run 30 and a last leaf correction after the SRAM buffers
     - 68.1 ps, 282.0 to 350.1
     -
   * - 32
     - Run 31 without the SLVT host gates
     - 58.0 ps, 288.7 to 346.7
     -
   * - 33, 34
     - Run 32, host gates swapped after balancing (34 also with the SRAM
       retap rule)
     - 74.7 ps, 278.5 to 353.3
     - The register mean moved from 326.2 to 320.1 ps
   * - 35
     - Run 30 without the SLVT host gates, with the SRAM retap rule and the
       enable restructured in the RTL (not kept)
     - 78.3 ps, 303.1 to 381.4
     - Enable slack at placement up by about 80 ps
   * - 36
     - Run 35, every gate with 300 ps of enable slack moved (18 gates)
     - 115.0 ps, 295.0 to 410.0
     -
   * - 37
     - Run 35, gates over 40 um from their registers moved (10 gates)
     - 109.4 ps, 303.7 to 413.1
     - Balance mean 359.5 ps

The lane branches and the FIFO gate move did what they were meant to do and
left ``core_clk`` alone (run 32). The write-lane report after the tree repair
of run 30 (placement estimate, SS) reads:

.. code-block:: text

   lane        bits  setup ps   hold ps  off. min  off. max    launch
   wr0          289       3.3       2.9     -12.8      -8.0       3.9
   wr1          289       4.4       1.9     -13.9      -9.3       3.9

against run 27's offsets of -12.2 to -4.2 ps and launch skew 6.9 ps. The
estimate left both runs inside the window, as it did run 23, whose routed
layout missed by 13.7 ps, so the lanes can only be judged after routing.

Every change that touched the ``core_clk`` gates moved the skew by 10 to 60 ps,
because the balance takes its common arrival from the latest group and the
leaf trimming then answers each new balance differently. The SLVT swap before
the trees cost 10 to 18 ps of skew over run 32, the swap after balancing
shifted the mean, and moving ``core_clk`` gates to their registers (runs 36
and 37) gave the balance a later common arrival (333.3 ps in run 35, 359.5 ps
in run 37). The RTL form of the enable fix (``write_slot`` decoded from
registers and the two late ports meeting it in the last gate) gained about
80 ps of enable slack at placement, but it came with a new synthesis and
placement, whose tree (run 35) ran to 381 ps. The RTL stays frozen as it was.

Run 38 takes the SLVT host gates, the lane branch buffers, the FIFO gate move,
the SRAM retap rule and the last leaf correction, without the firm stacks.
On run 27's placement that flow gives a ``core_clk`` skew of 69.9 ps after the
tree stage (280.2 to 350.1 ps).

Not run
-------

None of runs 28 to 37 was routed in detail. Run 28 (firm stacks alone) was
stopped in global routing, and run 30's detailed routing was stopped in its
first iteration. No sign-off, extraction or own check was made on any of them,
and every figure here is a placement or global-route estimate.
