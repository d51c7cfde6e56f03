.. ===========================================================================
.. floorplan.rst  Floorplan and clocking of Vellum-MDE
.. ===========================================================================

====================
Vellum-MDE Floorplan
====================

1 Block Outline
===============

The block ``vellum_mde`` is laid out west to east as two slices, the spine and
two slices, and south to north as two slices, the channel and two slices. One
hardened slice ``mde_slice`` is placed four times. Each slice is flush with
two block edges, faces the spine with its spine edge and the channel with its
channel edge, and keeps its SRAM row along the outer block edge.

The placements are listed in the following table. Each location is the lower
left corner of the slice outline in the block.

==========  ===========  =================  ==========
Instance    Orientation  Location (um)      Quadrant
==========  ===========  =================  ==========
u_slice_nw  R0           (0, 206.56)        north-west
u_slice_ne  MY           (262.896, 206.56)  north-east
u_slice_sw  MX           (0, 0)             south-west
u_slice_se  R180         (262.896, 0)       south-east
==========  ===========  =================  ==========

No placement turns a slice or an SRAM by 90 degrees. A turned SRAM would run
its M4 supply bars along the M5 straps, which could then not reach them.

1.1 Slice Outline
-----------------

Utilization is measured on the final routed slice as cells (taps, scan flops,
clock tree, repair and hold buffers included, fill excluded) plus SRAMs over
the core. The slice is sized for 54%. Its SRAMs take 11,235.84 um2, as the
following table shows.

================ ====== =============== ===========
Macro            Count  Size (um)       Area (um2)
================ ====== =============== ===========
fakeram_256x128  7      16.72 x 84.00   9,831.36
fakeram_256x64   2      16.72 x 42.00   1,404.48
Total            9                      11,235.84
================ ====== =============== ===========

With a final cell area *A*, the slice core is (11,235.84 + *A*) / 0.54. The
block is 1.2 times as wide as it is tall. With a spine of *S* and a channel of
*C*, a slice of width *W* and height *H* gives

.. math::

   2W + S = 1.2\,(2H + C), \qquad W = 1.2\,H - (S - 1.2\,C)/2

so that, at *S* = 42 um and *C* = 10 um, the height is the positive root of
1.2 *H*\ :sup:`2` - 15 *H* - *A*\ :sub:`slice` = 0 for a slice area
*A*\ :sub:`slice` = *W H*. The first estimate of 3,100 um2 of cells gave
171 x 155 um in a block of 384 x 320 um. The slice logic is about three times
that estimate (Run Records, Slice Synthesis by Multiplier Count, section 2).
Placed on the earlier 228 x 202.5 um outline, the frozen RTL took 11,279 um2
of cells and taps, with its scan flops, port buffers and repair. The clock
tree, the hold buffers and the repair after global routing had added 6.2% to
the cells of the earlier, larger slice (Run Records, Slice Back End of the
Frozen RTL, section 1). *A* = 11,980 um2 is therefore taken, which gives a
core of 42,993 um2 and the outline below.

===========  ===================  ==========================================
Item         Value                Derivation
===========  ===================  ==========================================
Slice        220.848 x 196.56 um  H = (15 + (225 + 4.8 x 42,993)^0.5) / 2.4
                                  = 195.6, rounded up to 364 double rows of
                                  0.54 um, W = 1.2 H - 15 = 220.872, rounded
                                  down to 4,601 M5 pitches
Slice core   220.806 x 196.02 um  rows start 0.54 um above the channel edge
                                  and end on the last whole site
Channel      10 um                within the 12 um limit, and 0.016 um above
                                  a multiple of 0.048 um (section 1.2)
Block        483.744 x 403.12 um  height 2 x 196.56 + 10, width 1.2 times
                                  the height (195,007 um2)
Spine        42.048 um            block width less two slices
===========  ===================  ==========================================

The outline was fixed at RTL freeze from the scan-inserted, placed cell area
plus the expected clock tree and hold buffers. The final routed slice of the
frozen RTL measures 53.82% (Run Records, Slice Back End of the Frozen RTL,
section 10). The block floorplan takes the slice size from the slice
abstract and derives the spine from it. The block outline therefore follows
from the slice outline alone.

1.2 Track Alignment
-------------------

