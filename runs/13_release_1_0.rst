Release 1.0
===========

Release 1.0 is commit 77081c4. Two runs of it started side by side, each in
a clean clone with ``build/`` empty, on 15 cores:

* the release run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7``
  followed by ``make handoff``, which took 2,952 s and 57 s
* the record run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``,
  which renewed ``runs/signoff.csv`` in 3,683 s, with every own check passing
  as in the release run. The file it wrote is the same, byte for byte, as the
  record of 90d3c26.

The sign-off command refuses ``--release`` together with ``--record``
("CI and releases compare figures with the record; write it in a run of your
own"), so the release run compared its figures with the record of commit
90d3c26, and the record run wrote the new one. A first attempt with both flags
stopped at that message before any check ran. Both runs rebuilt the same
layouts as the signed-off run of 90d3c26, since no input of either layout has
changed since.

Sign-off command
----------------

==========  ===========================  ===========================
Level       release run                  record run
==========  ===========================  ===========================
pbl_stream  SIGNOFF PASS, 29 checks      SIGNOFF PASS, 28 checks
pbl_top     SIGNOFF PASS, 30 checks      SIGNOFF PASS, 29 checks   
==========  ===========================  ===========================

The release run leaves the kit's extra DRC rules out above 10,000 cells, as
the command does at every release. The record run ran them, with no marker.
In the release run the record check compared every figure with the record of
90d3c26 and passed (20 items in the partition, 21 in the top), and the die
area goals passed at both levels::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pbl_stream: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pbl_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone, which has no locked limits beside it.
The limits in ``signoff/`` equal the locked ones, as ``signoff lock`` showed
in the working copy.

=====================================  ===================  ===================
Figure (release run)                   pbl_stream           pbl_top
=====================================  ===================  ===================
setup slack, func, slow                +0.927 ns            +0.284 ns
hold slack, fast                       +0.100 ns            +0.149 ns
setup slack, shift, slow               +19.759 ns           +0.862 ns
power, workload, typical               40.6 mW              194.6 mW
static IR drop                         0.054%               0.147%
synthesized / placed cells             30,809 / 36,042      15,710 / 23,376
die area                               1,720,233 um²        10,183,414 um²
lines / branches covered               96.9% / 92.7%        97.6% / 94.2%
mutants, all / control                 90% / 85%            96.7% / 85%
DRC markers, router violations         0, 0                 0, 0
=====================================  ===================  ===================

Own checks
----------

Every own check of ``make signoff`` passed in the release run:

* flat timing: func setup +0.327 ns slow, hold +0.100 ns fast; shift setup
  +1.967 ns slow, hold +0.100 ns fast
* ``core_clk`` insertion 3.906 ns slow and 1.776 ns fast, skew 0.333 ns and
  0.189 ns over 28,046 sinks
* idle power 13.47%, bound 13.47% to 13.47% (31.075 mW idle against
  230.676 mW under load, typical corner)
* clock gates: every gate closed in 23,212 idle cycles, open in 59,517
  (datapath), 52,376 (reconstruction) and 45,278 (engine) work cycles
* scan: 4 chains in the partition and 22 in the top traced and flushed with no
  mismatch
* four-state: every control output was 0 or 1 for 3,296.4 ns after reset
* lane capture: setup at least 1.073 ns and hold at least 1.412 ns, spread
  0.107 ns slow and 0.045 ns fast, at most
* TopMetal2 spacing: 154 shapes, none closer than 5 um over more than 50 um

The lane capture document was generated from this run's reports with
``make lane-capture-doc LANE_CAPTURE_RUN="release run"
LANE_CAPTURE_COMMIT=77081c4``.

Hand-off
--------

``make handoff`` wrote 34 files into ``build/handoff/``, and every SDC read
back in OpenSTA without a warning. ``make handoff-readback`` against the
release run's top report gave:

=====  ======  =====  ========  =============  =============
Mode   Corner  Check  Sign-off  Kit cells      Flow cells
=====  ======  =====  ========  =============  =============
func   slow    setup  +0.2836   +0.1909        +0.2832
func   slow    hold   +0.4281   +0.4117        +0.4281
func   fast    setup  +1.1751   +1.1701        +1.1751
func   fast    hold   +0.1488   +0.1370        +0.1488
shift  slow    setup  +0.8622   +0.8244        +0.8622
shift  slow    hold   +0.4282   +0.4117        +0.4282
shift  fast    setup  +3.1964   +3.1938        +3.1964
shift  fast    hold   +0.1488   +0.1370        +0.1488
=====  ======  =====  ========  =============  =============

With the flow platform's cell Liberty, which sign-off times with, the views
agree with sign-off within 0.4 ps. With the kit's newer cell Liberty the top
keeps positive slack, with up to 93 ps less setup slack at the slow corner
(run record *Hand-off read-back*).

Not run
-------

* The hand-off GDS and LEF were not checked again beyond the sign-off
  command's DRC and LVS of the same layouts.
* The typical corner and the partition level were not read back.
* The sign-off command's mutant runs do not include the clock gate check or
  the proofs, so its scores count those survivors as alive.
