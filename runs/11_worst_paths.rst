Worst paths by class
====================

We timed the final layouts of commit 90d3c26 class by class, to see where
the margin at 140 MHz lies and which paths would limit a faster clock. The
run is ``make path-classes`` on ebd1914 with ``scripts/path_classes.tcl``,
with ``CHECK_STREAM_OUT``, ``CHECK_TOP_OUT``, ``TOP_PARTITION_LIB``,
``TOP_PARTITION_FAST_LIB`` and ``FLAT_DIR`` pointed at the outputs of the
90d3c26 sign-off run (both levels' final netlists and parasitics, the
partition's slow and fast timing views, and the flat timing logs). It
times each level in three views: the partition alone, the top alone on the
partition's views, and both levels flat. Setup is taken at the slow corner
and hold at the fast corner, in the functional and the shift mode. All
figures below come from this run unless another run is named.

Each session is set up as sign-off times a level. It reads the same Liberty
files (the flow platform's cell library and the kit's SRAM views), the
mode's SDC with its 5% OCV derates, and the corner's SPEF before and after
the SDC. Clocks are propagated, and recovery, removal and clock gating
checks are on. The worst path into every endpoint is then put into the
first class that fits it, in this order:

========================  ====================================================
Class                     Path
========================  ====================================================
reset                     recovery or removal check, from ``rst_n``, into a
                          partition's ``rst_n`` pin, or inside a reset
                          synchronizer
scan chains               ends on a scan flop's SCD or SCE pin
SRAM read                 starts at an SRAM macro (clock to DOUT, then the
                          read data register)
port classes              starts or ends at a level port: lane capture, top
                          stream inputs and outputs, register port, scan
                          ports, partition inputs and outputs
partition inputs/outputs  crosses a partition's boundary (top and flat)
lane clock crossings      between a lane clock and ``core_clk``
unit classes              by the endpoint's unit: SRAM request (port
                          registers), twiddle multiply (``u_rotator_*``),
                          FFT butterflies, equalizer, reconstruction control,
                          partition control, detector, blanker, clock gates,
                          stream slices, lane receivers, register block,
                          control split and merge
========================  ====================================================

Note that an endpoint counts once, in the class of its worst path. At the
partition alone, ``rst_n`` against its 40% budget is the worst path into
1,591 endpoints, so a few control paths there show up in the flat view only.

Cross-check
-----------

The worst slack over all classes matches sign-off and the flat timing check
of the 90d3c26 run:

=========  =====  =============  ==========  ====================  ==========
Level      Mode   Check          This run    90d3c26 run           Difference
=========  =====  =============  ==========  ====================  ==========
partition  func   setup, slow    +0.927      +0.927 sign-off       0 ps
partition  func   hold, fast     +0.100      +0.100 sign-off       0 ps
partition  shift  setup, slow    +19.758     +19.759 sign-off      -1 ps
partition  shift  hold, fast     +0.100      +0.100 sign-off       0 ps
top        func   setup, slow    +0.287      +0.284 sign-off       +3 ps
top        func   hold, fast     +0.149      +0.149 sign-off       0 ps
top        shift  setup, slow    +0.861      +0.862 sign-off       -1 ps
top        shift  hold, fast     +0.149      +0.149 sign-off       0 ps
flat       func   setup, slow    +0.327      +0.327 flat timing    0 ps
flat       func   hold, fast     +0.100      +0.100 flat timing    0 ps
flat       shift  setup, slow    +1.967      +1.967 flat timing    0 ps
flat       shift  hold, fast     +0.100      +0.100 flat timing    0 ps
=========  =====  =============  ==========  ====================  ==========

The top's 3 ps lie in the input delay reference. Both runs take the port
budgets from the same register (``u_lane2_rx/smp_data[3]``), but its clock
arrives at 3.771 ns here and at 3.775 ns in sign-off. The difference starts
at the ``core_clk`` port and the root mux, where the slew is 6 ps lower
here. Sign-off reads the layout database and this run the netlist, which is
the likely cause, though it was not traced further.

Functional mode
---------------

Slack in ns. A dash means that the view has no path of that class. Shift
gives the same hold as this mode in every class that it still times.

=======================  =========  =========  =========  =========  =========  =========
Class                    partition  top        flat       partition  top        flat
                         setup      setup      setup      hold       hold       hold
