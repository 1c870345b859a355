Alpamayo-TXC release 1.0
========================

Release 1.0 is commit e8c96da. A git tag does not reach the landed
repository, so each release is named by its commit alone. Its results come from run route_top_12: one
``make -j4 signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit
01ab31b in an empty build folder and an empty ``HOME``, under sign-off 1.6d.
That commit differs from 01ab31b only in documents, run records, the
``runs/signoff.csv`` that the run renewed and the ``make release`` target;
no flow stage reads any of them.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - txc_slice
     - txc_top
   * - ``make signoff`` (route_top_12)
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, record
   * - ``signoff run ... --release``, own ``--out``, same build
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
     - SIGNOFF PASS, 31 checks passed; not applicable: frozen, antenna,
       rebuilt
   * - ``--release`` again, in the same clone updated to e8c96da, same
       build, own ``--out``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
     - SIGNOFF PASS, 31 checks passed; not applicable: frozen, antenna,
       rebuilt
   * - own scripts (``make own`` within ``make signoff``)
     - every one passed
     - every one passed
   * - shift and BIST simulation on the final netlists
     - shift 1,702 cycles, every chain intact; BIST 9 of 9 runs
     - shift 2,979 cycles, every chain intact

``record`` is not applicable in the first run because ``--record`` writes
the figures rather than comparing them; the ``--release`` runs compare the
build with the renewed ``runs/signoff.csv`` that the release commit
carries. The targets against the measured figures are the README's table,
and the run's record is runs/route_top_12.rst.

Contents of the hand-off
------------------------

``make handoff`` writes ``build/handoff/txc_slice`` and
``build/handoff/txc_top`` (Alpamayo-TXC integration, Hand-off files): the
final database and GDS, the netlist, the LEF abstract, Liberty models at SS,
TT and FF, SPEF at maximum-RC SS, TT and minimum-RC FF, the SDC of each of
the four modes at each corner written out to stand alone, timing reports of
func and shift at SS and FF, IR reports per rail at 1.25 times the workload
and in shift, sign-off's report and a manifest with each file's size and
sha256, the commit and the run. Run handoff_02 records the hand-off of
route_top_12: every written SDC read back alone gives sign-off's setup and
hold figures to the thousandth of a picosecond, and the read-back fails on
an SDC with one port delay removed. The views are built by make and never
committed.

Rebuilding
----------

From a clean checkout of e8c96da, with the locked limits beside it for
sign-off's ``lock`` check and the tools of the README installed::

   make signoff SIGNOFF_RECORD=--record
   make release-slice release-top
   make handoff HANDOFF_RUN=route_top_12

rebuild release 1.0 and its hand-off. It was not run as one command for
release 1.0: route_top_12 ran the steps one after the other in the same
clone. Route_top_12's ``make signoff`` took 2 hours 29 minutes with ``-j4``
on 15 cores. The flow pins its thread counts; route_top_12 repeated
route_top_11's figures at every stage up to the swap ECO, whose inputs were
the same. Later commits build release 1.1 (Alpamayo-TXC release 1.1).

Open items
----------

``signoff/pending`` has no row. These remain open, with their figures in
the README and the run records:

- Core-clock skew meets the specification's 100 ps only through the cell
  ECO's 16 delay buffers (86.1 ps at SS and 83.5 ps at FF after them,
  125.6 and 129.6 ps before). Five attempts at a tree that meets it alone
  are in runs/cts_top_01.rst.
- ``flow/back/top_eco_cells.tcl`` was not reduced to hold and slew repair
  (891 lines, 26 procedures).
- The tree, repair, global route and swap ECO sessions keep both corners
  loaded and choose one port reference register for both, 3.1 to 5.1 ps
  from each corner's mean.
- The top's hold at FF (+4.05 ps) lies just above the cell ECO's 4 ps
  margin, and its hold buffers take 8.96% of its cell area (limit 10%).
- Four mutant survivors a level are argued equivalent from the RTL, not
  proved (Alpamayo-TXC verification).
- The Liberty models have no early clock-to-output arcs; the NIC must keep
  up to 19.1 ps (slice) and 14.7 ps (top) at FF as hold margin at the
  outputs.
- The top's model gives clock tree paths on ``clk`` that are short by the
  slices' internal latency, so that at FF their minimum lies above their
  maximum. The hand-off target now corrects them, and the integration notes
  give the figures that the NIC must use with the 1.0 models.
- The register front end breaks the interface document's rule for a
  register reset (Resets and start-up) when the core clock is slow: a reset
  that cuts an access within three core cycles of its request can let the
  hold-off end first, and the core's acknowledge of the cut access then
  completes the next request with the wrong data. A completion whose map
  entry outlives its slot can set the bit of the slot one window on, and a
  slice retires 1.214 completions a cycle of different banks against two.
  Release 1.1 mends the three (Alpamayo-TXC release 1.1).
- Timing, power and IR through the memories rest on a typical-only model
  and are estimates.
- No scan patterns and no SDF are delivered.
