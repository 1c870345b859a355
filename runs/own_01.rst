Own sign-off scripts on the first routed pair
=============================================

The project's own scripts (``make own``) ran on the first pair of routed
databases that belong together: the slice of route_slice_07 and the top of
route_top_01, which was placed and routed against that slice's views. Their
final netlists, parasitics and databases were read where those runs left
them, with the top's sign-off activity (``power/instances.tsv``) of
route_top_01 and the bump sources over the whole pad
(``signoff/txc_top_power.toml``). ``make own-bist`` and
``make own-utilization`` ran on route_slice_08 and the top's placement of
route_top_02.

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - verdict
   * - ``own-flat-timing``, func and bist
     - setup -40.5 ps at SS, hold -11.6 ps at FF
     - fail
   * - ``own-flat-timing``, shift
     - hold -53.4 ps at SS, -38.8 ps at FF
     - fail
   * - ``own-flat-timing``, capture
     - hold -29.2 ps at SS, -30.9 ps at FF
     - fail
   * - ``own-clock-skew``
     - 10,856 slice register clock pins without an arrival
     - fail (check cannot measure)
   * - ``own-shift-spacing``
     - 9.84 ns at SS
     - pass
   * - ``own-slvt``
     - slice 0.56%, top 0.21%, overall 0.52%
     - pass
   * - ``own-hold-buffers``
     - slice 5.08%, top 9.54%
     - pass
   * - ``own-ir-shift``, half the scan flops toggling
     - VDD 0.61%, VSS 0.60% (top 0.57%, slice 0.04%)
     - pass
   * - ``own-ir-workload``, 1.25 times the workload's power
     - VDD 1.73%, VSS 1.73% (top 1.36% and 1.34%, slice 0.39%)
     - pass
   * - ``own-bist`` (route_slice_08)
     - 9 of 9 runs
     - pass
   * - ``own-utilization`` (route_top_02's floorplan)
     - slice 54.0%, top 53.7%
     - pass

The worst hold paths in shift and capture come from the ``mbist_en`` port,
which had no buffer and was left unrepaired (route_top_02 buffers it). The
flat figures in func and bist equal the top's own: in those modes the
slices' root clock gates have their enable held at 1, OpenSTA passes no
rising edge through such a gate, and the slices' registers are untimed in
the flat session. The first run of ``own-clock-skew`` read 79.9 ps at SS and
passed, over the top's 4,465 registers alone. The script now fails when any
register of the core clock has no arrival, and did so on this pair. The
measurement over all registers stays open until the flat session times the
slices' gates.
