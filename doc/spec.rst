Alpamayo-TXC specification
==========================

Alpamayo-TXC is the transmit completion and buffer reclamation engine of an
800G virtualized SmartNIC. The NIC has one engine, which serves 1,024 transmit
queues. Four offload pipelines report to it when a descriptor is issued and
when it completes, and the engine returns the completed ring slots to the host
as coalesced ring-head updates.

The engine is built in ASAP7 at 850 MHz as one top level, ``txc_top``, and
eight copies of one hardened partition, ``txc_slice``. Each slice owns 128
queues and seven SRAM macros. The whole engine holds about 198,000 cells and
56 macros, of which 37,000 cells are unique (23,000 in a slice and 14,000 in
the top). Records flow from the south edge, where the pipelines abut, to the
north edge, which faces the host interface.

The ports, records, registers and reset outcomes are specified in
Alpamayo-TXC interface, which binds this plan.

Function
--------

Each of the four completion ports carries up to one record a cycle. A record
is an issue, which binds a buffer ID of the queue's slice to a ring slot, or a
completion, which names the buffer again when its descriptor has finished. The
engine checks every record against its own state, keeps one reorder window of
256 slots per queue, and advances a queue's head over every slot that has
completed in order. Each advance is sent north as a reclaim event, merged per
queue in a coalescer and sent to the host interface in a 128-bit update beat
of up to four updates.

The engine keeps three invariants:

* a queue's head never passes a slot whose completion has not been accepted,
* every accepted completion is counted in exactly one reclaim event,
* updates for one queue leave in order.

The acceptance and drop rules for issues and completions, and their counters,
are given in Alpamayo-TXC interface, Issue and completion rules. The
sustained workload must reach 3.5 records a cycle accepted at the ports over
64 active queues.

The engine keeps order only within a port. A buffer ID may therefore be
issued again only on the port that carried its completion, or on any port
once an update has moved the queue's head past the completed slot, as
Alpamayo-TXC interface, Completion ports, requires of the source. A reissue
on another port could overtake the old completion and be dropped as a
reissue, and its slot would never return.

Names
-----

.. list-table::
   :header-rows: 1

   * - kind
     - names
   * - levels (module and sign-off name)
     - ``txc_top``, ``txc_slice``
   * - slice instances
     - ``u_slice_0`` to ``u_slice_7``, west to east
   * - clocks (SDC)
     - ``core_clk`` on port ``clk`` in ``func`` and ``bist``, ``scan_clk``
       on port ``clk`` in ``shift`` and ``capture``, ``reg_clk`` on port
       ``reg_clk`` in ``func`` and ``bist``
   * - modes
     - ``func`` (main mode), ``shift``, ``capture``, ``bist``
   * - slice groups in shift
     - G0 = {0, 7}, G1 = {1, 6}, G2 = {2, 5}, G3 = {3, 4}
   * - sizing parameter
     - ``SCAN_WIDTH`` of ``txc_slice``, planned at 256, accepted from 128
       to 256, built at 128

Slice select
------------

Queue ``q`` belongs to slice ``q[2:0] ^ q[5:3] ^ q[8:6]``, which knows it by
its local queue ``q[9:3]``. For one slice, the local queue determines
``q[2:0]``, so the 128 local queues of a slice are distinct. The merge
recovers the full queue number as ``{local, s ^ local[2:0] ^ local[5:3]}``
for slice ``s``.

The fold spreads consecutive queues over the eight slices, and it also spreads
queues at a stride of 8, 16 or 32. Such strides are common when each virtual
function owns an aligned block of queues, and selecting by ``q[2:0]`` alone
would put all of them on one slice. The sustained workload uses the 64 queues
``q = 16k``, which the fold places eight to a slice.

Record formats
--------------

