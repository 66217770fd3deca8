Setup lost in legalization
==========================

Setup repair after global placement (3_3) ended at::

  final | ... | -199.430 | -8892.5 | -104961.9 | 1730 | u_regs.counter\[31\]$_SDFFE_PP0P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

and detailed placement then moved the worst path to the sketch write mask::

  core_clk  worst   -249.6 ps  total  -130374.6 ps  failing endpoints 1940
  u_sketch.g_row[1].u_counter_ram.u_macro/wmask_in[32]  required 859.0  arrival 1108.6

Diagnosis: legalization moves cells off their global places and lengthens the
nets that repair had just sized for. The detailed stage did no repair.

Fix: the detailed stage legalizes, repairs setup once more (SLVT allowed, the
write-lane outputs left out as in 3_3), removes that exception and legalizes
the repair.

=========================  ==============  ==============
3_4_dplace, SS, func       before          after
=========================  ==============  ==============
core_clk worst slack       -249.6 ps       -204.2 ps
core_clk total slack       -130.4 ns       -28.2 ns
core_clk failing ends      1,940           1,079
rck0, rck1, hclk           met             met
placed cells               74,276          74,551
SLVT                       1.9%            4.3%
utilization                59.0%           59.1%
=========================  ==============  ==============
