Alpamayo-TXC verification
=========================

The design is verified by one testbench, ``tb/txc_tb.sv``, which drives the
four completion ports, the update stream and the register port of
``txc_top`` and checks what it sees against the record model
(``model/txc_model.sv``). The model predicts the outcome of every accepted
record, the counters and the head that each update must carry. The bench
looks only at the ports: those of the top, and those of one more
``txc_slice`` that it drives directly to measure a slice's own rate. That
slice is idle, with its clock stopped, in every other run. ``make bench`` runs it through ``signoff`` at
both levels with mutants and coverage; at the slice level the same runs
judge the slice where it stands in the top.

Runs
----

Each run is one plusargs entry of ``design.json`` (and of
``designs/txc_slice.json``). A run passes when its last line is
``BENCH PASS``. ``+then=`` names further tests, separated by commas, that
the run performs after its first, each after a core reset and from the
run's first random state, so that sign-off's twelve runs hold every test.
The watchdog is 40 us of simulated time for each test of a run (80 us for
``review`` and ``latency``, 60 us for ``errors``), scaled with the core
period when a run slows the core clock.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - plusargs
     - covers
   * - ``+test=workload``
     - sustained workload on queues 16k, the throughput figure
   * - ``+test=latency +then=bist,stale_lap_latency``
     - reclaim latency bound, and the double-scan cases on a queue taken past
       slot 16384; March C- without a planted fault; the reclaim latency of
       a queue issued and completed on every cycle from head 0, the first
       slot of a lap
   * - ``+test=random +seed=7``
     - random traffic on 64 random queues
   * - ``+test=resets +seed=3``
     - each reset alone in mid-traffic, an access in the first cycle after
       each reset, a register reset cutting every step of a write and of a
       counter read
   * - ``+test=resets +seed=4 +period_ns=32``
     - the same with the core clock slowed to 32 ns, so that the core-busy
       part of the register-reset hold-off acts on its own
   * - ``+test=errors +then=registers,stale_lane_reissue``
     - records that must be dropped and counted, and a completion of a slot
       that the head has passed; every register, slow hosts; a reissue and
       an accepted issue in one pair at the single slice's lanes
   * - ``+test=backpressure +seed=5``
     - update-stream backpressure and merge fairness
   * - ``+test=bist`` with ``+mbist_fault``, two runs
     - March C- with a planted memory fault
   * - ``+test=review``
     - the directed cases of the design review, a slice fed two records a
       cycle and every slice of the top at the credit bound, all four ports
       sending to one slice
   * - ``+test=stale_issued``, ``+test=stale_opened +then=doubles_few``
     - a completion of a slot that the head has passed, once the slot 256 on
       has been issued or opened as a gap (Stale map entries); second
       buffers on slots of reordered queues within the passed list (Second
       buffers on one slot)

Two checks run in every test. ``reg_ack`` and ``reg_rdata`` may change only
at a rising edge of ``reg_clk``, which the bench checks by sampling
``reg_clk`` whenever either of them changes. A completed slot at a queue's
head must reach the update stream within 4,000 core cycles.

The slice's RTL holds five assertions: a head and a tail or gaps written in
one cycle, a head write without its planned cycle or beside an issue at E5,
an open and a set on one bank write port, the posted tail moving back
towards the head, and an overflow of the lap write queue. Each judges only
after the slice's reset has acted on a clock edge: the top's gate-level runs
keep the slices as RTL and begin from random and all-ones register states,
which no assertion may judge before the reset. A flag that only the
assertions read starts clear and sets on the first edge in reset; synthesis
ignores assertions, so the flag leaves no register.
With the retire stage's hold of issues behind a scan's head write removed
in a copy, every run of the bench fails on the first two of them, the
workload's at 265 ns.

Port rotation
-------------

With all four ports sending to one slice, each port offers a new record
every cycle and the slice takes two. The shared pointer of the rotating
priority moves on every cycle that grants, so a waiting port is taken within
three grants. The bench counts, for each port that has a record waiting, the
records that the other three ports have transferred since its own last
transfer. More than 12 fails the run. The design reaches at most 5. The case
runs on every slice, with 16 issues and then 16 completions on each port.

Register-reset hold-off
-----------------------

After a register reset alone the front end takes no request for four
``reg_clk`` cycles and until the synchronized core-busy level is low. At the
specified clocks (1.176 ns and 8 ns) the core finishes any access within
four ``reg_clk`` cycles of the reset, so the four cycles alone hide the
core-busy part. The run ``+test=resets +seed=4 +period_ns=32`` slows the
core clock to 32 ns, four ``reg_clk`` cycles. A register reset of four
cycles then cuts a counter read at each of 20 register cycles of its
handshake, starting 13 cycles after ``reg_req`` rises, and an ``ID`` read
follows in the first register cycle after the reset. A counter read keeps
the core busy for five core cycles after it starts, so the core is still
busy when the four hold-off cycles have passed. A front end without the
core-busy part takes the ``ID`` read at once, and the core's acknowledge of
the cut counter read completes it with the counter's value.

