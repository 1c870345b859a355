Alpamayo-TXC integration
========================

Alpamayo-TXC is delivered to the NIC top as one hard block, ``txc_top``, a
strip of 734.832 x 119.340 um that holds eight hardened ``txc_slice``
partitions and the top's own logic. It lies between the four offload
pipelines, which abut its south edge, and the host interface, which lies
across a channel from its north edge. Its function, ports and registers are
given in Alpamayo-TXC interface.

The hand-off is built by ``make handoff`` from the final files of a build
that ``make signoff`` has signed off. The figures of the power, clock and
port tables and of the weaknesses come from release 1.1, run route_top_14,
in which both levels read SIGNOFF PASS, and its hand-off. Figures that name
route_top_12 or handoff_02 are release 1.0's. Every figure names its run.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placed in its parent
   * - ``txc_top``
     - 734.832 x 119.340
     - unmirrored (R0), south edge against the pipelines
   * - ``txc_slice``
     - 80.784 x 97.200
     - eight times in the top, in one row at y = 12.032 um

.. list-table:: Slices in the strip (origin of each slice's outline)
   :header-rows: 1

   * - instance
     - x (um)
     - orientation
     - instance
     - x (um)
     - orientation
   * - ``u_slice_0``
     - 3.984
     - N
     - ``u_slice_4``
     - 395.688
     - FN
   * - ``u_slice_1``
     - 88.800
     - N
     - ``u_slice_5``
     - 480.504
     - FN
   * - ``u_slice_2``
     - 173.568
     - N
     - ``u_slice_6``
     - 565.272
     - FN
   * - ``u_slice_3``
     - 258.336
     - N
     - ``u_slice_7``
     - 650.040
     - FN

The top's logic stands in a 12 um corridor along the south edge, a 10 um
corridor along the north edge and the mid region between ``u_slice_3`` and
``u_slice_4``. The east slices are mirrored, so that both halves see the
same pin order from the middle.

Pins
----

Every signal pin is on M5 on the north and south edges and on M6 on the east
and west edges. Buses run most significant bit first from west to east.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (x in um, from the west edge)
   * - ``cpl0_valid``, ``cpl0_ready``, ``cpl0_data[47:0]``
     - south
     - M5
     - 72.2 to 111.5
   * - ``cpl1_*``
     - south
     - M5
     - 255.9 to 295.2
   * - ``cpl2_*``
     - south
     - M5
     - 439.7 to 478.9
   * - ``cpl3_*``
     - south
     - M5
     - 623.4 to 662.6
   * - ``scan_in[19:0]``, ``test_mode``, ``scan_en``, ``mbist_fail``,
       ``mbist_en``, ``mbist_done``, ``reg_rst_n``, ``reg_req``, ``reg_ack``,
       ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_rdata[31:0]``
     - north
     - M5
     - 307.7 to 366.2, in this order
   * - ``reg_clk``, ``clk``, ``rst_n``
     - north
     - M5
     - 366.7, 367.4 and 368.1
   * - ``upd_valid``, ``upd_ready``, ``upd_data[127:0]``
     - north
     - M5
     - 368.7 to 427.2
   * - ``scan_out[0]`` to ``scan_out[7]``, ``scan_out[16]``, ``scan_out[17]``
     - west
     - M6
     - y 110.6 to 117.9, in this order from south to north
   * - ``scan_out[8]`` to ``scan_out[15]``, ``scan_out[18]``, ``scan_out[19]``
     - east
     - M6
     - y 110.6 to 117.9, in this order from south to north
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - vertical straps over the whole height, see Power

Each completion port sits near the middle of its quarter of the strip, in
pipeline order from west to east. The exact shapes are in the top's LEF.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply layers
     - blocked in its LEF
   * - ``txc_slice``
     - M1 to M6
     - M1, M2, M5 and M6, pins on M6
     - M1 to M6 over the whole outline
   * - ``txc_top``
     - M1 to M7, M7 over the slices too
     - M1, M2, M5 to M9, pins on M9
     - M1 to M9 over the whole outline, with the supply pins under the M9
       blockage, reached from the bumps above

The NIC routes no signal over the strip and owns nothing below M9 inside its
outline. Signals reach the strip only at its edge pins. M7 runs vertically,
so the top crosses a slice only north to south, and its east-west wiring
runs in the corridors on M4 and M6.

Power
-----

The engine has one supply, VDD and VSS, and no power domains. It is fed only
from bumps above it.

.. list-table:: Power grid of the strip
   :header-rows: 1

   * - layer
     - direction
     - width, pair spacing, pitch (um)
     - role
   * - M1, M2
     - rails
     - 0.018
     - cell rows of the top
   * - M5, M6
     - vertical, horizontal
     - 0.12, 0.072, 5.4 and 0.288, 0.096, 5.4
     - the top's cell areas (each slice's own grid ends on its M6 pins)
   * - M7
     - vertical
     - 0.544, 0.544, 10.8
     - over the whole strip, shared with signals, feeds each slice's M6 pins
   * - M8
     - horizontal
     - 1.6, 1.6, 8.0
     - power only
   * - M9
     - vertical
     - 1.6, 1.6, 12.0
     - power only, the strip's supply pins

