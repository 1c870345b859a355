Alpamayo-TXC protocol models
============================

The ordering rules of Alpamayo-TXC are checked by two Murphi models before
and beside the RTL. The record protocol model follows each record as a
message from the completion ports through one slice's tables to the
coalescer and the host. The pipeline model runs one slice cycle by cycle
from E2 to E10 with all its tables. Both are explicit-state models checked
by rumur at the smallest size at which requests collide. ``make model`` runs
them outside CI and fails on any error, counterexample, deadlock or run past
five minutes.

Record protocol model
---------------------

``murphi/txc_protocol.m`` has two ports, two queues, two buffers, a window of
two slots over slot numbers modulo 4, one coalescer entry and a one-update
flush buffer. Each table is a process that takes one message at a time, and
each message is checked against the state of its receiver. A message that
the receiver's state does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - message
     - from, to
     - expected state of the receiver
   * - issue
     - port, buffer map
     - entry invalid. The entry becomes pending and a window check goes to
       the queue-state.
   * - completion
     - port, buffer map
     - entry valid for the same queue and slot, or invalid after a dropped
       issue. A pending entry holds the completion at the head of its port.
   * - window check
     - buffer map, queue-state
     - slot inside the window. The posted tail moves only forward.
   * - issue result
     - queue-state, buffer map
     - entry pending. It becomes valid, or invalid when the issue is dropped.
   * - set
     - buffer map, bitmap
     - bit clear, slot inside the window. The queue's scan request is set.
   * - reclaim event
     - scanner, coalescer
     - new head equal to the last event's head plus the count
   * - update
     - coalescer, host
     - head further on than the host's head, by at most the slots
       reclaimed

The source issues slots of each queue in order, within the window of the
last update that the host has taken, on either port. It sends a completion
on the port of its issue, at any later time. It may also issue a slot one
window beyond the next one, which the slice must drop, and then sends that
issue's completion too. The coalescer flushes an entry when its count
reaches the threshold of 2, when a new queue needs the entry, or at any time
by its timer.

Pipeline model
--------------

``murphi/txc_pipeline.m`` fires one rule per core cycle of one slice. Records
pass from the input queue through the E3 map read, the entry check at E4 and
the bank or queue-state read at E5 to the writes at E6. A scan reads its
queue's rows from its E7 edge on, launches at E8, counts at E9 and writes the
head at E10. The model holds the buffer map, the bitmap banks and the
queue-state as tables, the scheduler's request bits and candidate, and the
scanner's view of the rows that it gathers.

Every write lands at the edge that ends its cycle, and a read at that edge
returns the row as it stood before the edge, as the macros do. A write
therefore reaches a read on its own edge only through a forward that the
design has. These are the set and the open that land at a completion's E5
read, the head of the E10 event and the tail that land at an issue's E5 read,
and the map writes forwarded at E3 and E4. The gather has no forward. Every
read and write of the map macros, the bitmap banks and the queue-state, the
gather's reads and the opens included, is checked against one read and one
write per macro and cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - size
     - ``pipeline``
     - ``pipeline_queues``
     - ``pipeline_laps``
   * - queues
     - 1
     - 2
     - 1
   * - buffers, each in a map macro of its own
     - 2
     - 2
     - 2
   * - window (stands for 256)
     - 4 slots
     - 2 slots
     - 2 slots
   * - slot modulus (stands for 65,536)
     - 8
     - 4
     - 8
   * - bitmap banks (stand for 4)
     - 2
     - 2
     - 2
   * - ``SCAN_WIDTH`` (stands for 128)
     - 2
     - 1
     - 2
   * - ``PATIENCE`` (stands for 64)
     - 1 cycle
     - 1 cycle
     - 1 cycle
   * - gap window (stands for 24 bits)
     - 4 bits
     - 4 bits
     - 2 bits
   * - passed list (stands for 8 entries)
     - 1 entry
     - 1 entry
     - 1 entry
   * - map rows of a sweep round (stand for 128)
     - 1
     - 1
     - 3
   * - sweep patience (stands for 16)
     - 1 cycle
     - 1 cycle
     - 1 cycle
   * - input queue (stands for 8 entries)
     - 2 entries
     - 2 entries
     - 2 entries
   * - records sent per cycle
     - 1
     - 1
     - 1
   * - issues outside the window
     - yes
     - no
     - no
   * - slots issued on a second buffer
     - no
     - no
     - yes
   * - ``rcl_ready`` low for any number of cycles
     - yes
     - no, a gathered scan launches at once
     - no

