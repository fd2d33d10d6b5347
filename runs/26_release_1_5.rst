Release 1.5
===========

Release 1.5 mends three faults that every earlier release has: a second
owed TLAST of the blanked stream was dropped, and a lost last sample lost its
TLAST; a position whose receive window had ended never turned stale, so a
position on a set that never arrives stopped its stream until ``rst_n``; and a
malformed channel set that arrived while a window was in flight left
``CTL_ERRORS`` unchanged. The mends go into both grades, the 140 MHz grade
from release 1.1's sources and the 160 MHz grade from release 1.4's, and each
grade is laid out anew (*Palawan-PBL specification*, Release 1.5). This
record covers the mends, the bench cases, the layouts and the sign-off.

Mends
-----

The RTL patches in ``eco/rel15/rtl`` apply to both grades' copies, since
``pbl_blank`` is the same in both and the changed parts of ``pbl_ctl`` are
too:

* ``10_blank_owed_last.patch``: the single owed TLAST (``owed_last``,
  ``owed_last_at``) becomes a ring of 256 bits, one per owed filler, with a
  read place (``owed_head``) and a write place ``owed_head + owed``. A sample
  lost at 255 owed fillers that carries TLAST sets the bit of the newest owed
  filler. The ring has no reset, since each bit is written before it is read.
* ``20_ctl_stale.patch``: an entry whose window has ended turns stale when the
  sample memory writes the address 99 past its own, which is sample ``p+99``
  counted across windows. In its own window the ``n_written`` compare stays,
  so positions stale on arrival are still dropped.
* ``30_ctl_set_errors.patch``: every header clears the word count, a header
  counts as an error in any state but idle, and the skip state checks each
  word's TLAST against the 64th word.

Bench cases
-----------

The bench patches in ``eco/rel15/tb`` add five cases at the ports of
``pbl_top``, in existing runs, so the sign-off command runs each at both
levels, on RTL and on both netlists:

=====  ============  ===========================================================================
Case   Run           What is checked
=====  ============  ===========================================================================
A      backpressure  a window of 400 samples, the blanked output held for 230 to 242 samples from
                     sample 155, then a window of 3 to 6 samples 10 lane cycles later: both packets
                     end with TLAST on a filler, each with its own length and fillers
B      backpressure  a window of 584 samples held for 394 to 444 sample periods from sample 200
                     (255 fillers owed, 127 samples lost): the packet ends on its last filler
                     before the next window 3,000 cycles later, ``LOST`` is set and
                     ``BLANK_DROPPED`` counts 382
C      drops         set 21 loaded, positions 32 to 352 and 432 on set 21 and 416 on set 9, then
                     three windows of 504 samples 25 samples apart: 416 is dropped, not before
                     sample p+99 has left the lane, ``WIN_DROPPED`` counts it and every other
                     position is served
D      channel       with a window in flight, a header and 10 words, a header inside a set, and
                     a header and 67 words: ``CTL_ERRORS`` rises after each, ``SET_DROPPED`` by
                     exactly 1, 2 and 1, and ``LOADED_SET`` stays valid
E      backpressure  windows of 416 samples on all four streams, the blanked output held from
                     sample 80 past their ends (255 fillers owed, 80 to 82 samples lost on each):
                     ``LOST`` is set, then cleared and read clear 200 cycles later with no sample
                     coming; every packet ends on its newest filler and ``LOST`` stays clear
=====  ============  ===========================================================================

The drops run's two cases of positions that wait across windows relied on
the old stale rule. ``wait_across_windows`` now runs twice: with a next
window of 16 samples the seven waiting positions are served when their set
arrives, and with a next window of 96 samples they turn stale and are
dropped. ``stale_behind_waiting`` keeps its seven positions stale on arrival,
now in the head's own window, and loads the set before the head's sample
``p+99``. The scoreboard now takes a whole spectrum packet that arrives where
a drop was expected as one fault, where it took each of its 64 beats as a new
position.

