.. ===========================================================================
.. block_place.rst  Block placement on the slice abstract
.. ===========================================================================

=========================
Block Placement on Slices
=========================

1 First Placement
=================

The block was placed on the abstract and the slow-corner Liberty of the
placed slice (four instances at R0, MY, MX and R180), with scan flops, clock
gates, 5% OCV and 25 ps setup uncertainty, and ideal clocks. Global placement
diverged and fell back to an earlier iteration, as the log shows.

.. code-block:: text

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.073344, HPWL increase: 36.8112%.
   [WARNING GPL-0999] Revert to iter:  290 overflow: 0.247 HPWL: 166027005
   place: wns -104.8 ps, tns -4131.1 ps

About a quarter of the block's cells (5,379 of 20,573) were left over the
slices and had to be pulled off to the slice edges, and legalization then moved
cells by 3.5 um on average and up to 47.4 um, adding 20% of wire length. The global route of
that placement had no overflow but -586.9 ps without repair.

2 Causes
========

The eight archive fences were the cause of the divergence. A fence whose
cells are all fixed also stops the placer (GPL-0304). The fences were 5.4 um
wide and only 29% full, but took 23 um of the 42 um spine at the rows of the
slice pins, so the distribution logic and the map former were squeezed into
9.4 um columns and out into the channel.

Three families of paths failed on their own logic, as the following table
shows.

=========================================================  =====================================================
Path                                                       Cause
=========================================================  =====================================================
``cal_valid[1]`` to a log lane's correction register       the raw select passed through the frame-start logic
                                                           and fanned out to 128 multiplexers
``u_map_former/estimate[41]`` to a product row register    each row's sign-extension bits were one net of about
                                                           20 loads, a five-deep buffer chain
``s_axis_det_tvalid`` to the capture registers             the late ``tvalid`` enabled 134 capture flops far
                                                           from the south pins
=========================================================  =====================================================

3 Fixes
=======

Each archive flop now stands, with the inverter on its output, in the row of
its bit's M6 track before global placement (``flow/vellum_mde/pre_place.tcl``).
The fences are lifted while the global placer runs and restored afterwards,
and are 3.78 um wide, which leaves 12.63 um of spine on either side. The
block's placer uses 256 bins a side, because with 512 one netlist converged
and the next diverged.

In the RTL, each map-former estimate enters with its sign bit inverted, and a
registered offset row takes back the bias, so no product row carries
sign-extension bits. The detector port's raw select is taken from the
captured beat alone, and its capture registers load unless they hold a first
beat that waits for its frame, so neither ``tvalid`` nor the ready register
reaches an enable. Latency at every port is unchanged, and the testbench
passes (``frame_cycles`` 8034).

4 Result
========

The table compares the two runs at the slow corner.

================================  =====================  =====================
Item                              First placement        Commit 94f8379
================================  =====================  =====================
Worst setup slack                 -104.8 ps              -3.2 ps
Total negative slack              -4,131.1 ps            -3.2 ps
Failing endpoints                 148                    1
Global placement                  diverged at 290        converged at 370
Cells pulled off the slices       5,379                  30
Legalization displacement         3.5 um mean, 47.4 max  0.9 um mean, 11.9 max
Global route without repair       -586.9 ps              -80.3 ps
Global route overflow             0                      0
Block cells after placement       20,573                 20,705 (plus 4,153 taps)
SLVT cells                        212                    6
================================  =====================  =====================

The remaining endpoint is ``m_axis_map_tready`` into the map former's output
word, where the input buffer drives 29 fF of unbuffered wire. Most misses at
global route are on archive port wires. The BUFx2 port buffers in the fences
drive about 240 um of M6 to the edge pins, with 920 ps slew, and the block's
global-route stage has no repair yet. The ``scan_en`` net reaches 4,287 pins
unbuffered, because port buffering skips inputs under case analysis.

5 Not Run
=========

The block has no clock tree, routing or extraction yet. The slice abstract
and Liberty used here are those of the placed slice, so slice latency is not
in the block's figures.
