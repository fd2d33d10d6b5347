Release 1.3
===========

Release 1.3 is the 160 MHz grade laid out anew with the reorder read,
``REVISION``, spare cells and transition limits. Its two configurations,
``pbl_stream_13`` and ``pbl_top_13``, were run on the layouts that
``make rel13-flow`` builds from c9b4a4a (later commits change documents, CI
and the idle power check only). These runs were made on 15 cores:

* a record run of ``pbl_stream_13`` in a working copy
  (``make signoff-stream-13 SIGNOFF_FLAGS=--record``), which wrote its rows of
  ``runs/signoff.csv``
* a record run of ``pbl_top_13`` started eight minutes after the partition's
  and beside it and a CI run, which judged the top before the partition's run
  had passed, and a second record run of ``pbl_top_13`` after the partition's
  PASS, which wrote the top's rows of ``runs/signoff.csv``
* ``make signoff-checks-1.3`` and ``make handoff-readback-1.3`` on the first
  top run's netlists and parasitics, which are those of the same layout
* ``make signoff-layouts SIGNOFF_RELEASES="1.0 1.1 1.2"`` in a clean clone of
  c9b4a4a, and ``make signoff SIGNOFF_RELEASES="1.0 1.1 1.2"
  SIGNOFF_FLAGS=--release`` in a clean clone of d3d0d35
* the release run: in a clean clone of fae3ae7, ``make signoff
  SIGNOFF_RELEASES=1.3 SIGNOFF_FLAGS=--release``, then ``make handoff-1.3``
  and ``make handoff-readback-1.3``; and beside it, in a second clean clone of
  fae3ae7, ``make signoff-stream-13 SIGNOFF_FLAGS=--record`` and, once that
  had passed, ``make signoff-top-13 SIGNOFF_FLAGS=--record`` (see *Release
  run*)
* after it, ``make signoff SIGNOFF_RELEASES="1.0 1.1 1.2"
  SIGNOFF_FLAGS=--release`` in a clean clone of 1751a09 (see *Releases 1.0 to
  1.2 on the final flow*)

Releases 1.0 to 1.2
-------------------

The clean clone of d3d0d35 rebuilt the layouts of 1.0, 1.1 and 1.2, which
matched ``runs/release_layouts.sha1`` in all twelve files, and the constraints
that sign-off reads for them matched ``runs/release_constraints.sha1`` in all
twelve configurations and modes. Every configuration gave SIGNOFF PASS with
the release bars::

    pbl_stream: SIGNOFF PASS pbl_stream: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pbl_stream_hang: SIGNOFF PASS pbl_stream_hang: 30 passed; not applicable: lock, rebuilt, levels, faults
    pbl_stream_160: SIGNOFF PASS pbl_stream_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pbl_top: SIGNOFF PASS pbl_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pbl_top_160: SIGNOFF PASS pbl_top_160: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pbl_top_hang: SIGNOFF PASS pbl_top_hang: 31 passed; not applicable: lock, rebuilt, faults

and every own check of the three releases passed (idle power 13.47%, 13.57%
and 13.71%). Later flow changes are all behind 1.3's settings: the clean
clone of c9b4a4a rebuilt the same twelve files and the same twelve constraint
sets (24 sums OK).

Partition
---------

::

    pbl_stream_13: PASS  electrical   19 of 19 items passed
    pbl_stream_13: PASS  slack        42 of 42 items passed
    pbl_stream_13: PASS  mutants      2 of 2 items passed
    pbl_stream_13: PASS  drc          3 of 3 items passed
    pbl_stream_13: SIGNOFF PASS pbl_stream_13: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.352 ns (slow), hold +0.077 ns (fast), shift setup +19.792 ns;
31,288 cells in synthesis, 37,674 placed, utilization 55.7%; 43.2 mW; IR drop
0.060%; coverage 97.0% of lines and 92.8% of branches; mutants 90% and 85%.
The survivors are 1.1's (2, 20, 23, 90, 97, 99), none in the reorder read.

