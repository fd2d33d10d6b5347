Release 1.2
===========

Release 1.2 is the 160 MHz grade of release 1.1. Its two configurations,
``pbl_stream_160`` and ``pbl_top_160``, were signed off on the layouts that
``make grade-flow`` builds from c40669a, and releases 1.0 and 1.1 were signed
off again on layouts that rebuild byte for byte from the same flow. These
runs were made, each on 15 cores with ``SIGNOFF_JOBS`` of 4 or 6:

* record runs of both grade configurations in a working copy, one after the
  other (``signoff run ... --record``), which wrote the grade's rows of
  ``runs/signoff.csv`` (commit 78437db)
* ``make signoff-checks-1.2``, ``make grade-path-classes`` and
  ``make handoff-readback-1.2`` on those runs
* ``make signoff SIGNOFF_RELEASES="1.0 1.1" SIGNOFF_FLAGS=--release`` and
  ``make handoff`` in a clean clone of eceb867
* ``make signoff SIGNOFF_RELEASES=1.2 SIGNOFF_FLAGS=--release``,
  ``make handoff-1.2`` and ``make handoff-readback-1.2`` in a clean clone of
  78437db
* ``make signoff SIGNOFF_RELEASES=1.2 SIGNOFF_FLAGS=--record`` in a clean
  clone of 508d1b1, to check that a clean build writes the same record

Between eceb867, 78437db and 508d1b1 only documents, the tools' table and the
grade's record rows changed, so every run above judged the same layouts.

The clean record run of 508d1b1 gave SIGNOFF PASS at ``pbl_stream_160`` and
``pbl_top_160`` and wrote the same rows as the working copy's record
(``git diff`` of ``runs/signoff.csv`` empty in that clone). Its own checks
were still running when this record was written.

Releases 1.0 and 1.1 from the same flow
---------------------------------------

The clean clone of eceb867 built 1.0's and 1.1's layouts, which matched
``runs/release_layouts.sha1`` in all eight files, and ended with exit 0
after 10,080 s. Every configuration gave SIGNOFF PASS with the release bars
and its record within 2%::

    pbl_stream: SIGNOFF PASS pbl_stream: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pbl_stream_hang: SIGNOFF PASS pbl_stream_hang: 30 passed; not applicable: lock, rebuilt, levels, faults
    pbl_top: SIGNOFF PASS pbl_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pbl_top_hang: SIGNOFF PASS pbl_top_hang: 31 passed; not applicable: lock, rebuilt, faults

Every own check of both releases passed (flat timing, insertion and skew,
idle power 13.47% and 13.57%, clock gates, scan, four-state, lane capture,
TopMetal2 spacing), and ``make handoff`` then built 1.1's views in 61 s. The
lock check is not applicable in a clone outside the project's own folder.

Sign-off command, 160 MHz grade
-------------------------------

Grade record runs, working copy::

    SIGNOFF PASS pbl_stream_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pbl_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record

Grade release run, clean clone of 78437db, with the release bars, the levels
check of the top on the partition's run and the record within 2%::

    pbl_stream_160: PASS  record       20 of 20 items passed, 0 s
    pbl_stream_160: SIGNOFF PASS pbl_stream_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pbl_top_160: PASS  levels       1 of 1 items passed, 0 s
    pbl_top_160: PASS  goals        3 of 3 items passed, 0 s
    pbl_top_160: PASS  record       21 of 21 items passed, 0 s
    pbl_top_160: SIGNOFF PASS pbl_top_160: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its figures equal those of the record runs, which the table below gives.

==============  =======================  ======================  ==============
Configuration   Setup, slow (ns)         Hold, fast (ns)         Power (mW)
==============  =======================  ======================  ==============
pbl_stream_160  +0.549 func, +19.925     +0.095 func, +0.095     44.2
                shift                    shift
pbl_top_160     +0.222 func, +0.551      +0.138 func, +0.138     212.7
                shift                    shift
==============  =======================  ======================  ==============

Both bench figures meet their goals at 6.25 ns: ``bench_symbol_cycles`` 626
(at most 640) and ``bench_latency_cycles`` 1,192 (at most 1,200). The
partition's synthesis has 31,259 cells (1.1's 31,043 at 7.142 ns) and places
36,344, the top synthesizes 15,678 and places 24,034. Static IR drop is
0.063% in the partition and 0.206% at the top, DRC finds no marker and LVS
is clean at both levels. The top's worst slew is 1.635 ns (at a
``u_stream2_slice`` input, against the 2.507 ns to which the library is
characterised) and its worst load 252 fF of 300 fF, at the slow corner. Coverage and mutants:

==============  ======  ========  =======  ========
Configuration   Lines   Branches  Mutants  Control
==============  ======  ========  =======  ========
pbl_stream_160  97.0%   92.8%     93.3%    85%
pbl_top_160     97.6%   94.3%     96.7%    80%
==============  ======  ========  =======  ========

The draws are 1.1's. The partition's survivors are 1.1's (2, 23, 90, 97,
99). The top's are 1.1's (28, 94, 110, 111) and 93, a stuck write enable of
one bit of one entry of lane 3's FIFO, which 1.1's ``lane_reset`` run
catches at 7.142 ns and no run of the bench catches at 6.25 ns.

Own checks
----------

``make signoff-checks-1.2`` passed every check, on the record runs and again
in the release run of 78437db (exit 0 after 9,676 s for the grade's layouts,
both sign-off runs and the own checks), with the same figures::

    FLAT TIMING PASS: func slow_1p08V_125C  (setup +0.222, hold +0.298)
    FLAT TIMING PASS: func fast_1p32V_m40C  (setup +1.177, hold +0.095)
    FLAT TIMING PASS: shift slow_1p08V_125C (setup +1.083, hold +0.298)
    core_clk func slow_1p08V_125C: insertion 3.953 ns, skew 0.333 ns over 28158 sinks
    core_clk func fast_1p32V_m40C: insertion 1.796 ns, skew 0.163 ns over 28158 sinks
    IDLE POWER PASS: 13.71%, bound 13.71% to 13.71%
    CLOCK GATE PASS datapath: closed in 28384 idle cycles, open in 65796 work cycles
    SCAN PASS: 4 chains
    SCAN PASS: 22 chains
    KNOWN PASS: every control output was 0 or 1 for 3296.4 ns after reset
    lane capture: every lane within its window and spread at slow
    lane capture: every lane within its window and spread at fast
    build/pbl_top_160/6_final.def: 154 TopMetal2 shapes, 154 wider than 5 um, 0 closer than 5 um over more than 50 um

The idle power and clock gate workloads ran at 6.25 ns (load 254.0 mW, idle
34.8 mW). The four-state check ran its locked bench, whose clock is fixed at
7.142 ns, on the grade's RTL. The constraints set no clock-path slew limit,
so there is no clock slew check of the project's own, and the sign-off
command's electrical check found every clock pin within the Liberty limit.

``make handoff-1.2`` in the release clone built the grade's 34 files in 66 s.
Its views read back within 0.1 ps of the top's sign-off in both modes at
both corners with sign-off's cell Liberty (working copy), and up to 88 ps
less setup with the kit's (release clone and working copy,
``make handoff-readback-1.2``).
