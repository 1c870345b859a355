hold_margin_01: where the top's hold buffers go, and a smaller margin on scan inputs
===================================================================================

The top's hold buffers took 8.4% of its cell area after the tree's repair in
route_top_13, and 9.0% before the cell ECO, against the specification's
limit of 10%. This run counts them by the pin that each string of hold
buffers ends at, on route_top_13's ``4_2_repair.odb``, and repeats the
tree's repair from route_top_13's ``4_1_cts.odb`` with a smaller hold margin
on scan inputs. Both databases are those of route_top_14 too, whose stages
up to the swap ECO are route_top_13's.

Where they go
-------------

A Tcl walk of the database follows each ``hold*`` buffer's output through
further hold buffers to the first other pin. Of 4,204 hold buffers, which
end at 3,256 pins, about 3,300 end at the scan input (``SI``) of a scan
flop, and 534 at the completion ports' input buffers and tail-record
registers:

.. code-block:: text

   1608 buffers  117.22 um2  u_merge.g_queue[N].u_queue.g_entry[N].event_data[N]_reg/SI
    394 buffers   28.72 um2  inputN/A
    316 buffers   23.04 um2  u_coalescer.entry_taken[N]_reg/SI
    271 buffers   19.76 um2  u_coalescer.entry_count[N]_reg/SI
    258 buffers   18.81 um2  u_coalescer.entry_head[N]_reg/SI
    150 buffers   10.94 um2  u_update_stream.g_entry[N].update[N]_reg/SI
    142 buffers   10.35 um2  g_picker[N].u_picker.laneN_data[N]_reg/SI
    140 buffers   10.21 um2  g_port[N].u_port.tail_record[N]_reg/D

Read before the repair, with the scan and BIST enables free as the repair
times them, 2,394 of 4,526 ``SI`` pins have a hold slack from 0 to 15 ps and
389 one below zero. The repair's margin is 15 ps
(``flow/back/top_cts_repair.tcl``), so almost every hop of a chain between
two neighbouring flops gets a buffer, although most have positive slack.

A smaller margin on scan inputs
-------------------------------

In a copy of ``top_cts_repair.tcl``, each hold repair first ran with a margin
of 5 ps, then again at 15 ps with ``set_false_path -hold`` to every ``SI``
pin, so that only functional endpoints keep the 15 ps margin. The copy with
15 ps in both passes gave the flow's cells, area and hold buffers exactly.
Its report leaves the ``SI`` pins out, so its hold WNS is not compared.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the tree's repair
     - margin 15 ps on ``SI``
     - margin 5 ps on ``SI``
   * - cells
     - 24,169
     - 21,601
   * - cell area (um\ :sup:`2`)
     - 3,655.9
     - 3,468.7
   * - hold buffers
     - 4,204, 306.5 um\ :sup:`2` (8.4%)
     - 1,636, 119.3 um\ :sup:`2` (3.4%)
   * - setup WNS at SS
     - +6.7 ps
     - +4.7 ps

Not run: global and detailed route, the ECOs and sign-off with the smaller
margin, so how many ``SI`` pins the routed top's cell ECO would then have to
repair to its 4 ps margin is not known. The flow is unchanged: release 1.1's
layout (route_top_14) keeps route_top_13's stages, and the change is for the
top's next layout.
