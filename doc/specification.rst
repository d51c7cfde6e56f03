.. ===========================================================================
.. specification.rst  Function, clocks, resets and data flow
.. ===========================================================================

========================
Vellum-MDE Specification
========================

1 Design
========

Vellum-MDE is the material-decomposition engine of one 32 x 32-pixel
photon-counting detector module, built in ASAP7 for a core clock of
1.125 GHz. Each pixel arrives as eight 16-bit energy-bin counts. The engine
solves each pixel for a water, a calcium and a K-edge (iodine or gadolinium)
basis value by regularized weighted least squares, in which the
regularization pulls each estimate toward its four neighbors. For each pixel
it sends a virtual non-contrast value, a K-edge map value and a flag that
marks a K-edge value above a programmed threshold.

The block has one top level, ``vellum_mde``, which contains four placements of
one hardened slice, ``mde_slice``. Each slice solves a 16 x 16-pixel quadrant
and contains nine SRAMs, and all 36 SRAMs of the block are placed in the
slices. The top contains the two stream ports, eight log lanes, the
distribution spine, the frame sequencer, the map former, the control-ring
station with all configuration registers, and four pipeline stages of a
neighboring engine's archive bus. The first estimate was 26,000 cells a slice
and 16,000 at the top. The frozen RTL synthesizes to 73,987 cells a slice at
six multipliers (Run Records, Slice Cell Count, section 4), and the block
places with 20,705 top-level cells and 4,153 taps (Run Records, Block
Placement on Slices, section 4). These are the planned sizes from RTL freeze
on, and the design is neither padded nor cut to meet the estimate.

The arithmetic is defined to the bit in Vellum-MDE Arithmetic. The ports and
registers are specified in Vellum-MDE Interface, and the layout, pin
placement and clock tree in Vellum-MDE Floorplan.

2 Names
=======

The names below are fixed, because the sign-off limits and the testbench use
them.

=========================  ================================================
Item                       Name
=========================  ================================================
Top level                  ``vellum_mde``
Slice level                ``mde_slice``
Slice instances            ``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw``,
                           ``u_slice_se``
Clocks                     ``clk`` (core), ``ring_clk`` (control ring)
Resets                     ``rst_n`` (core), ``ring_rst_n`` (ring), both
                           active low
Timing modes               ``func``, ``shift``
Sizing parameter           ``SOLVER_MULTIPLIERS``
Library wrappers           ``mde_sync``, ``mde_clock_gate``,
                           ``mde_sram_256x128``, ``mde_sram_256x64``
Testbench figures          ``FIGURE frame_cycles N``,
                           ``FIGURE solver_multipliers N``
=========================  ================================================

3 Clocks and Modes
==================

The engine has two clocks, which are asynchronous to each other. The
periods in each timing mode are given below.

======  ========  =============  ==========================================
Mode    clk       ring_clk       Use
======  ========  =============  ==========================================
func    888.8 ps  4.0 ns         Normal operation, ring_clk asynchronous
shift   10.0 ns   10.0 ns        Scan shift at 100 MHz on both clock ports
======  ========  =============  ==========================================

The function, the reset minimums and the 32-cycle bounds hold at the func
periods.

Clock uncertainty is 25 ps for setup and 8 ps for hold in both modes. Setup
and hold are signed off at SS (0.63 V, 100 C), and hold also at FF, with 5%
OCV.

The ``clk`` root is at the south end of the spine. The top tree runs up the
spine to the four slice clock pins and to the top's registers, and each slice
builds a separate tree. The top's registers are balanced to the mean register
latency that the slice views give. The archive stages are port registers too
and stay on the same tree, balanced with the other port registers within 30 ps
of the mean register arrival. All port budgets are counted from that mean.
Because the mean is the same in two abutting engines, both ends of an archive
path between engines carry the same insertion delay, and the archive budgets
hold as stated. A short early branch for the stages would put them about
200 ps from the mean, outside the 5% of the period (44.4 ps) that sign-off
allows a port register.

4 Resets
========

4.1 Structure
-------------

