# Kericho-HPP

Kericho-HPP is the hot-page promoter of one DDR5-8533 channel of a
memory-expansion controller, hardened once in ASAP7 at a 1.067 GHz core clock
and placed once per channel. It takes one 64-byte host request per core cycle,
looks it up in a 2,048-page remap directory, counts persistent accesses in a
count-min sketch, and sends commands to the channel scheduler. A migration
engine copies hot persistent pages into DRAM frames, and dirty victims back,
while demand traffic continues. Read data arrives from the PHY on two
source-synchronous lanes and write data leaves on two forwarded-clock lanes.

![Routed layout](runs/routed.png)

The picture is the routed layout of run 38, which run 42 keeps (see
`runs/runs.rst`).

**Status: not signed off.** Run 43 is `make signoff` from a clean checkout of
the committed flow (`9a491c3`, with the routing script of `2d6f961`). Sign-off
reads SIGNOFF FAIL. Detailed routing left one spot of 0.7 by 2 um above the
write-lane 0 pins unresolved, where the first rows along the edge are about
92% full, so routing, DRC and LVS fail there (four shorts and one spacing).
Timing misses only at the write-lane outputs, by 2.0 ps at SS (lane 0, setup
and hold) and 0.2 ps (lane 1, hold). Every other setup and hold path is met,
including the scan input that run 42 missed, and the lanes meet their window
at FF. Every open item is listed in `signoff/pending` with its figure.

The best routed database is still run 42's, the threshold-swap ECO of commit
`0e12796` on run 38's routed database (run 38 is `make signoff` of
`36b54cd`). It passes every sign-off group but timing, which misses hold by
12.7 ps at SS on one scan input (`scan_in[10]`), and meets the write lanes and
the `core_clk` skew.

Since run 43 detailed routing stops at 40 iterations without the reroute
rounds of run 43 (commit `02ddd49`). Placement blockages that keep other cells
out of the write-lane stack rows emptied those rows at detailed placement, but
the tree stage then failed on them, so they are not in the flow (see
`runs/43_stuck_route.rst`).

## RTL freeze

The RTL is frozen at commit `91f2b8c` (run 12). From here an RTL change needs a
reason from a report, a review or a failing test. One change has been made
since, for run 21: the sketch keeps each row's new count in a register beside
the written word, so that the estimate's compares no longer wait for the
counter select. Run 19's global-route timing read -67.2 ps through that select
(`u_sketch.write_counter_q` to `u_sketch.estimate_count`). The ports, the
cycle timing and the outline are unchanged. The outline was fixed from the
frozen netlist: 10,881 um2 of cells (flops at their scan size) and 13,247 um2
of macros at 56% utilization and 1.6:1.

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 262.440 um | 164.160 um | 43,082 um2 |
| Die (1.08 um margin) | 264.600 um | 166.320 um | 44,008 um2 |

The core height is the square root of the core area over 1.6, rounded up to
whole 0.54 um rows, and the width is the area over that height, rounded to
0.108 um (see the physical design section, Outline).

## Targets

Run 43 is `make signoff` of the committed flow and run 42 is the best routed
database. Sign-off and the own checks give both columns, the bench gives the
first two rows and the frozen outline is that of run 12.

