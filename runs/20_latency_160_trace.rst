Frame grants at 160 MHz and the read-back reserve
=================================================

The engine of each partition takes one frame of 64 cycles at a time, and the
scheduler gives it to the oldest window whose next frame is ready. A frame is
ready when its window has started (frame 0) or when the slot that the previous
frame wrote can be read. In release 1.1 that is the cycle of the previous
frame's last write, so a step of the chain is 153 cycles from one frame's
issue to the next: 90 cycles from the issue to the first slot write and 63
more to the last. The latency run at 6.25 ns read 1,192 cycles
(*Latency at 160 MHz*), 92 above an isolated window, where the scheduler's
rule allows one frame of wait for a collision. We traced the frame grants to
name every cycle of that wait before taking the reserve.

Trace
-----

A trace module is bound into the reconstruction unit of release 1.3's
testbench sources and prints, under ``+trace_grants``, every window start,
the cycle each slot's next frame becomes ready, every issue with its wait and
the frame on the engine at that time, the first and last slot write of each
frame, slot release and each window's first output beat. It reads the
scheduler's internal signals, so it is not in the sign-off bench (whose runs
also take the netlists), and ``make rel13-grant-trace`` runs the latency run
at 6.25 ns with it in the simulator. Cycles count ``core_clk`` periods from
the bench's first edge. On release 1.1's RTL the back-to-back burst gives
(instance path shortened)::

    GRANT 1365 issue slot 0 frame 4 ready_at 1365 wait 0 behind idle
    GRANT 1392 start slot 1 tag 1 head_wait 325 sample_wait 0 slots_used 1
    GRANT 1393 wait slot 1 behind slot 0 frame 4
    GRANT 1429 issue slot 1 frame 0 ready_at 1393 wait 36 behind slot 0 frame 4
    GRANT 1518 issue slot 0 frame 5 ready_at 1518 wait 0 behind idle
    GRANT 1582 issue slot 1 frame 1 ready_at 1582 wait 0 behind slot 0 frame 5
    GRANT 1671 issue slot 0 frame 6 ready_at 1671 wait 0 behind idle
    GRANT 1735 issue slot 1 frame 2 ready_at 1735 wait 0 behind slot 0 frame 6
    GRANT 1763 first_beat tag 0
    GRANT 1888 issue slot 1 frame 3 ready_at 1888 wait 0 behind idle
    GRANT 2032 start slot 2 tag 2 head_wait 324 sample_wait 0 slots_used 1
    GRANT 2033 issue slot 2 frame 0 ready_at 2033 wait 0 behind idle
    GRANT 2041 wait slot 1 behind slot 2 frame 0
    GRANT 2097 issue slot 1 frame 4 ready_at 2041 wait 56 behind slot 2 frame 0
    GRANT 2403 issue slot 1 frame 6 ready_at 2403 wait 0 behind slot 2 frame 2
    GRANT 2495 first_beat tag 1

Window 0 runs from its start at 752 to its first beat at 1763 (1,011
cycles) and window 1 from 1392 to 2495 (1,103). The 92 cycles are two waits:

- 36 cycles behind the older window. Window 1 starts 640 cycles after
  window 0, which is 28 cycles after window 0's frame 4 was issued
  (640 - 4 x 153), so its frame 0 waits out the remaining 36 cycles of that
  frame's reads. After that wait window 1 trails window 0 by exactly one
  frame, and its frames 1 and 2 become ready in the cycle that window 0's
  frames 5 and 6 end their reads, so they do not wait.
- 56 cycles behind the younger window. Window 2 starts at 2032, and its
  frame 0 is issued to the idle engine at 2033, 8 cycles before window 1's
  frame 4 is ready. The engine does not preempt a frame, so the older window
  waits the remaining 56 cycles of it.

No other cycle waits. Every window starts in the cycle its samples are in
the sample memory (``sample_wait 0``), no frame waits for a slot, and the
first beat leaves 2 cycles after the first final write in every window.
Window 2 then finds the engine free, which gives the alternating pattern of
*Latency at 160 MHz*. The rule's bound of one frame holds for each
collision, but a window can meet two, one with each neighbour.

Fix
---