Top
---

The first top record run passed 27 checks and failed three::

    drc    run error klayout exited with -9: no output
    lvs    inside/pbl_stream error nothing shows that this macro is clean: ... sign that off first
    levels pbl_stream fail no run of its own has judged this GDS

The DRC deck was killed for memory beside the partition's run and CI. The
other two read the partition's run as it stood when the top's run started,
eight minutes after the partition's, so the top must start after the
partition's PASS. The 27 checks that ran gave setup +0.449 ns and hold
+0.115 ns in both modes, worst data slew 0.697 ns (a local ``a22oi_1`` input
in the blanked-sample merge), worst load 91.8 fF of 300 fF, clock slew 59 ps,
IR drop 0.165%, 15,782 cells in synthesis and 26,676 placed, coverage 97.6%
and 94.3%, mutants 96.7% and 85%. The top's survivors are 28, 94, 109 and
110, all in 1.0's logic; mutant 93 of 1.2 is caught by ``lane_reset``.

The second top record run, started after the partition's PASS with nothing
else running, passed every check in 3,796 s::

    PASS  lvs          10 of 10 items passed, 2457 s
    PASS  drc          3 of 3 items passed, 3466 s
    PASS  mutants      2 of 2 items passed, 3796 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pbl_top_13: 30 passed; not applicable: frozen, rebuilt, faults, record

Its timing figures equal the first run's; with the levels check passing,
power counts the partitions' runs: 210.2 mW at the typical corner.

Latency
-------

Both benches read ``bench_latency_cycles`` 1,025 and ``bench_symbol_cycles``
637 at 6.25 ns. The latency run's 24 scenarios (lane 0 at eight start phases,
12.5 ns and 100 ppm each way) read 1,023 to 1,025 cycles; the worst, 1,025,
comes at +100 ppm from phases 4.297 to 5.859 ns and at start-up. The sweep
of core periods with the same bench (``+test=latency +period_ns=P``):

=============  =======  =========  =============  =======
Period (ns)    1.2      1.3        Period (ns)    1.3
=============  =======  =========  =============  =======
7.142          1,104    1,077      6.24           1,026
6.9            1,125    1,098      6.2            1,031
6.6            1,154    1,127      6.15           1,036
6.4            1,174    1,015      6.1            1,042
6.3            1,185    1,020      6.0            1,054
6.25           1,192    1,025      5.9            1,066
=============  =======  =========  =============  =======

The budget's bound at 6.25 ns is 1,199 cycles (1,136 with the RTL's step).

Own checks
----------

On the partition's record run and the first top run (``make
signoff-checks-1.3``):

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
flat timing                 func: setup +0.352 ns slow, hold +0.077 ns fast; shift:
                            setup +0.544 ns slow, hold +0.077 ns fast
core_clk insertion, skew    3.544 ns slow, 1.692 ns fast; skew 0.332 and 0.251 ns
                            over 28,418 sinks
clock slew, limit 0.5 ns    worst 0.297 ns (partition, SRAM clock pin) and 0.279 ns
                            (top) at slow, 0 pins over in 12 sessions
clock gates, hang 40        pass
scan                        4 and 22 chains flushed
four-state                  pass
lane capture                every lane inside its window at both corners
TopMetal2 spacing           0 of 154 shapes closer than 5 um
REVISION                    0x0103 as wired, 32 tie cells, every bit read as a signal
spare cells                 partition 42 groups, 588 cells, 137.7 um; top 96 groups,
                            1,344 cells, 139.1 um
idle power                  14.89% of full load (limit 15%), bound 14.89% to 14.89%
==========================  ==========================================================