The completion-port record is given in Alpamayo-TXC interface, Completion
ports, the update word in Alpamayo-TXC interface, Update stream, and the slice
lane record and reclaim event in Alpamayo-TXC interface, Slice ports. The top
drops records with a reserved opcode or reserved bits at its input skid, so a
lane record carries neither the slice-select bits nor the reserved bits.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - input skid
     - Two entries per port, placed at the port's pins. ``cplN_ready`` is
       driven from a register. Records with a reserved opcode or nonzero
       reserved bits are dropped and counted here.
   * - distribution crossbar
     - Each port's head record is broadcast along the south corridor. A
       picker in front of each slice takes up to two records a cycle for its
       slice into lanes ``in0`` and ``in1``. Every port and every picker
       computes the same decision from the broadcast heads, a shared rotating
       priority and the per-slice credits, so a port learns that its record
       was taken without a round trip.
   * - credits
     - Each slice has eight credits, one for each entry of its input queue.
       A credit is spent when a record is sent and returned through
       ``in_credit`` when the entry is freed. The return is registered in the
       corridor.
   * - reclaim merge
     - Each slice's event bus runs along the north corridor to mid-strip,
       through a register stage where the distance needs one. An 8-to-1
       round-robin arbiter passes one event a cycle.
   * - coalescer
     - 16 entries, one for each resident queue, with count and timer
       thresholds, and a flush FIFO that keeps one queue's updates in order.
       Up to four flushed updates form a beat. The behaviour is given in
       Alpamayo-TXC interface, Coalescer.
   * - register port
     - A front end in the ``reg_clk`` domain captures the command and passes
       request and acknowledge through two-flop synchronizers. The register
       block is in the core domain and reaches the slice counters over the
       ``cfg_`` bus.
   * - memory BIST controller
     - March C- on all 56 macros through one command bus to all slices in
       lockstep. Each slice compares its own read data and keeps a sticky
       fail bit per macro.
   * - reset and test control
     - Reset synchronizers, the ``reg_clk`` test mux, the shift phase counter
       and each slice's ``clk_en``.

Slice units
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - input queue
     - Eight entries. Up to two records leave a cycle, in order.
   * - scheduler
     - Grants each cycle's reads of the map macros, the bitmap banks and the
       queue-state to records and holds them for the hazards below. It picks
       the queue to scan, whose rows the scanner reads on the ports that
       records leave.
   * - buffer map
     - Binds each of the slice's 1,024 buffer IDs to a local queue and the
       low eight bits of a slot (a live entry), or marks a buffer whose slot
       the head has passed as stale.
   * - reorder bitmaps
     - One bit for each slot of each queue's 256-slot window, interleaved by
       slot over four banks and updated by read-modify-write. A bit is set
       for a slot whose completion has been accepted and for every slot at
       or beyond the posted tail. An issue that moves the tail clears the
       bits of the slots that it adds to the window's issued part.
   * - queue-state
     - The head, the posted tail and the gap window of each queue, and the
       lap bits of eight buffers a row.
   * - lap write queue
     - Eight rows of lap bits on their way to the queue-state.
   * - sweep
     - The reordered flag of each queue, the passed list, and the rounds
       that mark stale entries (Stale map entries below).
   * - scan requests
     - One bit per local queue, set by an accepted completion and cleared
       when the queue's scan starts. Requests that arrive while a queue waits
       are served by one scan.
   * - scanner
     - ``SCAN_WIDTH`` bits wide. It gathers the queue's four bank rows and
       its queue-state row, rotates the window to start at the head, finds
       the first clear bit and advances the head to it, at most to the posted
       tail. It writes only the head. At 128 one scan reclaims at most half a
       window.
   * - counters
     - The eight slice counters of Alpamayo-TXC interface, Register port,
       read and cleared over the ``cfg_`` bus.

Slice pipeline
--------------

An edge name marks the clock edge at which a step's result is registered, or
at which a macro samples its address. Read data is used in the cycle after
the read edge.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - edge
     - completion
     - issue
     - scan
   * - E2
     - written into the input queue from the lane
     - same
     -
   * - E3
     - buffer map read (macro ``buffer[0]``, row ``buffer[9:3]``)
     - buffer map read
     -
   * - E4
     - entry checked (live or stale, same local queue), passed list looked
       up
     - entry checked (must be free)
     -
   * - E5
     - bitmap bank ``slot[1:0]`` read, row = local queue; for a listed
       queue also queue-state row ``buffer[9:3]`` (lap bits)
     - queue-state read (head, tail and gap window)
     -
   * - E6
     - duplicate check on bit ``slot[7:2]`` and on the lap bit, bit set and
       map entry freed under the bit mask, scan request set
     - window check, then map entry, posted tail and gap window written
       under the bit mask, with the bits from the stored tail up to the slot
       cleared; lap bit queued, reordered flag set or cleared
     -
   * - E7
     -
     -
     - scan started; each bank row and the queue-state row read on this
       edge or on the first later one at which no record reads that macro
   * - E8
     -
     -
     - once every row is held, window rotated to start at the head, room to
       the posted tail formed
   * - E9
     -
     -
     - first clear bit found, count formed and limited to the room, passed
       slots listed or the scan held
   * - E10
     -
     -
     - head written, event registered

A map entry is live when bit 15 is set, ``{1, local queue, slot[7:0]}``,
stale when bit 15 is clear and bit 0 set, with the local queue in bits 14:8,
and free when both are clear. A completion takes its slot from its map entry.
A completion whose entry is live for its queue frees the entry at E6, by
clearing bits 15 and 0, whether its bit was clear or already set. A completion
whose entry is stale for its queue is a duplicate and frees the entry. An issue
is accepted only if its map entry is free and ``(slot - head) mod 65536 <
256``. It then writes the entry ``{1, local queue, slot[7:0]}`` and possibly
the tail. Neither a dropped issue nor a completion of an unknown buffer or
with a queue mismatch writes the map. The pending count is the posted tail
less the head and is not stored, so issues write only the tail and the gap
window, and the scanner writes only the head.