Because the four placements mirror the slice pins, the pin tracks must be the
same in each. The slice sets its M4 tracks at y = 0.016 + 0.048 *k* and its M5
tracks at x = 0.024 + 0.048 *k*. The block sets M5 at x = 0.024 + 0.048 *k*
and M4 at the offset of the north slices' pins, (*H* + *C* + 0.016) mod 0.048
(0.032 um at *H* = 196.56 um). The mirrored south slices' pins fall on the same
grid because the channel is 0.016 um above a multiple of 0.048 um, and the
mirrored east slices' pins because the block width is a whole number of
0.048 um pitches, which the block floorplan checks. The SRAMs are placed at
y = 0.004 (mod 0.048) um, where their M4 pins (0.060 um above a multiple of
0.288 um from the macro origin) meet the slice M4 tracks.

2 Slice Floorplan
=================

2.1 SRAM Row
------------

The nine SRAMs are placed in one row along the outer edge (north in R0). Seven
256x128 macros stand upright from y = 112.516 um to 196.516 um. The two
256x64 macros are stacked as the eighth column, next to the spine, with the
upper one level with the tall macros and the lower one 0.288 um below it
(from y = 112.228 um), so that the upper macro's lowest M4 pin keeps its
spacing to the lower macro. All 2,147 SRAM signal pins lie on M4 at one long
edge of each macro, and the macros block M1 to M4. The columns are therefore
paired so that the pins of a pair face one shared gap. The left macro of
each pair is mirrored (MY). The following table lists the columns in R0.

======= ================== ============= ======== =====================
Column  Macro              x (um)        Orient   Pins face
======= ================== ============= ======== =====================
1       fakeram_256x128    0.000         MY       gap 1
2       fakeram_256x128    38.464        R0       gap 1
3       fakeram_256x128    55.184        MY       gap 2
4       fakeram_256x128    93.648        R0       gap 2
5       fakeram_256x128    110.368       MY       gap 3
6       fakeram_256x128    148.832       R0       gap 3
7       fakeram_256x128    165.552       MY       gap 4
8       2 x fakeram_256x64 204.016       R0       gap 4
======= ================== ============= ======== =====================

The four gaps are 21.744 um wide each, which is the core width less eight
macro widths, divided by four and rounded down to the 0.036 um M3 pitch. Each
gap serves 534 to 545 pins on about 450 M5 tracks. Pin nets that find no M5
track in the gap rise to M6, cross the macros on M6 and drop to the logic band
on the free M5 above the macros. The slice therefore routes M2 to M6 and uses
M6 only over the SRAM row.

2.2 Logic Band and Keep-outs
----------------------------

The logic band lies between the channel edge and the SRAM row. Its rows run
from y = 0.54 um to 110.16 um. The following keep-outs apply.

================================ ============================================
Keep-out                         Extent
================================ ============================================
No rows, hard placement blockage y above 110.228 um (2 um below the lower
                                 256x64 macro), which includes the four pin
                                 gaps
Soft placement blockage          under each pin gap, 2 um wider than the gap
                                 on either side, y = 98.228 um to 110.228 um
M6 routing obstruction           whole width, y below 112.516 um
================================ ============================================

M6 over the logic band is thereby left free for the archive bus of the block.
The slice abstract blocks M1 to M5 over the whole slice and M6 over the SRAM
row only. Each pin gap fans out about 540 nets into the band below it. The
soft blockages keep the placer from packing logic under the gap mouths, so
that the mouths do not overflow in global routing.

2.3 Slice Pins
--------------

All slice pins lie on the spine edge (east in R0) or on the channel edge
(south in R0), which face the spine and the channel in all four placements.
One abstract and one pin assignment serve all four. Border pins of a pair are
interleaved (out, in), which puts the facing pins of two mirrored slices one
pin pitch apart.

Spine edge pins are on M4, every third track (0.144 um), from y = 2.032 um
upwards, in the order of the following table.

========================================== ===== =================
Group                                      Pins  y from (um)
========================================== ===== =================
clk, ring_clk, rst_n, ring_rst_n           4     2.032
scan_en, scan_mode, scan_in/scan_out       10    2.608
ring hop, interleaved out and in           38    4.048
seq\_                                      21    9.520
res\_                                      74    12.544
pix\_                                      140   23.200
bnd_sp\_, interleaved out and in           136   43.360
========================================== ===== =================

