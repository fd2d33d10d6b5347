Release 1.1
===========

Release 1.1 was signed off from clean clones, with ``build/`` empty, on 15
cores. ``make signoff`` now builds both releases' layouts one after another
and then runs release 1.0's and release 1.1's sign-off chains side by side.
Three runs were made:

* the record run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` of
  commit 8cc74ce, which gave SIGNOFF PASS at all four configurations, with
  the kit's extra DRC rules, and wrote ``runs/signoff.csv``
* the release run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` of
  commit dffd799
* a release run of ``pbl_top_hang`` alone, in the same clone, at commit
  88a0ce9, which differs from dffd799 only in one row of the record

The record run ended with exit 0 after 10,214 s. In the release run
``pbl_stream``, ``pbl_top`` and ``pbl_stream_hang`` gave SIGNOFF PASS with
the release bars. Its ``pbl_top_hang`` run started against a record with a
wrong row (below), so the configuration was run again alone with ``--release`` in the same clone after commit 88a0ce9
had corrected that row. It gave SIGNOFF PASS with 31 checks in 2,329 s::

    PASS  frozen       4 of 4 items passed, 33 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pbl_top_hang: 31 passed; not applicable: lock, rebuilt, faults

What failed first
-----------------

The record of dffd799 was written by ``--record`` runs of the two 1.1
configurations in a working copy. The top's run was started while its
partition's run was still going, so it found no partition run that had
judged the GDS. Its levels check failed, LVS and DRC looked inside the
partition (the kit's SRAM bit-line drivers have 1,024 Metal1 pin shapes off
the 5 nm grid, which a partition's own run treats as the kit's black box),
and its power counted the top's own cells alone, 32.3 mW against 195.4 mW.
That row went into the record. The clean record run of 8cc74ce runs each
partition before its top and wrote 195.377 mW, and commit 88a0ce9 takes its
file. Every other row of the two records is the same.

Sign-off command
----------------

===============  ==========================  ===========================
Configuration    record run, 8cc74ce         release runs
===============  ==========================  ===========================
pbl_stream       SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
pbl_top          SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
pbl_stream_hang  SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
pbl_top_hang     SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
===============  ==========================  ===========================

In the release run of ``pbl_stream_hang`` the frozen check passed on its
ports, pins, pin order, outline, placement (25 swept cells excepted) and
clock tree (28 flops and three leaf buffers excepted), and the goals and the
record passed::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pbl_stream_hang: 30 passed; not applicable: lock, rebuilt, levels, faults

The goals were die area 1.7202e+06 um² (at most 1.7203e+06), cells_moved 0
(at most 0) and cells_added 192 (at most 360).

Figures of release 1.1
----------------------

=====================================  ===================  ===================
Figure (release run)                   pbl_stream_hang      pbl_top_hang
=====================================  ===================  ===================
setup slack, func, slow                +0.801 ns            +0.284 ns
hold slack, fast                       +0.099 ns            +0.149 ns
setup slack, shift, slow               +19.656 ns           +0.666 ns
power, workload, typical               40.8 mW              195.4 mW
static IR drop                         0.056%               0.147%
synthesized / placed cells             31,043 / 36,209      15,710 / 23,376
cells added / removed / moved          192 / 25 / 0         0 / 0 / n/a
die area                               1,720,233 um²        10,183,414 um²
lines / branches covered               97.0% / 92.8%        97.6% / 94.3%
mutants, all / control                 93.3% / 85%          96.7% / 85%
=====================================  ===================  ===================

Own checks
----------

Every own check passed on both releases in the record run. The release
run's own checks and ``make handoff`` come after its last sign-off run, which
had not ended when this record was written. Release 1.1's figures:

* flat timing: func setup +0.325 ns slow, hold +0.099 ns fast; shift setup
  +1.964 ns slow, hold +0.099 ns fast
* ``core_clk`` insertion 3.908 ns slow and 1.777 ns fast, skew 0.334 ns and
  0.189 ns over 28,158 sinks
* idle power 13.57%, bound 13.57% to 13.57% (31.4 mW idle against 231.3 mW
  under load, typical corner)
* clock gates, with a hang of 40 in the workload: every gate closed in
  23,204 idle cycles, open in 59,519 (datapath), 52,372 (reconstruction) and
  45,280 (engine) work cycles
* scan: 4 chains in the partition (1,550, 1,551, 1,562 and 1,567 flops) and
  22 in the top traced and flushed with no mismatch
* four-state: every control output was 0 or 1 for 3,296.4 ns after reset
* lane capture: every lane inside its window at both corners, spread 0.107 ns
  slow and 0.045 ns fast at most
* TopMetal2 spacing: 154 shapes, none closer than 5 um over more than 50 um

Release 1.0's own checks gave its release figures again (flat func setup
+0.327 ns, idle 13.47%, 28,046 sinks).

The hand-off views of release 1.1 (``make handoff``, built from the same
layouts in a working copy) read back in OpenSTA with sign-off's cell Liberty
within 0.4 ps of the record run's ``pbl_top_hang`` in both modes at both
corners, shift setup at the slow corner +0.6657 ns against +0.6658 ns.