| Target | Specification | Run 43 | Run 42 |
|---|---|---|---|
| Host throughput | at least 68 GB/s | 68.30 GB/s | the same RTL |
| Demand request to command port | at most 5 cycles | 5 cycles, checked on every quiet request | the same RTL |
| Setup at SS, 937 ps, 5% OCV | slack at least 0 | +2.0 ps inside, -2.0 ps at the write-lane outputs | +0.3 ps, write-lane outputs included |
| Hold at SS and FF | slack at least 0 | +7.9 ps at SS, +2.8 ps at FF inside; -2.0 ps at the write-lane outputs at SS | -12.7 ps at SS, -5.2 ps at FF on one scan input; every other path met |
| core_clk skew, insertion | 80 ps, 350 ps | 75.4 ps, 274.1 to 349.6 ps at SS | 74.7 ps, 267.1 to 341.8 ps at SS; 66.9 ps at FF |
| rck skew, insertion | 60 ps, 250 ps | at most 38.9 ps; rck0 198.7 ps, rck1 213.5 ps at SS | at most 40.4 ps; rck0 207.3 ps, rck1 214.1 ps at SS |
| Port-register skew, clock slew | 46.85 ps, 60 ps | 41.5 ps, 37.7 ps at TT | 43.0 ps, 40.7 ps |
| Read lanes | 240 ps window at the pin | met: setup at least 61.6 ps, hold at least 74.2 ps, SS and FF | met: setup at least 87.8 ps, hold at least 63.6 ps, SS and FF |
| Write lanes | 45 ps window at the pin | lane 0 -2.0 ps, lane 1 -0.2 ps at SS; at least +2.9 ps at FF | met: at least +0.3 ps at SS, +5.9 ps at FF |
| Outline | about 1.6:1 from 56% | 262.440 x 164.160 um core, 1.60, 56.0% (run 12, frozen) | the same |
| Placed cells | about 50,000 (estimate) | 70,988 placed, 86,155 routed | 70,989 placed, 85,880 routed (run 38) |
| SLVT share | at most 25% of cells | 3.17% | 3.36% |
| Layers | M1 to M7 | M2 to M7, no overflow; 4 shorts and 1 spacing violation in one spot, so DRC and LVS fail | M2 to M7, no violation, LVS and DRC pass |
| Slew, capacitance | limits of the SDC and Liberty | met | met |
| Static IR drop | at most 3% per rail | 1.02% (estimate: SRAM power assumed) | 1.02% (estimate) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, DRC, LVS; timing open at the write lanes | SIGNOFF OPEN: hold on one scan input |

Figures marked as estimates rest on placement parasitics and on the SRAMs'
typical-only timing views. The placed count is well over the planned 50,000
because the write buffer, read-lane FIFOs and copy engine hold about 16,400
flops against the planned 11,000. The hot list (`HOT_ENTRIES` = 16) could
shrink to 8, but placement did not converge at that size (run 7).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs sign-off's lock, design, bench, mutant and coverage checks on the RTL
(26 of 30 mutants caught, bar 26), a four-state reset simulation in Icarus, the flow through global placement and
scan stitch, a check of the placed design against the floorplan and scan
targets, and sign-off's early check of the constraints on that database.
Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis through detailed placement, in `build/flow` |
| `make cts` | clock trees and their repair |
| `make views` | routing, the threshold-swap ECO, fill, the final database, GDS and the hand-off views in `build/flow/views` |
| `make check` | floorplan and scan targets on the detailed placement |
| `make image` | the layout picture |
| `make model` | the two Murphi models of the migration protocol (outside CI) |
| `make signoff` | the whole flow to the views, a whole sign-off run with `--record`, then every own check (outside CI) |
| `make xprop` | the four-state reset simulation |
| `make scan-shift` | shifts patterns through every scan chain of the final netlist |
| `make clock-check` | core_clk and rck skew and insertion on the final layout, SS and FF |
| `make slvt-check`, `make utilization-check` | SLVT share, outline and utilization of the final layout |
| `make lane_final` | per-lane report on the final layout at SS and FF |
| `make wire-rc RUN="run N"` | refits the flow's wire parasitics to the extracted final layout (`flow/scripts/wire_rc.tcl`) |

The own checks stand in for targets that the sign-off command does not
measure. None of them repeats a check that the command makes.

The repository needs these tools, installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, rumur (for `make model`), jq, and Python 3 with NumPy (for
`make wire-rc`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hpp` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking testbench and reference model |
| `tests/` | four-state reset simulation and scan shift testbench |
| `model/` | Murphi models of the migration protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the stage scripts |
| `scripts/` | checks of the project's own |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, constraints, physical design, verification, review |
| `runs/` | table of runs, run records and the layout pictures |