The bits of slots not yet issued read as set. A completion whose entry names a
slot that the head has passed therefore finds its bit set and is a duplicate,
until the posted tail passes the slot one window on. Only a second buffer
issued on one slot leaves such an entry, and Stale map entries below gives how
the slice tells it from an entry of the next window.

Two records leave the input queue together only when they name different map
macros, so each stage holds at most one record of each map macro. Every map
write, an issue's entry or a completion's invalidate, is made at E6, so at
most one write reaches each map macro per cycle and the map's write ports need
no booking.

Every macro has one read and one write port per cycle, and every write goes
through the macro's bit mask and changes only its own bits. Every read takes
the newest value of its bits from any write still in flight, so the design
never depends on the macro's behaviour when a row is read and written on the
same edge.

Stale map entries
~~~~~~~~~~~~~~~~~

A slot gets a second buffer only from an issue behind the posted tail that
fills no gap. Each queue-state row keeps a 24-bit gap window in bits 63:40,
whose bit ``i`` is set while slot ``tail - 1 - i`` has been opened by a later
issue and not issued itself. An accepted issue that moves the tail shifts the
window by the move and sets the bits of the slots that it opens. An accepted
issue behind the tail clears its bit if that bit is set, and otherwise sets
its queue's reordered flag, which also covers a fill more than 24 slots behind
the tail. An accepted issue that finds its queue empty (head equal to the
posted tail) clears the flag. The workload and the bench's other runs never
set it.

Each buffer's lap bit is bit 8 of the slot of its last accepted issue. It is
kept in bits 39:32 of queue-state row ``buffer[9:3]``, bit ``buffer[2:0]``. The
accepted issue's lap bit is registered and then joins the lap write queue,
eight rows deep, which merges the bits of one row and writes a row under the
bit mask on a cycle when no scan at E9 can write the head and no issue is at
E5. A completion or a sweep read of a row whose bits are still queued waits
until they are written, so no read needs the queue's bits. Issues wait at E4
while six rows are pending.

The passed list holds four entries ``{queue, low, mark, high}`` of 9-bit slot
positions, at most one for each queue. A scan of a reordered queue, or of one
already listed, that moves the head from ``H`` to ``H'`` sets its entry's high
to ``H'``, or takes a free entry ``{H, H, H'}``. The slots in ``[low, high)``
have been passed. The scan is held, with no head write and no event, if
``H'`` would lie more than 256 slots past low, or if no entry is free. A held
queue is scanned again when the sweep round ends, or at once if it was held
in the round's last cycle. While a queue waits for a free entry, no entry
grows, so each is freed within two rounds, and the queues that waited in a
round take the entries freed at its end before queues that come later.

A completion whose live entry belongs to a listed queue reads its lap bit from
the queue-state at E5, so it shares that cycle with no issue and no other such
completion. If its ``slot[7:0]`` lies in the entry's ``[low, high)``, the
passed slot of that index has lap ``low[8] ^ (slot[7:0] < low[7:0])``, and the
completion is a duplicate when its lap bit equals that lap.

The sweep runs rounds while the list holds entries. A round sets each entry's
mark to its high and visits the 256 rows of the two map macros. It reads a row
on a cycle when no record at the input queue's head names that macro, and, if
an entry of the row is live, listed and inside its queue's ``[low, high)``,
reads the row's lap bits when no record reads the queue-state. It then marks
stale each such entry whose lap bit equals the passed lap, writing when no
record is at E5 on that macro. An entry that a record writes at or after the
sweep's read is left alone, and a mark that lands while a record holds the
entry at E3 or E4 is laid over that record's copy. After 16 cycles waiting for
a port the sweep holds the records until it has the port. Two cycles after
the round's last row, each entry's low takes its mark, and an entry whose low
reaches its high is freed.

