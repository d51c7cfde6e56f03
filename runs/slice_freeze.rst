.. ===========================================================================
.. slice_freeze.rst  Slice back end of the frozen RTL
.. ===========================================================================

=================================
Slice Back End of the Frozen RTL
=================================

1 Outline
=========

The frozen slice (commit 16a69f7, 73,978 cells at synthesis) placed at 48.9%
on the 228 x 202.5 um outline of the earlier RTL. The outline was resized
for the 54% target from that placement (11,279 um2 of cells with taps) plus
the 6.2% that the tree, hold buffers and global-route repair added to the
cells of the earlier slice. The result is 220.848 x 196.56 um, derived in
the floorplan document (section 1.1). All stages below ran with ``make
slice-gds`` on that commit's flow, on 4 threads and 8 for the detailed
router.

2 Placement and Clock Tree
==========================

Placement, with scan flops now allowed to grow within SDFH and the tie
cells split, ended as follows. ``scripts/check_floorplan.tcl`` and
``signoff run --early`` passed on it.

.. code-block:: text

   place: 77220 cells, 2450 taps and endcaps
   place: wns -13.5 ps, tns -94.9 ps
   utilization: 51.9% (cells 11233 um2, macros 11236 um2, core 43282 um2)

The SRAM clock branch missed its aim in the first pass of the earlier RTL,
where only leaf taps near the SRAM row were offered and the branch itself
(a BUFx12 at the top of the logic band driving about 86 um up the pin gap to
the clock pin at the top of the macro) took about 110 ps. Taps from every
level of the tree within 80 um are now candidates, and the tap is chosen
again three times from the measured branch delay. The arrivals at SS came
to within -21 to +17 ps of their targets, which lie 40 ps ahead of the mean
arrival at the registers that drive each SRAM (the earlier run was 30 to
65 ps late):

.. code-block:: text

   cts:   u_mem/g_calibration\[0\].u_sram/u_macro       target  322.9  arrival  333.9
   cts:   u_mem/g_calibration\[1\].u_sram/u_macro       target  322.9  arrival  310.7
   cts:   u_mem/u_estimates/u_macro                     target  325.4  arrival  304.6
   cts: WC setup wns 9.8 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps
   cts: BC setup wns 157.7 ps tns 0.0 ps, hold wns 5.8 ps tns 0.0 ps
   cts: WC clk mean latency 378.4 ps
   Design area 23224 um^2 54% utilization.

Hold repair inserted 4,517 buffers (3,845 on the earlier RTL).

3 Global Route
==============

Global routing from the tree converged without overflow after 23 extra
iterations (36.5% average use, M3 at 51.7%). With routed parasitics the
slice read -259.2 ps before repair. After repair:

.. code-block:: text

   groute: WC setup wns -35.3 ps tns -1002.5 ps, hold wns 8.0 ps tns 0.0 ps
   groute: BC setup wns 82.2 ps tns 0.0 ps, hold wns -26.4 ps tns -26.4 ps
   Design area 23482 um^2 54% utilization.

The worst setup path runs from the station's window register through the
window grant to the chip enable of calibration memory 1, through an AND3x2
with 292 ps of slew and a NAND2x2 of 277 ps, against an SRAM clock that now
arrives 40 ps early. The SRAM branch buffer drives about 42 fF and gives
130 ps of slew at the SRAM clock pin at SS, which may break the clock slew
limit at the typical corner. The hold miss is one scan path
(``u_build.scaled_n[1][2]`` to ``raw_tile[127]`` SI) at FF.

4 Detailed Route
================

4.1 First Route
---------------

