stale_mend_03: the mended slice signed off, the top stopped in its cell ECO
===========================================================================

This run lays out the RTL of commit c7b2fe9, which tells stale map entries
apart (Alpamayo-TXC specification, Stale map entries) and whose slice
assertions judge only after the slice's reset has acted, from an empty
build folder, on twelve threads a level, under sign-off 1.6d: the slice to
its sign-off and the top to the third round of its cell ECO.
The slice was built by ``make final-slice views-slice`` and signed off by
``make signoff-slice SIGNOFF_RECORD=--record``; the top by ``make final-top
power-sources-top``, which was stopped in the cell ECO (below). The slice's
shift simulation ran on its routed netlist; the top's sign-off, the top's
shift simulation and the own scripts, which read the top's final database,
were not run.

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
assertions, the workload's at 265 ns.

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

The run was stopped at 06:38 in the third round, before its hold buffers
were placed, for lack of time, so the top has no final database, GDS,
sign-off run or record on this RTL.
The top's hold buffers after the global route's repair take 9.0% of its
cell area, against the limit of 10%, before the cell ECO adds its own (300
in route_top_14's first round, 148 cells of all kinds in this run's).
