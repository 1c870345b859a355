# Alpamayo-TXC

Alpamayo-TXC is the transmit completion and buffer reclamation engine of an
800G SmartNIC, in ASAP7 at 850 MHz. It takes descriptor issues and
completions for 1,024 transmit queues from four offload pipelines, keeps a
256-slot reorder window per queue, and returns coalesced ring-head updates to
the host interface. It is one top level, `txc_top`, a strip of 734.8 x 119.3
um, and eight copies of the hardened partition `txc_slice` (80.8 x 97.2 um),
with 56 `fakeregfile_128x64` macros, staggered-shift full scan and memory
BIST.

<img src="runs/route_top_12.png" width="720" alt="routed top of run route_top_12, its eight slices as abstracts">

## Release 1.0

Every figure below comes from run route_top_12 (runs/route_top_12.rst):
one `make -j4 signoff SIGNOFF_RECORD=--record` from a clean checkout of
commit 01ab31b in an empty build folder, which took 2 hours 29 minutes and
gave SIGNOFF PASS at both levels (slice 28 checks, top 30) with every own
script passing. `signoff run --release`, each level in a folder of its own,
on the same build, in the run's clone (commit 01ab31b with the
`runs/signoff.csv` that the run renewed), read SIGNOFF PASS at both levels
with nothing open: slice 29 checks, top 31. Both `--release` runs were made
again in that clone once it was updated to the release commit, with nothing
uncommitted, on the same build, with the same verdicts.
The hand-off views of that run are described in runs/handoff_02.rst and
`doc/release.rst`. The release commit is e8c96da, which differs from 01ab31b
only in documents, run records, the renewed `runs/signoff.csv` and the
`make release` target, none of which a flow stage reads.

Closed: every target of the specification at both levels, from one clean
checkout, with the cell ECO included; the top's hold at FF above the ECO's
own 4 ps margin (+4.05 ps); every own script. `signoff/pending` has no
row. Open, listed under Weaknesses below: core-clock skew is met only
through the cell ECO's 16 delay buffers, not by the clock tree; the cell
ECO script was not reduced; the flow's sessions before the cell ECO keep
both corners loaded; four mutant survivors a level are argued equivalent,
not proved; the timing models have no early arcs.

## Release 1.1, in progress

Release 1.1 mends the register-reset erratum: with a slow core clock, a
register reset that cut an access within three core cycles of its request
let the next request complete with the cut access's data (an `ID` read
returned a counter value). The change keeps the register port's handshake
with the core running through a register reset, and resets it only while
the memories are cleared (`doc/release_1_1.rst`). It is a patch in `eco/`,
applied to a copy of the sources, so that `make signoff` still builds
release 1.0 unchanged.

- The bench's new reset sweep fails on release 1.0's RTL (10 errors, at core
  periods of 32 and 80 ns) and passes on the patch, as does every other bench
  run (runs/eco_resets_01.rst). The register model of `make model` finds the
  erratum on 1.0's scheme and nothing on 1.1's. Sign-off's bench, coverage and
  mutants checks pass on the patched RTL under `signoff/txc_top_eco.toml`
  (mutants 86.7%, control 90%).
- `make eco` copies the changed cones into 1.0's routed top (run eco_top_01,
  runs/eco_top_01.rst): 229 cells added, 178 removed, none moved. The ECO
  netlist is equivalent to the patched RTL's synthesis, its frozen, structure
  and crossings checks pass, and its shift simulation and four-state reset
  sweep pass.
- Not signed off: the route of the changed nets did not converge in two
  attempts, and a route of the whole top rerouted 20,989 nets against the
  goal of 450 and broke timing (setup -1,671 ps at SS, hold -141 ps at FF).
  The hold round, the ECO's full sign-off and `make release` were not run.
  `signoff/pending` lists the `nets_rerouted` goal.

The figures below are release 1.0's.

## Targets and results

Run route_top_12 unless the row says otherwise.

