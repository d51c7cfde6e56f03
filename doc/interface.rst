.. ===========================================================================
.. interface.rst  Ports, protocols and registers of the engine
.. ===========================================================================

====================
Vellum-MDE Interface
====================

1 Overview
==========

The engine takes detector frames on a 128-bit AXI4-Stream and returns one
64-bit map word a pixel on a second AXI4-Stream, both on ``clk``. It is
configured and observed through a 16-bit register ring on ``ring_clk``,
which passes a station in the top and one in each slice. A neighboring
engine's 512-bit archive bus passes through the block without taking part in
the function. This document specifies all behaviour that can be seen at the
ports and registers. The arithmetic behind the numbers is defined in
Vellum-MDE Arithmetic.

2 Top Ports
===========

2.1 Port list
-------------

The ports of ``vellum_mde`` are listed below. Vector ranges are
``[width-1:0]``.

=====================  ===  =====  ========  ===============================================
Port                   Dir  Width  Clock     Description
=====================  ===  =====  ========  ===============================================
clk                    in   1                Core clock
rst_n                  in   1      async     Core reset, active low
ring_clk               in   1                Ring clock, asynchronous to ``clk``
ring_rst_n             in   1      async     Ring reset, active low
s_axis_det_tdata       in   128    clk       Bin b count in [16b+15:16b], b = 0 to 7, unsigned
s_axis_det_tvalid      in   1      clk
s_axis_det_tready      out  1      clk
s_axis_det_tlast       in   1      clk       Beat 1023 of a frame
s_axis_det_tuser       in   4      clk       [0] first beat, [3:1] frame kind (section 4.2)
m_axis_map_tdata       out  64     clk       Map word (section 5.1)
m_axis_map_tvalid      out  1      clk
m_axis_map_tready      in   1      clk
m_axis_map_tlast       out  1      clk       Pixel 1023 of a frame
m_axis_map_tuser       out  1      clk       Pixel 0 of a frame
arc_in_data            in   512    clk       Archive bus from the west neighbor
arc_in_valid           in   1      clk
arc_out_data           out  512    clk       Archive bus to the east neighbor
arc_out_valid          out  1      clk
ring_in_data           in   16     ring_clk  Ring word
ring_in_valid          in   1      ring_clk
ring_in_first          in   1      ring_clk  Word 0 of a message
ring_in_ready          out  1      ring_clk
ring_out_data          out  16     ring_clk
ring_out_valid         out  1      ring_clk
ring_out_first         out  1      ring_clk
ring_out_ready         in   1      ring_clk
scan_en                in   1                Scan shift enable
scan_mode              in   1                Test mode, resets taken from the ports
scan_in                in   20               Scan chain inputs
scan_out               out  20               Scan chain outputs, low until scan insertion
=====================  ===  =====  ========  ===============================================

The scan chains and their order in ``scan_in`` and ``scan_out`` are listed
in Vellum-MDE Integration Notes, section 6.

2.2 Port timing
---------------

The external delays below are sign-off limits. Each is counted from the mean
arrival of the named clock at the block's registers, which lies the same
insertion delay behind the clock pin in all engines. All minimum delays are
0 ps.

============================  ========  ===========  ============  ===========
Ports                         Clock     Input delay  Output delay  Mode
============================  ========  ===========  ============  ===========
s_axis_det_*                  clk       400 ps       400 ps        func, shift
m_axis_map_*                  clk       355 ps       355 ps        func, shift
arc_in_*                      clk       445 ps                     func, shift
arc_out_*                     clk                    480 ps        func, shift
ring_in_*, ring_out_*         ring_clk  1.6 ns       1.6 ns        func, shift
scan_in, scan_out [4k+3]      ring_clk  1.6 ns       1.6 ns        func
other scan_in, scan_out bits  clk       250 ps       250 ps        func
scan_in, scan_out             own       2.5 ns       2.5 ns        shift
============================  ========  ===========  ============  ===========

Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output drives
4 fF. The reset ports are bounded by a maximum delay to their synchronizers
(one period of their clock) and have no hold requirement.

