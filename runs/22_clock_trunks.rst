Clock trunks and clock-path slew
================================

Release 1.3 limits clock-path transitions to 0.5 ns in both modes (findings
I1 and J3 of the review of release 1.3). The flow builds trees only below the
nine root muxes and times only ``func``, so in release 1.2 the net from the
``scan_clk`` pin on the north edge to the five root muxes was repaired as
data, with small buffers far apart. In ``shift`` that net is a clock path.

Before
------

``make clock-slew`` on release 1.2's sign-off runs (``pbl_stream_160``,
``pbl_top_160``), with ``MAX_CLOCK_TRANSITION_NS=0.5`` and
``CORE_PERIOD_NS=6.25`` set for the check alone::

    top shift slow: 10 pins over, worst 1.266 ns (scan_clk repair buffers rebuffer699, load_slew6042)
    top shift fast: 2 pins over, worst 0.543 ns

``scan_clk`` reached the lane 2 and 3 registers 7.256 and 7.231 ns after its
pin at the slow corner (with the 5% derate; 6.91 ns without, the review's
6.906 ns), against 3.953 ns for the whole ``core_clk`` tree.

Fix
---

``flow/pbl_top/trunks.tcl`` runs in the clock tree stage when
``CLOCK_TRUNKS`` is set, before the tree is built. Every input port that
reaches a root mux through buffers is rebuilt as a trunk: placement's repair
buffers come off the net, the port buffer stays, and repeaters stand every
400 um, west along the north band and down the middle of the west strip. A
repeater whose load is over 0.3 ns at the slow corner on the placement
estimate is upsized, which leaves room below 0.5 ns for the routed wire. The
trunk nets are marked as clock nets and kept. ``scan_clk`` gets 13 ``buf_8``
over about 5,010 um in place of 7 repair buffers. The ``core_clk`` and lane
clock nets from their pins to their muxes are 20 to 50 um long, so they are
only marked and kept.

``make clock-slew`` reads the slew at every pin that carries a clock (ports,
trunks, buffers, gates, muxes and clock pins) of each level alone, in each
mode and corner in a session of its own, on sign-off's netlists and
parasitics, and fails where one is over ``MAX_CLOCK_TRANSITION_NS``. Its case
(``check-clock-slew-case``) hangs eight flops on a minimum buffer 2.5 mm away
and fails at 1.466 ns (slow) and 0.663 ns (fast).

After
-----

On a 1.3 layout built with the trunks and sign-off's ``slack``,
``electrical`` and ``clocks`` groups:

==========================  ===========================  ===========================
Worst clock slew (ns)        1.2, slow / fast             1.3, slow / typ / fast
==========================  ===========================  ===========================
partition, func and shift    0.336 / 0.212                0.327 / 0.246 / 0.195
top, func                    0.190 / 0.095                0.276 / 0.172 / 0.144
top, shift                   1.266 / 0.543                0.276 / 0.172 / 0.144
==========================  ===========================  ===========================

The worst trunk pin in ``shift`` reads 0.073 ns at slow and 0.032 ns at fast.
``scan_clk`` reaches the lane 2 and 3 registers at 3.426 and 3.509 ns (slow)
and 1.452 and 1.460 ns (fast), and the domains arrive between 2.01 and 3.73 ns
in ``shift`` at slow (2.85 to 7.26 ns in 1.2). The same layout without trunks
gave +0.119 / +0.141 ns of setup and hold in the flow, and +0.148 / +0.140
with them.

Not checked here
----------------

The trunk's route is fixed for this floorplan (north pin, west strip), and
only an unexpected load on a trunk stops the stage. The trunk is sized on
placement's estimate with no non-default rule, and the router picks its
layers. The check reads each level alone, as sign-off does, so the
partition's clock port is driven by the constraints' driving cell and not by
the top's tree. The final figures of release 1.3 are in its run record.
