.. ===========================================================================
.. slice_place.rst  First placement of the whole slice
.. ===========================================================================

============================
First Placement of the Slice
============================

1 Run
=====

The slice was placed with ``make slice-place`` on the complete slice RTL,
with ``SOLVER_MULTIPLIERS`` = 6, at the slow corner (WC Liberty, LVT and RVT),
with scan flops swapped and stitched, 25 ps uncertainty and 5% derates, ideal
clocks and placement parasitics. The outline was first drawn for the planned
171 x 155 um and was changed for this run to 218 x 194.4 um, sized from the
synthesized area (20,888 um2 with SRAMs) plus 20% for scan, tree and repair
at 54%, in the proportions that give a block of 1.2:1 with a 42 um spine and
a 10 um channel.

2 Results
=========

The following table gives the figures from the tool's own lines of the run.

=====================================  ==============================
Item                                   Figure
=====================================  ==============================
Core area                              42,261 um2
Instances at floorplan                 77,212
Effective utilization at floorplan     50.4%
Cells after placement and repair       79,979, with 2,402 taps
Design area after repair               22,653 um2 (54%)
Worst setup slack (SS)                 -396.7 ps
Total negative slack                   -563,816 ps
Setup violations before repair         4,951 endpoints
=====================================  ==============================

The 60 worst endpoints lie in the build unit, 44 of them on its H and g
accumulators (``u_build.sum``) and five on its rounding register
(``u_build.round_biased``). The worst path is shown below, shortened.

.. code-block:: text

   Startpoint: u_build.phase_hot[18]$_SDFFE_PP0P_
   Endpoint:   u_build.round_biased[48]$_DFF_P_
     138.5  138.5 ^ u_build.phase_hot[18]/QN (SDFHx1_ASAP7_75t_L)
     100.4  238.9 ^ _065040_/Y (BUFx2_ASAP7_75t_L)     fanout 10
     ...    507.6   five levels of operand select
     ...   1227.0   20-level carry chain of the rounding add
                    -396.7   slack (VIOLATED)

Before repair, the worst path ran from ``u_build.busy`` through a chain of 13
fanout buffers into the SRAM address muxes (-954 ps at global placement),
which repair removed.

3 Diagnosis and Fix
===================

The build unit selects a schedule slot's operands and adds in the same cycle.
The select is driven by one-hot phase flops through a buffer tree, and the
following adders (the 52-bit rounding add and the H/g accumulators with their
bin shift) take the rest of the period and more. The fix is in the RTL. The
selected operands and the shifted addends are registered one cycle ahead of
the adders, and the widest adds are split, with the schedule's
post-processing latencies moved to match in ``mde_build`` and
``model/schedule_sim.py``. That change has not yet been placed, and the slice
stays listed in ``signoff/pending``.

4 First Global Route
====================

``make slice-groute`` on a second placement of the same outline (worst slack
-307.6 ps, after a resynthesis that took in small wrapper edits) routed M2 to
M6 with a 0.25 adjustment. The first pass left overflow, and the router
started its extra iterations.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 24/50

The run was stopped after 24 of 50 extra iterations (about 20 minutes),
because it was not converging. Average use was 25 to 32% a layer, so the
overflow is local. It is most likely at the mouths of the SRAM pin gaps,
which is the escape that the first finding of Vellum-MDE Design Review puts
on M6. The congestion map of this run was not written, and the SRAM pin
escape is not proved on the real slice. The next run needs the overflow
report (``5_1_overflow.rpt``) and the congestion picture before any change.

5 Second Placement
==================

The build unit was changed as section 3 describes, and the slice was
synthesized and placed again, on an outline of 228 x 202.5 um (46,044 um2 of
core, 50.1% effective utilization at the floorplan). The following table
compares the two placements.

========================  =====================  =====================
Item                      First placement        Second placement
========================  =====================  =====================
Synthesized cells         76,308                 96,064
Synthesized area (um2)    20,888                 22,830
Cells after placement     79,979                 98,788
Design area (um2)         22,653 (54%)           24,503 (53%)
Worst setup slack (SS)    -396.7 ps              +4.7 ps
Total negative slack      -563,816 ps            0.0 ps
========================  =====================  =====================

Before repair the worst path was still a lane select and bin shift into an
accumulator addend (-46.5 ps, 33 endpoints), so the margin left for the clock
tree is small. The faster adders and the phase copies cost 16% of logic area.
The registered phase copies carry a keep attribute, because synthesis merges
equal registers otherwise.

6 Clean CI Runs
===============

``.ci/run`` on a clean clone placed the slice with soft blockages under the
SRAM pin-gap mouths and a placement density of 0.55. With LVT, RVT and SLVT
allowed it reached -18.5 ps (TNS -18.5 ps), and the floorplan check failed
it.

.. code-block:: text

   FAIL: SLVT is 29.0% of the cells, above 28%
   check_floorplan: mde_slice FAILED (1)

SLVT was then left out of the cell list. With LVT and RVT only, the same
stages on commit 85d9d8f gave 100,021 cells, -3.7 ps worst slack and -12.5 ps
TNS, and the floorplan check and the early sign-off of the slice passed.

7 Routability-Driven Placement and Global Route
===============================================

The first global route stopped without converging on the earlier outline.
Two changes followed. Global placement became routability driven at a density
of 0.55, with cells that the placer or the repair leaves over a macro moved
just past its nearest inner edge before legalization. Synthesis maps to LVT
and RVT only, and timing repair may use SLVT. The global-route reserve now
falls with the layer pitch (M2 0.25, M3 0.20, M4 and M5 0.15, M6 0.10) in
place of a flat 0.25.

The global route of the placed slice then ended without overflow after 11
extra iterations, with M6 at 7.5% use.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 11/50
   M5              1141437        237878           20.84%             0 /  0 /  0
   M6               435446         32612            7.49%             0 /  0 /  0
   Total          4783052       1674533           35.01%             0 /  0 /  0

Worst setup slack with global-route parasitics was -287.8 ps (TNS -29.9 ns),
on an unbuffered long net in the sweep window's read multiplexer. The stage
has no repair after global route yet, so this figure is the wiring that the
placement-stage estimate does not see, not a final result. The congestion
heat map of this run was not saved, because the picture was taken without the
router's data loaded.

A clean clone of commit c5802a4 then ran ``make ci`` in 26 minutes. The slice
placement gave the figures in the following table.

========================  =====================
Item                      Commit c5802a4
========================  =====================
Cells after placement     102,788
Utilization at placement  53.5% (13,420 um2 cells, 11,236 um2 SRAM, 46,044 um2 core)
SLVT share                0.1% (134 cells)
Worst setup slack (SS)    -23.8 ps
Total negative slack      -63.3 ps
Scan chains               3,936 / 3,937 / 3,937 on clk, 211 on ring_clk
========================  =====================

The floorplan check and the early sign-off of both levels passed.

8 Not Run
=========

Clock tree, detailed routing and the congestion heat map of the slice were
not run on this RTL.
