.. ===========================================================================
.. flat_timing.rst  First flat timing run across both levels
.. ===========================================================================

==========================
First Flat Timing Run
==========================

1 Run
=====

``make flat-timing`` (``scripts/flat_timing.tcl`` in sta) read the final
block netlist of ``runs/block_route.rst`` section 9 and the final slice
netlist of flow 218798d, the block SPEF, and the slice SPEF once for each of
the four instances (``read_spef -path``). It ran one session for each corner
and mode, four at once, in about four minutes. Every driver but one was
annotated. The block SDC was read as it stands.

In its first run both shift sessions stopped on a Tcl error
(``domain error: argument not in valid range``) while taking the slices'
mean latency. Shift mode holds SE of every clock gate at 1, which OpenSTA
passes no rising edge through, so the gated registers read an infinite
arrival. The script now leaves such registers out of the mean. The second
run, whose figures follow, completed all four sessions. All four fail.

2 Figures
=========

The table gives the worst slack of the whole design and the slice ports
that miss their budgets (450 ps outside the slice on clk, and 0 ps for hold).

==========  ==============  =============  ==================================================
Session     Worst setup     Worst hold     Slice ports that miss
==========  ==============  =============  ==================================================
SS, func    -20.8 ps        -119.8 ps      res_data hold 122 (worst -127.1 ps, u_slice_ne),
                                           seq_build_done and seq_sweep_done hold 7 (-131.3),
                                           pix_data setup 11 (469.9 ps used), scan_in setup 6
SS, shift   +156.5 ps       -101.9 ps      as SS func, without scan_in
FF, func    +76.8 ps        -58.2 ps       res_data hold 118 (-68.7), seq_*_done hold 6 (-67.9)
FF, shift   +430.3 ps       -45.9 ps       as FF func
==========  ==============  =============  ==================================================

3 Causes
========

The worst setup (-20.8 ps) is the slice's own worst path, which its sign-off
reads too.

The slices' port misses come from the balance between the two trees. At SS
the block's registers have a mean latency of 617.8 ps (``finish.tcl``) and
each slice's registers 493 to 495 ps, so the block clocks 125 ps after the
slices. Its tree stage puts a delay chain between its split and its own
registers so that they arrive one slice latency after the slice pins, and
takes that latency from the view's ``max_clock_tree_path`` (515.6 ps). That
figure is the slice's latest register, whereas the slice's mean is 390.9 ps,
and the difference is the 124.7 ps seen here. The slice's timing stage now
writes the mean latency beside each view (``mde_slice_CORNER.latency``), and
the block's tree stage reads it. That change has not yet run at the block.

The worst hold (-119.8 ps, ``arc_in_data[315]`` into archive stage 1) is
judged against another reference than in the block's own run. The block SDC
counts its input and output delays from the mean arrival at the registers,
and in a flat netlist that mean takes in the slices' registers too: the
reference clock pin reads 474.4 ps here against 575.5 ps in the block run.
The block's own port paths are therefore about 100 ps worse in hold here
than at the block, and the flat script has to keep the block's reference
for them. That is not done yet.

4 Not Run
=========

The run did not use the rebuilt slice of ``runs/slice_freeze.rst``
section 8, since the block has not been built on it.

5 The Block's Own Reference
===========================

``scripts/block_reference.tcl`` (commit a0f4b05) reads the final block in
openroad as its sign-off does, with the slice as its timing view, sources
the block SDC for the session's corner and mode, and writes it out with
``write_sdc``, so that each port delay names the reference pin that the
block's own mean chose. ``make flat-timing`` runs it before each flat
session and the flat session reads that file in place of the block SDC. The
script stops when the written file holds no delay with a reference pin; it
was seen to fail on an SDC with a plain input delay and on one that does not
exist.

Run again on the same databases as section 1, the four sessions read:

==========  ==============  =============  ==================================================
Session     Worst setup     Worst hold     Slice ports that miss
==========  ==============  =============  ==================================================
SS, func    -115.3 ps       -18.9 ps       res_data hold 122 (-127.1 ps), seq_build_done
                                           hold 4 (-114.4), seq_sweep_done hold 3 (-131.3),
                                           pix_data setup 11 (469.9 ps used), scan_in setup
                                           12 (598.4 ps used)
SS, shift   +61.1 ps        -21.5 ps       as SS func, without scan_in
FF, func    +27.3 ps        -14.6 ps       res_data hold 118 (-68.7), seq_*_done hold 6
                                           (-67.9), scan_in setup 6 (473.4 ps used)
FF, shift   +392.6 ps       -13.8 ps       as FF func, without scan_in
==========  ==============  =============  ==================================================