3 Slice Ports
=============

3.1 Port list
-------------

The ports of ``mde_slice`` are listed below, with directions for the slice.
All ports except the ring ports are on ``clk``.

=================  ===  =====  ===================================================
Port               Dir  Width  Description
=================  ===  =====  ===================================================
clk, ring_clk      in   1      Clocks
rst_n, ring_rst_n  in   1      Synchronized, registered resets from the top,
                               active low, used synchronously
pix_valid          in   1      One memory write a cycle
pix_dest           in   3      0 to 3 calibration memory 0 to 3, 4 tile bank 0,
                               5 tile bank 1, 6 and 7 ignored
pix_addr           in   8      Local address
pix_data           in   128    Memory word
res_rd             in   1      Read one estimate
res_addr           in   8      Local address
res_bank           in   1      Tile bank of the frame being drained
res_data           out  64     [62:0] estimate x0, x1, x2, [63] 0, valid 3 cycles
                               after ``res_rd`` and held otherwise
seq_build          in   1      Pulse, starts the build of bank ``seq_bank``
                               with ``seq_lambda``
seq_sweep          in   1      Pulse, starts the eight sweeps of the built frame
seq_bank           in   1      Sampled with ``seq_build``
seq_lambda         in   16     Sampled with ``seq_build``
seq_build_done     out  1      Pulse when the build has written its last word
seq_sweep_done     out  1      Pulse when the last sweep has written its last
                               estimate
bnd_sp_out_valid   out  1      Border estimate to the slice across the spine,
                               from a register
bnd_sp_out_index   out  4      Local row of the written pixel (column 15)
bnd_sp_out_data    out  63     The written estimate
bnd_sp_in_*        in   1, 4,  Valid, index and data from the slice across the
                        63     spine, registered on entry
bnd_ch_out_*       out  1, 4,  Valid, index and data to the slice across the
                        63     channel, index = local column (row 15)
bnd_ch_in_*        in   1, 4,  Valid, index and data from the slice across the
                        63     channel, registered on entry
ring_in_data       in   16     Ring hop in, ``ring_clk``
ring_in_valid      in   1
ring_in_first      in   1
ring_in_ready      out  1
ring_out_data      out  16     Ring hop out, ``ring_clk``
ring_out_valid     out  1
ring_out_first     out  1
ring_out_ready     in   1
scan_en            in   1
scan_mode          in   1
scan_in            in   4      Chains 0 to 3 of the slice
scan_out           out  4      Low until scan insertion
=================  ===  =====  ===================================================

3.2 Rules at the slice ports
----------------------------

A slice has three phases, which are idle, build (from ``seq_build`` to
``seq_build_done``) and sweeps (from ``seq_sweep`` to ``seq_sweep_done``).
The top keeps to the rules below, and the slice is verified only under them.

* ``seq_build`` comes only when the slice is idle and the previous frame's
  sweeps are done.
* ``seq_sweep`` comes only after ``seq_build_done``.
* Calibration memories are written only while no build runs.
* A tile bank is filled only while it holds no live frame.
* ``res_`` reads of a frame come only after its ``seq_sweep_done`` and
  before the next ``seq_sweep``.

``seq_build``, ``seq_sweep``, ``pix_valid`` and ``res_rd`` are registered on
entry. The slice therefore acts on each of them one cycle after it is sampled.
``seq_bank`` and ``seq_lambda`` are taken in the cycle of ``seq_build``.

The build does not touch the estimate memory. Whenever a slice writes an
estimate, or during the build a starting value, of a pixel on local column
15, it drives ``bnd_sp_out_*`` for one cycle. For local row 15 it drives
``bnd_ch_out_*``. The top joins NW and NE, and SW and SE, across the spine,
and NW and SW, and NE and SE, across the channel, by wires alone. The value
leaves the writing slice from a register and is registered again on entry.
A value written in cycle w is therefore held in the receiving shadow register
from cycle w + 3.

