# Alpamayo-TXC

Alpamayo-TXC is the transmit completion and buffer reclamation engine of an
800G SmartNIC, in ASAP7 at 850 MHz. It takes descriptor issues and
completions for 1,024 transmit queues from four offload pipelines, keeps a
256-slot reorder window per queue, and returns coalesced ring-head updates to
the host interface. It is one top level, `txc_top`, a strip of 734.4 x 119.3
um, and eight copies of the hardened partition `txc_slice` (80.8 x 97.2 um),
with 56 `fakeregfile_128x64` macros, staggered-shift full scan and memory
BIST.

<img src="runs/stale_mend_03_top.png" width="720" alt="routed top of run stale_mend_03, its eight slices as abstracts">

The picture is the top of the present RTL (run stale_mend_03).

## State

The RTL now mends the stale map entries that release 1.1 left open: a
completion of a slot that the head has passed is a duplicate also after the
slot one window on has been issued or opened by a later issue, and the head
stops at that slot until its own completion (Alpamayo-TXC specification,
Stale map entries; design review S1 and T1 to T9; runs stale_mend_02 and
stale_mend_03). Every
run of sign-off's bench passes, `+test=stale_issued` and
`+test=stale_opened` among them, with two tests of the faults of the earlier
recorded mend and `+test=doubles_few`, random traffic with second buffers.
The mended slice starts at 68.2% in the outline fixed at RTL freeze, against
the 54% that fixed it (`signoff/pending`, row `starting_utilization`). The
mend's sweep leaves three misses open, listed under Weaknesses: a listed
queue's completion can wait for a sweep round, issues wait behind the held
scans that a round's end releases, and the slice rate falls to 1.891
completions a cycle while a queue of the slice is listed.

Both levels of the present RTL are laid out and signed off with
`--record` (run stale_mend_03). The slice, routed with no violation in the
outline fixed at RTL freeze, reads SIGNOFF PASS, 28 checks, with setup
+9.0 ps at SS, hold +12.0 ps at FF and IR 0.30%. The top, whose cell ECO
took three routed rounds (171 cells), passes 30 checks with setup +24.3 ps
at SS, hold +4.59 ps at FF, IR 1.49% and 136.83 mW at the workload; its
mutant bar stays open (`signoff/pending`, row `txc_top:mutants`), so its
verdict is SIGNOFF OPEN, not PASS. Sign-off's gate simulation passes all 24
runs at the top, on the synthesized and on the final netlist, from three
random starts and from all ones. Release 1.1's layout is run route_top_14,
of the RTL at commit cbcdccb.

Release 1.1 (`doc/release_1_1.rst`) mended three faults of release 1.0:

- the register port's handshake with the core runs to its end through a
  register reset, which ends the register-reset erratum (the bench's reset
  sweep found 10 errors on 1.0 and finds none now);
- the bits of slots from the posted tail on stay set until an issue opens
  them and the head stops at the posted tail, so a completion of a slot
  that the head has passed is a duplicate until the slot one window on is
  opened (`+test=errors`);
- a scan gathers its rows on the ports that records leave, so a slice fed
  two records a cycle retires 1.9656 completions a cycle of different banks
  (1.214 in release 1.0); the slices are built at `SCAN_WIDTH` 128.

Run route_top_14 (runs/route_top_14.rst) is `make release` from a clean
checkout of 3b1970c, updated to 11fc695 for a fault of the cell ECO's
second round, on a copy of route_top_13's build up to the top's swap ECO,
whose stages have the same inputs. Both levels read SIGNOFF PASS, in
`make signoff` and with `--release`, and every own script passed. The slice
reads setup +24.6 ps at SS, hold +18.9 ps at FF and IR 0.31%, the top setup
+20.3 ps, hold +4.18 ps at FF and IR 1.24%.

CI (`.ci/run`) passed 12 of 12 steps in 1,075 s on commit fa88217, from a
clean checkout with an empty HOME and nothing else running, with the top's
mutant bar listed open (23 of 30; 14 of 20 in control logic passes) and the
slice's passing. `signoff/pending` lists the open items.

## Targets and results

The RTL figures are sign-off's bench and mutant checks on the present RTL.
The layout figures are run stale_mend_03's, of the present RTL (sign-off,
the flow's logs and the own scripts), unless they name release 1.1's run
route_top_14.

