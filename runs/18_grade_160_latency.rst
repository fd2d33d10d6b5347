Latency at 160 MHz
==================

The 160 MHz grade runs release 1.1's RTL, whose latency in cycles was 1,104
in the latency run at 7.142 ns. The grade's first bench run at 6.25 ns
(``signoff run signoff/pbl_top_160.toml --only lock,design,bench`` on
c40669a's sources, the same RTL and testbench as every later run) gave::

    figures: bench_symbol_cycles=626 ... bench_latency_cycles=1192

That is inside the limit of 1,200 cycles, but 88 cycles above 1.1's figure,
where the specification's budget foresaw about ten more cycles for the steps
counted in samples. We looked for the cause before writing the budget's
160 MHz column.

Latency by period
-----------------

The bench that the sign-off run built was run again with other values of
``+period_ns`` (the same binary, ``+test=latency``), with the lanes at
12.5 ns in every run:

=============  =======  =========
Period (ns)    Cycles   Time (us)
=============  =======  =========
7.142          1,104    7.88
6.9            1,125    7.76
6.6            1,154    7.62
6.4            1,174    7.51
6.3            1,185    7.47
6.26           1,190    7.45
6.25           1,192    7.45
6.24           1,193    7.44
6.2            1,195    7.41
6.15           1,201    7.39
6.1            1,208    7.37
6.0            1,149    6.89
5.9            1,103    6.51
=============  =======  =========

The figure rises smoothly up to about 6.1 ns and then drops by 59 cycles, so
it is not a count of samples alone.

Latency by window
-----------------

A copy of the testbench outside the repository, with one ``$display`` added
in ``worst_latency``, printed each window's figure (simulator run, seed 1).
The first six windows are the run's back-to-back burst, the last three its
isolated windows:

=====  ======  ============  ============
Tag    ``p``   7.142 ns      6.25 ns
=====  ======  ============  ============
0      16      1,105         1,099
1      96      1,105         1,191
2      176     1,104         1,098
3      256     1,104         1,192
4      336     1,103         1,099
5      416     1,091         1,135
6      16      1,092         1,099
7      176     1,092         1,100
8      96      1,091         1,098
=====  ======  ============  ============

An isolated window takes about 1,099 cycles at 6.25 ns, eight more than at
7.142 ns, as the budget foresees for the look-ahead. The extra cycles fall on
every second window of the back-to-back burst. Each window's chain of seven
frames takes about 1,050 cycles, so it overlaps the next window's chain, and
the engine takes the older window's frame first. At 7.142 ns consecutive
windows start 560 cycles apart, three and a half steps of 160 cycles, and
their frames fall between each other's. At 6.25 ns they start 640 cycles
apart, exactly four steps, so the later window's first frames become ready
together with the earlier window's last frames and wait behind them, 92
cycles in all. The window after it then finds the engine free again. We did
not trace the frames at other periods, so the shape of the sweep above, with
its peak near 6.1 ns, is read from the figures alone.

Consequence
-----------

The 160 MHz grade meets the latency limit at its own period, with 8 cycles to
spare in the latency run, and the specification's budget carries the wait
behind the previous window as a step of its own in the 160 MHz column. The
lane clocks come from the AFE and the core clock from the chip divider, so
their ratio is fixed by their crystals within a fraction of a cycle per
symbol, and a core clock 1.6% faster than 160 MHz (6.15 ns) would miss the
limit by one cycle. The specification's reserve, reading a bit-reversed
frame back in natural order (about 13 cycles a step), is not taken.

Not covered
-----------

- The per-window figures come from a probe copy of the testbench that is not
  kept; the committed bench reports only the worst figure.
- Lane clocks other than exactly 12.5 ns were not combined with 6.25 ns in
  the latency run, since the locked testbench fixes them there.