4 Detector Stream
=================

4.1 Transfers
-------------

``s_axis_det`` follows the AXI4-Stream rules. A beat is transferred in a
cycle in which ``tvalid`` and ``tready`` are both high, and ``tdata``,
``tuser`` and ``tlast`` are sampled only then. One beat carries one pixel. A
frame is 1,024 beats. Its first beat has ``tuser[0]`` = 1, beat 1023 has
``tlast`` = 1, and no other beat has either. The kind in ``tuser[3:1]`` is
taken from the first beat and ignored on the others.

4.2 Frame kinds
---------------

The frame kinds are coded as follows.

=======  ===================  =================================================
Kind     Frame                Beat content
=======  ===================  =================================================
0        Count frame          Eight counts, written through the log lanes into
                              a tile bank
1 to 3   Calibration plane    Sensitivities of basis 0 (water), 1 (calcium) or
         0 to 2               2 (K-edge), written as they are
4        Calibration plane 3  Air-scan offsets, written as they are
5 to 7   Undefined            None, the frame is dropped
=======  ===================  =================================================

4.3 Pixel order
---------------

The pixel index is the beat number. Row = index / 32 with row 0 at the
north, and column = index % 32 with column 0 at the west. Each quadrant
belongs to one slice, whose local coordinates are mirrored as given below.

=====  ========  ===========  ===============  ===============
Slice  Rows      Columns      Local row        Local column
=====  ========  ===========  ===============  ===============
NW     0 to 15   0 to 15      row              column
NE     0 to 15   16 to 31     row              31 - column
SW     16 to 31  0 to 15      31 - row         column
SE     16 to 31  16 to 31     31 - row         31 - column
=====  ========  ===========  ===============  ===============

The local address is local row x 16 + local column. A pixel is red when its
local row plus local column is even and black otherwise.

4.4 Ready
---------

The port does not stall inside a frame. ``tready`` is low only in the cases
below.

* The core is in reset (section 4.7).
* In the cycle after each first beat is taken, because the frame start is
  decided from the registered beat. A frame that can start at once therefore
  costs one idle cycle, and 1,025 cycles at the least.
* A first beat has been taken and its frame cannot start yet. A count frame
  needs a free tile bank, unless it is dropped for missing calibration. A
  calibration plane waits until all count frames taken before it have
  finished their build. Other frames start at once.

A first beat that arrives inside a frame is taken like any other beat. It
ends that frame in the next cycle and then waits like any first beat, so
``tready`` stays low for at least two cycles.

4.5 Framing errors
------------------

Beats that belong to no frame are taken and discarded. The events below end
a frame as malformed or cause beats to be discarded.

=================  ============================================================
Event              Outcome
=================  ============================================================
Stray beat         A beat without ``tuser[0]`` outside a frame is discarded.
                   This holds after a reset and after the errors below, until
                   the next first beat.
Early first beat   ``tuser[0]`` = 1 inside a frame ends the frame malformed,
                   and the beat starts a new frame.
Early ``tlast``    ``tlast`` before beat 1023, the first beat included, ends
                   the frame malformed, and beats are discarded until the
                   next first beat.
Missing ``tlast``  Beat 1023 without ``tlast`` ends the frame malformed, and
                   beats are discarded until the next first beat.
=================  ============================================================

What is dropped and reported depends on the kind, as given below. A count
frame that is dropped for missing calibration is counted once, even when it
is also malformed.

=====================  ===================================================  =================
Frame                  Outcome                                              Report
=====================  ===================================================  =================
Count, malformed       No build and no output, its tile bank is freed       count_malformed,
                                                                            FRAMES_DROPPED
Count, no calibration  Taken while CAL_VALID is not 4'hF and dropped        count_no_cal and
                       without a tile bank                                  FRAMES_DROPPED
                                                                            only, also when
                                                                            malformed
