.. ===========================================================================
.. integration.rst  Notes for placing the engine in a chip
.. ===========================================================================

============================
Vellum-MDE Integration Notes
============================

1 Instance
==========

One ``vellum_mde`` serves one 32 x 32-pixel detector module, and a processor
carries four of them. The block is instantiated without parameters. Its
number of solver multipliers is fixed when it is hardened and can be read
from the ring register SOLVER.

The block outline was fixed at RTL freeze at 483.744 x 403.12 um (1.2:1,
width to height). Inside it, one slice abstract is placed four times, NW in
R0, NE in MY, SW in MX and SE in R180. The slice pins lie only on the spine
and channel edges of the slice. One LEF and one pin assignment therefore serve
all four orientations. The slices route up to M6, the top up to M7, and M8 and
M9 carry the power grid. The layout is given in Vellum-MDE Floorplan.

Engines that pass the archive bus on are placed side by side in one
orientation, with the east edge of each engine abutting the west edge of the
next, so that the bus joins pin to pin (section 2.2).

2 Pins
======

2.1 Edges
---------

The pins are grouped by edge as follows.

=============================  ======  =======================================
Pins                           Edge    Notes
=============================  ======  =======================================
``s_axis_det_*``               South   Detector stream
``clk``, ``rst_n``             South   At the south end of the spine
``scan_*``                     South
``m_axis_map_*``               North   Map stream
``ring_*``                     North   Control ring, its clock and its reset
``arc_in_*``                   West    Archive bus from the west neighbor
``arc_out_*``                  East    Archive bus to the east neighbor
=============================  ======  =======================================

The south and north pins are on M5 at the spine, in the order given in
Vellum-MDE Floorplan, section 3.1.

2.2 Archive Bus
---------------

``arc_out_data[i]`` leaves the east edge at the same height as
``arc_in_data[i]`` enters the west edge, and ``arc_out_valid`` at the height
of ``arc_in_valid``. Engines therefore abut east to west with the archive
bus joined pin to pin and no routing between them. Each pin is 0.192 um
wide and 0.032 um tall.

The table below was written by ``scripts/pin_order.tcl`` from the placed
block (``3_3_place.odb``), and each of its 1,026 pins was checked against its
row. Bit i of a half lies at the height that its row gives, x is the edge of
the block, and y is the centre of the pin.

==========================  ====  =====  =======  =========================
Pins                        Edge  Layer  x (um)   y (um)
==========================  ====  =====  =======  =========================
arc_in_data[0] to [255]     west  M6     0.000    195.472 - 0.256 i
arc_in_data[256] to [511]   west  M6     0.000    207.760 + 0.256 (i - 256)
arc_in_valid                west  M6     0.000    201.552
arc_out_data[0] to [255]    east  M6     483.744  195.472 - 0.256 i
arc_out_data[256] to [511]  east  M6     483.744  207.760 + 0.256 (i - 256)
arc_out_valid               east  M6     483.744  201.552
==========================  ====  =====  =======  =========================

The script reads the database named by ``PIN_DB`` (the placed block by
default) and writes the table to ``PIN_TABLE``. It stops with an error when a
pin is missing, unplaced, off its edge or off the rule of its row, or when an
output does not leave at the height of its input.

3 Clocks
========

``clk`` (888.8 ps) enters at the south pin, and the clock root is at the
south end of the spine. ``ring_clk`` (4.0 ns) enters at the north edge and is
asynchronous to ``clk``. In scan shift both are driven at 10 ns. The block
contains its clock trees.

All port budgets of the block are counted from the mean arrival of their clock
at the block's registers, which lies the same insertion delay behind the clock
pin in all engines (Vellum-MDE Interface, section 2.2). On the archive bus an
output must be valid 888.8 - 480 - 25 = 383.8 ps after the sending engine's
clock edge, and an input may arrive up to 445 ps after the receiving engine's.
At an abutted joint the budgets therefore hold when ``clk`` reaches the
sending engine's pin between 0 and 61 ps after it reaches the receiving
engine's pin. Skew in the other direction uses up the hold margin of the
joint, which the chip's timing must then show.

