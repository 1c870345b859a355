RTL freeze
==========

The RTL is frozen at commit 08aeef0, the last commit that changed ``rtl/``.
The back-end runs since (route_slice_05 to route_slice_07 and the top's
first route) called for no RTL change: the slice meets setup with +18.9 ps
at SS after routing, and its remaining miss is a hold path on a scan input,
which the layout fixes. Later RTL changes need a reason from a report, a
review or a failing test.

At freeze the bench's eleven runs pass at both levels, mutants are caught
26 of 30 at both levels (18 of 20 in control logic), and coverage, part of
CI since this freeze, is 98.9% of lines and 98.6% of branches at the top and
99.4% of both in the slice.

Areas and outlines
------------------

Cell areas are those of the synthesized netlists with every flip-flop
counted as the scan flip-flop that replaces it at the floorplan. The outlines
follow from 54% starting utilization per partition, as the floorplan scripts
compute them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``txc_slice``
     - ``txc_top``
   * - synthesized cells
     - 18,907
     - 17,370
   * - cell area with scan (um2)
     - 2,178.5
     - 2,938.4
   * - macro area (um2)
     - 1,966.3 (seven ``fakeregfile_128x64``)
     - 8 slices
   * - core at 54%
     - 79.920 x 96.120 um (7,681.9 um2)
     - mid region 56.160 um wide over the slice height
   * - die
     - 80.784 x 97.200 um (7,852.2 um2)
     - strip 734.832 x 119.340 um (87,694.9 um2), 6.16:1

The slice height is fixed at 356 rows by the strip's 6:1 ratio, and the
width by utilization (run place_slice_06). The strip is eight slice dies,
eight 4 um channels and the mid region long, and a slice die and the two
corridors (12 um south, 10 um north) high (run place_top_06).

The first synthesis record (runs/synthesis.rst) counted 18,812 slice cells
on the RTL before its last change. The frozen RTL gives 18,907.

Changes after the freeze
------------------------

``rtl/txc_top.sv`` changed once after the freeze, for a failing sign-off
check. In route_top_01, equiv and rtl found 64 of the slices' inputs
different between the RTL and the final netlist: the RTL tied the slices'
scan inputs low, and the stitching joined them into the top's chains. The RTL
now joins them as ``flow/dft/stitch_top.tcl`` does (ports 0 to 7 through
slices 3 to 0, ports 8 to 15 through slices 4 to 7) and drives scan outputs
0 to 15 from the last slices. The top's synthesis grew from 17,370 to 17,613
cells. The slice's RTL is unchanged, and the outlines stand.
