route_top_08 repeated under sign-off 1.6d: same layout, same figures, both SIGNOFF PASS
=====================================================================================

This run is ``make -j4 signoff SIGNOFF_RECORD=--record`` on a fresh clone of
commit bd7aa67 (the flow of route_top_08 with only records and the README
changed since 0284d22) in an empty build folder on a newly provisioned
machine, with a copy of the locked limits beside the clone so that sign-off's
lock check applies. The sign-off command on the machine was version 1.6d
(``version`` in both ``report.json`` files); the version that judged
route_top_08 was not recorded.

Repeatability
-------------

Every stage ran with the thread counts that route_top_08 used (twelve at both
levels), and every flow figure repeated exactly: the slice's global route
(setup +26.4 ps, hold +25.0 ps at FF, 20,711 cells), the top's tree and
global route (+12.8 and +31.3 ps setup, 24,736 cells), the cell ECO's
arrivals (span 154.3 ps at SS and 148.7 ps at FF before, 95.4 and 92.3 ps
after), its edits (43 skew buffers, 19 SLVT swaps, 180 hold endpoints, 472
cells placed), the two endpoints it left short of its hold margin
(``g_picker[0].u_picker.record[30]_reg/D`` 1.1 ps,
``g_port[0].u_port.tail_record[8]_reg/D`` 3.7 ps) and the final stage::

   stage final: setup WNS 7.0 ps TNS 0.0 ps at SS, hold WNS 3.6 ps at FF (5.8 at SS)
   stage final: 25208 cells, 3788.6 um2, hold buffers 323.4 um2 (8.5%), SLVT 245 (1.0%)

``--record`` rewrote ``runs/signoff.csv`` with no line changed.

Stage times
-----------

.. code-block:: text

   17:28  make started
   17:31  slice placed; 17:35 global route; 17:46 routed; 17:47 final
   17:51  top placed; 17:53 tree; 17:55 repaired
   17:57  slice sign-off done
   18:02  top global route
   18:37  top routed (detailed route 35 min); 18:43 swap ECO done
   19:38  cell ECO and final stage done (55 min; see below)
   20:07  top sign-off done; 20:10 own workload IR check; make ended

2 hours 42 minutes (``real 161m53s``). From 18:50 a second top ECO,
with a changed ``flow/back/top_eco_cells.tcl``, ran beside this one on a copy of the
build folder, so the cell ECO and the top's sign-off took longer than in
route_top_08 (38 and 27 minutes there). That second run was killed by the
kernel's out-of-memory handler in its detailed route at 20:07 (16.8 GB
resident, with this run's sign-off and flat sessions beside it): two top
detailed routes and a top sign-off do not fit in 47 GB together.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS txc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's checks and their times under 1.6d (``slack`` 60 items, ``clocks``
26, ``sdc`` 39, ``crossings`` 10, ``coverage`` 5, ``drc`` 1,492 s, ``mutants``
1,380 s), each PASS; ``lock`` 2 of 2 at both levels.

Own scripts
-----------

Every own script passed with the figures of route_top_08: core-clock skew
95.4 ps at SS and 92.3 ps at FF; flat timing met in every mode at both
corners (func and bist at FF: hold +4.2 ps); shift-edge spacing 9.839 ns at
SS and 9.879 ns at FF; SLVT, hold-buffer share and starting utilization
(54.0% and 53.7%) within their limits; static IR in shift and at 1.25 times
the workload within 3%; memory power by the rate rule 2.374 mW a slice; scan
shift through every chain at both levels (slice 1,702 cycles, top 2,979);
memory BIST on the slice's final netlist, the clean run and eight planted
faults.

The weaknesses of route_top_08 stand unchanged.