Detailed routing on 8 threads (commit 16a69f7's flow) took 20 minutes for
the first pass and 4 hours 9 minutes to the 21st, when the session ended it
without a database. The violations fell as follows.

=========  ==========
Pass       Violations
=========  ==========
0          47,786
1          18,223
5          1,887
10         700
15         342
20         282
=========  ==========

The report of pass 20 lists 282 violations: 117 end-of-line keep-out, 64
shorts, 57 metal spacing, 34 end-of-line spacing, 8 cut spacing and 2 cut
shorts, 150 of them on M2, 73 on M3 and 41 on M4. All but one lie between
x = 59 and 100 um and y = 71 and 90 um, 172 in the 10 um square at
(80, 70) um. The nets there are the operand select trees of multiplier lane
1 (``u_build.g_operand[1].choice_a`` and ``choice_b``), AO22 and AO221
cells that take their inputs from the build unit's source bus. From pass 17
on, one worker in that area took about ten minutes of each pass.

The global route had no overflow anywhere. Counted from its guides in 5 um
squares, the area held the most guide length of the slice on every layer:
about 1,300 GCells of M2 and 1,250 of M3 against medians of 824 and 722,
and 850 of M4 and 650 of M5 against 389 and 205. Its pin layer count (M1) was
also at the top (453 against 260), but other squares with as many pins
routed clean. The cells there filled 53% of the rows.

4.2 Trials
----------

Three changes were tried on the same tree-stage database.

- Layer reserves of 0.45 on M2 and 0.35 on M3 (from 0.25 and 0.20), to move
  wiring up to M4 and M5: the global route was still removing overflow
  after 30 extra passes and 83 minutes, against 23 passes in all before,
  and was stopped.
- A region reserve of 0.45 on M2 to M5 over x = 62 to 102 um and y = 64 to
  92 um: still removing overflow after 34 extra passes; stopped.
- Padding of six sites on either side of each of the area's 4,353 cells,
  legalized after the global route and repair, with the moved cells' nets
  routed again incrementally over the guides read back into the router: the
  cells moved 17,618 um in all (20 um at most) and wire length rose 3%, but
  detailed routing began with 95,251 violations and had 71,867 after pass 1,
  against 47,786 and 18,223 before. It was stopped, and that stage was
  removed.

The padding was then moved before the full global route (commit 2da96d1).
That run's global route was still removing overflow after 33 extra passes
(23 without the padding) when its session ended, and the padding was removed
with the placement change below, since its area came from the old placement.

5 Placement Driven by the Router
================================

Every placement above ran ``global_placement -skip_io``. The placer's log
shows no timing-driven or routability-driven iteration in those runs: with
``-skip_io`` the placer leaves out both modes without a warning, so every
placement minimized wire length alone. The pins are placed by the floorplan,
so ``-skip_io`` was dropped. The slice now places with the global router's
own congestion and the route reserves of the global-route stage
(``flow/mde_slice/pre_place.tcl``), and may pack other areas to 80%.

The first such run, timing-driven as well, stopped in the placer's second
timing-driven repair:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

Timing-driven mode is therefore off, and the repair after placement closes
timing. The routability-driven run took six router passes, inflated 3% of
the cell area and could not reach the router's target:

.. code-block:: text

   [INFO GPL-0056] Minimum observed routing congestion: 1.0494
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 350.19 (+3.01%)
   place: 76819 cells, 2450 taps and endcaps
   place: wns 1.2 ps, tns 0.0 ps

The stages after it, on commit ad8e972's flow, compare with the first pass
as follows.

========================================  =============  =============
Item                                      First pass     Router-driven
========================================  =============  =============
Placement WNS / TNS (SS)                  -13.5 / -94.9  +1.2 / 0.0
Tree setup (SS) / hold (FF)               +9.8 / +5.8    +11.4 / +5.9
Global route extra passes, overflow       23, 0          15, 0
Global route setup (SS) after repair      -35.3 ps       -13.0 ps
Global route hold (FF) after repair       -26.4 ps       -57.3 ps
Detailed route, violations after pass 0   47,786         40,164
Detailed route, violations after pass 1   18,223         11,995
Detailed route, end                       282 after 20,  1 after 48,
                                          stopped        43 minutes
========================================  =============  =============

The detailed route on 8 threads fell to 1,084 violations after pass 3, 45
after pass 5 and 1 after pass 8, and kept that one to pass 48. It is an M4
spacing between ``norm_b_data[0]`` and the obstruction of
``u_mem/u_estimates/u_macro`` at (204.02, 154.52) um, where the two stacked
256x64 macros abut: the pin lies 48 nm above the lower macro's top edge,
and every M4 approach to it passes within spacing of that edge. A gap
between the two macros of the column is the fix, and needs a new floorplan.

The global route's worst hold paths are 28 scan inputs of
``u_build.raw_tile``, whose flops hang behind the clock gate
``u_build.u_raw_gate`` and are clocked about 125 ps after the flops that
shift into them at FF. repair_timing left them (RSZ-0064), because it judges
setup at the driving flop, whose output also feeds functional paths. The
hold repair after routing (``flow/scripts/eco.tcl``) therefore puts buffers
in front of each such scan input that repair_timing leaves there. On the
extracted slice, repair_timing repaired them all, and that step added none.

5.1 Repair on the Routed Slice
------------------------------

Extracted, the routed slice read -55.1 ps of setup at SS (214 endpoints,
TNS -3.14 ns), with the worst path from ``u_mem/pix_memory[2]`` through an
OR3x1 of 188 ps slew and a BUFx2 of 229 ps to the write data of
calibration memory 2, and -46.3 ps of hold at FF (94 endpoints). Three tries
of the repair stage failed before it ran through, and each left its lesson
in the script.

- Rerouting only the changed nets: 138 hold buffers and 425 nets to route
  again, but the detailed router, given the routed database, broke the
  connectivity of 20,815 nets that it had not been asked to touch
  (``checkConnectivity break``). Every signal wire is now removed and the
  whole slice is routed again in detail over the first guides.
- Setup repair inside the incremental global route stopped on RSZ-0074
  (``Failed to build tree from global routes``), and outside it crashed in
  the router's callback on its first cell swap (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``). It now runs inside the incremental
  route with only Vt swaps, sizing and pin swaps.

The repair then read +5.5 ps setup (237 cells resized, 164 of them by Vt)
and +5.0 ps hold (139 buffers) before the new route. The new detailed route
ran as the first one did (39,605 violations after pass 0, 1 after pass 9,
the same M4 spacing). Extracted again, the final slice reads as follows.

.. code-block:: text

   finish: WC setup wns -20.9 ps tns -93.6 ps, hold wns 12.2 ps tns 0.0 ps
   finish: BC setup wns 131.7 ps tns 0.0 ps, hold wns 3.2 ps tns 0.0 ps
   finish: WC clk mean latency 390.9 ps
   finish: BC clk mean latency 238.5 ps

The route after the repair gave back 26 ps of setup, since the repair saw
the wires of the first route. No repair_design ran on the extracted slice,
and sign-off counts its slew misses (section 7).

6 Figures
=========

The table sums up the stages of the first pass (commit 16a69f7's flow) and
of the router-driven pass (commits ad8e972 and 218798d). Setup is at SS,
hold at the worse of SS and FF. The routed column is the first route,
extracted, before the repair on the routed database.

=====================  ==========  ==========  ============  ==========  ==========
Item                   Placement   Tree        Global route  Routed      Final
=====================  ==========  ==========  ============  ==========  ==========
First pass WNS setup   -13.5 ps    +9.8 ps     -35.3 ps      -           -
First pass WNS hold    -           +5.8 ps     -26.4 ps      -           -
Cells (no taps)        76,819      84,279      -             -           86,061
Design area            22,390 um2  23,233 um2  23,393 um2    23,393 um2  23,404 um2
Utilization            51.7%       53.7%       54.0%         54.0%       54.07%
WNS setup              +1.2 ps     +11.4 ps    -13.0 ps      -55.1 ps    -20.9 ps
TNS setup              0           0           -13.0 ps      -3,142 ps   -93.6 ps
WNS hold               -           +5.9 ps     -57.3 ps      -46.3 ps    +3.2 ps
Overflow               -           -           0             -           -
Routing violations     -           -           -             1           1
=====================  ==========  ==========  ============  ==========  ==========

The final utilization, SLVT share (835 of 86,061 cells, 0.97%) and
port-register spread (-12.5 to +83.6 ps of the mean at SS) come from
``make check-targets``. ``make scan-sim`` shifted a pattern through the four
chains (12,170 flops) of the final netlist.

7 Sign-Off Run
==============

``signoff run signoff/mde_slice.toml --record`` on the final slice ended as
follows, after its pending rows were brought up to date (a first run an hour
before gave the same figures, and failed only on rows that no longer
matched a miss).

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2409 s
   OPEN  ir           0 of 2 items passed, 1665 s
   OPEN  slack        35 of 36 items passed, 1101 s
   OPEN  clocks       11 of 16 items passed, 1807 s
   OPEN  electrical   7 of 13 items passed, 1100 s
   SIGNOFF OPEN mde_slice (not signed off): 22 passed; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Bench, coverage, mutants, gate simulation, equivalence, crossings,
structure, placement, macros, grid, power, LVS, DRC, corners, parasitics and
the constraint checks pass. DRC ran on 92 of the die's 460 windows, and LVS
traced metal to the cells' pins, since the kit has no LVS deck. The open
items, with their figures, are:

=============  ==============================================================
Check          Figure
=============  ==============================================================
routing        1 M4 spacing violation at the seam of the stacked 256x64 SRAMs
ir             VDD 1.27%, VSS 13.1% (91.6 mV at ``u_mem/u_normal_b/u_macro``)
               against 1.0%
slack          setup -20.9 ps at SS, 22 endpoints, TNS -93.6 ps
clocks         port-register skew 83.6 ps against 44.4 ps at
               ``u_build.raw_sensitivity1[70]``; clock slew 173 ps at TT
               against 60 ps on two ``raw_tile`` clock pins
electrical     658 pins over the 0.32 ns slew limit at SS, 114 at TT, 72 at FF
=============  ==============================================================

The port-register skew and the clock slew both sit on the branch behind
the clock gate ``u_build.u_raw_gate``, an ICGx1 whose output took about
100 ps at FF. ``scripts/check_ir.tcl`` reads 0.31% and 0.33% on the same
database, so it and sign-off disagree on the SRAM currents or their supply
path; this is not yet diagnosed.

8 Not Run
=========

The slice has not been repaired for slew on its extracted parasitics, and
its port-register skew, clock slew and IR drop misses (section 7) have no
fix yet. The SRAM models are typical-only, so every slack above that
involves an SRAM is an estimate.

9 Diagnoses after the Sign-Off Run
==================================

9.1 Static IR Drop
------------------

The VSS drop at ``u_mem/u_normal_b/u_macro`` is real. Every SRAM supply bar
has its M5 vias, but the block lands a stack only where one of its M8
straps covers a slice M6 pin of the same net. The block's M8 pitch is
5.12 um, the slice's SRAM-row M6 pitch was 5.4 um, and pdngen counts a
macro grid's offset from the macro's own edge. The two patterns beat, so
each net got stacks only in bands about 99 um apart, and the upper 256x64,
42 um above the row, got no VSS stack at all: its current ran down three
0.12 um M5 straps to one stack on the lower macro. A session with
sign-off's feed points and power gave the same 13.09% (91.6 mV). In the
same session, a grid with the M6 straps of each macro on the M8 pitch
(VSS centred on 0.12 um, VDD on 2.68 um, modulo 5.12) read 0.30% VSS and
0.34% VDD, with the slice fed at the stacks that rule predicts.

``scripts/check_ir.tcl`` had read 0.33% because it fed the slice along the
whole length of every M5 and M6 pin, so a strap that no stack reaches read
no drop. It now feeds the slice at the points of
``signoff/mde_slice.sources.toml`` and reads 4.65% VSS on this slice. The
remaining difference from sign-off's 13.1% is the power model: the script
charges the specification's 3.0 and 1.8 mW for each SRAM, whereas sign-off
adds the Liberty power to them (6.2 and 5.0 mW).

9.2 The raw_clk Branch
----------------------

The clock gate ``u_build.u_raw_gate`` drives 640 flops through a tree of 67
buffers. The tree builder puts the slice's 54 clock gates on a macro tree of
their own and clusters them up to four to a leaf: the raw gate shared a
leaf net with ``u_normal_gate`` 70 um away and with an SRAM branch tap
80 um away. That leaf reads 36.6 fF extracted, its buffer takes 108 ps at
SS, and the branch arrives 82 ps after the mean on the final slice, though
only 3 ps after it at the tree stage and 21 ps after global routing. The
173 ps clock slew is on one leaf of the gated tree, whose ``raw_tile[109]``
stands 57 um from its leaf buffer. A tree stage with
``-macro_clustering_size 1`` crashed (signal 11 in
``sta::Sta::delayCalcPreamble`` after the tree was written), and a trial
that moved the gate onto a register-tree tap read 6 ps worse after global
routing, so neither is in the flow and the branch stays open.

10 Rebuild with the SRAM Gap and the Grid on the Block's Pitch
==============================================================

The slice was rebuilt from its floorplan with commits 4ec8182 (the lower
256x64 one pin pitch, 0.288 um, below the upper one, and the SRAM-row M6
straps of each macro on the block's 5.12 um M8 pitch) and cb28dba (the
repair stage). The placement, tree and global route stages are those of
ad8e972. The tree stage is unchanged, since the trial with
``-macro_clustering_size 1`` crashed (section 9.2).

The following table gives each stage's figures, setup at SS and hold at FF.

=====================  ==========================  ==========================
Stage                  Section 5 (flow 218798d)    Rebuilt
=====================  ==========================  ==========================
Placement              +1.2 ps, 76,819 cells       -0.9 ps, 76,850 cells
Tree                   +11.4 / +5.9 ps             +10.6 / +4.7 ps
Global route           15 extra passes, 0          10 extra passes, 0
                       overflow, -13.0 / -57.3 ps  overflow, +4.5 / +4.9 ps
Detailed route         1 violation after 48        0 violations after pass
                       passes                      8, 42.9 minutes
Extracted, routed      -55.1 / -46.3 ps            -95.9 / -4.1 ps
After repair           +5.5 / +5.0 ps              +30.1 / +5.0 ps
Second route           1 violation                 0 violations after pass
                                                   9, 38.7 minutes
Final                  -20.9 / +3.2 ps             +5.6 / +3.8 ps
=====================  ==========================  ==========================

The detailed route fell from 38,862 violations after pass 0 to 10,903,
9,549, 810, 87, 24, 19, 19 and 0, on 8 threads with a peak of 16.0 GB. The
routed slice's worst path ran from the memory window's
``u_station/u_window.window_memory[3]`` to the write enable of
``g_calibration[1]``, through an INVx1, a NOR2x1 and a NAND2x1 with 309 ps
of slew. The setup repair resized 578 cells (181 up, 397 threshold swaps)
and reached +30.1 ps, and 38 hold buffers followed. The final slice's worst
setup path is ``u_mem/pix_memory[1]`` into the SRAM ``g_calibration[0]``,
+5.6 ps.

The first repair stage of this rebuild also ran repair_design, which put
182 buffers on 198 nets. The incremental global route then stayed in maze
routing (``grt::GlobalRouter::updateDirtyRoutes``) for 45 minutes and was
stopped. The stage without repair_design, as committed, reached its
detailed route in 7 minutes.

The slice's views were written again (LEF, Liberty at WC, TC and BC, one
session each), with the mean register latency beside each
(``mde_slice_WC.latency``: clk 355.1 ps, ring_clk 186.6 ps). That figure is
lower than the 389.8 ps of the final stage, because the view session's
constraints leave out the clock port's driving cell. The block's power grid
was built again on the new abstract, and ``make power-sources`` wrote the
slice's feed points from it: 1,357 to 1,439 stacks a placement on VDD and
1,284 to 1,366 on VSS, with 127 and 136 of them on the SRAM-row M6 pins
(29 on VSS before). The block itself was not rebuilt.

The own checks on the final slice read as follows. Utilization is 53.82%
(cells 12,060 um2, SRAMs 11,236 um2, core 43,282 um2), SLVT 1,067 of 84,649
cells (1.26%), and the 515 port registers lie from -8.2 to +34.0 ps of the
mean at SS, so the raw_clk branch no longer breaks the 44.4 ps bar, though
the tree stage did not change. The scan shift simulation passes on all four
chains. ``scripts/check_ir.tcl`` reads VDD 0.92% and VSS 1.19%, at logic
cells by the channel edge, so the slice misses its 1.0% share on VSS in the
project's own power model.

``signoff run --record`` on the final slice gave SIGNOFF FAIL only because
the open rows of routing, ir and slack no longer had anything under them.
With those rows removed it was run again, and gave SIGNOFF OPEN with 25
checks passed. The items open on the design are these.

==========  ====================================================================
Check       Figure
==========  ====================================================================
clocks      clock slew 104.0 ps at TT against 60 ps on one pin,
            ``ring_rst$_DFF_P_/CLK``
electrical  591 pins over the 0.32 ns slew limit at SS (worst
            ``u_build.raw_tile[57]`` D, 0.552 ns), 33 at TT, 31 at FF
==========  ====================================================================

Routing (no violation), IR (0.50% VDD and 0.44% VSS at sign-off's feed
points, against 1.27% and 13.1% before), slack and the port-register skew
pass, as do DRC on 92 of the die's 460 windows and LVS, which traces the
metal to the cells' pins only.

11 Rebuild from Synthesis with the Current Flow
===============================================

The slice was rebuilt from synthesis on a new machine, with the tree
stage's repeaters to far register clock pins (commit c4cddaa, now in
``flow/scripts/clock_repeaters.tcl``) and the global-route repair 20% inside
the slew and capacitance limits, run again after the timing repair (commit
76fce65). Synthesis, floorplan, grid and placement repeat section 10. The
placement stage ran a second time with a version of
``flow/scripts/fence_ports.tcl`` that was later taken back; on the slice the
script moves nothing (no west channel), and the figures were the same.

