=================
Integration notes
=================

Palawan-PBL is delivered as one hard block, ``pbl_top``, of 2,605.44 x
3,908.52 um with the four ``pbl_stream`` partitions already placed inside it.
Its ports and registers are specified in *Palawan-PBL interfaces*, and its
clocking, resets and floorplan in *Palawan-PBL specification*. The block
holds 12 SRAM macros, three in each partition, and 167,544 placed standard
cells, 36,042 in each partition and 23,376 in the top, fill cells not counted
(*Palawan-PBL specification*, Size). These notes add what the chip needs
beyond those documents.

Every figure below comes from the release run of commit 77081c4 (run record
*Release 1.0*), from its timing, power and IR results or from
the project's own checks on its netlists and layouts. Figures marked
*estimate* rest on an abstract or on the SRAMs' typical models, as listed
under Estimates. Positions are in um from the block's lower left corner,
with the block placed R0.


Release 1.1
===========

Release 1.1 adds the detector's hang time (``DETECT[23:16]``) and gives a
fully erased window a reliability of 0 (*Palawan-PBL specification*,
Releases). It is an ECO on the partition's routed layout, and the top keeps
release 1.0's layout. For the integrator it changes the following, and
nothing else: the pins, the LEF abstracts, the top's netlist and DEF, the
clocks, the mode pins, the reset, the port budgets, the power straps and the
keep-out stay as below.

* Registers. ``DETECT[23:16]`` of each stream is ``hang``, 0 to 255 samples,
  reset 0, and reads back as written. ``DETECT[31:24]`` reads 0. In 1.0 the
  whole upper half reads 0 (*Palawan-PBL interfaces*).
* Scan. Chains 2, 6, 10 and 14 hold 1,562 flops and chains 3, 7, 11 and 15
  hold 1,567, against 1,550 and 1,551 in 1.0. Every other chain, the scan
  pins and the tester's windows are unchanged, and the longest chain still
  takes 1,619 shifts.
* Partition Liberty. ``cfg_wdata[23:16]`` now end on registers, with setup
  and hold arcs, and ``cfg_rdata[23:16]`` come from registers. The views are
  timed on the ECO's extraction of each corner, with the technology LEF's via
  resistance, where 1.0's used the flow's extraction with a tenth of it.
* Top Liberty. It follows from the partition's views. The top's shift setup
  slack falls from +0.862 to +0.666 ns at the slow corner, and its func slack
  is unchanged.
* GDS. The partition's GDS and the top's merged GDS hold the ECO's cells.
  The partition adds 192 cells and sweeps 25, so each partition has 36,209
  placed cells and the block 168,212.
* Power. The top draws 195.4 mW at the typical corner (*estimate*, 194.6 mW
  in 1.0).

``make handoff`` builds release 1.1's views into ``build/handoff/``, and
``make handoff HANDOFF_RELEASE=1.0`` builds release 1.0's into
``build/handoff_1.0/``. The tables below give release 1.0's figures, with
1.1's named where they differ.


Pins
====

Every signal pin is 0.2 um wide and 1 um deep, at the outline. The north pins
are on Metal2 at a pitch of 1.92 um, the east and west pins on Metal3 at
2.10 um and 4.20 um. Bit 0 of a bus is its eastmost pin on the north edge and
its southmost pin on the east edge.

=====  ============================  =========  ======================
Edge   Pins                          Layer      Position (um)
=====  ============================  =========  ======================
north  ``scan_in[21:0]``             Metal2     x 60.00 to 100.32
north  ``scan_out[21:0]``            Metal2     x 102.24 to 142.56
north  ``rst_n``, ``scan_mode``,     Metal2     x 144.48, 146.40,
       ``scan_en``                              148.32
north  ``reg_req``, ``reg_ack``,     Metal2     x 679.20, 681.12,
       ``reg_write``                            683.04
