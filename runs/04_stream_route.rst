Partition clock tree, routing and first sign-off run
====================================================

The partition went from placement to GDS with its own clock tree, routing
and views, and the sign-off command then ran whole on it. The RTL was that
of the width change (``FFT_WIDTH`` 12), before the lane counter and clock
gate fixes.

SRAM clock taps
---------------

The macros ask up to 0.87 ns of address hold and 1.03 ns of data hold at the
slow corner, against a flop's clock-to-output of about 0.4 ns. The tree is
built with the SRAM clock pins disconnected. Afterwards each macro gets its
own buffer on the tree net that puts it nearest 0.5 ns ahead of the mean of
its wrapper's flops at the slow corner, and the rest of the hold is padded
with a 0.1 ns margin. For all three macros that net was the partition clock
gate's output.

Global routing with the stock adjustment of 0.65 on Metal2 overflowed by 69
tracks on 29 gcell edges, all on Metal2 in the 10 um strip west of the
spectrum memory (x 0 to 7 um, y 223 to 245 um). With 0.3 on Metal2 and
Metal3 and 0.15 above, the overflow was 0.

========  =============  ==========  ========================  ==============  =====================
Stage     setup slow     hold fast   insertion slow / fast     skew slow       other
========  =============  ==========  ========================  ==============  =====================
cts       +0.756 ns      +0.100 ns   1.55 / 0.73 ns            0.17 ns         949 tree, 530 hold buffers
grt       +0.721 ns      +0.092 ns   1.49 / 0.67 ns            0.19 ns         overflow 0
route     +0.783 ns      +0.080 ns   1.41 / 0.62 ns            0.22 ns         0 router violations
final     +0.783 ns      +0.080 ns   1.41 / 0.62 ns            0.22 ns         0 DRC, 0 antenna, 55%
========  =============  ==========  ========================  ==============  =====================

The SRAMs lead their port registers by 0.47 to 0.65 ns at slow and 0.20 to
0.28 ns at fast. Input hold slack on every SRAM pin is +0.45 ns or more at
slow and +0.16 ns or more at fast. The routed netlist was proved equal to the
RTL.

Sign-off
--------

The whole run took 21 minutes. From its report:

::

  setup_slack_ns 0.818   hold_slack_ns 0.107   clock_latency_ns 1.548
  clock_skew_ns 0.238    port_skew_ns 0.109    clock_slew_ps 56.31
  router_violations 0    drc_violations 0      ir_drop_pct 0.074
  power_mw 40.18         utilisation_pct 54.9  synth_cells 30583

Layout, timing, decks, equivalence, the grid and IR drop passed. It failed
on:

- ``bench``, ``coverage`` and ``mutants``: the ``lane_reset`` run, because
  lane overflow counts collapsed while the core clock was held (fixed since
  with Gray-coded event counts).
- ``gatesim``: from a random start state ``LANE_OVERFLOW[3]`` read 1 after
  reset, because a closed clock gate kept the lane FIFO pointers from their
  first edge (fixed since: every gate is open during reset).
- ``structure``: 17 unread inputs, ``cfg_wdata[31:16]`` among them; the
  partition's registers are at most 16 bits wide.
- ``rtl``: 2,453 of 5,870 registers differ. The RTL in the working tree had
  changed after this layout was built, which is the likely cause; the next
  run from a single commit decides it.
- ``record``: no row in ``runs/signoff.csv`` yet.
