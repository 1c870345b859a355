stale_mend_02: the slice tells stale map entries apart, and its layout
=======================================================================

This run mends the stale map entries of Alpamayo-TXC verification, Stale
map entries, in the RTL and lays the mended slice out in the outline fixed
at RTL freeze. The mechanism is given in Alpamayo-TXC specification, Stale
map entries, and its review in the design review's rows T1 to T9.

The recorded mend and its faults
--------------------------------

``runs/stale_mend_01.patch`` kept each buffer's lap bit and each queue's
head bits 8 to 0 in flops, 2,176 of them, and held a queue's head at a
window's first slot while the last window held an entry. Besides its area
(81.1% of the outline, global placement refused), it had two faults of its
own, each now caught by a bench test that passes on the present RTL and
fails on the patch applied to commit cbcdccb:

.. code-block:: text

   +test=stale_lane_reissue   on the patch: the completion of buffer 3, issued on slot 0 of local
                              queue 2 beside a reissue of buffer 10, must take its head to 1, but
                              the head is 0; counter 2 rises by 1, expected 0
   +test=stale_lap_latency    on the patch: slot 0 of queue 709 completed on buffer 100, and the
                              first update past it came 681 cycles later, over 66

The first is the patch's lap write taking lane 0's buffer whenever lane 0
holds an issue, accepted or not. The second is its window barrier, which
crossed a window's first slot only in a cycle with no queue-state write of
the queue, so a queue issued every other cycle never crossed while it kept
issuing. The barrier also held a queue for good when a second buffer of the
last window never completed.

The change
----------

The present form needs no head copy and no barrier. Only a second buffer on
a slot leaves a stale entry, and only an issue behind the posted tail that
fills no gap can give a slot a second buffer. A 24-bit gap window in each
queue-state row tells such an issue from a gap fill, so only a real second
buffer, or a fill more than 24 slots behind the tail, flags the queue. The
slots that a flagged queue's head passes are listed; while an index is
listed, a completion there is checked by its buffer's lap bit, and a sweep
of the map marks every stale entry of the list before the index leaves it.
The lap bits sit in the queue-state's unused bits 39:32, written through a
queue of eight rows.

Forms that were tried on the way and dropped, each at the bench or at
placement:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - form
     - outcome
   * - lap bits in 1,024 flops, passed list of eight, every issue behind
       the tail flags the queue
     - bench 16 of 16; slice cells 4,235.4 um\ :sup:`2` at synthesis
   * - the same, list of four, gap window
     - 3,475.2 um\ :sup:`2`, 73% starting utilization
   * - lap bits in the queue-state, one write a lap bit
     - 2,811.0 um\ :sup:`2`; ``+test=latency`` failed: the queue taken past
       slot 16384 issues every cycle and its lap writes waited for free
       write cycles, so the ports did not take the records in time
   * - the same with rows merged in an eight-row queue
     - bench 16 of 16, workload 3.9253 records a cycle

The review of the first form (rows T1 to T8) found that its hold did not
cover a queue whose flag had cleared, that held queues asked again at once
and could starve the sweep for good, that a full list could hold a queue as
long as others moved, and that the 9-bit limit wrapped at ``SCAN_WIDTH``
256. Each is mended as the row says.

At placement the new paths first left the slice 1 ps of setup with ideal
clocks (the bank write data then followed the duplicate decision through a
fanout of 64); choosing the bank, map and queue-state ports' row, data and
mask from registers and leaving only the write enable on the late decision,
registering the lap push and the reordered flag, and making a completion
wait while its lap bits are queued instead of forwarding them brought it to
13.8 ps before the last change (the gap window's select from the 9-bit
distance).

Layout
------

The slice of commit de61a34 was laid out by ``make signoff-slice`` on
twelve threads, from synthesis to GDS in 36 minutes, and signed off. Its
sign-off passed every check of the layout and failed only those that run
the bench, since its list then chained the first form of ``+test=doubles``
after ``+test=stale_issued`` (below).

