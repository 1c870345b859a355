route_top_12: make signoff from a clean checkout of 01ab31b, both levels SIGNOFF PASS with the cell ECO
========================================================================================================

This run is ``make -j4 signoff SIGNOFF_RECORD=--record`` on a fresh clone of
commit 01ab31b in an empty build folder and an empty ``HOME``, with the
locked limits beside the clone, under sign-off 1.6d. It is the release run:
the README's targets table, the run table's row and the hand-off views come
from it.

Against route_top_11 (commit b7e9508) it changes only the cell ECO's route
(``flow/back/top_eco_cells.tcl``). Once the cells of a round are placed and
the changed nets have new guides from the incremental global route, the
stage takes up the wire of every other signal net too and routes the whole
top in detail from the guides, so that the router computes pin access for
every pin. In route_top_11 the incremental detailed route stopped on a pin
without access point (DRT-1231) and ended with 818 violations; the router
computes pin access only where it has to route, and a routed neighbour that
it rips up later can find its pin without one. The take-up of the 255
scan-enable nets and the retry of violating nets are gone with it.

A first start of this run on another machine stopped when that machine was
replaced, before the top's route; this run started again from an empty
build folder. An earlier start of the same commit had its top route
killed for want of memory, with two top routes and the slice's release
sign-off at once; it was stopped and is not counted.

Timeline
--------

.. code-block:: text

   06:03  make started; 06:05 slice placed; 06:13 routed; 06:14 final
   06:20  SIGNOFF PASS txc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   06:16  top placed; 06:17 tree; 06:18 repaired; 06:20 global route; 06:41 routed (21 min); 06:44 swap ECO
   06:44  cell ECO: round 1 routed 07:11, round 2 07:42, round 3 08:10, stage done 08:13
   08:14  top final; 08:30 SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   08:32  own scripts done, make exit 0 (2 h 29 min)

The slice
---------

.. code-block:: text

   stage global route repaired: setup WNS 25.9 ps TNS 0.0 ps at SS, hold WNS 24.9 ps at FF (52.3 at SS)
   stage global route repaired: 20670 cells, 2375.1 um2, hold buffers 135.3 um2 (5.7%), SLVT 100 (0.5%)

The slice's inputs are route_top_11's, and its figures are the same:
sign-off's setup +15.4 ps at SS, hold +15.9 ps at FF and +52.2 ps at SS,
IR 0.47%, register clock slew 17.4 ps, mutants 27 of 30 and 19 of 20 in
control logic, coverage 99.4% of lines and 99.4% of branches. A second
sign-off run of the same slice with ``--release`` and its own ``--out``,
beside the top's route, read ``SIGNOFF PASS txc_slice: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``.

The top up to its cell ECO
--------------------------

.. code-block:: text

   stage clock tree repaired: setup WNS 5.0 ps TNS 0.0 ps at SS, hold WNS 15.0 ps at FF (23.5 at SS)
   stage global route repaired: setup WNS 39.3 ps TNS 0.0 ps at SS, hold WNS 15.0 ps at FF (28.1 at SS)
   stage detail route: 0 violations
   stage eco after: setup WNS 44.4 ps TNS 0.0 ps at SS, hold WNS -12.7 ps at FF (26.0 at SS)

These lines, and the port reference offsets (4.8 and 5.1 ps at the tree,
3.6 and 3.9 ps at the swap ECO), are route_top_11's, since the stages up to
the swap ECO have the same inputs. The tree and global-route skew was not
measured again in this run; route_top_11 measured 73.1 / 70.1 ps (SS / FF)
at the tree on estimated wires and 91.4 / 103.6 ps after the global route.

The cell ECO
------------

Core-clock span over the top's and the slices' core-clock registers, flat on
the stitched SPEF, as the stage measures it at the start of each round:

.. list-table::
   :header-rows: 1

   * - round
     - span SS / FF (ps)
     - skew buffers
     - hold endpoints under the margin
     - cells placed
     - wires taken up (changed + further)
     - detailed route
   * - 1
     - 125.6 / 129.6 (predicted after the buffers: 84.2 / 83.0)
     - 16
     - 153
     - 307
     - 157 + 25,673
     - 11,619 violations after the first pass, 0 after the eighth; round ended 07:11
   * - 2
     - 86.9 / 83.3
     - 0
     - 15 (one below 0 ps, flat)
     - 15
     - 10 + 26,052
     - 11,694 after the first pass, 0 after the seventh; round ended 07:42
   * - 3
     - 85.4 / 82.4
     - 0
     - 5
     - 5
     - 3 + 26,126
     - 11,904 after the first pass, 0 after the eighth; round ended 08:10
   * - check
     - 86.1 / 83.5
     - -
     - 0
     - -
     - -
     - -

The 16 delay buffers (``BUFx12_ASAP7_75t_L``, 23.5 ps at SS and 14.2 ps at
FF each) went three behind the mid region's flop root, four behind its gate
root and one behind each of nine south-corridor group roots; none went in
front of a slice's clock pin. Route_top_10 had needed 61 for the tree of
route_top_09. The ECO added 311 hold buffers in all (291, 15 and 5). The
margins are 4 ps at FF and 8 ps at SS, counted 1 ps over. The stage took 89
minutes.