Plane p, malformed     Every beat taken in the plane is written, the one    cal_malformed
                       that ends it malformed included, and stays in the
                       memory. CAL_VALID[p] stays clear
Undefined kind         Taken and dropped                                    kind_error
=====================  ===================================================  =================

kind_error, count_no_cal and the count of a frame dropped for missing
calibration are made when its first beat is taken, the other reports when the
frame ends.

4.6 Calibration state
---------------------

CAL_VALID[p] is cleared when plane p starts, and set when it completes with
the right length. A core reset clears all four bits, because the calibration
memories are not reset. Count frames are dropped until all four bits are
set. A plane that was malformed or cut by a reset must therefore be sent
again. Writes through the memory window do not change CAL_VALID.

4.7 Reset
---------

A change of ``rst_n`` reaches the port logic at the third ``clk`` edge that
samples it, through the synchronizer and its register. ``tready`` is the
port's ready register gated with that reset register. It goes low at the
third edge that samples ``rst_n`` low and rises at the fourth edge that
samples it high. No beat is taken at the fourth edge, at which the port logic
clears (Vellum-MDE Specification, section 4.2). After the reset the port
discards beats until one with ``tuser[0]`` = 1. The rest of a frame that the
source sends after the reset is therefore dropped and does not shift into the
next frame's pixels. A ring reset has no effect on the port.

5 Map Stream
============

5.1 Map word
------------

Each pixel gives one 64-bit word, laid out as follows.

========  ==================================================================
Bits      Field
========  ==================================================================
[20:0]    Virtual non-contrast value, signed, same units as the estimate
[41:21]   K-edge map value, signed, the K-edge estimate
[42]      Flag, K-edge estimate above the threshold
[43]      Reserved, 0
[53:44]   Pixel index, 0 to 1023
[63:54]   Frame number modulo 1024, counted over the frames sent since the
          core reset, the first being 0
========  ==================================================================

The values are formed as given in Vellum-MDE Arithmetic, section 7.

5.2 Transfers
-------------

``m_axis_map`` follows the AXI4-Stream rules. A word is transferred in a
cycle in which ``tvalid`` and ``tready`` are both high. Once ``tvalid`` is
high, it stays high and ``tdata``, ``tuser`` and ``tlast`` hold until the
word is taken, except in a core reset. The words of a frame are sent in
global raster order, with ``tuser`` = 1 on pixel 0 and ``tlast`` = 1 on pixel
1023. Frames are sent in the order of their count frames, and a dropped frame
sends nothing. ``tready`` may be low in any cycle for any length, and holds
the engine as given in Vellum-MDE Specification, section 7.

5.3 Reset
---------

``tvalid`` goes low at the third ``clk`` edge that samples ``rst_n`` low,
as ``tready`` of the detector stream does, and stays low until the first word
of a frame solved after the reset. A word that is held on the port is not
taken at the fourth edge, at which the map former clears, and is lost with
the words queued in the map former. A core reset in the middle of a drain
ends that frame short, without ``tlast``, and the receiver realigns on the
next ``tuser``. The frame number restarts at 0. A ring reset has no effect on
the port.

6 Archive Bus
=============

``arc_out_valid`` carries ``arc_in_valid`` four ``clk`` cycles later, in
every cycle. ``arc_out_data`` carries ``arc_in_data`` of the cycles in which
``arc_in_valid`` is high, four cycles later, and holds the last such word
while ``arc_out_valid`` is low. The first stage loads ``arc_in_data`` in every
cycle, but the output still holds, because each 256-bit half of stages 2 to 4
is clocked only when its copy of valid is high. Before the first valid word
``arc_out_data`` is undefined. The bus has no back-pressure and no reset.
Because its stages flush within four cycles, ``arc_out_valid`` is unknown only
until four cycles after ``arc_in_valid`` is first driven.