The M9 straps stand in VDD and VSS pairs every 12 um over the full height, so
a 16 um bump pad anywhere over the strip lands on at least one strap of each
net. The analysis assumed the chip's 48 um bump grid as a checkerboard in
three rows at y = 11.67, 59.67 and 107.67 um and 15 columns from x = 31.42
to 703.42 um, 23 VDD and 22 VSS bumps, each joined to the M9 straps of its
net under its pad. The NIC's bumps must connect to the M9 pins directly. The
strip's M8 and M9 end inside its outline, and the analysis took the bumps
alone as sources. A joint of the NIC's M8 or M9 to the strip's at its edges
was not analysed.

Static IR drop is held to 3% per rail at 1.25 times the sustained workload's
power and in shift with half the scan flip-flops toggling, the drops of the
two levels added. The memories count 1.0 mW when read and written every
cycle, scaled by their rates in the workload (2.467 mW a slice with
leakage in run route_top_14, method in run macro_power_01). The figures rest on the memory's typical-only model and are
estimates.

.. list-table:: Static IR drop, run route_top_14 (own IR checks)
   :header-rows: 1

   * - case
     - rail
     - slice
     - top, bumps to slice pins
   * - 1.25 times the workload
     - VDD
     - 0.30%
     - 0.84%
   * - 1.25 times the workload
     - VSS
     - 0.38%
     - 0.85%
   * - shift
     - VDD
     - 0.03%
     - 0.33%
   * - shift
     - VSS
     - 0.04%
     - 0.33%

The drops of the two levels add, to at most 1.4% on either rail.
Sign-off's own IR check, at the workload's power with the memories' Liberty
power (7.69 mW a slice), read 0.47% in the slice and 1.15% in the top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - period
     - modes
   * - ``clk``
     - ``core_clk``
     - 1,176 ps (850 MHz)
     - func, bist
   * - ``clk``
     - ``scan_clk``
     - 10 ns (100 MHz)
     - shift, capture
   * - ``reg_clk``
     - ``reg_clk``
     - 8 ns (125 MHz), asynchronous to ``clk``
     - func and bist (in shift and capture the register domain runs on
       ``clk`` through a test mux)

Every clock is constrained with 35 ps of setup and 8 ps of hold uncertainty
and a 5% early and late derate on cells and nets. The NIC's tree must deliver
``clk`` to the pipelines' and the host interface's registers balanced
against the engine's port registers, whose mean arrival is given below.

.. list-table:: Clock arrival after the clock pin, run route_top_14 and its hand-off (ps)
   :header-rows: 1

   * - port
     - corner
     - mean at the port registers (sign-off)
     - range
   * - ``clk``
     - SS
     - 532.5
     - 528.4 to 612.7 (late, flat, slices included)
   * - ``clk``
     - FF
     - 332.2
     - 340.2 to 428.1 (late, flat, slices included)
   * - ``reg_clk``
     - SS
     - 100.6
     - 83.4 to 95.2 (model)
   * - ``reg_clk``
     - FF
     - 56.0
     - 47.8 to 54.9 (model)
   * - slice ``clk``
     - SS
     - 204.0
     - 163.8 to 234.7 (model)
   * - slice ``clk``
     - FF
     - 123.5
     - 100.5 to 160.8 (model)

Every figure is for the rising edge. Sign-off's mean is the midpoint of the
early and late arrival at the top's own registers, with the input driver of
the constraints on the clock port, and the port budgets count from it. The
flat range is the own skew check's late arrival at all 16,729 core-clock
registers, slices included. The model ranges are the Liberty models' clock
tree paths, which leave out that driver and the derates.

