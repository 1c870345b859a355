Top with joined slice chains, gate trees and bump sources over the pad
======================================================================

This run takes the top from synthesis to GDS on the RTL that joins the
slices' scan chains, against the views of the routed slice of route_slice_08,
with the changes that the sign-off run of route_top_01 called for:

* the slices' scan inputs joined in the RTL as the stitching joins them
  (equiv and rtl had found 64 differing slice inputs);
* M8 supply pairs every 8 um instead of 24, and sign-off's sources a point
  every 2 um along each M9 strap over the whole bump pad;
* trunk nets with one driver and one load, each named apart from its buffer;
* a tree under every clock gate above 16 registers or 30 um (1,664 register
  clock pins had been over sign-off's 60 ps of slew at TT);
* a port buffer on ``mbist_en`` before the repair after the tree;
* at global route, 45 ps of setup margin, 35% of slew margin, and clock nets
  allowed on M3.

It ran in a second working copy (``make final-top``), the tree and its repair
with eight threads, global route with four and detailed route with twelve.

Placement and tree
------------------

Synthesis gave 17,613 cells (17,370 before the RTL change). Placed with
ideal clocks the top had +11.3 ps of setup at SS.

.. code-block:: text

   clock groups: 277.9 to 507.0 ps before balancing, 23.6 ps a delay buffer
   clock slices: registers -13.8 ps from the rest, 1 delay buffers
   clock top registers slow: 4465 pins, insertion 503.8 to 533.4 ps, mean 520.4 ps, skew 29.6 ps
   clock slice pins slow: 8 pins, insertion 335.3 to 337.7 ps, mean 336.6 ps, skew 2.4 ps
   clock flat slow: slice registers 496.1 to 564.6 ps, all registers 496.1 to 564.6 ps, skew 68.5 ps
   clock flat fast: slice registers 321.1 to 376.4 ps, all registers 298.7 to 376.4 ps, skew 77.7 ps
   stage clock tree repaired: setup WNS 2.9 ps TNS 0.0 ps at SS, hold WNS 14.8 ps at FF (20.6 at SS)
   stage clock tree repaired: 24764 cells, 3709.5 um2, hold buffers 320.6 um2 (8.6%), SLVT 58 (0.2%)

Global route
------------

The first global route, with clock nets held to M4 to M7 as before, read the
top's registers 493.6 to 876.7 ps at SS. A probe of the latest register's
clock path found one net of a gate tree, 38 um end to end beside the north
edge's pins, routed over 183 um of M4 and 243 um of M5, 368 ps. With M2 to
M7 for clock nets the detour went, but the trunks took M2 in places and the
slices' clock pins spread 68.7 ps. With M3 to M7:

.. code-block:: text

   clock top registers slow: 4465 pins, insertion 499.0 to 585.4 ps, mean 536.1 ps, skew 86.5 ps
   clock slice pins slow: 8 pins, insertion 365.8 to 386.8 ps, mean 377.4 ps, skew 21.0 ps
   clock flat slow: slice registers 526.6 to 613.7 ps, all registers 499.0 to 613.7 ps, skew 114.8 ps
   stage global route: setup WNS -77.0 ps TNS -2181.1 ps at SS, hold WNS -16.3 ps at FF (4.8 at SS)
   clock slice pins slow: 8 pins, insertion 343.0 to 386.5 ps, mean 361.7 ps, skew 43.5 ps
   clock flat slow: slice registers 503.8 to 613.4 ps, all registers 499.0 to 613.4 ps, skew 114.4 ps
   clock flat fast: slice registers 325.4 to 415.5 ps, all registers 299.6 to 415.5 ps, skew 115.9 ps
   stage global route repaired: setup WNS 18.2 ps TNS 0.0 ps at SS, hold WNS 13.9 ps at FF (38.9 at SS)
   stage global route repaired: 25708 cells, 3822.5 um2, hold buffers 362.4 um2 (9.5%), SLVT 150 (0.6%)

A hold margin of 25 ps at this repair, tried on the previous placement, took
the hold buffers to 14.7% of cell area, so the margin stays at 15 ps. With
trunk repeaters every 50 um, also tried there, a stage took 45 ps at global
route and the tree gained 60 ps of insertion, so the repeaters stay 100 um
apart.

Detailed route
--------------

The detailed router (``flow/back/detail_route.tcl``, twelve threads, of
which it kept about four busy) took 7 minutes for pin access and left 10,962
violations after its first pass of about an hour, against 9,491 in
route_top_01. Its second pass stood at 30% with 7,492 violations after 23
minutes when this record was written, and the run was stopped there with the
session, so route_top_02 has no routed database, GDS or sign-off run. The
changes it carries stay unverified after global route, and the top's rows in
``signoff/pending`` give route_top_01's figures.