Each case was seen to fail with its own mend left out, in both grades, in
the simulator (copies of the sources built with the other two patches)::

    without 10: BENCH FAIL backpressure: stream 0: no TLAST on the packet of a window of 6 samples sent behind owed fillers after 6 beats
    without 10: BENCH FAIL backpressure: stream 0: no TLAST on the packet of a window whose last sample was lost after 457 beats
    without 20: BENCH FAIL drops: stream 0 tag 47: p 416, whose set never arrived, not dropped by the end of the next window
    without 20: BENCH FAIL drops: stream 0 tag 26 p 112: expected a drop beat, got Z=(-401,-1091) ... drop=0
    without 30: BENCH FAIL channel: CTL_ERRORS[0] reads 1 after a set of ten words sent while a window was in flight, expected at least 2
    without 30: BENCH FAIL channel: CTL_ERRORS[0] reads 1 after a header inside a set sent while a window was in flight, expected at least 2
    without 30: BENCH FAIL channel: CTL_ERRORS[0] reads 1 after a set of 67 words sent while a window was in flight, expected at least 2

Each copy without one mend passes the cases of the other two. With all three
mends every bench run passes in both grades, in the simulator and in the
sign-off command's bench check (``signoff run ... --only lock,design,bench``:
15 of 15 items at each grade's partition). The first such run at 140 MHz
failed the drops run in Verilator alone: pushes into a queue member through
an array of class handles indexed in a loop landed in the wrong elements, a
fault of Verilator 5.046 reproduced in a small test. Case C now builds each
burst in a function of its own.

The cases lengthen the backpressure run from 84.6 to 201.8 us of simulated
time at 140 MHz (165.7 us before case E), the channel run from 114.1 to
157.5 us and the drops run from 157 to 285 us (at 160 MHz 80.9 to 192.7,
111.4 to 149.3 and 151 to 270 us).

Case E answers the top's mutant 95 of the second record runs, ``replace``
inverted in the loss term ``lose`` of ``u_stream3``'s blanker, which the
other cases leave alive because they hold only stream 0 long enough to owe
255 fillers. It was seen to fail in both grades with the mutant in
``u_stream3`` alone (a mutated copy of the blanker instantiated in that
stream only), and to pass without it (the 140 MHz run)::

    BENCH FAIL backpressure: stream 3: LOST set again while 255 fillers were owed and no sample came (at 157021.4 ns)
    BENCH FAIL backpressure: stream 3: LOST set after the owed fillers were paid back (at 165177.6 ns)

With the mutant in every stream the same two messages come for each of the
four. The second message follows from the first, since ``LOST`` is sticky.
Under the mutant a sample that arrives while 255 fillers are owed is
dropped without setting ``LOST`` in that cycle, and the TLAST ring's extra
write after a window's end lands on the newest filler, which already holds
that TLAST. The case pins neither, and only the cleared ``LOST`` shows the
mutant.

Layouts
-------

``make rel15-flow`` builds both levels of both grades with the released
stages, the 140 MHz grade with release 1.0's settings and the 160 MHz grade
with release 1.3's. The ring adds 256 flops to each partition, so the
partition's starting utilization is 54.1% in the frozen outline, and the
floorplan check holds release 1.5 to 54%.

===================  ================  ================  ================  ================
Figure (flow)        1.5, 140 MHz      1.1 / 1.0         1.5, 160 MHz      1.3
===================  ================  ================  ================  ================
partition cells      33,067            31,043            33,189            31,288
in synthesis
partition placed     38,605, 6,485     36,209            39,745, 6,528     37,674, 6,272
cells, flops                                             flops             flops
partition setup      +0.739 / +0.073   n/a               +0.361 / +0.086   n/a
/ hold, flow (ns)
top setup / hold,    +0.196 / +0.142   n/a               -0.013 / +0.138   +0.217 / +0.074
flow (ns)
===================  ================  ================  ================  ================

At the 160 MHz top the flow's own timing after routing read -0.013 ns on the
input ports ``s_axis_tdata`` into ``u_ctl_split/u_port_slice``, whose paths
carry two hold delay cells each, after the repair on extracted wires had
taken 314 hold buffers. The sign-off command's timing of the same layout,
with its port budgets and the partition's views, gave +0.132 ns setup and
+0.146 ns hold (``--only slack,clocks,electrical``), so the layout was kept.
The 140 MHz top gave +0.459 ns and +0.150 ns in the same check.