The worst setup and hold at SS now equal the block sign-off's own figures for
that database (-115.3 ps and -18.9 ps, ``runs/block_route.rst`` section 9),
so the block's port paths are judged as at the block. The slice-port misses
are unchanged apart from ``scan_in``: the block's scan inputs now arrive
about 100 ps later at the slices, counted from the block's registers rather
than from the mean over all five trees. They still come from the 125 ps
between the two trees (section 3). The block rebuilt with the mean slice
latency has not yet been through this run.

6 Rebuilt Slice and Block
=========================

``make flat-timing`` was run on the final slice of Slice Back End of the
Frozen RTL, section 15.6, and the final block of Block Route and First
Sign-Off Run, section 15 (flow of a5d3d4f), in 7 minutes. Three of the four
sessions pass, and the slow functional session misses six scan ports:

.. code-block:: text

   flat_timing: BC func passed
   flat_timing: BC shift passed
   flat_timing: WC shift passed
   FAIL: u_slice_ne/scan_in[1] uses 485.1 ps outside the slice, budget 450.0 ps
   FAIL: u_slice_sw/scan_in[1] uses 486.2 ps outside the slice, budget 450.0 ps
   FAIL: u_slice_nw/scan_out[1] uses 452.2 ps outside the slice, budget 450.0 ps
   flat_timing: WC func FAILED (6)

The res_data, seq_*_done and pix_data misses of section 5 are gone, since
the block's tree now counts from the slice view's mean latency. The six
misses are the block's wires to and from the slices' scan ports at SS in the
functional mode, 2.2 to 36.2 ps over the budget; the shift mode, whose clock
is the 100 MHz scan clock, passes. Each session reports one driver without
parasitics (``Found 1 unannotated drivers``), which was not traced.

7 Slice Scan Ports Traced to M3 Wires in the Spine
==================================================

The six misses of section 6 were traced in sta on the same netlists and
parasitics. All are the block's own wires between a south-edge scan port and
a slice scan pin, and the slice's first cell sits at its pin. The worst,
``u_slice_sw/scan_in[1]``, starts at port ``scan_in[9]``: the port buffer
(BUFx2) takes 40.4 ps and the 227 um wire that follows, 193 um of it on M3 up
the spine (7.2 kOhm), takes 159.7 ps and arrives with 496 ps of slew. With
the 250 ps input delay, 34.2 ps from the block's reference pin to the
slices' mean arrival and 1.9 ps of the pin, that is 486.2 ps. The layer
decides it: of the 12 core-clock scan inputs, the 7 routed wholly on M3 use
438.7 to 486.2 ps, and the 4 on M5 and M7 use 382.8 to 404.6 ps, at 190 to
220 um. ``u_slice_nw/scan_out[1]`` uses 211.0 ps of block wire through two
repeaters and the output buffer (452.2 ps).

The block's own flow never sees these paths as critical. Its constraints
give the scan ports 250 ps outside the block and so leave the wire 200 ps,
but the reference pin clocks about 34 ps after the slices' mean at SS, so
the wire has about 166 ps on inputs and 209 ps on outputs. In the block's
session the endpoint is the slice view's setup arc, a fixed -138.9 ps with
no slew dependence, so the block read +164.7 to +308.0 ps of slack on the 12
inputs and +25.4 ps on ``u_slice_nw/scan_out[1]``, outside every repair
margin. A slice input has no slew limit in the view, so the slew repair
never buffered the inputs either.

A repair on the final block with the budget in place of the view's arcs
resized 27 cells and left -11.7 ps, since sizing cannot shorten a 200 um M3
wire. The block's global route was run again three times on 2 threads from
the same tree (4_1_cts.odb of commit c833f18) and measured on its routed
estimate against the budget at SS:

=============================  =================  ===============  ========================
Figure                         Flow unchanged     Budgets only     Budgets and repeaters
=============================  =================  ===============  ========================
12 clk scan inputs (slack)     -80.3 to +25.2 ps  -12.7 to +63.4   +7.8 to +42.7 ps
12 clk scan outputs (slack)    -11.8 to +11.9 ps  +23.5 to +39.1   +23.4 to +40.0 ps
Slew at slice scan inputs      226 to 524 ps      184 to 417 ps    44 to 117 ps
Block setup WNS, no budgets    -28.6 ps           -27.8 ps         -40.0 ps
=============================  =================  ===============  ========================