The tree gave the ring reset register its repeaters, and the same slack as
section 10:

.. code-block:: text

   cts: ring_rst$_DFF_P_/CLK 139.9 um from its clock driver, 2 repeaters
   cts: WC setup wns 10.6 ps tns 0.0 ps, hold wns 11.0 ps tns 0.0 ps
   cts: BC setup wns 184.1 ps tns 0.0 ps, hold wns 4.7 ps tns 0.0 ps

The global route had no overflow. Its first repair found 551 slew misses
and put 907 buffers on 456 nets, the timing repair added 442 hold buffers,
and the second design repair found 102 slew misses and put 157 buffers on
92 nets:

.. code-block:: text

   groute: before repair, WC setup wns -277.4 ps tns -13738.9 ps, hold wns -22.2 ps tns -1095.3 ps
   groute: WC setup wns 5.0 ps tns 0.0 ps, hold wns -4.0 ps tns -18.3 ps
   groute: BC setup wns 162.0 ps tns 0.0 ps, hold wns 4.5 ps tns 0.0 ps

The detailed route on 8 threads, beside the block's trial routes on 6,
took 82 minutes (peak 16.5 GB) and ended clean: 39,832 violations after
pass 0, then 10,829, 9,933, 1,077, 182, 17, 13, 13 and 0.

