Cell ECO on route_top_04: hold buffers, a slew buffer and an ECO route
=====================================================================

route_top_04's top read SIGNOFF FAIL on three items that the threshold-swap
ECO could not mend (runs/route_top_04.rst): hold at FF 4.7 ps short on input
ports, one pin over its slew limit, and the record. This run adds a stage
after that ECO, ``5_5_eco_cells`` (``flow/back/top_eco_cells.tcl``), which
adds cells and routes them, on route_top_04's database in the same build
folder. Every stage before it was current by the hashes of its inputs, so
only the new stage, the final stage and the sign-off and own runs ran again.

Why the flow read hold 14 ps better than sign-off
-------------------------------------------------

route_top_04's final stage read hold +9.9 ps at FF where sign-off read
-4.7 ps, on parasitics that were byte for byte the same (the final stage's
SPEF against sign-off's ``parasitics/FF.spef``, dates aside). The port budgets
count from the register nearest the mean clock arrival (``at_mean_arrival``
of the sign-off command's SDC helper), and that register is chosen when the
constraints are read. The flow's sessions read the constraints before the
parasitics and with both corners loaded; sign-off reads the parasitics
first, one corner a session. Two sessions on the final database, the
constraints read in each way, chose different registers:

.. code-block:: text

   flow (both corners, constraints first):  u_merge.g_queue[5].u_queue.g_entry[2].event_data[0]_reg/CLK
   sign-off's way (FF alone, parasitics first): g_picker[1].u_picker.lane0_data[26]_reg/CLK

At FF the second is clocked about 14 ps earlier, which moves every input's
earliest arrival and every output's hold budget by as much. The swap ECO's
hold step worked against the first and stopped at -0.3 ps.

The new stage therefore times the database as sign-off does: each of the
four modes at each corner in an OpenROAD session of its own, one corner
loaded and the SPEF read before the SDC (``flow/back/top_eco_check.tcl``),
and flat with the routed slices on the stitched SPEF
(``flow/back/top_eco_flat.tcl``). Its first timing of route_top_04's ECO
database repeated sign-off's figures: hold -4.68 ps at FF in func and bist
(115 endpoints under the 4 ps margin), -5.26 ps in capture, -2.38 ps in
shift, setup +26.5 ps at SS, and the same one slew pin. Flat, 34
endpoints in shift and 33 in capture were under the margin, worst
``reg_rdata[22]`` at -10.9 ps.

The final stage now runs the same per-corner sessions after its extraction
and prints their figures as ``stage final check`` lines.

The stage
---------

``flow/back/top_eco_cells.tcl`` reads the swap ECO's database
(``5_4_eco.odb``) and its SPEF, and:

1. times it as above, eight sessions of the top alone and eight flat;
2. gives each endpoint under 4 ps of hold at the top alone, or flat at a
   pin of the top, as many hold buffers (BUFx2, RVT, counted at 10 ps each
   at FF) as its shortfall needs and its setup slack at SS allows (25 ps a
   buffer over a 10 ps floor), each driving the endpoint alone
   (``insert_buffer -load_pins``); and each pin over its slew limit a
   BUFx4f (LVT) halfway between its driver and itself;
3. removes the fillers, places the new cells with every other cell locked,
   takes up the wires of the changed nets, routes them incrementally
   (global route, then detailed route), fills again;
4. extracts in a session of its own and times the result again as in 1.

The edits gave 156 endpoints 183 hold buffers: 106 port registers
(``g_port``), 13 picker registers, the 30 ``reg_rdata`` outputs (27 of
them two buffers each, for their flat hold in shift), ``reg_ack``, three
``u_register_block.command_addr`` registers and three ``scan_in`` pins of
``u_slice_3``. None was held back by its setup slack. The slew pin
``_26771_/B`` took ``slew_eco_11703`` (BUFx4f) at (397.2, 110.2) um. The
legaliser moved no new cell more than 1.0 um.

Routing the change
------------------

The router takes a routed database whole: each of its first passes sweeps
the die, whatever the size of the change. The stage ran three times:

.. code-block:: text

   form                                   wires taken up   passes 0 / 1 / 2 violations   end
   changed nets only                       157             815 / 622 / -                 DRT-1231 at the start of pass 2
   and every net within 0.5 um of a new    1,075           1,775 / 651 / -               DRT-1231 at the start of pass 2
     cell (neighbours' pin access)
   and the 255 scan-enable nets            412             2,673 / 1,122 / 996 / 19 / 0  clean after 72.6 min

Both stops named the scan-enable pins of the same two registers, which
the ECO had not touched: ``u_coalescer.entry_count[187]_reg`` and
``u_merge.g_queue[2].u_queue.g_entry[0].event_data[18]_reg``. The router
computes pin access where it has to route, so a routed net that it rips up
in a later pass can meet a pin without an access point. The scan-enable
nets are constant in every mode that sign-off times; the committed form
takes up all of them, and should the router still stop, takes up the nets
of the pins that it names in the stage's log and routes once more (not
needed in this run). The first two forms' logs were overwritten by the
next; their figures above were read from them while they ran.

The third form's detailed route took 72.6 minutes on twelve threads
(passes of 22.9, 26.0, 14.5 and 8.7 minutes, then 0.5), against 82.9 for
the top's first route.

After the route
---------------

The stage's own timing of the routed result, each mode at each corner in a
session of its own:

.. code-block:: text

   top alone   setup +27.1 ps at SS (func, bist); hold at FF: func and bist +2.4 ps,
               capture +1.6 ps (8 endpoints under 4 ps), shift above 4 ps; no pin over its slew limit
   flat        every mode at both corners: no hold or setup endpoint under 4 ps

The eight capture endpoints under 4 ps are port registers
(``g_port[0].u_port.tail_record[*]``, ``g_port[1].u_port.tail_target[6]``)
and one picker register, between +1.6 and +3.8 ps; the stage edits once
and only reports after its route, since each route costs over an hour.


The final stage
---------------

The final stage (``flow/back/top_final.tcl``) read the cell ECO's database,
streamed the GDS, extracted, and timed it both in its own two-corner
session and, new in this run, in one session per mode and corner:

.. code-block:: text

   stage final: setup WNS 27.1 ps TNS 0.0 ps at SS, hold WNS 10.1 ps at FF (18.8 at SS)
   stage final: 24920 cells, 3760.7 um2, hold buffers 305.5 um2 (8.1%), SLVT 232 (0.9%)
   stage final check: (each of func, bist, shift and capture at slow and at fast)
     hold: 0 endpoints below 0 ps; setup: 0 endpoints below 0 ps; slew: 0 pins over their limit
   clock flat slow: slice registers 501.0 to 591.7 ps, all registers 501.0 to 591.7 ps, skew 90.7 ps
   clock flat fast: slice registers 343.1 to 415.6 ps, all registers 306.4 to 415.6 ps, skew 109.2 ps

The ``clock flat`` lines are the stage's estimate from the slice views'
insertion, not the own flat skew check below.

.. image:: route_top_05.png
   :alt: routed top of route_top_05, slices as their abstracts

Own scripts
-----------

These own scripts ran again on route_top_05's final netlists, DEF and SPEF
with the slice's (``make -k own-flat-timing own-clock-skew
own-shift-spacing own-hold-buffers own-slvt scan-sim-top-final``, beside
the sign-off run); the flat ones read one SPEF stitched from the two
levels. The IR, BIST, macro-power and utilization scripts were not run
again: their figures are route_top_04's (runs/route_top_04.rst).

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - verdict
   * - ``own-flat-timing``, func and bist
     - setup +17.0 ps at SS; hold +12.7 ps at SS, +6.0 ps at FF
     - pass
   * - ``own-flat-timing``, shift and capture
     - hold +16.7 and +10.4 ps at SS, +4.9 ps at FF in both
     - pass
   * - ``own-clock-skew``, all core-clock registers
     - 84.5 ps at SS, 118.5 ps at FF
     - fail at FF
   * - ``own-shift-spacing``
     - 9.851 ns at SS, 9.889 ns at FF
     - pass
   * - ``own-hold-buffers``
     - slice 5.82%, top 8.12%
     - pass
   * - ``own-slvt``
     - slice 0.42%, top 0.93%, overall 0.49%
     - pass
   * - ``scan-sim-top-final``
     - 2,979 cycles, 2,977 shifts, one slice group a cycle, every chain
       intact (478 s)
     - pass

Sign-off
--------

``signoff run signoff/txc_top.toml -j 8 --record`` on the final stage's
outputs, beside the own scripts, took about 59 minutes (drc ended after 3,416 s):

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 619 s
   PASS  slack        60 of 60 items passed, 627 s
   PASS  clocks       26 of 26 items passed, 1243 s
   PASS  routing      6 of 6 items passed, 1286 s
   PASS  lvs          7 of 7 items passed, 896 s
   PASS  drc          3 of 3 items passed, 3416 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

From its report: setup slack +27.1 ps (func and bist at SS), hold slack
+2.4 ps at FF in func and bist and +1.6 ps in shift and capture (the worst,
``cpl0_data[44]`` to ``g_port[0].u_port.tail_record[31]_reg/D``), power
108.29 mW, IR drop 1.15%, clock skew 82.1 ps (sign-off's own figure over
the top's registers and the slice views), clock slew 27.8 ps, 40,517 timed
endpoints, wire length 322,571 um. The run renewed the top's rows of
``runs/signoff.csv`` (cell area 3,760.7 um2, excepted endpoints 364, from
route_top_03's 3,824.3 and 308). The slice's sign-off run was not repeated;
its SIGNOFF PASS is route_top_04's, on the same slice database.

The own core-clock skew check still misses at FF (118.5 ps) and stands in
``signoff/pending``.
