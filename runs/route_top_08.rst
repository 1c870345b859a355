Both levels from a clean checkout in one make signoff, both SIGNOFF PASS
=======================================================================

This run is ``make -j4 signoff SIGNOFF_RECORD=--record`` on a fresh clone of
commit 0284d22 in an empty build folder, with a copy of the locked limits
beside the clone so that sign-off's lock check applies: synthesis, the
slice's back end on twelve threads and its views, the slice's sign-off run,
the top's placement, scan, tree, routing and fill on twelve threads, the
swap ECO (``flow/back/top_eco.tcl``, input-setup and slew swaps only), the
cell ECO (``flow/back/top_eco_cells.tcl``: skew buffers behind each register
group root and in front of each slice's clock pin, SLVT swaps on short setup
paths, hold and slew buffers, ECO route), the final stage, the top's
sign-off run and every own script. Nothing else ran on the machine
(15 cores). The slice part is recorded in :doc:`route_slice_09`.

An earlier invocation of the same stages (commit 77ee26f, slice at four
threads) in a build folder with copied stage outputs read the same ECO
figures and the same verdicts; its folder was lost with its machine, and
its figures are not used here.

Stage times
-----------

.. code-block:: text

   11:41  make started; synthesis of both levels done 11:42
   11:44  slice placed; 11:48 slice global route; 11:59 slice routed (detailed route 11 min)
   12:00  slice views written; slice sign-off 12:00 to 12:09
   12:04  top placed and stitched; 12:05 tree; 12:07 repaired; 12:13 global route
   12:43  top routed (detailed route 29.8 min, peak 17.7 GB), filled
   12:47  swap ECO done (3.5 min)
   13:25  cell ECO done (38 min, its detailed route 24 min)
   13:27  final stage done; top sign-off 13:27 to 13:54 (drc the longest, 24 min)
   13:56  own workload IR check done; make ended, every target made

2 hours 15 minutes from an empty build folder to both sign-off reports.

The top's back end
------------------

Tree and global route (``4_2_repair``, ``5_1_global_route`` logs):

.. code-block:: text

   stage clock tree repaired: setup WNS 12.8 ps TNS 0.0 ps at SS, hold WNS 15.0 ps at FF (16.2 at SS)
   stage global route repaired: setup WNS 31.3 ps TNS 0.0 ps at SS, hold WNS 14.5 ps at FF (40.2 at SS)
   stage global route repaired: 24736 cells, 3747.3 um2, hold buffers 292.2 um2 (7.8%), SLVT 225 (0.9%)

Detailed route clean after eight passes (11,365, 1,738, 1,241, 56, 3, 1, 1
and 0 violations). The swap ECO found no input-setup path to mend and swapped
one slew driver twice (``wire11268`` to SLVT); ``_26771_/B`` has no faster
flavour and is left to the cell ECO.

The cell ECO, flat on the stitched SPEF:

.. code-block:: text

   stage eco cells round 1: core-clock span 154.3 ps at SS, 148.7 ps at FF, flat
   stage eco cells: delay buffer 23.5 ps at SS, 14.2 ps at FF; predicted span 94.9 ps at SS, 92.7 ps at FF
   stage eco cells: round 1, 4 setup paths short of 10.0 ps, 19 cells faster
   stage eco cells: round 1, 180 hold endpoints under the margin, 1 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: round 1, 472 cells placed, 458 wires taken up
   stage eco cells: round 1, detailed route: 0 violations
   stage eco cells round 2: core-clock span 95.4 ps at SS, 92.3 ps at FF, flat
   stage eco cells: round 2, 2 hold endpoints under the margin, 0 below 0 ps, 0 slew pins, 4 setup paths short of 10.0 ps
   stage eco cells: left short of the hold margin: g_picker[0].u_picker.record[30]_reg/D 1.1 ps
   stage eco cells: left short of the hold margin: g_port[0].u_port.tail_record[8]_reg/D 3.7 ps
   stage eco cells: left short of setup: event_head[9]_reg/D

