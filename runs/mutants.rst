.. ===========================================================================
.. mutants.rst  Mutant runs of the top-level bench
.. ===========================================================================

=============
Mutant Runs
=============

1 Runs
======

``signoff run signoff/vellum_mde.toml --only mutants`` with the default draw,
on the whole RTL with ``SOLVER_MULTIPLIERS`` = 6. The table below gives the
two runs that decided something.

=======================  ==================  ==================  ==========
Bench                    All modules (30)    Control logic (20)  Verdict
=======================  ==================  ==================  ==========
Eleven runs              25 caught (83.3%)   17 caught           FAIL
Twelve runs              26 caught (86.7%)   16 caught (80%)     PASS
=======================  ==================  ==================  ==========

2 Cause and Fix
===============

The first run left five survivors in the draw over all modules, one of them
``u_ring_reset.port_rst_n`` stuck at 1 in
``scan_mode ? port_rst_n : synchronized``. No run drove ``scan_mode``, so the
test-mode path of both reset stages went untested. The run ``scan_reset``
asserts both resets in ``scan_mode`` and fails when either reset does not
reach the ports' ready signals within four edges. With the mutant patched in
by hand it failed with 16 errors, the first
``s_axis_det_tready high four clk edges into a core reset in scan_mode``.

The second draw differs in its control-logic part, because the build unit's
RTL changed between the runs (its accumulators were split for timing).

3 Survivors Left
================

The survivors of the passing run are listed below. The prover could not judge
them, because the design holds memories that it cannot model.

======  ========================================================================
Draw    Survivor
======  ========================================================================
all     ``mde_sweep.v``: ``step[0]`` stuck at 0 in ``step == n`` (start of the
        sweeps)
all     ``mde_map_former.v``: one partial-product bit of the map multiply
        inverted
all     ``mde_build_hold.v``: one address bit of a Newton hold copy
all     ``mde_clock_gate.v``: SE stuck at 0 (seen only in scan shift)
control ``mde_build.v``: an accumulator half-enable stuck at 1
control ``mde_slice.v``: a bit of the phase constant in ``phase == PHASE_BUILD``
control ``mde_slice.v``: ``border_write`` stuck at 1
control ``mde_sweep_window.v``: the capture read condition stuck at 1
======  ========================================================================

Each of them needs a better test, and none has one yet.
