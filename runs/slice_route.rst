.. ===========================================================================
.. slice_route.rst  Slice clock tree and global route
.. ===========================================================================

=================================
Slice Clock Tree and Global Route
=================================

1 Clock Tree
============

The first clock tree of the slice was built on the placement of commit
c5802a4 (-23.8 ps) with ``flow/scripts/cts.tcl``. The SRAM clock pins were
taken off the clock net before the tree was built, and each SRAM was then
hung on a BUFx12 at the top of the logic band, fed from the tree tap whose
arrival came nearest to 40 ps ahead of the registers that drive the SRAM's
inputs. ``scan_en`` and ``scan_mode`` got a port buffer and a buffer tree,
with their case analysis lifted while the nets were repaired. Setup and hold
were then repaired with both corners loaded, after the constraints had been
read again on the built tree.

.. code-block:: text

   cts: before repair, WC setup wns -65.3 ps tns -7610.3 ps, hold wns -35.6 ps tns -6471.4 ps
   cts: before repair, BC setup wns 147.6 ps tns 0.0 ps, hold wns -36.2 ps tns -14232.3 ps
   cts: WC setup wns 7.6 ps tns 0.0 ps, hold wns 13.7 ps tns 0.0 ps
   cts: BC setup wns 161.3 ps tns 0.0 ps, hold wns 5.1 ps tns 0.0 ps
   cts: WC clk mean latency 358.5 ps
   cts: BC clk mean latency 214.2 ps

The early branch did not reach its aim. The tree taps near the SRAM row
arrive at 241 to 267 ps, and the branch from a tap to the SRAM pin took 72 to
130 ps, so seven of the nine SRAMs are clocked 30 to 65 ps after their
target and only the estimates memory ahead of it. Three of the reported
arrivals follow.

.. code-block:: text

   cts:   u_mem/g_calibration\[0\].u_sram/u_macro       target  323.2  arrival  384.4
   cts:   u_mem/u_estimates/u_macro                     target  320.1  arrival  312.8
   cts:   u_mem/u_normal_a/u_macro                      target  316.4  arrival  352.8

Hold at the SRAM inputs was met by hold buffers instead. The branch needs
taps that are earlier in the tree, or a buffer on the branch that is driven
from a higher level of it.

2 Global Route from the Tree
============================

The global route from the tree ended without overflow after 14 extra
iterations (36.1% average use). With routed parasitics the worst setup
slack fell to -424.0 ps, again in the slice station's memory-window read
(``u_station/u_window.result_data``), whose multiplexer gathers SRAM data
from across the slice into one register near the east edge. Repair on the
routed parasitics (design rules, then setup with 5 ps margin, then hold),
each followed by incremental global routing, gave the lines below.

.. code-block:: text

   groute: WC setup wns -14.2 ps tns -60.6 ps, hold wns 10.2 ps tns 0.0 ps
   groute: BC setup wns 150.5 ps tns 0.0 ps, hold wns 4.8 ps tns 0.0 ps
   Design area 25486 um^2 55% utilization.

The congestion heat map of the same global route (``make slice-congestion``,
reduced to 600 pixels) is shown below. The SRAMs show as full because they
block M1 to M4. The pin gaps fill from their mouths, and the densest part of
the logic band lies west of its centre, where 11% of the band's bins are at
90% use or more and none is over capacity.

.. image:: slice_groute_congestion.png
   :alt: Congestion heat map of the slice global route

3 Figures
=========

The following table sums up the stages at the slow corner (setup) and at
both corners (hold).

=====================  ================  ================  ================
Item                   Placement         Clock tree        Global route
=====================  ================  ================  ================
Cells                  102,788           105,662           -
Utilization            53.5%             55%               55%
WNS setup, WC          -23.8 ps          +7.6 ps           -14.2 ps
TNS setup, WC          -63.3 ps          0                 -60.6 ps
WNS hold, WC / BC      -                 +13.7 / +5.1 ps   +10.2 / +4.8 ps
Overflow               -                 -                 0
=====================  ================  ================  ================

4 Detailed Route
================

Detailed routing of this global route started on 8 threads beside the
block's router, with the machine at a load of 15 to 22. Its steps are listed
in the following table.

===============================  ============  ==========  ==================================
Step                             Time          Violations  Other figures
===============================  ============  ==========  ==================================
Pin access and track assignment  about 16 min  -           -
Iteration 1                      51 min        41,858      1,018,947 um of wire, 1,273,567 vias
Iteration 2                      33 min        12,818      -
Iteration 3, 40% done            -             12,341      17.7 GB
===============================  ============  ==========  ==================================

The run ended 40% into the third iteration without an error line in its log.
It was not started again, because the slice RTL had meanwhile been reworked
for area (Run Records, Slice Cell Count) and the next pass starts from that
RTL.

5 Not Run
=========

Fill, extraction, GDS, the views of a routed slice and the sign-off run of
the slice were not reached. Utilization after the tree is 55.1% by the
project's own measure, above the 54.5% that ``scripts/check_targets.tcl``
allows.
