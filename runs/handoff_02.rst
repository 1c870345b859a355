Hand-off views of route_top_12
==============================

``make handoff HANDOFF_RUN=route_top_12`` ran in route_top_12's clone and
build folder (commit 01ab31b, both levels SIGNOFF PASS under sign-off 1.6d)
after its ``make signoff`` had ended at 08:32, beside the top's ``--release``
sign-off run, and ended at 08:38 with exit 0. It rebuilt none of the flow's
stages. Each level's folder holds 46 files (209 MB for the slice, 451 MB for
the top). The manifests name commit 01ab31b "with uncommitted changes": the
one change in the clone was ``runs/signoff.csv``, which the run's
``--record`` had renewed and which the release commit carries.

SDC read-back
-------------

Each mode's constraints were written at each corner from a session that
reads them as sign-off does, and each written file was read alone on the
final netlist and its SPEF in a session of its own. All 24 read-backs give
sign-off's setup and hold figures to the thousandth of a picosecond:

.. list-table:: Worst slack of the read-back, equal to sign-off's (ps)
   :header-rows: 1

   * - level
     - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - txc_slice
     - func, bist
     - 15.433
     - 232.817
     - 338.859
     - 52.245
     - 34.739
     - 15.901
   * - txc_slice
     - shift, capture
     - 5,330.968
     - 5,527.217
     - 5,633.258
     - 52.245
     - 34.739
     - 15.901
   * - txc_top
     - func, bist
     - 33.783
     - 217.989
     - 307.624
     - 20.315
     - 13.031
     - 4.053
   * - txc_top
     - shift, capture
     - 1,116.481
     - 1,134.254
     - 1,143.464
     - 20.315
     - 13.031
     - 4.053

``make handoff-bad``, which removes the input delays of ``bist_addr[0]`` from
the slice's func SDC at SS and reads it back, failed as it must:

.. code-block:: text

   handoff-bad: input delays of get_ports {bist_addr[0]} removed
   FAIL txc_slice func slow: check_setup finds other items than with the committed constraints
   handoff-bad: the missing port delay was found

Clock insertion
---------------

.. list-table:: Clock arrival at the registers, rising edge (ps)
   :header-rows: 1

   * - level
     - clock
     - corner
     - mean (sign-off)
     - range
   * - txc_slice
     - ``clk``
     - SS
     - 198.1
     - 160.7 to 231.4 (model)
   * - txc_slice
     - ``clk``
     - FF
     - 121.8
     - 98.7 to 156.3 (model)
   * - txc_top
     - ``clk``
     - SS
     - 529.2 (top's own registers)
     - 515.6 to 601.7 (flat, every core-clock register)
   * - txc_top
     - ``clk``
     - FF
     - 330.1 (top's own registers)
     - 329.6 to 413.1 (flat, every core-clock register)
   * - txc_top
     - ``reg_clk``
     - SS
     - 101.2
     - 86.5 to 98.4 (model)
   * - txc_top
     - ``reg_clk``
     - FF
     - 57.8
     - 50.3 to 57.6 (model)

The means are sign-off's ``clock_arrival`` figures, from which the port
budgets count. The model ranges are the Liberty views' minimum and maximum
clock tree paths, without the clock port's input driver or derates. The
top's ``clk`` range is the own skew check's arrival over all 15,321
core-clock registers, flat on the stitched SPEF. The top's model again gives
clock tree paths on ``clk`` whose minimum lies above their maximum at FF
(300.6 against 227.3 ps), so the flat range stands in their place.

Early clock-to-output
---------------------

The models have no early clock-to-output arcs (``write_timing_model``
writes the late arrival alone). ``clock_to_output.tcl`` measured the
difference on each output edge, with the written func constraints and no
derates:

.. list-table:: Late less early clock-to-output (ps)
   :header-rows: 1

   * - level
     - corner
     - output edges
     - largest
     - mean
   * - txc_slice
     - SS
     - 134
     - 33.2
     - 22.6
   * - txc_slice
     - FF
     - 134
     - 19.1
     - 12.5
   * - txc_top
     - SS
     - 332
     - 26.3
     - 17.5
   * - txc_top
     - FF
     - 332
     - 14.7
     - 8.7

A hold check against either model is optimistic by up to these figures,
which the NIC side must keep as hold margin at the outputs.

Not run
-------

No SDF is written. The top's abstract and models were not read back into a
NIC-level session.
