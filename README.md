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

The picture is the routed layout of run 51 (see `runs/runs.rst`).

**Status: not signed off.** The last finished layout is run 51, `make
signoff` of `be659bb` from a clean checkout (`runs/51_gate_copies.rst`), and
the hand-off views come from its database. It routed with no violation and
passes every layout and function group (placement, grid, routing, DRC, LVS,
IR drop, power, equivalence, bench, coverage, mutants, gate-level
simulation), setup at every corner, port-register skew, signal slew and both
write lanes at SS and FF. Sign-off fails on:

- hold -10.8 ps at FF on four endpoints in both modes: two write-data inputs
  of copy RAM bank 3 (an SRAM with 50 ps of hold, clocked 38 ps after the
  read-lane register that feeds it), one migration register and one scan
  input of the sketch;
- hold -0.3 ps at TT on that scan input (`scan_in[8]`);
- clock-pin slew 60.2 ps at TT on three pins of one sketch leaf (limit 60 ps).

The own clock check reads `core_clk` insertion up to 373.8 ps at SS (limit
350 ps), with skew 75.8 ps at SS and 73.7 ps at FF (limit 80 ps). Every open
item of run 51 stands in `signoff/pending` with its figure.

The present commit builds a different layout, and no run of it has finished
yet. Its tree step, its ECO and the stages after detailed routing (a hold
stage, the routing repair and the ECO once more on the last routes) are
described in the clocking and physical design guides. Run 54
(`runs/54_session_route.rst`) was stopped in detailed routing. On global routes of its tree,
`core_clk` reaches 374.9 ps at SS, and 372.4 ps with the second root buffer
of the present tree step, so insertion under 350 ps is not shown for the
present flow.

## RTL freeze

The RTL is frozen at commit `91f2b8c` (run 12). From here an RTL change needs a
reason from a report, a review or a failing test. Two changes have been made
since. For run 21, the sketch keeps each row's new count in a register beside
the written word, so that the estimate's compares no longer wait for the
counter select. Run 19's global-route timing read -67.2 ps through that select
(`u_sketch.write_counter_q` to `u_sketch.estimate_count`). For run 50
(`06a81f7`), four tests failed on the RTL: `flush_hold` and `flush_stall` read
`FLUSH_DONE` with the flush's last demotion write still held by the scheduler,
and a core reset then lost it; `hits_hold` and `copy_hold` read `HITS` and
`COPY_LINES` one ahead of the commands accepted; and the workload's random
mix gave 67.44 GB/s because the 16-entry completion queue filled. `hpp_cmd`
now reports both counts at the scheduler's acceptance, `hpp_migrate` ends a
copy when its last write beat leaves the lane, and `hpp_host_if` holds 64
completions. The ports, the cycle timing and the outline are unchanged. The outline was fixed from the
frozen netlist: 10,881 um2 of cells (flops at their scan size) and 13,247 um2
of macros at 56% utilization and 1.6:1.

| Outline | Width | Height | the same |
|---|---|---|---|
| Core | 262.440 um | 164.160 um | 43,082 um2 |
| Die (1.08 um margin) | 264.600 um | 166.320 um | 44,008 um2 |

The core height is the square root of the core area over 1.6, rounded up to
whole 0.54 um rows, and the width is the area over that height, rounded to
0.108 um (see the physical design section, Outline).

## Targets

Run 47 is `make signoff` from a clean checkout of `c9833d0`, resumed at
detailed routing and carried to `59c8a54` for the routing repair and every
later stage, of the RTL before `06a81f7`. Run 51 is `make signoff` of
`be659bb`, the present RTL with the flow of that commit. Sign-off and the own checks give both
columns. The bench gives the first two rows (the throughput of run 47's
column is that RTL's, measured with the present bench), and the frozen
outline is that of run 12.

| Target | Specification | Run 47 (earlier RTL) | Run 51 (present RTL) |
|---|---|---|---|
| Host throughput | at least 68 GB/s | 67.44 GB/s with a random read and write mix (68.30 with strict alternation) | 68.30 GB/s with a random read and write mix, `host_req_ready` never low |
| Demand request to command port | at most 5 cycles | 5 cycles, checked on every quiet request | the same |
| Setup at SS, 937 ps, 5% OCV | slack at least 0 | +0.1 ps; -0.25 ps at FF on two write-lane 1 bits | +1.3 ps (write lane 1 pins; +2.1 ps inside the block); +2.1 ps at TT; +1.3 ps at FF |
| Hold at SS and FF | slack at least 0 | func: +1.8 ps at SS, +3.2 ps at FF; shift: -0.7 ps at FF on one read-lane 1 input | +1.3 ps at SS; -0.3 ps at TT on one scan input; -10.8 ps at FF on four endpoints (two copy-RAM write-data inputs), in both modes |
| core_clk skew, insertion | 80 ps, 350 ps | 72.3 ps, 275.2 to 347.5 ps at SS | 75.8 ps, 298.0 to 373.8 ps at SS; 73.7 ps at FF |
| rck skew, insertion | 60 ps, 250 ps | at most 28.5 ps; rck0 221.1 ps, rck1 207.6 ps at SS | at most 21.4 ps; rck0 220.8 ps, rck1 200.3 ps at SS |
| Port-register skew, clock slew | 46.85 ps, 60 ps | 29.5 ps, 38.5 ps at TT | 40.8 ps at FF (31.5 ps at SS), 60.2 ps at TT on three pins |
| Read lanes | 240 ps window at the pin | met: setup at least 78.4 ps, hold at least 67.7 ps, SS and FF | met: setup at least 63.7 ps, hold at least 59.0 ps, SS and FF |
| Write lanes | 45 ps window at the pin | at least +0.1 ps at SS; lane 0 at least +2.2 ps, lane 1 -0.2 ps at FF | met: at least +1.3 ps at SS and at FF |
| Outline | about 1.6:1 from 56% | 262.440 x 164.160 um core, 1.60, 56.0% (run 12, frozen) | the same outline, 56.8% of it for the present netlist with scan flops (11,203 um2 of cells) |
| Placed cells | about 50,000 (estimate) | 85,799 routed | 73,377 placed, 88,476 routed |
| SLVT share | at most 25% of cells | 3.10% | 3.61% |
| Layers | M1 to M7 | no overflow; the routing repair cleared 7 violations; LVS and DRC pass | M2 to M7, no overflow, no routing violation; LVS and DRC pass |
| Slew, capacitance | limits of the SDC and Liberty | met | met (worst 302.4 ps against 320 ps at SS) |
| Static IR drop | at most 3% per rail | 1.02% (estimate: SRAM power assumed) | 1.02% (estimate) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: timing only | SIGNOFF FAIL: slack (hold at TT and FF), clocks (clock slew at TT) and electrical, the last only on pending rows that the layout no longer needed, since removed; read again with the present rows (`--only electrical,slack`), electrical passes and slack is open (`runs/51_gate_copies.rst`) |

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
| `make views` | routing, the threshold-swap ECO, the hold stage, the routing repair, the ECO again on the last routes, fill, the final database, GDS and the hand-off views in `build/flow/views` |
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