The idle power check first stopped with an error, not a figure: the spare
gates' outputs are open, and the check asked for the name of such a pin's
net. It now skips a pin without a net, and also a port on a net with unknown
time (scan chain 19 ends on a spare flop, which has no reset). With the
changed check, releases 1.0, 1.1 and 1.2 read 13.47%, 13.57% and 13.71%, as
before: ``make check-idle-power`` on their layouts in a working copy, which
match ``runs/release_layouts.sha1``, with sign-off's extraction from
``signoff run --only parasitics`` of each configuration. Idle power rose from 13.71% in release
1.2 to 14.89%, with 37.5 mW idle against 251.9 mW under load.

Idle power by group
-------------------

``make idle-power-groups`` (added after fae3ae7) weighs one window's SAIF by
level and group of cells, with the check's design, constraints and
annotation, taking unknown time as no toggles. It ran on the SAIF of 1.2's
idle power check from a working copy's ``make signoff-checks-1.2``, with 1.2's
sign-off extraction (``signoff run --only parasitics`` of both 1.2
configurations on layouts that match ``runs/release_layouts.sha1``), and on
the SAIF and extraction of 1.3's release run below. Its totals equal the
check's. Idle window, typical corner, mW (cells in brackets)::

    group          top 1.2        top 1.3         4 partitions 1.2   4 partitions 1.3
    spare flop     0              0.321 (96)      0                  0.571 (168)
    clock          10.185 (744)   10.973 (809)    6.318 (3,988)      7.387 (4,096)
    register       11.396         11.399          6.812              6.747
    logic          0.088          0.092           0.014              0.014
    total          21.669         22.784          13.144             14.719

