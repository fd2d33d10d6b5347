Long top nets
=============

Release 1.3 sets a 1.0 ns limit on data transitions (finding I1 of the review
of release 1.3). The top's long data nets run between the bands and along the
two strips in chains of up to 1.4 mm, and these nets set the block's worst
slew and its worst setup path in release 1.2. This record covers the register
read-back, the stream slices, the control split and merge and the scan
outputs at the top of release 1.3. The partition was built once
(``make rel13-layout``) and both top layouts below use its views.

All figures are sign-off's, from
``signoff run signoff/pbl_top_13.toml --only slack,electrical``, with slack by
class from ``scripts/path_classes.tcl`` on that run's netlist and parasitics
(top level, functional mode, setup at the slow and hold at the fast corner).
Slew and load by class were read in OpenROAD on the same database and
parasitics, loaded as sign-off loads them, and agree with sign-off's worst pin
to the picosecond.

Limits alone
------------

With only ``MAX_DATA_TRANSITION_NS=1.0`` the top met the limit everywhere,
because design repair buffers every net that breaks it::

    slew/func/slow_1p08V_125C         pass 0 pins over; worst rebuffer1286/A 0.8812 ns (at most 1)
    capacitance/func/slow_1p08V_125C  pass 0 pins over; worst u_stream3_slice/bus_rdata[1]$_DFF_PN0_/Q 138.9 fF (at most 300)
    setup/func/slow_1p08V_125C        pass 0.11788 ns, u_stream3_slice/bus_rdata[6]$_DFF_PN0_/Q to u_regs/reg_rdata[6]$_DFFE_PN0P_/D

Every net that came close to the limit is one that repair had no reason to
touch:

* The slice registers are scan flops, and ``sg13g2_sdf*`` is barred from
  synthesis and repair alike, so repair never sizes them. A
  ``sg13g2_sdfrbpq_1`` drove 139 fF over 534 um of the read-back at 0.88 ns,
  and one in ``u_blk_slice`` 125 fF at 0.79 ns.
* Timing repair builds the chains with ``buf_1``, ``buf_2``, ``inv_1`` and
  ``inv_2`` cells where the path has slack, and design repair leaves any net
  under 1.0 ns as it is. Of the 3,975 nets of the four classes with 200 um of
  wire or more, 2,061 had such a driver and 490 a slice register.
* The platform's wire values give Metal5 0.086 and TopMetal1 0.111 fF/um,
  while extraction on this die gives 0.17 to 0.18 fF/um on Metal4 to
  TopMetal1, 0.20 on Metal2 and 0.14 on Metal3 (a least-squares fit over the
  4,676 nets with 200 um of wire or more). Nets that the router takes up to
  Metal5 are estimated at half their load.

Timing repair had already cut the chains into nets of 1,400 um at most, and
most under 1,000 um, so no net was longer than the spacing that its wire
needs. The missing part was drive, not repeaters.

Fix
---

``flow/pbl_top/long_nets.tcl`` runs at the start of the global route stage
when ``LONG_NET_REPAIR`` is set, which ``rel13/rel13.mk`` does. Releases 1.0
to 1.2 do not source it. For the data nets of the four classes that span
200 um or more, it

* puts a ``buf_4`` beside every register, gate or partition pin that drives
  one,