The repair stage read the routed slice at -72.6 ps setup and -4.4 ps hold
(SS), resized 526 cells (126 up, 400 threshold swaps) to +30.2 ps and added
251 hold buffers. It then removed every signal wire and ended the
incremental global route. In that order the incremental route stayed over
40 minutes in maze routing (``grt::GlobalRouter::updateDirtyRoutes``) and
was stopped; with the wires removed after it (commit 0a12d5e), the whole
stage reached its detailed route seven minutes after it started. That
detailed route read 40,530 violations after its first pass (about 35
minutes on 8 threads) and was stopped before its end, so the final stage,
the views, the GDS and the sign-off of this slice have not run.

12 Global-Route Estimate against Extraction
===========================================

The slice of section 11 lost 78 ps of setup between its global route
(+5.0 ps at SS after repair) and the extraction of its detailed route
(-72.6 ps). Both databases were timed again at SS on the same netlist, the
global-routed one on its global-route parasitics and the routed one on the
SPEF of the repair stage, and every endpoint's slack was compared. The
3,000 worst endpoints of each report gave 3,352 common to both.

The loss is not spread evenly. The table below gives it for the endpoints
within 60 ps of failing at global route.

=============  =========  ========  ========  ========  ========  ========
Endpoints      Check      Count     Median    90%       95%       Worst
=============  =========  ========  ========  ========  ========  ========
logic          setup      631       -3.1 ps   17.5 ps   23.2 ps   69.9 ps
SRAM inputs    setup      91        42.3 ps   70.3 ps   74.5 ps   83.2 ps
logic          hold       2,896     0.4 ps    3.4 ps    6.9 ps    16.4 ps
=============  =========  ========  ========  ========  ========  ========