Of the 2.69 mW rise, 0.89 mW is the spare flops' own clock pins and 1.86 mW
the clock cells: 65 more at the top and 27 more in each partition. The
report does not split the added clock cells by cause (the trunks, the
transition limits' repair, the branches to the spare flops). The spare flops
sit on their domain's root, ahead of the clock gates, so they and their
branches toggle in the idle window. Under load the partitions' clock cells
took 55.1 mW against 62.0 mW in 1.2, so full load fell to 251.9 mW from
254.0 mW, and the ratio rose by 1.18 points. A spare flop behind a clock gate
held closed, or fewer spare flops where the cells are sparse, would take back
most of the 0.89 mW; neither was tried. The same report on a SAIF of another
netlist stops (30,211 drivers missing), as it must.

Read-back of the hand-off views against the first top run, with sign-off's
cell Liberty, is within 0.1 ps in both modes at both corners; with the kit's
Liberty it reads up to 57 ps less setup.

Reorder-read mutant at 53
-------------------------

The record of the latency trace lists four hand-made mutants of the reorder
read that only slow the design down and pass the full bench; the patched unit
testbench had been tried on three. The fourth, the read-back point at 53
(``tests/cases/read_back_late_bad.patch`` with 53 for 51, applied to a copy of
1.3's sources in a working copy), fails it too::

    tb_pbl_recon.sv:400: Assertion failed in tb_pbl_recon.fail: window 1 frame 1
    read at 153, ready at 149 with the engine free from 76

It is not kept as a case: ``make rel13-read-back-cases`` keeps the one at 51.

Release run
-----------

fae3ae7 differs from c9b4a4a in documents, CI, the record and the idle power
check only. Two clean clones of it, on 15 cores with nothing else but the
work below running:

``make signoff SIGNOFF_RELEASES=1.3 SIGNOFF_FLAGS=--release`` built both
levels from ``rtl/``, ``tb/`` and the patches. The final DEF and netlists of
both levels equal those of the record runs' layouts byte for byte (the GDS
differs only in its date stamp). The partition's run, then the top's, gave
SIGNOFF PASS with the release bars, and every own check of 1.3 passed;
``make`` exited 0 after 105 minutes::

    pbl_stream_13: SIGNOFF PASS pbl_stream_13: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pbl_top_13: PASS  drc          3 of 3 items passed, 2660 s
    pbl_top_13: PASS  mutants      2 of 2 items passed, 2951 s
    pbl_top_13: PASS  levels       1 of 1 items passed, 0 s
    pbl_top_13: PASS  record       21 of 21 items passed, 0 s
    pbl_top_13: SIGNOFF PASS pbl_top_13: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's workspace. The
figures equal the record's: partition setup +0.352 ns, hold +0.077 ns,
43.2 mW, latency 1,025 and symbol 637 cycles; top setup +0.449 ns, hold
+0.115 ns, 210.2 mW, 14.375 ns of bounded delay. The own checks::

    FLAT TIMING PASS: func and shift at slow, typ and fast
      (func setup +0.352 ns slow, hold +0.077 ns fast; shift setup +0.544 ns)
    core_clk insertion 3.544 ns slow, 1.692 ns fast; skew 0.332 and 0.251 ns over 28,418 sinks
    IDLE POWER PASS: 14.89%, bound 14.89% to 14.89%
    CLOCK GATE PASS datapath, recon, fft (hang 40)
    SCAN PASS: 4 chains; SCAN PASS: 22 chains
    KNOWN PASS: every control output was 0 or 1 for 3296.4 ns after reset
    clock slew: worst 0.297 ns (partition) and 0.279 ns (top), 0 over 0.5 ns in 12 sessions
    lane capture: spread 0.099 to 0.106 ns slow, 0.042 to 0.044 ns fast
    TopMetal2: 0 of 154 shapes closer than 5 um
    REVISION PASS: 16 bits, 32 tie cells, each bit read back as a signal
    SPARE CELLS PASS: both levels (42 and 96 groups, 137.7 and 139.1 um)

``make handoff-1.3`` then built the 34 files of ``build/handoff_1.3/``; each
equals the working copy's, the SPEF and GDS but for their date stamps.
``make handoff-readback-1.3`` against the release run's top: within 0.1 ps
in both modes at both corners with sign-off's cell Liberty
(``READBACK_CELL_LIBS`` set to the flow platform's), and with the kit's
Liberty up to 56.6 ps less setup and 24.3 ps less hold, still positive.

In the same clone, the idle power check's bad case
(``check-idle-power-case`` with 1.3's settings) failed on the ratio and its
bound (100.99%), as it must, after the check's change.

The record runs in the second clone gave SIGNOFF PASS at both levels
(28 and 29 checks, ``record`` not applicable in a record run) and wrote rows
equal to the committed ``runs/signoff.csv``: the clone's file was unchanged.

Releases 1.0 to 1.2 on the final flow
-------------------------------------

A clean clone of 1751a09 (the flow and constraints of c9b4a4a, the idle power
check of 4bda2bf) ran ``make signoff SIGNOFF_RELEASES="1.0 1.1 1.2"
SIGNOFF_FLAGS=--release``. The twelve layout files matched
``runs/release_layouts.sha1`` and the twelve constraint sets
``runs/release_constraints.sha1``; every configuration gave SIGNOFF PASS with
the release bars, and every own check passed (idle power 13.47%, 13.57% and
13.71%); ``make`` exited 0 after 96 minutes::

    pbl_stream: SIGNOFF PASS pbl_stream: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pbl_stream_hang: SIGNOFF PASS pbl_stream_hang: 30 passed; not applicable: lock, rebuilt, levels, faults
    pbl_stream_160: SIGNOFF PASS pbl_stream_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pbl_top: SIGNOFF PASS pbl_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pbl_top_hang: SIGNOFF PASS pbl_top_hang: 31 passed; not applicable: lock, rebuilt, faults
    pbl_top_160: SIGNOFF PASS pbl_top_160: 30 passed; not applicable: lock, frozen, rebuilt, faults

Not run
-------

* ``make signoff`` of all eight configurations in one run was not made:
  1.0 to 1.2 were signed off in the clean clone of 1751a09 above and 1.3 in
  the clean clone of fae3ae7; 1751a09 differs from fae3ae7 in documents and
  the idle power report only.
* The first own checks ran on the first top run's netlists and parasitics,
  which belong to the same layout as the second run; the release run's own
  checks ran on its own runs.
