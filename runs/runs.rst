Runs
====

Each row is a run that decided something; its record is named in the last
column. ``signoff.csv`` holds the sign-off figures of the configurations, written
by the sign-off command. The rows of releases 1.0 and 1.1 come from
``make signoff SIGNOFF_FLAGS=--record`` of commit 8cc74ce, whose release 1.0
rows equal those of 77081c4, and those of the 160 MHz grade from ``--record``
runs of both grade configurations on the layouts of c40669a, committed in
78437db, and those of release 1.3 from the record runs of both its
configurations on the layouts of c9b4a4a, and those of release 1.4 from the
record runs of both its configurations in a clean clone of fc61218, and
those of release 1.5 from the record runs of ``pbl_stream_15_140``,
``pbl_top_15_140``, ``pbl_stream_15_160`` and ``pbl_top_15_160`` on the
layouts of d3eacbe,
which later commits leave as they are. Timing is at the slow corner with 5% OCV and 3% setup uncertainty,
hold at the fast corner. Placement figures use ideal clocks and estimated
wires; routed figures use extracted parasitics where sign-off ran.

=====================================  ===========  ========  ========  =========  ========  =====  ================  ==========================
Run                                    Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area              Record
=====================================  ===========  ========  ========  =========  ========  =====  ================  ==========================
pbl_stream width 12, 14, 16            synthesis    est.      est.      n/a        n/a       n/a    30,244 / 32,372   01_fft_width.rst
                                                                                                    / 34,704 cells
pbl_stream first placement (W 14)      placement    +0.589    0         -0.674     n/a       n/a    53.8% of          02_stream_first_place.rst
                                                                                                    1.71 mm2
pbl_stream routed (W 12)               sign-off     +0.818    0         +0.107     0         0      54.9% of          04_stream_route.rst
                                                                                                    1.71 mm2
pbl_top first placement                placement    -3.69     -133.7    n/a        n/a       n/a    2.24 x 3.36 mm    03_top_first_place.rst
pbl_top placement, fences and slices   placement    +0.897    0         +0.228     0         n/a    2.60 x 3.90 mm    03_top_first_place.rst
pbl_top routed                         route        +0.133    0         +0.143     0         0      2.60 x 3.90 mm    05_top_route.rst
testbench faults and mutants           RTL          n/a       n/a       n/a        n/a       n/a    n/a               06_bench_faults.rst
pbl_stream RTL comparison, names       sign-off     n/a       n/a       n/a        n/a       n/a    30,812 cells      07_rtl_comparison.rst
pbl_top crossings, offsets, scan-out   sign-off     +0.284    0         +0.149     n/a       n/a    2.61 x 3.91 mm    07_rtl_comparison.rst
pbl_stream from one commit             sign-off     +0.927    0         +0.100     0         0      55.0% of          08_signoff_one_commit.rst
                                                                                                    1.66 mm2
pbl_top from one commit                sign-off     +0.284    0         +0.149     0         0      2.61 x 3.91 mm    08_signoff_one_commit.rst
flat timing, both levels, shift        flat         -0.707    n/a       +0.100     n/a       n/a    n/a               08_signoff_one_commit.rst
same, rst_n held high in shift         flat         +1.967    0         +0.100     n/a       n/a    n/a               08_signoff_one_commit.rst
mutant survivors, scan run, proofs     RTL          n/a       n/a       n/a        n/a       n/a    n/a               09_mutant_survivors.rst
worst paths by class, three views      timing       +0.287    n/a       +0.100     n/a       n/a    n/a               11_worst_paths.rst
pbl_top hand-off views, read back      read-back    +0.283    0         +0.149     n/a       n/a    2.61 x 3.91 mm    12_handoff_readback.rst
idle power, queues filled, bound       power        n/a       n/a       n/a        n/a       n/a    13.47%            10_idle_power_bound.rst
release 1.0, pbl_stream                sign-off     +0.927    0         +0.100     0         0      55.0% of          13_release_1_0.rst
                                                                                                    1.66 mm2
release 1.0, pbl_top                   sign-off     +0.284    0         +0.149     0         0      2.61 x 3.91 mm    13_release_1_0.rst
1.1 partition ECO on 1.0's layout      sign-off     +0.801    0         +0.099     0         0      55.2% of          14_partition_eco.rst
                                                                                                    1.66 mm2
1.1 top on the ECO's views             sign-off     +0.284    0         +0.149     0         0      2.61 x 3.91 mm    14_partition_eco.rst
release 1.1, pbl_stream_hang           sign-off     +0.801    0         +0.099     0         0      55.2% of          15_release_1_1.rst
                                                                                                    1.66 mm2
release 1.1, pbl_top_hang              sign-off     +0.284    0         +0.149     0         0      2.61 x 3.91 mm    15_release_1_1.rst
160 MHz first layouts, pbl_stream      timing       +0.528    0         +0.102     0         n/a    55.2% of          16_grade_160_classes.rst
                                                                                                    1.66 mm2
