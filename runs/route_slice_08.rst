Slice tree with repeaters, port-input hold margin
=================================================

route_slice_07 left the slice's registers 84 ps apart at SS once routed,
against 47 ps estimated after the tree, and one scan input 1.0 ps short of
hold at SS. The registers that came late sat in the north of the slice,
behind fourth-level tree buffers that stood between the memory columns at
mid height and reached their leaves over 40 to 50 um of wire (leaf inputs at
206 ps where the others had 150 ps). This run builds the tree with a buffer
every 20 um of tree wire and levels of equal depth
(``-distance_between_buffers 20 -balance_levels``), and the hold repair at
global route lowers the inputs' earliest arrival by 20 ps. It ran from the
stitched database of route_slice_07 in a second working copy, with four
threads, as ``make final-slice views-slice``.

Before this run, both settings were taken to global route on the same
database with two threads. The one kept read 59.8 ps of spread there, as
below. ``-sink_clustering_max_diameter 25 -balance_levels`` spread the
registers 92.6 ps at SS after the tree and was stopped there.

.. code-block:: text

   clock registers slow: 1357 pins, insertion 209.0 to 258.0 ps, mean 226.6 ps, skew 49.0 ps
   stage clock tree repaired: setup WNS 26.3 ps TNS 0.0 ps at SS, hold WNS 15.0 ps at FF (32.0 at SS)
   clock registers slow: 1357 pins, insertion 211.8 to 271.6 ps, mean 232.4 ps, skew 59.8 ps
   stage global route repaired: setup WNS 26.4 ps TNS 0.0 ps at SS, hold WNS 25.0 ps at FF (52.4 at SS)
   stage global route repaired: 20711 cells, 2378.2 um2, hold buffers 138.4 um2 (5.8%), SLVT 88 (0.4%)
   clock registers slow: 1357 pins, insertion 193.1 to 253.2 ps, mean 213.8 ps, skew 60.1 ps
   stage final: setup WNS 17.0 ps TNS 0.0 ps at SS, hold WNS 17.3 ps at FF (46.5 at SS)

Detailed routing was clean after eight passes (8,458, 1,578, 1,318, 83, 10,
9, 9 and 0 violations) in 57 minutes.

Sign-off
--------

The first full run, with ``--record``, failed only because the slice's hold
row in ``signoff/pending`` had nothing left under it. With the row removed,
the second full run (``signoff run signoff/txc_slice.toml -j 6 --record``)
read:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 379 s
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS txc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route_slice_07
     - route_slice_08
   * - setup WNS at SS (ps)
     - +18.9
     - +17.0
   * - hold WNS at FF, SS, TT (ps)
     - +1.4, -1.0, -2.0
     - +17.3, +46.5, +29.7
   * - clock skew, latency, port skew (ps)
     - 74.4, 184, 54.5
     - 51.4, 198, 19.9
   * - IR drop (worst rail)
     - 0.31%, 2.2 mV
     - 0.46%, 3.2 mV
   * - cell area (um2), hold buffers
     - 2,361.5, 5.1%
     - 2,378.2, 5.8%
   * - power (mW), of it macros
     - 12.3, 7.7
     - 12.3, 7.7

The flow's own report reads the registers' spread as 60.1 ps at SS, where
route_slice_07 read 83.9 ps. The repeaters add about 14 ps of insertion. The
IR drop rose from 0.31% to 0.46%, within the slice's share of 0.6%.

.. image:: route_slice_08.png
   :width: 60%