7 Control Ring
==============

7.1 Hops
--------

Each hop carries ``data[15:0]``, ``valid``, ``first`` and ``ready``. A word
moves in a cycle in which ``valid`` and ``ready`` are both high. Once
``valid`` is high, it stays high and ``data`` and ``first`` hold until the
word is taken, except in a ring reset. A station holds one message at a time.
It takes the three words with ``ready`` high, then holds ``ready`` low until
it has executed the command and sent its response, or passed the message on,
whole.

7.2 Messages
------------

Each message is three words, in the order below.

====  =======  ==============================================================
Word  first    Content
====  =======  ==============================================================
0     1        Header
1     0        Register address
2     0        Data, which is the value to write, 0 for a read (ignored),
               the value read or written in an OK response, or the error
               code in an ERROR response
====  =======  ==============================================================

The header fields are given below. Bits [3:0] are sent as 0 and ignored on
receipt.

=========  =============================================================
Bits       Field
=========  =============================================================
[15:14]    Operation: 0 write, 1 read, 2 response OK, 3 response ERROR
[13:4]     Hop count
[3:0]      0
=========  =============================================================

7.3 Stations
------------

The stations of one engine are passed in the order ring_in, top (hop 0), NW
(hop 1), NE (hop 2), SE (hop 3), SW (hop 4), ring_out. A command is executed
by the station at which its hop count is 0. Each station that passes a command
on lowers its hop count by 1. A command that leaves ``ring_out`` therefore has
a hop count 5 lower than it had at ``ring_in``. Responses are passed on
unchanged. A ring has one master, which drives ``ring_in`` of the first engine
and takes ``ring_out`` of the last. Two masters are not supported.

7.4 Execution
-------------

A station that takes a command with hop count 0 executes it and sends a
response in its place. The response carries operation 2 (OK) or 3 (ERROR), hop
count 0, the command's address, and in the data word the register value for a
read, the value written for a write, or the error code. A write to a read-only
register is ignored and answered OK. Messages do not overtake one another.
Responses therefore leave ``ring_out`` in the order in which their commands
entered ``ring_in``. The master may have several messages on the ring at once.
On an otherwise idle ring, with ``ring_out_ready`` high and no copy crossing, a
response leaves ``ring_out`` at most 32 ``ring_clk`` cycles after the command's
last word entered ``ring_in``, at the nominal clocks.

The error codes are listed below.

====  ===================================================================
Code  Meaning
====  ===================================================================
1     Busy, the memory window met frame activity (section 9.3)
2     The core was in reset, or a core reset started while the command
      was crossing
3     No such register, or a window memory code of 9 to 15
====  ===================================================================

7.5 Framing
-----------

After a ring reset a station discards words until one with ``first`` = 1.
A word with ``first`` = 1 that arrives inside a message makes the station
drop the partial message and start a new one with that word, and a word
with ``first`` = 0 after a complete message is discarded. A partial message
is not executed and goes no further, because a station passes on only whole
messages. A message that a ring reset cuts while a station is sending it
reaches the next station in part and is dropped there in the same way.
Discarded words are taken, with ``ready`` high, and are not passed on.

7.6 Ring reset
--------------

A change of ``ring_rst_n`` reaches the top station at the third ``ring_clk``
edge that samples it and the slice stations one edge later.
``ring_in_ready`` is low from the third edge that samples ``ring_rst_n`` low
until the third that samples it high, and no word is taken at the port while
the top station is in reset. ``ring_out_valid`` comes from the last slice
station and goes low at the fourth edge, so no word leaves ``ring_out`` at the
fifth edge, at which that station clears. Words inside the stations are lost,
and no response is sent for them. A window command that was crossing may or
may not have taken effect. The registers of all five stations return to their
reset values. A core reset has no effect on the ring words, but window
commands are then answered with error 2.

8 Top Station Registers
=======================

8.1 Register map
----------------