Release 1.3 takes the specification's reserve (patch
``rel13/rtl/20_reorder_read.patch``). Position ``k`` of a frame is written to
slot word ``bitrev6(k)``, and ``bitrev6(a) - a`` is at most 49 (word 7), so
a natural-order read that starts in the cycle after position 49 is written
finds every word written at least one cycle before. The equalizer flags
that write (``frame_readable``), and the scheduler clears the slot's pending
frame on it instead of on the last write. The last write still ends the
window's chain. A frame's reads still end 26 cycles before its own first
result is written, and the engine stays busy 448 cycles in 640. Two assertions in
the unit check that the engine input never reads a slot word in the cycle it
is written, and that a frame's results are written on consecutive cycles,
which the read-back point relies on.

A step is now 139 cycles, 14 fewer. With the fix the same burst gives::

    GRANT 1309 issue slot 0 frame 4 ready_at 1309 wait 0 behind idle
    GRANT 1392 start slot 1 tag 1 head_wait 325 sample_wait 0 slots_used 1
    GRANT 1393 issue slot 1 frame 0 ready_at 1393 wait 0 behind idle
    GRANT 1448 wait slot 0 behind slot 1 frame 0
    GRANT 1457 issue slot 0 frame 5 ready_at 1448 wait 9 behind slot 1 frame 0
    GRANT 1596 issue slot 0 frame 6 ready_at 1596 wait 0 behind slot 1 frame 1
    GRANT 1688 first_beat tag 0

Window 1's frame 0 now meets an idle engine, because window 0's frame 4 ended
its reads at 1373. Window 0 instead waits 9 cycles behind it: its frame 5 is
ready 55 cycles after window 1's frame 0 was issued (5 x 139 - 640). This is
the second kind of wait above, shortened from 56 to 9 by the shorter step,
and it is not removed. Holding the engine for an older window's coming frame
would move the wait onto the younger window's frame 0, up to a frame and the
time held, which is worse.

Bound on the wait
-----------------

With the reserve a step is at most 146 cycles (the specification's 160, less
the 14 by which the next read now starts earlier), and it is exactly 139 in
the RTL, whose read, engine and write path has a fixed latency and never
stalls. At 160 MHz consecutive windows start D = 639 to 641 cycles apart,
and a chain with its waits (at most 6 x 146 + 64 + 127 cycles) is shorter
than 2D, so at most two windows share the engine. Under the scheduler's rule
a window then waits at most once behind each neighbour: once a wait has put
it exactly one frame behind the other window, a step of more than two frames
makes each of its frames ready in the cycle the other window's frame ends
its reads. The wait behind the older window is at most 64 cycles and the
wait behind the younger window's frame 0 at most 63 (a tie goes to the older
window), 127 in all.

The two waits also overlap. A wait of ``a`` cycles behind the older window
delays the window's later frames by ``a``, so its total is
``max(a, D + 64 - k x 139)`` when its frame ``k`` meets the younger window's
frame 0. Frame 4 is ready at most 64 + 4 x 139 = 620 cycles after the
window's start, before the younger window starts, and frame 5 can wait at
most 641 + 64 - 5 x 139 = 10 cycles, so the total is at most 64. This uses
the step's exact value: a step of 144 cycles or more would let frame 4 meet
the younger window too.

Figures
-------

Latency in cycles by window, the latency run (``+test=latency``) in the
simulator on release 1.3's sources, with a copy of the testbench outside the
repository that prints each window's figure as *Latency at 160 MHz* did:

=====  ======  ========  ========  ========  ========
Tag    ``p``   1.1,      1.1,      1.3,      1.3,
               7.142 ns  6.25 ns   7.142 ns  6.25 ns
=====  ======  ========  ========  ========  ========
0      16      1,105     1,099     1,007     1,024
1      96      1,105     1,191     1,077     1,024
2      176     1,104     1,098     1,008     1,025
3      256     1,104     1,192     1,076     1,025
4      336     1,103     1,099     1,007     1,024
5      416     1,091     1,135     1,067     1,015
6      16      1,092     1,099     1,007     1,015
7      176     1,092     1,100     1,009     1,014
8      96      1,091     1,098     1,007     1,015
=====  ======  ========  ========  ========  ========