Each reset port enters a two-flop synchronizer (``mde_sync``) in its clock
domain in the top. The synchronized reset passes one register in the
top, enters each slice on its ``rst_n`` or ``ring_rst_n`` port and passes one
more register there. Outside ``scan_mode`` the top's logic therefore sees a
change of a reset port at the third edge of its clock that samples it, and
the slices see it at the fourth. All flip-flops use a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous one. In ``scan_mode``
the synchronized reset is replaced by the port, through a multiplexer after
the synchronizer. The path from each reset port to its synchronizer is
bounded by a maximum delay and has no hold requirement.

4.2 Reset of one domain
-----------------------

Either reset can be asserted alone while the other domain runs. No port
accepts a transfer while the logic behind it is in reset. To meet this,
``s_axis_det_tready``, ``m_axis_map_tvalid``, both ring handshake outputs of
each slice station and ``ring_in_ready`` of the top station are gated with the
reset register that clears their logic. Each is low from the edge at which
that register asserts, one edge before the logic clears, so no transfer
completes at the clearing edge. The top station's ``ring_out_valid`` is not
gated. A word that it sends at its clearing edge passes to the NW station,
which clears one edge later and drops the word with the other words inside
the stations. The effect of each reset is listed in the table below.

=======================  ============================  ============================
Item                     Core reset (rst_n) alone      Ring reset (ring_rst_n) alone
=======================  ============================  ============================
Detector port            ``tready`` low until the      Runs on
                         port is ready, frame state
                         cleared, beats discarded
                         until a first beat
Map port                 ``tvalid`` low, a drain in    Runs on
                         progress ends short, frame
                         numbering restarts at 0
Slices                   Return to idle                Run on
SRAM contents            Kept                          Kept
Calibration valid bits   Cleared                       Kept
Sticky status, counters  Cleared                       Kept in the core. The
                                                       ring's copy reads 0 until
                                                       the next snapshot.
Ring registers           Kept                          Defaults, committed set
                                                       included
Core's configuration     Full copy of the committed    Kept, then a full copy of
                         set after the reset           the defaults after the
                                                       reset
Ring stations            Run on, window commands       All ready signals low, words
                         answered with an error        inside the stations lost,
                                                       each station waits for a
                                                       first word
Archive stages           No reset                      No reset
=======================  ============================  ============================

Both resets together start the engine as from power-up, with the default
configuration in the core once both have ended. A core that leaves reset
before the ring runs with the defaults until the full copy after the ring
reset. The archive stages carry no
reset, because the bus belongs to the neighboring engine, and they flush
within four cycles.

4.3 Minimum length
------------------

Each reset must be held until it has reached and cleared all flip-flops of
its domain, and until the other domain has sampled it at two edges of its
synchronizer. Only then do the other domain's ends of the configuration,
status and window crossings abandon their transfers, and only then is the
error answer of a window command guaranteed. Two ``ring_clk`` periods
(8.0 ns) are just over nine ``clk`` periods, and two ``clk`` periods (1.8 ns)
fit in one ``ring_clk`` period. Data registers without reset hold no control
state, and the clearing edge covers them. The table below derives each
minimum.

========================================  ===============  ====================
Step                                      rst_n (clk)      ring_rst_n (ring_clk)
========================================  ===============  ====================
Synchronizer stages                       2                2
Register in the top                       1                1
Register in the slice                     1                1
Clearing edge at each flip-flop           1                1
Sampled by the other domain at two edges  10 (8.0 ns)      1 (1.8 ns)
Sum                                       15               6
Minimum, rounded up                       16               8
========================================  ===============  ====================

A ring reset also sets the core end of the configuration and status
crossings idle. That end sees it through a two-flop synchronizer on ``clk``
fed from the ring reset register in the top, with no distribution register
on the way, and the ring column already covers it at the nominal periods. It
needs the ring reset to span two ``clk`` edges, which 8 ``ring_clk`` cycles
do at the func periods. When both resets are asserted together, each must meet its
minimum.

5 Data Flow
===========

5.1 Top
-------

The detector port accepts one pixel a beat, at up to one beat a cycle. The
first beat of a frame carries a first-beat flag and the frame kind (counts or
one of four calibration planes) in ``s_axis_det_tuser``, and ``tlast`` closes
each 1,024-beat frame. Eight log lanes turn the eight counts of a count beat
into log values and weight codes. The spine maps each global pixel to a slice
and a local address and writes the word through the slice's ``pix_`` port,
into a tile bank for counts and into the plane's calibration memory for
calibration words, which are written as they arrive.

