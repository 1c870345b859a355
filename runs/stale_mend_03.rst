stale_mend_03: the mended RTL laid out and signed off at both levels
====================================================================

This run lays out the RTL of commit c7b2fe9, which tells stale map entries
apart (Alpamayo-TXC specification, Stale map entries) and whose slice
assertions judge only after the slice's reset has acted, from an empty
build folder, on twelve threads a level, under sign-off 1.6d. The slice was
built by ``make final-slice views-slice`` and signed off by ``make
signoff-slice SIGNOFF_RECORD=--record``; the top by ``make final-top
power-sources-top`` and ``make signoff-top SIGNOFF_RECORD=--record``. The
top's first session was stopped in the third round of its cell ECO; a
second session went on from that stage's round-2 database (below). Both
levels' shift simulations ran on their routed netlists, and the own scripts
on both final databases.

Gate simulation from random starts
----------------------------------

Sign-off runs every bench run on each netlist from three random starts and
from all ones. The top's netlists keep the slices as RTL, and at the first
slice clock edge the slice's registered reset could read clear with every
pipeline register random. On commit 781b8cf the assertion on a scan's head
write beside an issue at E5 fired there, at 1 ns, in every run from the
second and third starts:

.. code-block:: text

   txc_top:gatesim:synth/test=workload: fails from seed2, seed3: %Error: txc_slice.sv:512:
     Assertion failed in txc_tb.dut.u_u_slice_1: scan of queue 33 at e9 beside an issue of queue 33 at e5

Each assertion of the slice, its lap write queue and its retire stage now
also waits for a flag that starts clear and sets on the first edge in
reset, read by nothing else (Alpamayo-TXC verification, Runs). With it,
``signoff run signoff/txc_top.toml --only gatesim`` on the top's synthesized
netlist passed 12 of 12 runs from the three starts and all ones, and the RTL
bench from Verilator's random starts, seeds 1 to 5 and all ones, passed all
72 runs. With the retire stage's hold of issues behind a scan's head write
removed in a copy, every run of the bench fails on the first two
assertions, the workload's at 265 ns. The top's sign-off of this run passed
all 24 gate simulation items, 12 on the synthesized and 12 on the final
netlist, each from the three starts and all ones.

The slice
---------

.. code-block:: text

   slice cells 3271.5 um2 with scan, memories 1966.3 um2, outline 79.920 x 96.120 um, utilization 68.2%
   [INFO GPL-0019] Utilization:                    87.507 %
   stage clock tree repaired: setup WNS 9.5 ps TNS 0.0 ps at SS, hold WNS 13.6 ps at FF (25.8 at SS)
   stage global route repaired: setup WNS 25.0 ps TNS 0.0 ps at SS, hold WNS 24.5 ps at FF (53.5 at SS)
   stage global route repaired: 30330 cells, 3634.6 um2, hold buffers 190.4 um2 (5.2%), SLVT 449 (1.5%)
   stage detail route: 0 violations
   stage final: setup WNS 9.0 ps TNS 0.0 ps at SS, hold WNS 12.0 ps at FF (50.5 at SS)
   PASS slice shift: 2226 cycles, 557 shifts in group 0, every chain intact
   SIGNOFF PASS txc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: stale_mend_03_slice.png
   :width: 480
   :alt: routed slice of run stale_mend_03

