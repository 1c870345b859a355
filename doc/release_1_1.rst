Alpamayo-TXC release 1.1
========================

Release 1.1 mends three functional faults of release 1.0: the register-reset
erratum of the register port, completions of stale map entries in part, and
a slice rate below the required two completions a cycle. The three changes are laid
out together by one new layout of both levels from a clean checkout
(route_top_13, finished by route_top_14), not by an ECO of release 1.0's
layout. Its state is given
under Status.

The register-reset erratum
--------------------------

After a register reset, release 1.0's front end takes a new request once four
``reg_clk`` cycles have passed and a synchronized copy of the core's busy
level is low. The core raises that level up to three core cycles after the
request level rises. A register reset that cuts an access within that time
can leave the request in the core's synchronizer, and with a slow core clock
the hold-off ends first. The next request is then taken, and the core's
acknowledge of the cut access completes it with the wrong data, so that an
``ID`` read returns a counter value. The register clock is asynchronous to
the core clock, so the crossing must hold at every ratio of the two.

The front end is split in two halves. The handshake half raises the request
level for the core and waits for the core's acknowledge to rise and fall. It
is reset only while the core's ``memory_ready`` level, synchronized into the
register domain, is low, which lasts through the memory clear, so a core
reset of minimum width is seen at any clock ratio. A register reset leaves it
to run to its end, and the data of a cut access are discarded. The host half
keeps ``reg_ack``, ``reg_rdata``, the wait for ``reg_req`` to fall and the
four-cycle hold-off on the register reset. A new request is taken only with
the register reset low, the hold-off at zero, the handshake half idle and the
core's busy level low.

The bench's reset sweep found the erratum on release 1.0's RTL at core
periods of 32 and 80 ns (10 errors, runs/eco_resets_01.rst) and finds none
on release 1.1's. The register model of ``make model`` finds it on 1.0's
scheme and nothing on 1.1's, in 6,433,142 states. The design review's rows E1
to E5 list the cases of the change's review.

Stale map entries
-----------------

A map entry keeps the low eight bits of its slot. In release 1.0 a
completion whose own slot the head had already passed, which a second buffer
issued on one slot leaves behind, set the bit of the slot 256 on, and the
head could then pass a slot that was never issued. In release 1.1 the bits of
slots from the posted tail on stay set until an issue that moves the tail
clears them, scans never clear bits, and the head stops at the posted tail.
Such a completion finds its bit set and is counted as a duplicate
(``+test=errors``). Release 1.1's slice keeps no state that tells the stale
entry from an entry of the slot 256 on once the posted tail has passed that
slot. The RTL after release 1.1 does (Alpamayo-TXC specification, Stale map
entries; design review S1 and T1 to T9), and it has not been laid out as a
release.

Slice rate
----------

In release 1.0 every accepted completion requested a scan, and a scan took
the records' read slot in its start cycle and again two cycles later, so a
slice fed two completions a cycle of different banks retired 1.214 a cycle.
In release 1.1 a scan reads each of its queue's bank rows and its queue-state
row on an edge at which no record reads that macro, a record's read of the
same row serving it too, keeps a copy that takes each set a cycle after it
lands, and writes only the head. Issues clear the bits that they open and go
alone. After 64 cycles short of a port the records are held for one cycle.
The slice fed two records a cycle retires 1.9656 completions a cycle of 100
queues, 1.9389 on one queue and 1.9690 on two (Alpamayo-TXC verification,
Slice rate; design review S2 to S4). The gather's copy costs area, so the
slices are built at ``SCAN_WIDTH`` 128, within the specification's range,
which keeps the slice in the outline fixed at RTL freeze.

Status
------

Release 1.1 is signed off at both levels. Run route_top_14
(runs/route_top_14.rst), ``make release`` from a clean checkout on a copy
of route_top_13's build up to the top's swap ECO, gave SIGNOFF PASS at both
levels, in ``make signoff`` and with ``--release``, and every own script of
``make signoff`` passed. The slice reads setup +24.6 ps at SS, hold +18.9 ps
at FF and IR drop 0.31%, the top setup +20.3 ps at SS, hold +4.18 ps at FF
and IR drop 1.24%. Core-clock skew is 84.3 ps at SS and 87.9 ps at FF, and
hold buffers take 9.46% of the top's cell area. The release's slice fails
``+test=stale_issued`` and ``+test=stale_opened``, which the later RTL
passes.

The ECO of release 1.0's top
----------------------------

Release 1.1 was first attempted as an ECO of route_top_12's routed top, with
the register-port change alone as a patch in ``eco/`` (run eco_top_01,
runs/eco_top_01.rst). Its netlist edit was equivalent to the patched RTL's
synthesis, but its route did not converge, and a route of the whole top
broke timing. The two later faults change the slice, which an ECO of the top
cannot reach, so release 1.1 is laid out anew. The ECO's scripts and patches
stay in the tree outside the build and CI: ``eco/register_reset.patch``,
``eco/bench.patch``, ``eco/faults/``, ``eco/eco.mk``,
``eco/txc_top_eco.toml`` and ``flow/eco/``. They run at commit fbacb38,
where the make file stood in ``mk/`` and the configuration in
``signoff/``.

Rebuilding
----------

From a clean checkout of the release commit, with the locked limits beside
it for sign-off's ``lock`` check and the tools of the README installed::

   make release RELEASE_RUN=route_top_14

runs ``make signoff SIGNOFF_RECORD=--record``, sign-off's ``--release`` run
of each level in a folder of its own, and ``make handoff``.
