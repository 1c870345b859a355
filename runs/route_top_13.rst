route_top_13: release 1.1 laid out from a clean checkout, the slice signed off
==============================================================================

This run is ``make -j4 release RELEASE_RUN=route_top_13`` on a fresh clone of
commit e61ca85 in an empty build folder and an empty ``HOME``, with the locked
limits beside the clone, under sign-off 1.6d. It lays out release 1.1: the
register port's handshake that runs through a register reset, and the slice
whose scans gather their rows on the ports that records leave, whose bitmap
keeps the bits of unissued slots set, and which is built at ``SCAN_WIDTH``
128. Later commits change only the testbench, the bench's planted BIST fault,
the models, the unit test and documents, which no flow stage reads; the clone
was updated to commit c4a3591 before the slice's second sign-off run.

Two earlier starts of the same change were stopped and are not counted. The
first, with the gather's first form and ``SCAN_WIDTH`` 256, placed the slice
in an outline widened by its 2,483 um\ :sup:`2` of cells to 85.5 um, which
the locked outline does not allow (sign-off's goals: die area 8,398 against
at most 7,860 um\ :sup:`2`), and its top strip to 779 um. The floorplan now
states the outline fixed at RTL freeze, 185 placement pitches, and the slice
is built at ``SCAN_WIDTH`` 128, which brings its cells back to 2,208 um\
:sup:`2` with scan, 54.3% of that outline.

Timeline
--------

.. code-block:: text

   05:03  make started; 05:04 slice synthesized (18,721 cells); 05:07 placed
   05:12  slice global route; 05:25 routed, 0 violations; final
   05:31  top placed; 05:36 tree repaired; 06:03 global route; 06:47 routed
   06:52  swap ECO done; cell ECO round 1 started
   07:19  slice sign-off again on commit c4a3591: SIGNOFF PASS, 28 checks

The slice
---------

.. code-block:: text

   stage clock tree repaired: setup WNS 13.8 ps TNS 0.0 ps at SS, hold WNS 15.0 ps at FF (27.1 at SS)
   stage global route repaired: setup WNS 7.6 ps TNS 0.0 ps at SS, hold WNS 24.1 ps at FF (49.9 at SS)
   stage global route repaired: 21482 cells, 2492.2 um2, hold buffers 151.1 um2 (6.1%), SLVT 191 (0.9%)
   stage detail route: 0 violations
   stage final: setup WNS 24.6 ps TNS 0.0 ps at SS, hold WNS 18.9 ps at FF (47.0 at SS)
   clock registers slow: 1533 pins, insertion 199.0 to 264.8 ps, mean 220.5 ps, skew 65.8 ps
   SIGNOFF PASS txc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Slice against route_top_12's
   :header-rows: 1

   * - figure
     - route_top_12
     - route_top_13
   * - cells at synthesis
     - 18,907 (``SCAN_WIDTH`` 256)
     - 18,721 (``SCAN_WIDTH`` 128)
   * - cells placed, area
     - 20,670, 2,375.1 um\ :sup:`2`
     - 21,482, 2,492.2 um\ :sup:`2`
   * - sign-off setup at SS, hold at FF
     - +15.4 ps, +15.9 ps
     - +24.6 ps, +18.9 ps
   * - IR drop (sign-off)
     - 0.47%
     - 0.31%
   * - register clock slew at TT
     - 17.4 ps
     - 17.6 ps
   * - mutants, control mutants
     - 27 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.4%, 99.4%
     - 99.5%, 99.0%

The slice's first sign-off in this run, on e61ca85's bench, failed only its
mutants check (23 of 30); the bench of c4a3591 catches 26.

.. image:: route_top_13_slice.png
   :width: 360
   :alt: routed slice of run route_top_13

The top
-------

.. code-block:: text

   stage clock tree repaired: setup WNS 6.7 ps TNS 0.0 ps at SS, hold WNS 14.9 ps at FF (18.2 at SS)
   stage global route: setup WNS -420.9 ps TNS -13099.7 ps at SS, hold WNS -30.3 ps at FF (-16.4 at SS)
   stage global route repaired: setup WNS 2.5 ps TNS 0.0 ps at SS, hold WNS 11.8 ps at FF (23.5 at SS)
   stage global route repaired: 25068 cells, 3775.3 um2, hold buffers 337.9 um2 (9.0%), SLVT 157 (0.6%)
   stage detail route: 0 violations
   stage eco after: setup WNS 23.5 ps TNS 0.0 ps at SS, hold WNS 1.8 ps at FF (22.6 at SS)
   stage eco cells round 1: core-clock span 136.5 ps at SS, 143.1 ps at FF, flat
   stage eco cells: round 1, 185 hold endpoints under the margin, 0 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: round 1, 332 cells placed, 126 changed wires taken up
   stage eco cells: round 1, detailed route: 0 violations
   stage eco cells round 2: core-clock span 84.3 ps at SS, 88.6 ps at FF, flat
   stage eco cells: round 2, 2 hold endpoints under the margin, 0 below 0 ps, 0 slew pins, 2 setup paths short of 10.0 ps

The top's strip is 734.4 um long, one pitch shorter than at RTL freeze,
since the mid region's width follows the top's cell area at synthesis; its
die area stays within the locked goal. Its global route needed extra
iterations to remove overflow and read setup -420.9 ps before its repair,
against route_top_12's +39.3 ps after it; the repair brought it to +2.5 ps.
Hold buffers took 9.0% of the top's cell area before the cell ECO, against
8.96% at the end of route_top_12, so the ECO's hold buffers bring the top
close to its limit of 10%.

The global route's log, read after the run: its final congestion report
shows no overflow and 16.0% of the derated tracks in use (M2 30.4%, M4
28.6%). The -420.9 ps is the timing on the global route's wires before
the repair stage; that stage first buffered 280 long nets for slew,
capacitance and fanout (458 buffers), after which setup read -101.9 ps at
245 endpoints, the worst at a slice picker's record register, and sizing
brought it to +45.3 ps. Hold then read -30.3 ps at 405 endpoints, the worst
at an input port's tail-record register, and the repair inserted 431 hold buffers.
Hold buffers were 8.4% of the top's cell area before that repair. Why the
input ports' paths need so many was not analysed.

The cell ECO's first round placed 32 delay buffers behind the register group
roots and before the slices, 185 hold buffers and 89 faster cells, and routed
the whole top from its guides with no violation, in 58 minutes. The run was
stopped at the end of the session, so that its state could be committed.

Read again in route_top_14, which met the same error: the second round did
not reach its route. Its flat timing of the setup swaps stopped at 07:58
(``flat hold in func at slow did not run``), since the round's parasitics
got round 1's moves of the skew buffers' wires again. The stage failed, and
``make signoff``'s next phase began it again from ``5_4_eco.odb`` (its
``round1.v`` was written anew a minute later), so the state at the stop was the
first round's detailed route of that second start.

Not run: the rest of the cell ECO, the
top's final stage and GDS, the top's sign-off, both ``--release`` runs, the
own scripts of ``make signoff`` and the hand-off. ``runs/signoff.csv`` holds
the slice's figures of this run's second sign-off and the top's of
route_top_12. ``signoff/txc_top_power.toml`` was written by ``make
power-sources-top`` from this run's top grid.
