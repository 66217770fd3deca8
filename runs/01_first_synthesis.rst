First synthesis of the RTL
==========================

The first synthesis of the full RTL (HOT_ENTRIES = 16, LVT and RVT, CORNER = WC,
empty adder map, -noabc, speed script) gave::

      68648 2.25E+04 cells
   Chip area for module '\hpp': 22464.707980
     of which used for sequential elements: 4627.108800 (20.60%)

with 15,868 DFFHQN flops, 5,976 buffers and 12 ICGx2 clock gates. The plan
counted about 11,000 flops, 35,000 to 40,000 logic cells and 7,600 um2 of cells.
By unit the flops are: host_if 6,273, migrate 1,662, each read lane 1,747,
hotlist 1,157, sketch 934, cmd 681, lookup 552, regs 350, each write lane 289,
ahb 165.

Consequence for the floorplan: with scan flops the cells take 10,672 um2, so the
core at 56% and 1.6:1 is 261.0 x 163.6 um instead of about 246 x 154. The
outline derives from the netlist, so nothing in the scripts changed.
HOT_ENTRIES cannot bring the count to 50,000: the whole hot list holds 1,157
flops at 16 entries.

Not checked: an earlier netlist had 89,684 cells and 12,550 um2. The RTL was
still changing between the two runs, so the difference was not traced.
