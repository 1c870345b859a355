Alpamayo-TXC design review
==========================

The plan of Alpamayo-TXC was reviewed against the specification's targets
before design work, and the revised plan was reviewed again. Each row below
is a case that failed in the plan as it stood, with the fix that the
specification now carries. Rows R1 to R11 come from the first review and C1
to C3 from the second.

Severity is high when a target fails or the design cannot work, medium when
a target is at risk, and low when a stored value is wrong while every target
holds.

.. list-table::
   :header-rows: 1
   :widths: 5 23 7 21 26 18

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - R1
     - A 78 x 92 um slice holds 2,990 um\ :sup:`2` of cells and 1,966
       um\ :sup:`2` of macros at 69%. The 54% held only as an average over
       the strip with its nearly empty corridors, and the row came to 696 um,
       not 680.
     - high
     - Utilization counted per partition. Slice 87 x 106 um (53.7%), strip
       760 x 128 um.
     - ``scripts/check_floorplan`` in CI holds the placed slice to 54%
       within 3 points. Trial global route of the placed slice.
     - Passed: ``scripts/check_floorplan`` holds the placed slice at 53.7%
       (run place_slice_07), with no overflow in its trial global route, and
       ``make check-floorplan-strip`` holds the strip to 6:1 within 0.3
       (6.16:1). ``make own-utilization`` reads 54.0% for the slice and
       53.7% for the top's mid region at the floorplan (runs/own_03.rst).
       The slice was built at 80.784 x 97.2 um and the strip at 734.832 x
       119.34 um.
   * - R2
     - Four credits a slice, with a credit loop of four to five cycles once
       the return from slice 7 to port 0 is registered. The ports reach 3.35
       to 3.67 records a cycle, and under 3.3 with map and queue-state
       replays, against 3.5.
     - high
     - Eight-entry input queue, eight credits a slice, registered return.
     - ``+test=workload`` on ``q = 16k``. ``+test=backpressure``.
       ``+test=review`` offers every slice two records a cycle from the two
       ports of the other half of the strip.
     - Passed: ``+test=workload`` at 3.93 records a cycle,
       ``+test=backpressure``, ``+test=review``.
   * - R3
     - Completions for slots 0 and 1 of one queue, one cycle apart. The
       second scan starts before the first writes back, reads head 0 and both
       bits, and the two events count four slots for two completions.
     - high
     - A queue is scanned again three cycles after its previous start at the
       earliest, its read on the edge of the previous scan's writeback, whose
       head and clears are forwarded.
     - ``make model``, and ``make model-faults``, whose run without the rule
       finds this case.
       ``make test`` starts scans of one queue three cycles apart.
       ``+test=review`` sends two completions of one queue close together
       in both orders, and in every slice starts second scans one to four
       cycles behind the first.
     - Passed: ``make model``, ``make model-faults``, ``make test``,
       ``+test=review``.
   * - R4
     - The E10 clear has no write port. A set of another queue in the same
       bank and cycle collides with it, and a whole-word set of the same
       queue after it restores a cleared bit, so the head later passes an
       incomplete slot.
     - high
     - Every write under the bit mask. A scan books the bank and queue-state
       write ports for E10, and no set or issue read is granted two cycles
       after a scan read.
     - ``make model``, and ``make model-faults``, whose run without the
       booking finds a port used twice. ``+test=review`` sets bits of the scanned queue and of another
       queue in a cleared bank at ten distances around the clear, then fills
       a whole window to show that no cleared bit came back.
     - Passed: ``make model``, ``make model-faults``, ``+test=review``.
   * - R5
     - Issues and the scanner both rewrite the queue-state row, three cycles
       apart. A pending count of 0 with a slot outstanding, or a head moved
       back to 0, follows.
     - high
     - Pending count not stored (tail less head). Issues write only the tail
       and the scanner only the head, under the bit mask.
     - ``make model``. ``+test=review`` sends an issue of a queue at ten
       distances behind the completion that starts its scan, then fills the
       window and issues at ``head + 256``.
     - Passed: ``make model``, ``+test=review``.
   * - R6
     - An issue writes its map entry before the window check. An issue at
       head + 256, or of a buffer still valid, leaves a valid entry whose
       completion sets the bit of an incomplete slot.
     - high
     - Entry written at E6 only if it is invalid and the slot is in the
       window, else the issue is dropped and counted.
     - ``+test=errors`` issues at ``head + 256``, ``head - 1`` and ``head +
       32768``, reissues a valid buffer, and follows dropped issues with
       their completions. ``+test=review`` sends issues and their
       completions back to back on every port.
     - Passed: ``+test=errors``, ``+test=review``.
   * - R7
     - At ``SCAN_WIDTH`` 128, a scan that reaches its width clears the
       request, and slots completed beyond it wait for a completion that
       never comes.
     - high at 128
     - A scan whose count equals ``SCAN_WIDTH`` requests the queue again.
     - ``make test`` at ``SCAN_WIDTH`` 128 and 256, nine cases at each.
       ``make model`` at a reduced width, and ``make model-faults``, whose
       run without the rule finds a slot left unreturned.
     - Passed: ``make test`` (18 passed), ``make model``,
       ``make model-faults``. The bench runs at 256 only.
   * - R8
     - With every clock gate's test enable on ``scan_en``, all slice root
       gates open in shift and every group shifts on one edge. A scanned
       phase counter can start shift in the wrong phase and lose a bit in
       each chain.
     - high
     - Slice root gates take ``clk_en`` with their test enable tied low. The
       phase counter is outside the chains and held at G0 while ``scan_en``
       is low.
     - Shift simulation through every chain, checking that one slice group
       takes each scan edge, and failing on a cut link.
       ``scripts/check_floorplan`` requires every flip-flop but the phase
       counter to be a scan flip-flop. Shift-edge spacing at SS and FF.
     - Passed. The shift simulation passes on the placed netlists of both
       levels and fails on a cut link (run scan_shift_01), passes on the
       routed slice's final netlist (run scan_shift_02) and on the routed
       top's with the slices' (``make scan-sim-top-final``: 2,979 cycles,
       one slice group a cycle, every chain intact; runs/own_02.rst, and
       again on route_top_04).
       ``scripts/check_floorplan`` passes on the placed slice.
       ``make own-shift-spacing``, which fails on a 1.8 ns scan clock, reads
       9.851 ns at SS and 9.889 ns at FF on the slice with route_top_04,
       timed on one stitched SPEF (runs/route_top_04.rst).
   * - R9
     - Macro power counted twice. The Liberty view's 4.6 mW a macro at full
       access plus 1.0 mW gives up to 314 mW for 56 macros, against 56 mW.
     - medium
     - Each macro counts 1.0 mW at full access, scaled by its workload access
       rates, in place of its Liberty internal power.
     - Power and IR runs at both levels, whose records state the macro power
       and the access rates it came from.
     - Covered by ``make own-macro-power`` and ``make own-ir-workload``
       (runs/macro_power_01.rst, runs/own_03.rst). On route_slice_08's
       workload the memories are read 0.19 to 0.37 and written 0.12 to 0.36
       times a cycle, and count 2.37 mW a slice (19.0 mW in all) by the rule,
       against the plan's estimate of about 2.3 mW. The workload IR check
       counts each memory by the rule; the script shows that its scaled view
       power equals the rate rule within 1.1% and fails on a memory where
       they part. Sign-off's own power and IR checks count the view's power
       (7.69 mW a slice), since its ``power.macro_mw`` setting adds to that
       power and cannot replace it; they pass with that larger count.
   * - R10
     - Every record reads the queue-state at E5 through its one read port,
       so two completions of different queues never retire in one cycle.
     - high
     - Completions do not read the queue-state, and a scan reads only the
       ports that records leave (row S2 below).
     - ``+test=review`` feeds one slice two completions a cycle of different
       queues and banks and requires two a cycle less 8 cycles for the fill
       and drain of the run, and every slice of the top 1.6 a cycle, the
       credit bound, less 8 cycles. ``+test=workload``.
     - Passed: a slice at 1.9656 completions a cycle (800 of 100 queues in
       407 cycles, bound 1.9608), 1.9389 on one queue and 1.9690 on two
       behind an open head; every slice of the top at 1.5987;
       ``+test=workload``.
   * - R11
     - Slice chosen by ``q[2:0]``. 64 queues at a stride of 8 or 16 all land
       in slice 0, which takes at most two records a cycle.
     - medium
     - Slice ``q[2:0] ^ q[5:3] ^ q[8:6]``, local queue ``q[9:3]``.
     - ``+test=workload`` on ``q = 16k``. ``+test=random`` on a random set
       of 64 queues.
     - Passed: ``+test=workload``, ``+test=random`` (seed 7).
   * - C1
     - A completion close behind its own issue reads the map before the
       issue's window check at E6. It is accepted against an issue that is
       then dropped, or it invalidates the entry before the issue writes it
       valid, and the entry stays valid for good.
     - high
     - Every map write, the completion's invalidate included, is made at
       E6. A record one stage behind an older record of its buffer waits one
       cycle at its E5 grant and takes that record's write as it lands.
       Further behind, the write is forwarded without a wait.
     - ``make model``, and ``make model-faults``, whose runs without the
       hold find the case.
       ``+test=review`` sends issues and their completions back to back on
       every port, and dropped issues and a dropped reissue each followed at
       once by its completion. ``+test=errors`` sends reissues directly
       behind an accepted issue.
     - Passed: ``make model``, ``make model-faults``, ``+test=review``,
       ``+test=errors``. The models hold the completion before E3 as the
       plan did, so the RTL's wait and forwarding rest on the bench alone.
   * - C2
     - A register reset during an access clears the captured address and
       data while the core is still writing, so a wrong register or value is
       written. A request just after the reset can start while the core is
       still busy.
     - high
     - The captured address and data are kept through the reset. After it,
       no request is taken for four ``reg_clk`` cycles and until a
       synchronized core-busy level is low.
     - ``+test=resets`` cuts a register write at each of eight steps of its
       handshake and a read in flight, and checks the first request after
       each reset.
     - Passed: ``+test=resets`` (seed 3), and ``+test=resets +seed=4
       +period_ns=32``, whose core clock is slowed so that the core-busy part
       of the hold-off acts on its own. A version of the RTL without that
       part passes the first run and fails the second (Alpamayo-TXC
       verification, Register-reset hold-off).
   * - C3
     - Issues of one queue on two ports arrive as slot 5, then slot 4. The
       second writes the posted tail as 5, back from 6.
     - low
     - The tail is written at E6 only if the stored tail lies in ``[head,
       slot + 1)`` modulo 65,536.
     - The tail is seen at no port or register, so an assertion in
       ``rtl/slice_retire.sv`` checks that every tail write moves the tail
       away from the head. ``+test=review`` issues slots of one queue on two
       ports with the later slot first, then a whole window in descending
       order. ``make model``, and ``make model-faults``, whose runs without
       the rule find the case.
     - Passed: ``+test=review`` with the assertion enabled, ``make model``,
       ``make model-faults``.