.. code-block:: text

   stage final: setup WNS 38.1 ps TNS 0.0 ps at SS, hold WNS 4.1 ps at FF (20.3 at SS)
   stage final: 25369 cells, 3791.3 um2, hold buffers 339.9 um2 (9.0%), SLVT 182 (0.7%)

Each of the 24 final checks (four modes, two corners, setup, hold and slew)
found no endpoint below 0 ps and no pin over its slew limit.

Sign-off of the top
-------------------

``SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna,
rebuilt, record``. ``--record`` renewed both levels' rows of
``runs/signoff.csv``. A second sign-off run of the top with ``--release``
and its own ``--out``, on the same build and clone after ``make signoff``
ended, beside ``make handoff``, read ``SIGNOFF PASS txc_top: 31 passed; not
applicable: frozen, antenna, rebuilt`` at 09:10, with the same figures.
Once the release commit e8c96da was made, the clone was updated to it
(runs/signoff.csv as the run had renewed it, nothing else uncommitted) and
both ``--release`` runs were made again on the same build, each with an
``--out`` of its own: slice ``SIGNOFF PASS: 29 passed`` at 09:54, top
``SIGNOFF PASS: 31 passed`` at 10:07.

.. list-table:: Top, sign-off's figures
   :header-rows: 1

   * - figure
     - route_top_12
     - route_top_10
   * - setup, func and bist at SS
     - +33.8 ps
     - +44.6 ps
   * - hold at FF, every mode
     - +4.05 ps
     - +4.0 ps (3.997)
   * - hold at SS / TT
     - +20.3 / +13.0 ps
     - +21.9 ps at SS
   * - setup, shift and capture at SS
     - +1,116.5 ps
     -
   * - ``clock_skew_ns`` (top's registers, no limit)
     - 99.4 ps
     - 130.8 ps
   * - ``port_skew_ns``
     - 67.9 ps
     - 94.0 ps
   * - register clock slew
     - 26.4 ps
     - 27.8 ps
   * - IR drop
     - 1.15%
     - 1.15%
   * - power
     - 108.5 mW
     - 108.7 mW
   * - cells placed, cell area
     - 25,369, 3,791.3 um2
     - 3,799.8 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%

Notes of the sign-off run that bear on the result: the equivalence check
compared with ``scan_en`` and ``test_mode`` at 0 and rests 4 of its 14,642
compare points (``tail_record[34]`` of the four ports) on 20,000 random
cycles rather than a proof; the DRC deck ran on 178 of the die's 888
windows; the four mutant survivors are those of ``doc/verification.rst``.

The own scripts
---------------

.. code-block:: text

   PASS core clock skew 86.1 ps at slow, within 100 ps
   PASS core clock skew 83.5 ps at fast, within 100 ps
   FIGURE flat_setup_wns_ps_func_slow 15.4      FIGURE flat_hold_wns_ps_func_fast 4.1
   FIGURE flat_hold_wns_ps_shift_fast 5.9       FIGURE flat_hold_wns_ps_func_slow 10.3
   PASS shift edges of consecutive groups at least 9.852 ns apart at slow (9.886 ns at fast)
   PASS SLVT within 28% of cells at each level and overall (slice 0.48%, top 0.72%, overall 0.51%)
   PASS hold buffers under 10% of cell area at each level (slice 5.70%, top 8.96%)
   PASS txc_slice starts at 54.0%, txc_top at 53.7%, within 3 points of 54%
   PASS static IR drop at shift within 3% on both rails (0.38% VDD, 0.39% VSS)
   VDD at 1.25 times the workload's power: slice 0.46%, top 0.83%, together 1.28% of 0.7 V
   VSS at 1.25 times the workload's power: slice 0.58%, top 0.79%, together 1.38% of 0.7 V
   PASS memory power by the rate rule: 2.374 mW a slice with leakage, 18.995 mW in 8 slices
   PASS memory BIST on the slice netlist: the clean run and 8 planted faults, one in each slice
   PASS slice shift: 1702 cycles, 426 shifts in group 0, every chain intact
   PASS top shift: 2979 cycles, 2977 shifts, one slice group a cycle, every chain intact

The flat worst setup path lies inside a slice. The top's hold-buffer share,
8.96% of its cell area, is the closest figure to its limit (under 10%).

.. image:: route_top_12.png
   :alt: routed top of route_top_12, eight slices as abstracts

What is left open
-----------------

- Core-clock skew is met only through the cell ECO's 16 delay buffers; the
  tree leaves 125.6 / 129.6 ps after the detailed route
  (:doc:`cts_top_01`).
- ``flow/back/top_eco_cells.tcl`` keeps 891 lines and 26 procedures; it was
  not reduced.
- The repair sessions before the cell ECO keep both corners loaded, and
  their port reference register lies 3.1 to 5.1 ps from each corner's mean.