The rules hold for these reasons. The flag is set before a slot with two
buffers can be passed, and while it is set every slot that the head passes is
listed. A live entry of a passed slot is stale. While its index is listed, its
completion is a duplicate by its lap bit, an entry of the next window has the
other lap bit, and one two windows on cannot be issued, because the head stays
within 256 slots of low. An index leaves the list only at the end of a round
that began after it was listed, and that round marked every such entry. The
flag is cleared only when the queue is empty, when all its stale entries are
marked or listed. The rounds end in bounded time, so no queue is held for
good; a held queue waits at most two rounds, each at least 512 cycles (two
a map row) and longer when records take the ports.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - hazard
     - resolution
   * - Two records need the same map macro, bitmap bank or queue-state read
       port in one cycle.
     - The younger is held one cycle in front of the stage (a replay), and
       the records behind it are held with it, so the slice keeps order.
   * - A record reads the map before an older record of the same buffer
       has written it at E6. This happens to a completion close behind its
       own issue, and to an issue close behind an earlier issue or completion
       of that buffer. A completion could be accepted against an issue that
       E6 then drops. An issue could find the entry invalid while an earlier
       issue is about to make it valid, or valid while a completion is about
       to invalidate it.
     - The younger record takes the older one's write by forwarding. If the
       older record is in E5 when the younger reaches E4, one stage ahead,
       the younger waits one cycle at its E5 grant and then takes that write
       as it lands. If the older is two stages ahead, its write lands on the
       younger's E4 edge and is forwarded without a wait. Three stages
       ahead, it lands on the younger's E3 read edge and replaces the read
       data. An older record that writes nothing leaves the entry as read.
   * - A scan writes the head at E10, where issues write the tail at E6.
     - No issue is granted its E5 read in the cycle before a scan's E10 that
       moves a head, so the two never share the queue-state write port.
       Completions are not held.
   * - Records use every read port of a macro that a scan needs.
     - The scan reads each row on the first edge at which no record reads
       that macro, and a record's read of the same row serves the scan too.
       After 64 cycles without a row, every record is held for one cycle, so
       records lose at most one cycle in 65 and a scan of 128 slots every 65
       cycles still reclaims two slots a cycle.
   * - A queue is scanned again before its previous scan has written its
       head, so both scans count the same slots.
     - No queue starts while it is gathered or its scan is at E8 or E9, so a
       scan reads the head that the queue's previous scan wrote.
   * - A set, an open or a tail write reaches a row that the scan has
       already read.
     - The scan keeps a copy of each row that it has read and adds every set
       to it a cycle after it lands, so at E8 it sees the whole row as it
       stood one edge before. An issue of the queue, whose tail write comes
       with its open, drops the copy, and the rows are read again. A set
       that lands later sets the queue's request, and a later scan serves
       it. A request that arrives in the cycle in which its queue starts
       stays set, since its set lands after the start's read.
   * - A completion reads a bank row on the edge on which an issue of its
       queue clears bits of that row.
     - The issue's cleared range is forwarded to the completion's duplicate
       check. An issue is granted alone, so no set shares a bank's write port
       with an issue's clear.
   * - Issues of one queue arrive out of order on different ports, so a
       later issue has a smaller slot.
     - The posted tail moves only away from the head. E6 writes
       ``slot + 1`` only if the stored tail lies in ``[head, slot + 1)``,
       taken circularly modulo 65,536, with the head and tail as read at E5
       and forwarded from a scan or an issue that writes them on that edge.
       An assertion in the slice's retire stage checks that every tail write
       moves the tail away from the head.
   * - An issue reads the head while a scan of its queue is in E8 or E9.
     - The window check uses the head before that scan, which is behind the
       new one, so the check is stricter and never looser. A head written at
       E10 is forwarded to a read on the same edge.
   * - A scan at ``SCAN_WIDTH`` 128 reclaims its full width while further
       slots have completed.
     - A scan whose count equals ``SCAN_WIDTH`` sets the queue's request
       again.
   * - The top cannot take reclaim events.
     - No scan passes E8 while the slice's registered copy of ``rcl_ready``
       is low. A scan can still pass it in the cycle in which the top lowers
       ``rcl_ready``, so the slice may send events on up to four edges after
       it, and the top must take them. The top's event queue for each slice
       has six entries and keeps ``rcl_ready`` high only while it is empty,
       so it holds the event taken on the edge that lowers ``rcl_ready`` and
       the five that can follow it.

The scheduler starts the next waiting queue, picked in round-robin order, as
soon as the previous scan has its rows.

Start-up
~~~~~~~~

After a core reset each slice writes all 128 rows of its seven macros, one row
a cycle, ones into the bitmap banks and zeros elsewhere, and then raises
``cfg_init_done``. The top keeps
``cplN_ready`` low until every slice has finished.

Memories
--------

All 56 macros are ``fakeregfile_128x64``, a two-port register file of 128
rows of 64 bits, 8.36 x 33.6 um, with all its pins on M4 along one long edge.
It has 144 signal inputs, a clock-to-output delay of 218 ps, and 50 ps of
setup and of hold on every input. Its Liberty view is a single typical one
(0.7 V, 25 C), so it is derated by 10% at every corner and every figure that
rests on it is an estimate.