north  ``reg_addr[7:0]``             Metal2     x 684.96 to 698.40
north  ``reg_wdata[31:0]``           Metal2     x 700.32 to 759.84
north  ``reg_rdata[31:0]``           Metal2     x 761.76 to 821.28
north  ``core_clk``, ``scan_clk``    Metal2     x 1,290.72, 1,294.56
east   ``m_axis_blank_*``, 37 pins   Metal3     y 1,767.78 to 1,843.38
east   ``m_axis_spec_*``, 69 pins    Metal3     y 1,845.48 to 1,988.28
east   ``s_axis_*``, 71 pins         Metal3     y 1,990.38 to 2,137.38
west   lane 0, 5 pins                Metal3     y 3,796.38 to 3,813.18
west   lane 1, 5 pins                Metal3     y 3,633.84 to 3,650.64
west   lane 2, 5 pins                Metal3     y 258.30 to 275.10
west   lane 3, 5 pins                Metal3     y 95.76 to 112.56
=====  ============================  =========  ======================

On the east edge each stream runs from south to north as TID, TLAST, TREADY,
TVALID and TDATA, and ``s_axis_*`` as TUSER, TDEST, TLAST, TREADY, TVALID and
TDATA. Each lane runs from south to north as ``data[0]``, ``data[1]``,
``clk``, ``data[2]`` and ``frame``, so its clock sits among its data pins.

Keep-out
--------

The abstract obstructs every layer over the whole outline. On TopMetal2 the
block holds only its supply straps (see Power), which end 20.16 um inside the
east and west edges, while the outermost straps lie 35.84 um inside the north
edge and 37.68 um inside the south edge. The TopMetal2 rule of *Palawan-PBL
specification*, Layers and power, asks for 5 um between lines of which one is
wider than 5 um where they run side by side for more than 50 um. A chip line
along the north or south edge is therefore at least 35.84 um from the nearest
strap, and a line along the east or west edge faces only strap ends, over
10 um of run. No keep-out is needed beyond the outline, and the chip's own
straps that join the block's at the same width and pitch keep their 15 um
gaps.


Speed grade 160 MHz (release 1.2)
==================================

Release 1.2 adds a 160 MHz grade of release 1.1 (*Palawan-PBL
specification*, Speed grade 160 MHz). It is a layout of its own, built by
the same scripts at 6.25 ns, with the outline, pins, pin order, keep-out and
power straps of the tables below. Its functions, registers and cycle counts
are release 1.1's. The figures of the grade in these notes come from its
sign-off runs and own checks (run record *Release 1.2*). For the integrator
the grade changes the following:

* Clock. ``core_clk`` runs at 160 MHz. The bounds of one core period in the
  constraints become 6.25 ns (``rst_n``, ``scan_in``, ``scan_out``, the
  register port inputs, the lane crossings) and those of half a period
  3.125 ns (``reg_ack``, ``reg_rdata``). The stream ports keep 3.2 ns in and
  3.6 ns out against the mean ``core_clk`` arrival.
* Insertion. ``core_clk`` reaches every register of both levels 3.619 to
  3.953 ns after its pin at the slow corner and 1.633 to 1.796 ns at the fast
  corner, with a skew of 0.333 and 0.163 ns over 28,158 sinks (flat timing
  check). The top's own registers have a mean arrival of 3.667 ns at the
  slow corner and 1.658 ns at the fast corner (*estimate*, sign-off timing),
  which the stream ports are timed against.
* Layout and views. The partition and the top are new layouts: 36,344 placed
  cells in each partition and 24,034 in the top, 169,410 in the block. Every
  hand-off file is the grade's own, in ``build/handoff_1.2/`` from
  ``make handoff-1.2``.
* Power. The block draws 212.7 mW at the typical corner on the workload at
  160 MHz (*estimate*), 177.0 mW of it in the partitions. The static IR drop
  at the top is 2.47 mV on VDD (0.206%, *estimate*).
* Latency. A window alone takes about 1,099 cycles, and a window that follows
  another by exactly one symbol waits behind its last frames, 1,192 cycles
  in the latency run (*Palawan-PBL specification*, Latency budget).

The scan chains, the tester's windows and the lane capture of the grade are
given in their own sections below, beside release 1.0's.


Release 1.3
===========

Release 1.3 is the 160 MHz grade laid out anew (*Palawan-PBL
specification*, Release 1.3), with the outline, pins, pin order, keep-out and
power straps of the tables below and ``core_clk`` at 6.25 ns. Its figures in
these notes come from its sign-off runs and own checks (run record *Release
1.3*). For the integrator it changes the following against release 1.2:

* Register. Global address 0x03 reads ``REVISION``, 0x0000_0103.
* Latency. The reorder read shortens each dependent step, and the budget holds
  1,200 cycles by its bounds (1,199 with both waits of back-to-back windows).
* Design rules. The hand-off constraints limit transitions to 1.0 ns on data
  nets and 0.5 ns on clock paths in both modes. The ``scan_clk`` net from its
  pin to the root muxes is a buffered trunk, so ``scan_clk`` reaches every
  domain about as early as ``core_clk`` does.
* Scan. Every chain that holds a spare flop is longer (see *Scan*).
* Layout and views. Both levels are new layouts with spare cells, and every
  hand-off file is 1.3's own, in ``build/handoff_1.3/`` from
  ``make handoff-1.3``.

Changes on metal alone
----------------------

Both levels hold spare cell groups on a grid, every row within 150 um of a
group (42 groups in each partition, 96 at the top). Group ``n`` holds
``spare_<n>_inv_a`` (``inv_1``), ``_inv_b`` (``inv_2``), ``_nand2_a``,
``_nand2_b``, ``_nor2_a``, ``_nor2_b``, ``_a21oi``, ``_o21ai``, ``_mux2``,
``_buf`` and ``_flop``, and the tie cells ``_tie_hi``, ``_tie_lo_a`` and
``_tie_lo_b`` that hold the gates' inputs. The gates are fixed and their
outputs are open. A spare flop is clocked by its domain's tree, its ``SCE``
is on ``scan_en``, its D and ``RESET_B`` are tied, and it sits on a scan
chain between two other flops. A change on metal alone:

* takes the nearest group's gates and flop, moves their inputs from the tie
  nets to the logic's nets and drives the new loads from their outputs,
* leaves a spare flop's clock, ``SCE`` and chain as they are, so that the chain
  keeps its length and order, and ties its ``RESET_B`` to a nearby register's
  reset net where the new state needs a reset,
* moves a ``REVISION`` bit by taking its net off one tie cell of its pair
  (``u_regs/gen_revision[i].u_bit.u_high`` or ``u_low``) and onto the other,
  for example 0x0103 to 0x0104 moves bits 0 and 1 to ``u_low`` and bit 2 to
  ``u_high``,
* is routed on the released database with its base layers held, and signed
  off with a ``[frozen]`` table that keeps the placement.

Lanes 1 and 2 have no spare flop, because the groups near their receivers
took ``core_clk``, so no change in their lane domains can be made on metal
alone. Lanes 0 and 3 have two each (chains 16 and 19, see *Scan*).


Release 1.4
===========

Release 1.4 is the first change on metal alone, made on release 1.3's routed
layouts (*Palawan-PBL specification*, Release 1.4). Every cell stands where
1.3 placed it, and the outline, pins, abstracts, keep-out, power straps,
clocks, modes, scan chains and port budgets are 1.3's. For the integrator it
changes the following:

* Registers. ``STATUS[9]`` of each stream is ``PULSE`` (*Palawan-PBL
  interfaces*, Stream registers), and ``REVISION`` reads 0x0000_0104.
* Layout and views. The partition's GDS, netlist and parasitics carry the
  change's nets, and the top's carry the three moved ``REVISION`` nets and
  the 1.4 partition. The timing views follow from them.

The change takes spare cells in the partition only: the flop of group
``spare_25``, the nearest to the register block, and the gates
named in *Palawan-PBL specification*, Release 1.4. A later change that needs
state beside the register block therefore takes the flop of a neighbouring
group.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Used in 1.4
     - Left after 1.4
   * - partition
     - one flop and the gates named in the specification
     - 41 flops and 414 gates in 42 groups
   * - top
     - none
     - 96 flops and 960 gates in 96 groups, as in 1.3


Clocks
======

The chip provides ``core_clk``, the four lane clocks and ``scan_clk`` at the
frequencies and edges given in *Palawan-PBL specification*, Clocks, resets
and modes. The insertion figures below are from the pin to the register clock
pins, with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Clock
     - Slow (ns)
     - Fast (ns)
     - Source
   * - ``core_clk``, every register of both levels
     - 3.573 to 3.906
     - 1.587 to 1.776
     - flat timing check, 28,046 sinks, skew 0.333 and 0.189 ns
   * - ``core_clk``, the top's own registers
     - 3.454 to 3.683, mean 3.593 (estimate)
     - 1.573 to 1.661, mean 1.612 (estimate)
     - sign-off timing, 3,238 sinks
   * - ``lane<k>_clk``, capture flops
     - 0.375 to 0.377 rising, 0.471 to 0.474 falling
     - 0.157 to 0.158 rising, 0.198 to 0.199 falling
     - lane capture reports, every lane
   * - ``lane<k>_clk``, every register of the lane domain
     - 0.355 to 1.375
     - 0.148 to 0.602
     - sign-off timing, 281 sinks a lane