The top station (hop 0) holds the registers below, on ``ring_clk``. Any other
address is answered ERROR with code 3.

=====  ===============  ========  ==================  ===========================================
Addr   Name             Access    Reset               Content
=====  ===============  ========  ==================  ===========================================
0x00   ID               RO        0x4D44
0x01   SOLVER           RO        SOLVER_MULTIPLIERS  Solver multipliers in each slice
0x02   LAMBDA           RW        0x0100              Regularization weight, u8.8
0x03   VNC_WATER        RW        0x4000              Water coefficient, s2.14
0x04   VNC_CALCIUM      RW        0x4000              Calcium coefficient, s2.14
0x05   KEDGE_THRESHOLD  RW        0x0100              Flag threshold, signed (section 10)
0x06   COMMIT           RW        1                   Write: commit 0x02 to 0x05. Read: 1 while
                                                      pending
0x07   STATUS           RO, W1C   0x0200              Section 8.2
0x08   FRAMES_OUT       RO        0                   Frames sent, wraps at 16 bits
0x09   FRAMES_DROPPED   RO        0                   Count frames dropped, wraps at 16 bits
0x0A   SCRATCH          RW        0                   No function
=====  ===============  ========  ==================  ===========================================

8.2 STATUS
----------

The STATUS bits are listed below. Bits [3:0] are sticky and cleared by
writing 1. Writes to the other bits are ignored. Directly after a ring reset
STATUS reads 0x0200 while the core runs, because bit 9 stays 1 until the full
copy of section 8.3 has reached the core.

=======  ===============  ====================================================
Bit      Name             Set when
=======  ===============  ====================================================
0        count_malformed  A count frame ended malformed
1        cal_malformed    A calibration plane ended malformed
2        count_no_cal     A count frame was dropped for missing calibration
3        kind_error       A frame of undefined kind was dropped
[7:4]    CAL_VALID        Calibration plane 3 to 0 valid, plane 0 in bit 4
8        core_reset       The core is in reset, read live
9        commit_pending   Same as a read of COMMIT, read live
[15:10]  0
=======  ===============  ====================================================

8.3 Commit
----------

A write to LAMBDA, VNC_WATER, VNC_CALCIUM or KEDGE_THRESHOLD changes only the
ring register. A write of any value to COMMIT copies the four registers into
the committed set and starts a crossing that gives the whole set to the core
at once. The write is answered once the committed set has been copied. The
rules below complete the behaviour.

* COMMIT reads 1 while a copy is crossing, the full copy after either reset
  included, from a COMMIT write until its set has reached the core, and while
  the core is in reset. Once
  both domains are out of reset, a crossing takes at most 32 ``ring_clk``
  cycles at the nominal clocks.
* A COMMIT written while a copy is crossing waits in the station, with
  ``ready`` low, until that crossing ends. It then copies the registers as
  they stand and starts a new crossing.
* While the core is in reset no copy crosses. A COMMIT then updates the
  committed set at once, and the core takes it with its full copy after the
  reset.
* A ring reset returns the registers and the committed set to their
  defaults. The core keeps its copy, which may or may not include a set that
  was crossing, until it takes the defaults after the ring reset.

The use of the core's copy by the frames is given in Vellum-MDE
Specification, section 7.

8.4 Status snapshots
--------------------

STATUS bits [7:0], FRAMES_OUT and FRAMES_DROPPED are kept in the core and
read from the latest snapshot that the core has sent. While both domains are
out of reset, a change in the core is seen in a read at most 32 ``ring_clk``
cycles later, at the nominal clocks. Each read returns one whole snapshot,
but reads of different registers may come from different snapshots.
FRAMES_OUT counts a frame when its pixel 1023 has been taken. FRAMES_DROPPED
counts dropped count frames only.

A write of 1 to a sticky bit clears it in the core, where the clear is
applied with the next handshake, at most 32 ``ring_clk`` cycles after the
write is answered, at the nominal clocks. A read may return the old bit until a
snapshot taken after the clear has arrived. An event in the cycle in which
the clear is applied, or later, sets the bit again, and the event wins.