Each macro stands behind a wrapper that holds the BIST input mux and a clock
gate on each of its two clocks, enabled by that port's access.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - memory
     - macros a slice
     - organisation
   * - buffer map
     - 2
     - 1,024 entries of 16 bits, four to a row. Buffer ``b`` is in macro
       ``b[0]``, row ``b[9:3]``, entry ``b[2:1]`` at bits ``16e+15:16e``. An
       entry holds valid [15], local queue [14:8] and ``slot[7:0]`` [7:0].
   * - reorder bitmap
     - 4
     - Bank ``slot[1:0]``. Row ``r`` of each bank holds the 64 window bits of
       local queue ``r`` in that bank, slot at bit ``slot[7:2]``. A set bit
       stands for an accepted completion, or for a slot at or beyond the
       posted tail.
   * - queue-state
     - 1
     - Row ``r`` holds the head of local queue ``r`` at [15:0] and its posted
       tail at [31:16]. Bits 63:32 are cleared at start-up and not written.

Macro numbers for BIST are as in Alpamayo-TXC interface, Register port.

Latency and throughput
----------------------

.. list-table:: Completion path without contention
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - place
     - step
   * - E0
     - port skid
     - record accepted at the port
   * - E1
     - south corridor
     - picker lane register
   * - E2
     - slice
     - input queue
   * - E3 to E6
     - slice
     - map read and check, bank read, bit set and scan request
   * - E7 to E10
     - slice
     - scan, event registered at the slice output
   * - E11
     - north corridor
     - corridor register stage
   * - E12
     - mid region
     - merge arbiter
   * - E13
     - mid region
     - event in the coalescer entry

A completion reaches the coalescer at E13, three cycles inside the bound of
16. The corridor stage is the entry of the slice's event queue at the merge,
which every slice's events pass, so the latency is the same for every slice.
A completion directly behind its own issue waits one cycle at its E5 grant,
so it reaches the coalescer by E14. With ``COAL_COUNT`` at 1, the coalescer
has until E16 to flush the entry, pass the flush FIFO and present the beat,
which meets the update latency stated in Alpamayo-TXC interface, Coalescer.
The bench's latency run (``+test=latency``, on the RTL) measured 15 cycles
from the edge at which a completion is accepted to the edge at which its
update is presented, the same from every port to every slice.

The ports offer four records a cycle and each slice accepts two, so a record
is held back only when three or four port heads name one slice in the same
cycle, or when a slice is out of credits. With four heads spread evenly over
eight slices, three or four name one slice in 5.7% of cycles, which holds
back 0.059 records a cycle and leaves 3.94 a cycle before replays and scans.

A credit is spent at E1 and freed when its record leaves the input queue at
E3. The freed credit is registered at the slice output, passes the corridor
register and is counted again by E6, so the loop is at most five cycles and
eight credits carry 1.6 records a cycle into one slice. The sustained
workload sends each slice 0.5 records a cycle on average, so credits limit
only bursts.

Inside a slice, a scan reads only the ports that records leave and writes only
the head, so completions of different banks retire two a cycle while scans
run. An issue goes alone and may wait a cycle for a scan's head write. The
throughput figure is measured by the bench's sustained workload run
(``+test=workload``), which counts records of both kinds accepted at the
ports, and the slice's own rate by ``+test=review`` with a slice fed two
records a cycle (Alpamayo-TXC verification).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - mode
     - clocks
     - case analysis
     - notes
   * - func
     - ``core_clk`` 1.176 ns, ``reg_clk`` 8 ns, asynchronous
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     -
   * - shift
     - ``scan_clk`` 10 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - the register domain runs on ``scan_clk`` through its test mux, one
       slice group shifts per scan cycle
   * - capture
     - ``scan_clk`` 10 ns
     - ``test_mode`` 1, ``scan_en`` 0
     - all groups capture on one edge
   * - bist
     - ``core_clk``, ``reg_clk``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
     - macro inputs come from the BIST bus

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).
The clock uncertainty is 35 ps for setup and 8 ps for hold.

Resets
~~~~~~

Both resets are asynchronous inputs, synchronized in their own domain. Every
flip-flop has a synchronous reset or none, because the ASAP7 scan flip-flops
have no asynchronous reset. No port accepts a transfer while the logic behind
it is in reset.

A core reset alone clears the core domain. ``cplN_ready`` stays low through
the reset and the memory clear, and the register port withholds ``reg_ack``
until the clear has finished.