The run was seen to fail on a copy of the sources outside the repository
in which ``top_register_port`` starts a command without waiting for the
core-busy level (``& ~busy_sync`` removed from ``start``), with the tree's
RTL unchanged::

   signoff run signoff/txc_top.toml --only design,bench -j 4 --out build/signoff/nobusy

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 74 s
           fail run/test=resets,seed=4,period_ns=32: BENCH FAIL, after: ERROR at
           72315000 ns, cycle 2260: ID read right after a register reset that cut
           a counter read after 13 register cycles gives 00000118

Cuts 13 to 28 register cycles after ``reg_req`` failed (16 errors), and
every other run, ``+test=resets +seed=3`` included, passed.

Note that the hold-off covers a busy level that the core raised before the
reset. The core raises it up to three core cycles after the request level
rises, so every cut starts at least three core cycles after ``reg_req``
(``ceil(3 * period / 8 ns) + 1`` register cycles). At a 32 ns core clock a
request that a reset cuts earlier can reach the core after the hold-off,
and the ``ID`` read that follows then returns the counter's value. At the
specified clocks three core cycles are less than one ``reg_clk`` cycle, so
this cannot happen.

Register-reset sweep
--------------------

The hold-off above is not enough on its own: a register reset that cuts an
access within three core cycles of its request could let the next request
complete with the cut access's data. The run ``+test=resets +seed=4
+period_ns=32 +reset_sweep`` adds the reset sweep, which cuts reads and
writes at every ``reg_clk`` edge of the handshake with both resets, at core
periods of 1.176, 8, 32 and 80 ns (runs/eco_resets_01.rst). It found 10
errors at 32 and 80 ns on the register port of release 1.0 and finds none on
the present one. The top configuration's fault
``tests/faults/link_on_register_reset.patch`` puts the handshake back on the
register reset, and sign-off's ``faults`` check expects the bench to fail on
it.

Slice rate
----------

A slice must retire two completions a cycle when they hit different banks.
The top's eight credits carry at most 1.6 records a cycle into one slice, so
the rate is measured at a slice that the bench feeds directly, two records a
cycle with every credit returned at once, in ``+test=review``. Each run
counts the cycles from the edge that takes the first pair to the edge at
which the slice's accepted-completions counter reaches the total, and fails
when the rate falls below the ideal count of cycles plus 8, an allowance for
the fill and drain of the run (the pipeline from the input queue to the
counter takes 4 of them).

.. list-table:: ``+test=review`` on the RTL
   :header-rows: 1
   :widths: 52 16 16 16

   * - run
     - completions
     - a cycle
     - bound
   * - 100 queues, every pair on two banks and both map macros
     - 800
     - 1.9656
     - 1.9608
   * - one queue behind an open head slot
     - 254
     - 1.9389
     - 1.8815
   * - two queues behind an open head slot
     - 508
     - 1.9690
     - 1.9389
   * - through the top, every slice in turn
     - 512
     - 1.5987
     - 1.5610

In the first run two banks take records every cycle for 50 cycles at a time,
so a scan's gather runs short of those banks and records are held for one
cycle after 64 cycles; these holds cost the run its 3 cycles over the fill
and drain.

Stale map entries
-----------------

``+test=errors`` issues two buffers on slot 0 of queue 559, completes the
first, and after the head has passed slot 0 completes the second, then
issues and completes slots 1 to 255. The second completion must be a
duplicate and the head must stop at 256, and it is.

Two runs check the same stale completion once the posted tail has passed
the slot 256 on. ``+test=stale_issued`` issues that slot on another buffer
before the stale completion, and ``+test=stale_opened`` issues the slot 257
on instead, which opens slot 256 as a gap. In both the stale completion must
be a duplicate and the head must stop at 256 until that slot completes, and
it does (Alpamayo-TXC specification, Stale map entries).

Two further tests hold the slice to faults of an earlier form of the mend,
which kept the lap bits in flops and held a queue at the first slot of each
window, and both pass. ``stale_lane_reissue`` gives the single
slice, with its input queue empty, one pair whose lane 0 is a reissue of a
valid buffer and whose lane 1 an accepted issue of another buffer on slot 0
of a second queue. That buffer was last issued on slot 256 of a first
queue. Its completion must then be accepted, with the second queue's head
taken to 1, and the counters must show one reissue, one issue and one
completion accepted. A mend that writes the lap of the lane 0 record
counts the completion as a duplicate. ``stale_lap_latency`` issues and
completes slots 0 to 199 of queue 709 on port 1, one record a cycle, with
``COAL_COUNT`` 1 and ``COAL_TIMER`` 50. Every slot must be passed by an
update within 66 cycles of its completion, the 16 of the reclaim bound and
the timer, and the last update must carry head 200. On the slice of run
stale_mend_01, the first update of the queue came 681 cycles after the
completion of slot 0, and 190 of the 200 slots were passed late.
Both tests fail on that form (run stale_mend_02).

Second buffers on one slot
--------------------------