Sign-off
--------

First record runs. They were made in the working copy on 15 cores, beside
the release run of 1.4 and the bench runs of the cases: both partitions
from 10:53, the tops from 13:09 (``make signoff-stream-15-140``,
``signoff-stream-15-160``, ``signoff-top-15-140`` and ``signoff-top-15-160``
with ``SIGNOFF_FLAGS=--record``). The 140 MHz partition gave SIGNOFF PASS::

    pbl_stream_15_140: PASS  slack        42 of 42 items passed, 4932 s
    pbl_stream_15_140: PASS  bench        15 of 15 items passed, 6062 s
    pbl_stream_15_140: PASS  drc          3 of 3 items passed, 6303 s
    pbl_stream_15_140: PASS  gatesim      24 of 24 items passed, 6620 s
    pbl_stream_15_140: PASS  mutants      2 of 2 items passed, 7140 s
    pbl_stream_15_140: SIGNOFF PASS pbl_stream_15_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.844 ns at slow, hold +0.079 ns at fast, 42.0 mW, IR 0.046%,
coverage 97.0% of lines and 92.9% of branches, mutants 90% and 85%. The
survivors are 1.3's (drain credits, the stage clamp, ``entry_ended`` never
reset, ``step_start`` in ``present_base``, the equalizer's ``busy`` and
``read_pending`` stuck at 1), answered as in the earlier releases, and none
lies in the mended logic.

The 160 MHz partition's first run failed bench and coverage on the time-out
of their model builds (60 minutes, ``patience = 3``) beside four other
sign-off runs, and passed the other 27 checks (setup +0.544 ns, hold
+0.087 ns, 44.6 mW, IR 0.055%, mutants 90% and 85%). The four release 1.5
configurations now set ``patience = 6``. Both tops' first runs were stopped
at 15:00, having shared a process group; the 140 MHz top had passed 25
checks by then.

Second record runs. They were made in the same build at the same layouts on
a machine otherwise quiet but for a local CI run (17:10 to 18:06):
``pbl_top_15_140`` from 16:34, ``pbl_stream_15_160`` from 16:34. The 140 MHz
top's run passed every check and failed only on ``signoff/pending``, whose
rows still named its DRC, LVS, mutants and levels as unfinished::

    pbl_top_15_140: FAIL  lvs          10 of 11 items passed, 2087 s
    lvs: nothing fails under the pending row pbl_top_15_140:lvs: remove the row

The partition's run was stopped at 18:38 for the same reason: its bench and
coverage rows would have failed it in the same way. The rows were taken out
and both runs started again at 18:40, with ``pbl_top_15_160`` from 19:06,
once the partition's run had gone 26 minutes.

The 140 MHz top gave SIGNOFF PASS::

    pbl_top_15_140: PASS  lvs          10 of 10 items passed, 3847 s
    pbl_top_15_140: PASS  bench        20 of 20 items passed, 6043 s
    pbl_top_15_140: PASS  mutants      2 of 2 items passed, 6343 s
    pbl_top_15_140: PASS  drc          3 of 3 items passed, 7407 s
    pbl_top_15_140: PASS  levels       1 of 1 items passed, 0 s
    pbl_top_15_140: SIGNOFF PASS pbl_top_15_140: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.459 ns at slow and hold +0.150 ns at fast in both modes
