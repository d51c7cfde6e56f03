.. ===========================================================================
.. stage_times.rst  Wall time of each flow stage
.. ===========================================================================

===================
Stage Wall Times
===================

1 Measured Stages
=================

Every stage of the Makefile appends its name, thread count and wall time in
seconds to ``build/stage_times.txt`` (commit 8430753). The table below gives
the times of the runs of Slice Back End of the Frozen RTL, sections 13 and
14, and Block Route and First Sign-Off Run, section 13, on the 15-core
machine with the slice on 8 threads and the block on 7, side by side. The
slice's placement, tree and synthesis times are from the trial slice of
section 13, on 4 threads beside the same runs.

=========================  =======  ==========  ===============================================================
Stage                      Threads  Minutes     Note
=========================  =======  ==========  ===============================================================
slice synthesis            4        3.4         trial slice
slice floorplan, grid      4        2.2         trial slice
slice scan                 4        0.2         trial slice
slice placement            4        20.1        trial slice
slice tree                 4        14.5        trial slice
slice global route         8        87.8        repair on the live estimate, hold repair stalled
slice global route         4        29.1        trial slice, repair on the read-back estimate
slice detailed route       8        91.6        13 passes, clean
slice final                8        7.1         fill, netlists, extraction
slice views                8        9.0         abstract and three timing views
slice GDS                  1        0.4
slice tree-stage views     8        2.5         abstract and two timing views
block floorplan            7        0.2
block grid                 7        2.8
block scan                 7        0.2
block placement            7        1.0 to 1.7
block tree                 7        3.2 to 3.8
block global route         7        20.8        repair on the live estimate
block global route         7        7.9         repair on the read-back estimate
block detailed route       7        55          earlier block (Block Route and First Sign-Off Run, section 11)
=========================  =======  ==========  ===============================================================

2 The Chain of make signoff
===========================

The slice's chain alone, from synthesis to its views, adds up to about 270
minutes with the global route on the read-back estimate, of which the
repair stage, which routes the whole slice again, takes about 90. The
block's repair stage, finish and sign-off (about 55, 10 and 88 minutes in
earlier runs, most of the sign-off in DRC) follow the slice's views, so the
whole run takes about 420 minutes against the 330 allowed. The repair
stage's second full route is the largest part that can go: an ECO that
routes only the changed nets would bring it to about 15 minutes at each
level (Slice Back End of the Frozen RTL, section 14), and the chain to about
310 minutes. Neither has been run end to end.

3 Stages of the Rebuild with the Repair in the Route's Session
==============================================================

The slice of Slice Back End of the Frozen RTL, section 15.5, and the block
of Block Route and First Sign-Off Run, section 14, ran side by side under
one make with two jobs, the slice on 8 threads and the block on 7. The
table below gives the times from ``build/stage_times.txt``.

=========================  =======  ========  ===============================================
Stage                      Threads  Minutes   Note
=========================  =======  ========  ===============================================
slice placement            8        13.4      scan chains by clock branch
slice tree                 8        8.2       trunk buffers every 100 um
slice global route         8        20.0      repair on the read-back estimate
slice route and repair     8        134.4     route 85, repair stage with its route 49
slice tree-stage views     8        2.2       abstract and two timing views
block floorplan            7        0.2
block grid                 7        2.3
block scan                 7        0.2
block placement            7        1.2
block tree                 7        3.4
block global route         7        6.4       5 ps hold margin, 4 hold buffers
block detailed route       7        52.5      clean after five passes
slice final and trim       8        10.7      fill, netlists, extraction, hold trim
slice sign-off             4        67        ``--record``, beside the block's repair
block repair stage         7        55.4      whole block routed again, 53 minutes
block final and trim       7        3.9
block GDS                  1        0.8
block sign-off, no drc     8        12        function, drc and lvs left out
=========================  =======  ========  ===============================================

The repair stage's detailed route in the route's session took 32 minutes,
against 85 for the slice's whole route. Added up with the final stage and
views of the slice (about 18 minutes), the block's repair stage in a session
of its own, which still routes the whole block again (about 60), its final
stage and GDS (about 14) and its sign-off (about 88 in earlier runs), the
chain of ``make signoff`` comes to about 360 minutes, against the 330
allowed. The block's repair stage is now the longest step that a session of
its own makes whole; the final views change only the slice's timing, not its
abstract.