A core reset clears the sticky bits, CAL_VALID and both counters in the core.
Until the first snapshot after the reset arrives, a read returns the last
snapshot from before it. Bit 8 reads 1 while the core is in reset. A ring
reset sets the ring's copy to 0 until the next snapshot arrives, and a clear
that had not reached the core may be lost.

9 Slice Station Registers
=========================

9.1 Register map
----------------

Each slice station (hops 1 to 4) holds the registers below, on ``ring_clk``.
Any other address is answered ERROR with code 3.

=========  ============  ======  =====  =================================================
Addr       Name          Access  Reset  Content
=========  ============  ======  =====  =================================================
0x00       SLICE_STATUS  RO             [0] busy, 1 when the phase in [3:2] is not 0,
                                        [1] core in reset, [3:2] phase (0 idle,
                                        1 build, 2 sweeps), [15:4] 0
0x01       WIN_ADDR      RW      0      [11:8] memory code, [7:0] local address,
                                        [15:12] 0
0x02-0x09  WIN_DATA0..7  RW      0      Lane k holds bits [16k+15:16k] of the window
                                        word
0x0A       WIN_CMD       WO      0      1 read the memory word into WIN_DATA, 2 write
                                        WIN_DATA to the memory. Other values make no
                                        access, do not cross and are answered OK.
                                        Reads 0
=========  ============  ======  =====  =================================================

SLICE_STATUS is a live view of the slice's core side through synchronizers.

9.2 Memory window
-----------------

WIN_ADDR selects a memory and a local address. The memory codes are given
below. A 64-bit memory uses lanes 0 to 3, a read of it sets lanes 4 to 7 to
0, and a write ignores them.

=======  ====================  =====
Code     Memory                Bits
=======  ====================  =====
0 to 3   Calibration 0 to 3    128
4, 5     Tile bank 0, 1        128
6        Normal system A       128
7        Normal system B       64
8        Estimates             64
9 to 15  None, error 3
=======  ====================  =====

The fields of each memory word are laid out as follows. Their formats are
given in Vellum-MDE Arithmetic, section 2.

======================  ==========================================================
Word                    Fields
======================  ==========================================================
Calibration 0 to 2      Bin b sensitivity in [16b+15:16b]
Calibration 3           Bin b air-scan offset in [16b+15:16b]
Tile bank, filled       Bin b log value in [16b+11:16b], weight code in
                        [16b+15:16b+12]
Tile bank, black pixel  After the build, x0 in [20:0], x1 in [41:21], x2 in
                        [62:42], [127:63] 0. Red pixels keep the filled word.
Normal system A         K00 [20:0], K01 [41:21], K02 [62:42], K11 [83:63],
                        K12 [104:84], K22 [125:105], [127:126] 0
Normal system B         c0 [20:0], c1 [41:21], c2 [62:42], [63] 0
Estimates, red pixel    x0 [20:0], x1 [41:21], x2 [62:42], [63] 0. Black
                        pixels' words are not used.
======================  ==========================================================

9.3 Window commands
-------------------

A write to WIN_CMD crosses into the core, and the station holds ``ready`` low
until the response has been sent. The core end takes the request two or three
``clk`` cycles after the station raises it and makes one access attempt in the
cycle after that, the access cycle. The command crosses until the station,
having taken the core end's answer, sees its acknowledge fall, and the
response starts at that edge. A core reset that the station sees before then
gives ERROR 2, also when the core end has already answered. The cases
below are tested in the order given, and the first that holds decides the
outcome.

==========  ===========================================  ========  ============================
Case        Condition                                    Response  Effect
==========  ===========================================  ========  ============================
Core reset  Core in reset when the command is executed,  ERROR 2   None, but a write that the
            or a core reset starts while it crosses                reset interrupted may have
                                                                   been done