(shift setup +0.529 ns), 202.3 mW, IR 0.247% of VDD, coverage 97.6% of
lines and 94.3% of branches, mutants 96.7% and 80% (survivors 28, 94, 95,
111 and 112 of the drawn set, in the same places as 1.4's top survivors),
DRC 0 markers over 862 rules, LVS clean with the partition black-boxed on
its own run's PASS. Its rows replace those of the first run in
``runs/signoff.csv``.

The 160 MHz partition gave SIGNOFF PASS, with bench and coverage built
within ``patience = 6``::

    pbl_stream_15_160: PASS  lvs          11 of 11 items passed, 3408 s
    pbl_stream_15_160: PASS  slack        42 of 42 items passed, 7500 s
    pbl_stream_15_160: PASS  bench        15 of 15 items passed, 7825 s
    pbl_stream_15_160: PASS  coverage     3 of 3 items passed, 7954 s
    pbl_stream_15_160: PASS  drc          3 of 3 items passed, 10085 s
    pbl_stream_15_160: PASS  mutants      2 of 2 items passed, 11094 s
    pbl_stream_15_160: PASS  gatesim      24 of 24 items passed, 11422 s
    pbl_stream_15_160: SIGNOFF PASS pbl_stream_15_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.544 ns at slow, hold +0.087 ns at fast, shift setup
+20.054 ns, 44.6 mW, IR 0.055%, coverage 97.0% of lines and 93.0% of
branches, mutants 90% and 85% with the 140 MHz grade's survivors (1, 20, 23,
90, 97, 99), latency 1,025 cycles and a symbol of 637, utilization 57.7%.

The 160 MHz top's second record run had not ended at 22:21, after 195
minutes, when it was stopped: it was still building the model of its power
workload on the routed netlist and running DRC's extra rules. The command
reports only at a
run's end, so none of its checks has a report. Its timing-only run of the
same layout had given +0.132 ns setup and +0.146 ns hold, and its design check passes in
CI.

Third record runs. The partitions' GDS had been streamed again with new
time stamps when a fresh clone rebuilt the last stages, so the 160 MHz
partition's checksum no longer matched its second run, which the top's
``levels`` check compares. The GDS now streams with zero time stamps, and
case E joined the bench. ``pbl_stream_15_160`` ran again from 23:29 and
``pbl_top_15_160`` from 00:10, at 8758356, with ``signoff/pending`` empty,
on the same layouts. A third run of ``pbl_stream_15_140`` was stopped after
25 minutes to leave the machine to the 160 MHz grade.

The partition gave SIGNOFF PASS with the second run's figures (setup
+0.544 ns, hold +0.087 ns, shift setup +20.054 ns, 44.6 mW, IR 0.055%,
coverage 97.0% and 93.0%, mutants 90% and 85%, the same survivors)::

    pbl_stream_15_160: PASS  lvs          11 of 11 items passed, 6479 s
    pbl_stream_15_160: PASS  bench        15 of 15 items passed, 9833 s
    pbl_stream_15_160: PASS  gatesim      24 of 24 items passed, 10322 s
    pbl_stream_15_160: PASS  drc          3 of 3 items passed, 10607 s
    pbl_stream_15_160: PASS  mutants      2 of 2 items passed, 10717 s
    pbl_stream_15_160: SIGNOFF PASS pbl_stream_15_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's run was stopped at 05:16, after 306 minutes, while DRC's
extra rule deck ``extra3`` was still running in a single process, past 75
minutes where the 140 MHz top's took 23. Its deck ``extra0`` had taken 201
minutes (116 on the 140 MHz top, whose checked GDS is 90 MB against 145 MB
here). By then 23 checks had been printed as passed, among them bench (20
of 20, 9,252 s), coverage (12,100 s), macros and power (15,873 s); LVS,
gate-level simulation, mutants, DRC, IR and ``levels`` had not been
reported, since the command prints through the make rule's pipe only in
blocks and writes its report at the end. None of the run is recorded.
``make signoff-checks-1.5-160`` on the third runs' netlists and parasitics
passed again with the same figures as below, and ``signoff/pending``
listed the top until its next run.

Fourth record run. ``pbl_top_15_160`` ran again at cb423e6 (the third run's
sources, ``signoff/pending`` empty) from 06:06, with ``-j 13``, beside a run
of ``pbl_stream_15_140`` on four cores. The partition's GDS was streamed
again by make, gave the checksum of its PASS run (``e816568b...``) and
passed ``levels``. The run gave SIGNOFF PASS in 6,951 s; DRC's six extra
rule decks ran side by side and reported at 6,208 s::

    pbl_top_15_160: PASS  bench        20 of 20 items passed, 3728 s
    pbl_top_15_160: PASS  coverage     3 of 3 items passed, 4058 s
    pbl_top_15_160: PASS  lvs          10 of 10 items passed, 4262 s
    pbl_top_15_160: PASS  gatesim      24 of 24 items passed, 4282 s
    pbl_top_15_160: PASS  drc          3 of 3 items passed, 6208 s
    pbl_top_15_160: PASS  power        7 of 7 items passed, 6255 s
    pbl_top_15_160: PASS  ir           2 of 2 items passed, 6331 s
    pbl_top_15_160: PASS  mutants      2 of 2 items passed, 6951 s
    pbl_top_15_160: PASS  levels       1 of 1 items passed, 0 s
    pbl_top_15_160: SIGNOFF PASS pbl_top_15_160: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.132 ns at slow and hold +0.146 ns at fast in the functional