4 Stages of the Restructured Chain
==================================

The flow of commits c833f18 to 29aa3ad was run stage by stage under make
(not as one ``make signoff``): the slice from its global route on 8
threads, the block from its floorplan on 7 threads beside it, on the slice's
global-route views. Helper sessions of 2 to 4 threads and a CI run at the
lowest priority ran beside the slice's route, so its times are long. The
table below gives the times from ``build/stage_times.txt``.

=========================  =======  ========  ===============================================
Stage                      Threads  Minutes   Note
=========================  =======  ========  ===============================================
slice global route         8        26.7      design repair once more after the recovery
slice early views          8        4.4       abstract and two timing views, two at a time
slice route and repair     8        153.3     route clean after 22 passes; repair stage 79 cells, its route 31.5
slice final                8        6.3       fill, netlists, extraction
slice trims                8        6.3       6 clock buffers, 30 setup cells, 1 hold cell
slice views                8        2.6       abstract and three timing views side by side
slice GDS                  1        0.5
block placement            7        1.2
block tree                 7        3.6
block global route         7        7.2       scan repeaters and budgets, archive reroute
block route and repair     7        115.5     route about 60, repair stage with its route 52.7
slice sign-off             7        55.9      ``--record``, beside the block's route and final stage
block final                7        2.5
block trims                7        2.8       delay chains to the final views, 12 clock buffers
block GDS                  1        0.9
flat timing                4        8.4       four single-thread sessions side by side
own checks                 4        26.8      check-targets, beside both sign-offs
=========================  =======  ========  ===============================================

Counted as one chain, the slice from synthesis to its final views takes
about 213 minutes here (synthesis to tree about 19 from section 3, then
26.7, 153.3, 12.6 and 3.1), the block's final stage and GDS 6, and the
two sign-offs and own checks after that at least 56. The block's sign-off
with drc had not finished after 70 minutes on 7 cores beside the slice's
second sign-off. The route and repair of both levels ran beside helper
sessions and other runs, so they are long: the slice's route took about
120 minutes against 85 in section 3. The block's repair stage in its
route's session routed for as long as a whole route, since its 214 changed
archive nets spread over the whole channel. ``make signoff`` has not been
run end to end in one session.

5 The First Whole make signoff
==============================

``make signoff`` ran once from a clean checkout of commit 0fc258a on this
15-core machine, started at 22:42, with the slice on 8 threads, the block on
7 and each sign-off on 10 jobs. Nothing else ran beside it but short
testbench runs of 3 threads. The table below gives the times from
``build/stage_times.txt``.

=========================  =======  ========  ===============================================
Stage                      Threads  Minutes   Note
=========================  =======  ========  ===============================================
slice synthesis            4        2.8       beside the block's (0.6)
slice floorplan, grid      8        1.9
slice scan                 8        0.2
slice placement            8        11.2
slice tree                 8        9.0
slice global route         8        26.0      3,176 hold buffers, 65 slew buffers after the recovery
slice early views          8        3.5       abstract and two timing views
block floorplan, grid      7        3.2
block scan, placement      7        1.8
block tree                 7        3.6
block global route         7        11.0      archive reroute
block route and repair     7        141.1     route clean after ten passes; repair stage 465 cells, its route 68.3
slice route and repair     8        159.9     route clean after 17 passes; repair stage 1,711 cells, its route 46.2
slice final                8        8.2       fill, netlists, extraction
slice trims                8        7.7       8 clock buffers, 28 setup cells
slice GDS                  1        0.7
slice views                8        4.4       abstract and three timing views, SDC of both modes
block final                7        3.0
block trims                7        3.9       two chain stages, 21 clock buffers
block GDS                  1        1.2
block views                7        2.6       three timing views, SDC of both modes
slice sign-off             10       54.2      ``--record``
block sign-off             10       90.3      ``--record``, drc on 402 windows most of it
flat timing                4        8.9       beside the block's sign-off
own checks                 4        26.1      check-targets, beside the block's sign-off
=========================  =======  ========  ===============================================