4 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each can be
asserted and released at any time, alone or together. Both clocks must run
while a reset is asserted, because all flip-flops use a synchronous reset.
``ring_clk`` may stop while no reset is asserted. The core runs on, and the
ring continues when ``ring_clk`` restarts.
The minimum lengths below are derived in Vellum-MDE Specification,
section 4.3, and the effect of each reset alone is given in section 4.2
there.

==============  ==========  ===================  ==================================
Reset           Clock       Minimum length       Seen by the top's logic
==============  ==========  ===================  ==================================
``rst_n``       clk         16 cycles            at the third edge that samples it
``ring_rst_n``  ring_clk    8 cycles             at the third edge that samples it
==============  ==========  ===================  ==================================

At power-up both resets are asserted. The archive stages have no reset and
pass the bus from the first clock edges on.

5 Control Ring
==============

The engines of a ring are chained. ``ring_out_*`` of one engine drives
``ring_in_*`` of the next, including ``first``, and ``ring_in_ready`` of the
next drives ``ring_out_ready``. The master drives ``ring_in`` of the first
engine and takes ``ring_out`` of the last, and a ring has one master. Each
engine has five stations. Station s (0 top, 1 NW, 2 NE, 3 SE, 4 SW) of
engine e, counted from the master's side, is therefore reached with hop count
5e + s. The 10-bit hop count reaches 1,024 stations, which is 204 engines.

The ring ports are driven from and captured in registers of the station, with
little logic at the pin, and two engines can therefore be joined directly.
The joint must be checked in the chip's timing. All engines of a ring should
share one ring reset. A reset of some engines alone loses the words
inside them, and the stations behind realign on the next first word, as
given in Vellum-MDE Interface, section 7.5.

6 Scan
======

The block has 20 scan chains, four in each slice and four of the top. In
each group of four, chains 0 to 2 hold ``clk`` flip-flops and chain 3 holds
``ring_clk`` flip-flops. The bits of ``scan_in`` and ``scan_out`` are
assigned as follows.

=========  ==============  ================  ================
Bits       Group           ``clk`` chains    ``ring_clk`` chain
=========  ==============  ================  ================
[3:0]      ``u_slice_nw``  [2:0]             [3]
[7:4]      ``u_slice_ne``  [6:4]             [7]
[11:8]     ``u_slice_sw``  [10:8]            [11]
[15:12]    ``u_slice_se``  [14:12]           [15]
[19:16]    Top             [18:16]           [19]
=========  ==============  ================  ================

The scan control inputs select the modes below.

=============  ==========  =========  ============================================
Mode           scan_mode   scan_en    Behaviour
=============  ==========  =========  ============================================
Functional     0           0          Normal operation
Shift          1           1          Chains shift at up to 100 MHz on both clocks
Capture        1           0          Functional capture, resets from the ports,
                                      slice gates open
=============  ==========  =========  ============================================

The chain lengths are set by scan insertion and are listed in the run
records. ``scan_out`` is low in the RTL, before insertion.

7 Power
=======

7.1 Supply and IR Drop
----------------------

The block has one VDD and one VSS rail. Its top grid is an M8 and M9 mesh, fed
from package bumps over the block. The bumps are planned as VDD and VSS
alternating on a 50 um pitch along rows and columns, with 16 um pads on M9. On
a block of 483.744 x 403.12 um the array has 10 columns and 8 rows (40 bumps
of each net), centred on the block. The M9 straps are 1.6 um wide and each net
repeats every 5.2 um. A pad therefore covers at least two straps of its net in
full wherever it is placed, and the bumps need no alignment with the grid.

The static IR-drop limit of 3% on each rail is shared between the levels,
because their drops add. The split is given below.

=========  ======  ====================================================
Level      Share   Measured from
=========  ======  ====================================================
Slice      1.0%    The slice supply pins (M6 over the SRAM row, M5 over
                   the logic band) to its cells and SRAMs
Top        2.0%    The bumps to the slice supply pins and the top's
                   cells
Total      3.0%    On VDD and on VSS
=========  ======  ====================================================

The power of each level at the testbench's workload is given below. It is an
estimate at the typical corner (0.70 V) from the workload's toggle rates,
with the SRAMs at the figures of section 7.2 (Run Records, Power Grids and
IR Drop, section 4). The block's line is four slices and the top-level cells.

