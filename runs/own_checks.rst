.. ===========================================================================
.. own_checks.rst  The project's own checks on bad inputs
.. ===========================================================================

=====================================
Own Checks Seen to Fail on Bad Inputs
=====================================

Each of the project's own checks was run once on a deliberately bad input and
failed with a non-zero exit code, as the table shows.

===========================  ==================================  ==========================================
Check                        Bad input                           Its line
===========================  ==================================  ==========================================
``model/check_model.py``     ``--bad-corr 6=30`` (a wrong log    ``check_model: FAIL log lane against log2``
                             correction entry)
``model/schedule_sim.py``    ``--latency 4`` (a multiplier one   ``MISS lanes=8: data term 19 late``
                             cycle slower than scheduled)
``scripts/check_floorplan``  placed slice with ``clk`` moved to  ``FAIL: pin clk is on the north edge, not
                             the north edge by an odb script     east``
===========================  ==================================  ==========================================

The bad placement was made from the placed slice of a CI run by destroying the
``clk`` pin shape and drawing it again on the north edge, and checked with
``CHECK_ODB`` pointing at the result.
