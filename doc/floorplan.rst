.. ============================================================================
.. floorplan.rst          Floorplan and clocking of Vellum-MDE
.. ============================================================================

=============================
Floorplan and Clocking
=============================

1 Block Outline
===============

The block ``vellum_mde`` is laid out west to east as two slices, the spine and
two slices, and south to north as two slices, the channel and two slices. One
hardened slice ``mde_slice`` is placed four times. Every slice is flush with
two block edges, turns its spine edge to the spine and its channel edge to the
channel, and keeps its SRAM row along the outer block edge.

The placements are listed in the following table. Coordinates are the lower
left corner of the slice outline in the block, in um.

========== ============ ============= ===========
Instance   Orientation  Location      Quadrant
========== ============ ============= ===========
u_slice_nw R0           (0, 206.56)   north-west
u_slice_ne MY           (262.896,     north-east
                        206.56)
u_slice_sw MX           (0, 0)        south-west
u_slice_se R180         (262.896, 0)  south-east
========== ============ ============= ===========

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
*A*\ :sub:`slice` = *W H*. The plan's 3,100 um2 of cells give 171 x 155 um in
a block of 384 x 320 um. The slice logic is about three times the plan (Slice
Synthesis by Multiplier Count). The frozen RTL places with 11,279 um2 of
cells, scan flops, port buffers, taps and repair (the placement of commit
175275b in ``make ci``). The clock tree, the hold buffers and the repair after
global routing added 6.2% to the cells of the earlier, larger slice, so
*A* = 11,980 um2 is taken, which gives a core of 42,993 um2 and the outline
below.

================= ============== ==========================================
Item              Value          Derivation
================= ============== ==========================================
Slice             220.848 x      H = (15 + (225 + 4.8 x 42,993)^0.5) / 2.4
                  196.56 um      = 195.6, rounded up to 364 double rows of
                                 0.54 um, W = 1.2 H - 15 = 220.872, rounded
                                 down to 4,601 M5 pitches
Slice core        220.806 x      rows start 0.54 um above the channel edge
                  196.02 um      and end on the last whole site
Channel           10 um          at most 12 um, border registers
Block             483.744 x      height 2 x 196.56 + 10, width 1.2 times
                  403.12 um      the height (195,007 um2)
Spine             42.048 um      block width less two slices
================= ============== ==========================================

The outline was fixed at RTL freeze from the scan-inserted, placed cell area
plus the expected clock tree and hold buffers. The block floorplan takes the
slice size from the slice abstract and derives the spine from it, so the
block outline follows from the slice outline alone.

1.2 Track Alignment
-------------------

The four placements mirror the slice pins, so the pin tracks must be the same
in each. The slice sets its M4 tracks at y = 0.016 + 0.048 *k* and its M5
tracks at x = 0.024 + 0.048 *k*. The block sets M5 at x = 0.024 + 0.048 *k*
and M4 at the offset of the north slices' pins, (*H* + *C* + 0.016) mod 0.048
(0.032 um at *H* = 196.56 um). The mirrored south slices' pins fall on the same
grid because the channel is 0.016 um above a multiple of 0.048 um, and the
mirrored east slices' pins because the block width is a whole number of
0.048 um pitches, which the block floorplan checks. The SRAMs stand at
y = 0.004 (mod 0.048) um, where their M4 pins (0.060 um above a multiple of
0.288 um from the macro origin) meet the slice M4 tracks.

2 Slice Floorplan
=================

2.1 SRAM Row
------------

The nine SRAMs stand in one row along the outer edge (north in R0), from
y = 112.516 um to 196.516 um. Seven 256x128 macros stand upright, and the two
256x64 macros are stacked as the eighth column, next to the spine. All 2,147
SRAM signal pins lie on M4 at one long edge of each macro, and the macros block
M1 to M4. The columns are therefore paired so that the pins of a pair face one
shared gap. The left macro of each pair is mirrored (MY). The following table
lists the columns in R0.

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
macro widths, divided by four and rounded down to the 0.036 um M3 pitch. Every
gap serves 534 to 545 pins on about 450 M5 tracks. Pin nets that find no M5
track in the gap rise to M6, cross the macros on M6 and drop to the logic band
on the free M5 above the macros. The slice therefore routes M2
to M6 and uses M6 only over the SRAM row.

