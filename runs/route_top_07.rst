Skew buffers with the corrected cell ECO, on route_top_04's swap ECO
====================================================================

route_top_06 brought the own core-clock skew check under the limit at
both corners (84.9 ps at SS, 94.2 ps at FF) with two delay buffers at the
head of the mid region's clock branch, but its cell ECO left one hold path
at -3.6 ps at SS, and the top read SIGNOFF FAIL on slack
(runs/route_top_06.rst). This run is the stage as corrected after that
(commit 2ed9a69):

- the hold margin is 8 ps at SS beside 4 ps at FF, and a hold buffer is
  counted at 16 ps at SS and 10 ps at FF;
- between the edits and the route, the net that the first skew buffer takes
  over is timed with the old net's wire (``flow/back/spef_drop_nets.py
  --move``), where route_top_06 dropped it;
- when the route leaves hold below zero or a pin over its slew limit, a
  second edit round mends those and routes again.

It ran as ``make -j4 signoff SIGNOFF_RECORD=--record`` in a new clone of
commit 2ed9a69 whose build folder held copies of route_top_06's stage
outputs (the checkout's files dated before them): every stage before
``5_5_eco_cells`` was current by its hashes, so the slice's sign-off run,
the cell ECO from route_top_04's swap-ECO database, the final stage, the
top's sign-off run and the own scripts ran again. The machine was shared
with route_top_06's sign-off run and a CI run for part of the time.

The cell ECO
------------

The skew step chose as in route_top_06, from the same arrivals:

.. code-block:: text

   stage eco cells round 1: core-clock span 85.3 ps at SS, 118.8 ps at FF, flat
   stage eco cells: delay buffer 23.5 ps at SS, 14.2 ps at FF; predicted span 85.3 ps at SS, 92.6 ps at FF
   stage eco cells: 2 delay buffers after root_mid

With the old wire on the new net, the first timing read the mid region's
edge later than route_top_06's had: setup -19.9 ps at SS (route_top_06:
-2.6) on four paths, whose 19 cells took their SLVT flavour (setup then
+18.8 ps at SS), and hold at SS down to -27.6 ps on scan inputs and
registers of the mid region launched from the north columns (route_top_06:
-6.8 ps on the same endpoint, ``u_merge.g_queue[4].u_queue.g_entry[2].event_data[5]_reg/SI``).
The report of that path showed the difference: the wire to
``clock_delay_79`` takes 9.3 ps at SS and slows the next buffer's input
to 35 ps of slew, 20.7 ps later in all. The port registers at FF, which
took 62 of route_top_06's 96 hold buffers, were above the margin here.
The port budgets count from the register nearest the mean clock arrival,
which the mid region's edge moves; that is the likely cause, and was not
traced register by register.

13 endpoints took 26 hold buffers (BUFx2, RVT), the slew pin
``_26771_/B`` its BUFx4f again; with the scan-enable nets, 270 wires were
taken up and routed again.

The route and the final stage
-----------------------------

Detailed route clean in 78.0 minutes on twelve threads, on the shared
machine (2,737, 1,124, 983, 26 and 0 violations after its passes). The
stage's second timing, on the new extraction:

.. code-block:: text

   stage eco cells round 2: root_mid        SS 572.1 to 601.1 ps, FF 331.1 to 350.7 ps
   stage eco cells round 2: rest            SS 524.1 to 608.4 ps, FF 354.9 to 425.1 ps
   stage eco cells round 2: core-clock span 84.8 ps at SS, 93.9 ps at FF, flat
   stage eco cells: round 2, 4 hold endpoints under the margin, 0 below 0 ps, 0 slew pins, 0 setup paths short of 10.0 ps
   stage eco cells: left short of the hold margin: g_port[1].u_port.tail_full_reg/D 3.5 ps
   stage eco cells: left short of the hold margin: u_slice_3/scan_in[7] 3.7 ps
   stage eco cells: left short of the hold margin: g_port[2].u_port.drop_reg/D 3.7 ps
   stage eco cells: left short of the hold margin: g_port[2].u_port.tail_full_reg/D 4.0 ps

No hold fell below zero, so the second edit round did not run. The four
endpoints under the 4 ps margin are at FF in shift mode. Final stage:

.. code-block:: text

   stage final: setup WNS 22.5 ps TNS 0.0 ps at SS, hold WNS 10.6 ps at FF (17.5 at SS)
   stage final: 24765 cells, 3749.8 um2, hold buffers 294.1 um2 (7.8%), SLVT 251 (1.0%)

and no endpoint below 0 ps and no pin over its slew limit in any of the
per-mode, per-corner check sessions.

.. image:: route_top_07.png
   :alt: routed top of route_top_07, slices as their abstracts

Sign-off and own scripts
------------------------

The slice's sign-off run (``signoff run signoff/txc_slice.toml -j 8
--record``, in the make's second phase beside the cell ECO)::

   SIGNOFF PASS txc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top's (``signoff run signoff/txc_top.toml -j 8 --record``, beside the
own scripts)::

   PASS  electrical   25 of 25 items passed, 616 s
   PASS  slack        60 of 60 items passed, 625 s
   PASS  lvs          7 of 7 items passed, 922 s
   PASS  routing      6 of 6 items passed, 1001 s
   PASS  clocks       26 of 26 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 3155 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The lock check was not applicable in this clone, whose folder holds no copy
of the locked limits; ``signoff lock`` in the repository compared them
apart (LOCK PASS, 0 of 2 locked files missing or changed). From the top's
report: setup +22.5 ps at SS; hold at FF +5.6 ps in func and bist and +4.7
ps in shift and capture, at SS +17.5 ps at worst; clock skew (sign-off's own
figure over the top's registers and the slice views) 71.9 ps; power 108.27 mW;
IR drop 1.15%; cell area 3749.8 um2. Both runs renewed their rows of
``runs/signoff.csv``.

The own scripts, all of them, on this run's final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - verdict
   * - ``own-clock-skew``, all core-clock registers
     - 84.8 ps at SS, 93.9 ps at FF
     - pass
   * - ``own-flat-timing``, func and bist
     - setup +17.0 ps at SS; hold +17.1 ps at SS, +10.6 ps at FF
     - pass
   * - ``own-flat-timing``, shift and capture
     - hold +12.1 and +15.2 ps at SS, +4.7 ps at FF in both
     - pass
   * - ``own-shift-spacing``
     - 9.851 ns at SS, 9.889 ns at FF
     - pass
   * - ``own-hold-buffers``
     - slice 5.82%, top 7.84%
     - pass
   * - ``own-slvt``
     - slice 0.42%, top 1.01%, overall 0.50%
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

With the skew check passing, ``signoff/pending`` has no open row.