The last spine pin lies at y = 62.800 um. Channel edge pins are the 136
``bnd_ch_`` pins on M5, every 25th track (1.2 um), centred on the edge (from
x = 29.448 um to 191.448 um), interleaved out and in.

3 Block Floorplan
=================

3.1 Block Pins
--------------

The block pins are placed as the following table lists. Spine pins are on M5
every fourth track (0.192 um), centred on the spine. Archive pins are on M6
every fourth track (0.256 um), at y = 0.144 (mod 0.256) um, so that the M8
straps of the grid fit between their wires (section 4.2).

================================= ======= ========================================
Interface                         Edge    Place
================================= ======= ========================================
s_axis_det\_, clk, rst_n          south   spine, clk and rst_n amid the detector
                                          pins
scan_en, scan_mode, scan_in/out   south   spine, after the detector pins
m_axis_map\_, ring\_, ring_clk,   north   spine
ring_rst_n
arc_in_data[255:0]                west    M6, y = 195.472 - 0.256 i (SW band)
arc_in_data[511:256]              west    M6, y = 207.760 + 0.256 (i - 256) (NW band)
arc_in_valid                      west    M6, y = 201.552 (channel)
arc_out\_                         east    same heights as arc_in\_
================================= ======= ========================================

Bit 0 lies on the highest archive track at least 1 um below the south
slices' channel edge (196.56 um), and bit 256 on the lowest at least 1 um
above the north slices' edge (206.56 um). ``arc_in_valid`` lies on the M6
track nearest the centre of the channel. ``arc_out_data[i]`` leaves the east
edge at the height where ``arc_in_data[i]`` enters the west edge, and
``arc_out_valid`` at the height of ``arc_in_valid``, which lets engines abut.

3.2 Archive Bus Crossing
------------------------

The archive bus is too wide for the channel. It crosses over the logic bands
of the slices on M6 in two 256-bit halves, one over each slice row next to the
channel. It crosses the north-south distribution of the spine near the centre,
on M6 against the vertical M5 and M7 of the spine. The four stages of each
half are placed in the spine at the crossing rows, in eight exclusive fences,
stage 1 to the west. The fences are listed in the following table for the
220.848 x 196.56 um slice.

=========== ===================== ===================== ====================
Fence       x (um)                y, south half (um)    y, north half (um)
=========== ===================== ===================== ====================
Stage 1     233.50 to 237.28      129.69 to 195.97      207.26 to 273.54
Stage 2     237.82 to 241.60      129.69 to 195.97      207.26 to 273.54
Stage 3     242.14 to 245.92      129.69 to 195.97      207.26 to 273.54
Stage 4     246.46 to 250.24      129.69 to 195.97      207.26 to 273.54
=========== ===================== ===================== ====================

Each fence holds one stage instance (``u_arc_lo_stage1`` to ``4`` for bits 0
to 255, ``u_arc_hi_stage1`` to ``4`` for bits 256 to 511) with its registers.
All stages except stage 4 of the high half also hold a copy of valid. The copy
in stages 1 to 3 enables the clock gate of the next stage of its half. Only
the stage-4 copy of the low half is used, to drive ``arc_out_valid``, and
stage 4 of the high half carries none. Stages 2 to 4 also hold their clock
gates. Stage 1 is not gated, because ``arc_in_valid`` arrives too late for a
gate enable, and it loads on every cycle. The eight fences hold 2,055
flip-flops in all.

A fence is 3.78 um wide, two stage cells to a row. Before global placement
each flop is placed, with the inverter on its output, in the free row nearest
the M6 track of its bit. Each bit then runs straight through its four stages.
The clock gate and the valid copy are placed at the middle of the fence,
except the valid copy of stage 1, which is placed at the fence end nearest
the ``arc_in_valid`` pin, because that port feeds both halves. The global
placer diverges on fences whose cells are all fixed. These fences are
therefore removed while it runs and restored afterwards, with their cells
released for legalization.

