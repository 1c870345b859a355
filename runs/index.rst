Runs
====

Each row is one run of the flow, to the stage named. Timing is taken with
ideal clocks and estimated wires: setup at the slow corner (SS, 0.63 V,
100 C), hold at the fast corner. Overflow is that of a trial global route of
the placed design, DRC counts the violations of ``check_placement``, and area
is that of the placed cells and macros, slices included at the top. A dash
marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`place_slice_01`
     - slice placed
     - +16.3
     - 0
     - -0.4
     - 0
     - 0
     - 4,180
   * - place_slice_02
     - slice placed
     - +8.5
     - 0
     - +0.2
     - 0
     - 0
     - 4,183
   * - place_slice_03
     - slice placed
     - +73.4
     - 0
     - -0.1
     - 0
     - 0
     - 4,149
   * - :doc:`place_slice_04`
     - slice placed
     - +80.6
     - 0
     - 0.0
     - 0
     - 0
     - 4,118
   * - :doc:`place_slice_05`
     - slice placed
     - +23.8
     - 0
     - -0.2
     - 0
     - 0
     - 4,192
   * - :doc:`place_slice_06`
     - slice placed
     - +106.2
     - 0
     - -0.5
     - 0
     - 0
     - 4,170
   * - :doc:`place_slice_07`
     - slice placed
     - +26.3
     - 0
     - -0.4
     - 0
     - 0
     - 4,177
   * - :doc:`place_top_01` (01)
     - top floorplan, stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`place_top_01` (02)
     - top repair, stopped
     - -2,570
     - -1,352,589
     - -
     - -
     - 16
     - -
   * - :doc:`place_top_01` (03)
     - top global placement
     - -228
     - -144,636
     - -
     - -
     - -
     - -
   * - :doc:`place_top_01` (04)
     - top detailed placement, stopped
     - +77.0
     - 0
     - -
     - -
     - end caps in channels
     - -
   * - :doc:`place_top_05`
     - top placed
     - +71.1
     - 0
     - +0.9
     - 0
     - 0
     - 66,002
   * - :doc:`place_top_06`
     - top placed
     - +53.8
     - 0
     - +1.1
     - 0
     - 0
     - 66,020
   * - :doc:`route_slice_01`
     - slice clock tree, propagated clocks, before repair
     - +56.9
     - 0
     - -23.7
     - -
     - 0
     - -
   * - :doc:`route_slice_02`
     - slice global route; detailed route stopped in pin access
     - +25.7
     - 0
     - +15.3
     - 0
     - DRT-0073
     - 4,230
   * - :doc:`route_slice_03`
     - slice GDS on a trial floorplan, extracted
     - +18.3
     - 0
     - +10.8
     - 0
     - 0
     - 4,239
   * - :doc:`route_slice_04`
     - slice GDS on a trial floorplan, fanout at most 24, extracted
     - +15.1
     - 0
     - +11.6
     - 0
     - 0
     - 4,278
   * - :doc:`route_slice_05`
     - slice GDS, repository floorplan, sign-off run
     - +17.1
     - 0
     - +4.8
     - 0
     - 0
     - 4,241
   * - :doc:`route_slice_06`
     - slice GDS, scan-port buffers, 25 ps hold margin, sign-off run
     - +15.8
     - 0
     - +17.0
     - 0
     - 0
     - 4,315
   * - :doc:`route_slice_07`
     - slice GDS, M5 supply pairs at 2.7 um, sign-off run
     - +18.9
     - 0
     - +14.1
     - 0
     - 0
     - 4,328
   * - :doc:`route_top_01`
     - top GDS, hand-built tree, sign-off run
     - -40.5
     - -281.7
     - -11.6
     - 0
     - 0
     - 66,465
   * - :doc:`route_slice_08`
     - slice GDS, tree repeaters every 20 um, SIGNOFF PASS
     - +17.0
     - 0
     - +17.3
     - 0
     - 0
     - 4,344
   * - :doc:`route_top_02`
     - top GDS, gate trees, threshold-swap ECO, SIGNOFF PASS
     - +11.9
     - 0
     - +2.6
     - 0
     - 0
     - 66,640
   * - :doc:`route_top_03`
     - top GDS, committed flow from the tree on, SIGNOFF PASS
     - +14.5
     - 0
     - +2.9
     - 0
     - 0
     - 66,642
   * - :doc:`route_top_04`
     - both levels from a clean checkout by make signoff; top SIGNOFF FAIL (hold -4.7 ps, one slew pin, record)
     - +26.5
     - 0
     - +9.9
     - 0
     - 0
     - 66,565
   * - :doc:`route_top_05`
     - cell ECO on route_top_04 (183 hold buffers, one slew buffer, ECO route); top SIGNOFF PASS
     - +27.1
     - 0
     - +1.6
     - 0
     - 0
     - 66,578
   * - :doc:`route_top_06`
     - cell ECO on route_top_04 with two skew buffers (own skew check 94.2 ps at FF); top SIGNOFF FAIL, hold -3.6 ps at SS
     - +23.1
     - 0
     - -3.6 (SS)
     - 0
     - 0
     - 66,572
   * - :doc:`route_top_07`
     - the corrected cell ECO with the skew buffers; top SIGNOFF PASS, own skew check 93.9 ps at FF
     - +22.5
     - 0
     - +4.7
     - 0
     - 0
     - 66,567
   * - :doc:`route_slice_09`
     - slice GDS, back end on twelve threads (part of route_top_08), SIGNOFF PASS
     - +17.0
     - 0
     - +17.3
     - 0
     - 0
     - 4,344
   * - :doc:`route_top_08`
     - both levels from a clean checkout by make signoff, skew buffers behind group roots; both SIGNOFF PASS, own skew check 95.4 ps at SS
     - +7.0
     - 0
     - +1.1
     - 0
     - 0
     - 66,606
   * - :doc:`route_top_09`
     - route_top_08 repeated from a clean checkout under sign-off 1.6d; every figure the same, both SIGNOFF PASS
     - +7.0
     - 0
     - +1.1
     - 0
     - 0
     - 66,606
   * - :doc:`route_top_10`
     - cell ECO to an 85 ps skew target and a second round below the hold margin, on route_top_09's routed top; SIGNOFF PASS, own skew 82.2 ps at SS, 83.2 at FF
     - +44.6
     - 0
     - +4.0
     - 0
     - 0
     - 66,617
   * - :doc:`cts_top_01`
     - five tree and global-route attempts at the skew target on route_top_09's top (t1 to t4) and this session's (t5); global route only, 91 to 164 ps flat at SS
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`route_top_11`
     - make signoff from a clean checkout of b7e9508, constraints read after the parasitics at every stage; slice SIGNOFF PASS (also with --release); top stopped in the cell ECO's route with 818 violations; figures of the top after its swap ECO
     - +44.4
     - 0
     - -12.7
     - 0
     - 0
     - -
   * - :doc:`route_top_12`
     - make signoff from a clean checkout of 01ab31b, the cell ECO routing the whole top from its guides in three rounds (16 skew buffers, 311 hold buffers); both levels SIGNOFF PASS; own skew 86.1 ps at SS, 83.5 at FF; the release run
     - +33.8
     - 0
     - +4.05
     - 0
     - 0
     - 66,609
   * - :doc:`eco_top_01`
     - release 1.1's register-reset ECO on route_top_12's top: 229 cells added, 178 removed, none moved; equivalent to the patched RTL's synthesis; the route of the whole top rerouted 20,989 nets, left one spacing marker and broke timing; not signed off
     - -1,671.4
     - -48,368.9
     - -140.8
     - -
     - 0
     - -
   * - :doc:`route_top_13`
     - release 1.1 laid out from a clean checkout of e61ca85 (register port, slice gather and stale entries, SCAN_WIDTH 128); slice SIGNOFF PASS; the top's cell ECO failed in its second round and was stopped in the restart's first route; figures of the slice's sign-off
     - +24.6
     - 0
     - +18.9
     - 0
     - 0
     - 4,458
   * - :doc:`route_top_14`
     - release 1.1 finished on a copy of route_top_13's build up to the swap ECO, with the cell ECO's round fault mended (ac434b8); both levels SIGNOFF PASS, also with --release; own skew 84.3 ps at SS, 87.9 at FF; hold buffers 9.46% at the top; the release run
     - +20.3
     - 0
     - +4.18
     - 0
     - 0
     - 66,622
   * - :doc:`hold_margin_01`
     - the top's tree repair with a 5 ps hold margin on scan inputs, from route_top_13's tree: hold buffers 3.4% of cell area against 8.4%; not routed
     - +4.7
     - 0
     - -
     - -
     - -
     - -
   * - :doc:`stale_mend_01`
     - slice with lap bits and head copies for stale map entries, patch only; stopped at global placement, 114.4% utilization in the outline fixed at RTL freeze
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`stale_mend_02`
     - slice that tells stale map entries apart (gap windows, lap bits in the queue-state, passed list, sweep), commit de61a34: 65.1% starting utilization in the frozen outline, routed clean, sign-off passes every layout check; the top not laid out
     - +2.4
     - 0
     - +11.6
     - 0
     - 0
     - 3,371.7
   * - :doc:`stale_mend_03`
     - slice of commit c7b2fe9 (the mended slice with the assertions' reset flag): 68.2% starting utilization in the frozen outline, routed clean, SIGNOFF PASS, 28 checks
     - +9.0
     - 0
     - +12.0
     - 0
     - 0
     - 3,634.6
   * - :doc:`stale_mend_03` (top)
     - top of commit c7b2fe9, its cell ECO finished from round 2 of a stopped session: routed clean, 29 sign-off checks pass, mutants open (23 of 30), gate simulation 24 of 24; own skew 84.3 ps at SS, 77.5 at FF; hold buffers 9.24%
     - +24.3
     - 0
     - +4.59
     - 0
     - 0
     - 66,589

The slice runs differ in their netlists as well as in the flow: the RTL
changed between runs 01, 02, 03, 04 and 05.

From route_slice_05 on, the figures are the flow's final ones on extracted
wires, and the area is that of the cells without taps and fillers plus the
memories. Sign-off reads hold per corner in separate sessions and differs
from the flow by up to 16 ps on the port paths; each record gives both.

The own sign-off scripts' runs are recorded in :doc:`own_01` (route_slice_07
with route_top_01) and :doc:`own_02` (route_slice_08 with route_top_02) and :doc:`own_03` (route_slice_08
with route_top_03); :doc:`own_04` times the same pair flat on one stitched
SPEF, which withdraws the flat-timing and skew passes of own_02 and own_03;
:doc:`route_top_04` gives the own scripts' figures of that run, :doc:`route_top_05` those
that its cell ECO changed, and :doc:`route_top_06`, :doc:`route_top_07` and :doc:`route_top_08` those of all the own
scripts on their databases. From route_top_05 on, the top's hold is sign-off's figure over all modes
at FF. :doc:`macro_power_01` gives the memories' access rates
and their power by the specification's rate rule. :doc:`handoff_01` gives the hand-off views of route_top_09 and :doc:`handoff_02` those of route_top_12, their
constraints read back against sign-off and the models' clock-to-output arcs. :doc:`route_top_13` lays out release 1.1 and :doc:`route_top_14` finishes it. :doc:`hold_margin_01` counts where the top's hold buffers go. :doc:`stale_mend_01` tries a mend of stale map entries that does not fit the slice's outline, and :doc:`stale_mend_02` mends them and lays the slice out, and :doc:`stale_mend_03` lays out and signs off both levels of the present RTL. :doc:`eco_resets_01` is the bench's register-reset sweep on release 1.0's RTL and on release 1.1's patch. From route_top_01 on, a top's area counts its cells and the
eight slice dies.
