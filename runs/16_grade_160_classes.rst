Speed grade 160 MHz, timing by class
====================================

The 160 MHz grade started from release 1.1's RTL, synthesized and laid out at
6.25 ns by the released flow with only the period changed, and timed class by
class before any change to the RTL or the flow, since the estimates of
*Worst paths by class* came from 1.0's layouts at 7.142 ns. Because hold
needs the built clock tree, the layouts were taken through routing and
extraction rather than judged at placement. The timing is the sign-off
command's (``--only`` the timing checks), and the classes come from
``make path-classes`` with ``CHECK_STREAM_OUT`` and ``CHECK_TOP_OUT`` on those
runs, as ``make grade-path-classes`` now does for the sign-off runs.

First layouts
-------------

Sign-off's timing checks on the first layouts gave:

=========  ==============  =============  ===================================
Level      Setup, slow     Hold, fast     Other
=========  ==============  =============  ===================================
partition  +0.528 ns       +0.102 ns      ``sdc`` failed, see below
top        +0.344 ns       +0.113 ns      every timing check passed
flat       +0.329 ns       +0.102 ns      func; shift setup +1.026 ns
=========  ==============  =============  ===================================

Every class kept more than the flow's 0.1 ns margin at sign-off. Beside the
140 MHz figures of 1.0's layouts and their estimate for 160 MHz (setup at the
slow corner, the worst of the three views):

=======================  ===========  ==============  ===========
Class                    140 MHz      160 MHz,        160 MHz,
                                      estimate        first layout
=======================  ===========  ==============  ===========
top stream inputs        +0.287       -0.605          +0.329
register block           +0.414       -0.478          +0.343
control split and merge  +0.603       -0.289          +0.826
stream slices            +0.605       -0.287          +0.759
scan ports (top view)    +0.861       -0.031          +0.567
equalizer                +0.927       +0.035          +0.578
detector                 +0.971       +0.079          +0.661
twiddle multiply         +1.014       +0.122          +0.586
reconstruction control   +1.023       +0.131          +0.528
SRAM read                +1.463       +0.571          +0.652
lane capture             +1.080       +1.080          +1.082
=======================  ===========  ==============  ===========

The estimate took each 140 MHz path as it was and charged it the whole
change of period. Laid out anew at 6.25 ns, repair works on the same paths
until they meet the shorter period, so the top's long nets, the scan outputs
(F1) and the partition's arithmetic all closed without a pipeline stage. The
detector, which 1.1 lengthened by a gate behind the threshold compare (F4),
kept +0.661 ns. No patch of the grade was therefore written, and its sources
equal 1.1's.

Partition input budget
----------------------

The partition's ``sdc`` check failed on every input::

    fail input_delay/func: blk_tready, cfg_addr[0], cfg_addr[1] and 131 more:
      [0.1, 2.5] ns against the mean clock arrival at typ_1p20V_25C
      (min at most 0.0875, max at least 2.5)

The constraints kept the earliest input change at 0.1 ns after the mean
clock arrival, which is 1.4% of 7.142 ns, the share that the configuration
gives. It now follows the period, to the half picosecond, so that 1.0 keeps
exactly 0.1 ns (run record *Released layouts rebuilt*). The partition laid
out again with 0.0875 ns gave +0.549 ns of setup and +0.095 ns of hold.

Stream inputs at the top
------------------------

With the new partition views the top's own flow read +0.020 ns at the slow
corner on the extracted route, on the ``s_axis`` inputs into the port slice::

     1  0.024  0.051  0.028   7.199 v s_axis_tdata[33] (in)
     1  0.006  0.070  0.645   7.844 v input96/X (sg13g2_dlygate4sd3_1)
     1  0.007  0.150  0.168   8.012 ^ u_ctl_split/u_port_slice/_0437_/Y (sg13g2_a22oi_1)
     1  0.008  0.083  0.681   8.693 ^ u_ctl_split/u_port_slice/hold11342/X (sg13g2_dlygate4sd3_1)
     ...
                              0.020   slack (MET)

Hold repair had made the port buffer a delay cell and added another, 1.33 ns
at the slow corner. The same path at the fast corner, in one query on the
final database, had +0.470 ns of hold with both cells, which give about
0.24 ns each there, so one would have left it about 0.25 ns. The port slice's
registers sit in the east strip beside their pins, and the wire from the pin
takes 0.03 ns, so the place of the registers was not the cause.

Hold repair at the top now leaves every path a setup slack of at least
``HOLD_SETUP_MARGIN`` (a setting of the top's flow, unset for 1.0):

=================  ==========================================  ==============
Setting            Worst path, flow's extracted route          Setup, slow
=================  ==========================================  ==============
unset              ``s_axis_tdata[33]``, two delay cells        +0.020 ns
0.3 ns             ``m_axis_spec_tready``, three delay cells    +0.064 ns
0.5 ns             register read-back, ``u_stream3_slice`` to   +0.099 ns
                   ``u_regs``, no delay cell
=================  ==========================================  ==============

The grade keeps 0.5 ns. The read-back path then leads. Its slice register,
a ``sdfrbpq_1`` that repair left at its size, drives 0.137 pF with a 0.87 ns
slew into a cross-die chain of buffers. A bound of 500 um on wire length in design repair was tried and
changed nothing: the router's repair reports the best repeater spacing at
1,484 um and added no repeater, so the bound was not kept.

Final layouts
-------------

The grade's sign-off runs of these layouts (run record *Release 1.2*) gave
SIGNOFF PASS at both levels, and ``make grade-path-classes`` on them, with
the flat timing logs of ``make signoff-checks-1.2``, agrees with sign-off and
the flat timing check within 3 ps. Setup at the slow corner and hold at the
fast corner, functional mode, the worst of the three views:

=======================  ===============  ==============  ==============
Class                    First layout     Final, setup    Final, hold
=======================  ===============  ==============  ==============
register block           +0.343           +0.222          +0.178
stream slices            +0.759           +0.338          +0.166
top stream inputs        +0.329           +0.350          +0.333
control split and merge  +0.826           +0.408          +0.242
reconstruction control   +0.528           +0.548          +0.159
scan ports               +0.567           +0.550          \-
twiddle multiply         +0.586           +0.594          +0.177
SRAM read                +0.652           +0.614          +1.492
equalizer                +0.578           +0.626          +0.136
detector                 +0.661           +0.688          +0.132
lane capture             +1.082           +1.084          +1.498
scan chains              +1.727           +0.993          +0.095
=======================  ===============  ==============  ==============

The stream inputs now keep their setup with one delay cell and +0.333 ns of
hold. The top's long nets between the bands and the east strip changed with
the new partition views and the new repair: the read-back, the stream slices
and the split and merge all lost slack against the first layout, and the
read-back is the worst path of the block at +0.222 ns, more than twice the
flow's margin. They were left as they are, since every class meets sign-off,
rather than spend the remaining runs on a change of the top's repair that the
first try (the wire bound) did not support. In shift the
``scan_out`` bound of 6.25 ns keeps +0.550 ns at the top and +1.450 ns flat.

Not covered
-----------

- Setup at the fast corner, hold at the slow corner and the typical corner
  were not classified, as in *Worst paths by class*.
- The layout of the top moves with its partition's views, so the change of
  the stream inputs between the unguarded and the guarded hold repair was
  measured on the same partition views (the table of settings), and the
  first layout's figures stand beside the final ones only as a record.
