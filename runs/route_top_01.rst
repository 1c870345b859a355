Top clock tree and route
========================

The top was placed (``make place-top``) and stitched (``make stitch-top``)
against the routed slice's views of route_slice_07, then taken through
``make final-top``: its own clock tree, repair, global route, a second
balancing of the slices against the top's registers, repair, and detailed
route, one OpenROAD session a stage with four threads.

Placed with ideal clocks, the top had +35.5 ps of setup at SS and +1.1 ps
of hold.

Clock tree
----------

The tree is built from a plan in ``flow/back/top_clock.tcl``. The top's
registers are grouped by region (the mid region, and the north and south
corridor beside each slice), each group gets its own tree, and the groups
are brought to a common insertion with delay buffers of 23.4 ps. The eight
slice clock pins are driven from near the root, so that each slice's
registers, about 150 to 230 ps behind its clock pin at SS, are clocked
with the top's. The register-domain clock has its own small tree behind
its test mux.

.. code-block:: text

   clock groups: 260.9 to 516.1 ps before balancing, 23.4 ps a delay buffer
   clock slices: registers -2.7 ps from the rest, 0 delay buffers
   clock flat slow: slice registers 477.8 to 568.9 ps, all registers 477.8 to 568.9 ps, skew 91.0 ps
   clock flat fast: slice registers 304.1 to 380.2 ps, all registers 300.2 to 380.2 ps, skew 80.0 ps
   stage clock tree repaired: setup WNS 8.8 ps TNS 0.0 ps at SS, hold WNS 14.9 ps at FF (23.0 at SS)
   stage clock tree repaired: 23680 cells, 3569.0 um2, hold buffers 289.0 um2 (8.1%), SLVT 21 (0.1%)

The flat figures take each slice's register insertion from its Liberty view
and the top's arrival at its clock pin, so they are the flow's estimate,
not flat timing.

Global route
------------

.. code-block:: text

   M2              670795        177916           26.52%             0 /  0 /  0
   M4              658378        179695           27.29%             0 /  0 /  0
   M6              415622         88975           21.41%             0 /  0 /  0
   stage global route: setup WNS -56.1 ps TNS -1449.7 ps at SS, hold WNS -13.7 ps at FF (9.1 at SS)
   clock slices: registers -25.1 ps from the rest, 1 delay buffers
   clock flat slow: slice registers 515.4 to 620.5 ps, all registers 512.1 to 620.5 ps, skew 108.4 ps
   clock flat fast: slice registers 325.1 to 415.1 ps, all registers 311.0 to 415.1 ps, skew 104.1 ps
   stage global route repaired: setup WNS -1.0 ps TNS -1.0 ps at SS, hold WNS 8.6 ps at FF (16.8 at SS)
   stage global route repaired: 24580 cells, 3647.8 um2, hold buffers 348.0 um2 (9.5%), SLVT 52 (0.2%)

The route had no overflow. The routed clock wires spread the top's
registers to 92.7 ps at SS, and the flat estimate of skew over all
registers rose to 108 ps at SS and 104 ps at FF, above the specification's
100 ps. Setup ended 1.0 ps short on one endpoint, and hold buffers came to
9.5% of cell area, near the limit of 10%. The top's tree has about 530 ps of
insertion for a strip 735 um long, which is what spreads it; a shorter
trunk along the strip is the next change to try.

Detailed route
--------------

The detailed router's first pass took 47 minutes with four threads on a
partly loaded machine and left 9,491 violations, against 7,800 to 8,400 in
the slice's first pass on a tenth of the area:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9491.
   [INFO DRT-0267] cpu time = 02:44:11, elapsed time = 00:47:18, memory = 12537.00 (MB), peak = 13350.60 (MB)

The run went on after this record was first written. The router needed seven
passes (9,491, 1,334, 845, 24, 6, 6 and 0 violations) and 2 h 21 min with
four threads, and fill, the final stage and the stream followed.

Final stage
-----------

The first final report read the top's tree far too short (slice clock pins
at 182 ps, flat skew 210 ps at SS). The tree's own nets were named like the
buffers that drive them, and the parasitics name a net's nodes NET:N, so the
reader took those nodes for pins of the buffers (STA-1652, a few hundred
warnings) and the nets lost their wires. ``flow/back/top_final.tcl`` now
renames every net named like an instance before it writes and extracts
(226 nets here), and the tree script names its nets apart. Run again on the
same filled database:

.. code-block:: text

   stage final: 226 nets renamed apart from instances
   clock top registers slow: 4465 pins, insertion 500.2 to 580.2 ps, mean 542.9 ps, skew 79.9 ps
   clock slice pins slow: 8 pins, insertion 341.6 to 367.4 ps, mean 349.7 ps, skew 25.8 ps
   clock flat slow: slice registers 486.6 to 601.5 ps, all registers 486.6 to 601.5 ps, skew 114.9 ps
   clock flat fast: slice registers 309.8 to 408.3 ps, all registers 296.3 to 408.3 ps, skew 112.0 ps
   stage final: setup WNS -40.5 ps TNS -281.7 ps at SS, hold WNS -11.6 ps at FF (13.9 at SS)
   stage final: 24580 cells, 3647.8 um2, hold buffers 348.0 um2 (9.5%), SLVT 52 (0.2%)

Setup lost 40 ps from the global route's estimate on paths across the strip
(``g_picker[2]`` to ``g_picker[0]``), whose capture registers hang on a
clock gate that drove 23 fF with 122 ps of slew.

Sign-off
--------

``signoff run signoff/txc_top.toml -j 6`` on this database took 80 minutes,
76 of them in drc. It passed 22 checks, drc, lvs, grid, routing, crossings,
mutants, coverage, bench, gatesim and power among them, and failed these:

.. list-table::
   :header-rows: 1

   * - check
     - sign-off's line
     - cause and change
   * - structure
     - 22 constant outputs and 18 unread inputs not listed
     - the update format's reserved bits, register bits 29 and 31, the
       register port's byte address and upper write data; listed under
       ``[[allow]]`` with reasons
   * - equiv, rtl
     - 64 of 856 macro inputs differ: ``u_slice_*/scan_in``
     - the RTL tied the slices' scan inputs low and the netlist joined them
       into chains; the RTL now joins them as the stitching does
   * - ir
     - VDD 1.90%, VSS 5.79% (at most 1.8%)
     - three source points a bump missed every VSS M8 crossing; sources now
       cover the pad, and the M8 straps stand 8 um apart
   * - slack
     - setup -40.5 ps at SS; hold -11.6 ps at FF; hold -30.9 ps from
       ``mbist_en`` in shift and capture
     - a larger setup margin at global route; ``mbist_en`` gets a port
       buffer, which hold repair needs
   * - clocks
     - register clock slew up to 138.6 ps at TT, 1,664 of 4,537 pins over
       60 ps
     - clock gates drove up to 49 registers without a tree; a gate above
       16 registers or 30 um now gets one
   * - electrical
     - slew over 320 ps on four data pins (355 ps at worst); ``mbist_en``
       without a port buffer
     - a slew margin of 35% at global route; the port buffer
   * - levels, record
     - the slice's last full run read FAIL; no row in runs/signoff.csv
     - the slice is signed off again before the top
