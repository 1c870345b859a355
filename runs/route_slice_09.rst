The slice's back end on twelve threads
======================================

The slice's back end (tree to views) now runs on twelve threads
(``SLICE_BACK_THREADS`` in ``mk/back.mk``; route_slice_08 ran on four), and
the thread count is part of each back-end stage's hash. This record is the
slice part of :doc:`route_top_08`, the clean-checkout ``make signoff`` of
commit 0284d22.

Every figure repeats route_slice_08's:

.. code-block:: text

   stage clock tree repaired: setup WNS 26.3 ps TNS 0.0 ps at SS, hold WNS 15.0 ps at FF (32.0 at SS)
   stage global route: 19184 cells, 2265.2 um2, hold buffers 28.1 um2 (1.2%), SLVT 57 (0.3%)
   clock registers slow: 1357 pins, insertion 211.8 to 271.6 ps, mean 232.4 ps, skew 59.8 ps
   stage final: setup WNS 17.0 ps TNS 0.0 ps at SS, hold WNS 17.3 ps at FF (46.5 at SS)
   stage final: 20711 cells, 2378.2 um2, hold buffers 138.4 um2 (5.8%), SLVT 88 (0.4%)

Detailed routing was clean after eight passes (8,458, 1,578, 1,318, 83, 10,
9, 9 and 0 violations, as in route_slice_08) in 11 minutes on this run's
machine. The final stage ran once more in a folder that already held the
slice's views (``flow/back/final.tcl`` now has KLayout read only the listed
LEFs, where it had failed with "Duplicate MACRO name: txc_slice").

Sign-off (``signoff run signoff/txc_slice.toml -j 8 --record``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 125 s
   PASS  ir           2 of 2 items passed, 453 s
   PASS  drc          3 of 3 items passed, 455 s
   SIGNOFF PASS txc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From its report: setup +17.0 ps at SS, hold +17.3 ps at FF; IR drop 0.36%
on VDD and 0.46% on VSS (limit 0.6%); power 12.3 mW at TT on the workload,
7.69 mW of it the memories' view power; register clock slew 17.4 ps at TT;
0 DRC violations in the deck's judged rules.

.. image:: route_slice_09.png
   :alt: routed slice of route_slice_09
