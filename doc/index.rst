.. ===========================================================================
.. index.rst  Title page of the engine documents
.. ===========================================================================

==========
Vellum-MDE
==========

Vellum-MDE is the material-decomposition engine of one 32 x 32-pixel
photon-counting detector module. It solves each pixel's eight energy-bin
counts for water, calcium and K-edge basis values by regularized weighted
least squares, and sends a virtual non-contrast map, a K-edge map and a
threshold flag for each pixel. It is built in ASAP7 for a core clock of
1.125 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   floorplan
   integration
   design_review
