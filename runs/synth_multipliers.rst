.. ===========================================================================
.. synth_multipliers.rst  Slice size against SOLVER_MULTIPLIERS
.. ===========================================================================

===================================
Slice Synthesis by Multiplier Count
===================================

1 Run
=====

The slice was synthesized alone with the project's ORFS settings
(``make slice-synth``, slow corner, LVT and RVT, hierarchical) at each legal
value of ``SOLVER_MULTIPLIERS``, on the RTL of the commit that adds this
record. Cell counts are the totals of the synthesis report, SRAM macros
included, before scan, tree and repair. The results are given in the
following table.

=====  ==========  ===============  =================================
M      Cells       Area (um2)       Frame cycles (testbench workload)
=====  ==========  ===============  =================================
5      79,131      21,268           9,671 (limit 9,830)
6      76,308      20,888           8,028 (limit 8,192)
7      88,945      22,399           not run
8      93,894      22,997           not run
=====  ==========  ===============  =================================

2 Diagnosis
===========

Fewer lanes do not give a smaller slice. The build unit's operand selectors
grow with the schedule period (23 cycles at M = 5 against 19 at M = 6), and
that growth outweighs the multiplier that is saved. M = 6 comes nearest to the
planned 26,000 cells a slice, so it is the value set in rtl/mde_config.vh.

The slice is about three times its planned size. About 11,200 um2 of the
area is SRAM, and the logic is about 9,650 um2 against the 3,100 um2 of the
first estimate. The largest parts are the build unit with its operand
selectors and the values it carries between schedule periods, and the
multiplier array (23,184 generic cells at M = 6 in a separate Yosys run of
the array alone).
No function was cut or padded to change the size.
