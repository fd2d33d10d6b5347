Both levels from one commit
===========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` was run in a clean
clone of commit bdac78d, with ``build/`` empty. It synthesized and laid out
the partition, ran the sign-off command on it, took the top to GDS on the
partition's views, ran the command on the top, and then the project's own
checks on both levels. It took 68 minutes on 15 cores. The same command was
run again at commit 669c582, in 67 minutes, once the top's open DRC row was gone, and
``runs/signoff.csv`` is its record. Every figure of the two runs is the same
but the simulators' run times.

Sign-off command
----------------

============  ==============================  ==============================
Level         bdac78d                         669c582
============  ==============================  ==============================
pbl_stream    SIGNOFF PASS, 27 checks passed  SIGNOFF PASS, 27 checks passed
pbl_top       SIGNOFF FAIL, 28 checks passed, SIGNOFF PASS, 29 checks passed
              drc failed on its open row
============  ==============================  ==============================

The top's DRC ran the kit's deck on the merged GDS with no marker. The
partition stood as a signed-off block there, since its run on the same GDS
had passed::

    pending/* fail nothing fails under the pending row pbl_top:drc: remove the row
    note black boxes, not checked inside: pbl_stream (passed in build/signoff/pbl_stream/report.json)
    levels: pbl_stream pass .../pbl_stream/report.json says PASS

In the whole run of the flow of commit 33c933d, no partition run had judged
the merged GDS, so the top's DRC read the kit SRAMs inside the partitions and
gave 4,096 markers (the report's limit) on off-grid Metal1 pins inside the
64x64 SRAM, whose own GDS holds 256 such pins. With both levels from one commit that row is gone.

=====================================  =====================  =====================
Figure                                 pbl_stream             pbl_top
=====================================  =====================  =====================
setup slack, slow (ns)                 +0.927                 +0.284
hold slack, fast (ns)                  +0.100                 +0.149
shift setup slack, slow (ns)           +19.759                +0.624
core_clk latency (ns)                  1.48                   see flat timing
skew at the registers (ns)             0.228                  see flat timing
synthesized cells                      30,809                 15,710
placed cells                           36,042                 23,376
power, workload at typical (mW)        40.6                   194.6 (with four
                                                              partitions)
static IR drop                         0.054%                 0.147%
DRC markers, LVS                       0, clean               0, clean
coverage (lines, branches)             96.9%, 92.7%           97.6%, 94.0%
mutants (all, control)                 90%, 70%               96.7%, 80%
=====================================  =====================  =====================

The testbench checks of commit ccf41a9 raised the partition's control
mutants to 85% (17 of 20) in a run of their own (``--only mutants``).

Own checks
----------

=====================  ===========================================================  ======
Check                  Result                                                       Status
=====================  ===========================================================  ======
flat timing, func      setup +0.327 ns slow, hold +0.100 ns fast                    pass
flat timing, shift     setup -0.707 ns slow, +2.207 typical, +3.196 fast            fail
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

In shift, ``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` runs
from its north pin to every reset pin, and through the partition's logic to
functional D inputs. The top bounds it by one core period, the
longest ``set_max_delay`` that its limits allow::

    Startpoint: rst_n (input port)
    Endpoint: u_stream3/u_ctl/entry_p[5][5]$_DFFE_PP_
      4.556 v load_slew8723/X (sg13g2_buf_2)          top route, 35 buffers
      4.845 v u_stream3_rst_sync/_01_/X (sg13g2_mux2_2)
      7.481   data arrival time
      6.774   data required time (7.142 max_delay, 0.368 setup)
     -0.707   slack (VIOLATED)

The worst recovery check on that net misses by 0.289 ns. The top's own run
times the partitions by their views, whose rst_n pin is checked against the
partition clock, and meets it. A 40 ns bound in shift was tried, since the
tester moves ``rst_n`` once a scan period at most, and was dropped again
because it breaks the top's limit on ``set_max_delay``. The miss stands in
``signoff/pending``. The next step is a budget for the top's part of the path
in the layout flow, with a faster route for the long reset net.