2.2 Logic Band and Keep-outs
----------------------------

The logic band lies between the channel edge and the SRAM row. Its rows run
from y = 0.54 um to 110.43 um. The following keep-outs apply.

================================ ============================================
Keep-out                         Extent
================================ ============================================
No rows, hard placement blockage y above 110.516 um (2 um below the SRAMs),
                                 which includes the four pin gaps
M6 routing obstruction           whole width, y below 112.516 um
================================ ============================================

M6 over the logic band is thereby left free for the archive bus of the block.
The slice abstract blocks M1 to M5 over the whole slice and M6 over the SRAM
row only.

2.3 Slice Pins
--------------

Every slice pin lies on the spine edge (east in R0) or on the channel edge
(south in R0), which face the spine and the channel in all four placements.
One abstract and one pin assignment serve all four. Border pins of a pair are
interleaved (out, in), so the facing pins of two mirrored slices are one pin
pitch apart.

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
x = 33.000 um to 195.000 um), interleaved out and in.

3 Block Floorplan
=================

3.1 Block Pins
--------------

The block pins are placed as the following table lists. Spine pins are on M5
every fourth track (0.192 um), centred on the spine. Archive pins are on M6
every fourth track (0.256 um).

================================= ======= ========================================
Interface                         Edge    Place
================================= ======= ========================================
s_axis_det\_, clk, rst_n          south   spine, clk at the centre
scan_en, scan_mode, scan_in/out   south   spine, after the detector pins
m_axis_map\_, ring\_, ring_clk,   north   spine
ring_rst_n
arc_in_data[255:0]                west    M6, y = 201.360 - 0.256 i (SW band)
arc_in_data[511:256]              west    M6, y = 213.648 + 0.256 (i - 256) (NW band)
arc_in_valid                      west    M6, y = 207.504 (channel)
arc_out\_                         east    same heights as arc_in\_
================================= ======= ========================================

``arc_out_data[i]`` leaves the east edge at the height where ``arc_in_data[i]``
enters the west edge, so engines abut.

3.2 Archive Bus Crossing
------------------------

The archive bus is too wide for the channel, so it crosses over the slices'
logic bands on M6 in two 256-bit halves, one over each slice row next to the
channel. It crosses the spine's north-south distribution near the centre, on M6
against the spine's vertical M5 and M7. The four stages of each half stand in
the spine at the crossing rows, in eight exclusive fences, stage 1 to the west.
The fences are listed in the following table for the 220.848 x 196.56 um
slice.

=========== ===================== ===================== ====================
Fence       x (um)                y, south half (um)    y, north half (um)
=========== ===================== ===================== ====================
Stage 1     233.50 to 237.28      129.69 to 195.97      207.26 to 273.54
Stage 2     237.82 to 241.60      129.69 to 195.97      207.26 to 273.54
Stage 3     242.14 to 245.92      129.69 to 195.97      207.26 to 273.54
Stage 4     246.46 to 250.24      129.69 to 195.97      207.26 to 273.54
=========== ===================== ===================== ====================

Each fence holds one stage instance (``u_arc_lo_stage1`` to ``4`` for bits 0
to 255, ``u_arc_hi_stage1`` to ``4`` for bits 256 to 511) with its registers
and valid copy. Stages 2 to 4 also hold their clock gate. Stage 1 is not
gated, because ``arc_in_valid`` arrives too late for a gate enable, and loads
on every cycle.

No cell can stand over a slice, so an archive wire can be buffered only in
the channel or the spine. Each archive input (``arc_in_data`` and
``arc_in_valid``) is buffered in the western 100 um of the channel between
the west slices, under the slices' channel pins, whose wires cross the
channel on M5. The buffers of bits 0 to 255 fill the southern half of the
channel's rows and those of bits 256 to 511 the northern half, in columns
from the west edge, the bits farthest from the channel first. The buffer of
``arc_in_valid``, which drives the stage-1 valid copies of both halves,
stands in the middle row. The port net runs along the bit's M6 track and
rises or falls on M7 to its buffer (up to 100 um plus about 65 um), and the
buffer, a BUFx12f, falls or rises back to the track on M7 and drives it to
the stage-1 fence. Each bit takes two M7 tracks where it crosses the slice
edge; in the first 31 um of the channel a half had about 480 tracks for its
512 crossings.

