.. ===========================================================================
.. block_route.rst  First block pass to GDS and its sign-off run
.. ===========================================================================

==================================
Block Route and First Sign-Off Run
==================================

1 Run
=====

The block placed at commit 94f8379 (-3.2 ps) was taken through
``flow/vellum_mde/cts.tcl``, the global route with repair, detailed routing on
M2 to M7 (8 threads), fill and extraction, with the stages of commit 72f0303.
The slice views came from the first clock tree of the slice (commit c5802a4
RTL, estimated parasitics), so the slice latency in them is an estimate. No
slice GDS existed, so the block GDS holds the slices as empty cells.

The tree puts the slices' clock pins on the tree's own split net, each behind
a buffer in the channel and one beside the pin, and a chain of BUFx4f cells,
sized by measurement, holds the block's registers one slice latency behind
the slice pins:

.. code-block:: text

   cts: clk split at net3079, slice latency 336.5 ps, chain of 8 stages at 23.5 ps for 191.0 ps, tree alone 324.6 ps

2 Figures
=========

The table gives each stage's worst slack and total negative slack in ps.

==========================  =======  ================  ================  =============  ===============
Stage                       Cells    Setup, SS         Hold, SS          Setup, FF      Hold, FF
==========================  =======  ================  ================  =============  ===============
Tree, before repair         -        -118.0 / -3315.7  -102.4 / -4060.0  +79.2          -62.9 / -3989.7
Tree, after repair          23,125   -66.1 / -335.4    +15.3             +84.3          +5.7
Global route, after repair  23,696   -65.5 / -260.9    +6.6              +64.7          +5.5
Extracted, after routing    23,696   -74.4 / -506.9    -56.4 / -3105.8   -12.6 / -34.3  -17.6 / -192.7
==========================  =======  ================  ================  =============  ===============

Global routing had no overflow. Detailed routing took 90 minutes on 8 threads
beside the slice's router (machine load about 20) and ended with no
violations after 25 iterations (7,005 after the first, 1,689, 194, then down
to 0), with 487,776 um of wire and no antenna violation. SLVT cells were 0.2%.
The archive halves run on M6 over the slices for 182,359 um in 1,024 nets,
and 24 other nets jog 30.4 um in all on M6 at the slice edges.

3 Sign-Off Run
==============

``signoff run`` on the block (coverage and mutants left out) gave SIGNOFF FAIL
in 16 minutes. Lock, size, design, bench, gatesim, equiv, rtl, placement,
grid, parasitics, corners, macros, sdc, constrained, exceptions and goals
passed. The failing items were:

=================  ================================================================================
Check              What failed
=================  ================================================================================
slack              setup at SS -77.4 ps (``arc_in_data[51]`` into archive stage 1, 6 endpoints), TT
                   -39.6, FF -8.8; output setup at SS -47.2 ps (``u_slice_sw/scan_out[2]`` to
                   ``scan_out[10]``, 8 endpoints); hold at SS -52.5 ps (``arc_in_data[184]`` into
                   stage 1, 164 endpoints, -2.42 ns in all), TT -32.1, FF -20.6, in both modes
clocks             port-register skew 93.7 ps at SS against 44.4 (512 of 1,271 port registers over:
                   the stage-1 archive registers at 588.9 ps against a mean of 495.2), TT 66.4, FF
                   50.2
electrical         364 pins over their slew limit at SS (worst ``input459/A`` 1.076 ns against
                   0.32), 227 of them stage-1 archive input buffers and 116 ``arc_in`` ports
routing            9 shorts of VDD and VSS to the slices' M6 obstructions at the slice edges, from
                   the grid's vias to the slices
structure          ``m_axis_map_tdata[43]`` is a constant output
crossings          114 crossings have no entry in the configuration, and the entries of ``rst_n``
                   and ``ring_rst_n`` match none
power, ir, levels  not judged: no slice GDS
drc, lvs           not judged: no slice GDS
=================  ================================================================================

4 Causes
========

The archive stage 1 carries most of the misses. ``arc_in_valid`` arrives at
the stage-1 clock gate's enable with its 445 ps budget and about 250 ps of
port wire, about 200 ps ahead of the gate's registers' clock. The run added a
six-stage delay to the clock of the two stage-1 gates to meet it, and that
delay makes the stage-1 hold misses, the port-register skew and part of the
stage-1 setup misses. The fix belongs in the RTL: register the valid ahead of
the gate, or leave stage 1 ungated, and then drop the delay.

The archive input ports are driven, as the constraints state, by a BUFx2
over about 240 um of M6 to the first buffer in the spine, which gives 0.4 to
1.08 ns of slew once extracted. No cell can stand over a slice, so the block
alone cannot repair it. A repeater site, a wider M6 rule or another route for
the bus is needed, and the same holds for the east pins, where five
``arc_out`` outputs miss by up to 24 ps.

The archive stages were balanced with the block's other registers, not put
on their own short branch as the specification states. They hold 2,055 of
the block's 4,263 flops, and an early branch would split the clock's mean
arrival between two groups of port registers. The specification and this
tree disagree until one of them is changed.

The chains that end inside a slice reach the block's ``scan_out`` with the
slice's own 413.8 ps and about 150 ps of wire, over the 400 ps budget that
the block's constraints give ``scan_out`` in the functional mode. One tie cell
drove 1,150 carry-save inputs of the map former before its fan-out was
repaired in the tree stage.

5 Not Run
=========

The block GDS has no slice layout, so power, IR drop, DRC, LVS and the level
check were not judged. Coverage and mutants were left out of this run. The
slice views came from the slice's clock-tree stage, not from a routed slice,
and the block's typical-corner slice view was made by hand for this run.