Every worst endpoint of the routed slice is an SRAM input. The tile bank 1
write data (``u_mem/g_tile[1].u_sram/u_macro/wd_in``) lost 24.3 ps of
required time (its clock pin's branch arrives earlier on the extracted
tree) and 38.1 ps of arrival, on the last wire from the repair's long-wire
buffer to the pin, which runs through the pin gap:

.. code-block:: text

   groute   wire853/Y  BUFx4f  17.90 fF   slew 48.84   wd_in  slew 52.24   wire 17.77 ps
   route    wire2937/Y BUFx4f  22.54 fF   slew 58.54   wd_in  slew 105.73  wire 44.53 ps

Per net, the estimate and the extraction agree in total: over the 39,718
nets with more than 0.5 fF of estimated wire, the extracted capacitance is
2.5% above the estimate and the resistance 6.7% below it, and nets of 5 to
20 fF read 4 to 11% more capacitance. The platform's layer resistance and
capacitance therefore stay. The gap is in the routes of a few nets, not in
the per-micron values, so it is covered by repair margins at global route
(commit 8430753): 25 ps of setup and 15 ps of hold for every endpoint, and
45 ps more setup uncertainty on the SRAM clock pins while the repair runs,
which together cover the 95th percentile of each row above.

The figures come from build scripts run by hand on the databases of
section 11 (``report_checks -format end``, and SPEF written by
``estimate_parasitics -global_routing -spef_file`` against the repair
stage's extraction); those scripts are not part of the flow.

13 Rebuild from the Tree with the Repair Margins
================================================

The slice of section 11 was taken again from its tree-stage database
(``4_1_cts``, unchanged) through the global route with the margins of
section 12 (commit 8430753) and on through the detailed route, on 8 threads.
The global route had no overflow and took 7 minutes; before its repair it
read far below the tree stage:

.. code-block:: text

   groute: before repair, WC setup wns -348.1 ps tns -25333.6 ps, hold wns -103.1 ps tns -21858.6 ps
   groute: before repair, BC setup wns 71.9 ps tns 0.0 ps, hold wns -112.7 ps tns -20887.8 ps
   groute: WC setup wns -11.6 ps tns -16.8 ps, hold wns -7.2 ps tns -14.4 ps
   groute: BC setup wns 177.6 ps tns 0.0 ps, hold wns -28.6 ps tns -644.0 ps

The stage took 88 minutes, most of it in the hold repair, which found 4,284
endpoints inside the 15 ps margin and placed only 85 buffers in about an
hour before it gave up (RSZ-0064). A stack sample of the running process
showed why: every buffer that the repair inserted updated the parasitics
through the incremental global router, which re-ran FastRoute over the
whole slice (``rsz::RepairHold::makeHoldDelay``,
``est::EstimateParasitics::updateParasitics``,
``grt::GlobalRouter::updateDirtyRoutes``). The setup repair resized 909
cells and left -11.6 ps (RSZ-0062).

The tree stage's estimate and the global route's were compared on the tree
database itself, at SS. The worst setup and hold endpoints at global route
are registers behind the raw-data clock gate ``u_build.u_raw_gate``, 45.6 um
from its leaf buffer, whose input net the global route reads at 155 ps for
the leaf buffer and 98 ps for the gate:

.. code-block:: text

   clkbuf_leaf_13_clk/Y (BUFx12)   39.87 fF   slew 57.84   155.09 ps
   u_build.u_raw_gate.u_cell/GCLK   1.30 fF   slew 26.34    97.78 ps

Those registers launch about 100 ps late into the operand registers
(setup, worst ``u_build.g_operand[3].operand_b[17]`` at -348.1 ps, +33.3 ps
at the tree stage) and capture about 100 ps late from their scan
neighbours (hold, worst ``u_build.raw_tile[125]/SI`` at -89.7 ps, +31.6 ps at
the tree stage). Over all nets, the placement estimate's average wire
(32.3 ohm and 0.173 fF a micron) read 36% less resistance and 14% less
capacitance in total than the global route. A trial slice built from its
floorplan with that average raised to the global route's (44.0 ohm and
0.197 fF a micron, in a build folder of its own, not committed) reached the
global route at -294.6 ps setup and -82.9 ps hold, so the average alone does
not close the gap: the gate's clock net is the cause, and it is still open.

The same trial took the global-route repair of commit 7f889fb, which reads
the route's estimate back from a SPEF, so that a changed net is estimated
from its placement until the incremental route ends. Its setup repair
resized 331 cells and its hold repair placed 4,410 buffers in about eight
minutes, where it reached its cap of 5% of the cells and stopped the stage
(RSZ-0060). The cap is now 10%, and the stage continues at it (commit
e472fe6).