Each output is driven by a port buffer that joins the stage-4 fence at
placement. Before the clock tree, this buffer is resized to a BUFx12f and
moved just east of the fence, at its bit's height, and it drives about
235 um of M6 to the east pin.

The nets on either side of an archive port buffer, and the input buffers
themselves, are don't-touch, so that timing repair can neither place a
buffer over a slice nor resize the port buffers. These wires must stay on
M6 and M7, because a run along a channel on M2 or M4 takes the far end over
the 0.32 ns slew limit. Routed with the other nets, about half of the bits
left their tracks (runs/block_route.rst, section 7), so the block's global
route ends by routing the archive nets again on their own on M6 and M7,
over the guides of every other net.

A fence is 3.78 um wide, two stage cells to a row. Before global placement
each flop stands, with the inverter on its output, in the free row nearest
its bit's M6 track, so every bit runs straight through its four stages. The
global placer diverges on fences whose cells are all fixed, so these fences
are lifted while it runs and restored afterwards with their cells released
for legalization.

3.3 Block Logic
---------------

The block's own cells stand in the spine and the channel only. The global
placer and the timing repair leave some cells over the slices, beyond the
reach of legalization, so the flow moves each of them just past the nearest
slice edge that faces the spine or the channel before it legalizes. The slice
pins of all four slices
lie within about 70 um of the block centre, so the distribution registers,
the map former and the border registers gather at the crossing rows beside
the archive fences, where the spine keeps 12.65 um free on either side.

4 Power Grid
============

4.1 Slice
---------

The slice grid is listed in the following table. Its supply pins are the M5
straps over the logic band, which end at y = 110.516 um, and the M6 straps
over the SRAM row.

======= =========== ============ ==========================================
Layer   Width (um)  Pitch (um)   Use
======= =========== ============ ==========================================
M1, M2  0.018       0.54         rails on every row of the logic band
M5      0.12        2.7 (pairs)  straps over the logic band, supply pins
M5      0.12        5.4 (pairs)  every other pair continues over the SRAM
                                 row
M6      0.288       5.4 (pairs)  straps over each SRAM, supply pins
======= =========== ============ ==========================================

Over the SRAM row the M5 straps meet the SRAMs' M4 supply bars and join the
M6 straps of neighboring macros across the pin gaps. Only every other pair
crosses the row, so the pin gaps keep their M5 tracks. In the logic band a
pair every 2.7 um keeps every rail within 1.35 um of a strap of its net. The
straps take about 13% of the M5 tracks over the logic band, against 6.5% at
a 5.4 um pitch, and 6.5% over the SRAM row as before.

4.2 Block
---------

The block grid is an M8 and M9 mesh over the whole block, with stacked vias
down to the slice pins and to its own M5 straps in the spine and the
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
edges are 1 um or longer, which sets both pitches. M7 carries only the pads
of the stacked vias. The connections are listed in the following table.

================ ============== ========== ================================
Connection       Cuts           Cut pitch  Where
                                (um)
================ ============== ========== ================================
M5 to M8         2 on each of   0.078      every crossing of an M8 strap
                 V5, V6, V7                with a slice M5 pin or a block
                                           M5 strap, over the archive bus
                                           on every other M8 strap of each
                                           net only
M6 to M8         V6 and V7      0.078      slice M6 pins over the SRAM rows
                 arrays along              where an M8 strap covers them
                 the overlap
M8 to M9         13 x 14        0.114      every crossing
================ ============== ========== ================================

A stacked via to M5 keeps two cut rows, so its M6 pad is 0.132 um tall and
stands 0.046 um from the archive wires on either side. The global router
counts each pad against the capacity of the bus's GCells, and with a via at
every strap it sent archive bits around the pads on up to 1,300 um of M6 and
M7, so half of the vias over the bus are left out. Global routing of the
placed block still detours some archive bits (63 of 1,024 over 400 um,
against 49 with the earlier grid), and detailed routing of the bus over this
grid has not been run.

