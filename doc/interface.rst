Alpamayo-TXC interface
======================

Alpamayo-TXC takes descriptor issues and completions from four offload
pipelines and returns coalesced ring-head updates to the host interface.
This manual gives what is seen at the ports and registers of ``txc_top`` and
of its hardened partition ``txc_slice``. All transfers are on the rising edge
of their clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz (``core_clk``); ``scan_clk`` in the scan modes
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 125 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register front-end reset, active low
   * - ``cplN_valid``, ``cplN_ready``, ``cplN_data``
     - in, out, in
     - 1, 1, 48
     - ``clk``
     - completion port N (0 to 3)
   * - ``upd_valid``, ``upd_ready``, ``upd_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - update stream
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - register handshake
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - ``reg_clk``
     - register command, held while ``reg_req`` is high
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - test controls, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``scan_clk``
     - scan chains: bits 7 to 0 west slice chains, 15 to 8 east slice chains,
       19 to 16 the top's own chains
   * - ``mbist_en``
     - in
     - 1
     - static
     - starts memory BIST
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - ``clk``
     - BIST finished, and failed

Completion ports
----------------

Each completion port is a valid/ready interface. A record is transferred on
an edge at which both ``cplN_valid`` and ``cplN_ready`` are high. The source
may not withdraw or change a record while it waits. ``cplN_ready`` comes from
a register.

.. list-table:: Completion record
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:46
     - opcode
     - 0 issue, 1 completion, 2 and 3 reserved
   * - 45:36
     - queue
     - transmit queue, 0 to 1,023
   * - 35:26
     - buffer
     - buffer ID, 0 to 1,023, one of the queue's slice's 1,024 map entries
   * - 25:16
     - reserved
     - must be zero
   * - 15:0
     - slot or status
     - ring slot of an issue; status of a completion, which is not interpreted

A record with a reserved opcode or a nonzero reserved bit is dropped at the
port and counted in ``RSVD_DROPS``. A descriptor's issue and its completion
arrive on the same port, the issue first. Records of one port are processed
in the order in which they were accepted. Records of different ports,
including records of one queue, have no defined order between them.

A buffer ID is free again once its completion has been accepted. It may be
issued again on the port that carried that completion, or on any port once an
update has moved its queue's head past the completed slot. Issued earlier on
another port, the new issue can overtake the old completion, be dropped as a
reissue, and leave its slot without a completion.

Queue ``q`` is served by slice ``q[2:0] ^ q[5:3] ^ q[8:6]``, whose local
queue is ``q[9:3]``. Buffer IDs are a namespace of the slice, shared by the
128 queues that it serves.

Issue and completion rules
--------------------------

Each queue has a 16-bit head (the next slot to be returned to the host) and
a 16-bit posted tail, both zero after reset. The window of a queue is the 256
slots from its head, ``(slot - head) mod 65536 < 256``.

An issue is accepted when its buffer's map entry is invalid and its slot is
inside the window. It then makes the entry valid for its queue and slot, and
moves the posted tail to ``slot + 1`` when that is further from the head than
the stored tail, modulo 65,536. The tail therefore never moves back when
issues of one queue arrive out of order on different ports. An issue whose
entry is already valid is dropped and counted as a reissue, whatever its
slot. An issue outside the window is dropped and counted as a window
overflow. A dropped issue changes nothing else.

A completion is accepted when its buffer's entry is valid, names the same
queue, and the slot's bit in the reorder bitmap is clear. It then sets the
bit and invalidates the entry. A completion whose entry is invalid is counted
as an unknown buffer. One whose entry names another queue is counted as a
queue mismatch, and the entry is left as it was. One whose slot bit is
already set is counted as a duplicate, and its entry is invalidated.

Two buffers may be issued on one slot, and both are accepted. The first
completion of either is the slot's; a completion of the other is a duplicate
whenever it arrives, also after the head has passed the slot and the slot one
or more windows on has been issued or opened by a later issue. The other
buffer stays valid until its completion frees it, so an issue of it before
then is a reissue.

A completion that follows its own issue on the same port always sees that
issue's outcome, however close behind it arrives. If the issue was dropped,
the completion is dropped as an unknown buffer or a queue mismatch.

After a completion sets a bit, the slice scans the queue from its head,
finds the first clear bit, advances the head to it, clears the bits passed
and sends a reclaim event with the new head and the number of slots
reclaimed. A queue's head never passes a slot whose completion has not been
accepted, and every accepted completion is counted in exactly one reclaim
event. Completions that arrive while a queue waits for its scan, or during
it, are served by that scan or by the next one.