Local coordinates are mirrored with the slice. Local row 0 and local column 0
therefore lie on the module's outer edge in all four quadrants, and the four
slices run identical schedules. The mapping is given in Vellum-MDE Interface,
section 4.

The sequencer starts the build and then the sweeps of all four slices in the
same cycle, and sends the frame's LAMBDA with the build start. After the last
sweep the map former reads the four slices through ``res_`` in global raster
order, forms the virtual non-contrast value, the K-edge map value and the
flag, and sends one 64-bit word a pixel on ``m_axis_map``. The four archive
stages pass ``arc_in`` to ``arc_out`` in four cycles and take no part in the
function.

5.2 Slice memories
------------------

Each SRAM is single-port and takes one access a cycle. Each slice contains
the memories below, with one word for each of its 256 pixels.

=====================  ==================  ==================================
Memory                 Macro               Content of a pixel's word
=====================  ==================  ==================================
Calibration 0 to 3     4 x 256x128         Sensitivities of basis 0 to 2,
                                           air-scan offsets
Tile bank 0, 1         2 x 256x128         Log values and weight codes, then
                                           the black pixels' estimates
Normal system A        256x128             K, six entries
Normal system B        256x64              c, three entries
Estimates              256x64              Red pixels' estimates
=====================  ==================  ==================================

The field layouts are given in Vellum-MDE Arithmetic, section 4. The build
writes the black starting values into the tile bank after it has read each
word, and the red and black estimates then stay split between the estimate
memory and that bank. No memory therefore takes more than one access for each
sweep update. The tile bank is released after the drain.

5.3 Phases and budget
---------------------

A slice moves from idle to build on ``seq_build``, back to idle with
``seq_build_done``, to the sweeps on ``seq_sweep`` and back to idle with
``seq_sweep_done``. The build forms each pixel's normal system, inverts it
and writes K and c, at 112 products a pixel. A sweep update costs nine
products. All products go through one shared array of ``SOLVER_MULTIPLIERS``
pipelined multipliers (M below) under a fixed schedule that packs products
across pixels. Pipeline prologues and phase turn-arounds do not shrink with
M. They are held to 256 cycles a frame, which is the slack at M = 8.

In each slice a frame takes 28,672 build products (256 pixels of 112) and
18,432 sweep products (eight sweeps of 256 updates of nine). The budget for
each accepted M is given in the table below, with the products divided by M
and rounded up. The figures are planned until the schedule simulation
(``model/schedule_sim.py``) has run for each M.

===  ===========  ===========  ==============  ======  ================
M    Build        Sweeps       Turn-arounds    Total   Limit 49,152 / M
===  ===========  ===========  ==============  ======  ================
5    5,735        3,687        256 at most     9,678   9,830
6    4,779        3,072        256 at most     8,107   8,192
7    4,096        2,634        256 at most     6,986   7,021
8    3,584        2,304        256 at most     6,144   6,144
===  ===========  ===========  ==============  ======  ================

At M = 6 the planned interval of 8,192 cycles (7.3 us) gives about 137,000
frames a second, ahead of the module's 100,000 (11,250 cycles). The next
frame's build overlaps the previous drain, and its fill overlaps the previous
build and sweeps. The interval is therefore set by the build, the sweeps and
the turn-arounds alone.

5.4 Sweeps and borders
----------------------

The eight sweeps update the pixels in red-black order in local coordinates.
The pixels of one color are independent, which keeps the multiplier array
full. Each update reads its K and c once. The other color's estimates are
read once a half-sweep into a three-row window of flip-flops, and the first
rows of the next half-sweep are read in the free slots of the current one.

The slices run in lockstep, because they start in the same cycle and the
schedule has fixed length. A pixel on local column 15 takes its fourth
neighbor from a shadow register that holds the estimate of the facing pixel
across the spine, and a pixel on local row 15 from one across the channel.
Each slice contains 2 x 16 shadow registers of 63 bits. Facing pixels have the
same local position and are updated in the same cycle. Each therefore reads
the old value before the new one can arrive. Each estimate of a pixel on local
column 15 or row 15, and each starting value written by the build, leaves
the writing slice from a register and enters the reading slice into a
register, with no register in the top between. A value written in cycle w is
therefore held in the shadow register from cycle w + 3, within 4 cycles of
being written.

6 Configuration and Status
==========================

6.1 Crossings
-------------