OpenSTA's model writer picks the earliest and latest register of a clock by
its whole latency, the slices' internal latency included, and then writes
only the top's part of that latency. The top's models of release 1.0 are
therefore short by a slice's internal latency (156 to 231 ps) wherever an
end of the range lies inside a slice, and at FF their minimum on ``clk``
lies above their maximum. The hand-off target now writes each clock tree
path as the whole latency less the source latency, from the same session
with derates unset, and ``make handoff`` fails a model whose minimum lies
above its maximum. For the 1.0 models, which stay as shipped, the NIC must
use these figures on ``clk`` instead, in ps, without derates or the port's
driver:

.. list-table::
   :header-rows: 1

   * - corner
     - edge
     - 1.0 model, min to max
     - corrected, min to max
     - flat timing, min to max
   * - SS
     - rise
     - 291.0 to 316.0
     - 451.8 to 547.4
     - 455.8 to 552.6
   * - SS
     - fall
     - 315.1 to 628.0
     - 492.4 to 628.0
     - 499.3 to 628.0
   * - TT
     - rise
     - 237.9 to 260.4
     - 359.1 to 443.3
     - not run
   * - TT
     - fall
     - 257.3 to 282.6
     - 385.6 to 478.6
     - not run
   * - FF
     - rise
     - 300.6 to 227.3
     - 300.6 to 383.7
     - 300.6 to 385.6
   * - FF
     - fall
     - 312.0 to 246.5
     - 312.0 to 413.1
     - 312.0 to 418.4

The corrected figures lie 0 to 6.9 ps below flat timing, which was run once
on the route_top_12 build and is not part of the hand-off target.

Port budgets
------------

Each port delay counts from the mean clock arrival at the engine's port
registers, which the written constraints give as the clock pin of the
register nearest that mean at each corner. The NIC must meet the outside
share. Inputs are taken as driven by a ``BUFx4_ASAP7_75t_L`` and outputs
loaded by 10 fF.

.. list-table:: func and bist
   :header-rows: 1

   * - ports
     - clock
     - outside, late
     - outside, early
     - what the NIC must meet
   * - ``cplN_valid``, ``cplN_data``
     - ``core_clk``
     - 470 ps
     - 0
     - the pipeline's launch and wire to the pin within 470 ps, and no
       earlier than the engine's register clock
   * - ``cplN_ready``
     - ``core_clk``
     - 470 ps
     - 0
     - the wire and setup from the pin to the pipeline's register within
       470 ps
   * - ``upd_ready``
     - ``core_clk``
     - 590 ps
     - 0
     - the host interface's launch and the channel within 590 ps
   * - ``upd_valid``, ``upd_data``
     - ``core_clk``
     - 590 ps
     - 0
     - the channel and the host interface's setup within 590 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 4 ns
     - 0
     - the register master's launch and wire within 4 ns of the 8 ns period
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 4 ns
     - 0
     - the wire and the master's setup within 4 ns
   * - ``scan_in``, ``scan_out``, ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - 588 ps
     - 0
     - half the core period outside
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 1,176 ps to the synchronizer
     - no hold check
     - asynchronous assertion, held low for at least four cycles of its
       clock

In shift and capture every input except the clocks and resets has 4 ns
outside against ``scan_clk``, and every output 4 ns. ``test_mode``,
``scan_en`` and ``mbist_en`` are static in each mode. Sign-off's port skew
figure for the top is 35.1 ps (run route_top_14).

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized
in their own domain. Each must stay low for at least four cycles of its
clock with the clock running. Either may be given alone.

.. list-table::
   :header-rows: 1

   * - event
     - what the ports do
   * - ``rst_n`` low
     - ``cplN_ready`` and ``upd_valid`` are low, a beat not yet transferred
       is lost, and the core's registers, thresholds, counters and queue
       state are cleared. The register port withholds ``reg_ack``.
   * - ``rst_n`` rises
     - Each slice clears its memories in 128 core cycles. ``cplN_ready``
       stays low and ``reg_ack`` is withheld until every slice has finished.
       The first record is accepted on the cycle after ``cplN_ready`` rises.
   * - ``reg_rst_n`` low
     - The register front end returns to idle and ``reg_ack`` falls. The
       completion ports and the update stream carry on unchanged. An access
       cut by the reset is performed once or not at all.
   * - ``reg_rst_n`` rises
     - A new request is taken no earlier than four ``reg_clk`` cycles later,
       and only once the core has finished any access in progress.

Both resets are held high in shift and capture. The full outcomes are given
in Alpamayo-TXC interface, Resets and start-up.