All three configurations come from one file. The second and third are made
by ``make model`` with ``sed`` on the constants. With two banks, each bank row of the first
configuration holds two positions of the window, so an open and a set can
meet on one bank. The second configuration adds what one queue cannot show:
two completions of different queues on one bank at E5, a scan of one queue
among the records of the other, a choice between two waiting queues, and a
gather that reads its bank rows before an issue of its queue lands and its
queue-state row after it, because the other queue's issue holds the port.

The stalls and bypasses are those of the design. Two records leave the input
queue together only when they name different map macros, and E3 moves to E4
only once every record at E4 has been granted. At the E5 grant the records
go in order, and the younger replays a cycle when both need one bank or both
are issues. An issue is granted alone, because its open may reach any bank.
A record waits one cycle at E4 while an older record of its buffer is at E5
and then takes that record's map write, and older writes reach it by the
forwards at E4 and E3. No issue is granted while a scan that moves the head
is at E8, so an issue's tail write never meets the head write at E10. When a
gather has been short of a port for ``PATIENCE`` cycles, every record is held
for one cycle. The RTL waits 64 cycles, and the model waits one, so that the
hold is reached at the model's depth. The rule is the same at any value.

The memory clear sets every bitmap bit. A completion is a duplicate when its
bit is set and was not opened at its read edge, or when the record ahead sets
it on that edge. An accepted completion sets its bit and requests a scan of
its queue. An accepted issue writes its map entry. When ``slot + 1`` lies
further from the head than the stored tail, modulo the slot modulus, the
issue also writes the tail and opens (clears) the positions from the stored
tail up to ``slot + 1`` at the same edge. Scans never write the banks.

The scheduler keeps one request bit per queue and a candidate. The candidate
starts when no gather is resident or the resident one launches in that
cycle. The start clears its queue's request, but a request that arrives in
the start cycle stays set, because its set lands on the start's read edge.
No queue becomes the candidate while it is the candidate, is gathered, or has
a scan at E8 or E9. With no request waiting, an accepted completion at E6
becomes the candidate at once.

The gather reads each bank row of its queue and the queue's row of the
queue-state on an edge at which no record reads that macro. A record that
reads the same row on that edge serves the gather too. The view of a held
row is the memory as it stood before the last edge: the data read at that
edge, or the scanner's copy, which takes each set of the row one cycle after
it lands. The copy takes no open and no tail write. From the cycle after an
issue of the queue lands, every row held is dropped and read again. The scan
launches once every row is held and the registered ``rcl_ready`` is high, and
it counts on the view, so a set that lands on the launch edge or the edge
before it is left to a later scan of its queue. The count is the number of
set bits from the head up to the first clear one, at most ``SCAN_WIDTH`` and
never past the posted tail. A count of 0 writes nothing, and a count equal to
``SCAN_WIDTH`` requests the queue again.

Stale map entries
-----------------

A slot gets a second buffer only through an issue behind the posted tail
that is not a gap fill, and the third configuration lets the source make
one. While a buffer holds a slot, the source may allocate a second buffer to
it, at most two to a slot. The second's issue may reach E5 before or after
the first, and the completion of whichever buffer is left once its twin has
completed may arrive at any later time or never. The model holds the pieces
of the mend as the RTL does.

* Map entries are live, stale or free. A completion frees its entry, a
  completion of a stale entry of its queue is a duplicate that frees it, and
  an issue that finds a stale entry is a reissue.
* Each buffer has the lap bit of its last accepted issue, written at E6 and
  read by its completion at E5 and by the sweep.
* Each queue-state row has a gap window of ``GAPS`` bits, read and
  forwarded with the tail. An accepted issue that moves the tail shifts it
  and sets the bits of the slots it opens, and an issue behind the tail
  whose bit is set clears it. Any other issue behind the tail sets the
  queue's reordered flag, and an issue that finds the head at the posted
  tail clears it.