Update stream
-------------

``upd_`` is a valid/ready interface. A beat is transferred on an edge at
which ``upd_valid`` and ``upd_ready`` are both high. Once ``upd_valid`` is
high, the beat is held unchanged until it is transferred.

.. list-table:: Update word ``i`` at ``upd_data[32*i+31:32*i]``
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:26
     - zero
   * - 25:16
     - queue
   * - 15:0
     - new head

A beat holds one to four updates in words 0 upward. Unused words are zero.
Updates leave in the order in which the coalescer flushed them, word 0 of a
beat before word 1. Updates of one queue therefore leave in order, and each
carries a head at least as far on as the one before it. The update for a
queue that the coalescer flushes carries the newest head of all events
merged into it.

Coalescer
---------

The coalescer holds 16 entries, each for one queue. A reclaim event merges
into the entry of its queue, taking the newest head and adding its count, or
takes a free entry. An entry is flushed as one update when its count reaches
``COAL_COUNT``, when its age in core cycles since it was taken reaches
``COAL_TIMER``, or when an event of a queue without an entry finds no free
entry, in which case the oldest entry is flushed. A ``COAL_COUNT`` of 0 acts
as 1, and a ``COAL_TIMER`` of 0 or 1 acts as 2. A new threshold applies to
every entry from the cycle after the register write. While the update stream
is held back, the coalescer keeps merging events and holds back the slices'
reclaim events once its output buffer is full. Completions and issues are
still accepted while scans wait.

With ``COAL_COUNT`` at 1 and no other traffic, the update of a completion
leaves at most 16 core cycles after the edge at which the completion was
accepted at its port.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain.

#. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, holding all of them until ``reg_ack`` rises.
#. The engine performs the access in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``. The engine then lowers ``reg_ack``, and the
   host may start the next access once ``reg_ack`` is low.

Addresses are byte addresses of 32-bit registers. ``reg_addr[1:0]`` is
ignored. An address that names no register reads zero, and a write to it
or to a read-only register is ignored but acknowledged. Counters are 16-bit,
stop at 65,535, and are cleared by a write of any value. A clear and an
increment in the same core cycle leave the counter at zero.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x54584301
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] memory clear done in every slice, [1] BIST done, [2] BIST failed
   * - 0x008
     - ``COAL_COUNT``
     - RW
     - 32
     - [15:0] count threshold, [31:16] read zero
   * - 0x00C
     - ``COAL_TIMER``
     - RW
     - 256
     - [15:0] timer threshold in core cycles, [31:16] read zero
   * - 0x010
     - ``RSVD_DROPS``
     - counter
     - 0
     - records dropped at the ports for a reserved opcode or bit
   * - 0x020
     - ``BIST_FAIL0``
     - RO
     - 0
     - [7s+m] macro m of slice s failed, slices 0 to 3
   * - 0x024
     - ``BIST_FAIL1``
     - RO
     - 0
     - [7(s-4)+m] macro m of slice s failed, slices 4 to 7
   * - 0x100 + 0x20 s + 4 k
     - slice s counter k
     - counter
     - 0
     - see the table below

.. list-table:: Slice counters
   :header-rows: 1

   * - k
     - counts
   * - 0
     - completions accepted
   * - 1
     - issues accepted
   * - 2
     - duplicate completions
   * - 3
     - completions of an unknown buffer
   * - 4
     - completions with a queue mismatch
   * - 5
     - issues outside the window
   * - 6
     - reissues of a valid buffer
   * - 7
     - reads zero

Macro numbers m are 0 and 1 for the buffer map, 2 to 5 for the bitmap banks
0 to 3, and 6 for the queue-state.

Resets and start-up
-------------------