A register reset alone clears the host side of the register port and leaves
the core's registers and traffic untouched. The port's handshake with the
core is not reset by it. A synchronized copy of the core's memory-ready level
holds the handshake in reset while the memories are cleared, so an access that
the core has already taken runs to its end, and its acknowledge is never taken
for a later request. The flops that hold the captured address, write flag and
data have no reset, so that access is performed with the values that were
requested. After the reset the front end takes no request for four
``reg_clk`` cycles, and not until the handshake is idle and a synchronized
core-busy level is low. The
outcomes seen at the ports are given in Alpamayo-TXC interface, Resets and
start-up.

Both resets are held high in ``shift`` and ``capture``. The synchronizer
flip-flops are then set by the chains like any other, and no chain ends on a
synchronizer's first stage.

Staggered shift
~~~~~~~~~~~~~~~

In shift the slices form the four groups G0 to G3. A two-bit phase counter in
the top opens one group's ``clk_en`` per scan-clock cycle, in the order G0,
G1, G2, G3. Consecutive group edges are therefore one scan period apart, less
the difference of their clock arrivals, and one group at a time loads the
grid. The spacing of at least 2 ns holds as long as two groups' arrivals
differ by less than 8 ns, against a core-clock skew budget of 100 ps. In
capture, with ``scan_en`` low, every ``clk_en`` is open.

Each slice's root clock gate takes ``clk_en`` on its enable and has its test
enable tied low, so ``scan_en`` cannot open it. Every other clock gate has its
test enable on ``scan_en``. The phase counter (``u_test_control.shift_phase``)
is kept out of the chains, is held at G0 while ``scan_en`` is low, and counts
only in shift. The top's own flip-flops shift on every scan edge, in chains of
their own.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 40 30

   * - top ports
     - path
     - groups
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - chain ``i`` of S3, S2, S1, S0
     - G3, G2, G1, G0
   * - ``scan_in[15:8]`` to ``scan_out[15:8]``
     - chain ``i`` of S4, S5, S6, S7
     - G3, G2, G1, G0
   * - ``scan_in[19:16]`` to ``scan_out[19:16]``
     - the top's own flip-flops
     - every scan edge

Every slice chain passes from the later phase into the earlier one. In one
round of four scan cycles, the last slice of a chain (S0 or S7) first takes
the last bit of the slice before it, then that slice takes the bit of the one
before it, and so on, so each round moves every slice chain by exactly one
bit. A load of chains that pass four slices of ``L`` bits each takes 16
``L`` scan cycles. A link from one group into the next has three scan periods
for setup and one for hold. The scan inputs sit on the north edge at
mid-strip, and every scan output sits on the west or east edge.

Scan flip-flops are ``SDFHx1`` (inverting chains), swapped and stitched by the
project's own database script. Clock gates are ``ICGx1``.

Floorplan and power
-------------------

Outlines
~~~~~~~~

Starting utilization is the area of a partition's placed cells and macros
over its core, before the clock tree, and is 54%.

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - cells, 23,000 at 0.13 um\ :sup:`2` with scan
     - 2,990 um\ :sup:`2`
   * - macros, 7 at 8.36 x 33.6 um
     - 1,966 um\ :sup:`2`
   * - core at 54%
     - 9,178 um\ :sup:`2`
   * - outline
     - 87 x 106 um (9,222 um\ :sup:`2`, 53.7%)

The slice height follows from the strip. With eight slices of width ``w`` and
height ``h``, six 4 um channels, a 40 um mid region and corridors of 22 um in
all, a 6:1 strip needs ``8w + 64 = 6(h + 22)`` with ``wh = 9,200``, which
gives ``h`` near 105 um. The outline is rounded to 87 x 106 um. The strip is
then 8 x 87 + 6 x 4 + 40 = 760 um long and 12 + 106 + 10 = 128 um high, a
ratio of 5.9. Over the whole strip, the engine's 25,740 um\ :sup:`2` of cells
and 15,730 um\ :sup:`2` of macros fill 43%.

The mid region is 40 x 106 um. At 54% it holds 2,290 um\ :sup:`2`, or 17,600
cells, against the top's 14,000 cells (1,820 um\ :sup:`2`), part of which
stands in the corridors, so it is filled to at most 43%. Both outlines are
fixed from measured area at RTL freeze.

The placed slice of run place_slice_05 has 2,178.5 um\ :sup:`2` of cells with
scan, against the 2,990 um\ :sup:`2` above, so 54% gives a core of 72.6 x
105.8 um (die 73.4 x 106.9 um) at the height of the slice row. With slices of
that width, the strip above is 8 x 73.4 + 64 = 652 um long and about 129 um
high, a ratio of 5.1, short of the specification's 6:1. The outline fixed at
RTL freeze must restore the ratio.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - region
     - extent
     - holds
   * - south corridor
     - full length, y 0 to 12 um
     - skid registers at the ports, the broadcast bus, pickers, credit
       returns and repeaters
   * - slice row
     - y 12 to 118 um
     - S0 to S3, the mid region and S4 to S7
   * - mid region
     - x 360 to 400 um
     - merge, coalescer, register port, BIST controller, reset and test
       control, clock root
   * - north corridor
     - full length, y 118 to 128 um
     - event buses, ``cfg_`` bus, BIST bus and returns