The configuration is held only in the ring station of the top. All transfers
between the two clock domains use the crossings in the table below.

=====================  ================  ================================
Crossing               Direction         Method
=====================  ================  ================================
Resets                 Port to domain    Two-flop synchronizer
Configuration copy     Ring to core      Four-phase request and
                                         acknowledge
Status snapshot        Core to ring      Four-phase request and
                                         acknowledge
Memory window          Ring to core      Four-phase request and
                       and back          acknowledge, one in each slice
Core reset, phase      Core to ring      Two-flop synchronizer on each bit
Ring reset flag        Ring to core      Two-flop synchronizer
=====================  ================  ================================

The two ends of each four-phase crossing go idle while either reset is
asserted. The phase field of a slice changes one bit at a time (idle, build,
idle, sweep), which allows it to be synchronized bit by bit.

6.2 COMMIT
----------

Ring writes to LAMBDA, VNC_WATER, VNC_CALCIUM and KEDGE_THRESHOLD change only
the ring registers. A write to COMMIT copies the four registers into the
committed set and sends the whole set to the core in one crossing. The core's
copy therefore changes in one step. After either reset ends, the core requests
a full copy of the committed set, and the core's copy then equals the
committed set once both domains are out of reset. After a ring reset that copy
holds the defaults. COMMIT reads 1 until the core holds the committed set.

6.3 Status return
-----------------

The sticky status bits, the calibration valid bits and the two frame counters
are kept in the core. The core sends a snapshot of them whenever the previous
one has been taken, and a ring read of STATUS, FRAMES_OUT or FRAMES_DROPPED
returns the latest snapshot. A clear of sticky bits is carried to the core by
the next handshake and applied there. The core-in-reset bit and the commit
pending bit are read live.

7 Frame Timing
==============

A count frame passes through the steps below. Each step starts only when the
conditions in its row hold.

=======  ============================================================
Step     Condition and action
=======  ============================================================
Fill     A tile bank is free. The 1,024 beats are written into it.
         Count frames fill the tile banks in turn, bank 0 first after a
         core reset, and the bank of a malformed frame is filled again by
         the next.
Build    The bank is full and the previous frame's sweeps are done. No
         calibration plane can be in progress then, because a plane is
         taken only once no count frame waits for its build. All four
         slices start in the same cycle with LAMBDA copied at this start.
Sweeps   The build is done and the previous frame's drain has finished.
Drain    The sweeps are done. The map coefficients and the threshold are
         copied at this start. The drain ends, and frees the bank, when
         its last map word has entered the output queue, which holds
         eight words behind the port register, so up to nine words of
         the frame are not yet taken.
=======  ============================================================

A configuration therefore takes effect in two places. LAMBDA applies from
the first frame whose build starts after the commit has crossed, and the
coefficients and threshold from the first frame whose drain starts after
it. A frame whose build starts before the crossing and whose drain starts
after it uses the old LAMBDA and the new map values, each taken whole from
one committed set. A crossing that completes in the cycle of a build or drain
start applies from the next frame. To give each frame one configuration, a
commit is made when no frame is between its build start and its drain start.

Output back-pressure holds the drain. The next frame's sweeps then wait, and
once both tile banks are held, ``s_axis_det_tready`` stays low.

8 Exceptional Inputs
====================

8.1 Malformed frames
--------------------

A frame is well formed when its first beat carries the first-beat flag, its
beat 1023 carries ``tlast`` and no other beat carries either. A malformed
count frame is dropped before its build, frees its tile bank and gives no
output. A count frame that arrives while any calibration plane is invalid is
dropped too, and so is a frame of undefined kind. Each case sets a separate
sticky status bit, and dropped count frames are counted. The port rules and
the status are given in Vellum-MDE Interface, section 4.5.

A plane clears its valid bit when it starts and sets it when it completes
with the right length. A malformed plane leaves its bit clear, and a core
reset clears all four bits, because a reset in the middle of a plane leaves
its memory partly written. Count frames are dropped until all four bits are
set. Such a plane must therefore be sent again before counts are solved.

8.2 Zero counts
---------------

A count of 0 gives a bin with no weight, which adds nothing to the pixel's
system. A pixel whose eight counts are all 0 has no data term. Its c is
therefore 0, and its estimate is formed from its neighbors alone. With LAMBDA
at 0, that pixel is singular.