* At E9 a scan of a flagged or listed queue extends its list entry or
  creates one. It is held and its queue parked when the head would pass
  more than a window beyond low, when the queue has no entry and none is
  free, or while the list is crowded. A held scan writes no head and sends
  no event, and parked queues are requested again when a round ends.
* A completion whose live entry lies in its queue's range ``[low, high)``
  takes the passed lap at E4, and at E5 it is a duplicate when its buffer's
  lap bit equals it.
* A sweep round sets every mark to high and visits ``SWEEP_ROWS`` rows.
  Every buffer lies in the last row, and the rows before it hold free
  entries, so that a round takes as many cycles as its reads need. Each
  macro is read on a cycle when no record takes it at E3, the lap bits when
  no record of their buffer is at E5, and each mark is written on a cycle
  when no record writes its macro. An entry written by a record at or after
  the sweep's read is not marked. After ``SWEEP_PATIENCE`` cycles of waiting
  the sweep holds records from E3 and E4. Two cycles after the last row,
  every low takes its mark and an entry whose low equals its high is freed.
* A mark that lands while a record holds the entry at E3 or E4 reaches that
  record's copy.

Positions in the list are slots modulo twice the window, as the RTL's nine
bits are slots modulo 512. The lap bit of a slot is ``slot / WINDOW`` modulo
2, so the slot modulus of the third configuration is four windows. The
ghost fields ``second`` and ``passed`` mark the descriptors and records of a
slot with two buffers and of a slot that the head has passed. The source
drops an issue it has not sent once its slot is passed, so that no issue
waits until the slot numbers wrap.

The third configuration does not finish within five minutes, so ``make
model`` runs it to a depth of ``LAPS_BOUND`` (50) cycles and source steps.
The fault runs of the mend find their counterexamples at 21 to 36 steps.

A scan held in the cycle in which a sweep round ends was a fault of the
first RTL of the mend (counterexample 15). The round's release took the
parked queues as they stood before that cycle, the held queue was parked
after it, and the round freed the queue's list entry. With the list empty no
round started, so the queue was never requested again and its completed
slots were never reclaimed. The slice now asks for a queue held in a round's
last cycle again at once. ``RELEASE_HELD_SCAN`` models that, and its fault
run finds counterexample 15.

In addition to the properties below, the pipeline model checks the scan's
view and the bits beyond the tail. At launch the view must equal the rows as
they stood before the last edge, which the model keeps as a ghost copy once
every row is held. A head write must start at the stored head, stop at the
posted tail at the latest, and pass only slots whose issue and completion
were both accepted. Between the head and the tail the bitmap holds exactly
the completed slots, and from the tail on every bit is set. A completion
whose entry names a slot that the head has passed therefore finds its bit
set while the slot's position lies at or beyond the tail. The model's source
never sends such a completion, since it takes one slot issued on two
buffers, so this property is checked on the bitmap alone.

Writing the model took the following decisions.

* The round-robin order of the scheduler is left open. The candidate may be
  any queue that the scheduler is allowed to pick.
* The registered ``rcl_ready`` may be low only while a gathered scan could
  launch, and it is high once the source stops, so that a drained pipeline
  is not mistaken for one held back by the top.
* Each buffer has a map macro of its own, so two records can leave the input
  queue as a pair. The source sends one record a cycle, and pairs form
  behind a stall.
* The model keeps the writes of the last edge to the gathered rows as the
  RTL does, as that edge's sets and a flag for an issue. It keeps the sets
  and the flag only while a row is held, and the ghost copy only once every
  row is held, so that idle fields stay undefined.
