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

**Status: not signed off.** Run 42 is the threshold-swap ECO stage of commit
`0e12796` on run 38's routed database (run 38 is `make signoff` of `36b54cd`),
followed by fill, the final stage, the views, a whole sign-off run and every
own check. The ECO only swaps threshold flavours, which keep every footprint
and wire. It evens the early `core_clk` leaves and balances the write lanes
against `tck`. Sign-off reads SIGNOFF OPEN: every group passes but timing,
which misses hold by 12.7 ps at SS (9.0 ps at TT, 5.2 ps at FF) on one scan
input (`scan_in[10]`), in `func` and `shift`. Setup is met (+0.3 ps), the
write lanes meet their window at SS and FF, and `core_clk` meets its skew
(74.7 ps at SS). The clock check of the project fails only on a dead buffer
that run 38's repair stage left on `core_clk`, whose output net therefore has
no parasitics. Every open item is listed in `signoff/pending` with its figure.

The scan input's hold is set by the global-route stage, which run 42 did not
repeat. Since run 38 every stage after the tree reads the SDC over the
parasitics, so that the port budgets count from the same register as in
sign-off. That change and the end of the dead buffer are in the committed
flow, but no `make signoff` has routed them: run 41, a clean `make signoff`,
reached global routing with setup -19.9 ps and hold -0.2 ps (run 40, before
the change: -31.8 ps and -8.0 ps) and was stopped in detailed routing, which
held three violations from its 27th to its 50th iteration.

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

| Target | Specification | Measured | Source |
|---|---|---|---|
| Host throughput | at least 68 GB/s | 68.30 GB/s | bench run `test=workload` |
| Demand request to command port | at most 5 cycles | 5 cycles, checked on every quiet request | bench |
| Setup at SS, 937 ps, 5% OCV | slack at least 0 | +0.3 ps, write-lane outputs included | run 42, sign-off |
| Hold at SS and FF | slack at least 0 | -12.7 ps at SS, -5.2 ps at FF on one scan input, `func` and `shift`; every other path met | run 42, sign-off |
| core_clk skew, insertion | 80 ps, 350 ps | 74.7 ps, 267.1 to 341.8 ps at SS; 66.9 ps at FF | run 42, clock check |
| rck skew, insertion | 60 ps, 250 ps | at most 40.4 ps; rck0 207.3 ps, rck1 214.1 ps at SS | run 42, clock check |
| Port-register skew, clock slew | 46.85 ps, 60 ps | 43.0 ps, 40.7 ps | run 42, sign-off clocks |
| Read lanes | 240 ps window at the pin | met: setup at least 87.8 ps, hold at least 63.6 ps, SS and FF | run 42, lane report |
| Write lanes | 45 ps window at the pin | met: setup and hold at least +0.3 ps (lane 0) and +0.6 ps (lane 1) at SS, at least +5.9 ps at FF | run 42, lane report |
| Outline | about 1.6:1 from 56% | 262.440 x 164.160 um core, 1.60, 56.0% | run 12, frozen |
| Placed cells | about 50,000 (estimate) | 70,989 placed, 85,880 routed | run 38 (run 42 keeps the count) |
| SLVT share | at most 25% of cells | 3.36% | run 42, SLVT check |
| Layers | M1 to M7 | routed on M2 to M7, no overflow, no routing violation, LVS pass, DRC pass | run 42, sign-off |
| Slew, capacitance | limits of the SDC and Liberty | met | run 42, sign-off |
| Static IR drop | at most 3% per rail | 1.02% (estimate: SRAM power assumed) | run 42, sign-off |
| Sign-off | SIGNOFF PASS | not passed: SIGNOFF OPEN, hold on one scan input | run 42 |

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