=======================  =========  =========  =========  =========  =========  =========
top stream inputs        \-         +0.287     +0.327     \-         +0.606     +0.599
register block           \-         +0.414     +0.414     \-         +0.173     +0.173
control split and merge  \-         +0.603     +0.603     \-         +0.234     +0.234
stream slices            +2.623     +0.605     +0.605     +0.183     +0.172     +0.172
scan ports               +2.191     +0.861     +2.128     +0.138     \-         \-
equalizer                +0.927     \-         +0.927     +0.112     \-         +0.112
detector                 +0.971     \-         +0.971     +0.140     \-         +0.140
twiddle multiply         +1.014     \-         +1.014     +0.170     \-         +0.170
reconstruction control   +1.023     \-         +1.023     +0.141     \-         +0.141
reset                    +1.029     +1.073     +1.073     +0.279     +0.167     +0.167
lane capture             \-         +1.080     +1.080     \-         +1.498     +1.498
partition control        +1.221     \-         +1.221     +0.171     \-         +0.171
blanker                  +1.233     \-         +1.233     +0.223     \-         +0.223
FFT butterflies          +1.341     \-         +1.341     +0.149     \-         +0.149
SRAM request             +1.422     \-         +1.422     +0.122     \-         +0.122
SRAM read                +1.463     \-         +1.463     +1.505     \-         +1.505
clock gates              \-         +9.364     +1.559     +0.762     +0.179     +0.179
top stream outputs       \-         +1.893     +1.776     \-         +0.290     +0.239
lane receivers           \-         +1.932     +1.932     \-         +0.159     +0.159
scan chains              +2.366     +1.939     +1.940     +0.100     +0.149     +0.100
partition inputs         +2.136     +4.300     +4.285     +0.146     +0.202     +0.193
partition outputs        +2.719     +4.868     +4.767     +0.124     +0.319     +0.335
register port            \-         +2.564     +2.564     \-         \-         \-
lane clock crossings     \-         +4.547     +4.547     \-         \-         \-
other                    +6.202     \-         +1.997     +0.184     \-         +0.184
=======================  =========  =========  =========  =========  =========  =========

The tightest paths are all at the top, on the stream inputs and on long
wires between the top's units, and not inside the partitions. Inside a partition the equalizer,
detector, twiddle multiply and reconstruction control lie within 0.1 ns of
each other, about 0.93 to 1.02 ns, and the flat view gives the same figures
as the partition alone. The partition's port budgets are conservative. Its
inputs have +2.136 ns against 40% of the period, and the same crossings have
over 4.2 ns in the flat view.

The scan port row differs between the views, because the partition's view
counts its own clock insertion into the arc to ``scan_out``, which a bound
with ``-ignore_clock_latency`` cannot credit. The view's arc from
``core_clk`` to ``u_stream2/scan_out[0]`` is 3.272 ns, and the flat view
gives +2.128 ns where the top alone gives +0.861 ns.

Shift mode
----------

In shift the ``scan_clk`` period is 40 ns, and only the paths that keep a
one core period bound come near the limit:

==================  ==========  ==========  ==========
Class               partition   top         flat
                    setup       setup       setup
==================  ==========  ==========  ==========
scan ports          +20.921     +0.861      +2.128
scan chains         +21.096     +2.966      +1.967
register port       \-          +2.564      +2.564
top stream outputs  \-          +5.769      +5.769
==================  ==========  ==========  ==========

Every other class has more than 16 ns. The flat scan chain figure is
``scan_in[14]`` into the first flop of a partition chain, through about
2 ns of buffers inside the partition.

Worst paths
-----------