Release 1.1 review
------------------

The plan for release 1.1's register-port change, first made as an ECO of the
released top, was reviewed against the specification and the released
RTL of the register front end and core side. Rows E1 to E5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 23 7 21 26 18

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - E1
     - A core reset clears the front end's state that also holds the host's
       acknowledge phase. With ``reg_ack`` high on an ``ID`` read and a
       ``rst_n`` pulse, ``reg_ack`` stays high for good, or falls before
       ``reg_req``.
     - high
     - A core reset touches only the request level and the wait for the
       core's acknowledge. ``reg_ack``, ``reg_rdata`` and the wait for
       ``reg_req`` to fall stay on the register reset.
     - Bench reset sweep: a core reset of minimum width at each cycle of an
       access, ``reg_ack`` high among them, at each core period.
     - Passed on the RTL: the reset sweep's core-reset cuts at the
       four core periods, ``reg_clk`` at four phases (runs/eco_resets_01.rst),
       and ``make model``, whose register model finds no error with release
       1.1's scheme. A front end that puts the host state on the core reset
       fails the sweep with ``reg_ack`` falling before ``reg_req``.
   * - E2
     - With the handshake state off the register reset, a write waiting on
       ``reg_req`` is started four cycles into a four-cycle register reset.
     - high
     - A new command also needs the register reset low and the hold-off
       counter at zero. The counter stays, on the register reset.
     - Bench reset sweep: ``reg_req`` held high for a write through a
       register reset, which must not be performed.
     - Passed on the RTL: eight writes raised two ``reg_clk`` edges
       into a register reset at each core period (runs/eco_resets_01.rst). A
       write raised before the front end has seen the reset may be performed
       once, as the interface document states.
   * - E3
     - A minimum-width core reset (four ``clk`` cycles) can fall between two
       ``reg_clk`` edges, so a register-domain copy of it is never seen and the
       handshake flip-flops stay unknown at power-on.
     - high
     - The handshake half is reset while the synchronized ``memory_ready``
       level is low, which lasts through the memory clear.
     - Four-state reset simulation with a four-cycle ``rst_n`` at each
       ``reg_clk`` phase, and the bench reset sweep with the ``reg_clk`` phase
       swept over 8 ns.
     - Passed: ``make reset-x-sim-phases`` on the RTL (CI) and on the ECO
       netlist of run eco_top_01, at all eight phases; its bad input,
       without the handshake half's reset, fails at every phase. The bench's
       sweep is two-state and leaves power-on to these runs.
   * - E4
     - The [frozen] table keeps placement and the clock tree, but the patch
       adds synchronizer flip-flops and sweeps replaced cells, so the ECO's
       own sign-off cannot pass.
     - medium
     - The new registers and the swept cells are listed under ``except``. The
       bounds on cells added and removed are the ECO's goals.
     - The ECO's sign-off run, frozen check.
     - Passed on run eco_top_01 at commit fbacb38: ``frozen`` 6 of 6 with
       the 5 added registers and 178 removed cells under ``except``. Release
       1.1 is laid out by new runs, route_top_13 and route_top_14, to which
       the row does not apply.
   * - E5
     - New flip-flops come from a fresh synthesis as plain flip-flops outside
       every chain. Stitched, a synchronizer's stages must stay in order and
       the new shift paths need hold repair.
     - medium
     - New flip-flops are scan flip-flops, spliced into the nearest top chain
       first stage before second, and hold is repaired in every mode on the
       changed nets.
     - Shift simulation and flat timing of the ECO netlist, and the ECO's
       sign-off crossings and timing checks.
     - Partly on eco_top_01: its shift simulation passes through every
       chain, and its crossings pass; hold repair and flat timing were not
       run. In route_top_13 and route_top_14 the new flip-flops are stitched
       and repaired by the flow like every other, and route_top_14's shift
       simulations on the routed netlists and its sign-off pass.