8.3 Saturation and near-singular systems
----------------------------------------

Each intermediate value that can overflow is saturated at its width, as
defined in Vellum-MDE Arithmetic, sections 5 to 7, and no status or map bit
marks a saturated value. A count of 65535 gives the largest log value and
weight code. A pixel whose regularized system has no positive diagonal or no
positive determinant is singular and writes K = 0 and c = 0 (Vellum-MDE
Arithmetic, section 5). A nearly singular system with a positive determinant
is solved normally, and its large entries saturate at 21 bits. With LAMBDA
at 0, K is 0 and the sweeps leave each pixel at its c.

9 Scan and Clock Gating
=======================

Full scan covers all flip-flops, the synchronizer stages included. The flow
swaps the flip-flops for scan flip-flops (SDFH) and stitches them by location
with a project script, because the stock scan replacement fails on
ASAP7. Each level has separate chains, and each chain holds the flip-flops of
one clock. Synchronizer stages are stitched consecutively, so that no chain
ends on a first stage. The chains are listed in Vellum-MDE Integration Notes,
section 6.

In ``scan_mode`` the resets are taken from the ports. ``scan_en`` selects
shift. Clock gates are ICG cells behind the wrapper ``mde_clock_gate``, with
their test enable driven by ``scan_en``. All gated clocks therefore run during
shift. In capture, the gates of the slices are held open by ``scan_mode`` and
those of the top follow their functional enables.

10 Test Plan
============

The reference model (``model/mde_model.py``) is bit-exact with the RTL and
writes the vectors in ``tests/cases``. The top-level testbench is written
from this specification and from Vellum-MDE Interface by an author other than
the RTL's. It tests the slices in place in the top. Its runs are listed in the
table below, and together they take less than 40 seconds.

========================  ======================================================
Run                       Content
========================  ======================================================
``test=workload``         Four planes and a sustained stream of count frames,
                          prints ``FIGURE frame_cycles`` and
                          ``FIGURE solver_multipliers``, activity for power
``test=cal_behind``       Calibration planes right behind busy count frames
``test=backpressure``     Random stalls on both streams
``test=core_reset``       Core reset alone in mid-traffic, in a plane, in a
                          drain and during a window command, then an access in
                          the first cycle after it
``test=ring_reset``       Ring reset alone in mid-message and with words offered,
                          then an access in the first cycle after it
``test=both_resets``      Both resets together from a random state
``test=reset_crossing``   Each reset at its minimum length in each cycle of a
                          configuration, status and window crossing
``test=config_change``    Commits while frames run, each frame checked against
                          the committed set of its build and drain starts
``test=malformed_edge``   Malformed frames, undefined kinds, zero counts,
                          saturated and singular pixels
``test=archive``          Archive traffic with random valid
``test=registers``        All registers of the five stations, the memory window
                          when idle, busy during frames
========================  ======================================================

Further checks run outside the testbench. The schedule simulation checks the
interval for each M from 5 to 8 against 49,152 / M. A four-state simulation
checks that no control output is unknown after reset, and a scan shift
simulation passes a pattern through each chain. The first global route of
the placed slice must show no overflow, and a utilization script checks the
placed and the final slice against 54%. The testbench runs on the RTL and on
the netlists in sign-off.

11 Sizing Parameter
===================

The number of solver multipliers in each slice is set by
``SOLVER_MULTIPLIERS`` (planned 6, accepted 5 to 8). It is defined once, as
``MDE_SOLVER_MULTIPLIERS`` in ``rtl/mde_config.vh``. Both ``mde_slice`` and
``vellum_mde`` take it as their parameter default, and the top instantiates
the slices with no parameter override, as a hardened block requires. It is
changed only in that file. The top's register SOLVER returns it, and the
testbench prints it as ``FIGURE solver_multipliers``. The frame interval
scales as 49,152 / M, and the sign-off limit requires the measured
``frame_cycles`` times M to stay within 49,152.

12 RTL Freeze
=============

The RTL was frozen at commit 16a69f7 with ``SOLVER_MULTIPLIERS`` at 6. The
slice outline was fixed at the same commit at 220.848 x 196.56 um, which
makes the block 483.744 x 403.12 um (195,007 um2, 1.2:1). From then on an RTL
change needs a reason from a run report, a review finding or a failing test,
and that reason is named in the commit that makes it.