No cell can be placed over a slice, and an archive wire can therefore be
buffered only in the channel or the spine. Each of the 513 archive inputs
(``arc_in_data`` and ``arc_in_valid``) is buffered by a BUFx12f in the channel
between the west slices. The port net runs along the bit's M6 track and rises
or falls on M7 to its buffer, and the buffer drives the bit back to its track
on M7 and along it to the stage-1 fence. Both wires therefore carry the bit's
distance from the row of its buffer. The wire from the pin to the buffer may
be at most 190 um long, because it is driven from outside the block. The wire
from the buffer to stage 1 may be at most 225 um, which is less than the run
from stage 4 to the east pins (about 235 um of M6) that meets the slew limit.
Each bit therefore has a window along the channel in which both of its wires
fit.

The channel holds 33 rows at the west edge, because the tap-cell halo of
0.54 um removes two rows next to each slice edge. The buffers of bits 0 to 255
are placed in the southern 16 rows and those of bits 256 to 511 in the
northern 16. The buffer of ``arc_in_valid``, which drives the stage-1 valid
copies of both halves, is placed in the middle row. Measured from the middle
row of its half, the farthest bit of a half is about 69 um from its buffer's
row. Its window therefore runs from about 78 um to 121 um from the west
edge, and the windows of a half together span about 12 um to 186 um. The
buffers of a half are placed in 17 columns spread evenly over that span, one
buffer to a row in each column, which is one column more than 256 bits need.
The bits with the narrowest windows are placed first, each in the free column
nearest the centre of its window, or in the nearest free column outside it
when the window has none left. The M7 drops are thereby spread along the
channel. Each bit takes two M7 tracks where it crosses the slice edge. When
the buffers were packed into the western 100 um of the channel, the farthest
bits ran 229 um of M6 and 63 um of M7 to stage 1 and missed slew and setup
(Run Records, Block Route and First Sign-Off Run, section 11). Placed by
windows, the longest wire from a pin was 187.1 um and from a channel buffer
228.8 um, and 40 buffers ended just outside their windows (same record,
section 13).

Each output is driven by a port buffer that joins the stage-4 fence at
placement. At the start of the clock-tree stage this buffer is resized to a
BUFx12f and moved just east of the fence, at its bit's height, and it drives
about 235 um of M6 to the east pin.

All archive port nets are don't-touch, and so are the channel buffers and
the nets that they drive, so that timing repair can neither place a buffer
over a slice nor resize these buffers. These wires must stay on M6 and M7,
because a run along a channel on M2 or M4 takes the far end over the
0.32 ns slew limit. Routed with the other nets, about half of the buffered
bits left their tracks (Run Records, Block Route and First Sign-Off Run,
section 7). The block's global route therefore ends by routing the archive
nets again, separately, on M6 and M7, over the guides of all other nets,
and the repair stage after detailed routing repeats that route for the
archive nets that it changes.

3.3 Block Logic
---------------

The top-level cells are placed only in the spine and the channel. The global
placer and the timing repair leave some cells over the slices, beyond the
reach of legalization. Before it legalizes, the flow moves each of them just
past the nearest slice edge that faces the spine or the channel. The spine
pins of all four slices lie within about 70 um of the block centre. The
distribution registers and the map former therefore gather at the crossing
rows beside the archive fences, where the spine keeps 12.65 um free on either
side. The block contains no border registers. The border ports of facing
slices are joined by wires alone, across the spine or the channel, and the
slice registers at both ends keep each estimate within 4 cycles of its write
(Vellum-MDE Specification, section 5.4).

4 Power Grid
============

4.1 Slice
---------

The slice grid is listed in the following table. Its supply pins are the M5
straps over the logic band, which end just below the lower 256x64 macro
(y = 112.226 um), and the M6 straps over the SRAM row.

======= =========== ============ ==========================================
Layer   Width (um)  Pitch (um)   Use
======= =========== ============ ==========================================
M1, M2  0.018       0.54         rails on every row of the logic band
M5      0.12        2.7 (pairs)  straps over the logic band, supply pins
M5      0.12        5.4 (pairs)  every other pair continues over the SRAM
                                 row
M6      0.288       5.12 (pairs) straps over each SRAM, supply pins, VSS
                                 centred on y = 0.12 um and VDD on
                                 2.68 um (mod 5.12)
======= =========== ============ ==========================================

The M6 straps keep the pitch of the block's M8 straps, so that every M6 pin
lies under an M8 strap of the same net in all four placements, at most
0.584 um off its centre (0.616 um allowed). Each macro has a separate grid,
because a macro grid counts its offset from the edge of the macro. The
offsets follow from the M8 straps, the slice height and the channel, and
must be worked out again if any of them changes.