The test column names the tests of each row, and a row is covered once every
test named in it passes. The status column gives the runs that passed on the
current RTL.

``+test=NAME`` is a run of the top-level testbench under ``make bench``,
whose twelve runs all pass. ``make model`` runs the Murphi models, and
``make model-faults`` each model with one rule removed, each of which must
find a counterexample. ``make test`` runs the scanner unit test, and
``scripts/check_floorplan`` is the floorplan check in CI. The placement and
scan records are kept in ``runs/``.

Slice pipeline review
---------------------

Two faults of the slice were found after layout, and the pipeline that mends
them was reviewed again. Rows S1 to S4 hold the cases.

.. list-table::
   :header-rows: 1
   :widths: 5 23 7 21 26 18

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - S1
     - Two buffers issued on slot 0 of one queue, the first completed, the
       head moved to 1, then the second completed: its map entry keeps
       ``slot[7:0]``, so it set the bit of slot 256. With slots 1 to 255
       completed, the head passed slot 256, which was never issued.
     - high
     - The bits of slots from the posted tail on stay set until an issue
       that moves the tail clears them, scans never clear bits, and the head
       stops at the posted tail. Once slot 256 has been issued or opened,
       the lap bits, passed list and sweep of the stale entry review below
       tell the stale entry apart.
     - ``+test=errors`` (the case above, head and counters checked).
       ``+test=stale_issued`` (slot 256 issued before the stale completion)
       and ``+test=stale_opened`` (slot 256 opened as a gap).
     - Passed: all three.
   * - S2
     - Every accepted completion requested a scan, and a scan held the record
       read slot in its start cycle and two cycles later. A slice fed two
       completions a cycle of different banks retired 1.214 a cycle.
     - high
     - A scan reads each bank row and the queue-state row on an edge at which
       no record reads that macro, and writes only the head. Issues clear
       bits and go alone.
     - ``+test=review``, the slice rate runs (row R10).
     - Passed: 1.9656 completions a cycle.
   * - S3
     - The gather keeps a copy of rows read on different edges. A write that
       lands on a row between its read and the scan's launch, or on the read
       edge itself, would leave the copy behind the memory.
     - high
     - The copy takes each set a cycle after it lands and is compared as the
       row stood one edge before the launch; an issue of the queue drops it;
       a request that arrives in the start cycle stays pending.
     - Scanner unit test (``make test``), the pipeline model (``make
       model``) with its faults, the bench.
     - Passed: ``make test`` at ``SCAN_WIDTH`` 128 and 256, ``make model``,
       sign-off's bench. A random testbench of one slice, kept outside the
       repository, ran 12 runs of about 74,000 completions on the gather's
       first form (before the shared reads, the dropped copy and the
       64-cycle hold) and found no fault; it was not run on the final form.
   * - S4
     - A gather short of a port held records after 16 cycles: with two banks
       used every cycle for 50 cycles at a time, the slice lost 27 cycles in
       427. Held after 128 cycles, two waiting queues among eight were not
       reclaimed during 200 cycles of sets to one bank.
     - medium
     - Records are held after 64 cycles short of a port, and a record's read
       of the gathered row serves the gather.
     - ``+test=review``: the slice rate runs and the one-bank run.
     - Passed: both.

