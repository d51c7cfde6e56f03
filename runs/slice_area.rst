.. ===========================================================================
.. slice_area.rst  Slice cell count after the timing fix
.. ===========================================================================

================
Slice Cell Count
================

1 Problem
=========

The timing fix of the build unit (registered phase copies and Kogge-Stone
adders, Run Records, First Placement of the Slice, sections 3 and 5) took the
synthesized slice from 76,308 to about 96,000 cells. The sign-off's size
check allows 1.5 times the planned 52,000 cells of the slice level, 78,000
cells, so the slice would fail it.

2 Where the Cells Were
======================

The flow's synthesis maps every cone for the shortest delay, so the deepest
cone of a unit sets the size of the rest of it, and every ASAP7 flip-flop has
only an inverted output. The following table gives the cells of each unit
in a flat synthesis, with logic inside ``mde_slice`` counted with the
register that it feeds, before and after the changes of section 3 (flops in
parentheses).

==============================================  ==================  ==================
Unit                                            Before              After
==============================================  ==================  ==================
``mde_build``                                   37,146 (4,582)      33,710 (4,578)
``mde_mult_array`` with its operand selects     28,775 (1,128)      18,288 (1,440)
Sweep accumulator                               5,477 (394)         1,265 (184)
Sweep window                                    4,817 (2,287)       3,744 (2,287)
Sweep lanes with the neighbor sums              2,596 (392)         2,438 (392)
Sweep, other                                    1,549 (360)         1,681 (408)
``mde_border``                                  7,317               4,940
``mde_slice_mem``                               6,462               5,447
``mde_slice_station``                           1,976               1,915
Glue                                            462                 553
**Total**                                       **96,581**          **73,987**
==============================================  ==================  ==================

The 96,581 cells before are the synthesis of commit c5802a4 in the same
flow. The figure of 96,064 in First Placement of the Slice, section 5, came
from an earlier build of that RTL.

3 Changes
=========

The multiplier's Booth rows carry one correction constant in place of their
sign-extension bits, and its pipeline register now follows the third
carry-save step, with the last two steps joined to the final add, whose cycle
had the slack. Latency stays three cycles. With six lanes, lanes 0 to 2 and
3 to 5 always carry whole rows of one update, so the sweep sums each row once
and routes it, keeping bits 44 to 19, which are all that rounding reads.
Other lane counts keep the accumulating path.

Border shadows, the capture buffer and the odd entries of the sweep window
are stored inverted and read through registered one-hot selects. The build
unit keeps its held values and scaled system inverted, skips saturation on
the three diagonal entries (they always lie between 0 and m), and clocks its
raw words and normal-system registers (1,007 flops that load once a build
period) through two more clock gates. Each SRAM takes the window's address
whenever nothing else selects it, and the station reads its own copy of the
start pulses.

4 Result
========

The following table compares the synthesized and placed slice before and
after, both at SS on the 228 x 202.5 um outline.

========================  =====================  =====================
Item                      Commit c5802a4         Commit 5504eb2
========================  =====================  =====================
Synthesized cells         96,581                 73,987
Synthesized area (um2)    22,863                 20,721
Flops, clock gates        12,021, 60             12,170, 62
Cells after placement     99,991                 77,431 plus 2,797 taps
Utilization at placement  54%                    49%
Worst setup slack         -23.8 ps               -1.4 ps
Total negative slack      -63.3 ps               -1.4 ps
========================  =====================  =====================

Two intermediate placements failed the placement target. One reached
-62.4 ps, with the build start's fan-out reaching the calibration SRAM
addresses through the window grant, and the other -54.4 ps, with one
write-data select shared by six SRAMs. Both were fixed before the final
candidate. The testbench passes with ``frame_cycles`` 8034, and mutants pass
(26 of 30, 17 of 20).

5 Not Checked
=============

Cell counts move by about 2,000 between logically equal forms of the RTL, so
the margin under 78,000 is about 4,000. The sweep path for five, seven and
eight lanes was not simulated. The diagonal entries rest on an arithmetic
argument and the testbench, not on a proof. The clock tree and routing of
this RTL have not been run, and the outline has not been resized for its
smaller area (49% at placement against the 54% target).