An isolated window takes 84 cycles less (6 x 14). At 6.25 ns every window
of the burst but the last waits 9 cycles. At 7.142 ns the windows start
560 cycles apart, and every second window now meets both collisions, about
68 cycles in all (58 behind the older window and 10 behind the younger one
for window 1), which is still 28 cycles below release 1.1 there. The
140 MHz releases keep 1.1's RTL.

The worst figure over the same run at other periods:

=============  ========  ========
Period (ns)    1.1       1.3
=============  ========  ========
5.9            1,103     1,067
6.0            1,146     1,054
6.1            1,208     1,042
6.15           1,203     1,037
6.2            1,197     1,031
6.25           1,192     1,025
6.3            1,186     1,019
6.4            1,175     1,015
6.6            1,155     1,127
6.9            1,126     1,098
7.142          1,105     1,077
=============  ========  ========

The collisions now peak between 6.4 and 6.9 ns (1,127 cycles at 6.6 ns),
away from the grade's period, and at 6.25 ns the margin to the limit grows
from 8 cycles to 175.

The sustained workload's symbol figure (``FIGURE symbol_cycles``) is the mean
spacing of first beats from a burst's second window to its last, so it
follows the difference of their latencies. It reads 626 cycles at 6.25 ns on
1.1 and 637 on 1.3, and 557 and 558 at 7.142 ns. The input spacing is 640
cycles at 6.25 ns, and the last window of a burst, which has no younger
window to wait behind, is the fastest, so the figure stays below 640.

The sign-off bench of both 1.3 configurations
(``signoff run signoff/pbl_top_13.toml --only lock,design,bench`` and the
same for ``pbl_stream_13``) passed every run and gave, against 626 and 1,192
on 1.1's RTL::

    PASS  bench        20 of 20 items passed, 665 s
    figures: bench_symbol_cycles=637 ... bench_latency_cycles=1025

The binary that sign-off built passed all twelve runs again at 7.142 ns
(latency 1,076, symbol 558).

Checks
------

- Every bench run passes at 6.25 ns and 7.142 ns in the simulator.
- The unit testbench of the reconstruction unit, patched for 1.3
  (``rel13/tb/21_unit_recon_read_back.patch``), takes a slot as readable
  from the write of position 49, checks each spectrum read against the cycle
  its word was written, fails a frame that waits while it is ready and the
  engine is free, and passes.
- ``make rel13-read-back-cases`` applies four bad cases to a copy of the
  sources and expects the unit testbench to reject each with its own
  message: the read-back point at position 48 (first assertion), at 51
  (a ready frame waits on a free engine), at 47 with both assertions
  removed (word 7 of frame 1 read one cycle before its write), and a frame
  with no write at position 30 (second assertion).
- Hand-made mutants of the changed lines, each through all bench runs at
  6.25 ns in the simulator: the read-back point at 48, 33 or 17, the
  readable flag without ``valid`` or never raised, the pending bit never or
  late cleared, and the slot compare inverted all fail. The read-back point
  at 51, 53 or 57 and a scheduler that takes the readable flag one cycle
  late only slow the design down (1,028, 1,040, 1,121 and 1,026 cycles) and
  pass every run, so they would survive sign-off's mutants as well. The
  patched unit testbench fails those tried (51, 57 and the late flag) on a
  frame that waits while the engine is free. Clearing ``computing`` on the first final write instead of the
  last changes no output.
- The unit testbench of the partition (``stream`` in the front-end unit
  tests), which builds with warnings as errors, passes on 1.3's sources.
- Sign-off's mutant draw on the partition
  (``signoff run signoff/pbl_stream_13.toml --only mutants``) passed, 44 of
  52 caught, on the sources before the second assertion took its final
  form (mutants are simulated without assertions). One mutant fell in the changed logic (``computing[3]`` stuck at
  0) and was caught, and the six survivors lie outside it.

Not covered
-----------

- The per-window figures and the period sweep are simulator runs with the
  lanes at exactly 12.5 ns. In Verilator, which sign-off uses, the windows
  start 3 cycles earlier, the trace shows the same waits, and each window's
  figure is within one cycle of the table's.
- Timing of the changed logic was not run. ``frame_readable`` replaces
  ``frame_done`` on the same path into the frame choice, with the same
  compare of one pipeline register against a constant.
- Gate-level runs were not made on 1.3's sources, since no netlist was
  synthesized from them. The top's mutant draw was not run.