| target | specification | measured |
|---|---|---|
| sustained throughput (records a cycle, 64 queues) | at least 3.5 | 3.93 (sign-off's bench, RTL) |
| reclaim latency, port to update output | at most 16 cycles | 15 (sign-off's bench, RTL) |
| slice cells (plan) | 23,000 | 18,907 at synthesis, `SCAN_WIDTH` 256 (the largest accepted); 20,670 placed (runs/rtl_freeze.rst) |
| top cells (plan) | 14,000 | 17,613 at synthesis, 25,369 at the end (runs/rtl_freeze.rst) |
| starting utilization | 54% | slice 54.0%, top 53.7% (`make own-utilization`) |
| strip | 6:1 | 734.8 x 119.3 um, 6.16:1 (runs/place_top_06.rst) |
| sign-off, each level | SIGNOFF PASS | slice 28 checks, top 30 checks; with `--release` slice 29 and top 31, nothing open |
| setup, every mode | closed at SS | slice +15.4 ps; top +33.8 ps (func and bist); flat +15.4 ps, a path inside a slice (`make own-flat-timing`) |
| hold, every mode | closed at FF | slice +15.9 ps; top +4.05 ps in every mode at FF, +20.3 ps at SS; flat +4.1 ps at FF |
| IR drop (sign-off) | slice share at most 0.6%, top at most 1.8% | slice 0.47%, top 1.15% |
| DRC, LVS, equivalence, crossings, gate simulation | clean | pass at both levels (sign-off); the top's equivalence rests 4 of 14,642 compare points on 20,000 random cycles |
| core clock skew, slices and top | within 100 ps | 86.1 ps at SS, 83.5 ps at FF over all core-clock registers, flat on the stitched SPEF (`make own-clock-skew`); 125.6 and 129.6 ps before the cell ECO. Sign-off's `clock_skew_ns`, which counts the top's own registers and has no limit: 99.4 ps |
| register clock slew | at most 60 ps at TT | slice 17.4 ps, top 26.4 ps (sign-off's clocks check) |
| SLVT share | at most 28% of cells | slice 0.48%, top 0.72%, overall 0.51% (`make own-slvt`) |
| hold buffers | under 10% of cell area | slice 5.70%, top 8.96% (`make own-hold-buffers`) |
| static IR drop, workload and shift | within 3% per rail | 1.28% (VDD) and 1.38% (VSS) at 1.25 times the workload; 0.38% and 0.39% in shift; both levels together |
| shift-edge spacing between groups | at least 2 ns at SS and FF | 9.852 ns at SS, 9.886 ns at FF |
| memory power by the rate rule (design review R9) | about 2.3 mW a slice (estimate) | 2.374 mW a slice, 18.995 mW in all (`make own-macro-power`) |
| memory BIST on each slice's final netlist | passes | 9 of 9 runs pass: the clean run and a planted fault in each slice |
| scan shift through every chain | one group per scan edge | routed slice 1,702 cycles and routed top 2,979 cycles, every chain intact |
| mutants caught | 26 of 30 | slice 27 of 30 and 19 of 20 in control logic; top 28 of 30 and 18 of 20; every survivor answered in `doc/verification.rst` |
| coverage, lines and branches | 90% | slice 99.4% and 99.4%, top 99.5% and 99.1% |

The earlier full sign-offs (route_top_08 and route_top_09 from clean
checkouts, route_top_10 on route_top_09's routed top) and the run that
stopped in the cell ECO's route (route_top_11) are in `runs/index.rst`.

## How the top was closed

The top's back end ends in two ECO stages. The swap ECO
(`flow/back/top_eco.tcl`) makes only the clock-independent input-setup and
slew swaps. The cell ECO (`flow/back/top_eco_cells.tcl`) times each mode at
each corner as sign-off does and flat on the stitched SPEF, puts delay
buffers behind register group roots and in front of slice clock pins,
chosen from flat arrivals at SS and FF so that core-clock skew over the top
and the slices comes under 100 ps at both corners, gives the cells of setup
paths that then fall short their SLVT flavour, adds hold and slew buffers,
and takes up every signal wire once the changed nets have new guides, so
that the whole top is routed again in detail from its guides and the router
finds an access point for every pin. In route_top_12 it took three rounds:
16 delay buffers and 291 hold buffers, then 15 and 5 hold buffers, each
route ending with no violation. In route_top_11 an incremental route of the
changed nets alone had stopped on a pin without access point and ended with
818 violations.

Five attempts at a clock tree that meets the skew target before the cell
ECO (runs/cts_top_01.rst) did not reach 85 ps out of global route, since
the router's layer choice moves the trunk's segments by tens of
picoseconds. The tree stays as in route_top_09 and the ECO keeps its delay
buffers. The RTL is frozen (runs/rtl_freeze.rst).

## Weaknesses

- Release 1.1 is not signed off: the ECO's route (runs/eco_top_01.rst and
  the section above). The hold round, the ECO's full sign-off with
  `--release`, its own scripts other than the shift simulation and the reset
  sweep, and its hand-off were not run.
- Two mutants of the patched register port survive the bench: bit 21 of the
  read data held at 0 (no register read in the bench returns that bit set),
  and the busy synchronizer's reset value inverted (a request may then be
  taken two `reg_clk` cycles earlier after the memory clear). Neither has a
  better test yet.
- A write raised before the front end has seen a register reset, two
  `reg_clk` edges after `reg_rst_n` falls, may still be performed once; the
  interface document states it, and release 1.0 behaves the same.
- The hand-off's new check on the top's clock tree paths checks their order
  only; it would not have caught 1.0's SS and TT models, which were in order
  but short by the slices' internal latency.
- Core-clock skew meets the limit only through the cell ECO's delay
  buffers: 125.6 ps at SS and 129.6 ps at FF after the detailed route,
  86.1 and 83.5 ps after 16 delay buffers (route_top_12). Five attempts at
  the tree and the global route (runs/cts_top_01.rst) left 91 to 164 ps at
  global route: the router moves the trunk's 100 um segments by tens of
  picoseconds with its layer choice, and it takes one layer range for all
  clock nets.
- `flow/back/top_eco_cells.tcl` was not reduced to hold and slew repair: it
  keeps 891 lines and 26 procedures, and its three routes take 89 minutes
  of the run.
- The top's hold at FF, +4.05 ps in every mode, lies 0.05 ps above the cell
  ECO's own margin, and its hold buffers take 8.96% of its cell area,
  against a limit of 10%.
- Every stage after the tree reads the constraints again after its
  parasitics, but the tree, repair, global route and swap ECO sessions keep
  both corners loaded, since the hold repair must see setup at SS. They
  choose one port reference register for both corners, 3.1 to 5.1 ps from
  each corner's mean, where sign-off chooses the register nearest each
  mean. Only the cell ECO and the final stage time one corner a session.
- The four mutant survivors at each level are answered as equivalent by an
  argument from the RTL in `doc/verification.rst`, not by a proof. The
  bench may not reach inside the design, so state that reaches no port,
  such as the posted tail, is not checked.
- Sign-off's equivalence check of the top compares with `scan_en` and
  `test_mode` at 0 and rests 4 of its 14,642 compare points
  (`tail_record[34]` of the four ports) on 20,000 random cycles rather than
  a proof. Its DRC deck ran on 178 of the top's 888 windows.
- At a core clock slower than the specification's, a register access cut by
  a register reset within about three core cycles of its start reaches the
  core after the four-cycle hold-off ends, and an identification read
  right after it returns stale data. At the specified clocks three core
  cycles are shorter than one `reg_clk` cycle. The slow-clock resets run
  cuts only after that point (`doc/verification.rst`).
- The slice's Liberty views give each output one clock-to-output arc, that
  of the nominal late path; at FF the late and early paths of an output
  differ by at most 18.6 ps (10 ps on average). Hold there is judged flat,
  by the ECO's last step and by `make own-flat-timing`. OpenSTA's
  `write_timing_model` writes no early arc, so the hand-off's models of both
  levels share the limit, which the NIC must keep as hold margin
  (runs/handoff_02.rst). The top's model gives clock tree paths on `clk`
  whose minimum lies above their maximum; `doc/integration.rst` gives the
  clock arrivals in their place.
- The flat OpenSTA session takes the slices' root clock gates off their
  constant enable in the functional and BIST modes, since OpenSTA passes no
  edge through a gate whose enable is held at 1.
- Design review R9: sign-off's power and IR checks count the memories'
  Liberty power (7.69 mW a slice), which its `macro_mw` setting can add to
  but not replace. The specification's rate rule gives 2.374 mW a slice
  (runs/macro_power_01.rst); the own workload IR check counts by the rule.
- Timing, power and IR through the memories rest on a typical-only model
  and are estimates.
- The flat passes of runs/own_02.rst and runs/own_03.rst came from a method
  that left the top's side of every net crossing a slice edge without
  parasitics, and are withdrawn (runs/own_04.rst). The figures of
  runs/own_04.rst were read from logs that were lost with the machine they
  ran on.

`make ci` took 8 to 20 minutes in clean-checkout runs on 15 cores shared
with other work (1,075 s and 896 s in two earlier trials; 637 s for commit
582c101 beside one four-thread flow run, 11 of 11 steps passing; 493 s
for commit 0284d22 with nothing else running, 11 of 11 passing; 680 s
for commit a7fa212 beside a top ECO, 11 of 11 passing; 411 s for commit
8c02a60 with nothing else running, 11 of 11 passing; 441 s for commit
a3e9b4c beside the top's tree and global route, 11 of 11 passing; 454 s for
commit 1af6ffd beside a top detailed route, 11 of 11 passing; 293 s for
commit e8c96da with nothing else running, 11 of 11 passing). It runs the bench
beside the flow, and its longest path is the slice's synthesis and placement
followed by the stitching and the strip's floorplan.


## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with
its built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` installs Debian's `rumur` when it is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (run by `.ci/run`): bench with mutants and coverage at both levels, scanner unit test, slice synthesis and placement, floorplan check and its failing case, early sign-off of both levels, scan and reset simulations |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make test` | scanner unit test at `SCAN_WIDTH` 128 and 256 |
| `make model` | the Murphi models of the protocol, the slice pipeline with the scan's gather and the register port's reset handshake (`make model-faults`: each with one rule broken, and the register port with release 1.0's scheme) |
| `make synth` | synthesis of both levels |
| `make place-slice`, `make place-top` | floorplan, grid, scan swap and placement |
| `make stitch`, `make scan-sim` | scan chains and the shift simulation |
| `make scan-sim-slice-final`, `make scan-sim-top-final` | the shift simulation on the routed netlists |
| `make final-slice views-slice` | the slice's clock tree, routing, fill, GDS, netlist, SPEF, LEF and Liberty views, on twelve threads |
| `make final-top` | the top's clock tree, routing, fill, input-setup and slew swap ECO (`flow/back/top_eco.tcl`), cell ECO with skew buffers behind the register group roots and before the slices, SLVT swaps, hold and slew buffers and its route (`flow/back/top_eco_cells.tcl`) and GDS, on twelve threads |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, then the own scripts (`make own`); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`, the hand-off views of each level in `build/handoff/`: database, GDS, netlist, SPEF, LEF, Liberty at three corners (the top's written here), the SDC of every mode and corner written out and read back against sign-off's figures, timing and IR reports and a manifest (`doc/integration.rst`, Hand-off files); `HANDOFF_RUN` names the run in the manifest |
| `make release RELEASE_RUN=NAME` | the release from a clean checkout: `make signoff` with `--record`, sign-off's `--release` run of each level in a folder of its own, then `make handoff` (`doc/release_1_1.rst`) |
| `make bench-stale-issued` | the listed miss `+test=stale_issued` alone; it fails (`doc/verification.rst`, Stale map entries) |
| `make own`, `make own-bad` | the own sign-off scripts, and each on its failing input; `make own-macro-power` gives the memories' access rates and their power by the specification's rule |

Build outputs go to `build/`. The top reads the routed slice's views;
`SLICE_VIEWS_FROM=place` gives it those of the placed and stitched slice
instead, as CI does. `make power-sources-top` writes sign-off's bump sources
from the top's grid into `signoff/txc_top_power.toml`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels; wrappers in `rtl/lib/` |
| `macros/` | behavioural model of `fakeregfile_128x64` |
| `tb/`, `model/` | top-level bench and its reference model |
| `tests/` | scanner unit test, scan and reset simulation benches, bad inputs of the own checks, planted faults |
| `murphi/` | model-checking models |
| `sdc/` | constraints by level and mode |
| `flow/` | synthesis, placement, scan, clock tree and routing scripts |
| `scripts/` | CI runner, floorplan check, scan and reset simulations, own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and records with pictures and report excerpts |