* The entry that a record checks at E4 is the map as it stands at the start
  of the cycle. The forwards at E3 and E4 and the wait behind a record of the
  same buffer at E5 give exactly this.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - check
   * - ownership
     - An issue never finds its buffer's entry valid or pending, and a
       completion finds the entry of its own descriptor (same queue and
       slot). A completion is accepted only for its own slot: never for a
       slot that the head has passed, one whose issue was not accepted, or
       one already completed. A completion that the slice owes, of a slot
       issued, neither passed nor completed, is never taken as a duplicate
       and never finds its entry marked stale.
   * - data
     - The bitmap holds exactly the completed slots of the window. The posted
       tail is at most a window from the head and beyond every accepted
       issue. No issue that the source sent inside the window is dropped, no
       completion finds its bit set, and a completion of a dropped issue
       never sets a bit.
   * - order
     - The head advances only over slots whose issue and completion were
       both accepted, and each accepted completion is reclaimed by exactly
       one scan. Reclaim events of a queue chain head to head, and each
       update carries a head further on than the one before.
   * - ports
     - No macro port is used twice in a cycle (pipeline model).
   * - deadlock
     - Once the source stops issuing, the engine drains: every update
       reaches the host (protocol model), or every slot returns and no
       request is left (pipeline model). A state from which no step makes
       progress is reported as a deadlock, and a drained pipeline with a
       completed slot left in the bitmap is an error.

Results
-------

Runs use rumur 2025.02.02 with two threads, and the verifier is compiled
with ``-O2 -mcx16``. Buffers, ports and queues are symmetric types, so rumur
stores one state for each permutation of them.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - run
     - states
     - rules fired
     - time
   * - ``protocol``
     - 3,072,884
     - 12,627,556
     - 59 s
   * - ``pipeline``
     - 5,452,800
     - 18,201,024
     - 255 s
   * - ``pipeline_queues``
     - 4,173,596
     - 12,311,524
     - 184 s
   * - ``pipeline_laps``, to 50 steps
     - 5,378,490
     - 14,484,601
     - 200 s

No error, counterexample or deadlock was found. The run of
``pipeline_laps`` stops at the bound. Run to 60 steps it takes 353 s and
finds none either.

Decisions
---------

Writing the models took the following decisions.

* A buffer ID may be issued again only on the port that carried its last
  completion, or on any port once an update has returned a head beyond that
  completion's slot. Without this rule on the source, the slice drops a
  correct issue (counterexample 3). Alpamayo-TXC interface does not yet
  state it.
* The source issues a slot only inside the window of the newest head that
  the host has received. The slice's head is never behind the host's, so
  the window check never drops such an issue, and both models confirm it.
* A set that lands on the start's read edge of its queue's scan leaves the
  request set, even when the copy takes the set before the scan launches.
  The follow-up scan then finds nothing to reclaim, and a scan with a count
  of 0 writes nothing and sends no event, because an event counts 1 to 256.
* No queue starts while it is gathered or its scan is at E8 or E9, so the
  next gather of a queue reads its row after the previous scan's head write
  has landed, and the gather needs no forward of the head. A queue is then
  scanned at most once every five cycles.
* A pipeline stage takes a record whenever it has room, so records bunched
  up by a stall move on as a pair. The source sends one record a cycle, so
  pairs form only behind a stall.
* The registered ``rcl_ready`` gates the launch of a gathered scan. It is
  held high once the source stops, so that a drained pipeline is not
  mistaken for one held back by the top.
* An issue outside the window uses a slot one window beyond the next slot
  of its queue, and the source issues no other slot of that queue until the
  issue is checked. Otherwise the head could move past it and the slot
  would then be a correct one that the source issues twice.

Left out
--------

* Reissues of a valid buffer, completions of unknown buffers, duplicate
  completions and queue mismatches from a faulty source. Only the issue
  outside the window and its completion are sent. Reserved opcodes are
  dropped at the ports and never reach a slice.
* More than one slice, the crossbar's credits, the reclaim merge and the
  corridor registers. Each slice keeps its events in order and the merge
  passes them in order, which the protocol model takes as given.
* More than one record a cycle from the source, and an input queue deeper
  than two entries.
* Coalescer thresholds other than a count of 2, more than one entry, and
  beats of more than one update.
* The timing of the forward paths themselves. Reads are taken to return the
  newest value, as the plan requires, so a missing forward in the RTL is
  left to the testbench.
* Livelock. The deadlock check finds states from which no step changes the
  state, and a loop of states that never drains would pass it. In the
  protocol model every step after the source stops consumes an outstanding
  completion, a message, a request or a coalescer entry, so no such loop
  exists there. The pipeline model has no such argument. A sweep round that
  never frees its list entries would be such a loop, since the drained state
  requires an empty list.