Over the SRAM row the M5 straps meet the SRAMs' M4 supply bars and join the M6
straps of neighboring macros across the pin gaps. Only every other pair
crosses the row, and the pin gaps therefore keep their M5 tracks. In the logic
band a pair every 2.7 um keeps each rail within 1.35 um of a strap of its net.
The straps take about 13% of the M5 tracks over the logic band, against 6.5%
at a 5.4 um pitch, and 6.5% over the SRAM row.

4.2 Block
---------

The block grid is an M8 and M9 mesh over the whole block, with stacked vias
down to the slice pins and to the block M5 straps in the spine and the
channel. Its M9 straps are the block supply pins. The layers are listed in
the following table.

======= =========== ============ ==========================================
Layer   Width (um)  Pitch (um)   Use
======= =========== ============ ==========================================
M1, M2  0.018       0.54         rails in the spine and the channel
M5      0.12        2.7 (pairs)  straps in the spine and the channel
M8      1.52        5.12 (pairs) mesh, VDD 2.56 um above VSS, each strap
                                 centred between two archive tracks
                                 (y = 0.016 mod 0.256 um)
M9      1.6         5.2 (pairs)  mesh, block pins
======= =========== ============ ==========================================

The deck requires 1.0 um between M8 shapes (and between M9 shapes) whose
edges are 1 um or longer, which sets both pitches. The grid has no straps on
M7, where it has only the pads of its stacked vias. The connections are
listed in the following table.

================ ============== ========== ================================
Connection       Cuts           Cut pitch  Where
                                (um)
================ ============== ========== ================================
M5 to M8         2 on each of   0.078      every crossing of an M8 strap
                 V5, V6, V7                with a slice M5 pin or a block
                                           M5 strap, except over the
                                           archive bus (below)
M6 to M8         V6 and V7,     0.078      slice M6 pins over the SRAM
                 8 columns of              rows, each under an M8 strap of
                 single cuts               its net
M8 to M9         13 x 14        0.114      every crossing
================ ============== ========== ================================

A stacked via to M5 keeps two cut rows. Its M6 pad is therefore 0.132 um tall
and lies 0.046 um from the archive wires on either side. The global router
counts each pad against the capacity of the bus's GCells, and with a via at
every strap it sent archive bits around the pads on up to 1,300 um of M6 and
M7. Over the archive bus, every other M8 strap of each net therefore has no
stack to M5. Within 6 um of the channel edge of each slice all stacks are
kept, because without them the logic cells along the channel edges were fed
from about 9 um away. With half the stacks, global routing still detoured 63
of 1,024 archive bits over 400 um, against 49 with the earlier grid (Run
Records, Power Grids and IR Drop, section 6), and the archive nets are routed
again separately for that reason too (section 3.2).

Detailed routing of the block ended without violations on the grid that
left out the stacks next to the channel as well (Run Records, Block Route and
First Sign-Off Run, sections 10 and 11). With those stacks kept, a trial
block was stopped in detailed routing with many violations, which were
traced to archive repeaters in the channel rather than to the stacks. The
repeaters were taken out, and the detailed route of a block on the present
grid has not been run (same record, section 12).

Where the slices' M6 pins over the SRAM rows lie under M8 the two layers run
parallel, and M7 may be at most 640 nm wide. Each of these stacks is
therefore eight columns of single cuts at the 0.078 um pitch (0.578 um
wide), and the wide V6 bar of the PDK is kept out, because its 288 nm cuts
overlap at that pitch. The SRAM row of a slice draws about 35 mA. Of the
stacks of one slice placement, 127 on VDD and 136 on VSS land on these pins
(Run Records, Slice Back End of the Frozen RTL, section 10).

4.3 IR Drop
-----------

The static IR-drop limit of 3% on each rail is shared as 1.0% in the slice
and 2.0% in the block. The slice drop is measured from its supply pins and
the block drop from the package bumps of Vellum-MDE Integration Notes,
section 7.1, to the slice pins and the top-level cells, at the typical
corner (0.70 V).

