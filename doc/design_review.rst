.. ===========================================================================
.. design_review.rst  Review findings on the specification and their fixes
.. ===========================================================================

========================
Vellum-MDE Design Review
========================

1 Method
========

The specification, with its floorplan and clocking, was reviewed before any
design work, independently of its writing and with only the statement of
work and the specification as input. The review worked concrete cases
through it, recomputed its budgets and reported only the faults that it
could show, each with its failing case. The specification was changed for
each finding. A second review of the revised specification found five more
cases, which were fixed in the same way. Later changes to the architecture
get the same review.

Each finding is listed with its severity, its fix and the testbench run,
script or sign-off run that covers it. Testbench runs are named by their
arguments (``test=workload``), and their results are kept in the Run Records.

2 Findings on the Specification
===============================

The first review gave the nine findings below.

===  ============================================  ========  ========================================  ==================================
No.  Failing case                                  Severity  Fix, or reason for none                   Covered by
===  ============================================  ========  ========================================  ==================================
1    The eight SRAM columns leave about 37 um of   high      The slice routes M2 to M6, with M6 used   First global route of the placed slice,
     gaps in a 171 um slice. A pair of 256x128               only over the SRAM row. The archive bus   with no overflow (``make slice-groute``,
     macros brings 534 M4 pins to one gap, which             moves over the logic bands, and the       congestion map from
     holds about 370 vertical tracks, and the                slice supply pins become M6 over the row  ``make slice-congestion``)
     macros block M1 to M4, so M3 and M5 alone               and M5 over the logic band.
     cannot carry the pins out of the row.
2    Turn-arounds are latency and do not shrink    high      Turn-arounds are held to 256 cycles a     ``test=workload`` (``frame_cycles``),
     with M. Left at the 341 cycles of M = 6,                frame, the next half-sweep's window rows  ``model/schedule_sim.py`` for M = 5 to 8
     they make M = 7 need 7,071 cycles against               are read in free slots, and each M has a
     7,021 and M = 8 need 6,229 against 6,144.               budget.
3    A ring reset clears a toggle that stood at    high      Four-phase request and acknowledge with   ``test=core_reset``,
     1, and the core takes the edge as a request             both ends idle in either reset. The core  ``test=ring_reset``,
     and loads the defaults. A core reset clears             requests a full copy after either reset,  ``test=both_resets``,
     the core's toggle and replays a held window             and a window access in core reset is      ``test=reset_crossing``
     write over newer calibration. A window read             answered with an error.
     in core reset completes at once with a reset
     value.
4    Frame N+1 waits in a tile bank while planes   high      A plane is taken only after every count   ``test=cal_behind``
     0 to 3 follow it. The planes enter once                 frame before it has finished its build.
     build N ends, and build N+1 starts with
     plane 3 half written, so frame N+1 is solved
     with old and new calibration mixed.
5    The ring had no ready. While ``ring_rst_n``   high      Each hop has a ready, held low in ring    ``test=ring_reset``, four-state reset
     is low, the words on ``ring_in`` and in the             reset. The archive stages carry no reset  simulation (``make reset-sim``)
     hops are dropped, but the sender counts them            and flush within four cycles.
     as delivered.
6    A LAMBDA written through the ring reached     medium    All configuration lives in the top's      ``test=config_change``
     the four slices' core domains over about 15             ring station and crosses once. LAMBDA is
     core cycles. A build start inside that                  copied at each build start and sent on
     window solves one frame with two values of              ``seq_``, and the map values at each
     LAMBDA, which the model cannot predict.                 drain start. The slice stations hold
                                                             only status and the memory window.
7    The only ASAP7 flip-flop with an              medium    Plain two-flop synchronizers, the reset   Scan shift simulation and chain report
     asynchronous clear has no scan input, and               taken from the port in ``scan_mode``,     (``make scan-sim``), ``signoff``
     SDFH has no reset pin, so the planned                   and all flip-flops scanned, with          crossing check in both modes
     synchronizer's second stage cannot join a               synchronizer stages stitched
     chain.                                                  consecutively.
8    Without a constraint the synchronizer         medium    Each reset gets a maximum delay that      ``signoff run --early``
     endpoints of the reset inputs are                       ignores clock latency and a false path
     unconstrained, and a plain false path                   for hold only, each with a written
     removes the bound that sign-off requires on             reason.
     an asynchronous input.
9    Five hold buffers on each of 1,114 SRAM       medium    The SRAM clock pins hang on an early      Utilization in ``make ci-flow`` on the
     inputs add about 5,570 cells and 325 um2 to             branch of the slice tree. Utilization is  placed slice and ``make check-targets``
     a slice, and scan adds about 258 um2. A core            defined on the final routed slice, and    on the final slice
     sized at 54% from synthesis then comes to               the outline is sized from the
     about 56.5%.                                            scan-inserted placed area plus the
                                                             expected buffers.
===  ============================================  ========  ========================================  ==================================

3 Findings on the Revised Specification
=======================================

The second review gave the five cases below.

===  ============================================  ========  ========================================  ==================================
No.  Failing case                                  Severity  Fix, or reason for none                   Covered by
===  ============================================  ========  ========================================  ==================================
10   A core reset after beat 499 of a calibration  high      A first-beat flag in ``tuser`` on both    ``test=core_reset``,
     plane clears the frame state, and the source            streams, and beats discarded after a      ``test=malformed_edge``
     sends the other 524 beats after it. Counted             reset until a flagged one. Malformed
     from pixel 0, they overwrite pixels 0 to 523            count frames are dropped. Calibration
     with the words of pixels 500 to 1023, and               valid bits, cleared by a reset or a
     the memory is not reset, so every later                 malformed plane, hold off count frames
     frame is solved with wrong calibration. A               until the plane is sent again.
     drain cut at pixel 300 likewise gives the
     receiver 1,324 words before ``tlast``.