.. list-table:: Slice positions in the slice row
   :header-rows: 1

   * - slice
     - x (um)
     - slice
     - x (um)
   * - S0
     - 0 to 87
     - S4
     - 400 to 487
   * - S1
     - 91 to 178
     - S5
     - 491 to 578
   * - S2
     - 182 to 269
     - S6
     - 582 to 669
   * - S3
     - 273 to 360
     - S7
     - 673 to 760

The east slices are mirrored about the vertical axis, so both halves see the
same pin order from the middle. Completion ports sit on the south edge in
pipeline order, each centred over its quarter of the strip (x = 95, 285, 475
and 665 um). The update stream, register port and clock sit on the north edge
at mid-strip. The channels between neighbouring slices are 4 um wide, within
the limit of 10 um for a plain channel.

Slices route M1 to M6 and the top M1 to M7. M7 is vertical and M8 and M9
carry power only, so a top signal cannot cross a slice from east to west, and
all of the top's east-west wiring runs in the corridors on M4 (48 nm pitch)
and M6 (64 nm pitch).

Corridors
~~~~~~~~~

The south corridor carries the four port heads along the whole strip, each
of 39 bits once the reserved bits are dropped, and the 16 credit-return bits,
about 175 to 200 wires in all. Its 12 um give 437 M4 and M6 tracks, so the
bus uses under half of them. The longest broadcast path, from port 0 to the
picker of S7 or from port 3 to that of S0, is about 620 um and must turn in
the single cycle from E0 to E1 together with the picker's decision.

.. list-table:: North corridor wires at the cut beside the mid region (one half)
   :header-rows: 1
   :widths: 70 30

   * - signals
     - wires
   * - four event buses (valid, ready, 32 data)
     - 136
   * - four counter read buses, ``cfg_rdata[15:0]``
     - 64
   * - counter command (four valids, write, address)
     - 8
   * - four ``cfg_init_done``
     - 4
   * - BIST command bus
     - 14
   * - four BIST fail returns of 7 bits
     - 28
   * - slice controls (four ``clk_en``, reset, ``test_mode``, ``scan_en``)
     - 7
   * - scan links to S3 or S4
     - 8
   * - total
     - 269

The 10 um corridor gives 364 M4 and M6 tracks, so the busiest cut uses 74% of
them. Only ``cfg_rdata[15:0]`` is routed, because the counters are 16 bits
wide and the upper half reads zero. With all 32 bits the cut would reach 91%.
The north corridor is the tightest part of the floorplan, and its height is
the first figure to confirm in the top's trial route.

Slice interior
~~~~~~~~~~~~~~

The two map macros stand upright in the south-west and south-east corners,
mirrored so that their pin edges face the lanes, which enter between them.
Lying along the south edge, they would leave too little width between them
for the lane logic in a slice of the measured width. The four bitmap banks
stand upright in a row across the middle, mirrored so that their pin edges
face the scanner between them. The queue-state macro stands upright at the
north end of the scanner, between the inner banks, with its pins facing east.
Lying on its side, its pins would stand in a row on a horizontal edge, where
only a via from M5 reaches them and the pins in line with its M4 supply bars
cannot be reached at all. Every macro stands on a row of the form 8k + 6,
counted from the core's lower edge, so that its lower edge lies on a multiple
of 2.16 um from the die's and every M4 pin lies on an M4 track. The macros
block M1 to M4 only, so slice wiring may pass over them on M5 and M6.

Slice pins on the north and south edges are on M5, which leaves those edges,
and pins on the east and west edges are on M6. An M6 pin on the north or
south edge would lie on the outermost M6 track, where the neighbouring pins
block every wire along the edge (run route_slice_02). The scanner gathers 256 bits from four banks that the short slice lines
up in a row, so the wiring into its E8 rotate is the longest in the slice.

Power grid
~~~~~~~~~~

The slice grid has M1 and M2 rails, M5 and M6 straps, and its supply pins on
M6. The top grid adds M7 straps, which it shares with signal routing, and M8
and M9. VDD and VSS bumps stand on a 48 um grid as a checkerboard, so a
rail's nearest bumps are 68 um apart on the diagonal. The strip takes three
bump rows when a row of the chip's grid falls within 32 um of its south edge,
and 16 columns when a column falls within 40 um of its west edge, which gives
48 bumps, 24 per rail. Static IR drop is analysed with the bumps as
sources.