The chip should balance the modem's stream registers to the mean arrival of
the top's registers (see Port budgets), which the stream ports are timed
against. The falling-edge capture flops are measured from the falling edge at
the pin. The lane clocks need no balancing against any other clock, because
each lane is source-synchronous. What matters is that the chip delivers clock
and data to the pins with the window given in *Palawan-PBL specification*,
Lane capture. Every flop's figures are in *Palawan-PBL lane capture*. In the
160 MHz grade every capture flop keeps at least 1.077 ns of setup and
1.414 ns of hold, with a clock minus data spread of at most 0.105 ns at the
slow corner and 0.044 ns at the fast corner (lane capture check of the
grade's layout).

Mode pins
---------

Sign-off times each mode with these pins held by case analysis, so the chip
and the tester must keep them constant for as long as the mode lasts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - ``func``
     - ``shift``
   * - ``scan_mode``, ``scan_en``
     - 0
     - 1
   * - ``rst_n``
     - free
     - 1
   * - ``scan_in[21:0]``
     - 0
     - scan data
   * - ``lane<k>_frame``, ``lane<k>_data``
     - lane data
     - 0
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tdest``, ``s_axis_tuser``, ``m_axis_spec_tready``,
       ``m_axis_blank_tready``
     - stream traffic
     - 0

``scan_clk`` is not timed in ``func``, nor ``core_clk`` and the lane clocks in
``shift``, where the root muxes deselect them. The scan flush check ran with
them held low.


Reset
=====

The minimum length of ``rst_n``, and its order against the clocks, are given
in *Palawan-PBL specification*, Resets, and the ports' behaviour during reset
in *Palawan-PBL interfaces*, Resets at the ports. ``rst_n`` may rise at any
time against every clock, since each domain has its own synchronizer, and its
path from the pin is bounded as listed under Port budgets.

In ``shift`` the tester holds ``rst_n`` high and changes it only while
``scan_clk`` is stopped, as *Palawan-PBL specification*, Modes and scan,
requires.


Port budgets
============

The stream ports are budgeted in *Palawan-PBL specification*, Timing budgets,
against the mean ``core_clk`` arrival at the top's registers. The
constraints take that mean at each corner as the clock pin of the register
whose arrival lies nearest to it, and the SDC that the timer writes names that
pin as ``-reference_pin``:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Corner
     - Reference (ns, estimate)
     - Reference pin
   * - slow
     - 3.593
     - ``u_lane2_rx/smp_data[3]$_DFFE_PN0P_/CLK``
   * - typical
     - 2.326
     - ``u_stream1_slice/u_blk_slice/out_data[6]$_DFFE_PN0P_/CLK``
   * - fast
     - 1.612
     - ``u_ctl_split/u_port_slice/out_data[31]$_DFFE_PN0P_/CLK``

Measured from a ``core_clk`` edge delayed by the reference, a stream input
must arrive at its pin within 3.2 ns (6.793 ns after the edge at the
``core_clk`` pin at the slow corner) and hold until the delayed edge. A stream
output is valid at its pin 3.6 ns before the next delayed edge, which leaves
that time for the modem's wire, setup and clock skew.

The constraints bound the ports that the specification gives no figure as
follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Ports
     - Bound
   * - ``rst_n``
     - at most 7.142 ns from the pin to the reset synchronizers, no hold check
   * - ``reg_ack``, ``reg_rdata``
     - at most 3.571 ns from the register's clock pin to the pin, no hold
       check, so ``reg_rdata`` is settled before ``reg_ack`` rises
   * - ``scan_in``
     - at most 7.142 ns from the pin to the first flop of its chain, of which
       at most 5.0 ns up to a partition's pin
   * - ``scan_out``
     - at most 7.142 ns from the last flop's clock pin to the pin
   * - every input, every output
     - timed with a ``sg13g2_buf_4`` driver and a 20 fF load


Power
=====

The chip's TopMetal2 grid must contact the block's TopMetal2 straps, which
are its supply pins. They run east to west across the core and are the only
TopMetal2 shapes of the block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 24 34

   * - Net
     - Straps
     - Width (um)
     - Extent in x (um)
     - Centers in y (um)
   * - VDD
     - 77
     - 10
     - 20.16 to 2,585.28
     - 67.68 + 50k, k = 0 to 76
   * - VSS
     - 77
     - 10
     - 20.16 to 2,585.28
     - 42.68 + 50k, k = 0 to 76

The straps of the two nets alternate every 25 um with 15 um between them.
TopMetal2 is the top layer, so the chip can reach the straps only at their
ends. It continues them at the same width and centers across the east and
west edges and over the 20.16 um to their ends. The block has no TopMetal2 in
those margins, although its abstract obstructs them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Load, workload at 1.2 V, typical corner
     - Current per rail (mA)
     - Source
   * - four partitions, 40.59 mW each
     - 135.3 (estimate)
     - partition sign-off power
   * - the top's own cells, 32.25 mW
     - 26.9 (estimate)
     - top sign-off power
   * - whole block, 194.6 mW
     - 162.2 (estimate)
     - top sign-off power

The current is the average over the workload, drawn from VDD and returned on
VSS. No peak or transient current was analyzed.

The static IR drop was taken with ideal supplies over the whole length of all
77 straps of each net. It came to 1.77 mV on VDD and 1.36 mV on VSS at the top
(0.147% and 0.113%, estimates), and to 0.648 mV and 0.508 mV inside a
partition, with ideal supplies at its TopMetal1 pins. The budget of *Palawan-PBL
specification*, Layers and power, covers the block from these pins, so the
chip adds its own drop on top, including the drop along the straps
themselves. A strap is 256.5 squares at the 0.0145 ohm per square that the IR
run used, 3.72 ohm from end to end, and carries about 2.1 mA. Fed from both
ends with an even load it drops about 1.0 mV at its middle, and fed from one
end about 3.9 mV (estimates).


Scan
====

The 22 chains are shifted at 25 MHz on ``scan_clk`` with the mode pins held
as listed under Mode pins. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``,
and every chain holds its flops uninverted. The lengths come from the scan
check's trace of the sign-off layout, and every chain was flushed on the
final netlist without a mismatch.

=====  ========================  =====  ==================  ===================
Chain  Logic                     Flops  ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ========================  =====  ==================  ===================
0      ``u_stream0``             1,550  100.32              142.56
1      ``u_stream0``             1,551  98.40               140.64
2      ``u_stream0``             1,550  96.48               138.72
3      ``u_stream0``             1,551  94.56               136.80
4      ``u_stream1``             1,550  92.64               134.88
5      ``u_stream1``             1,551  90.72               132.96
6      ``u_stream1``             1,550  88.80               131.04
7      ``u_stream1``             1,551  86.88               129.12
8      ``u_stream2``             1,550  84.96               127.20
9      ``u_stream2``             1,551  83.04               125.28
10     ``u_stream2``             1,550  81.12               123.36
11     ``u_stream2``             1,551  79.20               121.44
12     ``u_stream3``             1,550  77.28               119.52
13     ``u_stream3``             1,551  75.36               117.60
14     ``u_stream3``             1,550  73.44               115.68
15     ``u_stream3``             1,551  71.52               113.76
16     lane 0 domain             281    69.60               111.84
17     lane 1 domain             281    67.68               109.92
18     lane 2 domain             281    65.76               108.00
19     lane 3 domain             281    63.84               106.08
20     top ``core_clk`` logic    1,619  61.92               104.16
21     top ``core_clk`` logic    1,619  60.00               102.24
=====  ========================  =====  ==================  ===================

The longest chain takes 1,619 shifts, 64.8 us at 25 MHz. In shift,
``scan_clk`` reaches the top's registers 1.805 to 8.709 ns after its pin at
the slow corner and 0.650 to 3.217 ns at the fast corner, latest in the
domains of lanes 2 and 3 in the south band. With the 7.142 ns bounds on
``scan_in`` and ``scan_out`` this gives the tester's windows, taken from each
rising edge of ``scan_clk`` at its pin:

* ``scan_out`` is valid from 16 ns after a rising edge until the next rising
  edge.
* ``scan_in`` may change from 9 ns after a rising edge and must be stable from
  7.2 ns before the next one.

The scan flush check drives ``scan_in`` 30 ns after each rising edge and
strobes ``scan_out`` 29 ns after it, inside both windows.

In the 160 MHz grade chains 0 to 15 hold 1,557 flops (even chains) and 1,558
(odd chains), and chains 16 to 21 are as above, so the longest still takes
1,619 shifts. ``scan_clk`` reaches the top's registers 1.626 to 6.906 ns
after its pin at the slow corner and 0.587 to 2.574 ns at the fast corner
(sign-off timing of the grade's top). With its 6.25 ns bounds, ``scan_out``
is valid from 14 ns after a rising edge until the next one, and ``scan_in``
may change from 7 ns after a rising edge and must be stable from 6.3 ns
before the next one. The flush check's times lie inside these windows too.

In release 1.3 the spare flops join the chains: chains 0 to 15 hold 1,568
flops each, chains 16 to 19 hold 283, 281, 281 and 283, and chains 20 and 21
hold 1,665 each, so the longest takes 1,665 shifts, 66.6 us at 25 MHz. The
``scan_clk`` trunk brings every domain's registers in earlier than in the
160 MHz grade, so the grade's tester windows above still hold; the flush
check of 1.3 passed with the same drive and strobe times.


Estimates
=========

These figures rest on an abstract or on the SRAMs' typical models:

* The load currents and the power behind them. Power was run at the typical
  corner only, with the SRAMs' power taken from the kit's typical Liberty and
  the activity of a simulation without cell delays, so glitch power is left
  out. The top counts each partition as the 40.59 mW of the partition's own
  run.
* The top's static IR drop, in which each partition draws its power as one
  block through its TopMetal1 pins.
* The drop along the straps, worked out by hand from one strap's resistance
  and an even share of the current.
* The mean ``core_clk`` arrival and the top's own insertion figures, which
  time the partitions through their Liberty views. The flat insertion figures
  read both levels' netlists and parasitics and are not estimates.


Hand-off views
==============

``make handoff`` builds every view of both levels from the routed layouts
into ``build/handoff/``. ``<level>`` is ``pbl_top`` or ``pbl_stream``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Use
   * - ``pbl_top.gds``
     - the block's layout, with its partitions, SRAMs and cells merged
   * - ``pbl_stream.gds``
     - the partition's layout
   * - ``<level>.lef``
     - abstracts for the chip's placement and routing
   * - ``<level>.v``
     - final netlists, without fill cells
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - parasitics extracted from the final layout as sign-off extracts them,
       with the capacitance 12% up at the slow corner and 12% down at the fast
   * - ``<level>_func_slow.lib``, ``<level>_func_typ.lib``, ``<level>_func_fast.lib``
     - timing models in the functional mode, the typical one for power
   * - ``<level>_shift_slow.lib``, ``<level>_shift_fast.lib``
     - timing models in shift, with the ``scan_clk``, ``scan_in``,
       ``scan_out`` and ``scan_en`` arcs
   * - ``<level>_func_<corner>.sdc``, ``<level>_shift_<corner>.sdc``
     - constraints of each mode and corner, written by the timer. The port
       budgets name their resolved reference pin and arrival, and no script or
       environment setting is needed to read them.
   * - ``lane_capture_slow.rpt``, ``lane_capture_fast.rpt``
     - the per-lane capture reports, which *Palawan-PBL lane capture* shows
       as tables

Each Liberty view is written in a session with its own mode and corner
alone. The partition's models are timed on the layout flow's own extraction,
which the top was built and signed off on. Every SDC is read back in OpenSTA
against its netlist before it is kept, and must give no warning.

``make handoff-readback`` times the top from these files alone. With the
same cell Liberty as sign-off (the flow platform's, revision 0.1.3) it gave
the sign-off run's worst setup and hold slack in both modes at both corners
within 0.4 ps. With the kit's cell Liberty (revision 0.1.4) the top keeps
positive slack, with up to 93 ps less setup slack at the slow corner (run
record *Hand-off read-back*).