* The sweep's order among macros. The RTL writes the marks of macro 0
  before those of macro 1, and the model lets each macro write its marks on
  any cycle in which no record writes it, since buffers are a symmetric
  type. Rows other than the buffers' one hold only free entries, so no
  entry is read early in a round and another late.
* More than one queue, more than one list entry, the crowded hold and a
  gap window that overflows, together with second issues. The first two
  configurations run the mend with no slot on two buffers, where the flag
  is never set.
* The third configuration beyond ``LAPS_BOUND`` cycles.
* Resets, memory BIST and the register port.

Counterexamples
---------------

``make model-faults`` runs each model with one rule removed and must find a
counterexample each time. The sequences below are the shortest ones found,
restated at full size for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 45 20

   * - case
     - run
     - error
     - states
   * - 1
     - ``protocol_without_HOLD_COMPLETION``
     - completion arrives while its buffer's issue is in flight
     - 71
   * - 2
     - ``protocol_without_TAIL_FURTHEST``
     - invariant "tail covers every accepted issue" failed
     - 299
   * - 3
     - ``protocol_without_REUSE_ON_SAME_PORT``
     - issue of a buffer whose entry another descriptor holds
     - 257
   * - 4
     - ``pipeline_without_WAIT_SAME_BUFFER``
     - completion finds no valid entry for its buffer
     - 296
   * - 5
     - ``pipeline_without_TAIL_FURTHEST``
     - invariant "tail covers every accepted issue" failed
     - 1,078
   * - 6
     - ``pipeline_without_OPEN_WITH_TAIL``
     - invariant "bitmap holds exactly the completed slots before the tail"
       failed
     - 262
   * - 7
     - ``pipeline_without_ISSUE_ALONE``
     - bank write port used twice
     - 24,065
   * - 8
     - ``pipeline_without_ISSUE_BLOCK``
     - queue-state write port used twice
     - 17,647
   * - 9
     - ``pipeline_without_MERGE_AT_READ_EDGE``
     - scan view differs from the bank rows at launch
     - 11,226
   * - 10
     - ``pipeline_without_HEAD_AT_TAIL``
     - head passes the posted tail
     - 14,843
   * - 11
     - ``pipeline_without_SCAN_AFTER_WRITEBACK``
     - scan view differs from the queue-state row at launch
     - 49,663
   * - 12
     - ``pipeline_without_SCAN_AGAIN_AT_WIDTH``
     - invariant "a drained slice has returned every slot" failed
     - 216,970
   * - 13
     - ``pipeline_without_DROP_COPY_ON_ISSUE``
     - scan view differs from the bank rows at launch
     - 9,859
   * - 14
     - ``pipeline_without_REQUEST_STAYS_AT_START``
     - invariant "a drained slice has returned every slot" failed
     - 27,514
   * - 15
     - ``pipeline_without_RELEASE_HELD_SCAN``
     - invariant "a drained slice has returned every slot" failed
     - 1,027,968
   * - 16
     - ``pipeline_without_FLAG_BEHIND_TAIL``
     - completion of a passed slot is taken as the slot one window on
     - 19,759
   * - 17
     - ``pipeline_without_LIST_AT_COMPLETION``
     - completion of a passed slot is taken as the slot one window on
     - 64,930
   * - 18
     - ``pipeline_without_SKIP_WRITTEN``
     - issue of a buffer whose entry another descriptor holds
     - 259,521
   * - 19
     - ``pipeline_without_LOW_AT_ROUND_END``
     - completion of a passed slot is taken as the slot one window on
     - 64,977
   * - 20
     - ``pipeline_without_HOLD_AT_SPAN``
     - completion of its own slot is taken as a duplicate
     - 1,689,978
   * - 21
     - ``pipeline_without_MARK_HELD_COPIES``
     - completion of a passed slot is taken as the slot one window on
     - 248,039

