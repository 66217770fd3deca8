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

The picture is the routed layout of run 47 (see `runs/runs.rst`).

**Status: not signed off.** Run 44 is `make signoff` from a clean checkout of
`fd73b4a`. Run 45 carries that checkout forward to `b9b6137`, whose ECO and
filler scripts answer run 44's misses, and reruns `make signoff` on run 44's
routed database, so its ECO, filler, final, view and sign-off stages are those
of `b9b6137`. Run 45's sign-off reads
SIGNOFF OPEN: every group passes but timing, including routing, DRC, LVS and
the electrical limits. Timing misses on two items that threshold swaps cannot
reach:

- write lane 1 at FF, setup -0.3 ps on one bit (`phy_wr1_data[83]`, whose
  cells are all SLVT already), with both lanes met at SS;
- read-lane 0 inputs in `shift`, hold -4.3 ps at FF on 12 endpoints and
  -0.6 ps at TT on one, where the capture flop's leaf comes late against the
  flop that the shift constraints time the inputs from.

Every other setup and hold path is met at SS, TT and FF in both modes. Every
open item is listed in `signoff/pending` with its figure, and
`runs/44_lane_rows.rst` gives the causes and the next steps.

The shift miss came from the flow, not the layout. The flow's timer passes no
rising edge through a clock gate whose `SE` is held at 1, so in `shift` it
left the FIFO registers out of the mean `rck` arrival and timed the read-lane
inputs from a register 6 ps later than sign-off's. The shift constraints and
the flow's shift sessions now time those registers as sign-off does. Run 46,
a clean `make signoff` with that change, needed 160 shift hold buffers where
run 44 took 113, and its detailed routing held 6 violations in one spot among
them. Sign-off read the flow's shift view to the picosecond. Run 46 met
timing everywhere but one read-lane input in `shift` at FF (-0.2 ps), with
write lane 1 met at FF (+0.04 ps), and failed routing, DRC and LVS on that
spot (`runs/46_shift_reference.rst`).

Run 47, with a second shift hold pass that met every shift hold path after
global routing (+5.0 ps), held 7 routing violations in the same 3 by 4 um
window, so the spot comes from the placement there and not from one routing
run. The router of this installation stops on a routed database (DRT-1231), so
no wire can be mended in place. A stage after detailed routing now moves the
cells beside each marker and routes the design again. On run 47 it moved 23
cells and the second routing ended with no violation. Run 47's sign-off passed
routing, DRC, LVS, electrical, clocks and every other group but timing, which
misses by 0.25 ps at FF on two write-lane 1 bits (`phy_wr1_data[83]`) and by
0.7 ps in `shift` at FF on one read-lane 1 input (`phy_rd1_data[240]`). The
own lane report fails on the same write-lane 1 bits; every other own check
passes (`runs/47_route_mend.rst`). Run 47 is now the best routed database.

Run 48, a clean `make signoff` of `67a04c8`, keeps a strip free of cells over
the grid's via column below each copy bank and leaves 10 ps of shift hold
margin on the global routes. The strip emptied run 47's spot, but detailed
routing held 5 violations at the next via column east, on copy bank 1's pin
edge. Its routing repair was stopped early in its second routing, and its
ECO and sign-off were not run (`runs/48_via_strips.rst`). The same record shows why write lane 1 at FF
cannot be mended by threshold swaps on the `tck1` path alone. The late bits
are the far sinks of their leaves, whose wires run on M2 and M3 and take up to
11 ps at both corners, while the ECO balances the bits with cells whose delays
shrink at FF (see the write-lane clocks in `doc/clocking.rst`).

Run 49, a clean `make signoff` of `197ebd7`, keeps each copy bank's lower pin
corner free of cells, from the inner via column to 2.4 um past the pin edge.
Detailed routing held 5 violations after 40 iterations and 4 hours, now on
the via column just west of the free corner. Across runs 46 to 49 the spot has
moved to whichever column beside the free space carries the east-west M4
wires below copy bank 1. Global routing with that corridor's M4 count cut
for the grid's via pads overflowed, so the corridor needs more M4 tracks
(fewer grid stacks there or a wider gap below the banks), not another
placement change. Its routing repair was still running
when the record was written, and its ECO and sign-off were not run
(`runs/49_bank_corner.rst`).