The power comes from the testbench's workload run. Its toggle rates, taken
from the RTL simulation between 9 us and the end of the run while all four
slices solve frames, are set on all flip-flop outputs and slice inputs of
the placed netlist, and the analysis carries them through the logic. Each
SRAM draws the power of Vellum-MDE Integration Notes, section 7.2. The
figures in the following table are estimates from the slice after its
clock tree and the placed block without one (Run Records, Power Grids and IR
Drop, section 4).

============================== ============ ============ ============
Power (typical corner)         Cells (mW)   SRAMs (mW)   Total (mW)
============================== ============ ============ ============
Slice                          102.9        24.6         127.5
Block, top-level cells         7.6          0            7.6
Block with four slices         419.2        98.4         517.7
============================== ============ ============ ============

The worst drops at that power on the final databases are listed in the
following table, for the final slice (Run Records, Slice Back End of the
Frozen RTL, section 10) and the final block built on it (Run Records, Block
Route and First Sign-Off Run, section 11).

========= ========== ========== ==========
Level     VDD        VSS        Limit
========= ========== ========== ==========
Slice     0.92%      1.19%      1.0%
Block     0.53%      0.50%      2.0%
Sum       1.45%      1.69%      3.0%
========= ========== ========== ==========

The slice's VSS drop is above its share, at logic cells by the channel edge.
Those databases were built on a block grid that had no stacks to M5 on every
other M8 strap over the archive bus, up to the channel edges. With the
stacks within 6 um of the channel edges kept, as the grid of section 4.2
now has them, the slice-level check on a database after its clock tree read
0.60% on both rails, against 0.91% and 1.16% without them (Run Records,
Block Route and First Sign-Off Run, section 12). No final database has been
measured on that grid.

The 2.7 um strap pitch in the slice's logic band is set by the multiplier
rows, where XOR cells and a long-wire buffer stand close together. With its
straps 5.4 um apart the slice dropped 1.59% on VDD at the workload's power
(Run Records, Power Grids and IR Drop, sections 2 and 5). With all inputs
toggling in one cycle of ten and no workload activity, the slice takes
365 mW and the block 1.50 W, about three times the workload's power. The
slice then drops 1.63% and the block 2.43% on VDD, above their shares (same
record, sections 4 and 5). The IR check of ``make check-targets`` reads the
workload's activity.

5 Clocks
========

5.1 Clock Trees
---------------

``clk`` enters at the south end of the spine and ``ring_clk`` at the north
end. For each clock the tree builder balances the top-level registers alone,
up the spine through long-wire buffers to a split near the middle. The archive
stages stay on this tree and are therefore balanced with the other port
registers, within 30 ps of the mean register arrival from which all port
budgets are counted (Vellum-MDE Specification, section 3). A register clock
pin more than 60 um (Manhattan) from the buffer that drives it gets a chain of
BUFx4 repeaters, one for every 60 um, in the block and in the slice alike.
Only flip-flop clock pins get repeaters, because a repeater ahead of a buffer
would shift its whole subtree.

The slice clock pins are taken off the clock nets while the tree is built.
Afterwards they are connected to the split net through one BUFx12 where the
spine crosses the channel, 3 um west of its centre for ``clk`` and 3 um east
for ``ring_clk``, and one more BUFx12 beside each slice pin. Each slice clock
pin lies 2.032 um from the channel edge on the spine edge, and the four pins
are therefore about 28 um from the centre of the crossing. A chain of BUFx4f
cells between the split and the block's register tree puts the block's mean
register arrival one slice latency behind the slice pins. The latency is the
mean register latency at SS that the slice's timing views carry. The chain
length is measured. The tree is timed without a chain and with four stages,
and the count is set from the difference. On the block of Run Records, Block
Route and First Sign-Off Run, section 10, the ``clk`` chain had nine stages
for 181.4 ps, and the slice pins at 179.5 ps plus the slice's 355.1 ps lay
6 ps after the block's mean of 528.5 ps. Each slice builds a separate tree from
its clock pin.

The SRAM clock pins lie at the top of each macro, up to 84 um above the logic
band. Each SRAM's clock pin is driven by a BUFx12 at the top of the logic
band, fed from a tap of the slice tree that puts the pin 40 ps ahead of the
mean arrival at the registers that drive the SRAM's inputs. This covers most
of the 50 ps hold of the SRAM model at those inputs. On the frozen slice the
arrivals came within -21 to +17 ps of these targets (Run Records, Slice Back
End of the Frozen RTL, section 2).