160 MHz first layouts, pbl_top         timing       +0.344    0         +0.113     0         n/a    2.61 x 3.91 mm    16_grade_160_classes.rst
160 MHz partition, input budget        timing       +0.549    0         +0.095     0         n/a    55.2% of          16_grade_160_classes.rst
scaled                                                                                              1.66 mm2
160 MHz top, hold repair unguarded     route        +0.020    0         +0.130     0         n/a    2.61 x 3.91 mm    16_grade_160_classes.rst
160 MHz top, hold repair keeps 0.3 ns  route        +0.064    0         +0.130     0         n/a    2.61 x 3.91 mm    16_grade_160_classes.rst
160 MHz top, hold repair keeps 0.5 ns  route        +0.099    0         +0.130     0         n/a    2.61 x 3.91 mm    16_grade_160_classes.rst
1.0 and 1.1 layouts rebuilt, 3 times   layouts      n/a       n/a       n/a        n/a       n/a    n/a               17_released_layouts.rst
latency at 160 MHz, by period, window  RTL          n/a       n/a       n/a        n/a       n/a    1,192 cycles      18_grade_160_latency.rst
release 1.2, pbl_stream_160            sign-off     +0.549    0         +0.095     0         0      55.2% of          19_release_1_2.rst
                                                                                                    1.66 mm2
release 1.2, pbl_top_160               sign-off     +0.222    0         +0.138     0         0      2.61 x 3.91 mm    19_release_1_2.rst
release 1.2, flat, func and shift      flat         +0.222    n/a       +0.095     n/a       n/a    n/a               19_release_1_2.rst
1.3 latency, frame grants, reserve     RTL          n/a       n/a       n/a        n/a       n/a    1,025 cycles      20_latency_160_trace.rst
1.3 top long nets, limits alone        sign-off     +0.118    0         +0.152     0         n/a    2.61 x 3.91 mm    21_long_top_nets.rst
1.3 top long nets, drivers sized       sign-off     +0.254    0         +0.110     0         n/a    2.61 x 3.91 mm    21_long_top_nets.rst
1.3 top clock trunks                   sign-off     +0.268    0         +0.153     0         n/a    2.61 x 3.91 mm    22_clock_trunks.rst
1.3 spare cells, first layouts         route        +0.185    0         +0.137     0         n/a    2.61 x 3.91 mm    23_spare_cells.rst
release 1.3, pbl_stream_13             sign-off     +0.352    0         +0.077     0         0      55.7% of          24_release_1_3.rst
                                                                                                    1.66 mm2
release 1.3, pbl_top_13                sign-off     +0.449    0         +0.115     0         0      2.61 x 3.91 mm    24_release_1_3.rst
release 1.3, flat, func and shift      flat         +0.352    n/a       +0.077     n/a       n/a    n/a               24_release_1_3.rst
release 1.4, metal-only change         route        +0.318    0         +0.088     0         0      16 and 6 nets     25_release_1_4.rst
release 1.4, pbl_stream_14             sign-off     +0.352    0         +0.077     0         0      55.7% of          25_release_1_4.rst
                                                                                                    1.66 mm2
release 1.4, pbl_top_14                sign-off     +0.449    0         +0.115     0         0      2.61 x 3.91 mm    25_release_1_4.rst
release 1.4, flat, func and shift      flat         +0.352    n/a       +0.077     n/a       n/a    n/a               25_release_1_4.rst
release 1.4, release run               sign-off     +0.352    0         +0.077     0         0      55.7% of          25_release_1_4.rst
                                                                                                    1.66 mm2
1.5 layouts, flow, 140 and 160 MHz     route        -0.013    -0.017    +0.073     0         0      57% / 58% of      26_release_1_5.rst
                                                                                                    1.66 mm2
release 1.5, pbl_stream_15_140         sign-off     +0.844    0         +0.079     0         0      57.1% of          26_release_1_5.rst
                                                                                                    1.66 mm2
release 1.5, pbl_stream_15_160         sign-off     +0.544    0         +0.087     0         0      57.7% of          26_release_1_5.rst
(first run: bench and coverage                                                                      1.66 mm2
timed out; second and third: PASS)
release 1.5, pbl_top_15_140            sign-off     +0.459    0         +0.150     0         0      2.61 x 3.91 mm    26_release_1_5.rst
release 1.5, pbl_top_15_160            sign-off     +0.132    0         +0.146     0         0      2.61 x 3.91 mm    26_release_1_5.rst
(fourth run: PASS)
release 1.5, flat, 140 MHz             flat         +0.565    n/a       +0.079     n/a       n/a    n/a               26_release_1_5.rst
release 1.5, flat, 160 MHz             flat         +0.090    n/a       +0.087     n/a       n/a    n/a               26_release_1_5.rst
=====================================  ===========  ========  ========  =========  ========  =====  ================  ==========================
