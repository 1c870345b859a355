stale_mend_01: a slice that tells a stale map entry from its slot's next lap, stopped at placement
==================================================================================================

This run tries a mend of the stale map entries of Alpamayo-TXC verification,
Stale map entries: a completion whose own slot the head has passed must be a
duplicate even after the slot 256 on has been issued, or opened as a gap by
the issue of a later slot. The change is the RTL patch
``runs/stale_mend_01.patch``, which applies to commit 84218be with
``git apply`` and is not part of the design. The slice with the patch does
not fit the outline fixed at RTL freeze, so the patch was not merged and the
fault stays open (``signoff/pending``, row ``stale_issued``).

The change
----------

A map entry keeps ``slot[7:0]`` and the map's 1,024 entries of 16 bits fill
both map macros, so the slot's lap has to be kept elsewhere. The patch keeps:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - state
     - bits
     - use
   * - lap bit of each buffer
     - 1,024 flops
     - ``slot[8]`` of the buffer's issue, read by completions at E5
   * - head copy of each queue
     - 1,152 flops
     - head bits 8 to 0, written with the queue-state's head, read by
       completions at E5, which do not read the queue-state
   * - count of each lap parity
     - 22 bits of each queue-state row
     - issues accepted on slots of that parity less duplicates drained of
       that parity, modulo 2,048
   * - duplicates waiting for their count
     - 4 entries
     - a freed duplicate's queue and lap, written to the queue-state at a
       cycle that no record uses

The scanner lets the head pass ``256L`` only when the count of lap ``L - 1``'s
parity equals the number of slots of that parity below ``256L``, so a
queue's entries span at most two laps, and a completion is a duplicate when
its lap bit and the head copy place its slot behind the head.

The head copy is what the completions need beyond the lap bit. When the slot
256 on has been issued and also completed but not yet passed, the bitmap,
the map entry and the lap bit of the stale buffer are those of a buffer of
the next lap whose slot is still open, and only the head tells them apart.
A bitmap that keeps the lap parity of each slot's last completion, instead of
a set bit, would drop the open of issues and needs no head for the two cases
of the bench, but takes that stale completion as a completion and leaves the
slot 256 on open for ever.

What was run
------------

.. code-block:: text

   Verilator lint of the slice                       no warning beyond unused package parameters
   signoff run txc_top.toml --only design,bench      15 of 16 runs passed
     +test=errors: the wrapped-window case fails; it preloads the memories
     by BIST writes, which leave the lap bits and head copies unset
   figures of that bench run                         3.93 records a cycle, latency 15 cycles,
                                                     slice rate 1.9656, one queue 1.9389,
                                                     two queues 1.9690, through the top 1.5987
   make place-slice                                  stopped at global placement

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slice synthesis, ``SCAN_WIDTH`` 128
     - commit 84218be
     - with the patch
   * - cells
     - 18,721
     - 34,122
   * - flops
     - 1,533
     - 3,810
   * - cell area (um\ :sup:`2`)
     - 2,096.4
     - 3,985.1
   * - cell area with scan (um\ :sup:`2`)
     - 2,208.2
     - 4,262.9
   * - starting utilization of the 79.92 x 96.12 um core
     - 54.3%
     - 81.1%

The lap bits and head copies alone synthesize to 14,751 cells and 1,784.3
um\ :sup:`2` (2,176 flops). Global placement refused the slice: its movable
cells of 5,879.2 um\ :sup:`2` exceed the 5,139 um\ :sup:`2` that the memories
leave of the core (utilization 114.4%, GPL-0301).

The bench's stale cases then ran on the patched slice, each alone:
``+test=stale_issued`` and ``+test=stale_opened`` passed, as did a run that
holds the head at slot 256 while a second buffer of slot 0 stays valid and
releases it when that buffer's completion is counted as a duplicate. A form
of ``+test=errors`` whose wrapped-window case reaches head 65,535 by traffic,
not by BIST writes, failed on the patched slice: with each slot issued once
on its own buffer and completed right after its issue, the head stopped at
256 and never moved again, and every later issue was counted as a window
overflow. Issuing 64 slots before completing them reached head 2,048. The
likely cause, not confirmed by a run: the scanner crosses a lap's first slot
only when no queue-state write of its queue falls in the cycle before its
launch, the launch cycle or E8, and a queue issued on every cycle never
leaves such a gap, so its scans repeat without crossing.

The scanner unit test, extended for the counts and the lap rule, is kept as
``runs/stale_mend_01_scanner_tb.patch`` (it applies to commit 84218be with
the RTL patch). On the patched scanner it passed 9 of 9 tests at
``SCAN_WIDTH`` 128 and 256, and each of eleven mutations of the lap rule
failed at least one of its two new tests. The patch also holds a queue at a lap's first slot for as
long as a second buffer of the last lap stays valid, for good if that
buffer's completion never comes.

Not run: the protocol and pipeline models, which do not know the lap bits,
counts or drained duplicates; sign-off's mutants; any stage after global
placement.

What limits it
--------------

The seven memories are full: the map holds the specification's 1,024 16-bit
entries, the bitmaps one bit for each of 256 slots of 128 queues, and the
queue-state's one read port serves issues and scans, so completions, two a
cycle, cannot read the head there. The state that tells the laps apart then
lands in flops, about 1,800 um\ :sup:`2`, which the outline fixed at 54% at
RTL freeze has no room for: the project's starting-utilization check allows
3 points over 54.3%, about 207 um\ :sup:`2` of cells with scan. A mend within the outline needs the lap state in
a memory, which the specification's list of 56 macros does not include, or
an outline of its own.

Smaller forms of the same state were worked through on paper and not run.
The lap bit cannot move into the map entry: a 16-bit entry has 65,536 codes,
and an entry must tell a free buffer from each of 128 queues with a slot of
two laps, 65,537 cases, so a queue bit would have to go and the check that
a completion names its buffer's queue with it. A lap bit in each buffer
without the head copies, with a bitmap that keeps the lap parity of each
slot's last completion, still takes a stale completion as a completion once
the slot 256 on has completed but not been passed, as the paragraph above
explains: one bit a slot cannot tell whether the slot in the window has
completed and also which lap it holds, so the completion needs the head. The
queue-state's free 32 bits a row would hold the 1,024 lap bits, but its one
read port serves issues and scans, and two completions a cycle would each
need a read.
