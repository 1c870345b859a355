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
``BENCH PASS``. The watchdog is 40 us of simulated time (80 us for
``review`` and ``latency``, 60 us for ``errors``), scaled with the core
period when a run slows the core clock.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - plusargs
     - covers
   * - ``+test=workload``
     - sustained workload on queues 16k, the throughput figure
   * - ``+test=latency``
     - reclaim latency bound, and the double-scan cases on a queue taken past
       slot 16384
   * - ``+test=random +seed=7``
     - random traffic on 64 random queues
   * - ``+test=resets +seed=3``
     - each reset alone in mid-traffic, an access in the first cycle after
       each reset, a register reset cutting every step of a write and of a
       counter read
   * - ``+test=resets +seed=4 +period_ns=32``
     - the same with the core clock slowed to 32 ns, so that the core-busy
       part of the register-reset hold-off acts on its own
   * - ``+test=errors``
     - records that must be dropped and counted, and a completion of a slot
       that the head has passed
   * - ``+test=backpressure +seed=5``
     - update-stream backpressure and merge fairness
   * - ``+test=registers``
     - every register, slow hosts
   * - ``+test=bist`` and two runs with ``+mbist_fault``
     - March C- without and with a planted memory fault
   * - ``+test=review``
     - the directed cases of the design review, a slice fed two records a
       cycle and every slice of the top at the credit bound, all four ports
       sending to one slice

Two checks run in every test. ``reg_ack`` and ``reg_rdata`` may change only
at a rising edge of ``reg_clk``, which the bench checks by sampling
``reg_clk`` whenever either of them changes. A completed slot at a queue's
head must reach the update stream within 4,000 core cycles.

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
duplicate and the head must stop at 256. The run ``+test=stale_issued`` also
issues slot 256 on another buffer before the stale completion, which must
still be a duplicate. The slice cannot meet that case: both map entries then
hold the same queue and ``slot[7:0]``, and the bitmap, head and tail are
those of a legal second buffer on slot 256, so the slice takes the stale
completion as slot 256's and the real one as a duplicate. The run is a
listed miss, outside sign-off's list, run by ``make bench-stale-issued``,
which fails.

Mutant survivors
----------------

The draw of sign-off 1.6d (default seed) left five survivors in the slice
and six in the top. A rerun draws the same mutants. Each survivor below is
either caught by a check added for it or changes no output for any input
that the interface allows. With the checks above, ``make bench`` catches 27
of 30 mutants over all modules and 19 of 20 in control logic in the slice,
and 28 of 30 and 18 of 20 in the top. Coverage is unchanged at 99.4% of
lines and 99.4% of branches in the slice and 99.5% and 99.1% in the top. Sign-off's
mutant and coverage checks in the release run, route_top_12, read the same
figures at both levels.