**1. Completion behind its own issue, message level.** Port 0 carries the
issue of buffer B for slot 0 of queue Q and then its completion. The map
takes the issue and sends the window check. The completion reaches the map
while the entry is pending, a state in which the map has no answer to give.
Test: as 4, and an issue of slot ``head + 256`` followed at once by its
completion on the same port, which must count one window overflow and one
unknown buffer and leave the head where it was.

**2. Issues out of order, message level.** The issue of slot 0 goes to
port 1 and the issue of slot 1 to port 0. The slice takes slot 1 first and
writes tail 2, then slot 0 writes tail 1, behind the accepted slot 1. Test:
issue slot 1 of Q on port 0 one cycle before slot 0 of Q on port 1, so that
slot 1 reaches the slice first. The posted tail in Q's queue-state row must
read 2, and both slots must return.

**3. Buffer reused on another port.** Buffer B is issued for slot 0 of Q on
port 1 and taken. Its completion goes to port 1 and waits there. The source
issues B again for slot 1 on port 0, and that issue reaches the map first
and finds B valid. The slice drops it as a reissue, and slot 1 never returns,
so Q's head stops at 1. Test: none for the design, which behaves as
specified. The testbench's sources must keep the reuse rule above, and a
directed error case that sends this order must see one reissue counted and
the head stop at 1.

**4. Completion directly behind its own issue.** On one port in consecutive
cycles: the issue of B for slot 0 of Q, its completion, and a new issue of B
for slot 1. The table gives the stage of each record in each cycle, and a
record at E5 writes at the edge that ends the cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - cycle
     - E3
     - E4
     - E5
   * - 1
     - issue 0
     -
     -
   * - 2
     - completion
     - issue 0
     -
   * - 3
     - issue 1
     - completion waits
     - issue 0 writes B valid
   * - 4
     - issue 1
     - completion
     -
   * - 5
     -
     - issue 1 waits
     - completion invalidates B
   * - 6
     -
     - issue 1
     -

In cycle 3 the completion would read the map entry before issue 0's write
lands. Without the wait it finds B invalid and is counted as a completion of
an unknown buffer, and slot 0 never returns. Issue 1 waits in the same way
in cycle 5, or it would find B valid and be dropped as a reissue. Test: this
sequence on one port must give two issues and two completions accepted, no
unknown buffer and no reissue, and head 2.

**5. Issues out of order, cycle level.** The issue of slot 1 of Q enters E3
one cycle before the issue of slot 0. At E6 the first writes tail 2 and
opens positions 0 and 1, and the second writes tail 1, behind the accepted
slot 1. Test: as 2.

**6. Open after the tail write.** The issue of slot 0 of Q writes tail 1 at
E6. If position 0 were opened one edge later, it would read set for a cycle
between head 0 and tail 1, as if slot 0 had completed, and a scan that
gathered the row in that cycle would move the head past slot 0. Test: as 13,
whose scan reads the rows on the edge of a tail write.

**7. Issue granted with a completion.** Slot 1 of Q is issued and completed,
and slot 0 is issued. The completion of slot 0 and the issue of slot 2 then
leave the input queue as one pair. Granted together, they write one bank on
the same edge, with the set of position 0 and the open of position 2, which
share a bank among the model's two. With four banks the same happens to the
completion of slot 0 and the issue of slot 4. Test: with slots 0 to 3 of Q
issued, the completion of slot 0 and the issue of slot 4 reach the slice in
one cycle on two ports. Q's head must reach 1 and its tail 5, and the
slice's assertion on a bank write port shared by an open and a set must not
fire.

**8. Issue on a scan's head write.** Slot 0 of Q is issued and completed, and
the scan of Q starts in the cycle after the completion's E6. The issue of
slot 1 enters E3 on the edge after the completion's E6 and reaches its E5
grant in the cycle in which the scan, with a count of 1, is at E8. Without
the block its tail write lands at E10 with the scan's head write. Test: this
sequence. Q's head must be 1 and its tail 2, slot 1 must still complete, and
the slice's assertion on a head and a tail written in one cycle must not
fire.