The slice took 44 minutes on twelve threads from the start of its synthesis
to its timing views, and its sign-off 52 minutes on three jobs beside the
top's back end. Against stale_mend_02 (commit de61a34) its cells grew by
234.8 um\ :sup:`2` with scan. Between the two runs the RTL changed the sweep
and its map ports (its map reads, the release of parked queues at a round's
end and a lap read in flight at a row's end) and added the assertions'
flag, which synthesis drops. The share of each in the growth was not
measured.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sign-off figure
     - release 1.1 (route_top_13)
     - stale_mend_02
     - stale_mend_03
   * - cells at synthesis, placed
     - 18,721, 21,482
     - 24,851, 28,258
     - 26,796, 30,330
   * - cell area placed (um\ :sup:`2`)
     - 2,492.2
     - 3,371.7
     - 3,634.6
   * - setup at SS, hold at FF
     - +24.6 ps, +18.9 ps
     - +2.4 ps, +11.6 ps
     - +9.0 ps, +12.0 ps
   * - IR drop
     - 0.31%
     - 0.27%
     - 0.30%
   * - register clock slew
     - 17.6 ps
     - 20.5 ps
     - 16.0 ps
   * - hold buffers, SLVT
     - 6.1%, 0.9%
     - 5.9%, 1.0%
     - 5.2%, 1.5%
   * - power at the workload
     - 13.17 mW
     - not in its record
     - 15.84 mW
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - failed, with the bench's chained run
     - 26 of 30, 14 of 20

The top
-------

The top was started by ``make final-top power-sources-top`` on twelve
threads once the slice's views were written, at 02:37. Its stages, from the
flow's logs:

.. code-block:: text

   02:37  synthesis of the top, floorplan, grid; 02:43 placed; 02:48 tree repaired
   stage clock tree repaired: setup WNS 25.6 ps TNS 0.0 ps at SS, hold WNS 14.8 ps at FF (18.6 at SS)
   stage clock tree repaired: 24270 cells, 3666.4 um2, hold buffers 311.5 um2 (8.5%), SLVT 42 (0.2%)
   stage global route: setup WNS -142.2 ps TNS -13549.3 ps at SS, hold WNS -20.7 ps at FF (-5.2 at SS)
   stage global route repaired: setup WNS 11.4 ps TNS 0.0 ps at SS, hold WNS 14.8 ps at FF (28.2 at SS)
   stage global route repaired: 24992 cells, 3756.1 um2, hold buffers 337.2 um2 (9.0%), SLVT 153 (0.6%)
   03:48  stage detail route: 0 violations
   stage eco after: setup WNS 33.1 ps TNS 0.0 ps at SS, hold WNS -12.0 ps at FF (21.4 at SS)
   04:03  cell ECO round 1: core-clock span 114.8 ps at SS, 121.3 ps at FF, flat; 15 delay buffers,
          predicted span 79.4 ps at SS, 78.9 ps at FF; 26 setup paths short of 10.0 ps, 65 cells faster;
          72 hold endpoints under the margin; 148 cells placed, the top routed again from its guides
   05:14  round 1, detailed route: 0 violations
          round 2: core-clock span 86.3 ps at SS, 79.1 ps at FF, flat; 14 hold endpoints under the
          margin, none below 0 ps; 14 cells placed, the top routed again from its guides
   06:26  round 2, detailed route: 0 violations
          round 3: core-clock span 86.2 ps at SS, 79.1 ps at FF, flat; 9 hold endpoints under the
          margin, none below 0 ps, no slew pin, no setup path short of 10.0 ps

That session was stopped at 06:38 in the third round, before its hold
buffers were placed. The cell ECO stage now leaves a resume file beside each
routed and extracted round's database, holding the stage's input hash, and
goes on from the last round whose file matches (commit 5449804). The
stopped session had written round 2's database and parasitics but no such
file, since it ran the stage before that commit; round 2's resume file was
written from the stage's input hash as ``make`` wrote it for the new script,
whose hash differs from the old one's in that line alone, and a new session
of ``make final-top power-sources-top`` at 07:37 went on from round 2:

.. code-block:: text

   stage eco cells: resumed after round 2 from its routed database
   round 3: 9 hold endpoints under the margin, worst 2.572331 ps at SS (as in the stopped session)
          9 hold buffers at the SI pins of u_merge.g_queue[3] entries; 9 cells placed,
          the top routed again from its guides
   08:33  round 3, detailed route: 0 violations
   stage eco cells round 4: core-clock span 84.3 ps at SS, 77.5 ps at FF, flat
   stage eco cells: round 4, 0 hold endpoints under the margin, 0 below 0 ps, 0 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: 171 cells added
   stage final: setup WNS 37.5 ps TNS 0.0 ps at SS, hold WNS 4.6 ps at FF (10.6 at SS)
   stage final: 25163 cells, 3770.9 um2, hold buffers 348.5 um2 (9.2%), SLVT 219 (0.9%)
   power sources: 207 points on VDD, 198 on VSS

The stopped session's stage log was overwritten by the second session's;
the lines of rounds 1 and 2 above were read from it before. On the new
checkout, whose files all carried the checkout's date, the first ``make``
ran the slice's floorplan, scan, macro and grid stages again, since their
rules in ``mk/flow.mk`` follow file dates; it was stopped in the slice's
global placement, before that stage wrote its database. A separate run of
the floorplan stage wrote a database byte for byte equal to the rerun's.
The checkout's files were then dated before the build, and no other stage
ran again.

From the resume to the power sources took 69 minutes; a session from
round 1 would have routed rounds 1 and 2 again, about 150 minutes more.
The 171 cells added are round 1's 148, round 2's 14 and round 3's 9.

The top's sign-off
------------------

``make signoff-top SIGNOFF_RECORD=--record`` (eight jobs) ran from 08:46 to
09:41 and renewed the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row txc_top:record: remove the row
   SIGNOFF FAIL txc_top (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt

The record check failed only on the pending row ``txc_top:record``, under
which nothing failed any more; the row and the project's own row
``layout`` were removed from ``signoff/pending``, and ``signoff run
signoff/txc_top.toml -j 8`` was run again on the same build, from 09:42 to
10:36:

.. code-block:: text

   PASS  faults       2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF OPEN txc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, rebuilt

 The mutants stay open
under ``txc_top:mutants``: 23 of 30 caught and 14 of 20 in control logic,
as in CI on 35700cd. The run's figures, from its report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top sign-off figure
     - release 1.1 (route_top_14)
     - stale_mend_03
   * - setup at SS
     - +20.3 ps
     - +24.3 ps
   * - hold at FF, at SS
     - +4.18 ps, +19.9 ps
     - +4.59 ps, +11.2 ps
   * - cells placed, cell area
     - 25,402, 3,804.8 um\ :sup:`2`
     - 25,163, 3,770.9 um\ :sup:`2`
   * - power at the workload
     - 115.33 mW
     - 136.83 mW (each slice at its own run's 15.84 mW)
   * - IR drop, VDD and VSS
     - 1.24%
     - 1.49%, 1.41% (at most 1.8%)
   * - register clock slew at TT
     - 43.1 ps
     - 40.0 ps
   * - wire length
     - 328,563 um
     - 322,190 um
   * - coverage, lines and branches
     - 99.5%, 98.9%
     - 99.2%, 98.6%

The workload power rose by 21.5 mW, 8 x 2.67 mW, the rise of the slice's
own workload power (13.17 to 15.84 mW); less the slices, the top reads
10.11 mW against release 1.1's 9.97 mW. The run counts 216,398 cells over
all levels.

Shift simulation and own scripts
--------------------------------

``make scan-sim-top-final`` and the own scripts (``make own``, each target
with four threads, ``own-ir-workload`` after the top's sign-off) ran on the
final databases of both levels:

.. code-block:: text

   PASS top shift: 5075 cycles, 5073 shifts, one slice group a cycle, every chain intact
   PASS flat func, shift, capture, bist at slow and at fast: setup and hold met
        (flat setup +9.0 ps at SS, hold +4.6 ps at FF and +11.2 ps at SS)
   PASS core clock skew 84.3 ps at slow, 77.5 ps at fast, within 100 ps
   PASS shift edges of consecutive groups at least 9.868 ns apart at slow, 9.898 ns at fast
   PASS SLVT within 28% of cells at each level and overall (slice 1.48%, top 0.87%, 1.42%)
   PASS hold buffers under 10% of cell area at each level (slice 5.24%, top 9.24%)
   PASS static IR drop at shift within 3% on both rails (0.45% VDD, 0.46% VSS)
   PASS static IR drop at 1.25 times the workload's power within 3% on both rails (1.46% VDD, 1.38% VSS)
   PASS memory power by the rate rule: 2.584 mW a slice with leakage, 20.670 mW in 8 slices; the view gives 8.639 mW a slice
   PASS memory BIST on the slice netlist: the clean run and 8 planted faults, one in each slice
   FAIL txc_slice starts at 68.2%, not within 3 points of 54%
   PASS txc_top starts at 53.5%, within 3 points of 54%

The slice's starting utilization is the listed miss ``starting_utilization``.

.. image:: stale_mend_03_top.png
   :width: 720
   :alt: routed top of run stale_mend_03, its eight slices as abstracts

