.. ===========================================================================
.. mutants.rst  Mutant runs of the top-level testbench
.. ===========================================================================

===========
Mutant Runs
===========

1 Runs
======

The block's mutants were run with
``signoff run signoff/vellum_mde.toml --only mutants``, with ``-j 3`` or
``-j 4`` and the default draw, on the whole RTL with ``SOLVER_MULTIPLIERS`` =
6. The following table gives the runs that decided something. The third and
fourth differ in the testbench and in the map former, whose partial-product
rows were rewritten between them, and the draw in that module changed with
it.

==============================  ==================  ==================  ==========
Testbench                       All modules (30)    Control logic (20)  Verdict
==============================  ==================  ==================  ==========
Eleven runs                     25 caught (83.3%)   17 caught           FAIL
Twelve runs                     26 caught (86.7%)   16 caught (80%)     PASS
Held drain, rounding vectors    26 caught (86.7%)   17 caught (85%)     PASS
Shorter runs, slice area RTL    26 caught (86.7%)   18 caught (90%)     PASS
Ungated archive stage 1         26 caught (86.7%)   18 caught (90%)     PASS
Commit 8491601                  26 caught (86.7%)   18 caught (90%)     PASS
Three reset pairs               26 caught (86.7%)   18 caught (90%)     PASS
Power-of-two gradient pixels    26 caught (86.7%)   18 caught (90%)     PASS
==============================  ==================  ==================  ==========

The fourth row is the run of ``make ci`` on a clean clone of commit 5591f5b, in
which the slice RTL had been reworked for area. Its survivors were those of
the run before it less the capture read condition of ``mde_sweep_window.v``,
except that the survivor in ``mde_build_hold.v`` moved to bit 17 of
``copies[65]`` stuck at 1, in the hold of cofactor C02. Section 4.4 shows it
to be equivalent.

The row "Ungated archive stage 1" is the run on the RTL in which the first
archive stage of each half loads on every cycle (``GATED`` = 0) and stages 2
to 4 keep their clock gates. Its draw, verdicts and survivors are those of the
row before it. The only archive mutant drawn, bit 103 of
``u_arc_lo_stage4.data_out`` stuck at 0, fails ``archive``. In
``make function`` the check took 448 s, and the whole target 562 s with the
coverage of both levels, against 330 s for the target without coverage.

The rows "Commit 8491601" and "Three reset pairs" were run with ``-j 2``, the
first from a clean export of commit 8491601 and the second from the same RTL
with the three reset pairs of ``both_resets`` (section 2). Both drew the
same 50 mutants and gave each the same verdict, in 502 s and 586 s on a
loaded machine. The first run printed the lines below, with the two items of
its report between them, and the second differed only in its time.

::

  PASS  mutants      2 of 2 items passed, 502 s
  all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  note: survivor 92 (control): rtl/slice/mde_build.v:785: u_slice_ne.u_build.g_sum[0].valid_high stuck at 1 as the condition of 'accumulator[35:18] <= next[35:18];', in the logic of u_slice_ne.u_build.g_sum[0].accumulator
  note: survivor 101 (control): rtl/slice/mde_slice.v:295: u_slice_sw.border_write stuck at 1

The last row was run with ``-j 2`` on the testbench with the power-of-two
gradient pixels of section 2. A repeat of the row before it on commit 547cda3
and this run drew the same 50 mutants and gave each the same verdict, in
547 s and 428 s. The last run printed the lines below, and section 3 lists
its survivors.