Top stream inputs, top alone (``s_axis_tdest[0]`` to
``u_ctl_split/u_port_slice/out_data[67]``). Three delay cells from hold
repair take 1.920 ns of the path. At the fast corner they give 0.709 ns,
and the same path has +0.853 ns of hold there (one ``report_checks`` in the
top's fast-corner session setup of this run)::

                            3.771    3.771   clock network delay (propagated)
                            3.200    6.971 ^ input external delay
     1    0.003    0.058    0.657    7.864 v u_ctl_split/u_port_slice/hold8832/X (sg13g2_dlygate4sd3_1)
     1    0.003    0.061    0.621    8.597 v u_ctl_split/u_port_slice/hold9131/X (sg13g2_dlygate4sd3_1)
     1    0.004    0.065    0.642    9.239 v u_ctl_split/u_port_slice/hold9132/X (sg13g2_dlygate4sd3_1)
                                     9.632   data arrival time
                                     9.920   data required time
                                     0.287   slack (MET)

Register block, top alone (``u_stream3_slice/bus_rdata[10]`` to
``u_regs/reg_rdata[10]``). The read-back crosses the die through five
buffers, three of them ``buf_2``, with slews up to 0.9 ns. From the clock
pin of the slice register to the last buffer the path takes 5.14 ns::

     2    0.145    0.919    0.964    4.803 ^ u_stream3_slice/bus_rdata[10]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    0.243    0.776    0.912    5.716 ^ max_length6244/X (sg13g2_buf_2)
     1    0.284    0.904    0.897    7.334 ^ u_regs/load_slew6375/X (sg13g2_buf_2)
     1    0.182    0.307    0.663    8.979 ^ u_regs/cross_north481/X (sg13g2_buf_4)
                                     9.685   data arrival time
                                     0.414   slack (MET)

Control split and merge, and stream slices, top alone. Both lose their
margin on a long net driven by a small cell (``inv_1`` or ``buf_1`` into
about 0.2 pF, with slews of 1.0 to 1.4 ns)::

     1    0.213    1.200    1.481    7.098 v u_blank_merge/gen_pair[0].u_stage/gen_inner_slice.u_slice/_283_/Y (sg13g2_inv_1)
     1    0.201    1.032    1.150    8.247 v u_blank_merge/gen_pair[0].u_stage/gen_inner_slice.u_slice/rebuffer2585/X (sg13g2_buf_1)
                                     0.603   slack (MET)

     1    0.221    1.395    1.280    9.277 ^ u_ctl_split/gen_half[0].u_slice/rebuffer5747/X (sg13g2_buf_1)
                                     0.605   slack (MET)

Inside the partition the limits are arithmetic. The equalizer's worst path
(partition alone, ``x_im[4][2]`` to ``xg_ii[26]``) is the product
``x_im[4] * g_im`` in one cycle, 5.18 ns through 34 gates from Q to D. The
twiddle multiply's (flat, ``weight_plus[1]`` to ``im_product[24]``) is one
product of the rotator, 5.10 ns through 30 gates. The SRAM read (flat,
``u_stream3/u_sample_mem``) takes 5.674 ns from ``B_CLK`` to ``B_DOUT[2]``
at the slow corner, and the capture flop's clock arrives 0.26 ns after the
macro's in that report.

Raising the clock
-----------------

The table estimates each class's setup slack at 150 MHz (6.667 ns) and
160 MHz (6.250 ns) from the figures above, without timing at those periods.
Register paths and the top stream ports with their fixed 3.2 ns and 3.6 ns
delays lose the whole change of period (0.475 ns and 0.892 ns). The
partition's ports, with budgets at 40% of the period, lose 60% of it, and
the lane capture is on the lane clocks and does not change. Bounds of one
core period are taken to follow the period, and the setup uncertainty is
kept at 0.215 ns. Hold does not depend on the period.

=======================  ========  ========  ========  ============================================
Class                    140 MHz   150 MHz   160 MHz   First options
=======================  ========  ========  ========  ============================================
top stream inputs        +0.287    -0.188    -0.605    take delay cells out of the ``s_axis`` paths
                                                       (class hold +0.599 ns flat, one
                                                       ``dlygate4sd3_1`` is about 0.24 ns at the
                                                       fast corner and 0.64 ns at the slow one);
                                                       useful skew on the port slice's clock; a
                                                       wider input budget in the interface
register block           +0.414    -0.061    -0.478    a pipeline stage in the read-back, with
                                                       ``reg_ack`` a cycle later as well; stronger
                                                       repeaters on TopMetal1
control split and merge  +0.603    +0.128    -0.289    resize the drivers of the long nets and
                                                       bound their length in repair; a register
                                                       slice between pair and final stage
stream slices            +0.605    +0.130    -0.287    as above, between the split and the slices
scan ports (top view)    +0.861    +0.386    -0.031    judge ``scan_out`` flat (+2.128 ns), or bound
                                                       it by ``scan_clk`` in shift only
equalizer                +0.927    +0.452    +0.035    a pipeline stage in the ``x * g`` products,
                                                       one cycle in each of the four
                                                       equalizations of a window
detector                 +0.971    +0.496    +0.079    a register stage in the limit products, one
                                                       cycle of detector latency
twiddle multiply         +1.014    +0.539    +0.122    a second product stage in each rotator,
                                                       which brings ``FFT_LATENCY`` from 76 to
                                                       the specified maximum of 78
reconstruction control   +1.023    +0.548    +0.131    none needed at 160 MHz
reset (top)              +1.073    +0.598    +0.181    none needed at 160 MHz
SRAM read                +1.463    +0.988    +0.571    limits near 176 MHz; then a larger
                                                       ``MEMORY_CLOCK_LEAD``, which the SRAM
                                                       request paths (+1.422 ns) can pay for
top stream outputs       +1.776    +1.301    +0.884    none needed
partition inputs         +2.136    +1.851    +1.601    none needed
lane capture             +1.080    +1.080    +1.080    none needed
=======================  ========  ========  ========  ============================================

So 150 MHz fails first on the top's stream inputs and on the register
read-back, both top-level fixes that leave the partitions as they are.
160 MHz also needs the top's long nets between the split, merge and slices
repaired, and leaves the equalizer, detector and twiddle multiply within
0.13 ns of zero before the 0.1 ns setup margin of the flow. These would
need pipeline stages, and with them a new partition layout. Their cycles
come out of the reserve in the specification (Latency budget), which
leaves 54 cycles by estimate, and the testbench measured 1,104 of the
allowed 1,200.

Not covered
-----------

- The estimates at 150 and 160 MHz are arithmetic on the 140 MHz figures.
  Neither layout was timed or rebuilt at those periods.
- The fast-corner figures of the delay cells on the worst stream input
  path come from one query, not from the class tables. Which other
  ``s_axis`` paths carry delay cells was not listed.
- Setup at the fast corner, hold at the slow corner and the typical corner
  were not classified.
- A class whose paths all end behind a worse path of another class does
  not show in that view (see the note on ``rst_n`` above).
