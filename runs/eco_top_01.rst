eco_top_01: the register-reset ECO on route_top_12's top
=========================================================

The release 1.1 change (``eco/register_reset.patch``) was made as an ECO of
route_top_12's final top database, in that run's build, with the scripts of
``flow/eco`` run by hand from the repository's root at commits 68f72a1 to
the commit that carries this record. This is a development run, not ``make
eco``: its stages were the ones that ``mk/eco.mk`` runs, with the same
inputs, but the build folder's ECO outputs were copied in from the
development folder.

Plan
----

The patched top synthesized with 1.0's script has 17,262 cells against
17,613 for 1.0, and 4,540 flip-flops against 4,537. Synthesis restructured
much of the top: compared by structure, 2,107 endpoints differed and their
cones held 11,362 gates. Compared by function, on 8,192 random words through
the gates of both netlists, ``flow/eco/cones.py`` found the change where it
is:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - changed endpoints (D pins and new clock pins)
     - 75, all in the register port, ``held_*``, ``reg_ack``, ``reg_rdata``
       and ``request_level``
   * - gates in their cones
     - 224
   * - registers added
     - 5: ``u_register_port.link[0..2]_reg``,
       ``u_register_port.u_ready_sync.stage1_reg``,
       ``u_register_port.ready_sync_reg``
   * - registers removed
     - 2: ``u_register_port.state[3]_reg`` and ``state[4]_reg``
   * - gates swept after the edit
     - 176 (35 BUFx2, 32 NAND2x1, 31 NOR2x1, 29 OA211x2, 29 AO21x1 and 20
       others)
   * - nets whose pins changed
     - 397, and 178 nets left empty

A first version of the patch dropped the core's busy level from the front
end. The core's state machine was then encoded differently by synthesis,
with three new registers in ``u_register_block``, so the patch keeps the
busy level in the start condition and the core side is unchanged.

The five new scan flip-flops stand in front of
``u_register_port.ack_sync_reg`` in its chain, in the plan's order, which puts
each synchronizer's first stage before its second. Placement moved only the
229 new cells (largest move 49.6 um, average 0.2 um).

Route
-----

.. list-table::
   :header-rows: 1

   * - attempt
     - how
     - result
   * - 1
     - incremental global route of the changed nets, then detailed route
       with every other wire kept
     - 13,460 violations after the first pass and 4,598 after the second; the
       third stopped on ``u_update_stream.g_entry[2].update[19]_reg/D``
       without access point (DRT-1231), a pin of a net that the edit did not
       touch
   * - 2
     - the same global route, then every wire taken up and the top routed
       from the guides, as 1.0's cell ECO does
     - 19,216, 6,057, 5,118, 3,442, 3,119, 3,048 and 2,969 violations after
       seven passes, stopped. The incremental global route had grown the
       guides from 618,155 to 687,450 um (263,365 to 291,406 guides), and
       the first pass's wire was 359,540 um against 321,543 um for 1.0's
       cell ECO.
   * - 3
     - every wire taken up, then global and detailed route of the whole
       top as the route stage does them
     - 12,862 violations after the first pass, 1,838 after the second, 1
       after the last: an M4 spacing marker between ``net5054`` and
       ``u_slice_3``'s edge at (258.28, 45.17) um. Routing that net again
       twice left the same marker. The database with that one marker went
       on to the final stage.

The global route of attempt 3 gives 468,052 um of wire against 370,363 um
in 1.0's route stage on the database before the tree's repair, and the same
layer settings. The cause of that difference was not found.

Timing after the route
----------------------

The final stage of release 1.0 (``flow/back/top_final.tcl``) wrote the
views of the routed database and timed each mode at each corner as sign-off
does. The hold round (``flow/eco/eco_hold.tcl``) was not run, since the
route had broken timing far beyond what hold buffers mend:

.. list-table::
   :header-rows: 1

   * - figure
     - route_top_12 (1.0)
     - eco_top_01
   * - setup, func at SS
     - +33.8 ps
     - -1,671.4 ps, 256 endpoints
   * - hold, every mode at FF
     - +4.05 ps
     - -140.8 ps, 305 endpoints
   * - pins over their slew limit, SS / FF
     - 0 / 0
     - 756 / 560
   * - slices' clock pins, spread at SS
     - 20.7 ps (after global route)
     - 216.6 ps
   * - core-clock skew, flat, SS / FF
     - 86.1 / 83.5 ps
     - 305.5 / 266.0 ps (the stage's own report)
   * - cells, cell area
     - 25,369, 3,791.3 um2
     - 25,420, 3,795.0 um2
   * - hold buffers
     - 8.96% of cell area
     - 9.0%

A global route of the whole top does not follow the clock trunks that 1.0's
tree and cell ECO balanced, and the slices' clock pins spread by 217 ps. The
route of the changed nets alone is therefore what the ECO needs, and neither
attempt 1 nor attempt 2 converged.

Sign-off and own checks on the result
-------------------------------------

``signoff run signoff/txc_top_eco.toml --only
lock,design,equiv,structure,crossings,frozen,goals,placement`` on the
final files:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - PASS, 6 of 6: the ECO netlist against the patched RTL's synthesis,
       with ``scan_en`` and ``test_mode`` at 0
   * - frozen
     - PASS, 6 of 6: placement, pins, pin order, outline and clock tree kept
       but for the 178 removed and 7 added or removed registers under
       ``except``
   * - structure, placement, lock, design
     - PASS
   * - crossings
     - FAIL at first: the acknowledge and busy synchronizer is now cleared by
       the synchronized memory-ready level, which needs ``gated_by``. With it
       added, PASS 11 of 11 (``--only crossings``)
   * - goals
     - ``cells_moved`` 0, ``cells_added`` 229, ``cells_removed`` 178,
       ``cells_resized`` 0 within their bounds; ``nets_rerouted`` 20,989
       against at most 450, FAIL

The timing, layout and deck groups were not run on it, since its timing
fails at the final stage's own checks. Run on the ECO netlist by hand:

- shift simulation through every chain (``scripts/scan_shift_sim.tcl``,
  chain 17 now 1,141 flip-flops): PASS, 2,979 cycles, every chain intact;
- ``make reset-x-sim-phases RESET_NETLIST=build/eco/txc_top/6_final.v``:
  PASS at all eight ``reg_clk`` phases, 22 s.

One slip during the run: a ``make eco-scan-sim`` in a working folder whose
``build/flow`` links to route_top_12's build judged the top's floorplan stages
out of date by their files' dates and ran ``floorplan_top``, ``scan``,
``macros_top`` and ``pdn_top`` again into that build before it was stopped.
Those stages are deterministic at their pinned thread counts and no later
stage was rebuilt, but their databases there are no longer the ones that
route_top_12 wrote.

What is open
------------

The route of the changed nets. Attempt 1 kept every other wire and failed
on pin access; the 1.0 notes on ECOs suggest taking up the wires of the nets
that DRT-1231 names and routing again, which was not tried for lack of time.
Attempt 2's incremental global route grew the guides by 69,000 um, whose
cause was not found. The hold round, the ECO's sign-off with ``--release``
and ``make release`` as one command were not run.


.. image:: eco_top_01.png
   :width: 720
   :alt: the ECO'd top of eco_top_01 after its full route
