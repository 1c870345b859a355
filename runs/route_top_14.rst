route_top_14: release 1.1 laid out, both levels signed off
=========================================================

This run is ``make -j4 release RELEASE_RUN=route_top_14`` on a fresh clone of
commit 3b1970c, updated before the cell ECO to 11fc695, which holds the
mend of ac434b8 and documents, with an empty
``HOME`` and the locked limits beside the clone, under sign-off 1.6d. It
finishes the layout of release 1.1 that route_top_13 began.

The clone's build folder started as a copy of route_top_13's, whose stages
have the same inputs: from commit e61ca85 to 3b1970c only the testbench,
the bench's make rules, ``signoff/pending``, documents and
``signoff/txc_top_power.toml`` changed, and the last is written by the run
from the top's grid (the copy's file and the committed one are the same).
The cell ECO stage and everything after it were removed from the copy, and
the sources were dated before the build, so that make took every stage up
to the swap ECO as built and ran the rest. The copied stages were built
from the scripts and inputs of this commit, and the stages that keep a hash
of them found it unchanged. A start from an empty build folder was
stopped after four minutes, in the slice's tree, for this copy.

The cell ECO's second round
---------------------------

The first start stopped in the cell ECO's second round, as route_top_13 had:

.. code-block:: text

   stage eco cells: round 2, 2 setup paths short of 10.0 ps, 12 cells faster
   stage eco cells round2_setup: spef: 0 nets without parasitics, 22 moved
   Error: top_eco_cells.tcl, 883 flat hold in func at slow did not run, see build/flow/txc_top/5_5_eco_cells.round2_setup_flat_func_slow.log
   Warning 1651: build/flow/txc_top/5_5_eco_cells.round2_setup.flat.spef line 1494248, skew_eco_12255 not connected to net skew_eco_net_12252.

The parasitics of a round's setup swaps are the round's SPEF with the
changed nets dropped. In the first round that SPEF predates the skew
buffers, so the nets that they take over get the old net's wire by a list
of moves. The list was never emptied, so the second round, whose SPEF comes
from its own routed database, moved 22 nets' wire a second time. Commit
ac434b8 empties it at the start of each round. A copy of the stage that
began at the second round from route_top_13's first-round database then
read ``0 moved`` and timed the swaps in every mode. ``make signoff``'s next
phase had started the stage again before the run was stopped, and in
route_top_13 the same restart explains why the stop found the first
round's route.

With the restarted stage's timing, the slice's sign-off and the scratch run
of that copy side by side, the machine ran out of memory, and the kernel
killed the slice's sign-off. The slice's sign-off with ``--record`` was run again
by hand once the stage was restarted, and the rest of ``make release``
(both ``--release`` runs and ``make handoff``) by hand after ``make
signoff``, with the same commands.

Timeline
--------

.. code-block:: text

   16:12  make started on the copied build; 16:13 cell ECO
   17:23  cell ECO stopped in round 2 (above); make's next phase began it again
   17:43  make started again on 11fc695; cell ECO from 5_4_eco.odb
   18:18  SIGNOFF PASS txc_slice: 28 passed (run by hand, --record)
   18:34  SIGNOFF PASS txc_slice: 29 passed (--release)
   18:40  cell ECO round 1 routed, 0 violations
   19:35  round 2 routed, 0 violations; 19:42 round 3 clean, stage done
   19:43  top final and GDS
   20:24  SIGNOFF PASS txc_top: 30 passed (make signoff, --record)
   20:31  own scripts done; make signoff exits 1 for the killed slice sign-off alone
   20:34  make handoff HANDOFF_RUN=route_top_14; manifests of 46 files a level, commit 11fc695
   21:03  SIGNOFF PASS txc_top: 31 passed; not applicable: frozen, antenna, rebuilt (--release)

The slice
---------

The slice's stages are route_top_13's and its sign-off figures are the
same: setup +24.6 ps at SS, hold +18.9 ps at FF, IR drop 0.31%. The bench
is that of 3b1970c: mutants 26 of 30 and 19 of 20 in control logic, where
route_top_13's bench of c4a3591 caught 20 of 20. The control survivor (102,
the reset value of the counters' access flag) is answered in Alpamayo-TXC
verification, Mutant survivors.

.. code-block:: text

   SIGNOFF PASS txc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top
