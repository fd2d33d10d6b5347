Both levels from one commit
===========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` was run in a clean
clone with ``build/`` empty, three times. Each run synthesized and laid out
the partition, ran the sign-off command on it, took the top to GDS on the
partition's views, ran the command on the top, and then the project's own
checks on both levels, in 54 to 68 minutes on 15 cores. The layouts of the
three runs are the same. ``runs/signoff.csv`` is the record of the last.

Sign-off command
----------------

============  ==================  ==================  ==================
Level         bdac78d             669c582             90d3c26
============  ==================  ==================  ==================
pbl_stream    PASS, 27 checks     PASS, 27 checks     PASS, 27 checks
pbl_top       FAIL, 28 checks;    PASS, 29 checks     PASS, 29 checks
              drc on its open row
own checks    flat shift failed   flat shift failed   all passed
============  ==================  ==================  ==================

In the run of bdac78d the top's DRC ran the kit's deck on the merged GDS with
no marker, and failed only on the open row that expected markers. The
partition stood as a signed-off block there, since its run on the same GDS
had passed::

    pending/* fail nothing fails under the pending row pbl_top:drc: remove the row
    note black boxes, not checked inside: pbl_stream (passed in build/signoff/pbl_stream/report.json)
    levels: pbl_stream pass .../pbl_stream/report.json says PASS

In the whole run of the flow of commit 33c933d, no partition run had judged
the merged GDS, so the top's DRC read the kit SRAMs inside the partitions and
gave 4,096 markers (the report's limit) on off-grid Metal1 pins inside the
64x64 SRAM, whose own GDS holds 256 such pins. With both levels from one
commit that row is gone.

=====================================  =====================  =====================
Figure                                 pbl_stream             pbl_top
=====================================  =====================  =====================
setup slack, slow (ns)                 +0.927                 +0.284
hold slack, fast (ns)                  +0.100                 +0.149
shift setup slack, slow (ns)           +19.759                +0.862 (+0.624 before
                                                              90d3c26)
core_clk latency (ns)                  1.48                   see flat timing
skew at the registers (ns)             0.228                  see flat timing
synthesized cells                      30,809                 15,710
placed cells                           36,042                 23,376
power, workload at typical (mW)        40.6                   194.6 (with four
                                                              partitions)
static IR drop                         0.054%                 0.147%
DRC markers, LVS                       0, clean               0, clean
coverage (lines, branches)             96.9%, 92.7%           97.6%, 94.0%
mutants (all, control)                 90%, 85%               96.7%, 80%
=====================================  =====================  =====================

The figures are those of 90d3c26. The testbench checks of commit ccf41a9
raised the partition's control mutants from 70% (14 of 20, in the two earlier
runs) to 85% (17 of 20).

Own checks
----------

=====================  ===========================================================  ======
Check                  Result                                                       Status
=====================  ===========================================================  ======
flat timing, func      setup +0.327 ns slow, hold +0.100 ns fast                    pass
flat timing, shift     setup +1.967 ns slow, +2.970 typical, +3.196 fast;           pass
                       -0.707 ns slow before 90d3c26
core_clk, flat         insertion 3.906 ns slow, 1.776 fast; skew 0.333, 0.189 ns    pass
lane capture           setup at least 1.073 ns, hold at least 1.412 ns, spread      pass
                       0.107 ns slow and 0.045 ns fast
idle power             13.41%: 31.1 mW idle against 231.7 mW under load             pass
scan shift             4 partition chains and 22 top chains, no mismatch            pass
four-state reset       every control output 0 or 1 for 3,296 ns after reset         pass
TopMetal2 spacing      154 lines over 5 um wide, none closer than 5 um over 50 um   pass
=====================  ===========================================================  ======

The idle power windows leave 7,816 driver pins (load) and 7,780 (idle) of
167,166 without a known value for part of the window, which the estimate
takes at the typical activity.

Flat timing in shift
--------------------

In shift, ``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` ran
from its north pin to every reset pin, and through the partition's logic to
functional D inputs. The top bounded it by one core period, the longest
``set_max_delay`` that its limits allow, and flat timing missed that in the
runs of bdac78d and 669c582::

    Startpoint: rst_n (input port)
    Endpoint: u_stream3/u_ctl/entry_p[5][5]$_DFFE_PP_
      4.556 v load_slew8723/X (sg13g2_buf_2)          top route, 35 buffers
      4.845 v u_stream3_rst_sync/_01_/X (sg13g2_mux2_2)
      7.481   data arrival time
      6.774   data required time (7.142 max_delay, 0.368 setup)
     -0.707   slack (VIOLATED)

The worst recovery check on that net missed by 0.289 ns. The top's own run
met it, because a partition's view checks its ``rst_n`` pin against the
partition clock and so credits the partition's clock latency, about 1.5 ns,
to a bound that ignores clock latency. A 40 ns bound in shift was tried and
dropped, since it breaks the top's limit on ``set_max_delay``.

Through the bypass ``rst_n`` would clear every chain, so the tester must hold
it high through shift and move it only with ``scan_clk`` stopped. Commit
90d3c26 states that in the specification and holds ``rst_n`` at 1 by case
analysis in the top's shift mode, as ``scan_mode`` and ``scan_en`` are held.
The functional mode and the layout flow are unchanged.

=====================================  ============  ============
Shift mode, slow corner                Before        After
=====================================  ============  ============
flat setup slack (ns)                  -0.707        +1.967
top setup slack, sign-off (ns)         +0.624        +0.862
top timed endpoints                    27,455        23,085
top excepted endpoints                 10,152        1,404
=====================================  ============  ============

The endpoints that left are the reset pins and the D inputs that ``rst_n``
reached in shift, which are constant there now.
