Top from placement to GDS
=========================

The top was taken from its placement to a merged GDS with the routed
partition (``pbl_stream`` at ``FFT_WIDTH`` 12, its own routed views). Every
stage keeps its database and DEF, and ``make top-flow`` rebuilds the top in
about a minute. The routed top is in ``images/pbl_top_route.png``.

Scan
----

The 4,362 flops of the top became scan flops after the floorplan, before the
fences were sized, and the chains were stitched along a Hilbert curve over
the die after global placement. Each lane chain starts with the lane's four
falling-edge capture flops, every synchronizer's first stage is followed in
its chain by its own second stage, and the partitions' chains come out on
``scan_out[15:0]``.

==============  ===========  =======================================
Chains          Flops        Domain
==============  ===========  =======================================
0 to 15         1,536/1,537  inside the partitions, four each
16 to 19        281 each     lane 0 to 3, four falling-edge first
20, 21          1,619 each   the top's core_clk logic
==============  ===========  =======================================

The chain trace and the shift flush through all 22 chains passed on the
final layout, with no mismatch.

Results by stage
----------------

Setup is at the slow corner and hold at the fast one. The placement is
timed with ideal clocks, the later stages with the tree. From the route on,
the wires are extracted with the technology LEF's via resistance and the
capacitance moved 12% either way, as sign-off reads them.

===========  =========  ====  =========  ============  =======  ========  ===
Stage        WNS (ns)   TNS   hold (ns)  GR overflow   cells    um2       DRC
===========  =========  ====  =========  ============  =======  ========  ===
place        +0.258     0     +0.455     0             20,254   418,759
clock tree   +0.194     0     +0.100                   21,198   438,531
global       +0.179     0     +0.111     0             23,616   457,383
route        +0.133     0     +0.143                   24,071   462,182   0
final        +0.133     0     +0.143                   24,071   462,182   0
===========  =========  ====  =========  ============  =======  ========  ===

The cells exclude the four partitions and the fill. The global route holds
1,136 diodes beside the partition pins and the gates that partition outputs
drive, and about 1,470 hold buffers were added from the tree on, most of
them on the lanes' scan paths, where the capture branch runs about 1 ns
ahead of the rest of the lane domain.

Flat timing of both levels on sign-off's parasitics:

=========  ===========  ==========  ===========================  ======================
Corner     setup (ns)   hold (ns)   core_clk insertion (ns)      core_clk skew (ns)
=========  ===========  ==========  ===========================  ======================
slow       +0.253       +0.319      3.657                        0.292
fast       +1.176       +0.107      1.654                        0.138
=========  ===========  ==========  ===========================  ======================

Lane capture, over the four lanes:

=========  ===========  ==========  ================================
Corner     setup (ns)   hold (ns)   clock minus data spread (ns)
=========  ===========  ==========  ================================
slow       1.076        1.412       0.108
fast       1.172        1.490       0.045
=========  ===========  ==========  ================================

Sign-off
--------

The whole run on the final layout passed 23 checks, among them slack
(setup +0.252 ns, hold +0.153 ns), electrical, routing (0 markers), antenna,
placement, grid, macros, power (32.1 mW) and ir (0.11%, 1.4 mV). These failed:

===========  ==============================================================
Check        Cause
===========  ==============================================================
crossings    the configuration lists no crossing yet
constrained  ``constraints/pbl_top_scan.sdc`` is not among its SDC files
sdc          the shift roots' generated clocks have no clock entry
clocks       the lane capture flops' offset is not listed
drc          ``metal1_pin_Offgrid`` inside the kit's SRAMs (below)
lvs, levels  the partition has no passing run of its own on this GDS
record       ``runs/signoff.csv`` has no row for the top
===========  ==============================================================

With the scan file, a ``scan_*_clk`` entry for shift, the lane offset and
seven crossing entries in a copy of the configuration, crossings, sdc,
constrained, exceptions, clocks and slack passed.

Problems met on the way
-----------------------

The reset synchronizers of the bands sat in fences four rows square, which
cannot hold a 16.8 um scan flop, and legalization stopped (``DPL-0036`` on
``u_north_rst_sync/meta``). The fences are now six rows square.

The buffers put on ``scan_in[16]`` to ``scan_in[21]`` after stitching were
taken out again by repair, and sign-off found the ports meeting logic
directly (``port_buffers: 3 ports meet logic with no buffer``). They are now
dont_touch.

In shift mode sign-off found hold misses of up to 1.9 ns between the lane
and core domains (``u_lane0_rx/lane_ack`` to ``u_ack_sync/meta``), which one
scan_clk times as one clock with trees 2 ns apart. All of them end on
functional D inputs, which scan_en deselects in shift, so each root mux now
has a generated clock of its own in shift and hold is not checked between
roots.

At global route, setup repair took back its own fix of ``rst_n`` to the south
row's synchronizers (``RSZ-9930 The repair is taken back ... it cost hold
slack``) and left -0.63 ns. Hold is now repaired before setup as well.

The first routed layout met setup by 0.70 ns in the flow and missed by
0.021 ns in sign-off (``u_stream3_slice/bus_rdata[15]`` to
``u_regs/reg_rdata[15]``). The platform's RC file gives vias a tenth of the
LEF's resistance, and sign-off also raises capacitance by 12% at the slow
corner. The flow now extracts as sign-off does and repairs a remaining miss
on the extracted wires, rerouting only the nets it touched.

The flat timing of both levels missed by 0.26 ns in shift from
``scan_in[13]`` into ``u_stream3``. The partition's view times the pin
against its own clock pin, which a bound without clock latency cannot
credit, while the path inside runs through about 2 ns of buffers. The
top's part is now held to 5.0 ns.

=================================  ===========  ==========
Check                              before       after
=================================  ===========  ==========
sign-off setup, func, slow         -0.021 ns    +0.252 ns
sign-off hold, shift, slow         -1.945 ns    +0.153 ns
flat setup, shift, slow            -0.262 ns    +0.880 ns
global route overflow              1 to 2       0
=================================  ===========  ==========

The first merged GDS renamed every cell of the partition after it, so that
its vias could not meet the top's, and the kit's SRAMs with them. Only
colliding names are renamed now, so the SRAM cells keep the kit's names.

Open and unchecked
------------------

- Sign-off's clocks check finds each lane's eight capture flops 0.86 to
  0.99 ns ahead of the lane domain's mean arrival at the slow corner. The
  short branch is the plan's, and the configuration needs a
  ``[[timing.offset]]`` entry for them.
- DRC of the merged GDS finds 4,096 ``metal1_pin_Offgrid`` markers (the
  report's limit) in ``RM_IHPSG13_1P_BLDRV``, inside the kit's
  ``RM_IHPSG13_1P_64x64_c2_bm_bist`` in the partitions. The kit's own GDS has
  256 such pins. Sign-off takes the kit's SRAMs as black boxes only where they
  are placed, and LVS stopped because the partition has no passing sign-off
  run on its current GDS, which should also cover these.
- The stricter antenna deck found no marker on the merged GDS.
