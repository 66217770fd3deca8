Clock trees on the placed design
================================

The clock-tree stages (``make cts``, 4 threads in this run) were run on the
placed database of run 8. The trees are built by script in BUFx12 SLVT,
because the flow's tree builder gave ``core_clk`` 386 ps of mean insertion and
96 ps of skew at its best setting. Figures are placement estimates.

=============================  ======================  ======================  ===========
Clock                          SS min / max / skew      FF min / max / skew     Target
=============================  ======================  ======================  ===========
core_clk, with 18 SRAM pins    254.9 / 324.0 / 69.1     165.8 / 217.8 / 52.0    350, 80
rck0                           147.7 / 167.0 / 19.3     94.8 / 105.7 / 10.9     250, 60
rck1                           149.6 / 175.0 / 25.4     95.4 / 111.5 / 16.1     250, 60
hclk                           218.1 / 219.3 / 1.2      147.4 / 149.1 / 1.7
=============================  ======================  ======================  ===========

A single leaf net for each write lane, as the specification asks, read 357 ps
of slew and 90 ps of skew across the 130 um lane. Each lane root therefore
drives eight tapered leaves, and the window becomes about -25 to +5 ps at SS.
The lane report gave write offsets of -12.9 to -4.4 ps at SS and -12.3 to
-1.9 ps at FF, launch skew under 9 ps, and read-lane setup and hold above
+90 ps at both corners.

After repair with SS and FF loaded (write-lane ports left out), setup at SS
misses by 13.0 ps in the sketch loop and hold at FF by 3.1 ps at a sketch
register-file input. Hold repair added 9,042 buffers (72,278 to 81,430
cells). Nothing is routed, and the write-lane setup margin at SS is under
2 ps, so the lane report must be run again on the routed database.