**9. Set on a gather's read edge.** The issues of slots 0 and 1 of Q and
their completions enter E3 in cycles 1 to 4. Slot 0's set makes Q the
candidate at once, and the scan starts in the next cycle and reads every row
on the edge at which slot 1's set lands. The rows it reads exclude that set,
and the copy takes it one cycle later. Without that, and with ``rcl_ready``
low for one cycle, the scan launches with position 1 clear in its view while
the rows as they stood before the last edge have it set. Test: this
sequence, with ``rcl_ready`` low for one cycle once the rows are read. Q's
head must reach 2, and the events of Q must add up to 2.

**10. Head past the posted tail.** In a slice just out of its memory clear,
slot 0 of Q is issued and completed. The scan's view has position 0 set by
the completion and every later position set by the clear. Without the limit
at the tail the scan counts its full width and moves the head to 2, past
tail 1. At full size the head would jump by ``SCAN_WIDTH``. Test: after the
memory clear, the issue and completion of slot 0 of Q must give one event
with a count of 1, and head 1.

**11. Second scan before the first writes back.** The issue of slot 0 of Q,
its completion, the issue of slot 1 and its completion enter E3 in cycles 1,
3, 4 and 6. The first scan starts after slot 0's completion, reads its rows
on the edge at which slot 1's issue lands, launches on the rows from before
that edge and counts 1. Slot 1's completion sets its bit on the first scan's
E9 edge, and without the exclusion Q becomes the candidate at once. The
second scan then reads the queue-state row on the E10 edge at which the first
writes head 1, so its view holds head 0, and it would count slot 0 again.
Test: this sequence must give head 2, and the events of Q must add up to 2.

**12. Scan at full width.** Slot 1 of Q completes first, and the scan that it
starts counts nothing. Slot 0 completes next, and slot 2's completion sets
its bit on the edge at which Q becomes the candidate again, one edge before
that scan reads its rows. The scan counts 2, its full width, and moves the
head to 2, and its start clears slot 2's request. Nothing requests Q again,
so slot 2 stays completed and unreturned once traffic stops. At
``SCAN_WIDTH`` 128 the same happens to slot 128 when slots 1 to 128 complete
before slot 0. Test: the scanner unit test at 128 (``make test``) and a bench
case with slots 1 to 128 of one queue completing before slot 0. The head must
reach 129 and the counts must add up to 129.

**13. Issue on a gather's read edge.** The issue of slot 0 of Q enters E3 in
cycle 1, its completion in cycle 3 and the issue of slot 1 in cycle 4. The
completion's set makes Q the candidate at once, and the scan starts in the
next cycle and reads every row on the edge at which the issue of slot 1
writes tail 2 and opens position 1. Its view holds tail 1 and position 1
set, the rows as they stood before that edge, which is right for a launch in
the next cycle. With ``rcl_ready`` low for that cycle and without the drop,
the scan launches a cycle later on the same view, while the rows before the
last edge hold tail 2 and position 1 clear. This view is old but
consistent, and the harm comes when the rows are read on both sides of the
issue. With two queues and the view check taken out, the same fault moves
the head past a slot that never completed. The bank rows of Q are read on
the edge at which its issue of slot 1 lands, and the queue-state row one
edge later, because the other queue's issue reads the queue-state on the
first edge. The view then pairs position 1 set with tail 2. Tests: this
sequence, with ``rcl_ready`` low for one cycle once the rows are read, and a
second one in which the issue of slot 1 of Q and the issue of slot 0 of
another queue enter E3 in consecutive cycles while Q is waiting to be
scanned. In both, Q's head must not pass 1 until slot 1 completes, and slot
1 must then return.

**14. Request in its queue's start cycle.** The issues of slots 0 and 1 of Q
and their completions enter E3 in cycles 1 to 4, as in 9. Slot 0's set makes
Q the candidate, and the scan starts in the cycle in which slot 1's request
arrives. Its rows are read on the edge at which slot 1's set lands, and the
scan launches in the next cycle on the rows from before that edge, so it
counts 1. If the start cleared slot 1's request, nothing would request Q
again, and slot 1 would stay completed and unreturned once traffic stops.
Test: this sequence with ``rcl_ready`` high. Q's head must reach 2, and the
events of Q must add up to 2.

