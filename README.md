# Alpamayo-TXC

Alpamayo-TXC is the transmit completion and buffer reclamation engine of an
800G SmartNIC, in ASAP7 at 850 MHz. It takes descriptor issues and
completions for 1,024 transmit queues from four offload pipelines, keeps a
256-slot reorder window per queue, and returns coalesced ring-head updates to
the host interface. It is one top level, `txc_top`, and eight copies of the
hardened partition `txc_slice`, with 56 `fakeregfile_128x64` macros,
staggered-shift full scan and memory BIST.

![routed slice, run route_slice_08](runs/route_slice_08.png)

The design is not signed off. The RTL is frozen (runs/rtl_freeze.rst), with
one later change to the top for a failing sign-off check. The slice is routed
to GDS with its hand-off views and its sign-off run reads SIGNOFF PASS (run
route_slice_08). The top was routed to GDS once (run route_top_01) and its
full sign-off run failed in nine checks, each listed with its cause in the
run record and in `signoff/pending`. The changes made for them are in the
flow, and the top's second run (route_top_02) is through global route; its
detailed route had not finished when this state was recorded.

## Targets and results

Each figure names the run that gave it, in `runs/`. Slice figures after
routing are sign-off's.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput (records a cycle, 64 queues) | at least 3.5 | 3.93 | bench `+test=workload`, RTL |
| reclaim latency, port to update output | at most 16 cycles | 15 | bench `+test=latency`, RTL |
| slice cells (plan) | 23,000 | 18,907 at synthesis, `SCAN_WIDTH` 256 (the largest accepted) | runs/rtl_freeze.rst |
| top cells (plan) | 14,000 | 17,613 at synthesis (17,370 before the scan-chain change) | runs/rtl_freeze.rst |
| starting utilization | 54% | slice 54.0%, top 53.7% (`make own-utilization`) | runs/place_slice_07.rst |
| strip | 6:1 | 734.8 x 119.3 um, 6.16:1 | runs/place_top_06.rst |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/route_slice_08.rst |
| setup, every mode | closed at SS | slice +17.0 ps; top -40.5 ps (route_top_01), +18.2 ps at global route (route_top_02) | runs/route_slice_08.rst, runs/route_top_01.rst, runs/route_top_02.rst |
| hold, every mode | closed at FF | slice +17.3 ps; top -11.6 ps at FF and -30.9 ps in shift (route_top_01), +13.9 ps at FF at global route (route_top_02) | same |
| IR drop | slice share at most 0.6%, top at most 1.8% | slice 0.46%; top 1.87% VDD, 1.86% VSS (route_top_01 with sources over the pad) | runs/route_slice_08.rst, runs/route_top_01.rst |
| DRC, LVS, equivalence, crossings, gate simulation | clean | slice pass; top drc, lvs, crossings and gatesim pass, equiv failed on 64 slice scan inputs (route_top_01) | same |
| core clock skew, slices and top | within 100 ps | slice alone 51.4 ps (sign-off); flow's estimate over all registers 114.9 ps at SS (route_top_01) and 114.4 ps at global route (route_top_02); not measured flat (see below) | same |
| register clock slew | at most 60 ps at TT | slice 17.4 ps; top 138.6 ps (route_top_01) | same |
| SLVT share | at most 28% of cells | slice 0.56%, top 0.21%, overall 0.52% (`make own-slvt`, route_slice_07 with route_top_01) | own scripts |
| hold buffers | under 10% of cell area | slice 5.08% (5.8% in route_slice_08), top 9.54% (route_top_01), 9.5% at global route (route_top_02) | own scripts |
| static IR drop, workload and shift | within 3% per rail | 1.73% on each rail at 1.25 times the workload, 0.61% in shift (route_slice_07 with route_top_01, both levels) | runs/own_01.rst |
| shift-edge spacing between groups | at least 2 ns at SS and FF | 9.84 ns at SS on the routed pair | `make own-shift-spacing` |
| memory BIST on each slice's final netlist | passes | 9 of 9 runs pass on route_slice_08's netlist | `make own-bist` |
| scan shift through every chain | one group per scan edge | passes on the placed and stitched netlists of both levels and on the routed slice's final netlist; not yet on a routed top | runs/scan_shift_01.rst, runs/scan_shift_02.rst |
| mutants caught | 26 of 30 | slice 26 of 30, top 26 of 30; 18 of 20 in control logic at each | `make bench` |
| coverage, lines and branches | 90% | slice 99.4% and 99.4%, top 98.9% and 98.6% | `make bench` |

Open items stand in `signoff/pending`. Open weaknesses are listed in the run
records and in the design review table (`doc/design_review.rst`). Known
weaknesses of the project's own checks: in a flat OpenSTA session of the
functional and BIST modes the slices' registers are untimed, because OpenSTA
passes no edge through the slices' root clock gates while their enable is
held at 1. The flat timing therefore covers the slices' paths to and from
the top only in shift and capture, and `make own-clock-skew` now fails
rather than measure the top's registers alone. `make ci` took 14 to 20
minutes in clean-checkout runs on 15 cores shared with other work (1,050 s and 1,075 s at the last two). It runs the bench beside the flow, and its longest path is the
slice's synthesis and placement followed by the stitching and the strip's
floorplan.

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
| `make model` | the Murphi models of the protocol and the slice pipeline |
| `make synth` | synthesis of both levels |
| `make place-slice`, `make place-top` | floorplan, grid, scan swap and placement |
| `make stitch`, `make scan-sim` | scan chains and the shift simulation |
| `make scan-sim-slice-final`, `make scan-sim-top-final` | the shift simulation on the routed netlists |
| `make final-slice views-slice` | the slice's clock tree, routing, fill, GDS, netlist, SPEF, LEF and Liberty views |
| `make final-top` | the top's clock tree, routing, fill and GDS |
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, then the own scripts (`make own`) |
| `make own`, `make own-bad` | the own sign-off scripts, and each on its failing input |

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