The repair stage's earlier stall (section 11) was reproduced on the routed
slice of section 11 with a setup and hold repair like that stage's (1,243
nets on changed cells, 451 of them rerouted by the incremental route). With
the wires kept, the incremental route ended within a second. With every
signal wire removed before it ended, it was still in maze routing
(``grt::FastRouteCore::mazeRouteMSMD``) 28 minutes later, when it was
stopped. The repair stage now removes only the changed nets' wires, after
the incremental route has ended (commit 1119569).

14 Repair Stage Kept as an ECO, Finish without It
=================================================

The detailed route of section 13 took 92 minutes on 8 threads beside the
block's stages and ended clean after 13 passes (32,492 violations after
pass 0, then 10,851, 10,221, 1,106 and on to 0). Extracted, the routed slice
read, at SS and FF:

.. code-block:: text

   eco: routed, WC setup wns -47.5 ps tns -148.8 ps, hold wns -5.7 ps tns -8.5 ps
   eco: routed, BC setup wns 162.0 ps tns 0.0 ps, hold wns -21.7 ps tns -419.0 ps

The global route had read -11.6 ps of setup after its repair, which missed
its 25 ps margin (RSZ-0062), so the slice lost 36 ps between the two
estimates, against 78 ps in section 11.

The repair stage of commit 1119569 recorded every cell's master, place and
pin nets, repaired on the extraction, locked every unchanged cell while the
placer legalized, and removed only the changed nets' wires. Its first run
stopped in ``repair_design``, which cannot rebuild a net from the global
routes of a routed database (RSZ-0074), and design repair was taken out of
the stage. The second run repaired in about a minute:

.. code-block:: text

   [INFO RSZ-0051] Resized 81 instances: 8 up, 0 up match, 0 down, 73 VT
   [INFO RSZ-0032] Inserted 91 hold buffers.
   eco: 257 cells changed on 435 nets
   eco: wires of 61 nets removed, 63 s into the repair

The detailed route that followed did not keep the other wires. It assigned
tracks to every guide of the slice and read 1,918,619 violations halfway
through its first pass, against 32,492 for the slice's first route:

.. code-block:: text

   [INFO DRT-0184] Done with 417004 vertical wires in 8 frboxes and 304439 horizontal wires in 7 frboxes.
       Completing 50% with 1918619 violations.

It was stopped after ten minutes. The stage now removes every signal wire
again before its detailed route (commit 34c5a32), as in section 11, which
costs a whole second route. Only 61 of the 435 changed nets still had wires
when they were removed, so the incremental global route had already taken
the others' wires off; why the detailed router then routed every net was
not found.

To obtain views and a sign-off of this flow's slice, its final stage was run
on the routed database without the repair, under the repair stage's name
(a copy of ``5_2_route.odb`` as ``5_3_eco.odb``, outside make). The final
stage's figures equal the routed ones (above), the mean clk latency is
404.0 ps at SS and 242.6 ps at FF with the port's driving cell, and the
timing views, written without it, give 357.9 ps at SS and 224.6 ps at FF,
18.1 ps and 13.4 ps above the tree-stage views on which the block was
built. The abstract is the same LEF as the tree stage's.