In 15 to 21, B1 and B0 are the two buffers of queue Q, and the window is
two slots, so slot ``s + 2`` has the position of slot ``s`` and the other
lap bit, and slot ``s + 4`` the same lap bit.

**15. Scan held as a round ends.** B1 issues slot 0 of Q, and B0 issues
slot 0 again behind tail 1, so Q is flagged. B1's completion is accepted,
and the scan that passes slot 0 lists {0, 0, 1}. A round starts and sets
mark 1, and B0's completion is a duplicate by its lap bit. Slots 1 and 2 are
issued and completed, and the scan that would move the head from 1 to 3
reaches E9 in the cycle in which the round ends. Low 0 plus a span of 3
exceeds the window, so the scan is held and Q parked, while the round
releases the queues parked before that cycle and frees Q's entry, whose
mark equals its high. No entry is left, no round starts, and Q is never
requested again, so slots 1 and 2 stay completed with the head at 1. At
full size the same happens when a scan that would pass more than 256 slots
beyond low, or one that finds the list full, reaches E9 in the last cycle of
a round. Test: flag a queue, let a round start, and complete slots so that
a scan 257 beyond low meets the round's end. The head must reach the posted
tail once traffic stops.

**16. Reordered flag never set.** B1 issues slot 0 of Q, and B0 issues slot
0 behind tail 1, which is no gap fill. B1's completion is accepted, and the
scan moves the head to 1 without listing slot 0. B1 issues and completes
slot 1 and issues slot 2, which writes tail 3 and opens position 0. B0's
completion then finds its live entry at position 0 with the bit clear and
is taken as slot 2's. Test: this sequence at full size with slot 256 in
place of slot 2. Slot 256 must stay unreclaimed until its own completion,
and B0's completion must count as a duplicate.

**17. List not consulted at completion.** As 16 with the flag set: the scan
lists {0, 0, 1}, the round starts, and B0's completion reaches E4 before
the round reads B0's row, after slot 2 has been opened. Without the lap
check it is taken as slot 2's. Test: as 16.

**18. Entry written after the sweep's read.** As 17 up to the round, which
reads B0's live entry. B0's completion then frees the entry as a duplicate
by its lap bit, and the round marks it all the same, so the free entry
becomes stale and B0's next issue is dropped as a reissue. Test: B0's
completion on the cycle after the sweep reads B0's row, then a new issue on
B0, which must be accepted.

**19. Low taking its mark at the round's start.** As 17, with low moved to
1 when the round starts, so B0's completion at E4 finds no range that
holds position 0 and is taken as slot 2's. Test: as 17.

**20. No hold at 256.** B1 holds slot 1, B0 issues it again and Q is
flagged. The scans pass slots 0, 1 and 2 within one round, so high reaches
3 while low stays 0. B1 issues slot 4, which shares position 0 and the lap
bit of slot 0, and its completion reaches E4 before the round's end moves
low. It is taken as a duplicate of passed slot 0, and slot 4 never
completes. Test: with a queue flagged, pass 257 slots beyond low within
one round and complete slot ``low + 512``; the scan must wait for the
round's end and the slot must complete.

**21. Mark missing from a held copy.** As 17, with B0's completion at E3 on
the edge at which the round marks B0's entry. Without the mark on its copy
it reaches E4 with a live entry after the round has ended and low has moved
past position 0, and is taken as slot 2's. Test: B0's completion reading
the map on the edge of the mark write, with E4 held for a cycle.

Running the models
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - action
   * - ``make model``
     - installs rumur with apt-get if it is missing, then generates,
       compiles and runs ``protocol``, ``pipeline``, ``pipeline_queues``,
       ``pipeline_laps`` and ``register`` in ``build/murphi/``. It fails on an error, a deadlock, or a run
       longer than 300 s.
   * - ``make model-faults``
     - runs the twenty fault models of the table above, one thread each, and fails
       if any of them ends without a counterexample. The trace of each is in
       ``build/murphi/NAME.log``.

Each rule under test is a boolean constant at the top of its model, and a
fault run is the model with that constant set false. The rules of the mend
run in the third configuration, and ``MARK_HELD_COPIES`` with a one-slot
scan and a one-row sweep, where its counterexample comes first.
