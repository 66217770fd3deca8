First whole sign-off run
========================

``signoff run signoff/hpp.toml`` was run on the placed database of run 6, to
see every check fail or pass before the clock tree and routing exist.

================  ==========================================================
Result            Checks
================  ==========================================================
PASS              lock, design, bench (18 of 18), coverage, size
                  (65,644 synthesized cells)
Open, as listed   mutants (24 of 30), gatesim (12 of 13: every run passes
                  on the synthesized netlist, the final netlist is missing),
                  and every layout, timing and deck check, which need
                  ``6_final.odb``
N/A               frozen, rebuilt, levels, faults
FAIL              goals, because the pending list held a row for it while
                  nothing failed under it
================  ==========================================================

The tool's line for the last one::

  fail pending/*: nothing fails under the pending row hpp:goals: remove the row

The row was removed, so the same run now ends with SIGNOFF OPEN. The goal
``bench_host_gbps`` reads 68.3 against its bound of 68.0. The record check
needs ``runs/signoff.csv``, which the first run with ``--record`` writes once
the layout exists.