| target | specification | measured |
|---|---|---|
| sustained throughput (records a cycle, 64 queues) | at least 3.5 | 3.9253 (sign-off's bench, RTL; 3.9293 before the mend of stale map entries) |
| slice rate, completions of different banks | two a cycle | 1.9656 at a slice fed two records a cycle, 800 completions of 100 queues in 407 cycles; the bench's bound, two less 8 cycles of fill and drain, is 1.9608 (`+test=review`, RTL) |
| reclaim latency, port to update output | at most 16 cycles | 15 (sign-off's bench, RTL) |
| slice cells (plan) | 23,000 | 26,796 at synthesis, `SCAN_WIDTH` 128 (18,721 in release 1.1); 30,330 after global route (stale_mend_03) |
| top cells (plan) | 14,000 | 17,262 at synthesis; 25,163 placed (stale_mend_03); 216,398 over all levels |
| starting utilization | 54% | not met at the slice: 68.2% in the outline that 54.3% fixed at RTL freeze (stale_mend_03); top 53.5% (`make own-utilization`) |
| strip | 6:1 | 734.4 x 119.3 um, 6.15:1 |
| sign-off, each level | SIGNOFF PASS | present RTL (stale_mend_03): slice SIGNOFF PASS, 28 checks; not met at the top: SIGNOFF OPEN, 30 checks pass and the mutant bar is open. Release 1.1: slice 28 checks and 29 with `--release`, top 30 and 31 with `--release` |
| setup, every mode | closed at SS | slice +9.0 ps, top +24.3 ps (sign-off) |
| hold, every mode | closed at FF | slice +12.0 ps at FF, +50.5 ps at SS; top +4.59 ps at FF, +11.2 ps at SS (sign-off) |
| IR drop (sign-off) | slice share at most 0.6%, top at most 1.8% | slice 0.30%, top 1.49% (VDD; 1.41% VSS) |
| DRC, LVS, equivalence, crossings, gate simulation | clean | both levels pass (sign-off) |
| core clock skew, slices and top | within 100 ps | 84.3 ps at SS and 77.5 ps at FF over all core-clock registers, flat (`make own-clock-skew`) |
| register clock slew | at most 60 ps at TT | slice 16.0 ps, top 40.0 ps (sign-off) |
| SLVT share | at most 28% of cells | slice 1.48%, top 0.87%, 1.42% overall (`make own-slvt`) |
| hold buffers | under 10% of cell area | slice 5.24%, top 9.24% (`make own-hold-buffers`) |
| static IR drop, workload and shift | within 3% per rail | 1.46% (VDD) and 1.38% (VSS) at 1.25 times the workload, 0.45% and 0.46% in shift, slice and top together (`make own-ir-workload`, `make own-ir-shift`) |
| shift-edge spacing between groups | at least 2 ns at SS and FF | 9.868 ns at SS, 9.898 ns at FF (`make own-shift-spacing`) |
| memory power by the rate rule (design review R9) | about 2.3 mW a slice (estimate) | 2.584 mW a slice with leakage (`make own-macro-power`) |
| memory BIST on each slice's final netlist | passes | the clean run and 8 planted faults, one in each slice, pass; sign-off's gate simulation passes |
| scan shift through every chain | one group per scan edge | slice and top shift simulations on the routed netlists pass, every chain intact (top: 5,075 cycles, 5,073 shifts) |
| mutants caught | 26 of 30 | slice 26 of 30 and 14 of 20 in control logic (sign-off, stale_mend_03); not met at the top: 23 of 30 and 14 of 20 (sign-off, stale_mend_03, as on a311b69; listed in `signoff/pending`); the survivors of release 1.1's draw are answered in `doc/verification.rst`, the new ones, mostly in the sweep and the lap write queue, are not |
| coverage, lines and branches | 90% | slice 99.0% and 98.4%, top 99.2% and 98.6% (sign-off) |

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
818 violations. In route_top_14 it took three rounds too: 32 delay buffers,
89 faster cells and 300 hold buffers, then 12 faster cells and 2 hold
buffers, and a third round that found nothing to mend; its first start
stopped in the second round on a fault of the stage's own parasitics, which
commit ac434b8 mends. In stale_mend_03 it routed three rounds: 148 cells
with 15 delay buffers and 65 faster cells, then 14 and 9 hold buffers, and
a fourth round found nothing to mend. Each routed and extracted round
leaves a resume file with the stage's input hash, and a new session goes on
from the last round whose file matches; stale_mend_03's top went on so from
round 2.

Five attempts at a clock tree that meets the skew target before the cell
ECO (runs/cts_top_01.rst) did not reach 85 ps out of global route, since
the router's layer choice moves the trunk's segments by tens of
picoseconds. The tree stays as in route_top_09 and the ECO keeps its delay
buffers. The RTL was frozen at runs/rtl_freeze.rst; release 1.1 changes it
within the outlines fixed there.

## Weaknesses

- The top's hold buffers take 9.24% of its cell area, against the limit of
  10% (stale_mend_03). Of the 4,204 that the tree's repair inserted in route_top_14, about 3,300 end at scan
  inputs whose slack lies under the repair's 15 ps margin but mostly above
  zero. A 5 ps margin there left 3.4% at placement (runs/hold_margin_01.rst),
  which was not routed and is not in the flow.
- The top's global route reads -420.9 ps of setup before its repair
  buffers 280 long nets, then hold -30.3 ps at 405 endpoints
  (runs/route_top_13.rst), and the top's setup at sign-off is +24.3 ps at
  SS (stale_mend_03), against +33.8 ps in release 1.0.
- Release 1.1's layout was made on a copy of route_top_13's build up to the
  top's swap ECO, and the slice's sign-off with `--record`, both
  `--release` runs and the hand-off were run by hand after `make signoff`
  lost the slice's sign-off to a lack of memory (runs/route_top_14.rst). No
  run of `make release` has gone from an empty build folder to its end on
  this commit.
- The front-end stages of `mk/flow.mk` (floorplan to detailed placement)
  follow file dates, not content hashes, so a fresh checkout over a kept
  build folder runs them again.
- Run stale_mend_03's top was finished by a second session of its cell ECO
  from round 2's routed database of a stopped session (runs/stale_mend_03.rst).
  Rounds 1 and 2 were not routed again with the present script, and no
  build from an empty folder has reached the top's sign-off on the present
  RTL in one session.
- The mended slice starts at 68.2% in the outline fixed at RTL freeze by
  54%, since the lap bits' queue, the gap windows, the reordered flags, the
  passed list and the sweep add 1,063 um2 of cells with scan (design
  review T7; stale_mend_03).
- A queue after a second buffer on one of its slots, or after an issue that
  fills a gap more than 24 slots behind its tail, is listed, and a scan that
  would take its head more than 256 slots past its list entry's low, or that
  finds the passed list's four entries taken, waits for a sweep round to end
  (each at least 512 cycles, two a map row, more when records take the
  ports). The 16-cycle latency does not hold for such a queue then (design
  review T5). `+test=doubles`, with 13 reordered queues in one slice, fails
  its bounds of 8,000 cycles for a completed head slot and 3,000 for the
  heads after the traffic ends, a listed miss (`make bench-doubles`); with
  the bounds raised outside the repository, seed 1 waited at most 10,096 and
  6,749 cycles. The workload and the bench's other runs never list a queue.
  A probe at the top with five reordered queues of one slice saw the fifth
  queue's lone completion updated 306 cycles after it was accepted, the
  other four after 15.
- At a sweep round's end every parked queue is released and scanned again,
  one a cycle, and each such scan blocks issues at E8 although E9 then holds
  it and it writes no head. A probe at the top with forty reordered queues
  in one slice saw a completion of an in-order queue of that slice updated
  23 to 54 cycles after it was accepted once a round (about every 530
  cycles), against the 16 cycles of the specification; in longer random
  traffic an issue waited 90 cycles. No test of the project's bench runs
  this case.
- While a queue of a slice is listed, the sweep reads the map in rounds and
  holds the records after 16 cycles without a free map port, so a stream
  that uses both map macros every cycle loses about one cycle in 17 to 20:
  a probe at the slice's ports read 1.891 completions a cycle with one
  listed queue and 1.985 without, at `SCAN_WIDTH` 128 and 256. No test of
  the project's bench runs this case.

- Issues of a slice whose lap bits fill the eight rows of the lap write queue
  wait at E4; the queue writes a row only on a cycle when neither a scan nor
  an issue writes the queue-state, so a long run of issues on buffers of
  different rows takes at most one issue in two cycles. The workload lost
  0.1% (3.9253 records a cycle against 3.9293).
- The limit at 256 slots past low was reasoned for `SCAN_WIDTH` 256 and not
  run there (design review T4).
- The Murphi pipeline model of the change covers one queue with two buffers
  and one list entry to a depth of 50 steps; more queues, a full list and
  the crowded hold are left out (`doc/models.rst`).
- A slice fed two completions a cycle loses up to one cycle in 65 when
  records use the same two banks for long stretches, since a scan's gather
  then holds the records for a cycle after 64 cycles short of a port: 1.9656
  completions a cycle over 800 of 100 queues, 3 cycles over the fill and
  drain. The bench's bound allows 8 cycles over the ideal run.
- The slices are built at `SCAN_WIDTH` 128, so one scan reclaims at most half
  a window; at 256 the gather's copy took the slice to 57.9% in the outline
  fixed at RTL freeze.
- The random review of the changed pipeline (design review S3) ran on the
  gather's first form; the reads shared with records, the copy dropped on an
  issue and the 64-cycle hold are covered by the bench, the scanner unit test
  and the pipeline model only.
- The ECO scripts of the first attempt at release 1.1 (`eco/`, `flow/eco/`)
  stay in the tree outside the build and CI; they run at commit fbacb38,
  where their route did not converge (runs/eco_top_01.rst).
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
  keeps 928 lines and 26 procedures, and its three rounds took 77, 72 and
  56 minutes from their timing to their routed database in stale_mend_03.
- The top's hold at FF, +4.59 ps in every mode, lies 0.59 ps above the cell
  ECO's own margin.
- Every stage after the tree reads the constraints again after its
  parasitics, but the tree, repair, global route and swap ECO sessions keep
  both corners loaded, since the hold repair must see setup at SS. They
  choose one port reference register for both corners, 3.1 to 5.1 ps from
  each corner's mean, where sign-off chooses the register nearest each
  mean. Only the cell ECO and the final stage time one corner a session.
- The mutant survivors of both levels are answered as equivalent by an
  argument from the RTL in `doc/verification.rst`, not by a proof. The
  bench may not reach inside the design, so state that reaches no port is
  not checked.
- Sign-off's equivalence check of the top compares with `scan_en` and
  `test_mode` at 0. Its DRC deck ran on 178 of the top's 888 windows.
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
  Liberty power, which its `macro_mw` setting can add to but not replace.
  The specification's rate rule gives 2.584 mW a slice in stale_mend_03
  (`make own-macro-power`; the view gives 8.639 mW; method in
  runs/macro_power_01.rst); the own workload IR check counts by the rule.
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
| `make bench-doubles` | `+test=doubles` at two seeds, the listed miss of second buffers on one slot; it fails |
| `make test` | scanner unit test at `SCAN_WIDTH` 128 and 256 |
| `make model` | the Murphi models of the protocol, the slice pipeline with the scan's gather and with the stale entries' lap bits, passed list and sweep (to 50 steps), and the register port's reset handshake (`make model-faults`: each with one rule broken, and the register port with release 1.0's scheme) |
| `make synth` | synthesis of both levels |
| `make place-slice`, `make place-top` | floorplan, grid, scan swap and placement |
| `make stitch`, `make scan-sim` | scan chains and the shift simulation |
| `make scan-sim-slice-final`, `make scan-sim-top-final` | the shift simulation on the routed netlists |
| `make final-slice views-slice` | the slice's clock tree, routing, fill, GDS, netlist, SPEF, LEF and Liberty views, on twelve threads |
| `make final-top` | the top's clock tree, routing, fill, input-setup and slew swap ECO (`flow/back/top_eco.tcl`), cell ECO with skew buffers behind the register group roots and before the slices, SLVT swaps, hold and slew buffers and its route (`flow/back/top_eco_cells.tcl`) and GDS, on twelve threads |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, then the own scripts (`make own`); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`, the hand-off views of each level in `build/handoff/`: database, GDS, netlist, SPEF, LEF, Liberty at three corners (the top's written here), the SDC of every mode and corner written out and read back against sign-off's figures, timing and IR reports and a manifest (`doc/integration.rst`, Hand-off files); `HANDOFF_RUN` names the run in the manifest |
| `make release RELEASE_RUN=NAME` | the release from a clean checkout: `make signoff` with `--record`, sign-off's `--release` run of each level in a folder of its own, then `make handoff` (`doc/release_1_1.rst`) |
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
