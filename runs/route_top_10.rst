route_top_10: cell ECO to an 85 ps skew target, with a second round for every endpoint short of the hold margin
================================================================================================================

This run changes only ``flow/back/top_eco_cells.tcl`` against route_top_09:

- the skew target of the delay-buffer choice is 85 ps in place of 95 ps.
  On route_top_09's flat arrivals (span 154.3 ps at SS, 148.7 ps at FF) the
  stage's own choice procedure, run by hand in tclsh on the logged group
  ranges, predicted 94.9/92.6 ps for 95 ps (43 buffers), 90.0/89.1 for 90
  (53), 87.5/87.6 for 88 (59), 81.9/83.4 for 85 (61) and 79.2/79.0 for 80
  (65); 85 ps was taken as the lowest target with a prediction well under
  the limit and few added buffers;
- a second edit round with its route follows whenever the first round's
  route leaves any endpoint short of the hold margin (4 ps at FF, 8 ps at SS)
  or a pin over its slew limit, not only hold below zero. route_top_08 and
  route_top_09 stopped after one round with 1.1 and 3.7 ps left.

It ran in a copy of route_top_09's build folder (every file's time set
alike, so that make judged the stages by their hashes): the cell ECO's hash
changed, so the cell ECO, the final stage, the top's sign-off and the own
scripts ran again; placement, tree, routing and the swap ECO are
route_top_09's, unchanged. A first attempt at this ECO, beside route_top_09,
was killed for want of memory (see :doc:`route_top_09`); this one ran with
nothing beside it but one ``.ci/run`` of commit a7fa212 during its first
detailed route.

The cell ECO
------------

.. code-block:: text

   stage eco cells round 1: core-clock span 154.3 ps at SS, 148.7 ps at FF, flat
   stage eco cells: delay buffer 23.5 ps at SS, 14.2 ps at FF; predicted span 81.9 ps at SS, 83.5 ps at FF
   stage eco cells: round 1, 8 setup paths short of 10.0 ps, 31 cells faster
   stage eco cells: round 1, 197 hold endpoints under the margin, 1 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: round 1, 585 cells placed, 481 wires taken up
   stage eco cells: round 1, detailed route: 0 violations
   stage eco cells round 2: core-clock span 81.9 ps at SS, 83.1 ps at FF, flat
   stage eco cells: round 2, 1 hold endpoints under the margin, 0 below 0 ps, 0 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: round 2, 1 cells placed, 256 wires taken up
   stage eco cells: round 2, detailed route: 0 violations
   stage eco cells round 3: core-clock span 82.2 ps at SS, 83.2 ps at FF, flat
   stage eco cells: round 3, 1 hold endpoints under the margin, 0 below 0 ps, 0 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: left short of the hold margin: g_port[0].u_port.tail_record[24]_reg/D 4.0 ps
   stage eco cells: 586 cells added

61 delay buffers (BUFx12, LVT): 57 behind 24 register group roots (one to
four each) and one in front of each of four slices' clock pins
(``trunk_slices_0_0_0``, ``0_0_1``, ``1_1_0``, ``1_1_1``). The second
round's one hold buffer went to ``g_port[0].u_port.tail_record[31]_reg/D``
(2.5 ps at FF in capture); the one endpoint it reports short of the margin
after its route is at 4.0 ps, rounded (sign-off: 3.997 ps). The 256 wires
taken up in round 2 are more than the one edited net; the count comes from
the stage's ``take_up`` and was not traced further. The stage took 79
minutes (20:13 to 21:32), two detailed routes among them. Final stage:

.. code-block:: text

   stage final: setup WNS 44.6 ps TNS 0.0 ps at SS, hold WNS 5.1 ps at FF (20.0 at SS)
   stage final: 25322 cells, 3799.8 um2, hold buffers 330.4 um2 (8.7%), SLVT 257 (1.0%)

Setup at SS rose from +7.0 ps (route_top_09) to +44.6 ps in the top-alone
sessions. The ECO round 1 found eight setup paths short of 10 ps after the
skew buffers (four in route_top_09) and gave 31 of their cells the SLVT
flavour (19 there); why the final figure came out higher was not traced
path by path.

.. image:: route_top_10.png
   :alt: routed top of route_top_10, slices as their abstracts

Sign-off
--------

The top (``signoff run signoff/txc_top.toml -j 8 --record``, sign-off
1.6d)::

   SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

A first run without ``--record`` read SIGNOFF FAIL on ``record`` alone
(``setup_slack_ns: 0.044614, recorded as 0.006979``), as the recorded
figures were route_top_09's; the run with ``--record`` renewed the top's rows
of ``runs/signoff.csv`` (setup and hold slack, cell area, power, wire length).
The slice is route_top_09's, unchanged (SIGNOFF PASS, 27 checks).

From the top's report: setup +44.6 ps at SS (func and bist); hold at FF
+4.0 ps in func and bist and +4.2 ps in shift and capture, at SS +23.2 ps
(func) and +21.9 ps (shift); register clock slew 27.8 ps at TT; IR drop
1.15%; power 108.68 mW; 25,322 cells, 3,799.8 um2; 0 DRC violations in the
judged rules. Sign-off's ``clock_skew_ns`` figure, over the top's own
registers alone and without a limit, rose from 108.3 ps to 130.8 ps, and
``port_skew_ns`` from 76.5 to 94.0 ps: the skew buffers spread the top's
groups so as to meet the slices' later registers. The specification's
core-clock skew over all registers is the own check below.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - verdict
   * - ``own-clock-skew``, all core-clock registers
     - 82.2 ps at SS, 83.2 ps at FF
     - pass
   * - ``own-flat-timing``, func and bist
     - setup +17.0 ps at SS (a path inside a slice); hold +22.1 ps at SS, +5.1 ps at FF
     - pass
   * - ``own-flat-timing``, shift and capture
     - hold +23.3 and +22.0 ps at SS, +5.2 and +5.1 ps at FF
     - pass
   * - ``own-shift-spacing``
     - 9.856 ns at SS, 9.888 ns at FF
     - pass
   * - ``own-hold-buffers``
     - slice 5.82%, top 8.69%
     - pass
   * - ``own-slvt``
     - slice 0.42%, top 1.01%, overall 0.50%
     - pass
   * - ``own-ir-shift``, ``own-ir-workload``
     - 0.38% and 0.39% in shift; 1.25% and 1.37% at 1.25 times the workload
     - pass
   * - ``own-utilization``, ``own-macro-power``, ``own-bist``
     - 54.0% and 53.7%; 2.374 mW a slice; clean run and eight planted faults
     - pass
   * - ``scan-sim-slice-final``, ``scan-sim-top-final``
     - 1,702 and 2,979 cycles, every chain intact
     - pass

Left open
---------

- The skew limit is met through the cell ECO; the tree stage still balances
  at SS alone (route_top_08's weakness stands).
- One endpoint, ``g_port[0].u_port.tail_record[24]_reg/D``, ends at 4.0 ps of
  hold at FF, at the stage's margin; the third round only reports.
- This run is not one make from a clean checkout: its stages before the cell
  ECO are route_top_09's, taken over by their hashes.