mode (shift setup +0.607 ns), 215.4 mW with each partition at its own run's
44.6 mW, IR 0.184% of VSS and 0.146% of VDD, coverage 97.6% of lines and
94.4% of branches, mutants 96.7% and 85% (mutant 95 caught by the
backpressure run; survivors 28, 94, 110 and 111), DRC 0 markers over 862
rules, LVS clean with the partition black-boxed on its PASS run, 15,729
cells in synthesis and 27,661 placed at the top, 142,792 over both levels.
Its 19 figures are the first rows of ``pbl_top_15_160`` in
``runs/signoff.csv``.

The 140 MHz grade's bench and mutants were run with case E at 8758356
(``signoff run ... --only lock,design,bench,mutants``, each level with its
own output folder, as CI runs them). Both passed, and the top's draw now
catches mutant 95 (control mutants 85%, from 80%)::

    PASS  bench        20 of 20 items passed, 1618 s
    PASS  mutants      2 of 2 items passed, 3852 s
    95,control,caught,test=backpressure,"...pbl_blank.sv:176: u_stream3.u_blank.replace inverted in 'replace && owed == 8'd255' ..."

Own checks
----------

``make signoff-checks-1.5-140`` on the partition's record run and the
stopped top run's netlist and parasitics first failed the idle power check::

    idle standard-cell power is 14.00% of full load, limit 15%
    idle ratio bound: not computed, 3164 unknown pins have no known toggle rate under load
    IDLE POWER FAIL: the idle ratio bound cannot be computed

The owed-TLAST rings have no reset and the workload owes no filler, so their
bits and the logic they feed stay unknown on the netlists. As for the
position queues, the bench now writes every place of the rings before the
workload when the check asks for it (``+fill_owed_rings``, bench patch
``40_fill_owed_rings.patch``): the blanked output is held for 290 samples of
a window of 300 on all four streams, so that each owes 255 fillers, and the
samples that come while they are paid back take the last place. The check
then passed with every other own check (exit 0)::

    FLAT TIMING PASS: func and shift at slow, typ and fast
      (func setup +0.565 ns slow, hold +0.079 ns fast; shift setup +2.004 ns)
    core_clk insertion 3.732 ns slow, 1.660 ns fast; skew 0.371 and 0.167 ns over 29,178 sinks
    IDLE POWER PASS: 13.96%, bound 13.96% to 13.96%
    CLOCK GATE PASS datapath, recon, fft (hang 40)
    SCAN PASS: 4 chains (1,621 and 1,622 flops); SCAN PASS: 22 chains
    KNOWN PASS: every control output was 0 or 1 for 3296.4 ns after reset
    lane capture: every lane within its window and spread at slow and at fast
    TopMetal2: 154 shapes, 0 closer than 5 um

``make signoff-checks-1.5-160`` ran on the partition's and the top's second
record runs, once both had written their netlists and parasitics (19:37),
and passed every own check of the grade (exit 0)::

    FLAT TIMING PASS: func and shift at slow, typ and fast
      (func setup +0.090 ns slow, hold +0.087 ns fast; shift setup +0.547 ns slow)
    core_clk insertion 3.401 ns slow, 1.583 ns fast; skew 0.388 and 0.214 ns over 29,439 sinks
    IDLE POWER PASS: 14.58%, bound 14.58% to 14.58%
    CLOCK GATE PASS datapath, recon, fft (hang 40)
    SCAN PASS: 4 chains (1,632 flops each); SCAN PASS: 22 chains
    KNOWN PASS: every control output was 0 or 1 for 3296.4 ns after reset
    clock slew: worst 0.288 ns in the partition, 0.207 ns at the top, limit 0.5 ns
    lane capture: every lane within its window and spread at slow and at fast
    TopMetal2: 154 shapes, 0 closer than 5 um
    REVISION PASS: 16 bits, 32 tie cells, each bit read back as a signal (0x0104)
    SPARE CELLS PASS: partition 42 groups, 137.7 um; top 96 groups, 139.1 um