========================  ==========  ==========  ==========
Level                     Cells       SRAMs       Total
========================  ==========  ==========  ==========
Slice                     102.9 mW    24.6 mW     127.5 mW
Block, top-level cells    7.6 mW      0           7.6 mW
Block with four slices    419.2 mW    98.4 mW     517.7 mW
========================  ==========  ==========  ==========

At 517.7 mW and 0.70 V the block draws about 740 mA, or 18.5 mA on each of
the 40 VDD bumps.

The latest drops measured on final databases at that power are listed
below, from the target check on the final block of Run Records, Block Route
and First Sign-Off Run, section 11, and the final slice that it was built
on. The slice's VSS drop is above its share, although the sum is within 3%.

=========  ==========  ==========  ==========
Level      VDD         VSS         Share
=========  ==========  ==========  ==========
Slice      0.92%       1.19%       1.0%
Block      0.53%       0.50%       2.0%
Sum        1.45%       1.69%       3.0%
=========  ==========  ==========  ==========

7.2 SRAM Power
--------------

The IR-drop analysis takes each SRAM at the figures below, which give about
98 mW of SRAM power in the block.

=========  ==========  ==============  =========  =========
Macro      Power       Count a slice   Slice      Block
=========  ==========  ==============  =========  =========
256x128    3.0 mW      7               21.0 mW    84.0 mW
256x64     1.8 mW      2               3.6 mW     14.4 mW
Total                  9               24.6 mW    98.4 mW
=========  ==========  ==============  =========  =========

Because the SRAMs are represented by abstract models, the timing and power
figures that include them are estimates.

8 Hand-off Views
================

The views are built by the Makefile from a clean checkout with the targets
below. Each file is written to the level's build folder (``build/vellum_mde``
or ``build/mde_slice``).

=========  ===============================  ====================================
View       Target                           Content
=========  ===============================  ====================================
GDS        ``make top-gds``                 ``6_final.gds``, the block with the
                                            slice layout merged in (the SRAMs
                                            have no layout)
LEF        ``make slice-views``             ``mde_slice.lef``, the slice
                                            abstract only
Liberty    ``make slice-views``             ``mde_slice_WC.lib``, ``_BC`` and
                                            ``_TC``, the slice only
Netlist    ``make top-final``,              ``6_final.v`` of each level, the
           ``make slice-final``             block with the slices as instances
SPEF       ``make top-final``,              ``6_final_WC.spef``, ``_BC`` and
           ``make slice-final``             ``_TC`` of each level
SDC        none, kept in the repository     One file a level, whose mode is
                                            set by ``SIGNOFF_MODE`` (``func``
                                            or ``shift``)
=========  ===============================  ====================================

The ASAP7 platform has one set of extraction rules, and the three SPEF files
of a level are therefore the same. No target writes an abstract or a timing
model of ``vellum_mde`` itself (section 10).

9 Slice Port Budgets
====================

The four slice placements share one set of port budgets, because one
abstract and one pin assignment serve all four. The budgets and their
derivation are given in Vellum-MDE Floorplan, section 6, and the slice
constraints hold them in both modes. These ports are not seen by the chip,
but flat timing across both levels must show no slice port path worse than its
budget. It does in all four sessions on the final databases of Block Route
and First Sign-Off Run, section 17 (Run Records, First Flat Timing Run,
section 8).

10 Not Checked
==============

The items below were not checked or did not pass on the databases that these
notes describe.

* No target builds a LEF abstract of ``vellum_mde``. ``make views`` writes
  its Liberty at SS, TT and FF, its netlists, SPEF and SDC, and the GDS.
* The slice's sign-off in the run of commit 0fc258a failed on one check:
  one port register behind the raw-data clock gate is clocked 67.7 ps after
  the mean at SS, against 44.4 ps (Run Records, Slice Back End of the Frozen
  RTL, section 17). The block's sign-off therefore cannot pass its levels
  check.
* Power comes from the sign-off's estimate, with activity from a run
  without cell delays, so glitch power is left out (section 7.1).
* The archive pin table was checked on the placed block. The pins are fixed
  at the floorplan, but the final block was not read by the script.
* Neither the archive joint nor the ring joint between two engines has been
  timed, and no package model has been used for the bumps.