.. code-block:: text

   slice cells 3036.7 um2 with scan, memories 1966.3 um2, outline 79.920 x 96.120 um, utilization 65.1%
   [INFO GPL-0019] Utilization:                    81.383 %
   stage clock tree repaired: setup WNS 25.2 ps TNS 0.0 ps at SS, hold WNS 15.0 ps at FF (23.8 at SS)
   stage global route repaired: setup WNS 10.1 ps TNS 0.0 ps at SS, hold WNS 23.1 ps at FF (48.8 at SS)
   stage global route repaired: 28258 cells, 3371.7 um2, hold buffers 198.9 um2 (5.9%), SLVT 270 (1.0%)
   stage detail route: 0 violations
   stage final: setup WNS 2.4 ps TNS 0.0 ps at SS, hold WNS 11.6 ps at FF (41.9 at SS)
   PASS placement, grid, size, structure, design, lvs, routing, macros, crossings, parasitics,
        electrical, slack, corners, equiv, rtl, drc, clocks, exceptions, constrained, sdc, power, ir
   FAIL bench, coverage, mutants, gatesim (the chained doubles run), record

.. image:: stale_mend_02.png
   :width: 480
   :alt: routed slice of run stale_mend_02

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - release 1.1 (route_top_13)
     - stale_mend_02
   * - cells at synthesis, placed
     - 18,721, 21,482
     - 24,851, 28,258
   * - cell area placed (um\ :sup:`2`)
     - 2,492.2
     - 3,371.7
   * - setup at SS, hold at FF
     - +24.6 ps, +18.9 ps
     - +2.4 ps, +11.6 ps
   * - IR drop
     - 0.31%
     - 0.27%
   * - register clock slew
     - 17.6 ps
     - 20.5 ps
   * - hold buffers, SLVT
     - 6.1%, 0.9%
     - 5.9%, 1.0%

The top was not laid out with this slice.

The last changes
----------------

After the layout, ``+test=doubles`` in its later form found queues of slice
4, which has 13 reordered queues for four list entries, with a completed head
slot unreturned for more than 8,000 cycles. Three causes were found and mended in the RTL of the commit
after de61a34, which has no layout:

- The sweep read a map macro only when no record at the input queue's head
  named it, a condition chosen for timing, which under load left it only the
  cycles of its 16-cycle patience: about 21 cycles a row. It now reads when
  no record reads the macro, as first written; the timing of that address
  has not been laid out.
- Queues held for want of an entry asked again at once, so held scans kept
  the scanner and, through ``issue_block``, the issues busy. They now wait
  for the round's end as the others do.
- The entries freed at a round's end went to whichever released queue
  scanned first, and one queue lost for more than 8,000 cycles. Queues that
  waited in a round now take those entries before later ones.

With these, ``+test=doubles`` still fails its bounds, but not for good: with
both raised in a copy outside the repository, seed 1 passed, every head at
its last slot 6,749 cycles after the last completion and a completed head
slot waiting at most 10,096 cycles. It is a listed miss (``make
bench-doubles``).

``+test=doubles_few``, the same traffic with three reordered queues in each
of the three slices, passes alone at two seeds but fails after
``+test=stale_opened``: in slice 1 buffer 321 was issued on slot index 93 at
18,162 ns and its completion accepted at 18,170 ns, and at 18,850 ns the
sweep marked the entry stale from a captured value ``83a1`` (a live entry of
local queue 3 at index 161, not the entry's value since 18,162 ns). The
buffer's next issue, of slot 1141 of queue 26, was dropped as a reissue and
the head stopped there (design review T9). A trace of the sweep showed the
cause: it had asked for row 40's lap bits in the cycle in which a record's
write left that row with no listed entry, finished the row while the read
was in flight, and the read then set the lap flag of row 40 in the next
round, which was marked from the previous row's captured entries. The
commit after ceca6cc mends it; ``+test=doubles_few`` then passes after
``+test=stale_opened`` and joins sign-off's list there.

The pipeline model, extended for the change, found one more fault in the
RTL then standing (its counterexample 15): a scan held in the last cycle of
a round was parked after the round had released its parked queues, and the
round freed its entry, so the queue was never asked for again. Such a scan
now asks again at once. With that, the model finds no error in 5,400,919
states to 50 steps. Each of the six other fault switches of the change gave a
counterexample with the release in place, and the release's own switch gives
counterexample 15.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 RTL
     - this run
   * - bench runs
     - 12 of 12 in sign-off's list, stale runs outside and failing
     - 12 of 12, 16 items, the stale runs and the two fault tests inside
   * - sustained workload (records a cycle)
     - 3.9293
     - 3.9253
   * - reclaim latency (cycles)
     - 15
     - 15
   * - slice rate, one queue, two queues, through the top
     - 1.9656, 1.9389, 1.9690, 1.5987
     - the same
   * - scanner unit tests
     - 7 a width
     - 8 a width (``listed_hold`` added)