The block flow therefore puts a repeater halfway along each core-clock scan
input (``flow/vellum_mde/pre_groute.tcl``) and, while the global route and
the repair stage repair, replaces the slices' scan arcs with the check and
delay that the 450 ps budget leaves, counted from the block's register mean
(``flow/vellum_mde/scan_budgets.tcl``). No budget or constraint value
changes. The worse block WNS with repeaters (-40.0 ps) was at archive
stage-1 and stage-4 paths and was not explained; the same stage read -17.8
ps on 7 threads in the build and -26.3 ps on 2 threads. Not yet run through
detailed route and flat timing when committed.

Noticed and not acted on: the slice's timing view sets no transition limit
on its inputs, so no check at either level bounds the slew at a slice input.
In the flat session about 300 slice inputs (mostly ``pix_data``) read 320 to
557 ps at SS, and ``u_slice_sw/hold5577/A`` inside the slice reads 496 ps
against the kit's 320 ps limit.

8 Blocks of the Restructured Flow
=================================

``make flat-timing`` was run on the final slice of Slice Back End of the
Frozen RTL, section 16, and the final block of Block Route and First
Sign-Off Run, section 17 (flow of 29aa3ad, with the scan repeaters and
budgets of section 7). All four sessions pass:

.. code-block:: text

   corner WC mode func: worst setup 4.1 ps, worst hold 8.3 ps
   corner BC mode func: worst setup 162.4 ps, worst hold 2.2 ps
   corner WC mode shift: worst setup 161.2 ps, worst hold 13.6 ps
   corner BC mode shift: worst setup 439.1 ps, worst hold 4.7 ps
   flat_timing: WC func passed
   flat_timing: WC shift passed
   flat_timing: BC func passed
   flat_timing: BC shift passed

The smallest margins against the 450 ps budget at SS in the functional mode
are now at the scan ports that missed in section 6: ``u_slice_sw/scan_out[0]``
uses 419.9 ps (30.1 ps left), ``u_slice_sw/scan_in[2]`` 411.6 ps and
``u_slice_nw/scan_in[1]`` 409.3 ps. Each session still reports one driver
without parasitics, which was not traced.

9 Databases of the First Whole make signoff
===========================================

``make flat-timing`` ran inside the ``make signoff`` of commit 0fc258a, on
the final slice of Slice Back End of the Frozen RTL, section 17, and the
final block of Block Route and First Sign-Off Run, section 19. Both
functional sessions pass, and both shift sessions fail on hold:

.. code-block:: text

   corner WC mode func: worst setup 9.5 ps, worst hold 4.9 ps
   corner BC mode func: worst setup 186.1 ps, worst hold 0.6 ps
   corner WC mode shift: worst setup 298.3 ps, worst hold -1.2 ps
   corner BC mode shift: worst setup 535.6 ps, worst hold -3.4 ps
   flat_timing: WC shift FAILED (1)
   flat_timing: BC shift FAILED (1)

Every slice port path meets its budget in all four sessions; the smallest
margin at SS in the functional mode is ``u_slice_nw/scan_in[2]``, 414.7 ps
of 450 (35.3 ps left). The two hold misses are block port paths in shift
mode, which the block's own sign-off passes: ``arc_in_data[285]`` into
``u_arc_hi_stage1/data_out[29]`` at SS (-1.2 ps) and
``s_axis_det_tdata[17]`` into ``u_detector_port/capture_data[17]`` at FF
(-3.4 ps). In the flat session the slices' registers are real, so the mean
arrival from which the port delays count moves by a few ps against the
block's own session, where the slice views stand in. In the block's own
session these paths hold by a few ps only (its worst hold at FF is +1.8
ps), so that shift turns them negative. Not fixed in this run.

10 Block with the Input-Port Hold Target
========================================

``make flat-timing`` ran on the final slice of section 9 and the block of
Block Route and First Sign-Off Run, section 20, whose repair stage and hold
trim keep 12 ps of hold on input-port paths. All four sessions pass:

.. code-block:: text

   corner WC mode func: worst setup 9.5 ps, worst hold 8.2 ps
   corner BC mode func: worst setup 186.3 ps, worst hold 1.3 ps
   corner WC mode shift: worst setup 300.1 ps, worst hold 0.5 ps
   corner BC mode shift: worst setup 536.4 ps, worst hold 0.6 ps

The worst hold path of both shift sessions and of the SS functional session
is ``arc_in_data[285]`` into ``u_arc_hi_stage1/data_out[29]``, an archive
input on a don't-touch net, at 0.5 ps (SS, shift) against 5.0 ps in the
block's own session. The detector input of section 9 now holds. Since the
archive input passes by half a picosecond only, the block's repair stage
now delays don't-touch inputs to 35 ps instead of 25 ps. That change has
not been run yet.