Both resets are asynchronous inputs and are synchronized in their own
domain. A reset must stay low for at least four cycles of its clock.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - Every core register returns to its reset value, including the
       thresholds and counters, and every queue's head, tail, map entries and
       bitmap are lost. ``cplN_ready`` and ``upd_valid`` fall at the third
       ``clk`` edge after ``rst_n`` falls. A record taken before then is lost
       with the reset. A beat not yet transferred is lost. The register port
       keeps ``reg_ack``, ``reg_rdata`` and the host's place in the
       handshake, so an access already acknowledged completes its four phases
       as usual.
   * - ``rst_n`` rises
     - Each slice clears its memories in 128 cycles. ``cplN_ready`` stays low
       and the register port withholds ``reg_ack`` until every slice has
       finished. The first record can be accepted on the cycle after
       ``cplN_ready`` rises. The port's handshake with the core is held idle
       until the memory clear has ended, so an access that the core had not
       acknowledged is performed once after it.
   * - ``reg_rst_n`` low
     - The register front end returns to idle. ``reg_ack`` falls at the third
       ``reg_clk`` edge after ``reg_rst_n`` falls and may still rise before
       it for a request raised earlier. The core keeps every register and all
       traffic. An access cut by the reset is either performed once or not at
       all, and its read data are discarded. A write cut by it never writes a
       value or address other than the one requested. Once the front end has
       seen the reset, two ``reg_clk`` edges after ``reg_rst_n`` falls, no
       request is taken while it is low, even with ``reg_req`` held high. A
       request raised before that may still be performed once.
   * - ``reg_rst_n`` rises
     - The front end accepts a new request no earlier than four ``reg_clk``
       cycles later, and only once the handshake with the core of any access
       in progress has ended, at any ratio of the two clocks. A request held
       high through the reset is taken once the hold-off ends.

Memory BIST
-----------

With ``mbist_en`` high and no traffic, the controller runs March C- on all 56
macros, every slice in lockstep, at the core clock. ``mbist_done`` rises when
the test ends and ``mbist_fail`` is then high if any macro failed, with the
failing macros in ``BIST_FAIL0`` and ``BIST_FAIL1``. ``mbist_done`` and
``mbist_fail`` hold until ``mbist_en`` rises again or ``rst_n`` falls, and
``STATUS[0]`` stays set during BIST. The ports accept no record while
``mbist_en`` is high. The test destroys the memory contents, so the core must
be reset after ``mbist_en`` falls and before traffic resumes.

Slice ports
-----------

Every slice port is registered inside the slice. ``rst_n`` of the slice is
synchronous and comes from the top's synchronizer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``, ``clk_en``
     - in
     - 1 each
     - core clock, synchronous reset, enable of the slice's root clock gate
   * - ``in0_valid``, ``in0_data``
     - in
     - 1, 35
     - lane 0 record
   * - ``in1_valid``, ``in1_data``
     - in
     - 1, 35
     - lane 1 record, younger than lane 0's in the same cycle
   * - ``in_credit``
     - out
     - 2
     - one bit for each input-queue entry freed
   * - ``rcl_valid``, ``rcl_ready``, ``rcl_data``
     - out, in, out
     - 1, 1, 32
     - reclaim event
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``
     - in
     - 1, 1, 3
     - counter access: read, or clear with ``cfg_write``
   * - ``cfg_rdata``
     - out
     - 32
     - counter ``cfg_addr``, two cycles after ``cfg_valid``
   * - ``cfg_init_done``
     - out
     - 1
     - memory clear finished
   * - ``bist_en``, ``bist_we``, ``bist_re``, ``bist_addr``
     - in
     - 1, 1, 1, 7
     - BIST command: macro inputs from the bus, write, read, row
   * - ``bist_wdata``, ``bist_cmp``, ``bist_exp``, ``bist_clear``
     - in
     - 1 each
     - data background, compare this read, expected background, clear fails
   * - ``bist_fail``
     - out
     - 7
     - sticky fail bit for each macro
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - test controls and the slice's eight scan chains

A lane record is the port record without the slice-select and reserved bits:
opcode [34:33], local queue [32:26], buffer [25:16], slot or status [15:0].
``in1_valid`` may be high with ``in0_valid`` low. The top sends a record only
while it holds a credit for the slice. It starts with eight and regains one
for each bit of ``in_credit``.

A reclaim event is count [31:23] (1 to 256), local queue [22:16] and new
head [15:0]. ``rcl_ready`` is a level from a register. The slice starts an
event only while its registered copy of ``rcl_ready`` is high, so the top
must take the event on the edge that lowers ``rcl_ready`` and those on the
five edges after it.

A BIST command applies to all seven macros of the slice. A write stores
``bist_wdata`` in all 64 bits of row ``bist_addr``. A read with ``bist_cmp``
compares the row with ``bist_exp`` in all 64 bits when the data returns and
sets the macro's ``bist_fail`` bit on any difference. ``bist_cmp`` and
``bist_exp`` are taken with the read. ``bist_clear`` clears all seven bits.