* repeats every two-pin net longer than 1,500 um,
* routes once globally, with Metal4 to TopMetal1 estimated at 0.22 fF/um
  (0.20 from the fit, with the slow corner's 12%), and grows each buffer or
  inverter that drives one of them, the band crossing buffers included, until
  every pin of its net is within 0.4 ns,
* does the same for any shorter net of the classes that is already over
  0.4 ns, which were gates inside the split and merge fences,
* and keeps all of these cells through the stage's later repairs
  (``dont_touch``).

The spacing follows from the wire. At 0.22 fF/um and the kit's 0.515 ohm/um
on Metal2 to Metal5, a ``buf_8`` at the slow corner reaches about 0.4 ns at
the far end of 1,500 um, by Liberty's output slope and the wire's Elmore
delay, and the size loop grows a repeater to ``buf_8`` or ``buf_16`` where
needed. The target of 0.4 ns follows from a first run that
sized to 0.5 ns on the global routes: extraction then gave up to 0.67 ns on
the same classes, a third more. A net that a tie cell drives gets no slew from
the router's timer but is checked by sign-off, so it is judged by its load at
6.2 ns/pF for the size-one cells.

In this layout the step buffered 587 drivers, placed no repeater, grew
drivers by 1,958 size steps and took in 86 shorter nets. It adds 270 cells and
13,700 um2 (2.9%).

Results
-------

Sign-off, before and after, with the worst slew and the largest load on any
net of each class at the slow corner (fast corner in brackets). Setup and
hold are the worst path of the class by ``scripts/path_classes.tcl``. The
read-back row gives the register block's, whose worst setup path is the
read-back before and after, and whose worst hold path is its request
synchronizer.

=======================  ===============  ===============  ===============  ===============
Class                    Setup, ns        Hold, ns         Slew, ns         Load, fF
=======================  ===============  ===============  ===============  ===============
register read-back       +0.119 / +0.256  +0.179 / +0.179  0.881 / 0.454    320 / 281
                                                           (0.298 / 0.245)
stream slices            +0.819 / +1.093  +0.184 / +0.167  0.794 / 0.493    330 / 293
                                                           (0.364 / 0.294)
control split and merge  +0.926 / +1.279  +0.226 / +0.229  0.715 / 0.718    286 / 263
                                                           (0.374 / 0.310)
scan outputs             +0.558 / +0.612  \-               0.581 / 0.415    244 / 266
                                                           (0.206 / 0.212)
top stream inputs        +0.268 / +0.307  +0.247 / +0.217  \-               \-
whole top                +0.118 / +0.254  +0.152 / +0.110  0.881 / 0.718    139 / 94 of 300
=======================  ===============  ===============  ===============  ===============

The read-back, the slices and the scan outputs are now within 0.5 ns at the
slow corner, and the read-back path gained 0.137 ns. The worst slew of the
split and merge, and of the block, is now the net of one ``a22oi_1`` in
``u_spec_merge/gen_pair[0]``, which spans 70 um but is routed round the
crowded north-east corner for 53 fF. The step did not take it in, so it was
under 0.4 ns on the global routes. The whole top's worst load in
the last row is sign-off's, the pin nearest its own limit.

Hold at the fast corner fell from +0.152 to +0.110 ns, and the top stream
outputs from +0.154 to +0.078 ns. These paths end at the stream ports and the
scan muxes, away from the long nets, and we did not find the cause. The flow's own hold on the extracted route was
+0.055 ns, under its 0.1 ns margin, which the route stage repairs only below
zero.

Upper layers
------------

The same flow with the long nets kept to Metal4 to TopMetal1
(``TOP_LONG_NET_LAYERS=Metal4-TopMetal1``, through the router's own per-net
range in ``tools/net_layers.tcl``) was run as well. Metal5 and TopMetal1
alone would leave the strips one vertical layer, TopMetal1, with about 18
tracks across the west strip, so Metal4 was taken in and Metal5 to TopMetal1
was not run. The router kept to it:
91% of the global route guides and over 99.5% of the detailed wire of the four
classes lay on Metal4 to TopMetal1, against 51 to 68% without the range.

It did not pay off. Metal2 to Metal5 have the same sheet resistance in this
kit, and extraction gave the kept nets 0.20 fF/um on Metal4, Metal5 and
TopMetal1. The nets took the strips' vertical tracks from the scan and reset
nets:

=======================  ==============  ==============
Sign-off                 No range        Metal4 to
                                         TopMetal1
=======================  ==============  ==============
setup, slow              +0.254          +0.193
hold, fast               +0.110          +0.151
scan ports, setup        +0.612          +0.264
read-back slew           0.454           0.628
split and merge slew     0.718           0.790
=======================  ==============  ==============

The layout flow also times ``scan_mode`` to the reset bypass, which sign-off
holds constant. That bound kept +0.96 ns before the change and at least
+0.21 ns after it without the range, and fell to -0.28 ns with the range.
Release 1.3 therefore leaves ``TOP_LONG_NET_LAYERS`` empty.

Releases 1.0 to 1.2
-------------------

1.2's layouts were built again (``make grade-top-layout``), and ``6_final.def``
and ``6_final.v`` of both levels equal those of the release. The top's GDS
differs from 18 bytes on, where the library header holds its dates, which
was not looked into further. ``make top-layout`` and ``make top-hang-layout``
built 1.0's and 1.1's layouts, and ``make release-layout-sums`` passed on all
eight files. ``make top-hang-layout`` then stopped at the top's GDS step, for
want of ``build/pbl_stream_hang/pbl_stream.lef``, which this change does not
touch.

Not checked
-----------

- No whole sign-off, so no DRC, LVS, antenna, equivalence or crossing check
  of the new layout, and no flat timing. The flow's own checks reported no
  router DRC and no antenna violation.
- The partition was not signed off, which the top's levels check would need.
- Shift mode, the typical corner, setup at the fast and hold at the slow
  corner were not classified.
- The scripts that read slew and load by class are not part of the project.
- One layout of each setting was made. Small changes to the flow moved the
  worst slews by up to 0.15 ns between runs, and the hold shift above may be
  of that kind.
- Spare cells and the clock trunks were not in these layouts.
