Alpamayo-TXC release 1.1
========================

Release 1.1 mends one functional fault of release 1.0, the register-reset
erratum, by an ECO of 1.0's routed top. The slices are not touched. The
release is not signed off yet: its state is given under Status.

The erratum
-----------

After a register reset, release 1.0's front end takes a new request once four
``reg_clk`` cycles have passed and a synchronized copy of the core's busy
level is low. The core raises that level up to three core cycles after the
request level rises. A register reset that cuts an access within that time
can leave the request in the core's synchronizer, and with a slow core clock
the hold-off ends first. The next request is then taken, and the core's
acknowledge of the cut access completes it with the wrong data, so that an
``ID`` read returns a counter value. This breaks the interface document's own
rule (Alpamayo-TXC interface, Resets and start-up). The register clock is
asynchronous to the core clock, so the crossing must hold at every ratio of
the two.

The bench's reset sweep finds it on release 1.0's RTL at core periods of 32
and 80 ns against ``reg_clk`` at 8 ns, and not at 1.176 or 8 ns
(runs/eco_resets_01.rst):

.. list-table::
   :header-rows: 1

   * - RTL
     - reset sweep
     - sign-off's bench
   * - release 1.0 with the bench patch
     - 758 cases, 10 errors, all register-reset cuts at 32 and 80 ns
     - 15 of 16 items; the run with the sweep fails
   * - release 1.1 (both patches)
     - 713 cases, 0 errors
     - 16 of 16 items, every run passes

The register model of ``make model`` finds the same fault on 1.0's scheme (a
request taken before the core has finished an earlier access) and nothing on
1.1's, in 6,433,142 states. ``make model-faults`` runs it with 1.0's scheme
and eight other broken variants, each of which ends in a counterexample.

The change
----------

The front end is split in two halves. The handshake half raises the request
level for the core and waits for the core's acknowledge to rise and fall. It
is reset only while the core's ``memory_ready`` level, synchronized into the
register domain, is low, which lasts through the memory clear, so a core
reset of minimum width is seen at any clock ratio. A register reset leaves it
to run to its end, and the data of a cut access are discarded. The host half
keeps ``reg_ack``, ``reg_rdata``, the wait for ``reg_req`` to fall and the
four-cycle hold-off on the register reset. A new request is taken only with
the register reset low, the hold-off at zero, the handshake half idle and
the core's busy level low. The core side is unchanged. The interface
document's Resets and start-up table states what each reset does now, and the
design review's rows E1 to E5 list the cases of the plan's review with their
tests.

The change is ``eco/register_reset.patch``, which make applies to a copy of
the sources in ``build/eco/src``. It changes ``rtl/top_register_port.sv`` and
one port connection in ``rtl/txc_top.sv``. ``eco/bench.patch`` adds the reset
sweep to the bench. Release 1.0's sources and scripts are unchanged, so
``make signoff`` still builds release 1.0.

The ECO
-------

``make eco`` runs after ``make signoff``:

#. 1.0's synthesis script synthesizes the patched top.
#. ``flow/eco/cones.py`` compares the two netlists. Synthesis restructured
   the whole top, so the structure of a cone says little: each endpoint's
   function is compared by simulating 8,192 random words through both
   netlists' gates from the same registers and ports. 75 endpoints differ,
   all in the register port, whose cones hold 224 gates. Five registers are
   new and two are gone.
#. ``flow/eco/eco_edit.tcl`` copies the cones into 1.0's final top database,
   makes the new registers scan flip-flops on the register clock's leaf,
   splices them into the nearest top chain with each synchronizer's first
   stage before its second, takes the two removed ones out of their chain,
   sweeps the 176 gates that drive nothing, and places the new cells with
   every other cell locked. It then routes the top.
#. ``flow/eco/eco_hold.tcl`` mends hold and slew on what sign-off's timing
   of each mode at each corner finds short, with 1.0's margins, and 1.0's
   final stage writes the views.

The ECO's own sign-off configuration, ``signoff/txc_top_eco.toml``, includes
the same locked limits, compares the final netlist with the patched RTL's
synthesis, declares the new ``memory_ready`` crossing, and has a [frozen]
table whose start is 1.0's final top database, keeping placement, pins, pin
order, outline and clock tree. The five new registers and the 178 removed
cells stand under its ``except``, as ``flow/eco/frozen_except.py`` writes
them from the ECO's plan.

The ECO's goals follow from the change. ``cells_moved`` is 0, since every
start cell is locked. ``cells_added`` is at most 250, the 229 new cells and
21 hold buffers, as many as the seven changed chain links and the
register-domain paths of the port may need. ``cells_removed`` is at most 180,
the 178 swept cells and registers with two to spare. ``nets_rerouted`` is at
most 450, the 397 nets whose pins the edit changed and a seventh more for
neighbours that the router moves.

Status
------

Release 1.1 is not signed off. The RTL change, its tests and the ECO's
netlist edit stand; the ECO's route does not (run eco_top_01,
runs/eco_top_01.rst):

- The ECO netlist is equivalent to the patched RTL's synthesis, keeps 1.0's
  placement, pins, pin order, outline and clock tree but for the cells under
  ``except``, and passes sign-off's structure and crossings checks. Its
  shift simulation passes through every chain, and the reset phase sweep
  passes at all eight ``reg_clk`` phases.
- Three routes were tried. An incremental route of the 397 changed nets
  stopped on a pin without access point (DRT-1231) with thousands of
  violations left, and a route of the whole top from the incremental global
  route's guides still had 2,969 violations after seven passes. A global and
  detailed route of the whole top converged to one spacing marker, but it
  rerouted 20,989 nets against the goal of 450 and broke timing: setup
  -1,671 ps at SS, hold -141 ps at FF, 756 pins over their slew limit and
  the slices' clock pins spread by 217 ps.
- The hold round, the ECO's full sign-off and ``make release`` as one
  command were not run.

``signoff/pending`` lists ``txc_top_eco:goals:nets_rerouted``.

Rebuilding
----------

Release 1.0 is rebuilt by ``make signoff``, ``make release-slice
release-top`` and ``make handoff`` (Alpamayo-TXC release 1.0, Rebuilding).
Release 1.1 is built from a clean checkout by::

   make release RELEASE_RUN=NAME

which builds both levels as ``make signoff`` does, then runs 1.0's sign-off
and the slice's ``--release`` run beside ``make eco``, then ``make
eco-signoff`` with ``--release`` (the ECO's configuration and its own
scripts, the shift simulation and the reset phase sweep on the ECO
netlist), then ``make handoff`` with the ECO'd top. It has not been run as
one command yet.