11   The single-port slice memories run a fixed    high      The window is served only when the slice  ``test=registers``, ``test=core_reset``,
     schedule without stalls. At M = 6 a red                 is idle and no port activity falls in     ``test=reset_crossing``
     half-sweep writes the estimate memory in                the access cycle, and is otherwise
     about two of three cycles, so a window read             answered busy. An access in or across a
     meets a scheduled write, and in a drain the             core reset is answered with an error.
     window competes with the map former for
     ``res_``. A core reset during a window
     crossing left both ends idle without an
     answer.
12   A station takes the command word of a write,  high      A first-word marker on each ring hop.     ``test=ring_reset``,
     and then ``ring_rst_n`` alone clears its                After a reset a station discards words    ``test=reset_crossing``
     message state. The master, which is not                 until a marked one, and it drops a
     reset, still offers the data word, which the            message cut short by a new marker. Words
     station takes as a command, and all later               inside a station in ring reset are lost.
     words are misaligned. A message to the next
     engine can also lose its second half in the
     slice hops.
13   ``arc_out`` must be valid 888.8 - 480 - 25 =  high      The stages stay on the register tree,     ``test=archive``, ``signoff``
     384 ps after the ``clk`` edge at the port.              balanced with the other port registers    timing and clocks of the block at
     The unbuffered run over the slice (about                within 30 ps of the mean register         both corners, flat timing
     100 ps) and clock-to-output (about 50 ps at             arrival. All port budgets count from
     SS) leave about 234 ps of insertion delay to            that mean, which is the same in two
     stage 4. Balanced to the slice latency,                 abutting engines, so both ends of the
     estimated at 250 to 300 ps at 0.63 V, all               archive path carry the same insertion
     513 outputs fail, and all 513 inputs need               delay and the 445 and 480 ps budgets
     hold padding.                                           hold as stated. A short branch near the
                                                             root would put the stages about 200 ps
                                                             from the mean (row 17).
14   Each map coefficient took effect at the       medium    A COMMIT register. Ring writes change     ``test=config_change``
     first drain after its own crossing. A drain             only the ring registers, and the core
     that starts between a water and a calcium               takes the whole committed set at once,
     write, at least 9 core cycles apart, forms              LAMBDA at the build start and the map
     all 1,024 values of that frame with mixed               values at the drain start.
     coefficients and no flag. The chance is
     about 0.08% an update for one engine and
     about 9% for a scanner's 120 engines, and a
     model with the same rule agrees with the
     RTL, so tests pass.
===  ============================================  ========  ========================================  ==================================

4 Changes During Design
=======================

The changes below departed from the specification while the RTL was
written. Each was checked against the same cases as the specification.

===  ============================================  ========  ========================================  ==================================
No.  Failing case                                  Severity  Fix, or reason for none                   Covered by
===  ============================================  ========  ========================================  ==================================
15   Reading the first window rows of the next     high      The sweep unit captures those values as   ``test=workload`` at M = 6, slice
     half-sweep in free memory slots fails at                they are written, in a buffer of 15 to    runs at M = 5 to 8 against the model
     M = 8. The memory being written has only 16             18 entries of 63 bits (by M), so no
     free slots a half-sweep, and at the boundary            memory takes a second access.
     15 to 17 values are needed without a stall.
16   With fewer multipliers the slice grows. At    medium    ``SOLVER_MULTIPLIERS`` is 6, the value    Slice synthesis at M = 5 to 8
     M = 5 the schedule period is 23 cycles, and             nearest the planned size. The slice is    (Run Records, Slice Synthesis by
     the operand selectors grow more than the                about three times its planned size,       Multiplier Count)
     multiplier saved, with 79,131 cells                     which the outline follows.
     against 76,308 at M = 6.
17   The archive stages on a short branch near     high      The stages stay on the register tree,     ``signoff`` clocks and slack at both
     the root lie about 200 ps from the mean                 balanced with the other port registers.   corners, ``test=archive``
     clock arrival, while every port register                Stage 1 loads on every cycle and has no
     must be within 44.4 ps of it. Stage 1 gated             clock gate, because ``arc_in_valid``
     its data with ``arc_in_valid``, which                   comes too late for one. The output is
     reaches the gate's enable about 200 ps                  unchanged, because stages 2 to 4 load
     after the gate's clock, so a delay chain                only on valid.
     was put on the gate and its registers,
     which broke hold and the skew limit.
18   The port driver (BUFx2) of each ``arc_in``    high      The first buffer of each arc_in bit       Block global route (Run Records,
     bit runs about 230 um of M6 over a slice to             stands in the channel as a BUFx12f, at a  Block Route and First Sign-Off
     the spine, where no cell may stand. The slew            place along it where the wire from the    Run), signoff electrical
     at stage 1 reached 0.4 to 1.08 ns against               pin (at most 190 um) and the wire to
     0.32 ns.                                                stage 1 (at most 225 um) both fit, and
                                                             the archive nets are routed again on M6
                                                             and M7 alone after the global route, so
                                                             no archive wire runs along a channel on
                                                             M2 to M5.
===  ============================================  ========  ========================================  ==================================