.. list-table:: Slice level
   :header-rows: 1
   :widths: 8 30 62

   * - number
     - mutant
     - answer
   * - 3
     - ``rtl/txc_slice.sv:337``, ``clear_row[2]`` inverted in the
       queue-state write row while clearing
     - Equivalent. The clear then writes row ``r ^ 4`` in place of row
       ``r``, which visits all 128 rows once in 128 cycles, so the
       queue-state holds zeros when ``cfg_init_done`` rises, as before. No
       other access reaches the queue-state while clearing, because no port
       accepts a record before every slice has finished, and a reset during
       the clear starts it again at row 0.
   * - 6
     - ``rtl/lib/txc_clock_gate.sv:8``, test enable at the ``SE`` pin of a
       memory read clock gate inverted
     - Equivalent. The read clock then runs in every cycle, but the memory
       reads only when ``ren_in`` is high, and ``ren_in`` is the gate's own
       enable. Read data change in exactly the same cycles.
   * - 12
     - ``rtl/slice_retire.sv:181``, the wrapped arm of ``tail_further``
       stuck at 0
     - Equivalent at the ports. The posted tail is written only when
       ``tail_further`` is high, into bits [31:16] of the queue-state row
       under its own mask, and is read back only as ``tail``, which feeds
       ``tail_further`` alone. The window check, the head and every output
       use the head field. The assertion in ``slice_retire`` that the posted
       tail only moves away from the head watches it in RTL simulation, but
       mutants are simulated without assertions. The bench does not reach
       inside ``dut`` (a rule of the sign-off, which also runs it on
       netlists), so it has no port at which the tail shows.
   * - 22
     - ``rtl/slice_scanner.sv:122``, ``done_head[14]`` stuck at 0 in the
       forwarded head
     - Caught by ``+test=latency``. The run takes one queue of slice 0 past
       slot 16384 in windows of 64 slots over the four ports, then repeats
       the double-scan cases of the design review there. The second scan
       takes the first one's head with bit 14 set, and the mutant reports a
       head 16384 slots back.
   * - 99
     - ``rtl/txc_slice.sv:325``, ``bank_port_read[0]`` stuck at 1
     - Equivalent. Bank 0 is then read in every cycle at the row that the
       port would read anyway. The retire stage uses bank data only in the
       cycle after its own read for a completion, and the scanner only in
       the cycle after a scan start, which also reads every bank. An extra
       read changes the data only in a cycle that follows no requested
       read, when nothing uses it. The BIST reads through its own enable.

.. list-table:: Top level
   :header-rows: 1
   :widths: 8 30 62

   * - number
     - mutant
     - answer
   * - 6
     - ``rtl/slice_bist.sv:54``, reset of ``compare_pending`` lost in slice 2
     - Equivalent for every reset that the interface allows. A reset must
       stay low for at least four cycles, and the slice's reset then lasts
       as long. ``compare`` is cleared in the first reset cycle, so
       ``compare_pending`` is 0 from the second, and ``bist_fail`` is held
       clear for the whole reset.
   * - 7
     - ``rtl/lib/txc_sram.sv:33``, BIST write enable stuck at 1 for
       ``u_map0`` of slice 2
     - Equivalent. The macro is then written in every BIST cycle with the
       registered row and data. In a read cycle of a March C- element the
       data are already that element's write value, which the next cycle
       writes to the same row, and the read takes the old contents at the
       same edge. The read-only last element writes 0 over rows that hold
       0, and idle BIST cycles write the last row again with its last value.
       The pass and fail results are therefore the same. Contents after BIST
       are undefined, since the core must be reset before traffic resumes.
   * - 10
     - ``rtl/top_slice_picker.sv:59``, bit 0 of slice 6's rotating pointer
       stuck at 0
     - Caught by ``+test=review`` (port rotation). The pointer then stays at
       0, so ports 0 and 1 take both lanes of slice 6 while they have
       records, and ports 2 and 3 wait for all of them.
   * - 25
     - ``rtl/lib/txc_clock_mux.sv:9``, ``reg_clk`` inverted at the register
       clock mux
     - Caught in every run by the check that ``reg_ack`` and ``reg_rdata``
       change only at a rising edge of ``reg_clk``. The register port then
       runs on the falling edge, where the bench also drives and samples it,
       so its accesses still completed.
   * - 102
     - ``rtl/slice_init.sv:10``, ``done`` of slice 5 stuck at 1
     - Equivalent. Every slice leaves reset in the same cycle and clears
       for 128 cycles, so the AND of the eight done levels, which gives
       ``cplN_ready``, ``STATUS`` bit 0 and the BIST start, rises in the
       same cycle. Slice 5's lookup is enabled early but takes only from
       its input queue, which stays empty until the ports accept records.
   * - 110
     - ``rtl/txc_slice.sv:327``, bank write enable of slice 7 stuck at 1
     - Equivalent. The bank is then written in every cycle, but the write
       mask is zero unless the memory clear, a set or a scan clear writes,
       and the memory changes only the masked bits.

