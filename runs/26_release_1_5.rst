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

The bench patches in ``eco/rel15/tb`` add four cases at the ports of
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

The cases lengthen the backpressure run from 84.6 to 165.7 us of simulated
time at 140 MHz, the channel run from 114.1 to 157.5 us and the drops run
from 157 to 285 us (at 160 MHz 80.9 to 158.6, 111.4 to 149.3 and 151 to
270 us).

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

The record runs were made in the working copy on 15 cores, beside the
release run of 1.4 and the bench runs of the cases: both partitions from
10:53, the tops from 13:09 (``make signoff-stream-15-140``,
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

The 160 MHz partition's run failed two checks, both on the time-out of a
model build, and passed the other 27::

    pbl_stream_15_160: SIGNOFF FAIL pbl_stream_15_160 (not signed off): 27 passed; failed: bench, coverage; not applicable: frozen, rebuilt, levels, faults, record
    bench:    make had not finished after 60 minutes (patience = 3 triples every time-out)
    coverage: make had not finished after 60 minutes (patience = 3 triples every time-out)

Its other figures: setup +0.544 ns, hold +0.087 ns, 44.6 mW, IR 0.055%,
mutants 90% and 85% with the same survivors, gate-level simulation 24 of 24.
The same bench had passed 15 of 15 runs in 3,356 s in a bench-only run of
the command. The four release 1.5 configurations now set ``patience = 6``.
The 160 MHz top's run could not pass its levels check after this, so it was
stopped at 15:00 to leave the machine to the 140 MHz top; its timing-only run
had given +0.132 ns setup and +0.146 ns hold. Its rows are not in
``runs/signoff.csv``, and ``signoff/pending`` lists the three misses.

The 140 MHz top's record run was stopped at 15:00, together with the 160 MHz
top's run, which had been started from the same shell and shared its process
group. By then 25 checks had passed, among them::

    pbl_top_15_140: PASS  bench        20 of 20 items passed, 5309 s
    pbl_top_15_140: PASS  coverage     3 of 3 items passed, 5654 s
    pbl_top_15_140: PASS  slack        39 of 39 items passed, 5687 s
    pbl_top_15_140: PASS  electrical   19 of 19 items passed, 5687 s
    pbl_top_15_140: PASS  power        7 of 7 items passed, 5876 s
    pbl_top_15_140: PASS  gatesim      24 of 24 items passed, 5957 s
    pbl_top_15_140: PASS  ir           2 of 2 items passed, 6008 s

DRC, LVS, mutants and the levels, goals and record checks did not finish, so
no report and no rows were written. The timing-only run of the same layout
had given +0.459 ns setup and +0.150 ns hold.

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

The own checks of the 160 MHz grade were not run, since its top has no
sign-off run.

Not run
-------

* The 160 MHz grade's sign-off: the partition's record run again with
  ``patience = 6``, then the top's, and ``make signoff-checks-1.5-160``.
* The release runs of both grades with the release bars, and their hand-off
  views (``make handoff-1.5-140``, ``make handoff-1.5-160``).
* A whole ``make signoff`` of both grades in a clean clone.
* A CI run of the new list.