Since run 43, placement blockages keep every other cell out of the write-lane
stack rows until the filler stage, which let detailed routing converge with
no violation after 17 iterations. The write-lane root drives its eight leaves
directly, so every bit shares the root with `tck`.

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

| Outline | Width | Height | the same |
|---|---|---|---|
| Core | 262.440 um | 164.160 um | 43,082 um2 |
| Die (1.08 um margin) | 264.600 um | 166.320 um | 44,008 um2 |

The core height is the square root of the core area over 1.6, rounded up to
whole 0.54 um rows, and the width is the area over that height, rounded to
0.108 um (see the physical design section, Outline).

## Targets

Run 45 is the ECO and later stages of `b9b6137` on run 44's routed database
(run 44 being `make signoff` from a clean checkout of `fd73b4a`). Run 47 is
`make signoff` from a clean checkout of `c9833d0`, resumed at detailed routing
and carried to `59c8a54` for the routing repair and every later stage, and is
now the best routed database. Sign-off and the own checks give both columns,
the bench gives the first two rows and the frozen outline is that of run 12.
Run 47's sign-off printed SIGNOFF FAIL only because the pending rows for
routing, DRC and LVS (run 46's spot) no longer matched a failure. Those rows
are removed, which leaves timing as its only open group.

| Target | Specification | Run 45 | Run 47 |
|---|---|---|---|
| Host throughput | at least 68 GB/s | 68.30 GB/s | 68.30 GB/s |
| Demand request to command port | at most 5 cycles | 5 cycles, checked on every quiet request | the same RTL |
| Setup at SS, 937 ps, 5% OCV | slack at least 0 | +0.5 ps (a write-lane output); -0.3 ps at FF on one write-lane bit | +0.1 ps; -0.25 ps at FF on two write-lane 1 bits |
| Hold at SS and FF | slack at least 0 | func: +1.5 ps at SS, +0.5 ps at FF; shift: -4.3 ps at FF (12 endpoints) and -0.6 ps at TT (one) at read-lane 0 inputs | func: +1.8 ps at SS, +3.2 ps at FF; shift: -0.7 ps at FF on one read-lane 1 input |
| core_clk skew, insertion | 80 ps, 350 ps | 74.3 ps, 271.3 to 345.6 ps at SS | 72.3 ps, 275.2 to 347.5 ps at SS |
| rck skew, insertion | 60 ps, 250 ps | at most 28.6 ps; rck0 221.8 ps, rck1 208.0 ps at SS | at most 28.5 ps; rck0 221.1 ps, rck1 207.6 ps at SS |
| Port-register skew, clock slew | 46.85 ps, 60 ps | 29.3 ps, 42.4 ps at TT | 29.5 ps, 38.5 ps at TT |
| Read lanes | 240 ps window at the pin | met: setup at least 95.8 ps, hold at least 54.8 ps, SS and FF | met: setup at least 78.4 ps, hold at least 67.7 ps, SS and FF |
| Write lanes | 45 ps window at the pin | at least +0.5 ps at SS; lane 0 at least +2.1 ps, lane 1 -0.3 ps at FF | at least +0.1 ps at SS; lane 0 at least +2.2 ps, lane 1 -0.2 ps at FF |
| Outline | about 1.6:1 from 56% | 262.440 x 164.160 um core, 1.60, 56.0% (run 12, frozen) | the same |
| Placed cells | about 50,000 (estimate) | 70,980 placed, 85,750 routed | 85,799 routed |
| SLVT share | at most 25% of cells | 3.07% | 3.10% |
| Layers | M1 to M7 | M2 to M7, no overflow, no routing violation, LVS and DRC pass | no overflow; the routing repair cleared 7 violations; LVS and DRC pass |
| Slew, capacitance | limits of the SDC and Liberty | met | met |
| Static IR drop | at most 3% per rail | 1.02% (estimate: SRAM power assumed) | 1.02% (estimate) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: timing only | SIGNOFF OPEN: timing only (see above) |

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