No memory   Memory code 9 to 15                          ERROR 3   None
Busy        Slice in build or sweeps in the access       ERROR 1   None
            cycle, or a ``pix_valid``, ``res_rd``,
            ``seq_build`` or ``seq_sweep`` taken at the
            slice ports in the cycle before it
Served      Otherwise                                    OK        Read: WIN_DATA loaded.
                                                                   Write: memory word written.
==========  ===========================================  ========  ============================

The access cycle cannot be seen at the ports. A command is therefore served
for certain only when the slice is idle and takes no ``pix_``, ``res_`` or
``seq_`` pulse from the WIN_CMD write to the response, and refused for
certain only when the slice is in build or sweeps for that whole time.
Otherwise either OK or ERROR 1 is correct.

A window access does not delay a frame. An access that is served during a
fill or a drain is ordered with the frame's accesses by the cycle in
which it is made, and the engine does not protect the frame's memories from
it. After an ERROR 2 the memory word is unknown and a write must be
repeated.

10 Number Formats
=================

The formats of all fields are given in Vellum-MDE Arithmetic, section 2.
Signed fields are two's complement, and a format uI.F or sI.F has F fraction
bits. The map values are in the units of the estimate (s9.12). The flag
compares the K-edge estimate with KEDGE_THRESHOLD x 32. One LSB of the
threshold is therefore 2^-7 of a basis unit.

11 Concurrent Requests
======================

Where two requests can meet on one address or resource, the outcome is as
given below.

=====================  =================================================================
Requests               Outcome
=====================  =================================================================
Plane and counts       A calibration plane's beats wait until all count frames taken
                       before it have finished their build. A later count frame is taken
                       only after the plane has ended, because frames are taken in
                       stream order.
Window and frame       The access is served only when the slice is idle and takes no
                       port pulse in the cycle before the access cycle, else ERROR 1
                       (section 9.3). Frames are not delayed.
Window and core reset  ERROR 2, ahead of all other outcomes (section 9.3).
Window and ring reset  The command is lost without a response. The access may or may
                       not have been made.
Drain and next build   They run together. The build uses the calibration memories, the
                       normal systems and its tile bank, and the drain uses the
                       estimate memory and the other bank.
Drain and next sweeps  The sweeps wait until the drain has finished.
Map back-pressure      The drain stops reading while eight words are queued or on
                       their way to the queue. The next sweeps wait for the drain,
                       and ``s_axis_det_tready`` stays low once both tile banks hold
                       frames. No word is lost.
Archive valid          Stages 2 to 4 load only behind a valid word, so
                       ``arc_out_data`` holds while ``arc_out_valid`` is low. No other
                       request meets the bus, and neither reset acts on it.
COMMIT and frame       The whole committed set is taken at once, LAMBDA at the build
                       start and the map values at the drain start. A crossing that
                       completes in the cycle of a start applies from the next frame.
COMMIT and COMMIT      The second waits until the first crossing ends (section 8.3).
Write and crossing     A write to 0x02 to 0x05 changes only the ring register, and the
                       set that is crossing stays as it was.
Two ring masters       Not supported.
Commands to a station  Executed one at a time in ring order. WIN_ADDR and WIN_DATA
                       cannot change while a window command runs.
Read and snapshot      A STATUS, FRAMES_OUT or FRAMES_DROPPED read returns the whole
                       earlier or the whole later snapshot.
Clear and snapshot     A write to STATUS changes no bit of the ring's copy. A snapshot
                       that arrives with the write is stored as it is, and the clear
                       acts in the core (section 8.4).
Clear and event        The event wins, and the sticky bit stays set.
Ring words and reset   Words taken before the reset reached a station are lost with
                       it, and the stations behind realign on the next first word
                       (sections 7.5 and 7.6).
Core and ring reset    In either order, or both at once, the engine starts as from
                       power-up once both have ended, with the SRAM contents kept.
=====================  =================================================================