``+test=doubles`` drives 31 reordered queues (13 in slice 4, 9 each in
slices 1 and 6) and ordered queues in the other slices. About one issue in
eight puts a second or third buffer on an issued slot of the same port, and
those buffers complete first, within 8 slots after the head passes, more than
256, 512 or 1,000 slots after it, or never; some pairs of issues arrive in
falling order, and some issues jump to the window's far end and leave gaps
that are filled later. The model predicts every outcome, the counters are
checked at the end, a completed head slot may wait at most 8,000 cycles, and
every head must reach its last issued slot within 3,000 cycles of the last
completion.

The run is a listed miss, outside sign-off's list and run by ``make
bench-doubles``, which fails. Slice 4 holds more reordered queues than the
passed list has entries, so queues wait for entries and for the sweep
rounds (Alpamayo-TXC specification, Stale map entries). With both bounds
raised in a copy outside the repository, seed 1 passed: every head reached
its last slot 6,749 cycles after the last completion, and a completed head
slot waited at most 10,096 cycles. On the slice with the lap bits in flops
the same test passed with its own bounds and caught the RTL of release 1.1
and the removed flag. It missed a lookup that never hits, a sweep that never
marks and a low that moves at the round's start, which ``+test=stale_issued``
catches for the last two.

``+test=doubles_few`` runs the same traffic with three reordered queues in
each of the three slices, within the passed list's four entries, and is in
sign-off's list after ``+test=stale_opened``. Alone it passes at seeds 1 and
2, a completed head slot waiting at most 499 and 1,117 cycles. It found the
sweep marking a freed buffer's entry stale from another row's entries, so
that buffer's next issue was dropped as a reissue and its queue's head
stopped for good (design review T9, now mended).

The pipeline model's counterexamples 15 to 21 (Alpamayo-TXC models) have no
directed test of their own; the stale runs and ``+test=doubles`` reach the
cases they name without the exact timing.

Mutant survivors
----------------

The draw of sign-off 1.6d (default seed) leaves four survivors of 30 in the
slice and four in the top. With the checks above, ``make bench`` catches 26
of 30 mutants over all modules and 19 of 20 in control logic in the slice,
and 26 of 30 and 18 of 20 in the top. Each survivor below changes no output
for any input that the interface allows, by the argument given; none is
proved. Sign-off's own analysis, which sets aside reads that no output uses
and a clock gate's test pin, does not finish on these designs.

.. list-table:: Slice level
   :header-rows: 1
   :widths: 8 30 62

   * - number
     - mutant
     - answer
   * - 3
     - ``rtl/txc_slice.sv:371``, ``clear_row[2]`` inverted in the
       queue-state write row while clearing
     - The clear then writes row ``r ^ 4`` in place of row ``r``, which
       visits all 128 rows once in 128 cycles, so the queue-state holds
       zeros when ``cfg_init_done`` rises. No port accepts a record while the
       clear runs, and a reset during it starts it again at row 0.
   * - 6
     - ``rtl/lib/txc_clock_gate.sv:8``, test enable at the ``SE`` pin of a
       memory read clock gate inverted
     - The read clock then runs in every cycle, but the memory reads only
       when ``ren_in``, the gate's own enable, is high.
   * - 11, 26
     - ``rtl/txc_slice.sv:359``, a bank's read enable stuck at 1
     - The bank is then read in every cycle. The retire stage and the scan's
       gather use bank data only in the cycle after a read that they asked
       for, whose row the port reads as before. BIST reads through its own
       enable.
   * - 102 (control)
     - ``rtl/slice_counters.sv:25``, reset value of ``access`` inverted
     - The counters then see an access in the first cycle after a reset. A
       write clears a counter that the reset has just cleared, and a read
       loads ``cfg_rdata`` with a count of zero, its reset value. No outcome
       can arrive in that cycle, since no port accepts a record while the
       memory clear that follows the reset runs.

.. list-table:: Top level
   :header-rows: 1
   :widths: 8 30 62

   * - number
     - mutant
     - answer
   * - 4
     - ``rtl/txc_slice.sv:362``, the memory clear's row select of the bank
       ports lost in slice 3
     - The banks keep what they held before the reset. Every issue that
       moves a posted tail clears the bits from the stored tail up to its
       slot, map entries are cleared, and bits from the tail on lie beyond
       the room of every scan, so no bit that the clear leaves reaches a
       duplicate check or a head.
   * - 7
     - ``rtl/slice_bist.sv:54``, reset of ``compare_pending`` lost in slice 2
     - A reset lasts at least four cycles. ``compare`` is cleared in the
       first, so ``compare_pending`` is 0 from the second, and ``bist_fail``
       is held clear for the whole reset.
   * - 8
     - ``rtl/lib/txc_sram.sv:33``, BIST write enable stuck at 1 for
       ``u_map0`` of slice 2
     - In a read cycle of a March C- element the extra write carries the
       value that the row already holds or the one that the next cycle
       writes, and the read takes the old contents at the same edge.
       Outside BIST the mux selects the functional enable.
   * - 24
     - ``rtl/lib/txc_sync.sv:15``, reset value of the register port's busy
       synchronizer inverted
     - The first request after the memory clear may then start one or two
       ``reg_clk`` cycles earlier. The core is idle by then, and the
       interface gives no latency for that request.