43 delay buffers (BUFx12, LVT) went behind 22 register group roots (one to
four each); the slices' clock pins took none. The hold step put 180
endpoints' hold buffers (BUFx2, RVT; one to three each) on the top's own
endpoints and, for flat paths that end inside a slice, on the slice's input
pin on the path. No hold fell below zero after the route, so no second edit
round ran. Final stage:

.. code-block:: text

   stage final: setup WNS 7.0 ps TNS 0.0 ps at SS, hold WNS 3.6 ps at FF (5.8 at SS)
   stage final: 25208 cells, 3788.6 um2, hold buffers 323.4 um2 (8.5%), SLVT 245 (1.0%)

and no endpoint below 0 ps and no pin over its slew limit in any of the
per-mode, per-corner check sessions. The final stage's ``clock flat`` lines
(101.3 ps at SS, 82.8 ps at FF) are a bound, the earliest slice pin plus the
view's shortest tree path against the latest pin plus its longest, not a
per-register figure; ``own-clock-skew`` below is the flat figure.

.. image:: route_top_08.png
   :alt: routed top of route_top_08, slices as their abstracts

Sign-off
--------

The slice: ``SIGNOFF PASS txc_slice: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record`` (lock passed), with the
figures of :doc:`route_slice_09`.

The top (``signoff run signoff/txc_top.toml -j 8 --record``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   25 of 25 items passed, 228 s
   PASS  slack        60 of 60 items passed, 230 s
   PASS  clocks       26 of 26 items passed, 525 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  drc          3 of 3 items passed, 1428 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

From the top's report: setup +7.0 ps at SS (func and bist,
``u_merge.g_queue[0].u_queue.read_index[0]_reg`` to ``event_head[9]_reg/D``);
hold at FF +2.3 ps in func and bist and +1.1 ps in shift and capture
(``cpl0_data[43]`` to ``g_picker[0].u_picker.record[30]_reg/D``), +8.5 ps at
SS; worst slew 0.294 ns at SS (limit 0.32); register clock slew 27.8 ps at
TT; IR drop 1.15% on VDD and 1.11% on VSS (limit 1.8%); power 108.58 mW at
TT on the workload; cell area 3788.6 um2; 0 DRC violations in the deck's
judged rules. Sign-off's ``clock_skew_ns`` figure reads 108.3 ps; it is a
figure without a limit, and by sign-off's help it counts only the top's own
registers; the spec's 100 ps over all core-clock registers is judged by
``own-clock-skew`` below. How sign-off forms that figure was not read
further. Both runs renewed their rows of ``runs/signoff.csv``.

Own scripts
-----------

All of them, on this run's final netlists and SPEF (phases three and four of
``make signoff``):

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - verdict
   * - ``own-clock-skew``, all core-clock registers
     - 95.4 ps at SS, 92.3 ps at FF
     - pass
   * - ``own-flat-timing``, func and bist
     - setup +7.0 ps at SS; hold +8.5 ps at SS, +4.2 ps at FF
     - pass
   * - ``own-flat-timing``, shift and capture
     - hold +8.5 ps at SS, +4.2 ps at FF
     - pass
   * - ``own-shift-spacing``
     - 9.839 ns at SS, 9.879 ns at FF
     - pass
   * - ``own-hold-buffers``
     - slice 5.82%, top 8.54%
     - pass
   * - ``own-slvt``
     - slice 0.42%, top 0.97%, overall 0.50%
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

``signoff/pending`` has no open row.

Weaknesses
----------

- Core-clock skew is 4.6 ps inside the limit at SS and 7.7 ps at FF, and
  only through the cell ECO's delay buffers; the tree stage still balances
  at SS alone.
- Hold margins are thin: sign-off's worst is +1.1 ps at FF in shift and
  capture, below the cell ECO's own 4 ps margin on two endpoints; the ECO
  runs its second edit round only when hold is below zero.
- Setup is +7.0 ps at SS on one top path, ``event_head[9]_reg/D``, that the
  SLVT swaps could not bring to the 10 ps aim.
