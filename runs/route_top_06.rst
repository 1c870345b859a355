Skew buffers in the top's cell ECO, on route_top_04's swap ECO
==============================================================

route_top_05 closed sign-off at the top, but the own core-clock skew check
missed at FF: 118.5 ps over all registers of the top and the slices, flat on
the stitched SPEF, against the specification's 100 ps (84.5 ps at SS). This
run is a fourth attempt at it, in the cell ECO stage ``5_5_eco_cells``
(``flow/back/top_eco_cells.tcl``, commit 870a9dc): delay buffers at the head
of the top's early clock branches, chosen from flat arrivals at both
corners, and put in before the hold buffers, so that one detailed route
serves both. It ran as ``make -j4 signoff SIGNOFF_RECORD=--record`` in
route_top_04's and route_top_05's build folder: every stage before
``5_5_eco_cells`` was current by the hashes of its inputs, so the slice's
sign-off run, the cell ECO from route_top_04's swap-ECO database, the final
stage, the top's sign-off run and every own script ran again. The cell ECO
therefore starts again from ``5_4_eco.odb``, and route_top_05's hold
buffers are not in this database.

Where the skew came from
------------------------

Register clock arrivals, flat on route_top_05's final netlists and stitched
SPEF (func mode, one corner a session), grouped by the branch of the top's
clock tree that each register hangs on:

.. code-block:: text

   group (registers)                 SS (ps)          FF (ps)     delay buffers above
   mid region flops (611)            534.0 to 555.9   306.4 to 322.0     10
   mid region gated (714 + 914)      529.4 to 558.5   307.0 to 326.0     8 and 9
   south column groups (about 1,000) 523.8 to 556.3   332.6 to 349.7     1 to 5
   north column groups (about 1,200) 542.1 to 574.3   346.0 to 374.3     0 to 7
   slices (8 x 1,357)                523.8 to 608.3   354.8 to 424.9     -

The tree (``flow/back/top_cts.tcl``) balances its branches at SS by whole
delay buffers (BUFx12, LVT). A delay buffer takes 23.5 ps at SS and 14.2
at FF (the median step along the delay chains, measured flat), a ratio of
1.66, while the slices' registers sit behind long trunk wires and their own
trees, a ratio near 1.43. The mid region, behind the longest chains, is
therefore in the middle of the window at SS and 48 ps ahead of the slices at
FF. The swap ECO of route_top_04 could give these chains only slower
flavours, one step at a time, and stopped at 118.8 ps.

The step
--------

The stage walks the clock root's net: each load that heads a branch of
the top's registers alone (no slice below it) is a candidate. Five
qualified: ``root_mid`` (2,239 registers; the register clock's test mux also
takes its core-clock input from this branch), ``trunk_north_0`` and
``_1`` (604 and 606) and ``trunk_south_0`` and ``_1`` (508 each). Two
sessions time the database flat at SS and at FF (``flow/back/top_eco_arrivals.tcl``)
and print every register's arrival and every delay buffer's. Every count
of zero to four buffers before each branch is tried against the measured
ranges, and the choice is the fewest buffers that bring the worse corner's
span under 95 ps, 5 ps under the limit for the route:

.. code-block:: text

   stage eco cells round 1: core-clock span 85.3 ps at SS, 118.8 ps at FF, flat
   stage eco cells: delay buffer 23.5 ps at SS, 14.2 ps at FF; predicted span 85.3 ps at SS, 92.6 ps at FF
   stage eco cells: 2 delay buffers after root_mid

The two buffers (``skew_eco_11520``, ``skew_eco_11521``, BUFx12 LVT) stand
next to ``root_mid`` and drive its old net. The database was then timed as
sign-off times it, each mode at each corner in a session of its own, the
changed net without parasitics (``flow/back/spef_drop_nets.py``). The mid
region now launches 47 ps later at SS, and four setup paths fell short of
the 10 ps floor, the worst -2.6 ps at SS into
``u_merge.g_queue[5].u_queue.rcl_ready_reg`` (a north-column register). Each
cell of the top on those paths took its SLVT flavour, which shares the
footprint, 19 cells in all; timed again, setup read +36.1 ps at SS.

Hold then had 92 endpoints under the 4 ps margin, at FF and at SS (the
worst -8.4 ps at SS in shift mode), which took 96 hold buffers (BUFx2, RVT):
62 at port registers (``g_port``), 16 at ``reg_rdata`` outputs, two at
``u_slice_3`` scan inputs and the rest in the mid region's neighbours. The
slew pin of route_top_05 (``_26771_/B``) took its BUFx4f again. With the
255 scan-enable nets, 349 wires were taken up.

The route and what it left
--------------------------

The 99 new cells were placed among locked cells and the changed nets, with
the scan-enable nets, routed again: detailed route clean in 61.2 minutes on
twelve threads (2,784, 1,116, 973, 22 and 0 violations after its passes).
The stage's second timing, on the new extraction:

.. code-block:: text

   stage eco cells round 2: root_mid        SS 571.0 to 600.0 ps, FF 330.8 to 349.8 ps
   stage eco cells round 2: trunk_north_0   SS 540.2 to 559.9 ps, FF 350.8 to 371.3 ps
   stage eco cells round 2: rest            SS 523.9 to 608.5 ps, FF 354.9 to 425.0 ps
   stage eco cells round 2: core-clock span 84.9 ps at SS, 94.2 ps at FF, flat
   stage eco cells: left short of hold: u_merge.g_queue[4].u_queue.g_entry[0].event_data[1]_reg/SI -3.6 ps
   stage eco cells: left short of hold: u_update_stream.count[3]_reg/D 1.6 ps

The two buffers moved the mid region by 41.8 ps at SS and 24.4 at FF, a
little less than the 47.0 and 28.4 predicted, and the flat span at FF fell
from 118.8 to 94.2 ps. But one scan-input path into the mid region, from
``u_merge.g_queue[5].u_queue.read_index[1]_reg`` (a north-column register),
read -3.6 ps of hold at SS in func, bist and capture mode, at the top alone
and flat. Before the route the stage had timed it above its 4 ps margin,
with the net that the skew buffers took over dropped from the SPEF, so
without the 30 um of wire that the first buffer now drives. A timing of
the same edit with that wire moved onto the new net (the fix below) read
the mid region at SS from 575.6 to 605.2 ps, later than the route gave
(571.0 to 600.0), which puts the estimate of hold into the region on the
safe side. The stage's final database carries the hold miss, and the
final stage's per-corner check shows it (``stage final check: func slow:
hold: 1 endpoints below 0 ps, worst -3.640144``).

Final stage: setup +23.1 ps at SS, 24,835 cells, 3,754.9 um2, hold buffers
299.2 um2 (8.0%), SLVT 251 cells (1.0%).

The fix went into the stage (commit 2ed9a69) and ran as route_top_07: a
hold margin of 8 ps at SS beside 4 at FF, the skew buffers' new net timed
with the wire of the net it takes over (``flow/back/spef_drop_nets.py
--move``), and a second edit round, with its route, when the first leaves
any hold below zero or a pin over its slew limit.

.. image:: route_top_06.png
   :alt: routed top of route_top_06, slices as their abstracts

Sign-off and own scripts
------------------------

The slice's sign-off run (``signoff run signoff/txc_slice.toml -j 8
--record``, in this make's second phase beside the cell ECO) read::

   SIGNOFF PASS txc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's (``signoff run signoff/txc_top.toml -j 8 --record``, beside the
own scripts; drc ended after 5,219 s on a machine shared with the next
run's cell ECO)::

   FAIL  slack        56 of 60 items passed, 727 s
   PASS  clocks       26 of 26 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 5219 s
   SIGNOFF FAIL txc_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

From its report: hold -3.64 ps at SS in all four modes, the one path
above; hold at FF +9.2 ps in func and bist and +4.7 ps in shift and
capture; setup +23.1 ps at SS; clock skew (sign-off's own figure over the
top's registers and the slice views) 70.8 ps; power 108.28 mW; IR drop
1.15%; cell area 3,754.9 um2.

The own scripts, all of them, on this run's final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - verdict
   * - ``own-clock-skew``, all core-clock registers
     - 84.9 ps at SS, 94.2 ps at FF
     - pass
   * - ``own-flat-timing``, func and bist
     - setup +17.0 ps at SS; hold -3.6 ps at SS, +11.2 ps at FF
     - fail at SS
   * - ``own-flat-timing``, shift
     - hold +1.6 ps at SS, +4.7 ps at FF
     - pass
   * - ``own-flat-timing``, capture
     - hold -3.6 ps at SS, +4.7 ps at FF
     - fail at SS
   * - ``own-shift-spacing``
     - 9.851 ns at SS, 9.889 ns at FF
     - pass
   * - ``own-hold-buffers``
     - slice 5.82%, top 7.97%
     - pass
   * - ``own-slvt``
     - slice 0.42%, top 1.01%, overall 0.50%
     - pass
   * - ``own-ir-shift``, ``own-ir-workload``
     - 0.39% in shift; 1.37% at 1.25 times the workload
     - pass
   * - ``own-bist``
     - 9 of 9 runs
     - pass
   * - ``own-macro-power``
     - 2.374 mW a slice, 18.995 mW in all
     - pass
   * - ``own-utilization``
     - slice 54.0%, top 53.7%
     - pass
   * - ``scan-sim-slice-final``, ``scan-sim-top-final``
     - every chain intact (slice 1,702 cycles, top 2,979)
     - pass

The skew buffers brought the own skew check under the limit at both
corners for the first time; the hold path that their route left short is
what the next run's stage mends.