-------

The top's stages up to the swap ECO are route_top_13's. The cell ECO ran
three rounds, each route ending with no violation:

.. code-block:: text

   stage eco cells round 1: core-clock span 136.5 ps at SS, 143.1 ps at FF, flat
   stage eco cells: round 1, 56 setup paths short of 10.0 ps, 89 cells faster
   stage eco cells: round 1, 185 hold endpoints under the margin, 0 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: round 1, detailed route: 0 violations
   stage eco cells round 2: core-clock span 84.3 ps at SS, 88.6 ps at FF, flat
   stage eco cells: round 2, 2 setup paths short of 10.0 ps, 12 cells faster
   stage eco cells: round 2, 2 hold endpoints under the margin, 0 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: round 2, detailed route: 0 violations
   stage eco cells round 3: core-clock span 84.3 ps at SS, 87.9 ps at FF, flat
   stage eco cells: round 3, 0 hold endpoints under the margin, 0 below 0 ps, 0 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: 334 cells added
   stage final: setup WNS 7.6 ps TNS 0.0 ps at SS, hold WNS 4.2 ps at FF (17.7 at SS)
   stage final: 25402 cells, 3804.8 um2, hold buffers 359.9 um2 (9.5%), SLVT 258 (1.0%)
   SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The 334 cells are 32 delay buffers behind register group roots and before
the slices and 302 hold buffers at 187 endpoints; 101 cells took their
SLVT flavour for setup.

.. list-table:: Top against route_top_12's
   :header-rows: 1

   * - figure
     - route_top_12
     - route_top_14
   * - sign-off setup at SS, hold at FF
     - +33.8 ps, +4.05 ps
     - +20.3 ps, +4.18 ps
   * - sign-off hold at SS
     - +20.3 ps
     - +19.9 ps
   * - ``clock_skew_ns`` (top's registers), ``port_skew_ns``
     - 99.4 ps, 67.9 ps
     - 68.0 ps, 35.1 ps
   * - clock slew at the registers, TT
     - 26.4 ps
     - 43.1 ps
   * - IR drop (sign-off), power
     - 1.15%, 108.5 mW
     - 1.24%, 115.3 mW
   * - cells placed, cell area
     - 25,369, 3,791.3 um\ :sup:`2`
     - 25,402, 3,804.8 um\ :sup:`2`
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 98.9%

The own scripts of ``make signoff`` all passed:

.. code-block:: text

   FIGURE core_clock_skew_ps_slow 84.3
   FIGURE core_clock_skew_ps_fast 87.9
   FIGURE hold_buffer_area_pct_txc_slice 6.06
   FIGURE hold_buffer_area_pct_txc_top 9.46
   FIGURE slvt_pct 0.91
   FIGURE ir_func_pct_VDD 1.14
   FIGURE ir_func_pct_VSS 1.23
   FIGURE ir_shift_pct_VDD 0.36
   FIGURE ir_shift_pct_VSS 0.37
   FIGURE shift_edge_spacing_ns_slow 9.856
   FIGURE shift_edge_spacing_ns_fast 9.881
   FIGURE macro_mw_rule_slice 2.467
   FIGURE mbist_runs_passed 9
   PASS slice shift: 1790 cycles, 448 shifts in group 0, every chain intact
   PASS top shift: 3331 cycles, 3329 shifts, one slice group a cycle, every chain intact
   FIGURE flat_setup_wns_ps_func_slow 17.0
   FIGURE flat_hold_wns_ps_func_fast 4.2

.. image:: route_top_14.png
   :width: 720
   :alt: routed top of run route_top_14, its eight slices as abstracts

The hand-off's constraints read back equal to sign-off's figures in every
mode and corner of both levels (difference 0.000 ps), and its failing case
found the swapped clock tree paths. As in release 1.0, the top's models
give clock tree paths on ``clk`` whose minimum lies above their maximum
(Alpamayo-TXC integration notes, Clocks).

Hold buffers
------------

The top's hold buffers end at 9.46% of its cell area, against 8.96% in
route_top_12 and the specification's limit of 10%. The tree's repair put
8.4% there, most of it on scan inputs with positive slack under its 15 ps
margin (run hold_margin_01). A 5 ps margin on scan inputs left 3.4% at
placement and is for the top's next layout; it was not routed.
