# Kericho-HPP

Kericho-HPP is the hot-page promoter of one DDR5-8533 channel of a
memory-expansion controller, hardened once in ASAP7 at a 1.067 GHz core clock
and placed once per channel. It takes one 64-byte host request per core cycle,
looks it up in a 2,048-page remap directory, counts persistent accesses in a
count-min sketch, and sends commands to the channel scheduler. A migration
engine copies hot persistent pages into DRAM frames, and dirty victims back,
while demand traffic continues. Read data arrives from the PHY on two
source-synchronous lanes and write data leaves on two forwarded-clock lanes.

![Placed layout](runs/placement.png)

The picture is the placed design of run 8 (see `runs/runs.rst`).

**Status: not signed off.** The design is placed with its clocks still
ideal. The clock trees, routing and the full sign-off run have not been done,
and the items still open are listed in `signoff/pending`.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Host throughput | at least 68 GB/s | 68.30 GB/s | bench run `test=workload` |
| Demand request to command port | at most 5 cycles | 5 cycles, checked on every quiet request | bench |
| Setup at SS, 937 ps, 5% OCV | slack at least 0 | core_clk -47.2 ps (all in the sketch loop), rck0, rck1, hclk met, ideal clocks | run 8, placement (estimate: typical-only SRAM views) |
| Hold at SS and FF | slack at least 0 | not measured (no clock tree) | |
| core_clk skew, insertion | 80 ps, 350 ps | not built | |
| rck skew, insertion | 60 ps, 250 ps | not built | |
| Read lanes | 240 ps window at the pin | met with ideal rck | run 8 |
| Write lanes | 45 ps window at the pin | not built (ideal tck) | |
| Outline | about 1.6:1 from 56% | 261.684 x 163.620 um core, 1.60, 56.0% | run 8, floorplan |
| Placed cells | about 50,000 (estimate) | 70,281 | run 8 |
| SLVT share | at most 25% of cells | 0.7% | run 8 |
| Layers | M1 to M7 | grid on M1 to M7, not routed | run 8 |
| Static IR drop | at most 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run as a whole | |

Figures that involve the SRAMs rest on their typical-only timing views and
are estimates. The placed count is well over the planned 50,000 because the
write buffer, read-lane FIFOs and copy engine hold about 16,400 flops against
the planned 11,000. The hot list (``HOT_ENTRIES`` = 16) could shrink to 8, but
placement did not converge at that size (run 7).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs sign-off's lock, design, bench and mutant checks on the RTL (the
mutant check is open: 24 of 30 caught, bar 26), a
four-state reset simulation in Icarus, the flow through global placement and
scan stitch, a check of the placed design against the floorplan and scan
targets, and sign-off's early check of the constraints on that database.
Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis through detailed placement, in `build/flow` |
| `make check` | floorplan and scan targets on the detailed placement |
| `make image` | the layout picture |
| `make model` | the two Murphi models of the migration protocol (outside CI) |
| `make signoff` | the placed flow, its checks and a whole sign-off run (ends OPEN) |
| `make xprop` | the four-state reset simulation |

The repository needs these tools, installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, rumur (for `make model`) and jq.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hpp` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking testbench and reference model |
| `tests/` | four-state reset simulation |
| `model/` | Murphi models of the migration protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the stage scripts |
| `scripts/` | checks of the project's own |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, constraints, physical design, verification, review |
| `runs/` | table of runs, run records and the layout picture |