The sign-off of that slice (``signoff run signoff/mde_slice.toml -j 6``,
without ``--record``, 51 minutes beside the block's route) passed 25 checks,
among them clocks, whose ring reset register now has its tree repeaters,
and ir, drc (92 of 460 windows), lvs, routing, gatesim and mutants:

.. code-block:: text

   FAIL  slack        29 of 36 items passed, 894 s
         fail setup/func/SS: -0.047488 ns (at least 0), u_mult.g_lane[4].result[24]$_DFF_P_/QN to u_sweep.u_accumulate.g_grouped.second_group[25]$_DFF_P_/D; 13 of 25516 endpoints miss
         fail hold/func/FF: -0.0217 ns (at least 0), u_build.g_phase_copy[10].hot[18]$_DFF_P_/QN to u_build.raw_sensitivity1[115]$_DFF_P_/SI; 37 of 25511 endpoints miss
   OPEN  electrical   7 of 13 items passed, 892 s
         fail slew/func/SS: 46 pins over; worst u_mem/_6633_/B 0.5647 ns (at most 0.32)
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL mde_slice (not signed off): 25 passed; failed: slack, clocks, record; open: electrical

The clocks failure was only its pending row, under which nothing fails any
more, and the row was removed. The 46 slew misses, against 591 on the
final slice of section 10, lie mostly on one net of nine loads in
``u_mem``. The record check compares with the figures of the final slice of
section 10 in runs/signoff.csv, which this run did not replace. The own
checks on the same slice read 54.88% utilization (cells 12,517 um2), over
the 54.5% that the check allows, 1.37% SLVT cells, and 0.58% VDD and 0.61%
VSS of IR drop at the current block grid's feed points.

15 Scan Runs by Clock Branch and the Repair in the Route's Session
==================================================================

15.1 Hold Misses at the Tree Stage
----------------------------------

The tree stage of section 13 placed 5,239 hold buffers (3,098 endpoints at
either corner inside its 8 ps margin), about 300 um2 of cells. Its tree was
built again from the same placement in a build folder of its own and timed
at SS before any repair. Of the 1,057 hold misses, 788 were scan inputs
whose chain neighbour sat on another clock branch, nearly all from a
register behind a clock gate into an ungated one, and 269 were register
inputs from slice input ports:

.. code-block:: text

   -135.2 ring_rst$_DFF_P_/SI              from input312
    -56.0 u_border/spine_in_data[45]$_DFF_P_/D   from input109
    -52.9 u_sweep.u_window.spine_shadow[42]$_DFFE_PP_/SI  from u_sweep.u_window.window_held[1][33]   window gate -> ungated
    -51.6 u_build.g_operand[4].operand_a[22]$_DFF_P_/SI     from u_sweep.u_lanes.record_s[0][36]      record gate -> ungated

The window gate (117), the normal-system gate (111), the raw-data gate (69)
and the two record gates (56) fed most of the crossings. The chains were
stitched by location alone, so they changed branch at almost every step
through the gated registers.

``flow/scripts/stitch.tcl`` now stitches each clock branch (the registers of
one clock gate, or the ungated registers) as one run, in the serpentine
order within it, and orders the runs by the serpentine place of their
centres (commit 2a67eb8). The chains keep their lengths (3,986, 3,986 and
3,987 flops on clk, 211 on ring_clk), and the floorplan check passes. On the
same floorplan the tree stage then read:

=============================  ================  ================
Tree stage                     Chains by place   Chains by branch
=============================  ================  ================
Hold before repair, SS         -136.3 / -24,344  -103.0 / -9,396
Hold before repair, FF         -85.2 / -24,134   -67.7 / -7,438
Hold endpoints for the repair  3,098             606
Hold buffers                   5,239             1,346
Cells                          83,817            79,930
Setup after repair, SS         +10.6 ps          +11.8 ps
Hold after repair, FF          +4.7 ps           +7.1 ps
=============================  ================  ================

Slack pairs are worst and total negative slack in ps.

15.2 Macro-Tree Clustering
--------------------------

The tree builder hangs the slice's 54 clock gates on a macro tree of their
own, four to a leaf. Its level-1 net ``clknet_1_0_0_clk`` runs from
(155, 63) um to a leaf buffer at (58, 70) um, and the global route reads a
slew of 199 ps at that leaf's input against 90 ps at the tree stage. A tree
with ``-macro_clustering_size 2 -macro_clustering_max_diameter 20`` read
worse than the stock clustering at both estimates, so it was not taken:

=====================  ==================  ==================
Before repair, SS      Stock clustering    Size 2, 20 um
=====================  ==================  ==================
Placement estimate     -145.0 ps setup     -161.2 ps setup
Global-route estimate  -246.3 ps setup     -306.3 ps setup
Mean clk latency       389.0 ps            420.1 ps
=====================  ==================  ==================

The global route of this tree (commit 2a67eb8) read, before and after its
repair:

.. code-block:: text

   groute: before repair, WC setup wns -200.2 ps tns -9206.6 ps, hold wns -2.9 ps tns -40.9 ps
   groute: before repair, BC setup wns 160.0 ps tns 0.0 ps, hold wns -32.7 ps tns -3592.2 ps
   [INFO RSZ-0032] Inserted 3702 hold buffers.
   groute: WC setup wns 22.0 ps tns 0.0 ps, hold wns -76.1 ps tns -10565.4 ps
   groute: BC setup wns 125.5 ps tns 0.0 ps, hold wns -47.8 ps tns -1263.2 ps

Before the repair it read 148 ps of setup and 80 ps of hold (FF) better than
the route of section 13. After the repair, on the live estimate of the
incremental route, the registers behind the raw-data clock gate captured
late again: ``clkbuf_leaf_13_clk/Y`` took 144.2 ps and the gate 111.3 ps at
SS, and an SRAM read into ``u_build.raw_sensitivity2[4]`` missed hold by
76.1 ps. The route was stopped before its detailed route.

15.3 Trunk Buffers
------------------

The tree stage estimates clock wires on M5 over Steiner trees. The level-1
net ``clknet_1_0_0_clk`` of the tree above ran 300 um of global route from
its BUFx12 at (155, 63) um to four leaf buffers, one at (58, 70) um, whose
input then read 199 ps of slew against 90 ps at the tree stage. Trees were
built again from the same placement with ``-distance_between_buffers`` and
timed before any repair, at both estimates:

=========================  ==================  ==================  ==================
Before repair              No limit            50 um               100 um
=========================  ==================  ==================  ==================
Placement estimate, SS     -145.7 ps setup     -96.3 ps setup      -86.2 ps setup
Global route, SS setup     -297.1 / -73,939    -285.1 / -46,573    -184.8 / -32,007
Global route, FF hold      -85.1 / -17,644     -137.3 / -28,060    -58.3 / -10,647
Raw-data gate, placement   248.6 ps            238.4 ps            238.4 ps
Raw-data gate, route       345.3 ps            387.7 ps            291.6 ps
=========================  ==================  ==================  ==================

Pairs are worst and total negative slack in ps. The raw-data gate rows give
the clock's arrival at the gate's clock pin at SS. The 100 um limit took
112 ps off the global route's setup miss and halved the gate's gap, and it
is in the tree stage (commit 3e48d2d). The 50 um limit came out worse
at the global route, for a reason that was not looked into.

15.4 Repair Stage in a New Session
----------------------------------

The repair stage of section 14 was run again on the routed slice of that
section with the guides of every kept net cleared, so that the detailed
router saw guides only for the changed nets (6,085 guides, 2,512 and 2,141
wires in track assignment). Its first pass then broke the kept nets apart
(``Error: checkConnectivity break, net ...`` on 18,655 lines, on untouched
nets such as ``u_station/request``) and read 4,230,706 violations at 90%.
A router in a new session therefore neither keeps nor leaves alone the
wires that it reads, and the stage in a session of its own still removes
every signal wire and routes the whole level again.

The router does follow database changes within the session in which it
routed. The slice's repair stage now runs in the detailed route's session
(``flow/scripts/route.tcl`` sources ``flow/scripts/eco.tcl`` with
``ROUTE_ECO=1``), and no wire is removed there. The block's repair stage
reads the final slice views, which exist only after the block has routed, so
it keeps a session of its own.

15.5 Rebuild with Trunk Buffers and the Repair in the Route's Session
---------------------------------------------------------------------

The slice was taken again from its placement of section 15.1 with the tree
of section 15.3 (commit 3e48d2d), the global route with its 15 ps hold
margin, and the detailed route with the repair stage in its session
(commit 916464d, whose slew sizing is described below). The stages read:

.. code-block:: text

   cts: before repair, WC setup wns -86.2 ps tns -11716.1 ps, hold wns -82.0 ps tns -10196.3 ps
   [INFO RSZ-0032] Inserted 1405 hold buffers.
   cts: WC setup wns 11.1 ps tns 0.0 ps, hold wns 13.3 ps tns 0.0 ps
   cts: BC setup wns 196.5 ps tns 0.0 ps, hold wns 5.7 ps tns 0.0 ps
   groute: before repair, WC setup wns -185.6 ps tns -14497.6 ps, hold wns -48.8 ps tns -985.1 ps
   groute: before repair, BC setup wns 181.1 ps tns 0.0 ps, hold wns -60.2 ps tns -3203.2 ps
   [INFO RSZ-0032] Inserted 3076 hold buffers.
   groute: WC setup wns 24.4 ps tns 0.0 ps, hold wns 24.1 ps tns 0.0 ps
   groute: BC setup wns 186.7 ps tns 0.0 ps, hold wns 1.1 ps tns 0.0 ps
   route: 0 violations
   eco: routed, WC setup wns -21.6 ps tns -104.4 ps, hold wns 25.7 ps tns 0.0 ps
   eco: routed, BC setup wns 166.5 ps tns 0.0 ps, hold wns 2.6 ps tns 0.0 ps

The global route ended with no negative slack at either corner and a design
area of 23,237 um2 (cells and SRAMs), against 23,753 um2 for the final slice
of section 14. The detailed route was clean after 28 passes (40,680
violations after the first, 11,940, 10,395, 1,232 and on to 0), in about 85
minutes on 8 threads. Between the global route and extraction the slice
lost 46 ps of setup at SS, against 36 ps in section 14.

Timed on its own estimate after the stage, the global-routed slice had 167
pins over the 320 ps slew limit at SS. The global route's last setup repair
runs on the route's live estimate after the design repair, so nets that its
reroute lengthened are not repaired for slew. The repair stage now gives the
driver of each net over the limit the next larger size of its family, or the
same size at a faster threshold voltage, up to four rounds; a trial on the
global-routed slice took 167 pins to 14. On the routed slice it resized 92
drivers and left 29 pins over the limit, on drivers with no larger size:

.. code-block:: text

   eco: slew round 1, 81 drivers, 79 resized
   eco: 29 pins over the slew limit after 92 resizes: _066191_/A _066197_/A ...
   [INFO RSZ-0051] Resized 52 instances: 13 up, 0 up match, 0 down, 39 VT
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 144 cells changed on 408 nets

In the route's session the detailed router read every guide again (882,645)
and assigned tracks to all of them. Its first pass read 6,276 violations,
against 40,680 in the first route, which suggests that it started from the
routed wires, and it was clean after six passes (6,276, 492, 326, 2, 2, 0) in
32 minutes, against 85 minutes for a whole route. The stage, route and
repair together, took 134 minutes.


15.6 Final Slice, Own Checks and Sign-Off
-----------------------------------------

The final stage (fill, netlists, extraction) read the repaired slice at
+0.8 ps of setup at SS and -1.1 ps of hold at FF on one slice input
(``bnd_ch_in_data[2]`` into ``u_border/channel_in_data[2]``). The final
stage now ends with a hold trim (``flow/scripts/hold_trim.tcl``, commit
a5d3d4f): from each endpoint short of hold it walks back along the input
with the least hold slack, and the first cell that has the same cell at a
slower threshold voltage, with the same outline and pin shapes, and at least
30 ps of setup slack takes it. The routed wires stay, and so do the
extracted parasitics:

.. code-block:: text

   hold_trim: before, BC setup wns 149.5 ps tns 0.0 ps, hold wns -1.1 ps tns -1.1 ps
   hold_trim:   input24 BUFx2_ASAP7_75t_R
   hold_trim: after, WC setup wns 0.8 ps tns 0.0 ps, hold wns 22.1 ps tns 0.0 ps
   hold_trim: after, BC setup wns 149.5 ps tns 0.0 ps, hold wns 1.8 ps tns 0.0 ps

The project's own checks on the final slice, run by hand with the commands
of ``make check-targets`` (the block part of that target needs the final
block, which did not exist yet):

.. code-block:: text

   slice utilization: 53.69% (cells 12004 um2, SRAMs 11236 um2, core 43282 um2), target 54%
   SLVT mde_slice: 1057 of 83758 cells, 1.26%, limit 28%
   clk WC: 515 port registers from -24.4 to +56.7 ps of the mean, 2 beyond 44.4 ps (judged by sign-off)
   ir drop mde_slice VDD: 0.56% (3.9 mV ...)
   ir drop mde_slice VSS: 0.61% (4.3 mV ...)
   check_targets: mde_slice passed
   check_ir: mde_slice passed

The sign-off of this slice (``make build/signoff/mde_slice.verdict``, that is
``signoff run signoff/mde_slice.toml -j 4 --record``, 67 minutes beside the
block's repair stage) passed 26 checks, slack among them at every corner
and mode, and wrote the slice's figures to runs/signoff.csv:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1688 s
         fail slew/func/SS: 21 pins over; worst u_mem/_4816_/B 0.4741 ns (at most 0.32), u_mem/_5023_/B 0.4615 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1691 s
   FAIL  clocks       14 of 16 items passed, 2674 s
         fail port_skew/func/SS/clk: 0.056699 ns (at most 0.04444), u_build.g_cofactor[5].u_hold.copy[0][12]$_DFFE_PP_/CLK at 0.4389, mean 0.3822; 2 of 515 port registers over
   PASS  drc          3 of 3 items passed, 3932 s
   PASS  mutants      2 of 2 items passed, 4007 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mde_slice (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ===================  ===================
Figure                 Section 10 slice     This slice
=====================  ===================  ===================
Setup slack            +5.6 ps              +0.8 ps
Hold slack             +3.8 ps              +2.1 ps
Cell area              11,988 um2           11,933 um2
Wire length            899,366 um           912,676 um
Slew misses at SS      591                  21
Clocks check           clock slew, 1 pin    port skew, 2 pins
=====================  ===================  ===================

The two port registers over the 44.4 ps skew limit had not been seen at the
tree stage; the own check reads them too (section above) and leaves them to
sign-off. The DRC check ran on 92 of the 460 windows that it draws. The
slice's rows for clocks and electrical stand in the pending list.