Scan
----

The engine has 20 chains of ``SDFHx1`` flip-flops, whose outputs are
inverting, so each chain inverts its data according to its length. The
chain lengths below are those of the stitched databases of route_top_12.

.. list-table::
   :header-rows: 1

   * - chain ports
     - path
     - flip-flops
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - chain ``i`` of slices 3, 2, 1 and 0, in that order
     - 4 x 169 or 4 x 170
   * - ``scan_in[15:8]`` to ``scan_out[15:8]``
     - chain ``i`` of slices 4, 5, 6 and 7, in that order
     - 4 x 169 or 4 x 170
   * - ``scan_in[16]`` to ``scan_in[19]``
     - the top's own flip-flops
     - 1,132, 1,138, 1,132 and 1,133

A slice's chains 2, 5 and 7 hold 169 flip-flops, the others 170.

Shift is entered with ``test_mode`` and ``scan_en`` high and the tester's
100 MHz clock on ``clk``. A phase counter in the top clocks one slice group
per scan cycle, in the order G0 (slices 0 and 7), G1 (1 and 6), G2 (2 and
5) and G3 (3 and 4), so that group edges fall one scan period apart and only
one group loads the grid at a time. The top's own chains shift on every
cycle. The counter is held at G0 while ``scan_en`` is low, so a shift must
begin with ``scan_en`` rising and last a multiple of four scan cycles. A
load of the slice chains takes 16 x 170 = 2,720 scan cycles. In capture
(``test_mode`` high, ``scan_en`` low) every group takes one edge together.

The shift simulation through every chain passes on the final netlists of both
levels (slice 1,702 cycles, top 2,979), and the shift-edge spacing between
groups measured flat is 9.852 ns at SS and 9.886 ns at FF (run
route_top_12). No test patterns have been generated, and a pattern generator
must model the staggered shift.

Memory BIST
-----------

BIST runs March C- at the core clock on all 56 memories, every slice in
lockstep.

#. Stop traffic (every ``cplN_valid`` low) with ``rst_n`` high.
#. Raise ``mbist_en`` and hold it. The completion ports accept no record
   meanwhile.
#. Wait for ``mbist_done``, which is high from the 1,323rd ``clk`` edge at
   which ``mbist_en`` is high.
#. Read ``mbist_fail``, or ``STATUS`` and the fail registers below through
   the register port.
#. Lower ``mbist_en`` and pulse ``rst_n``, since the test destroys the
   memory contents. Traffic resumes once ``cplN_ready`` rises.

.. list-table:: Status registers
   :header-rows: 1

   * - address
     - register
     - bits
   * - 0x004
     - ``STATUS``
     - [0] memory clear done in every slice, [1] BIST done, [2] BIST failed
   * - 0x020
     - ``BIST_FAIL0``
     - bit 7s+m set when memory m of slice s failed, slices 0 to 3
   * - 0x024
     - ``BIST_FAIL1``
     - bit 7(s-4)+m set when memory m of slice s failed, slices 4 to 7

Memories 0 and 1 are the buffer map, 2 to 5 the bitmap banks and 6 the
queue-state. BIST passes on the slice's final netlist, clean and with each
of eight planted faults found (run route_top_12).

Corners and models
------------------

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - checks
   * - SS
     - 0.63 V, 100 C, maximum RC
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - reported, and the typical Liberty views
   * - FF
     - 0.77 V, 0 C, minimum RC
     - hold and setup

ASAP7 has one set of extraction rules, so the maximum-RC and minimum-RC SPEF
files of each level are the same extraction under two names. The 56 memories
are ``fakeregfile_128x64``, whose only Liberty view is a typical one and
which has no layout. Every path that starts or ends at a memory takes that
view at every corner, with a 10% derate in place of 5%, and every power and
IR figure counts its power, so these figures are estimates. The memory's
cell in the GDS is empty.

The Liberty models give each output one clock-to-output arc, the late one,
since OpenSTA's ``write_timing_model`` writes no early arc (run handoff_02).
A hold check against a model is therefore optimistic by up to the figures
below, which the NIC must keep as margin on every path from these outputs,
or time the strip from its netlist and SPEF.

.. list-table:: Late less early clock-to-output, run handoff_02 (ps)
   :header-rows: 1

   * - model
     - SS, largest
     - SS, mean
     - FF, largest
     - FF, mean
   * - ``txc_top``
     - 26.3
     - 17.5
     - 14.7
     - 8.7
   * - ``txc_slice``
     - 33.2
     - 22.6
     - 19.1
     - 12.5

