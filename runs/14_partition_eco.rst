Partition ECO for release 1.1
=============================

Release 1.1 adds the detector's hang time and the erased-window rule to the
partition. The change was made on release 1.0's routed partition database
(``build/pbl_stream/6_final.odb``) by the scripted stages ``make
hang-layout``, into ``build/pbl_stream_hang``. The figures below come from the
sign-off run of that layout at commit 3324b0c, whose layout every later
commit keeps, and were reproduced by the release run (*Release 1.1*).

Patch
-----

The patched RTL was synthesized with the released script (31,043 cells,
against 1.0's 30,809). ``scripts/eco_patch.py`` then compared the new netlist
with 1.0's final netlist. Registers, ports and macro pins were paired by
name, and every other net by its function of those, simulated on the same
8,192 random patterns in both netlists. A first attempt that paired gates by
structure found 3,006 changed sinks and would have copied about 19,500 cells,
because synthesis maps unchanged modules differently once any module
changes. Pairing by function reuses every old net whose function survives,
the detector's 30-bit threshold compare among them.

========================  =====  ==============================================
Registers                 Count  Names
========================  =====  ==============================================
new                       28     ``cfg_wdata_q[23:16]``, ``u_ctl/detect[23:16]``,
                                 ``u_detect/since_pass[7:0]``,
                                 ``u_recon/u_refill/slot_erased[3:0]``
changed next state        18     ``u_ctl/cfg_rdata[23:16]``, ``u_detect/h_prev``,
                                 ``u_detect/step_h``,
                                 ``u_recon/u_equalize/spa_wdata[31:24]``
========================  =====  ==============================================

``u_detect/pulse`` is unchanged, although the plan expected it to change:
with ``!h_prev`` in its term, the new ``h_next`` equals the old one. The
``cfg_rdata[23:16]`` registers were constant in 1.0 and now take the read
mux of ``DETECT[23:16]``. The copied cones replace 25 old gates, two in the
detector and 23 in the equalizer's reliability select, which were swept.

Edit, route and finish
----------------------

``flow/pbl_stream_hang/eco_edit.tcl`` removes the fill, applies the edits
and places the new cells in free sites beside their loads, with every start
cell locked. New flops hang on leaves of their own clocks. The ``core_clk``
leaves had room for 7 of the 16 flops of the register block and the pin
registers, and four ``since_pass`` flops found no datapath leaf with room
within 100 um, so three leaf buffers were added on the parents of the
nearest full leaves. The flops were spliced into chains 2 and 3 before the
nearest chain flop, which now hold 1,562 and 1,567 flops (1,550 and 1,551 in
1.0). The pin registers ``cfg_wdata_q[23:16]`` sit 20 to 89 um from their
pins, because the rows at the pins are full.

``flow/pbl_stream_hang/route.tcl`` holds every start cell and every net that
the edit did not touch, so repair sized and buffered only the new logic:
11 buffers for slew and fanout and 2 hold buffers. The router then routed the
332 nets without wires. It left 67, then 2, then no violations, and one
antenna jumper cleared the one antenna fault that global routing found.
``flow/pbl_stream_hang/finish.tcl`` adds the fill, checks the routing (0
violations) and extracts with the technology LEF's via resistance and
sign-off's 12% spread, and each corner's timing view is written from that
corner's extraction. Release 1.0's views came from the flow's extraction with
a tenth of the via resistance (*Hand-off read-back*).

=================  =====  ======================================================
Cells              Count  Types
=================  =====  ======================================================
added              192    28 ``sdfrbpq_1``, 25 ``o21ai_1``, 23 ``inv_1``,
                          21 buffers (17 ``buf_1``, 4 ``buf_2``), 3 ``buf_4``
                          clock leaves, 2 ``tiehi``, 90 other gates
removed            25     the swept gates
resized            0
moved              0
nets rerouted      399    as sign-off counts them
=================  =====  ======================================================

.. image:: images/eco_cells_detect.png

The picture (``make hang-eco-image``) marks the added cells in red around the
detector. Most of the detector's new logic stands in one cluster of free
sites. The ``slot_erased`` logic sits beside its flops, 411 um from the
weight register that it reads.

Timing
------

Sign-off slack in ns, release 1.0's run against the ECO's:

==========  ======  =====  =======  =======
Mode        Corner  Check  1.0      1.1
==========  ======  =====  =======  =======
func        slow    setup  +0.927   +0.801
func        slow    hold   +0.243   +0.211
func        fast    setup  +2.847   +2.820
func        fast    hold   +0.100   +0.099
shift       slow    setup  +19.759  +19.656
shift       fast    hold   +0.100   +0.099
==========  ======  =====  =======  =======

The new worst setup path runs from ``u_recon/u_refill/weight[0]`` to
``fft_in_im[11]``. The ECO hung the ``slot_erased`` logic 411 um away on that
net, which slowed a path that had 0.93 ns to spare. The worst hold path is
1.0's, a scan path into the spectrum memory's input register. The new
removal check of ``u_ctl/detect[22]`` holds +0.158 ns at the fast corner.

=================  ========  ========
Figure             1.0       1.1
=================  ========  ========
placed cells       36,042    36,209
power, typical     40.59 mW  40.78 mW
static IR drop     0.054%    0.056%
utilization        55.0%     55.2%
wire length        1.645 m   1.664 m
=================  ========  ========

The sign-off run passed frozen (ports, pins, pin order, outline, placement
with the 25 swept cells excepted, clock tree with the 28 flops and three leaf
buffers excepted) and the goals cells_moved 0 and cells_added at most 360.

The top
-------

The top keeps release 1.0's routed database. Timed on the partition's 1.1
views, its worst func slack is unchanged (+0.284 ns setup, +0.149 ns hold),
and its shift setup falls from +0.862 to +0.666 ns at the slow corner,
because the 1.1 views carry the full via resistance. In the top's own
timing session on its flow extraction (``make top-hang-timing`` and a report
to the pins), the paths into the new pin registers keep +5.50 ns of setup and
+0.162 ns of hold, so the top needs no ECO.

Not done
--------

- The ``slot_erased`` cells were placed beside their flops rather than beside
  the weight register, which cost the partition 0.126 ns of setup slack. It
  was left, since the slack stays positive by 0.80 ns.
- The pin registers of ``cfg_wdata[23:16]`` are up to 89 um from their
  pins. Their paths keep the partition's port budget in the sign-off run.