6 Fixes after the First Run
===========================

The causes above were answered as follows. Stage 1 of each archive half now
loads on every cycle without a clock gate (RTL freeze, commit 16a69f7), so
its delay chain was removed and the stages are balanced with the other port
registers, as the specification now states. The block's functional
``scan_out`` budget became 250 ps, because a slice chain may take 450 ps
inside the slice. Ties are split after placement. The input buffer of every
archive bit was moved into the channel at the west edge as a BUFx12f, which
drives the bit's M6 track to the stage-1 fence, and the stage-1 valid copy
stands at the fence end nearest ``arc_in_valid``.

The change was judged at global route on the block of the old outline
(498 x 415 um) with the earlier slice views, against the same flow with only
the delay chain removed. Setup and hold are in ps, slew is the worst
archive input at SS.

===============================  ==================  ==================
Stage                            Before              Channel buffers
===============================  ==================  ==================
Placement, SS                    -29.2 / +41.2       -0.7 / +40.6
Tree after repair, SS            +10.3 / +17.7       -47.6 / +18.6
Global route after repair, SS    -330.9 / -0.4       -131.8 / +9.1
Global route after repair, FF    -204.3 / -10.2      -83.3 / +1.8
Archive input slew, SS           1,410.8 ps          785.0 ps
Overflow                         0                   0
===============================  ==================  ==================

The placement and tree figures rest on the placer's wire estimate of
32 ohm/um, under which any 300 um wire reads over 500 ps of slew whatever
drives it, so only the global-route rows judge the change. It halves the
miss but does not clear it. The global router leaves many archive wires on
M2 and M4 along the channels instead of M6 and M7: M2 demand rose from 102k
to 143k and M7 from 59k to 111k, while M6 fell from 362k to 295k. Each half
needs about 512 M7 crossings of the slice edge within some 31 um west of the
slices' channel pins (256 inputs rising or falling to their buffers and 256
outputs), where about 436 tracks remain after the 10% reserve, and fewer on
the narrower frozen slice. ``arc_out_data[171]`` reached 1,255 ps of slew at
its pin. ``global_route -resistance_aware`` took the global route to
-35.3 ps (SS) and +45.5 ps (FF) with the worst slews still at 714 ps in and
830 ps out. A capacity cut on M2 and M4 in the channels had not started
routing after 33 minutes and was stopped. Keeping the archive nets on M6
and M7 is open.

7 Archive Bus on M6 and M7
==========================

The block on the frozen outline was judged at global route with the slice's
tree-stage views (``make SLICE_VIEW_SOURCE=4_1_cts top-groute``), on three
flows. Setup is the worst slack after repair, before any archive reroute.

=====================================  ===========  ===========
Flow                                   SS setup     FF setup
=====================================  ===========  ===========
Buffers in the first 31 um (ed7d97f)   -107.3 ps    -31.8 ps
Buffers over 100 um, channel M2 and    -130.4 ps    -29.7 ps
M4 cut to 10% and 5%
Buffers over 100 um (87fa110)          -157.5 ps    -108.2 ps
=====================================  ===========  ===========

With the channel cut, the worst path was ``arc_in_data[201]``: its channel
buffer (a BUFx12f at x = 18.6 um) reached the stage-1 flop with 799 ps of
slew and 267 ps of wire. Its guides held 442 um of M6 and 317 um of M7
against a direct path of about 270 um: the bit crossed the slice about
33 um south of its track, then ran up the spine on M2 to M5. Counted from
the guides, 267 of the 512 buffer outputs and 134 of the 512 port nets ran
more than 1.3 times their direct length plus 10 um, or over 20 um below M6.
Spreading the buffers and cutting the channels did not keep the bits on
their tracks.

