.. ===========================================================================
.. README.rst  Table of runs
.. ===========================================================================

=======================
Vellum-MDE Run Records
=======================

1 Table of Runs
===============

Each row is one run of the flow on the whole RTL. Setup figures are at the
slow corner with ideal clocks. A dash marks a figure that the stage does not
give.

=====  ===========  ==========  ============  ==========  ======  ========  =====  ===========  =========================
Level  Stage        Outline um  WNS (ps)      TNS (ns)    Hold    Overflow  DRC    Area (um2)   Record
=====  ===========  ==========  ============  ==========  ======  ========  =====  ===========  =========================
slice  synthesis    -           -             -           -       -         -      20,888       synth_multipliers.rst
slice  placement    218 x 194   -396.7        -563.8      -       -         -      22,653       slice_place.rst
slice  groute       218 x 194   -307.6        -454.8      -       stopped   -      -            slice_place.rst
slice  synthesis    -           -             -           -       -         -      22,830       slice_place.rst
slice  placement    228 x 203   +4.7          0.0         -       -         -      24,503       slice_place.rst
slice  placement    228 x 203   -18.5         -0.0185     -       -         -      -            slice_place.rst
slice  placement    228 x 203   -3.7          -0.0125     -       -         -      -            slice_place.rst
slice  groute       228 x 203   -287.8        -29.9       -       0         -      -            slice_place.rst
slice  placement    228 x 203   -23.8         -0.0633     -       -         -      24,656       slice_place.rst
slice  cts          228 x 203   +7.6          0.0         +5.1    -         -      25,372       slice_route.rst
slice  groute       228 x 203   -14.2         -0.0606     +4.8    0         -      25,486       slice_route.rst
slice  synthesis    -           -             -           -       -         -      20,721       slice_area.rst
slice  placement    228 x 203   -1.4          -0.0014     -       -         -      22,515       slice_area.rst
block  placement    498 x 415   -104.8        -4.131      -       -         -      -            block_place.rst
block  groute       498 x 415   -586.9        -82.4       -       0         -      -            block_place.rst
block  placement    498 x 415   -3.2          -0.0032     -       -         -      -            block_place.rst
block  groute       498 x 415   -80.3         -1.735      -       0         -      -            block_place.rst
block  cts          498 x 415   -66.1         -0.335      +5.7    -         -      -            block_route.rst
block  groute       498 x 415   -65.5         -0.261      +5.5    0         -      -            block_route.rst
block  route        498 x 415   -74.4         -0.507      -56.4   -         0      -            block_route.rst
slice  placement    221 x 197   -13.5         -0.0949     -       -         -      22,469       slice_freeze.rst
slice  cts          221 x 197   +9.8          0.0         +5.8    -         -      23,224       slice_freeze.rst
slice  groute       221 x 197   -35.3         -1.003      -26.4   0         -      23,482       slice_freeze.rst
block  groute       498 x 415   -131.8        -           +1.8    0         -      -            block_route.rst
slice  placement    221 x 197   +1.2          0.0         -       -         -      22,390       slice_freeze.rst
slice  cts          221 x 197   +11.4         0.0         +5.9    -         -      23,233       slice_freeze.rst
slice  groute       221 x 197   -13.0         -0.013      -57.3   0         -      23,393       slice_freeze.rst
slice  route        221 x 197   -55.1         -3.142      -46.3   -         1      23,393       slice_freeze.rst
slice  final        221 x 197   -20.9         -0.0936     +3.2    -         1      23,404       slice_freeze.rst
block  placement    484 x 403   +8.7          0.0         -       -         -      -            block_route.rst
block  groute       484 x 403   -156.9        -1.534      +5.5    0         -      -            block_route.rst
block  placement    484 x 403   -19.0         -0.019      -       -         -      -            block_route.rst
block  groute       484 x 403   -115.5        -1.813      +4.8    0         -      -            block_route.rst
block  groute       484 x 403   -135.2        -2.922      -4.1    0         -      -            block_route.rst
block  route        484 x 403   +38.1         0.0         -28.6   -         0      -            block_route.rst
block  final        484 x 403   -114.9        -0.211      -18.7   -         0      -            block_route.rst
slice  placement    221 x 197   -0.9          -0.0009     -       -         -      22,395       slice_freeze.rst
slice  cts          221 x 197   +10.6         0.0         +4.7    -         -      23,206       slice_freeze.rst
slice  groute       221 x 197   +4.5          0.0         +4.9    0         -      23,282       slice_freeze.rst
slice  route        221 x 197   -95.9         -1.741      -4.1    -         0      23,282       slice_freeze.rst
slice  final        221 x 197   +5.6          0.0         +3.8    -         0      23,295       slice_freeze.rst
block  placement    484 x 403   -19.0         -0.019      -       -         -      -            block_route.rst
block  cts          484 x 403   -43.2         -1.289      +5.0    -         -      -            block_route.rst
block  groute       484 x 403   -186.4        -2.433      +5.2    0         -      -            block_route.rst
block  route        484 x 403   -             -           -       -         0      -            block_route.rst
block  final        484 x 403   -16.0         -0.016      +3.1    -         0      -            block_route.rst
slice  placement    221 x 197   -0.9          -0.0009     -       -         -      22,395       slice_freeze.rst
slice  cts          221 x 197   +10.6         0.0         +4.7    -         -      23,206       slice_freeze.rst
slice  groute       221 x 197   +5.0          0.0         -4.0    0         -      23,505       slice_freeze.rst
slice  route        221 x 197   -             -           -       -         0      23,505       slice_freeze.rst
block  placement    484 x 403   -19.0         -0.019      -       -         -      -            block_route.rst
block  cts          484 x 403   +12.4         0.0         +5.0    -         -      -            block_route.rst
block  groute       484 x 403   -10.7         -0.015      +5.0    0         -      -            block_route.rst
block  route        484 x 403   -             -           -       -         35747  -            block_route.rst
block  groute       484 x 403   -13.7         -0.014      +4.9    0         -      -            block_route.rst
block  cts          484 x 403   -40.7         -1.109      +5.0    -         -      -            block_route.rst
block  groute       484 x 403   -148.6        -1.566      +5.0    0         -      -            block_route.rst
slice  groute       221 x 197   -11.6         -0.017      -28.6   0         -      23,753       slice_freeze.rst
slice  route        221 x 197   -47.5         -0.149      -21.7   -         0      23,753       slice_freeze.rst
slice  final        221 x 197   -47.5         -0.149      -21.7   -         0      23,753       slice_freeze.rst
slice  groute       221 x 197   -249.9        -13.774     -69.7   0         -      -            slice_freeze.rst
block  placement    484 x 403   -19.0         -0.019      -       -         -      -            block_route.rst
block  cts          484 x 403   +3.5          0.0         +6.6    -         -      -            block_route.rst
block  groute       484 x 403   -45.9         -0.213      +5.6    0         -      -            block_route.rst
block  route        484 x 403   -             -           -       -         114    -            block_route.rst
slice  cts          221 x 197   +11.8         0.0         +7.1    -         -      22,924       slice_freeze.rst
slice  groute       221 x 197   +22.0         0.0         -76.1   0         -      -            slice_freeze.rst
slice  cts          221 x 197   +11.1         0.0         +5.7    -         -      22,918       slice_freeze.rst
slice  groute       221 x 197   +24.4         0.0         +1.1    0         -      23,237       slice_freeze.rst
slice  route        221 x 197   -21.6         -0.104      +2.6    -         0      23,237       slice_freeze.rst
slice  eco          221 x 197   +0.8          0.0         -1.1    -         0      23,240       slice_freeze.rst
block  placement    484 x 403   -26.8         -0.028      -       -         -      -            block_route.rst
block  cts          484 x 403   +3.6          0.0         +6.9    -         -      -            block_route.rst
block  groute       484 x 403   -17.8         -0.033      +3.2    0         -      -            block_route.rst
block  route        484 x 403   +24.5         0.0         -9.8    -         0      -            block_route.rst
slice  groute       221 x 197   +24.4         0.0         +1.1    0         -      23,249       slice_freeze.rst
slice  route        221 x 197   -13.5         -0.019      +2.5    -         0      23,249       slice_freeze.rst
slice  final        221 x 197   +3.9          0.0         +1.9    -         0      23,250       slice_freeze.rst
block  placement    484 x 403   -26.8         -0.028      -       -         -      -            block_route.rst
block  cts          484 x 403   +1.1          0.0         +6.9    -         -      -            block_route.rst
block  groute       484 x 403   -142.4        -0.282      +3.4    0         -      -            block_route.rst
block  route        484 x 403   +43.6         0.0         -13.6   -         0      -            block_route.rst
block  final        484 x 403   +38.9         0.0         +2.2    -         0      -            block_route.rst
slice  placement    221 x 197   +0.4          0.0         -       -         -      22,393       slice_freeze.rst
slice  cts          221 x 197   +11.2         0.0         +5.7    -         -      22,914       slice_freeze.rst
slice  groute       221 x 197   +9.4          0.0         -30.1   0         -      23,248       slice_freeze.rst
slice  route        221 x 197   -8.2          -0.013      -23.6   -         0      23,302       slice_freeze.rst
slice  final        221 x 197   +9.5          0.0         +3.0    -         0      23,302       slice_freeze.rst
block  placement    484 x 403   -26.0         -0.035      -       -         -      -            block_route.rst
block  cts          484 x 403   +3.0          0.0         +7.3    -         -      -            block_route.rst
block  groute       484 x 403   -145.4        -0.213      +3.3    0         -      -            block_route.rst
block  route        484 x 403   +52.3         0.0         -12.9   -         0      -            block_route.rst
block  final        484 x 403   +54.5         0.0         +1.8    -         0      -            block_route.rst
slice  groute       221 x 197   +8.4          0.0         -23.4   0         -      23,250       slice_freeze.rst
slice  route        221 x 197   -12.7         -0.111      -13.4   -         0      -            slice_freeze.rst
slice  final        221 x 197   +10.6         0.0         +4.2    -         0      -            slice_freeze.rst
block  final        484 x 403   +54.3         0.0         +1.3    -         0      -            block_route.rst
slice  placement    221 x 197   -8.8          -0.0088     -       -         -      22,919       slice_freeze.rst
slice  cts          221 x 197   +10.8         0.0         +4.1    -         -      -            slice_freeze.rst
slice  groute       221 x 197   +23.3         0.0         +6.2    0         -      23,338       slice_freeze.rst
slice  route        221 x 197   -15.1         -0.041      +8.5    -         0      23,338       slice_freeze.rst
slice  final        221 x 197   +6.1          0.0         +5.5    -         0      23,342       slice_freeze.rst
block  cts          484 x 403   +0.5          0.0         +7.2    -         -      -            block_route.rst
block  groute       484 x 403   -138.0        -0.301      +4.5    0         -      -            block_route.rst
block  route        484 x 403   +34.0         0.0         -7.2    -         0      -            block_route.rst
block  final        484 x 403   +56.7         0.0         +2.1    -         0      -            block_route.rst
=====  ===========  ==========  ============  ==========  ======  ========  =====  ===========  =========================