Stale entry review
------------------

The slice that tells a stale map entry from an entry of the next window
(Alpamayo-TXC specification, Stale map entries) changes the slice's
architecture, and its rules were reviewed in the same way before the sweep
was final. Rows T1 to T8 hold the cases; row T9 is a fault that a later test found. The first form that the review read
kept a reordered flag for every issue behind the posted tail, held only
reordered queues at the 256-slot limit, and let the sweep read the queue-state
only after the scan's gather.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 22 16

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - T1
     - A queue listed while reordered empties, so its flag clears, and runs
       on in order past slot 512 before its entry is freed. An issue of slot
       513 on a buffer whose lap bit is 0 is then taken for a stale entry of
       slot 1, and the head stops at 513.
     - high
     - Every scan of a queue that has an entry, flagged or not, is listed
       and held at the 256-slot limit.
     - ``+test=doubles``, the pipeline model (``pipeline_laps``).
     - Fixed. The model finds no error to 50 steps; ``+test=doubles`` is a
       listed miss on its wait bounds (T5).
   * - T2
     - Held scans asked for their queue again at once. With five queues
       held, a gather started every cycle, the sweep's queue-state read never
       had the port, and no round ended: records stayed held for good.
     - high
     - A held queue is parked until the round ends, and asks again at once
       only when held in the round's last cycle. The sweep reads the
       queue-state before the gather, and its patience holds the records.
       The pipeline model found the same loss for a scan held in a round's
       last cycle (its counterexample 15).
     - ``+test=doubles``, the scanner unit test (``listed_hold``), the
       pipeline model.
     - Fixed. ``listed_hold`` passes, the model finds no error to 50 steps.
   * - T3
     - With the list full, a ninth reordered queue waited as long as the
       other queues kept moving, since an entry is freed only after a round in
       which its queue did not move.
     - high
     - While a queue waits for a free entry, no entry grows, so each is
       freed at the end of the round after, and queues that waited in a
       round take the entries freed at its end before later ones.
     - ``+test=doubles`` (13 reordered queues in one slice, four entries).
     - Fixed, not bounded: ``+test=doubles`` waits up to 10,096 cycles for
       a completed head slot (T5).
   * - T4
     - At ``SCAN_WIDTH`` 256 one scan could take the head from low + 256 to
       low + 512, which the 9-bit compare read as 0, so the range became
       empty and a stale entry went unlisted.
     - medium
     - The limit adds the head's distance from low and the count in 10
       bits.
     - Reasoned; the bench runs at ``SCAN_WIDTH`` 128.
     - Fixed, not run at 256.
   * - T5
     - A listed queue's scan held at the 256-slot limit, or for want of a
       list entry, waits for a round's end, which breaks the 16-cycle
       latency for that queue. With 13 reordered queues in one slice and
       four entries, a completed head slot waited up to 10,096 cycles.
     - medium
     - None: only a listed queue is held. The flag is set by a second buffer
       on one slot or a fill more than 24 slots behind the tail, never in
       the workload or the bench's other runs.
     - ``+test=latency``, ``+test=stale_lap_latency``, ``+test=doubles``.
     - Open for listed queues: ``+test=doubles`` is a listed miss.
   * - T6
     - Every reordered queue, including one whose issues only arrive out of
       order, made the sweep run and its completions read the queue-state,
       which cost throughput under out-of-order issue.
     - medium
     - The gap window tells a fill of an opened slot from a second buffer,
       so only a second buffer or a far fill flags a queue.
     - ``+test=workload`` (no flag set), ``+test=review``.
     - Passed: 3.926 records a cycle.
   * - T7
     - The added state takes the slice well past 57% of its outline.
     - medium
     - None within the outline: the lap bits moved into the queue-state's
       unused bits, and the slice starts at 68.2%.
     - Run stale_mend_03.
     - Open; listed in the README.
   * - T8
     - A reissue of a stale buffer on another port can overtake its
       completion, be dropped as a reissue, and leave its slot open.
     - low
     - None in the slice: Alpamayo-TXC interface, Completion ports, already
       requires a buffer to be issued again only on the port of its
       completion, or after an update has passed its slot.
     - None.
     - Rule of the source.
   * - T9
     - ``+test=doubles_few`` after ``+test=stale_opened``: buffer 321 of
       slice 1 was issued on slot index 93 and its completion accepted, and
       the sweep then marked its entry stale with a value read before that
       issue, so its next issue (slot 1141 of queue 26) was dropped as a
       reissue and the queue's head stopped at 1141 for good.
     - high
     - A lap read that the sweep issued in the cycle in which it finished a
       row, because a record had just written the row's only listed entry,
       set the next row's lap flag, and that row was marked from the
       previous row's entries. The sweep now asks for lap bits only while an
       entry is still listed, drops a lap read in flight when it finishes a
       row, and takes lap bits only for the row it holds.
     - ``+test=stale_opened +then=doubles_few``.
     - Passed.

