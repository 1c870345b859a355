The committed top flow again, from the tree on
==============================================

This run takes route_top_02's placed and stitched top through the top's
back-end stages as the flow now stands: slice views written without any
driving cell (route_slice_08's database, unchanged), twelve threads in every
top stage, and the threshold-swap ECO between fill and the final stage. It
ran in a third working copy, each stage with the command that
``mk/back_top.mk`` gives it, started by hand one after the other.

Tree, repair and global route
-----------------------------

The tree and its repair read exactly as in route_top_02 (setup +2.9 ps,
hold +14.8 ps at FF, 8.6% hold buffers). Global route with its repair took
36 minutes, against 1 h 40 min on four threads:

.. code-block:: text

   clock flat slow: slice registers 503.8 to 613.4 ps, all registers 499.0 to 613.4 ps, skew 114.4 ps
   clock flat fast: slice registers 325.4 to 415.5 ps, all registers 299.6 to 415.5 ps, skew 115.9 ps
   stage global route repaired: setup WNS 18.2 ps TNS 0.0 ps at SS, hold WNS 6.5 ps at FF (38.9 at SS)
   stage global route repaired: 25733 cells, 3824.3 um2, hold buffers 364.2 um2 (9.5%), SLVT 150 (0.6%)

Hold at FF after repair is 6.5 ps here against 13.9 ps in route_top_02, with
25 more cells: the views without a driving cell give the slice's inputs
other hold values.

Detailed route
--------------

On twelve threads, beside other runs:

.. code-block:: text

   pin access                        3 min
   pass 0   11,193 violations       21 min
   pass 1    1,793 violations       35 min
   pass 2    1,206 violations       22 min
   pass 3       32 violations       13 min
   pass 4        7 violations        7 min

The run was still routing when this record was written.