The slice's chain from synthesis to its final views took 231 minutes
(22:42 to 02:33) and its sign-off ended at 03:28, 286 minutes into the
run. The block, started after the slice's global route at 23:35, ended its
repair stage at 02:16, waited about 15 minutes for the slice's final views,
and had its final stage, trims, GDS and views done by 02:43. Its sign-off starts after the slice's, so the
whole run takes the slice's chain, the slice's sign-off and the block's
sign-off one after the other.

6 The End of the Run Reordered
==============================

In the run of section 5 the slice's sign-off ran on 10 jobs with the cores
half used once the block's final stage had ended, and the block's sign-off
then ran beside the project's own checks for their first 35 minutes. Its
drc took 56 minutes after the window cuts (04:01 to 04:57, 402 windows on
10 jobs), about 1.4 minutes a window. The Makefile (``make signoff``) now
runs the own checks (``make final-checks``: flat timing, check-targets and
the scan shift, one after another) beside the slice's sign-off, and the
block's sign-off alone at the end on 14 jobs. At the measured rate the drc
windows alone would take about 40 minutes on 14 jobs, so the block's
sign-off should shorten by about 15 to 20 minutes. This is an estimate from
the run of section 5, and no run has measured it yet.

The slice's global-route stage with the clock cells locked (Slice Back End
of the Frozen RTL, section 18) took about 40 minutes on 8 threads, beside a
block route on 7 threads and short analysis runs, against 26.0 minutes in
section 5. The difference was not looked into. The stage ended with one
hold miss at FF instead of -3,010 ps in total. The repair stage after the
detailed route then changed 198 cells instead of 1,711, but its route still
took 46.1 minutes (46.2 in section 5), so the lock does not shorten the
chain. By the figures of section 5 and the estimate above, the whole run
would take about 350 minutes, still over the 330 allowed. The largest
remaining step that could go is the repair stage's route, if that stage
only swapped threshold voltages.

7 The Rebuild from the Mended Window Crossing
=============================================

Both levels were rebuilt from a clean checkout of f40adad (flow of afe8f96)
in the order of ``make signoff``, but from separate make calls: the slice
from synthesis to its sign-off, the block's chain started by hand once the
slice's global route had ended, its final stage once the slice's views
existed, and its sign-off after the slice's. Short testbench, probe and
check runs of 2 to 4 threads ran beside them. The table below gives the
times from ``build/stage_times.txt``.

=========================  =======  ========  ===============================================
Stage                      Threads  Minutes   Note
=========================  =======  ========  ===============================================
slice synthesis            4        2.2
slice floorplan, grid      8        1.6
slice scan                 8        0.2
slice placement            8        10.7
slice tree                 8        8.0
slice global route         8        22.7      4,144 hold buffers, clock cells locked
slice early views          8        3.1       abstract and two timing views, one at a time
block floorplan, grid      7        3.1
block scan, placement      7        1.5
block tree                 7        3.5
block global route         7        8.3       archive reroute
slice route and repair     8        125.9     route clean after 22 passes, 79 minutes;
                                              repair stage 346 cells, its route 36.1
block route and repair     7        102.7     repair stage 1,078 cells, its route 45.4
slice final                8        8.2       fill, netlists, extraction
slice trims                8        8.1       14 clock buffers, 160 setup cells, 2 hold cells
slice GDS                  1        0.4
slice views                8        3.1       abstract and three timing views side by side
block final                7        2.2
block trims                7        3.2       20 hold cells
block GDS                  1        0.7
slice sign-off             10       44.5      ``--record``
flat timing                4        5.5       beside the slice's sign-off
block sign-off             12       56.2      ``--record``, beside check-targets and a CI run
own checks                 4        23.6      check-targets, beside the block's sign-off
=========================  =======  ========  ===============================================

The slice's chain from the start of synthesis to its views took 190 minutes
(22:45 to 01:55), and its sign-off ended 235 minutes into the run. The
block's route and repair stage had ended 13 minutes before the slice's. Its
final stage, trims and GDS were started 13 minutes after the slice's views,
behind a separate run of sign-off's clocks check on the slice. The block's
sign-off followed the slice's and ended 293 minutes into the run. The wait
before the block's final stage was off the critical path, which is the
slice's chain, the slice's sign-off and the block's sign-off (190, 45 and 56
minutes). ``make signoff`` runs the same stages in the same order, so by
these times it would take about 290 minutes, against the 330 allowed. It has
not been run as one command on this RTL.