Hand-off files
--------------

``make handoff`` runs after ``make signoff`` and writes
``build/handoff/txc_slice`` and ``build/handoff/txc_top``. It checks that the
final files exist and never starts the flow again.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``, ``LEVEL.gds``
     - final database and stream, as sign-off judged them (slices merged in
       the top's GDS)
   * - ``LEVEL.v``
     - final netlist with scan, without fillers and taps
   * - ``LEVEL.lef``
     - abstract, the slice's from its flow and the top's written here
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, one corner a session, the top's from its func
       constraints without driving cells
   * - ``LEVEL_slow_maxrc.spef``, ``_typical.spef``, ``_fast_minrc.spef``
     - parasitics, one extraction
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - every mode at every corner, written out from a timing session with
       numbers for every delay and the comment of each committed line
   * - ``reports/timing/``
     - setup and hold by clock pair, the worst paths, slew and capacitance,
       each for func and shift at SS and FF, and the late and early
       clock-to-output times
   * - ``reports/ir/``
     - static IR per rail at 1.25 times the workload and in shift, and
       sign-off's own IR check
   * - ``reports/sdc_check.txt``, ``reports/signoff_report.json``
     - the read-back of every written SDC against sign-off's figures, and
       sign-off's report
   * - ``manifest.txt``
     - every file with its size and sha256, the commit, the run and
       sign-off's verdict, with a mark on the files that sign-off judged

The port delays of a written SDC name a reference register, chosen at each
corner, so each mode has one file a corner. Each file is read back alone on
the final netlist and SPEF. It must give sign-off's setup and hold figures
for its mode and corner, and ``check_setup`` must find exactly what it finds
with the committed constraints. In run handoff_02 all 24 files matched
sign-off to the thousandth of a picosecond.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - does
   * - ``make signoff``
     - both levels from the checkout to GDS, sign-off and the own scripts
   * - ``make release RELEASE_RUN=NAME``
     - ``make signoff`` with ``--record``, sign-off's ``--release`` run of
       each level in ``build/signoff/release_slice`` and
       ``build/signoff/release_top``, then ``make handoff`` naming the run
   * - ``make handoff``
     - the hand-off of both levels (``HANDOFF_RUN`` names the run in the
       manifest and ``HANDOFF_JOBS``, 4 by default, the sessions at a time)
   * - ``make handoff-check``
     - the SDC read-back and the timing reports alone
   * - ``make handoff-bad``
     - reads back a func SDC without one port's input delays, and fails
       unless the read-back finds it

Release 1.1
-----------

Release 1.1 changes the register port and the slice (Alpamayo-TXC release
1.1) and is laid out anew by run route_top_14. The outlines of both levels
are those of release 1.0, and the slice's pins are placed by the same script
from the same ports. Figures that name route_top_12 or handoff_02 are
release 1.0's. The NIC top owner
must take every view of both levels again, and time the NIC again with them.
A slice now sends reclaim events on up to four edges after the edge that
lowers ``rcl_ready``, within the six that the top's event queue takes.

Weaknesses
----------

* Hold at FF is +4.18 ps in every mode at the top's sign-off (run
  route_top_14), just above the cell ECO's 4 ps margin. The NIC side's own
  hold margin at the outputs comes on top of the models' missing early arcs
  (Corners and models).
* Core-clock skew within 100 ps is met only through the cell ECO's 32 delay
  buffers (136.5 ps at SS and 143.1 ps at FF before them, 84.3 and 87.9 ps
  after, run route_top_14). Sign-off's top-only ``clock_skew_ns`` reads
  68.0 ps.
* The models have no early clock-to-output arcs (Corners and models).
* The 1.0 top models' clock tree paths on ``clk`` are short by the slices'
  internal latency (Clocks). The hand-off target corrects them, and its
  check on the order of minimum and maximum would not have caught the SS and
  TT models, which were in order but short.
* Timing, power and IR through the memories rest on a typical-only model and
  are estimates. Sign-off counts the memories' Liberty power (7.69 mW a
  slice), which its settings can add to but not replace. The own IR check
  counts the specification's rate rule.
* The flat OpenSTA session takes the slices' root clock gates off their
  constant enable in func and bist, since OpenSTA passes no edge through a
  clock gate whose enable is held at 1.
* No scan patterns and no SDF are delivered.