::

  PASS  mutants      2 of 2 items passed, 428 s
  all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  note: survivor 4 (all): rtl/slice/mde_sweep.v:133: u_slice_nw.u_sweep.step[0] stuck at 0 in 'step == n', in the logic of u_slice_nw.u_sweep.starts_now (Yosys's $logic_not, pin A, bit 0 of 4)
  note: survivor 11 (all): rtl/slice/mde_build_hold.v:34: u_slice_ne.u_build.g_cofactor[2].u_hold.copies[65] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 17 of 24)
  note: survivor 14 (all): rtl/top/mde_map_former.v:86: u_map_former.reserved[1] stuck at 0 (Yosys's $sub, pin Y, bit 1 of 4)
  note: survivor 24 (all): rtl/lib/mde_clock_gate.v:12: u_slice_ne.u_sweep.u_lanes.g_record[0].u_gate.scan_en stuck at 0 at pin SE of u_slice_se.u_border.g_shadow[0].u_spine_gate.u_cell
  note: survivor 92 (control): rtl/slice/mde_build.v:785: u_slice_ne.u_build.g_sum[0].valid_high stuck at 1 as the condition of 'accumulator[35:18] <= next[35:18];', in the logic of u_slice_ne.u_build.g_sum[0].accumulator
  note: survivor 101 (control): rtl/slice/mde_slice.v:295: u_slice_sw.border_write stuck at 1

``signoff run signoff/mde_slice.toml --only mutants -j 4`` draws from the
slice's modules alone and runs the same testbench, with each mutant in all
four slices. Its runs are given in the following table.

==============================  ==================  ==================  ==========
Testbench                       All modules (30)    Control logic (20)  Verdict
==============================  ==================  ==================  ==========
Window reads of memories 0, 3   25 caught (83.3%)   15 caught (75%)     FAIL
Window reads of all four        26 caught (86.7%)   15 caught (75%)     PASS
Three reset pairs               26 caught (86.7%)   15 caught (75%)     PASS
Power-of-two gradient pixels    27 caught (90%)     15 caught (75%)     PASS
Commit 0fc258a                  27 caught (90%)     15 caught (75%)     PASS
==============================  ==================  ==================  ==========

The run of the third row was repeated with ``-j 2`` on commit 547cda3 and
printed ``PASS  mutants      2 of 2 items passed, 493 s``, with the same
verdicts and the nine survivors numbered 6, 14, 17, 26, 96, 98, 99, 105 and
108 in its ``mutants.csv``. The last row is the run with the power-of-two
gradient pixels of section 2, also with ``-j 2``. Survivor 6 is now caught
by ``malformed_edge``, and the run printed the lines below.

::

  PASS  mutants      2 of 2 items passed, 421 s
  all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
  note: survivor 14 (all): rtl/slice/mde_build_msb.v:46: u_build.u_gradient_msb.g_level[1].g_node[7].high_any stuck at 1 in 'high_any | low_any', in the logic of u_build.u_gradient_msb.g_level[2].g_node[3].high_any
  note: survivor 17 (all): rtl/slice/mde_slice.v:97: rst stuck at 0 as the condition of 'if (rst) begin', in the logic of build_start
  note: survivor 26 (all): rtl/slice/mde_build.v:101: bit 16 of 'make | (pass & (make << span))' stuck at 0 in 'pass & (make << span)', in the logic of u_build.g_cofactor[5].low (Yosys's $and, pin B, bit 18 of 21)
  note: survivor 96 (control): rtl/slice/mde_build.v:410: u_build.phase_hot[17] stuck at 1 in 'end else if (running) begin', in the logic of u_build.phase_hot (Yosys's $mux, pin A, bit 17 of 19)
  note: survivor 98 (control): rtl/slice/mde_sweep.v:277: u_sweep.issue_valid stuck at 1
  note: survivor 99 (control): rtl/slice/mde_build.v:572: u_build.g_phase_copy[26].hot[5] inverted as the condition of 'bin_shift[4*bin +: 4] <= weight_max - weight_code[4*bin +: 4];', in the logic of u_build.bin_shift
  note: survivor 105 (control): rtl/slice/mde_slice_station_window.v:68: u_station.u_window.armed stuck at 1 in '(state == STATE_IDLE) & armed', in the logic of u_station.u_window.take
  note: survivor 108 (control): rtl/slice/mde_slice_station.v:150: 'payload == 16'd1' stuck at 1, in the logic of u_station.read_back

In the run before it survivor 6 was printed as below.

::

  note: survivor 6 (all): rtl/slice/mde_build.v:102: bit 9 of 'pass & ((pass << span) | ~({64{1'b1}} << span))' stuck at 0 in 'pass & ((pass << span) | ~({64{1'b1}} << span))', in the logic of u_build.negation2 (Yosys's $and, pin A, bit 9 of 35)

The row "Commit 0fc258a" is the slice's check in the sign-off of that commit,
in whose RTL the slice station gates ``ring_out_valid`` with its ring reset.
Its survivors are the mutants of the row before it, but the two
window survivors are numbered 104 and 107 in its ``mutants.csv``, where the
run before had 105 and 108. It printed the lines below, with the notes of
the six other survivors between them.

::

  PASS  mutants      2 of 2 items passed, 361 s
  note: survivor 104 (control): rtl/slice/mde_slice_station_window.v:68: u_station.u_window.armed stuck at 1 in '(state == STATE_IDLE) & armed', in the logic of u_station.u_window.take
  note: survivor 107 (control): rtl/slice/mde_slice_station.v:150: 'payload == 16'd1' stuck at 1, in the logic of u_station.read_back

Survivor 104 is now caught by ``reset_crossing`` (section 2). The slice's
mutant check has not been run again with that testbench.

2 Cause and Fix
===============

The first run left five survivors in the draw over all modules, one of them
``u_ring_reset.port_rst_n`` stuck at 1 in
``scan_mode ? port_rst_n : synchronized``. No run drove ``scan_mode``, so the
test-mode path of both reset stages went untested. The run ``scan_reset``
asserts both resets in ``scan_mode`` and fails when either reset does not
reach the ports' ready signals within four edges. With the mutant edited
into a copy of the RTL it failed with 16 errors, the first
``s_axis_det_tready high four clk edges into a core reset in scan_mode``.

The second run left ``phase == PHASE_BUILD`` with its constant changed to the
idle code in ``mde_slice.v``. A slice then stays in the build phase from the
end of its build until its sweeps start, which no run saw, because a built
frame always swept at once. The ``backpressure`` run now holds the first
drain until the next frame has been built and reads SLICE_STATUS of every
slice, which must be 0. The mutant failed it with
``read of NE SLICE_STATUS: answer 2 value 0005, expected 0000``.

The second run also left one inverted partial-product bit of the map
multiply, which adds 1 to the VNC sum. A random frame seldom has a pixel whose
sum lies that close to a rounding step. The generator now chooses the map
coefficients of each part of case ``config_change`` so that one pixel's sum
ends in 0x1FFF and another's in 0x2000 in its 14 fraction bits. On the RTL of
the second run the mutant failed ``config_change`` and ``reset_crossing``, the
first error ``map word: expected ... (vnc 000447 ...), seen ... (vnc 000448
...)``, and every run still passed without it.

The first slice run left ``window_address[7]`` stuck at 1 in the address of
calibration memory 2 (``mde_slice_mem.v``). A window write and its read-back
then both use the word 128 above, so the word read back matches. No run read
memory 1 or 2 through the window after the planes had come in through the
detector port. The ``registers`` run now also reads memory 1 at address 0x8D
and memory 2 at 0x36 of every slice and compares them with the planes sent.
The mutant fails it with 24 errors, the first
``read of NW WIN_DATA0: answer 2 value 04bb, expected 0491``, and every run
passes without it. The run grows from 39 to 41 us.

The hold of ``arc_out_data`` is checked in every cycle of every run, but only
``archive`` changes ``arc_in_data`` while ``arc_in_valid`` is low, so only that
run sees a stage that loads out of turn. The ungated first stage was also
checked on edited copies of the RTL. With the gate enable of every gated
stage tied high, ``archive`` fails with 247 errors, the first
``arc_out_data ... while idle, expected the last word ... held``. With the
enable tied high in one stage alone (``u_arc_lo_stage2``, ``u_arc_hi_stage2``
or ``u_arc_lo_stage3``) it passes, because the next gated stage loads only on
valid and restores the hold. Such a mutant changes no output, but the prover
cannot model this design, so a draw that picks one will leave a survivor.

With its seed of 4 the ``both_resets`` run applied only two of the three
orders of a reset pair (core first, then ring first), so no pair in traffic
asserted both resets together. The run now applies all three orders, each
reset at its minimum length. The third pair falls at a random beat of a
calibration plane and at a random ``ring_clk`` edge of a COMMIT crossing of
another set (LAMBDA 0x0C00, VNC_WATER 0x3000, VNC_CALCIUM 0xE800,
KEDGE_THRESHOLD 0x0200), and the frame solved after it must use the default
configuration. The second reset of a ring-first pair was released eight
periods after its eighth edge, which can coincide with its sixteenth edge,
and it is now released 16 ``clk`` periods after it falls. To show that the
new pair can fail, the ring station was edited in a copy of the RTL so that
a ring reset no longer loads the defaults into the committed set
(``u_committed_gate`` enabled by ``write_commit`` alone). ``both_resets``
then failed with 45 errors, the first
``map word: expected 000003ffeb200a1d (vnc 000a1d ...), seen 000003ffee8007b9
(vnc 0007b9 ...)``, because the committed set kept its last commit through
the resets and the frame was solved with it. Without the patch every run
passes.

The slice's draw left bit 9 of the propagate stuck at 0 in the span-4 step of
``negation2`` (``mde_build.v``, line 808), the negation that gives the
magnitude of the K-edge gradient sum. The lost propagate drops the carry into
bit 10, so the magnitude is wrong only when the sum is negative with its low
ten bits at 0, and only its leading one is used. A sum of -2^26 shows it,
because the mutant then gives a magnitude of 0x40400 in place of 2^26. No
vector had such a sum. Case ``edge_values`` now holds one pixel in each
slice, at local row 11 and column 6, with 3000 counts in every bin (weight
12), air-scan offsets 2048 above the log values and K-edge sensitivities of
-4096, so its gradient sums are 6,492,160, 0 and exactly -2^26. With the
mutant the leading one falls below bit 23, the gradient is not scaled, and
its K-edge entry saturates. The mutant was edited into a copy of the RTL (a
copy of ``add_fast`` with the propagate bit cleared, called for
``negation2`` alone), and ``malformed_edge`` failed with
``BENCH FAIL: 289 errors in test=malformed_edge``, the first error being
``map word: expected 000077ff0d9fa5e5 (vnc 1fa5e5 kedge 1ff86c ...), seen
000077ff0d7fa5e5 (vnc 1fa5e5 kedge 1ff86b ...)``. Without the patch the bench
check passes with ``PASS  bench  16 of 16 items passed, 90 s``. The case keeps
its frames, so the run still simulates 49 us.

The slice's draws also left ``armed`` stuck at 1 in ``take`` of the window's
core end (``mde_slice_station_window.v``, line 68), as survivor 105 and, in
the run on commit 0fc258a, as survivor 104. It had been shown equivalent, but
that proof covered only the cycles after the core reset and missed those of
the reset itself. In the RTL the reset clears ``armed``, so the core end takes
nothing while it is held in reset. The mutant takes a request that is still
high in those cycles and loads ``result_data`` with the command's data, which
is the value that WIN_DATA already holds. When the core end has answered a
read just before the reset, the station can see the acknowledge ahead of the
reset and answer OK. WIN_DATA is then loaded with its own value in place of
the word read.

The core-reset sweep of ``reset_crossing`` could not see this, because each
read that the reset cut was of the word that the check before it had left in
WIN_DATA. The run now writes lanes 0 and 7 with the complement of that word
before each such read and reads them behind its answer. After OK they must
hold the word, and after error 2 the complement. With the mutant edited into
a copy of the RTL, ``reset_crossing`` failed with 9 errors, at offsets 28 to
34, 37 and 38 of the sweep. The first is given below, in which answer 2 is
OK.

::

  ERROR cycle 51419 (45660.516 ns) in reset_crossing: window read with a core reset at offset 28, answer 2: lanes 0 and 7 f4c6 f50e, expected 0b39 0af1

A trace added to that copy showed every extra ``take`` in a cycle with
``rst`` high. Without the mutant the bench check passes with
``PASS  bench  16 of 16 items passed, 115 s``. The run grows from 95 to
104 us.

3 Survivors
===========

The prover could not judge the survivors of the last runs, because the design
holds memories that it cannot model. The survivors of both levels are listed
in the table below with their outcome. The block's numbers are those of its
``mutants.csv`` and the slice's those of its own, and M is
``SOLVER_MULTIPLIERS``. The slice's survivors 104 and 107 were left by its
run on commit 0fc258a, and the others by the runs before it.

=============  ====  ============================================  ============================================
Draw           No.   Survivor                                      Outcome
=============  ====  ============================================  ============================================
Block, all     4     ``mde_sweep.v``: ``step[0]`` stuck at 0 in    Equivalent in every mode, for M from 5 to 8
                     ``step == n`` for n = 0 (``starts_now``)      (section 4.3)
Block, all     11    ``mde_build_hold.v``: bit 17 of copy 2        Equivalent in every mode, for M from 5 to 7
                     (``copies[65]``) of the C02 hold in           (section 4.4)
                     ``u_slice_ne`` stuck at 1
Block, all     14    ``mde_map_former.v``: ``reserved[1]`` stuck   Equivalent in every mode (section 4.5)
                     at 0
Block, all     24    ``mde_clock_gate.v``: SE stuck at 0 in the    Equivalent while ``scan_en`` is low, which
                     spine shadow gate of entry 0 in               covers functional mode (section 4.6)
                     ``u_slice_se``
Block,         92    ``mde_build.v``: enable of an accumulator's   Equivalent in every mode (section 4.1)
control              high half stuck at 1
Block,         101   ``mde_slice.v``: ``border_write`` stuck at 1  Equivalent in functional mode (section 4.2)
control
Slice, all     6     ``mde_build.v``: bit 9 of the span-4          Caught by ``malformed_edge`` with the
                     propagate stuck at 0 in ``negation2``         power-of-two gradient pixels (section 2)
Slice, all     14    ``mde_build_msb.v``: ``any`` of level 1,      Equivalent in every mode (section 4.7)
                     node 7 stuck at 1 in the gradient's
                     leading-one search
Slice, all     17    ``mde_slice.v``: ``rst`` stuck at 0 for       Equivalent in every mode (section 4.8)
                     ``build_start``, ``sweep_start`` and
                     ``sequence_pulse``
Slice, all     26    ``mde_build.v``: bit 16 of ``make << span``   Equivalent in every mode (section 4.9)
                     stuck at 0 in the low borrow of cofactor 5
Slice,         96    ``mde_build.v``: ``phase_hot[17]`` stuck at   Equivalent in every mode (section 4.10)
control              1 while the build is not running
Slice,         98    ``mde_sweep.v``: ``issue_valid`` stuck at 1   Equivalent in every mode, for M from 5 to 8
control                                                            (section 4.11)
Slice,         99    ``mde_build.v``: ``hot[5]`` of phase copy 26  Equivalent in functional mode, for M from 5
control              inverted in the load of bin 1's               to 8 (section 4.12)
                     ``bin_shift``
Slice,         104   ``mde_slice_station_window.v``: ``armed``     Caught by ``reset_crossing``, which checks
control              stuck at 1 in ``take``, left by the run on    WIN_DATA behind a read cut by a core reset
                     commit 0fc258a                                (section 2)
Slice,         105   ``mde_slice_station_window.v``: ``armed``     The mutant of survivor 104, caught in the
control              stuck at 1 in ``take``                        same way. Its earlier proof missed the
                                                                   cycles of the reset (section 2)
Slice,         107   ``mde_slice_station.v``: ``payload == 1``     Equivalent in functional mode (section 4.13)
control              stuck at 1 in ``read_back``, left by the
                     run on commit 0fc258a
Slice,         108   ``mde_slice_station.v``: ``payload == 1``     The mutant of survivor 107, equivalent in
control              stuck at 1 in ``read_back``                   functional mode (section 4.13)
=============  ====  ============================================  ============================================

No proof rests on a testbench run. The capture read condition of
``mde_sweep_window.v``, a survivor of earlier draws, is no longer drawn.

4 Equivalent Survivors
======================

Every survivor of section 3 except those now caught is shown below to
change no output, in the modes that each proof gives. Each proof follows the
RTL of commit 8491601, which is unchanged at commit 547cda3, and line numbers
are those of that RTL. Section 4.13 follows the RTL of commit 0fc258a, in
which the slice station differs from commit 8491601 only in the gate of
``ring_out_valid`` (line 305). Sections 4.1 and 4.2 take the block's control
survivors 92 and 101.

4.1 Block survivor 92
---------------------

The mutant holds ``valid_high`` at 1 as the enable of
``accumulator[35:18] <= next[35:18]`` in ``g_sum[0]`` of ``mde_build.v``
(lines 784 and 785, given by the tool as line 785), so the high half of that
accumulator loads in every cycle. It differs from the RTL only in cycles in
which ``valid_high`` is 0. The steps are as follows.

1. ``addend`` (line 757), ``valid_low`` and ``first_low`` (lines 763 and
   764) and ``valid_high`` and ``first_high`` (lines 769 and 770) load at
   every edge of the slice's ``clk``, with no reset, no enable and no clock
   gate, from the same ``hit`` vector.
2. ``enable`` (line 708) is ``|(hit & bin_enable)``, so it is 0 whenever
   ``hit`` is 0, and ``hit[0]`` is 0 then too.
3. In a cycle after the first edge with ``valid_high`` at 0, ``hit`` was
   therefore 0 at the edge before, so ``first_high`` and ``first_low`` are 0
   and ``addend`` is 0.
4. ``base`` (line 774) then equals ``accumulator``, and ``total`` (line 776)
   is ``add_fast`` of ``base`` and 0 with no carry in. In ``add_fast``
   (lines 90 to 106) ``make`` starts at 0 and stays 0 through the prefix
   loop, so the result is ``base``, and ``next`` (line 777) equals
   ``accumulator``.
5. The extra load therefore writes the high half that is already held, and
   both designs go through the same accumulator values. In cycles with
   ``valid_high`` at 1 they are the same logic.
6. No step depends on ``scan_en``, ``scan_mode``, a reset or
   ``SOLVER_MULTIPLIERS``, so the result holds in every mode and for every M
   from 5 to 8. The prover's start of zeros meets step 3 from the first cycle.

Only the first cycle after power-up, in which the registers of step 1 still
hold arbitrary values, can add a stray value to the high half. It is
replaced at the next load with ``first_high`` set, which is the bin 0 term of
the next pixel. ``plan`` (lines 161 to 172) gives the data terms rising
offsets in the order 9b + s, so bin 0 is every pixel's first term and no
pixel's sum carries the stray value.

4.2 Block survivor 101
----------------------

The mutant holds ``border_write`` at 1 in ``u_slice_sw`` (``mde_slice.v``,
line 295). In every cycle in which neither the build nor the sweep writes,
``mde_border`` then takes ``sweep_result_address`` and
``sweep_result_data`` (lines 296 and 297) as a border write. The proof
assumes ``scan_mode`` low, as in functional mode, and follows the steps
below. I(u) is the cycle in which update u of a frame's sweeps is issued
(``issue``, ``mde_sweep.v`` line 138), and E(u) the cycle in which it ends
(``update_ending``, ``mde_sweep_accumulate.v`` line 44).

1. Where a write goes. ``mde_border.v`` sends a write on the spine when the
   address is in column 15 and on the channel when it is in row 15 (lines
   46 to 68). The slices' border ports are wired to each other directly in
   ``vellum_mde.v``, and nothing else reads them. The facing slice registers
   the valid, index and data (lines 84 to 97) and loads shadow entry row
   (spine) or column (channel) at the next edge through its clock gate
   (lines 118 to 135). A write present in cycle C is seen in the facing
   shadow from cycle C + 3 on.
2. Which address. ``finished`` counts the updates that have ended and is 0
   while the sweep is idle (lines 425 to 428). ``result_address`` (line 445)
   is ``pixel_address`` of ``final_update``, which is ``finished`` three
   registers later (lines 440 to 442). It is therefore the address of update
   u from cycle E(u-1) + 5 to cycle E(u) + 4. The result write of update u
   comes in cycle E(u) + 4, through ``norm_b_read``, ``round_valid``,
   ``final_valid`` and ``result_write`` (lines 429 to 432), which is the last
   cycle of that span. With ``finished`` at 0 or 2,048, which covers the idle
   and prologue states, the build and the time after the last update, the
   address is 0x00, which is in neither row 15 nor column 15, so the extra
   writes send nothing.
3. Which entry. Spine entry r takes only pixel (r, 15) and channel entry c
   only pixel (15, c). ``pixel_address`` (line 101) is one to one within each
   color, and each pixel is updated once in each of the eight sweeps. Every
   write into an entry, extra or not, therefore falls in the span of step 2
   of one update of its one pixel, and each span ends with that update's
   result.
4. When the facing slice reads. The four slices take ``seq_sweep`` and the
   core reset from the same nets in ``vellum_mde.v`` and run one fixed
   schedule, so the facing slice issues its update of the same local
   position in the same cycle I(u). ``spine_select`` and ``channel_select``
   are registered at the issue (lines 233 and 234), and
   ``mde_sweep_window.v`` takes the selected entry at the next edge (lines
   96 and 97). The read sees the entry as it stands in cycle I(u) + 1, and
   only an update in column 15 or row 15 uses it (lines 148 and 150).
5. Timing. Update endings are found from the sequencer's step delayed by the
   three stages of ``lane_step_pipe`` and the three of
   ``product_step_pipe`` (lines 311 and 377, MULT_LATENCY = 3), and for every
   M from 5 to 8 the k-th lane cycle in which an update ends (``ends``) never
   comes before the k-th in which one starts (``starts``). So E(v) >= I(v) + 6
   for every update v. Two issues are never more than two cycles apart for
   any M from 5 to 8, so E(u-1) >= I(u) + 4.
6. The first extra write of update u is present in cycle E(u-1) + 5, which
   is I(u) + 9 or later, and reaches the facing shadow in cycle I(u) + 12 at
   the earliest, 11 cycles after the read of step 4. Every read that a sweep
   uses therefore sees the pixel's result from the previous sweep, or the
   build's starting value in the first sweep, as in the RTL. All estimates
   are the same, and so are the map words and every other output.
7. A core reset holds ``bnd_sp_out_valid`` and ``bnd_ch_out_valid`` at 0
   (``mde_border.v``, lines 51 and 52) and sets ``finished`` to 0. Every later
   sweep follows a build, which writes all 31 border pixels (``write_now``,
   ``mde_build.v`` line 1281), so an extra write left by a reset is
   overwritten before any read.

With ``scan_mode`` high every shadow gate is open, so every entry loads the
facing register in every cycle in both designs, and the specification gives
no result for a frame solved in that state. In a copy of the testbench that
raised ``scan_mode`` after the planes of the workload run, all 4,096 words of
the four frames differed from the model, with and without the mutant, and the
mutant's words equalled the RTL's in every one. That is one case and not a
proof, so the mutant is shown equivalent in functional mode only, where no
testbench run can catch it.

4.3 Block survivor 4
--------------------

The mutant drops ``step[0]`` from the comparison ``step == n`` for n = 0 in
the ``starts_now`` loop of ``u_slice_nw.u_sweep`` (``mde_sweep.v``, lines 130
to 136), so that comparison also holds at step 1. The steps are as follows.

1. ``step`` is 0 in reset and idle and counts from 0 to PERIOD - 1 in the run
   state (lines 165 and 177). PERIOD is 3 for M = 6 and 9 for M = 5, 7 and 8.
2. At step 0 and at steps 2 and above the mutated comparison gives what the
   RTL gives.
3. At step 1 the loop first sets ``starts_now`` to ``starts(0)`` through the
   false match, and then to ``starts(1)`` through the true match of n = 1,
   which exists for every PERIOD above 1. The last assignment stands, so
   ``starts_now`` is the RTL's value in every cycle.

Nothing else reads the mutated comparison, so the result holds in every mode
and for every M from 5 to 8.

4.4 Block survivor 11
---------------------

The mutant holds bit 17 of output copy 2 (``copies[65]``) of the hold of
cofactor C02 in ``u_slice_ne`` at 1 (``mde_build_hold.v``, line 34, in
``g_cofactor[2]`` of ``mde_build.v``). The steps are as follows.

1. The copies of every hold reach only the source bus (``mde_build.v``, line
   625), and an entry of the source bus is read only where an operand select
   names it through ``operand_source`` (lines 647 to 652).
2. C02 is held value 2. Only product 14 (determinant) and product 21 (scaled
   inverse) read it, and each reads copy ``(read - load - 1) / PERIOD``,
   where ``load`` is the cycle that loads the hold and ``read`` the cycle
   before the product's slot (``copy_index``, ``held``).
3. At M = 6 (PERIOD 19) the cofactor products 4 and 5 arrive at offset 32, so
   the hold loads in cycle 33. Product 14 sits at offset 35 and reads copy
   0, and product 21 at offset 65 and reads copy 1. ``plan`` gives copies 0
   and 1 at M = 5 and 7 as well, and copies 0 and 2 at M = 8.
4. No operand select therefore names copy 2 for M from 5 to 7, and the
   mutated bit drives nothing.

The result holds in every mode for M from 5 to 7. At M = 8 the mutant would
change product 21 and is not covered.

4.5 Block survivor 14
---------------------

The mutant holds bit 1 of ``reserved`` at 0 in ``mde_map_former.v`` (line
86). ``reserved`` is read only in ``reserved < QUEUE_DEPTH`` (line 87), with
``QUEUE_DEPTH`` = 4'd8 (line 38). For a 4-bit unsigned value that comparison
is true exactly when bit 3 is 0, so it does not depend on bit 1, and
``issue`` is the RTL's in every cycle. The result holds in every mode.

4.6 Block survivor 24
---------------------

The mutant holds the SE pin of the clock gate cell of spine shadow entry 0 in
``u_slice_se`` (``mde_border.v`` through ``mde_clock_gate.v``, line 12) at
0. In the RTL that pin is the block's ``scan_en`` port. The PDK's cell opens
its latch for ``ENA`` or ``SE`` while ``CLK`` is low, so with ``scan_en`` at 0
both designs give the same gated clock in every cycle. ``scan_en`` is 0 in
functional mode, and the sign-off configuration holds it at 0 as an inserted
input. The result holds whenever ``scan_en`` is low. In shift mode it does
not hold, but the RTL carries no scan chain, and shift is simulated on the
scan-inserted netlist through every chain.

4.7 Slice survivor 14
---------------------

The mutant holds ``any`` of level 1, node 7 of ``u_build.u_gradient_msb`` at
1 (``mde_build_msb.v``, line 46). That node covers bits 14 and 15 of
``gradient_or``. The steps are as follows.

1. ``gradient_found`` and ``gradient_msb`` are read only in the load of
   ``gradient_shift`` (``mde_build.v``, line 894), which takes
   ``gradient_msb - 22`` when ``gradient_found`` is set and ``gradient_msb``
   exceeds 22, and 0 otherwise.
2. Let b be the highest set bit of ``gradient_or``. When b is 16 or above,
   every node on the path from leaf b to the root picks the child that holds
   b in both designs. Where b is in the high child, that child has a set bit.
   Where b is in the low child, the high child covers only bits above b,
   which are 0, and the mutated node, below b, is never part of it.
   ``gradient_msb`` is then b in both.
3. When b is below 16 or no bit is set, the RTL gives a position below 16 or
   no ``found``, and the mutant a position of 14 or 15 with ``found``. Both
   load 0 into ``gradient_shift``.

The logic is combinational after the ``gradient_or`` register, so the result
holds in every mode.

4.8 Slice survivor 17
---------------------

The mutant drops ``rst`` from the load of ``build_start``, ``sweep_start``
and ``sequence_pulse`` (``mde_slice.v``, lines 96 to 107), so they load
``seq_build``, ``seq_sweep`` and their OR in reset as well. The steps are as
follows.

1. The frame sequencer and all four slices take the same ``core_rst_n``
   (``vellum_mde.v``, lines 307, 377, 421, 465 and 509), which is a register
   in the top in both modes (``mde_reset_stage.v``, line 22).
2. The slice's ``rst`` in a cycle is ``~core_rst_n`` of the cycle before
   (``mde_slice.v``, line 87). The sequencer loads ``seq_build`` and
   ``seq_sweep`` with 0 at every edge at which ``core_rst_n`` is low
   (``mde_frame_sequencer.v``, lines 134 to 145).
3. The designs differ at an edge only if ``rst`` and ``seq_build`` (or
   ``seq_sweep``) are both 1 in the cycle before it. ``rst`` at 1 means
   ``core_rst_n`` was 0 a cycle earlier, so the sequencer loaded 0 at the
   edge that began that cycle. The two cannot both be 1.

The result holds in every mode from the first edge on. From an arbitrary
power-up state the first edge alone can load a start that the RTL would not.
The power-up reset then returns the build, the sweeps and the phase to idle,
and the memory words that such a start could write have no defined value after
power-up in either design.

4.9 Slice survivor 26
---------------------

The mutant clears bit 18 of ``make << span`` in the span-2 step of the
``add_fast`` call that forms ``low`` in ``g_cofactor[5]`` (``mde_build.v``,
lines 101 and 985), so the span-2 value of ``make[18]`` loses the term from
``make[16]``. Only ``low[21]``, the borrow of the low 21 bits, is used (line
993), and it equals ``make[20]`` after the last step (line 104). The step of
span s forms ``make[i]`` from the previous values of ``make[i]`` and
``make[i - s]``, so the final ``make[20]`` reads the span-2 values of bits
20, 16, 12, 8 and 4 only. The changed bit 18 reaches bits 19 and above of
``low``, which nothing reads. The result holds in every mode.

4.10 Slice survivor 96
----------------------

The mutant sets ``phase_hot[17]`` to 1 in place of holding it whenever the
build is not running (``mde_build.v``, line 410, the arm of ``running`` at
0). The steps are as follows.

1. ``phase_hot`` is read by ``at`` (line 387), which is masked by
   ``running``, by the period count (line 412), only while ``running`` is 1,
   and by ``at_next`` (lines 438 to 441), which is 0 or a constant unless
   ``running`` is 1 and ``done`` is 0.
2. ``running`` rises only at a ``start`` (lines 393 to 398), and the same
   edge loads ``phase_hot`` with its start value in both designs (line 408).
   While ``running`` stays 1 both rotate the same value (line 411).
3. In every cycle with ``running`` at 1 the two ``phase_hot`` values are
   therefore equal, and in every other cycle none of the readers of step 1
   uses them.

The result holds in every mode and for every M.

4.11 Slice survivor 98
----------------------

The mutant holds ``issue_valid`` at 1 (``mde_sweep.v``, lines 277 to 282).
Its only reader is the load enable of the two update records in
``mde_sweep_lanes.v`` (lines 69 to 79), each loaded through a clock gate.
I(u) is the cycle in which update u of a sweep is issued (``issue``,
``mde_sweep.v`` line 138). The steps are as follows.

1. In the RTL record u mod 2 is loaded at the end of cycle I(u) + 2 with the
   data of update u, because ``issue_valid`` and ``issue_slot`` are
   ``issue`` and ``update[0]`` delayed by two cycles.
2. The mutant also loads in every cycle C in which cycle C - 2 issued
   nothing, into slot ``update[0]`` of cycle C - 2. That is the slot of the
   next update v to be issued, so I(v - 1) < C - 2 < I(v).
3. The lane stage works on the lane cycle of run cycle t in cycle t + 3
   (``lane_step_pipe``). A lane cycle holds five to eight consecutive products
   of an unbroken stream of nine per update, so update u's last product
   falls in the lane cycle in which update u + 1 starts or in the one before.
   Record u mod 2 is therefore read for update u only up to cycle
   I(u + 1) + 3.
4. An extra load into slot v mod 2 comes at the end of cycle C, with
   C >= I(v - 1) + 3, so it is seen from a cycle after the last read for
   update v - 2. Update v's own load at the end of I(v) + 2 comes later and
   replaces it before update v's first read in cycle I(v) + 3.
5. Products of lane slots that belong to no update, before the first update
   and after update 2047, go only into sums that never finish
   (``mde_sweep_accumulate.v``), as in the RTL.
6. With ``scan_mode`` high both designs load the records in every cycle
   through the gates, and with ``scan_en`` high the gates pass the clock in
   both, so the mutant is then the RTL.

The result holds in every mode and for every M from 5 to 8.

4.12 Slice survivor 99
----------------------

The mutant inverts the phase 5 bit of phase copy 26 in the load of
``bin_shift`` (``mde_build.v``, line 571). The mutated netlist applies it to
bin 1, whose load takes ``raw_tile`` bits 31 to 28. That field then loads in
every cycle except those of phase 5. Offsets below count from the cycle in
which a pixel's period begins, and the proof assumes ``scan_mode`` low. The
steps are as follows.

1. ``hot`` of every phase copy equals ``at`` in every cycle (lines 438 to
   453), so the RTL loads ``bin_shift`` at the end of offset 5
   (``PREPARE_PHASE``) and holds the pixel's value up to offset PERIOD + 5.
2. ``raw_tile`` holds the pixel from offset 2 to offset PERIOD + 1 (the
   ``raw_clk`` gate at ``at[1]``, lines 487 to 503), and ``weight_max`` from
   offset 5 to offset PERIOD + 4 (line 538). A load at the end of any offset
   from 5 to PERIOD + 1 therefore writes the RTL's value.
3. The mutant skips the load at the end of offset 5 only, so from offset 7 to
   offset PERIOD + 2 it holds the RTL's value.
4. Bin 1's field is read only when ``hit[1]`` of a sum selects it (lines 741
   to 748), at the offsets of bin 1's data terms plus ``MULT_LATENCY``.
   ``plan`` puts them at offsets 7 to 9 for M = 6 (PERIOD 19), 11 and 12 for
   M = 5, and 7 and 8 for M = 7 and 8. All lie inside the range of step 3.

The result holds in functional mode for every M from 5 to 8. With
``scan_mode`` high the ``raw_clk`` gate opens in every cycle, step 2 fails
and the designs can differ.

4.13 Slice survivors 107 and 108
--------------------------------

The mutant holds ``payload == 16'd1`` at 1 in ``read_back``
(``mde_slice_station.v``, lines 149 and 150, given by the tool as line 150),
so a window write that is answered OK also loads WIN_DATA from the core end's
``result_data``. The proof assumes ``scan_mode`` and ``scan_en`` low, as in
functional mode. The steps are as follows.

1. Only a window command reaches the crossing state (lines 246 and 247, and
   the settle state at lines 259 to 269), and its ``payload`` is 1 or 2
   (lines 113 and 114). ``payload`` holds until the release state (lines 284
   to 291). The designs can therefore differ only for a write (``payload``
   2), at the one edge of the crossing state with the acknowledge seen, no
   core reset seen and result OK (lines 277 to 282).
2. ``window_data`` holds from the command's execute state to that edge. Its
   lane gates open only for ``lane_write``, ``read_back`` and ``ring_rst``
   (lines 164 to 180), so its lanes load only on a register write in the
   execute state, on ``read_back``, which the RTL gives only for a read, or
   in a ring reset, which ends the command.
3. The core end loads ``result_data`` only at a ``take``, with
   ``command_data``, and in the read state (``mde_slice_station_window.v``,
   lines 127 to 147). ``command_data`` is ``window_data``, and a write's
   ``take`` loads ``window_write`` from ``payload[1]``, which is 1
   (``mde_slice_station.v``, lines 325 and 328). A write therefore goes from
   the access state to the answer state and never enters the read state
   (``mde_slice_station_window.v``, lines 88 to 108).
4. A ``take`` needs the idle state, and the core end stays in the answer
   state until ``request_seen`` is low (``mde_slice_station_window.v``, lines
   113 to 118). The station holds ``request`` high in the crossing state, so
   between this command's ``take`` and the edge of step 1 only a core reset
   can return the core end to idle. The reset clears ``armed``, which is set
   again only once ``request_seen`` is low (lines 68 and 82 to 84 of the same
   file), so no second ``take`` of this command follows it.
5. The acknowledge seen in the crossing state comes from a ``take`` of this
   command. The settle state raises ``request`` only with the acknowledge
   seen low (``mde_slice_station.v``, lines 265 to 267), and the core end
   raises the acknowledge only after a ``take``. The request before this one fell when the station left
   the crossing state, on the acknowledge or on a core reset seen, and the
   release state then waited for the acknowledge seen to fall (lines 284 to
   290). The core end was by then idle with ``request_seen`` low, or reset
   with ``armed`` cleared, so its next ``take`` is of a new request. If a
   ring reset dropped the request before, the core end answers it, if at
   all, and returns to idle within six ``clk`` cycles of its fall. That is
   far inside the eight ``ring_clk`` cycles of the shortest ring reset, so
   the acknowledge is low, and seen low, before the next settle state.
6. By steps 2 to 5 ``result_data`` holds this command's ``window_data`` at
   the edge of step 1. The extra load writes WIN_DATA with the value that
   it holds, so every later read and window write sees the RTL's value.

The result holds in functional mode for every M, with ``clk`` running at
its specified period in step 5. With ``scan_mode`` high the lane gates and
the data gate open in every cycle, and steps 2 and 3 fail.