5.2 Scan Chains
---------------

All flip-flops are scan flip-flops (SDFH). Chains are stitched by location
after global placement, serpentine through 5 um bands, with one clock per
chain. The following table lists them.

=========== ================ ==========================================
Level       Chains           Clock
=========== ================ ==========================================
Slice       0, 1, 2          clk, the order cut into three equal parts
Slice       3                ring_clk
Block       16, 17, 18       clk
Block       19               ring_clk
Block       4k to 4k+3       through slice k (0 nw, 1 ne, 2 sw, 3 se)
=========== ================ ==========================================

The two stages of each synchronizer are stitched consecutively, first stage
first, and no chain therefore ends on a first stage. SDFH has only an
inverting output, and each stage therefore inverts the shifted bit. The order
of each chain is written to ``scan_chains.txt`` in the level's build folder.

6 Slice Port Budgets
====================

The slice port budgets are one set for all four placements. Each is an
external delay against the mean clock arrival at the slice registers. The top
side of a core-clock budget covers a block register in the spine driving a
slice pin. It takes the clock to output (about 70 ps at SS), at most 110 um of
buffered wire from the spine centre to the farthest pin (about 70 ps,
planned) and 30 ps of register skew at the ports, about 170 ps in all
(planned). Where the block joins two slices with no register between, as on
the border ports and the ring hops between slices, the output of one slice
is the input of the other. The two budgets must then cover a period less
uncertainty plus the wire between the facing pins.

.. math::

   D_{in} + D_{out} \ge T - U + W

With *T* = 888.8 ps, *U* = 25 ps and *W* = 36 ps for the spine crossing, the
core budgets are 450 ps each way. The ring runs at 4,000 ps, where *W* can be
up to 225 ps, and its budgets are 2,100 ps each way. All minimum delays are
0 ps. The following table gives the budgets.

================================== ========= ============ ============ ===========
Ports                              Clock     Input (ps)   Output (ps)  Mode
================================== ========= ============ ============ ===========
pix\_, res\_, seq\_, rst_n         clk       0 to 450     0 to 450     func, shift
bnd_sp\_, bnd_ch\_                 clk       0 to 450     0 to 450     func, shift
ring\_, ring_rst_n                 ring_clk  0 to 2,100   0 to 2,100   func, shift
scan_in/out [2:0]                  clk       0 to 450     0 to 450     func
scan_in/out [3]                    ring_clk  0 to 2,100   0 to 2,100   func
scan_in/out [3:0]                  own       0 to 3,000   0 to 3,000   shift
================================== ========= ============ ============ ===========

In shift mode each chain is timed on the clock of its flip-flops, ``clk`` for
chains 0 to 2 and ``ring_clk`` for chain 3. Inside the slice a budget leaves
888.8 - 25 - 450 = 413.8 ps (1,875 ps on the ring) from a port to its
register or from a register to its port. Each port is driven by
BUFx2_ASAP7_75t_L and loaded with 4 fF. The views for the block are written
without the driver, because ``write_timing_model`` would add its delay to
each arc.

The scan ports of the block are budgeted as the following table shows. In
shift mode all other block ports keep their functional budgets.

=============================== ========= ============ ============ ======
Ports                           Clock     Input (ps)   Output (ps)  Mode
=============================== ========= ============ ============ ======
scan_in/out [4k+3]              ring_clk  0 to 1,600   0 to 1,600   func
other scan_in/out               clk       0 to 250     0 to 250     func
scan_in/out                     own       0 to 2,500   0 to 2,500   shift
=============================== ========= ============ ============ ======

A chain that runs through a slice joins a block scan port to a slice scan
pin through a port buffer and a wire. The block's budget is therefore the
slice's less the delay between them. On ``clk`` 200 ps are kept for that delay,
which gives 450 - 200 = 250 ps, against about 150 ps of wire from a slice's
``scan_out`` to the south edge on the first routed block (Run Records, Block
Route and First Sign-Off Run, section 4). On ``ring_clk`` 500 ps are kept
(2,100 - 500 = 1,600 ps), and in shift mode 500 ps as well
(3,000 - 500 = 2,500 ps). The chains of the top-level flip-flops take the
same budgets.