It ran again on the partition's third and the top's fourth record runs,
from 08:21 to 08:36, and passed with the same figures (exit 0).

The worst flat setup path, +0.090 ns, runs from input ``s_axis_tdata[42]``
through two hold delay cells into ``u_ctl_split/u_port_slice``, the path
that the flow's own timing read at -0.013 ns (Layouts); the sign-off run
times it with its port budgets.

CI
--

CI's run of cc865d1 failed after 4,420 s: it ran six benches side by side,
and the pending rows ``pbl_top_15_140:mutants`` and
``pbl_stream_15_160:bench`` failed the checks that passed under them. CI now
runs the lock and design checks alone on the 160 MHz grade (893e350). A
local run of ``.ci/run`` in a clean clone of 893e350, with an empty HOME, at
a lower priority beside the second record runs, ended with exit 2 after
3,350 s, on one item only::

    FAIL  mutants      2 of 3 items passed, 3347 s
            fail pending/*: nothing fails under the pending row pbl_top_15_140:mutants: remove the row

Every other item of the list passed. The row left ``signoff/pending`` with
the 140 MHz top's record run, and CI's runs of f41b4cd and b5218f1 passed in 2,274 s and 2,393 s.

Hand-off
--------

``make handoff-readback-1.5-140`` built the 34 files of
``build/handoff_1.5_140/`` from the 140 MHz layouts and read back the top's
slack against the top's second record run. With sign-off's cell Liberty
(``READBACK_CELL_LIBS`` set to the flow platform's) every figure is within
0.3 ps of the run's. With the kit's Liberty the slow functional setup is
161 ps lower and the others up to 18 ps lower, all positive::

    mode  corner check sign-off read-back difference (ns)
    READBACK func  slow setup +0.4589 +0.4587 -0.0003    (sign-off's Liberty)
    READBACK func  slow setup +0.4589 +0.2977 -0.1612    (the kit's Liberty)
    READBACK func  fast hold  +0.1504 +0.1415 -0.0089    (the kit's Liberty)
    READBACK shift slow hold  +0.4540 +0.4356 -0.0184    (the kit's Liberty)

``make handoff-readback-1.5-160`` built the 34 files of
``build/handoff_1.5_160/`` and read them back against the top's fourth
record run. With sign-off's cell Liberty every figure is within 0.05 ps of
the run's; with the kit's Liberty the slow functional setup is 71 ps lower
and the others up to 25 ps lower, all positive::

    mode  corner check sign-off read-back difference (ns)
    READBACK func  slow setup +0.1319 +0.1319 -0.0000    (sign-off's Liberty)
    READBACK func  fast hold  +0.1461 +0.1461 +0.0000    (sign-off's Liberty)
    READBACK func  slow setup +0.1319 +0.0607 -0.0712    (the kit's Liberty)
    READBACK shift slow setup +0.6069 +0.5823 -0.0247    (the kit's Liberty)
    READBACK func  slow hold  +0.4279 +0.4119 -0.0160    (the kit's Liberty)
    READBACK func  fast hold  +0.1461 +0.1375 -0.0086    (the kit's Liberty)

The GDS now streams with zero time stamps, so the same DEF always gives the
same bytes, and a rebuilt layout keeps the checksum that its partition's
sign-off run recorded and that the top's ``levels`` check compares. Two
builds of the 160 MHz layouts gave the same checksums.

Not run
-------

* The release runs of both grades with the release bars in a clean clone
  (``make signoff SIGNOFF_FLAGS=--release``).
* The 140 MHz grade's full sign-off with case E and the zero time stamp
  GDS; its record runs stand from 893e350.
* A local CI run of the last commit; the bench and mutants of the 140 MHz
  grade that CI runs were run on their own, as above.