For IR, each macro counts 1.0 mW when read and written every cycle, scaled by
its read and write rates in the sustained workload, in place of the internal
power of its Liberty view (1.345 pJ for each edge of each clock, or 4.6 mW at
that rate). At the workload's 0.5 records a cycle per slice, a map macro is
read and written a quarter of the cycles, a bank about a sixteenth for sets and
as much for the bits that issues clear, plus one scan read in four cycles at
most, and the queue-state a quarter for issues plus the scans. This bounds the macros at about 2.3 mW a slice and
18 mW for the engine, against 56 mW with every macro at full rate.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - item
     - budget
     - derived margin
   * - cells
     - slice 23,000 at ``SCAN_WIDTH`` 256, top 14,000
     - the outlines above
   * - setup at SS
     - 1.176 ns less 35 ps uncertainty and 5% OCV, in every mode
     - about 980 ps of logic and wire between flip-flops
   * - completion ports
     - 470 ps outside
     - 671 ps inside, pin to skid register
   * - update stream
     - 590 ps outside
     - 551 ps inside, beat register to pin
   * - register port
     - 4 ns outside of 8 ns, each way
     - 3.965 ns inside
   * - slice ports
     - 40% of the core period (470 ps) outside the slice, every slice port
       registered inside
     - 671 ps inside the slice, 470 ps for the top's path to or from the pin
   * - IR drop at workload power
     - slice 0.6%, top 1.8%
     - 2.4% together, which is 3.0% at 1.25 times that power
   * - IR drop in shift
     - 3% per rail with half the scan flip-flops toggling
     - counted at 100 MHz with all groups shifting together
   * - skew
     - core clock within 100 ps over all registers of the top and the
       slices, measured flat
     -
   * - SLVT
     - at most 28% of cells at each level and overall
     -
   * - hold buffers
     - under 10% of cell area at each level
     - 299 um\ :sup:`2` in a slice

Cells. At first synthesis, with ``SCAN_WIDTH`` 256, the slice has 18,812
cells and the top 17,370 (the run record First synthesis). The scan's gather
adds a copy of 256 bits and its merge, which at ``SCAN_WIDTH`` 256 would take
the slice to 57.9% in the outline fixed at RTL freeze. At 128, the narrower
rotate, window register and first-zero tree pay for it, and the slice
synthesizes to 18,721 cells and 2,096 um\ :sup:`2` (54.2% with scan). The slice is 18% under
its budget and the top 24% over it, most of the top's flip-flops being in the
reclaim merge, the coalescer and the slice pickers.

Setup. Of the 1,176 ps period, 1,141 ps remain after uncertainty, and about
1,087 ps of path at SS delays after the 5% late derate. An ``SDFHx1`` at SS
takes 75 to 95 ps from clock to output at usual slews and loads and needs 20
to 30 ps of setup, which leaves about 980 ps, or about 20 simple gate levels.
A path that starts at a macro's read data has 240 ps of clock-to-output after
the 10% derate and leaves about 830 ps. This is the budget of the E4 map
check, the E6 bit set and the E8 merge and rotate, each of which follows a
macro read. The compare with the addresses of writes in flight needs no read
data and is made in the cycle before, so only the select and the bit set
follow the macro's data in E6. After placement with ideal clocks (run
place_slice_05), the slice's worst path runs from the queue-state's read data
through the head's select fanned out over the 256-bit rotate into the E8
window, with +23.8 ps of slack at SS.

Port budgets. Every figure inside is the period less the outside delay and
the 35 ps uncertainty, and counts from the mean clock arrival at the port
registers. The skid registers and the beat register stand at their pins, so
these paths are short. At a slice port, the 40% outside is the top's share
from its register through the corridor to the slice pin, and the slice keeps
the rest.

IR drop. The limit of 3% per rail at 1.25 times the workload's power is
shared between the levels because their drops add. Static drop scales with
current, so 2.4% at workload power is 3.0% at 1.25 times it. The slice's
0.6% is measured from its M6 pins and the top's 1.8% from the bumps to those
pins. In shift, slice flip-flops shift on one scan edge in four, so counting
them at 100 MHz overstates their share about four times.

Hold. A macro input needs 50 ps of hold against 35 to 45 ps of clock to
output from an ``SDFHx1`` at FF, so with its clock pin arriving with the
flip-flops' it needs about 20 ps more, one ``HB3xp67`` or ``HB4xp67``. A
slice has 1,008 macro inputs, which gives about 90 um\ :sup:`2`, 3% of its
cell area, against the 10% budget. Every 20 ps by which a macro's clock pin
arrives after its drivers' clocks costs about the same again, so the clock
gates of the macro wrappers are balanced in the slice's tree.