Routed on their own on M6 and M7, on the same placement, the 1,539 archive
nets (the ports' nets and both sides of the port buffers) ran 281 um each on
average with no overflow, and ``arc_in_data[201]``'s buffer output took
218 um of M6 and 56 um of M7. The block's global-route stage therefore ends
by routing these nets again alone on M6 and M7 (``flow/vellum_mde/
post_groute.tcl``); every other net keeps its guides. On the third flow:

.. code-block:: text

   post_groute: 1539 archive nets routed on M6 and M7, guides M1 878 um,
   M2 1171 um, M3 1171 um, M4 1171 um, M5 2527 um, M6 241536 um, M7 38130 um

Below M6 only the pin stacks remain. The stage's slack figures come from
before this route: read back into the router, the guides gave the clock
nets no wire (setup +161.3 ps, hold -50.8 ps at SS), so that report was
removed and the routed figures wait for extraction.

Detailed routing of this block on 6 threads (beside the slice's 8) fell from
14,526 violations after pass 0 to 285 after pass 13, at five to ten minutes
a pass, and was still running when this record was written. The report of pass 5 (539) puts 372 of them at
x = 220 to 240 um and y = 220 to 260 um, the spine west of the northern
stage-1 fence, where archive bits drop from M6 into the fence beside the
block's other logic: 95 shorts and 95 end-of-line keep-outs on M4, 58 M6
spacing and 40 V3 cut spacing among the largest groups, with archive nets in
353 of the sources.

8 Placement Density of the Block
================================

The block was placed again on commit ad8e972's flow, whose placer now reads
the pins and is routability-driven (runs/slice_freeze.rst, section 5), on
the slice's tree-stage views. Its cells take 12% of the free area of the
spine and channel (minimum feasible density 0.12), but at the target
density of 0.5 the placer packed them around the centre. Counted in 5 um
squares from the global-route guides, the spine just west of the stage-1
fences (x = 225 to 235 um, y = 215 to 250 um) held 700 to 790 cell pins a
square, with the ring station, the map former and the core link, and the
most guide length of the block on M2 to M5, 8 to 13 times the median.

At a target density of 0.3 the peaks fell and setup at global route
improved, as the following table gives. Both runs reroute the archive nets
on M6 and M7 after the global route, and the setup figures are from before
that reroute.

==============================  ===============  ===============
Item                            Density 0.5      Density 0.3
==============================  ===============  ===============
Placement WNS (SS)              +8.7 ps          -19.0 ps
Tree setup (SS) / hold (FF)     -30.8 / +5.1 ps  -45.4 / +5.0 ps
Global route setup SS / FF      -156.9 / -22.9   -115.5 / +21.9
Global route hold SS / FF       +17.3 / +5.5     +9.2 / +4.8
Peak guide length M2 / M4       984 / 468 um     733 / 360 um
Peak guide length M3 / M5       804 / 294 um     554 / 286 um
==============================  ===============  ===============

Detailed routing of the density-0.3 block on 6 threads fell from 9,529
violations after pass 0 (14,526 in section 7) to 920, 493, 107 and 89 after
passes 1 to 4. In pass 5 the router grew from 12 to 25 GB and the kernel
stopped it for lack of memory while the slice's hold repair ran beside it,
so this run has no routed database. The block must in any case be rebuilt
from its tree on the slice's final views.

The block was then rebuilt from its tree on the views of the final slice
(its floorplan and placement kept from the tree-stage views, since the
abstract's pins are the same), as the closing notes of the sign-off tool
advise. After repair, before the archive reroute, its global route read
-135.2 ps setup at SS and +11.3 ps at FF, with -4.1 ps and -2.5 ps of hold.
Its detailed route on 6 threads fell from 9,376 violations after pass 0 to
903, 497, 102 and 85 after passes 1 to 4, 54 after pass 11, 22 after pass
22 and none after pass 36, in 49.5 minutes (peak 25 GB), with no antenna
violation.

Extracted in the repair stage (``flow/scripts/eco.tcl``), the routed block
reads as follows.

.. code-block:: text

   eco: routed, WC setup wns 38.1 ps tns 0.0 ps, hold wns -28.6 ps tns -1329.1 ps
   eco: routed, BC setup wns 152.7 ps tns 0.0 ps, hold wns -20.2 ps tns -574.8 ps
   [INFO RSZ-0046] Found 186 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13 hold buffers.

Setup is met at both corners, with the archive nets on M6 and M7. The worst
hold path runs from ``arc_in_data[275]`` to ``u_arc_hi_stage1/data_out[19]``:
the archive input nets are don't-touch, so repair_timing cannot put a
buffer on them, and 13 buffers elsewhere left the miss as it was. That
stage was stopped in its new detailed route, so the block has no repaired
database, no GDS and no sign-off run yet. The archive inputs' hold needs
its own fix, for example a delay cell inside the stage-1 fence ahead of
each flop, or stage-1 clocks taken earlier against the 38 ps of setup.

9 Repair Stage and First Sign-Off of the Frozen Block
======================================================

The routed block of section 8 went through the repair stage
(``flow/scripts/eco.tcl``) of this commit's parent flow, then fill,
extraction, GDS with the final slice's layout merged, and a full
``signoff run --record``. The stage extracted the routed block, ran
repair_design and the setup and hold repair inside an incremental global
route, and then put delay chains in front of the hold misses that the repair
cannot reach:

.. code-block:: text

   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 9 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 186 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 174 inputs delayed by 307 buffers

insert_buffer crashed while naming its cell (signal 11 in
``odb::dbBlock::makeNewInstName``), and reading the path list after the
first edit crashed in ``sta::Path::vertex``, so the chains are built in the
database from a list read in full beforehand. Every signal wire was then
removed and the block routed again in detail on 6 threads: 9,517 violations
after pass 0, 848 after pass 1, 55 after pass 7 and none after pass 39, in
58 minutes (peak 27.4 GB).

The following table compares the block before and after the stage.

=====================  ==========================  ==========================
Figure                 Routed, before the repair   Final (finish.tcl)
=====================  ==========================  ==========================
Setup, SS              +38.1 ps                    -114.9 ps, TNS -211.3 ps
Setup, FF              +152.7 ps                   +27.2 ps
Hold, SS               -28.6 ps, 186 endpoints     -18.7 ps
Hold, FF               -20.2 ps                    -14.5 ps
Routing violations     0                           0
=====================  ==========================  ==========================

Two causes were found in the final paths. The incremental global route took
each delayed archive input net on any signal layer, so the 300 um nets from
the channel buffers came back on M2 to M5, and the first chain buffer now
reads 347 ps of wire delay at SS (``arc_in_data[194]``, -115.3 ps at
sign-off) and 0.67 ns of slew at its input. Inputs that had more than 5 ps of
hold before the stage got no chain, and lost about 24 ps in the second
route and the move of the mean-arrival register (``data_out[10]`` to
``data_out[21]`` of ``u_arc_lo_stage1``): ``arc_in_data[315]`` reads -18.9 ps
at SS. The repair stage now sources the block's archive reroute
(``flow/vellum_mde/post_groute.tcl``) after the incremental route, and
delays every don't-touch input to 25 ps of hold. That version has not run
on the block yet.

The sign-off run (88 minutes at ``-j 4``, 87 of them in DRC) gave SIGNOFF
FAIL, because 19 rows of the open list still named items that now pass (the
run says "nothing fails under the pending row ... remove the row"). Those
rows are removed. The items that fail on the design are these.

=============  ===============================================================================
Check          What failed
=============  ===============================================================================
slack          setup at SS -115.3 ps (10 of 9,802 endpoints, -0.215 ns in all), TT -26.8 ps;
               hold at SS -18.9 ps (23 endpoints), TT -15.0 ps, FF -14.6 ps, in both modes,
               all at archive stage 1
electrical     slew over 0.32 ns on 45 pins at SS, 30 at TT, 28 at FF, worst
               ``hold_delay_276/A`` 0.672 ns, on the rerouted archive inputs
grid           1,026 supply pins on no net: the 513 archive channel buffers, which
               fence_ports makes don't-touch before global_connect, which passes over a
               don't-touch cell (ODB-0383, printed for each)
ir             not counted: the currents of those 513 buffers have no supply net
macros         the slice LEF differs from the one in the block's database in its 6
               implant obstruction layers: the block's floorplan was made on the
               tree-stage slice view, which has 300 to 45,000 shapes a layer there
drc            109 markers of M7.W.2 (M7 wider than 640 nm horizontally), first at
               (212.25, 72.74) um, on 402 of the 2,009 windows: the grid's stacks from
               M8 to the slices' M6 pins over the SRAM rows, where the two layers run
               parallel, have V7 arrays up to 174 cuts (13.5 um) wide, 716 of them;
               the 223,755 markers of the 16 rules that stock blocks break too are not
               judged
levels         the slice's own sign-off is OPEN
=============  ===============================================================================

The supply connection is fixed in ``flow/scripts/place.tcl`` (global_connect
right after buffer_ports). Lock, size, structure, antenna, design, equiv,
placement, bench, parasitics, crossings, corners, coverage, clocks,
constrained, exceptions, sdc, routing, power, lvs, gatesim, rtl, mutants and
goals passed. LVS traces the metal to the cells' pins only, since the kit has
no LVS deck. The own checks on the final block are in ``runs/own_checks.rst``
and flat timing in ``runs/flat_timing.rst``.

10 Block Rebuilt on the Final Slice Views
==========================================

The block was built again from its floorplan on the views of the rebuilt
slice (flow of cb28dba, views with their mean-latency files), with the grid
of commit 20498e9 and the global-route repair of commit 76fce65. This is the
first block run of the place.tcl supply fix (efa4d65) and of the tree that
reads the slice's mean latency (c9b8689).

The grid's stacks onto the slices' SRAM-row pins had been made with the kit's
wide V6 bar (288 nm cuts) at the 78 nm cut pitch given, so that the cuts
overlapped, and with as many columns as the macro is wide. They are now
eight columns of single cuts. An odb count of the M7 shapes of the grid
(straps and via pads) gives:

=====================  ====================  ====================
Figure                 Grid of 4ec8182       Grid of 20498e9
=====================  ====================  ====================
M7 shapes              27,250                27,250
Widest                 16,746 nm             578 nm
Wider than 640 nm      2,104                 0
=====================  ====================  ====================

The feed points of the slice sources (``make power-sources``) did not
change. The placement printed no ODB-0383, so the archive channel buffers now
have their supplies. The tree now puts the block's clk registers at the
slice pins' latency plus the view's mean, in place of the latest slice
register:

.. code-block:: text

   cts: clk split at net3845, slice latency 355.1 ps, chain of 9 stages at 19.7 ps for 181.4 ps, tree alone 353.1 ps
   cts: WC clk top mean 528.5 ps, slice pins 179.5 178.5 179.3 178.2 ps
   cts: WC setup wns -43.2 ps tns -1288.9 ps, hold wns 16.9 ps tns 0.0 ps
   cts: BC setup wns 71.9 ps tns 0.0 ps, hold wns 5.0 ps tns 0.0 ps

The slice pins at 179.5 ps plus 355.1 ps give 534.6 ps, 6 ps after the
block's mean, where the block of section 9 put its registers 125 ps late.
The hold repair after the tree inserted 1,582 buffers on 992 endpoints. The
global route has no overflow. Its repair found 117 slew misses with the 20%
margin and 75 after the timing repair, nearly all on the don't-touch archive
inputs, which the archive reroute then takes onto M6 and M7. The
global-route setup below is from before that reroute, and its worst path is
the archive input ``arc_in_data[246]`` with 297 ps of estimated wire delay:

.. code-block:: text

   groute: WC setup wns -186.4 ps tns -2433.2 ps, hold wns 13.4 ps tns 0.0 ps
   groute: BC setup wns -47.5 ps tns -91.2 ps, hold wns 5.2 ps tns 0.0 ps
   post_groute: 1539 archive nets routed on M6 and M7, guides M1 877 um, M2 1171 um, M3 1171 um, M4 1171 um, M5 2527 um, M6 241837 um, M7 38076 um

The detailed route on 6 threads ended clean: 9,615 violations after pass 0,
811 after pass 1, 55 after pass 11 and none after pass 33, in 52 minutes
(peak 25.8 GB), with no antenna violation. The route stage reports no
timing. The repair stage, fill, extraction, GDS and sign-off of this block
have not run yet.

11 Repair Stage, Finish and Sign-Off of the Rebuilt Block
=========================================================

The block of section 10 went through its repair stage, fill, extraction and
GDS (flow of 073ecdb, slice views of cb28dba). The repair stage delayed 241
don't-touch archive inputs with 433 buffers, took the 1,539 archive nets
onto M6 and M7 again, and routed the whole block in detail with no violation
in 56 minutes (peak 26.6 GB). The finish stage read:

.. code-block:: text

   finish: WC setup wns -16.0 ps tns -16.0 ps, hold wns 6.4 ps
   finish: BC setup wns 104.6 ps, hold wns 3.1 ps
   finish: clk mean latency 484.2 ps at WC, 290.2 ps at BC

``signoff run signoff/vellum_mde.toml -j 4 --record`` was started on this
block and was stopped by the end of the session before DRC finished, so
drc, levels and the record were not seen and runs/signoff.csv is unchanged.
The checks that finished gave these results.

==========  ====================================================================
Check       Result
==========  ====================================================================
slack       OPEN: setup -16.2 ps at SS in func, 1 of 9,802 endpoints
            (``arc_in_data[504]`` into ``u_arc_hi_stage1``, next +19.0 ps);
            hold met, +6.6 ps at SS
electrical  OPEN: slew over 0.32 ns on 16 pins at SS, 13 at TT and 12 at FF
            (worst ``u_arc_hi_stage1`` ``data_out[248]`` D, 0.543 ns)
clocks      FAIL: clock slew 110.5 ps at TT on
            ``u_map_former/partial_rows[255]$_DFF_P_/CLK`` against 60 ps
grid,       FAIL only because their pending rows had nothing under them, so
macros, ir  the supplies of the channel buffers, the slice LEF and the IR
            drop now pass
others      PASS: lock, size, structure, design, equiv, placement, crossings,
            bench, parasitics, corners, power, routing, exceptions,
            constrained, sdc, lvs, coverage, gatesim, rtl, mutants
==========  ====================================================================

The one setup miss and the slew misses are long archive inputs. The channel
buffer of ``arc_in_data[504]`` stands at (0.84, 203.7) um, 67 um south of
its port, and drives 229 um of M6 along the channel and 63 um of M7 up the
spine to its stage-1 flop at (234, 271.2) um: 179 ps of wire and 542 ps of
slew at SS. A wire's delay grows with the square of its length, and no
cell can stand over a slice, so ``flow/scripts/fence_ports.tcl`` now puts a
second BUFx12f in the channel halfway along every buffered archive input
longer than 200 um. The map former's register hung far from its leaf
buffer, as the slice's ring reset register did, and the block tree now adds
the slice's repeaters to such pins (``flow/scripts/clock_repeaters.tcl``).

``make check-targets`` on this block read a 10 um channel, a
483.744 x 403.120 um outline (1.2:1), SLVT at 0.23% of the block's cells and
1.19% of the whole design's (4,323 of 362,505), and IR drop in the block of
0.53% VDD and 0.50% VSS with all 80 bumps of the integration notes landed.
With the slice's 0.92% and 1.19% the sums are 1.45% and 1.69%, within 3%.
The port-register check failed: the block's registers at each slice's
ports lay 34.4 to 64.0 ps ahead of the slice insertion at SS (207 or 208 a
slice beyond 44.4 ps) and 21.1 to 46.1 ps ahead at FF. The insertion was
taken as the pin arrival plus the slice's mean from its own run of the
script, 389.8 ps, which counts the BUFx2 driving cell of the slice SDC on
its clock port, while the block's tree balanced to the view's 355.1 ps,
which has none. The 34.7 ps between the two is most of the miss, so the
script now takes the view's figure, as the tree does. Flat timing on this
block, which would show the slices' real arrivals, was not run.

12 Archive Repeaters and Channel Stacks, Judged on Trial Blocks
===============================================================

Both levels were rebuilt from synthesis on a new machine. While the slice
routed, trial blocks were built in a build folder of their own on the
slice's tree-stage views (``SLICE_VIEW_SOURCE=4_1_cts``, mean latency clk
339.8 ps and ring_clk 181.4 ps at WC), to judge three changes at placement,
tree and global route:

* a BUFx12f repeater in the channel halfway along every buffered archive
  input longer than 200 um (commit 4b07607), for the setup and slew misses
  of section 11;
* repeaters to far register clock pins in the block's tree (8528e7b);
* the block grid's M5 stacks within 6 um of each slice's channel edge kept
  over the archive bus (53aaecf), for the slice's IR drop.

The slice abstract now blocks the implant layers over the whole slice
(be717f5), so the tree-stage view equals the final one except for its
timing, and the trial's floorplan carries the final LEF.

The placement put 323 repeaters at x = 149 to 163 um (-19.0 ps at SS). The
tree stage gave the map former's far register its repeater and balanced the
block's clk registers 10.6 ps ahead of the slice pins plus the view's mean:

.. code-block:: text

   cts: u_map_former/partial_rows\[255\]$_DFF_P_/CLK 114.9 um from its clock driver, 1 repeaters
   cts: WC clk top mean 510.8 ps, slice pins 181.6 180.6 181.5 180.4 ps
   cts: WC setup wns 12.4 ps tns 0.0 ps, hold wns 17.1 ps tns 0.0 ps
   cts: BC setup wns 149.3 ps tns 0.0 ps, hold wns 5.0 ps tns 0.0 ps

The archive-only global route then put long guides on M4 and M5, partly
over the slices, where the abstract blocks both layers. Of the nets with
more than 20 um of M4 guide, 98 ran from a channel buffer to its repeater,
both ends in the channel. The detailed route on 6 threads read 35,747
violations after its first pass, against 9,615 on the block of section 10,
and was stopped:

.. code-block:: text

   post_groute: 1862 archive nets routed on M6 and M7, guides M1 1245 um, M2 1539 um, M3 1539 um, M4 32837 um, M5 13545 um, M6 226460 um, M7 34182 um
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    280      0    799      0   3366      0   1540      0
   Short                0    238      8    168      3   1308    307   3150    515   3474    228   1052
   eolKeepOut           0    780      0    238      0    545      0    715      0   7466      0   1755

The M6 end-of-line and V5 figures pointed at the kept stacks, so the grid
was taken back and the same placement routed again. The guides and the
violations stayed the same, so the repeaters, not the stacks, were the
cause:

=============================  ==================  ==================
Figure                         Stacks kept         Stacks removed
=============================  ==================  ==================
Archive guides on M4           32,837 um           32,223 um
Archive guides on M6           226,460 um          226,787 um
Violations at 60% of pass 0    21,923              21,455
=============================  ==================  ==================

Both were stopped. The repeaters are taken out again (5891cb5) and the
stacks restored (65540db). The trial block built once more with that flow
(from its grid) got clean archive guides again, with the tree's setup back
to that of section 10 and the usual large setup miss before the archive
reroute:

.. code-block:: text

   cts: WC setup wns -40.7 ps tns -1108.8 ps, hold wns 17.1 ps tns 0.0 ps
   groute: WC setup wns -148.6 ps tns -1566.2 ps, hold wns 16.4 ps tns 0.0 ps
   groute: BC setup wns -90.8 ps tns -101.5 ps, hold wns 5.0 ps tns 0.0 ps
   post_groute: 1539 archive nets routed on M6 and M7, guides M1 877 um, M2 1171 um, M3 1171 um, M4 1171 um, M5 2507 um, M6 241833 um, M7 38081 um

Its detailed route was not run. The archive inputs' setup and slew misses of
section 11 are still open; the longest buffered nets need a fix that keeps
each bit on its own M6 track, such as a buffer nearer the middle of the
path for the longest bits only, with its rises spread along the channel.

The slice's own IR check on its tree-stage database, fed at the points
that ``make power-sources`` wrote from each grid, read:

=============  ==================  ==================
Rail           Stacks removed      Stacks kept
=============  ==================  ==================
VDD            0.91%               0.60%
VSS            1.16% (27.9, 2.7)   0.60%
=============  ==================  ==================

13 Block on the Slice's Tree-Stage Views, with Windowed Channel Buffers
=======================================================================

The block was built from its floorplan on the tree-stage views of the slice
of Slice Back End of the Frozen RTL, section 11 (``build/mde_slice/views_early``,
mean latency clk 339.8 ps at SS), as the Makefile now does while the slice
routes. Three changes of this flow were judged on it.

The west channel buffers stand in windows along the channel where the wire
from the pin (at most 190 um) and the wire to stage 1 (at most 225 um) both
fit (commits daa54d5, e5517e7 and f9de010). The first version spread its columns from
the west edge to 190 um, and 202 buffers stood outside their windows; with
the columns spread over the windows themselves, one column spare:

.. code-block:: text

   fence_ports: longest wire from a pin 200.9 um, from a channel buffer 241.2 um, 202 buffers outside their window
   fence_ports: longest wire from a pin 187.1 um, from a channel buffer 228.8 um, 40 buffers outside their window

The global route now prints every archive wire's guide length and the
worst archive slew after the archive reroute. The longest wires are the
east outputs from stage 4 (about 237 um of guide, the run that the 235 um
rule takes from), and the archive inputs' worst slew is 252.8 ps at SS,
with no pin over 320 ps:

.. code-block:: text

   post_groute: longest archive wires arc_out_valid 240.4 um, net1696 239.4 um, arc_out_data[381] 236.9 um, arc_out_data[490] 236.9 um, arc_out_data[288] 236.4 um, 292 over 235 um
   post_groute: worst archive slew 252.8 ps at input1392/A, 0 pins over 320 ps

The first detailed route of this block stopped converging: 8,460 violations
after pass 0, then 1,101, 597, 111, 94 and 61 after pass 14, every one a
spacing violation against VSS. 57 were at archive pins, whose M6 shape ends
0.192 um inside the edge, 81 nm short of the M6 pad of a grid stack on the
slices' outermost M5 strap (x = 0.273 um), and 9 at map output pins on the
north edge, where the block's M5 strap pairs end 0.257 um inside the die
(0.517 um at the south edge). That route was stopped. The grid now removes
the archive-band stacks within 1 um of the west and east edges (192 more
vias and pads, 17,472 in all) and the north pins keep 0.2 um from the strap
pairs (commit d203ffb). The tree stage then read:

.. code-block:: text

   cts: clk split at net3845, slice latency 339.8 ps, chain of 8 stages at 19.4 ps for 152.3 ps, tree alone 369.1 ps
   cts: WC clk top mean 512.5 ps, slice pins 181.5 180.5 181.3 180.2 ps
   cts: WC setup wns 3.5 ps tns 0.0 ps, hold wns 17.7 ps tns 0.0 ps
   cts: BC setup wns 117.9 ps tns 0.0 ps, hold wns 6.6 ps tns 0.0 ps

The tree repeated three far register clock pins (60.9 to 64.0 um from their
drivers). The global route's repair on the read-back estimate (commit
7f889fb) placed 1,885 hold buffers for the 15 ps margin and took 473 s,
against 1,248 s for the stage on the live estimate, which had stopped at its
5% buffer cap (RSZ-0060) in its first run:

.. code-block:: text

   groute: WC setup wns -45.9 ps tns -213.1 ps, hold wns 5.6 ps tns 0.0 ps
   groute: BC setup wns 15.8 ps tns 0.0 ps, hold wns 8.1 ps tns 0.0 ps

As before, the global-route setup miss is on archive outputs whose
incremental routes ran on low layers before the archive reroute.

The detailed route of this block, beside the slice's route and sign-off,
read 9,693 violations after pass 0, then 1,848, 1,379, 313, 143, 128, 114
and 114 after pass 8, and was stopped. In the report of pass 5, 69 of the
remaining violations lay between x = 250 and 260 um, in the archive stage
fences (shorts and end-of-line spacing among ``u_arc_hi_stage1`` nets),
where the global route's hold repair had added buffers for its 15 ps margin,
and 5 were spacing violations against VSS at east archive pins next to the
channel, whose stacks the channel rule had kept; the edge rule now
overrides it (commit 1967f11). The block's repair stage, finish and
sign-off did not run in this flow.

14 Block with Scan Runs by Clock Branch and a 5 ps Hold Margin
==============================================================

The block was built again from its floorplan (commits 2a67eb8 to 3e48d2d)
on the tree-stage views of the slice of Slice Back End of the Frozen RTL,
section 15 (mean clk latency 322.1 ps at SS and 198.9 ps at FF in the
views). Its scan chains now take each clock branch as one run (1,334 to
1,335 flops on clk, 259 on ring_clk), and its global-route hold repair aims
5 ps inside the limit instead of the slice's 15 ps. Before that repair the
block held +7.8 ps at SS and +5.0 ps at FF; the repair added 4 buffers,
against 1,885 for the 15 ps margin in section 13:

.. code-block:: text

   cts: clk split at net3854, slice latency 322.1 ps, chain of 7 stages at 19.4 ps for 137.1 ps, tree alone 366.6 ps
   cts: WC setup wns 3.6 ps tns 0.0 ps, hold wns 20.1 ps tns 0.0 ps
   cts: BC setup wns 120.6 ps tns 0.0 ps, hold wns 6.9 ps tns 0.0 ps
   [INFO RSZ-0032] Inserted 4 hold buffers.
   groute: WC setup wns -17.8 ps tns -32.5 ps, hold wns 7.6 ps tns 0.0 ps
   groute: BC setup wns 59.0 ps tns 0.0 ps, hold wns 3.2 ps tns 0.0 ps
   post_groute: worst archive slew 252.8 ps at input1392/A, 0 pins over 320 ps

The setup figure at global route is again from the archive outputs before
their reroute. The detailed route, on 7 threads beside the slice's, ended
clean after its fifth pass in 52 minutes:

.. code-block:: text

   Number of violations: 9197, 1047, 458, 14, 0
   route: 0 violations

The block's mean clk arrival at SS lies 8.5 ps ahead of the slice pins plus
the view's latency (494.6 ps against 181.5 + 322.1 ps).

15 Repair Stage on the Final Slice Views, Finish and Sign-Off without DRC
=========================================================================

The block of section 14 took the final views of the slice of Slice Back End
of the Frozen RTL, section 15.6, at its repair stage (a session of its own,
flow of a5d3d4f), whose chain adjustment ran for the first time. Extracted
before the repair, on the final views:

.. code-block:: text

   eco: routed, WC setup wns -43.6 ps tns -118.3 ps, hold wns -9.8 ps tns -90.3 ps
   eco: routed, BC setup wns 169.9 ps tns 0.0 ps, hold wns 0.4 ps tns 0.0 ps
   pre_eco: clk top mean -41.1 ps from the slice view's, 7 stages of 18.3 ps, change +2
   pre_eco: ring_clk top mean -13.7 ps from the slice view's, 3 stages of 28.5 ps, change +0
   eco: 6 pins over the slew limit after 6 resizes: input1376/A input1386/A input1391/A input1424/A input1490/A input1617/A
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 190 inputs delayed by 323 buffers
   eco: 556 cells changed on 878 nets

The final view's mean clk latency at SS (344.0 ps) lies 21.9 ps above the
tree-stage view's, so the chain gained two stages. The stage removed every
signal wire and routed the block again, clean after five passes (11,333,
1,078, 466, 23, 0) in 53 minutes; the whole stage took 55. The final stage
read +14.2 ps of setup and +8.5 ps of hold at SS and +2.2 ps of hold at FF,
and the hold trim found nothing to do.

Sign-off was run without drc, lvs, the bench, gatesim, mutants and the
other function checks, to fit the session
(``signoff run signoff/vellum_mde.toml -j 8 --only slack,clocks,electrical,
corners,parasitics,grid,ir,macros,routing,placement,power,levels,sdc,
constrained,exceptions,crossings,structure,size``, 12 minutes):

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 275 s
         fail slew/func/SS: 6 pins over; worst input1617/A 0.4097 ns (at most 0.32), input1424/A 0.3775 ns (at most 0.32)
   FAIL  slack        30 of 31 items passed, 276 s
         fail pending/*: nothing fails under the pending row vellum_mde:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 637 s
         fail pending/*: nothing fails under the pending row vellum_mde:clocks: remove the row
   PASS  ir           2 of 2 items passed, 638 s
   PASS  routing      6 of 6 items passed, 738 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL vellum_mde (not signed off): 14 passed; failed: slack, clocks; open: electrical, levels; not run: lock, design, bench, ...

Slack and clocks failed only on their stale pending rows, which were then
removed: setup, hold, port budgets, skew and clock slew pass at every corner
and mode. The six slew misses are archive channel buffer inputs, each driven
from its west pin over up to 190 um of wire by the constraints' BUFx2
driving cell; the global route read 252.8 ps for the worst of them.

The project's own checks on the final block, run by hand with the commands
of ``make check-targets``:

.. code-block:: text

   channel between u_slice_se and u_slice_ne: 10.000 um, limit 12 um
   block outline: 483.744 x 403.120 um, 1.20000:1, target 1.2:1
   SLVT whole design (4 slices): 4316 of 358624 cells, 1.20%, limit 28%
   clk WC u_slice_sw: insertion 490.3 ps (pin 146.3 + the view's mean 344.0), 247 block registers from -27.1 to +30.1 ps, limit 44.4 ps
   FAIL: clk WC: 80 archive stage registers more than 30.0 ps from the mean (u_arc_lo_stage3/data_out[0]$_DFF_P_)
   ir drop sum VDD: slice 0.56% (share 1.0%) + block 0.49% (share 2.0%) = 1.05% (limit 3.0%)
   ir drop sum VSS: slice 0.61% (share 1.0%) + block 0.52% (share 2.0%) = 1.13% (limit 3.0%)

The port registers at the slice ports now lie within -31.9 to +30.1 ps of the
insertion at both corners. The archive stages lie within -10.8 to +32.4 ps of
the mean at SS, and 80 of the 2,055 are beyond the 30 ps rule; at FF they lie
within -9.3 to +16.9 ps.

16 Archive Input Slew Traced to Coupling in the West Channel
=============================================================

The six slew misses of section 15 were read again from the sign-off run's
own layout and parasitics, in OpenSTA with the sign-off Liberty and the
block's constraints (``input1617/A`` 409.7 ps at SS, as sign-off gave). All
513 channel buffers are BUFx12f. The table below gives the failing inputs
and the two nearest misses, with the wire from the west pin to the channel
buffer (segment 1) and from the buffer to stage 1 (segment 2), routed
lengths from the final DEF and capacitance from the SS parasitics.

===================  =========  ===========  ==========  ===============  ==============
Buffer input         Segment 1  Segment 2    Segment 1   Capacitance      Slew SS / TT
                     (um)       (um)         (fF)        (fF/um)          (ps)
===================  =========  ===========  ==========  ===============  ==============
input1617 ([48])     182.7      86.6         46.6        0.255            409.7 / 326.0
input1424 ([315])    184.5      88.8         42.4        0.230            377.5 / 301.9
input1382 ([278])    184.4      67.0         42.0        0.227            372.7 / 297.9
input1386 ([281])    186.3      68.8         40.2        0.216            353.6 / 280.4
input1391 ([286])    188.7      71.3         38.4        0.203            340.8 / 271.6
input1381 ([277])    183.8      66.9         36.0        0.196            318.8 / 253.1
input1695 ([99])     184.1      114.1        36.7        0.199            314.9 / 247.4
===================  =========  ===========  ==========  ===============  ==============

Length alone does not set these slews. Each of the seven leaves its own M6
track within 16 um of the pin, drops on M7 and runs its M6 along the channel
or the slice edge beside it, one track (64 nm) from other archive wires:
``arc_in_data[48]`` has 18.0 fF of coupling to net1696 and 13.9 fF to
net1480, both channel buffer outputs. Segment 1 of the other inputs has a
median of 0.130 fF/um and a 90th percentile of 0.170. The global route
already puts them there (89 port nets and 106 buffer outputs have M6 guides
along the channel), because the route reserves leave the channel's M6 open,
and its slew screen, on the platform's 0.176 fF/um, read 244 ps for
``input1617/A``. The worst slew by segment-1 length over all 513 inputs:

==================  ======  ==================
Segment 1 (um)      Inputs  Worst slew SS (ps)
==================  ======  ==================
0 to 100            161     130
100 to 120          32      158
120 to 140          32      187
140 to 160          32      277
160 to 180          163     290
180 to 200          93      410
==================  ======  ==================

A fit over the 320 inputs above 120 um (7.38 C + 0.50 RC - 19.6, C in fF and
R in kOhm, 4.2 ps rms) gives the longest segment 1 that meets 320 ps as
257 um on its own track (0.13 fF/um), 160 um at 0.225 fF/um and 143 um at
0.255 fF/um. Bits lie up to 71.2 um from the channel, so the two segments of
the farthest bits add to about 376 um, and segment 2 within 235 um leaves
segment 1 at least 141 um: the coupling must go as well as the length.

Two changes were tried, both at the block's placement and global route. The
channel buffers are placed with segment 1 under 140 um
(``flow/scripts/fence_ports.tcl``); on a copy of the placed block this gave
149.0 um for the longest segment 1 and 231.3 um for the longest segment 2
(Manhattan to the buffer pin and the farthest load), where 190 um gave 189.1
and 231.2 um. The archive route was also given no M6 along the west channel
(a region adjustment of 1.0 in ``flow/vellum_mde/post_groute.tcl``). On the
global-routed block of section 15 alone this took the M6 runs along the
channel from 89 to 0 port nets and from 106 to 0 buffer outputs, but in the
block's own global route (flow of 313e0e8) the archive reroute then put
57,082 um of archive guides on M4 and 21,968 um on M5, against 1,170 and
7,023 um without it, since the router took the channel on M4 although the
reroute allows only M6 and M7. That is the failure of section 12, so the
adjustment was taken out before the detailed route; the 140 um limit
stays. With the limit alone, a wire of 149 um beside two archive wires is
estimated at about 334 ps, so the coupling remains open. A smaller channel buffer
(BUFx6f or BUFx4f, 1.16 or 0.98 fF of input against 2.26) gained only 9 to
11 ps at 182 um on the placement estimate, and a double-spacing rule on M6
and M7 did not finish its archive-only global route in 20 minutes. Neither
change had been through a detailed route when it was committed; the worst
segment 2 of section 15 (``arc_in_data[256]``, 223 um, 307 ps) also sits
beside two other archive wires.