The bench and mutant runs are recorded in mutants.rst, the power grids and
their IR drop in power_grid.rst. Hold is the worst of the slow and fast
corners. The slice rows of 221 x 197 um are the frozen RTL on its
220.848 x 196.56 um outline. The last block row is the old outline with the
archive channel buffers. The ten rows after it are the router-driven
placement (commits ad8e972 and 218798d). The slice route row is the
extracted first route, before the repair on the routed database, and the
final row is after that repair and a second route. The block rows are the
frozen outline at placement densities of 0.5 and 0.3 on the slice's
tree-stage views, and the third from last at 0.3 with its tree and global
route on the final slice views; their global-route setup is from before the
archive reroute. The last two block rows are that block routed and
extracted, and after the repair stage of 2517f0e and its second route. The
last five slice rows are the rebuild with the SRAM gap and the grid on the
block's pitch (flow of cb28dba). The last block rows are the block rebuilt
from its floorplan on that slice's views (flow of 76fce65), with global-route
setup from before the archive reroute, and its final row after the repair
stage (flow of 073ecdb). The last four slice rows are the slice rebuilt from
synthesis with the flow of d871288; its route row counts the violations
after the last pass. The last seven block rows are trial blocks on that
slice's tree-stage views (block_route.rst section 12): with the channel
repeaters and the channel stacks to a first routing pass that was stopped
(its DRC figure is the violations after pass 0), with the repeaters on the
old grid, and without the repeaters. The next four slice rows are the slice
of section 11 taken again from its tree with the global-route margins of
slice_freeze.rst sections 12 to 14 (flow of 8430753): global route, the
extracted route, and the final stage run on the routed slice without the
repair stage, whose detailed route was stopped. The row after them is the
trial slice with the raised placement wire estimate and the repair on the
read-back estimate, before its setup repair on the live estimate. The last
four block rows are the block of block_route.rst section 13 on that slice's
tree-stage views, with the edge fixes of d203ffb; its detailed route was
stopped at 114 violations after pass 8. The next six slice rows are the
slice rebuilt from placement with scan chains by clock branch
(slice_freeze.rst section 15): its tree and global route without the trunk
buffer limit (the route was stopped), then its tree, global route,
extracted route and repair stage with the limit; the repair stage's figures
are those of its final database before the hold trim. The next four block
rows are the block rebuilt on that slice's tree-stage views
(block_route.rst section 14); its route row is extracted on those views.
The last three slice rows are that slice routed again from its global route
with the flow of c833f18 (slice_freeze.rst section 16): global route,
extracted route, and the final database after the threshold-voltage trims,
with hold as sign-off read it. The last five block rows are the block of
block_route.rst section 17 on that slice's global-route views (flow of
29aa3ad); its global-route setup is from before the archive reroute, its
route row is extracted before the repair stage, and its final row is after
the final stage's trims on the final views. The five slice and five block
rows after them are the make signoff of commit 0fc258a (slice_freeze.rst
section 17, block_route.rst section 19). The last three slice rows are that slice's
global-route stage run again from its tree with the clock cells locked
(slice_freeze.rst section 18), then its extracted route before the repair
stage and its final database after the trims. The last block row is the block of
block_route.rst section 19 routed and repaired again from its global route
with the input-port hold target (section 20), after its final stage and
trims. The last five slice rows are the slice rebuilt from synthesis on the
RTL of afe8f96 (checkout of f40adad, slice_freeze.rst section 19), its
final row as sign-off read it, and the last four block rows the block
rebuilt beside it on that slice's global-route views (block_route.rst
section 21); its global-route setup is from before the archive reroute, and
its route row is extracted before the repair stage.

2 Generated Files
=================

The following files in this folder are written by tools, not by hand.

=========================  ====================================================
File                       Generator
=========================  ====================================================
signoff.csv                ``signoff run signoff/NAME.toml --record``
slice_route.png            ``make slice-picture`` (flow/scripts/picture.tcl)
block_route.png            ``save_image`` at the end of flow/scripts/groute.tcl
block_final.png            ``make top-picture`` (flow/scripts/picture.tcl)
slice_groute_congestion    ``make slice-congestion`` (flow/scripts/congestion.tcl)
.png
=========================  ====================================================