7 Flow
======

The flow is run by the Makefile at the repository root. Synthesis uses ORFS
with CORNER = WC and SYNTH_HIERARCHICAL = 1. Adders are left to Yosys and ABC
(empty ADDER_MAP_FILE, SYNTH_ARGS = -noabc), because the adder map of the
ASAP7 platform builds ripple carries that miss the core clock, and
ABC_AREA = 1 selects the ABC script that maps for delay. Synthesis maps to LVT
(flops and clock buffers) and RVT. Timing repair after placement may swap
cells on failing paths to SLVT, which is held to 28% of the cells. SLVT takes
1.26% of the cells of the final slice (Run Records, Slice Back End of the
Frozen RTL, section 10) and 0.23% of the top-level cells (Run Records, Block
Route and First Sign-Off Run, section 11). DFFHQx4 is excluded, and flops
therefore map to DFFHQN, which the flow swaps for SDFH. The stages after
synthesis are OpenROAD scripts of the project, each saving a database in the
level's build folder, as the following table lists.

=================== ======================= ==================================
Stage               Database                Script
=================== ======================= ==================================
Floorplan           2_1_floorplan.odb       flow/LEVEL/floorplan.tcl
Taps                2_2_taps.odb            flow/LEVEL/pdn.tcl
Power grid          2_3_pdn.odb             flow/LEVEL/pdn.tcl
Scan swap           3_1_scan.odb            flow/scripts/scan.tcl
Global placement    3_2_gplace.odb          flow/scripts/place.tcl
and stitch
Repair, legalize    3_3_place.odb           flow/scripts/place.tcl
Clock tree, repair  4_1_cts.odb             flow/scripts/cts.tcl (slice),
                                            flow/vellum_mde/cts.tcl (block)
Global route,       5_1_groute.odb          flow/scripts/groute.tcl
repair
Detailed route      5_2_route.odb           flow/scripts/route.tcl
Timing repair,      5_3_eco.odb             flow/scripts/eco.tcl, in the
route                                       detailed route's session
Fill, extraction    6_final.odb             flow/scripts/finish.tcl
Threshold voltage   6_final.odb             flow/scripts/vt_trim.tcl
trims
=================== ======================= ==================================

Global placement reads the placed pins and is routability-driven, with the
global router's congestion and the route reserves of the global-route stage
at the slice, and with the default estimate and 256 bins a side at the
block. The block's target density is 0.3, since its cells fill only 12% of
the spine and channel and at 0.5 they packed around the centre (Run
Records, Block Route and First Sign-Off Run, section 8). Timing-driven
placement is off, because it crashed in its second repair on the slice.

After routing, the repair stage puts a chain of delay buffers in front of
each hold miss that repair_timing leaves. These are scan inputs whose flop
also drives a path with little setup slack, and archive stage-1 inputs,
whose don't-touch nets cannot be buffered. The archive inputs are delayed to
25 ps of hold, and the chain of a fenced flop is placed just west of its fence,
in the flop's row.

The repair stage runs in the detailed route's session, so that the router
keeps its wires and routes again only the nets that the repair changes. It
resizes drivers of nets over the slew limit and buffers those that have no
larger drive. The final stage ends with trims that change only threshold
voltages, so that the wires and the extracted parasitics stay valid. The
clock buffers from a port register outside its skew bar towards the root
are swapped one at a time, cells on setup paths that this makes fail are
swapped to a faster twin, and cells ahead of hold misses to a slower one.
The bar is 40 ps in the slice (sign-off's 44.4 ps less a margin for the
typical corner, which the trim does not load) and 27 ps in the block, whose
archive stages must stay within 30 ps of the mean.

The block is synthesized with the slice as a black box. Its floorplan,
placement, clock tree, routing and repair stage read slice views written
from the slice after its global route, so that the block can start while
the slice routes. Its final stage and checks read the views of the routed
slice, written from its final database and extracted parasitics, and the
block's delay chains are first trimmed by threshold voltage to the final
views' mean latency. The abstract (write_abstract_lef) is the same at both
stages, because it blocks M1 to M5 and the implant layers over the whole
slice and M6 over the SRAM row. The Liberty of each corner is written in a
separate session. Block figures that rest on the early views are estimates.
A stage reruns when the content of its scripts or sources changes, not their
dates.