The M6 pins over the SRAM rows run parallel to M8, so only about a quarter
of them are covered by an M8 strap of its net. The SRAM row of a slice draws
about 35 mA, and each covered pin takes its share through V6 and V7 arrays
of 140 to 1,000 cuts.

4.3 IR Drop
-----------

The static IR-drop limit of 3% on each rail is shared as 1.0% in the slice
and 2.0% in the block. The slice drop is measured from its supply pins and
the block drop from the package bumps of Vellum-MDE Integration Notes,
section 7.1, to the slice pins and the block's own cells, at the typical
corner (0.70 V).

The power comes from the testbench's workload run. Its toggle rates, taken
from the RTL simulation between 9 us and the end of the run while all four
slices solve frames, are set on every flip-flop output and slice input of
the placed netlist, and the analysis carries them through the logic. Each
SRAM draws the power of section 7.2 of the integration notes. The figures
below are estimates from the slice after its clock tree and the placed block
without one.

============================== ============ ============ ============
Power (typical corner)         Cells (mW)   SRAMs (mW)   Total (mW)
============================== ============ ============ ============
Slice                          102.9        24.6         127.5
Block, own cells                 7.6         0              7.6
Block with four slices         419.2        98.4         517.7
============================== ============ ============ ============

The worst drops at that power are listed in the following table.

========= ========== ========== ==========
Level     VDD        VSS        Limit
========= ========== ========== ==========
Slice     0.75%      0.73%      1.0%
Block     0.84%      0.73%      2.0%
Sum       1.59%      1.46%      3.0%
========= ========== ========== ==========

The slice's worst drop lies in the multiplier rows, where XOR cells and a
long-wire buffer stand close together. With its straps 5.4 um apart it was
1.59% (VDD). With every input toggling in one cycle of ten and no workload
activity, the slice takes 365 mW and the block 1.50 W, about three times the
workload's power. The slice then drops 1.63% and the block 2.43% on VDD,
above their shares. The IR check of ``make check-targets`` still takes that
default activity, so its sum fails (4.06% on VDD) until it reads the
workload's power.

5 Clocks
========

5.1 Clock Tree Plan
-------------------

``clk`` enters at the south end of the spine and ``ring_clk`` at the north end.
The block tree runs up the spine to the four slice clock pins and to its own
registers. Each slice clock pin lies 2.032 um from the channel edge on the
spine edge, so the four pins stand within 4 um of the block centre line and at
equal distance from a root at the centre of the spine (about 28 um). Each
slice builds its own tree from that pin.

The SRAM clock pins lie at the top of each macro, up to 84 um above the logic
band. They hang on an early branch of the slice tree, about 40 ps ahead of the
registers that drive the SRAM inputs, which covers most of the 50 ps hold at
those inputs (planned). The block balances the registers at its slice ports to
the clock latency that the slice views give.

5.2 Scan Chains
---------------

Every flip-flop is a scan flip-flop (SDFH). Chains are stitched by location
after global placement, serpentine through 5 um bands, with one clock per
chain. The following table lists them.

=========== ================ ==========================================
Level       Chains           Clock
=========== ================ ==========================================
Slice       0, 1, 2          clk, cut into three bands of equal length
Slice       3                ring_clk
Block       16, 17, 18       clk
Block       19               ring_clk
Block       4k to 4k+3       through slice k (0 nw, 1 ne, 2 sw, 3 se)
=========== ================ ==========================================

The two stages of every synchronizer are stitched consecutively, first stage
first, so no chain ends on a first stage. SDFH has only an inverting output,
so each stage inverts the shifted bit. The order of every chain is written to
``scan_chains.txt`` in the level's build folder.

6 Slice Port Budgets
====================

The slice port budgets are one set for all four placements. Each is an
external delay against the mean clock arrival at the slice registers. The top
side of a core-clock budget covers a block register in the spine driving a
slice pin: clock to output (about 70 ps at SS), at most 110 um of buffered wire
from the spine centre to the farthest pin (about 70 ps, planned) and 30 ps of register
skew at the ports, about 170 ps in all (planned). Where the block joins two slices with
no register between, the output of one slice is the input of the other, and
the two budgets must cover a period less uncertainty plus the wire between the
facing pins:

.. math::

   D_{in} + D_{out} \ge T - U + W

With *T* = 888.8 ps, *U* = 25 ps and *W* = 36 ps for the spine crossing, the
core budgets are 450 ps each way. The ring runs at 4,000 ps, where *W* can be
up to 225 ps, and its budgets are 2,100 ps each way. Every minimum delay is
0 ps. The following table gives the budgets.

================================== ======= ============ ============ ==========
Ports                              Clock   Input (ps)   Output (ps)  Mode
================================== ======= ============ ============ ==========
pix\_, res\_, seq\_, rst_n         clk     0 to 450     0 to 450     func, shift
bnd_sp\_, bnd_ch\_                 clk     0 to 450     0 to 450     func, shift
ring\_, ring_rst_n                 ring    0 to 2,100   0 to 2,100   func, shift
scan_in/out [2:0]                  clk     0 to 450     0 to 450     func
scan_in/out [3]                    ring    0 to 2,100   0 to 2,100   func
scan_in/out [3:0]                  own     0 to 3,000   0 to 3,000   shift
================================== ======= ============ ============ ==========

Inside the slice a budget leaves 888.8 - 25 - 450 = 413.8 ps (1,875 ps on the
ring) from a port to its register or from a register to its port. In shift
mode the block's scan ports take 2,500 ps and at most 500 ps of wire lies
between them and the slice pins. Each port is driven by BUFx2_ASAP7_75t_L and
loaded with 4 fF. The views for the block are written without the driver,
because write_timing_model would add its delay to every arc.

The block's own scan ports are budgeted by the project as the following table
shows. In shift mode every other block port keeps its functional budget.

=============================== ========= ============ ============ ======
Ports                           Clock     Input (ps)   Output (ps)  Mode
=============================== ========= ============ ============ ======
scan_in/out [4k+3]              ring_clk  0 to 1,600   0 to 1,600   func
other scan_in/out               clk       0 to 400     0 to 400     func
scan_in/out                     own       0 to 2,500   0 to 2,500   shift
=============================== ========= ============ ============ ======

7 Flow
======

The flow is run by the Makefile at the repository root. Synthesis uses ORFS
with CORNER = WC and SYNTH_HIERARCHICAL = 1. Adders are left to Yosys and ABC
(empty ADDER_MAP_FILE, SYNTH_ARGS = -noabc), because the kit's adder map builds
ripple carries that miss the core clock, and ABC_AREA = 1 selects the ABC
script that maps for delay. Synthesis maps to LVT (flops and clock buffers)
and RVT. Timing repair after placement may swap cells on failing paths to
SLVT, which is held to 28% of the cells (0.1% in the present placement).
DFFHQx4 is excluded, so flops map to DFFHQN, which the flow swaps for SDFH.
The stages after synthesis are the project's own OpenROAD scripts, each saving
a database in the level's build folder, as the following table lists.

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
Hold repair, route  5_3_eco.odb             flow/scripts/eco.tcl
Fill, extraction    6_final.odb             flow/scripts/finish.tcl
=================== ======================= ==================================

Global placement reads the placed pins and is routability-driven, with the
global router's congestion and the route reserves of the global-route stage
at the slice, and with the default estimate at the block. The block's target
density is 0.3, since its cells fill only 12% of the spine and channel and
at 0.5 they packed around the centre. Timing-driven placement is off,
because it crashed in its second repair on the slice. The hold repair after
routing buffers the remaining scan inputs directly, since repair_timing
leaves a scan input whose flop also drives a path with little setup slack.

The block is synthesized with the slice as a hardened macro, whose LEF comes
from the placed slice (write_abstract_lef) and whose Liberty is written for
each corner in a session of its own. Until the slice is routed, block figures
rest on these abstract views and are estimates. Once the slice is routed,
its views are written from the final database and its extracted
parasitics. A stage reruns when the content of its scripts or sources
changes, not their dates.
