Release 1.4
===========

Release 1.4 is the first change made on metal alone. It puts ``PULSE`` at
``STATUS[9]`` of every partition and reads 0x0104 in ``REVISION`` at the top,
on release 1.3's routed databases, with every cell of both levels in its
place (*Palawan-PBL specification*, Release 1.4). This record covers the
sources and bench, the change on the layout, the open test findings G5 and
H2, and the sign-off.

Sources and bench
-----------------

``eco/rel14/rel14.mk`` copies 1.3's sources (``build/src_13``) to
``build/src_14`` and applies ``eco/rel14/rtl/*.patch`` and then
``eco/rel14/tb/*.patch``. Releases 1.1 to 1.3 never read that folder, so their
sources and layouts stay as they were (finding L3). The RTL patches are two:
``pulse_flag`` in ``pbl_ctl`` beside ``lost_flag``, with its clear written
ahead of its set so that the set wins as for ``LOST``, and ``REVISION_VALUE``
0x0104 in ``pbl_regs``.

Existing expectations change only where the new bit or value shows:

=====================================  ==========  ==========  ==============================================
Check                                  1.3         1.4         Reason
=====================================  ==========  ==========  ==============================================
``REVISION_VALUE`` of the bench        0x0103      0x0104      the new revision, read in the registers run
Backpressure run, ``STATUS[0]`` after  0x0         0x200       the run's bursts carry pulses, and the write
clearing ``LOST``                                              of 0x100 clears ``LOST`` alone (finding L2)
Frontend unit testbench, four          0x0, 0x0,   0x200,      the same reads after windows with pulses
``STATUS`` reads                       0x100, 0x0  0x200,
                                                   0x300,
                                                   0x200
=====================================  ==========  ==========  ==============================================

The register model needed no entry for ``STATUS[9]``: the bit resets to 0,
is no writable field, and the registers run reads it only before any pulse
and after a write of ones, which clears it.

The new run ``pulse`` is one bench task, so it runs at both levels and on
the netlists. The bench takes twelve runs and 1.3 lists twelve, so the
design files give it as a second part of the registers run
(``+test=registers,pulse +watchdog_us=5000``). It checks that:

* ``REVISION`` reads 0x0104 and ``STATUS`` 0 after ``rst_n`` on every stream
* bursts with pulses set ``PULSE`` on every stream, and reading ``STATUS``
  leaves ``PULSE_COUNT`` as the model counts it
* writes of 0x100, of ``~0x200`` and of ones to the other offsets leave it,
  and 0x200 to one block clears that stream alone
* a write to ``PULSE_COUNT`` leaves a clear ``PULSE`` clear (finding L5)
* a lane soft reset of all four lanes leaves it, and ``rst_n`` clears it
* a clear in the cycle of a pulse event leaves it set
* a pulse at a saturated count of 0xFFFF sets it, with the count held
  (finding L5)

The bench may not look inside the design, so the cycle of the pulse event is
found at the ports. A write to ``PULSE_COUNT`` loads the increment of its own
cycle, so after one pulse event the count reads 1 for every write up to the
one that meets the event and 0 after it. A clear of ``PULSE`` goes through the
same write decode in the same cycle as a counter write started at the same
time. The case repeats one burst with one pulse event from a fixed reset
release and lane phase, and for write offsets of 13 to 21 core cycles writes
the counter in one repeat and clears ``PULSE`` in the next. ``PULSE`` must
read set at exactly the offsets where the count reads 1, and the count must
step from 1 to 0 inside the range; in 1.4 the write at offset 17 meets the
event. The saturated count is reached with ``DETECT`` at 0x2808, which makes
every second sample of a steady signal a pulse event, over three windows of
44,000 samples (65,907 events).

Every expectation was seen to fail on a bad input. 1.4's bench on 1.3's RTL
fails the backpressure run once and the registers and pulse run 28 times,
for example::

    BENCH FAIL backpressure: register 0x82 (STATUS[0] after clearing LOST, PULSE kept) reads 0x00000000, expected 0x00000200
    BENCH FAIL registers,pulse: register 0x03 (reset value) reads 0x00000103, expected 0x00000104
    BENCH FAIL registers,pulse: PULSE does not follow a clear that meets a pulse event
    BENCH FAIL registers,pulse: register 0x82 (STATUS[0] after a pulse at a saturated count) reads 0x00000000, expected 0x00000200

A copy of 1.4's ``pbl_ctl.sv`` with the clear written after the set differs
from 1.4 at the one offset that meets the event, and fails there. Hand-made
copies with the set gated by a saturated count, the clear decoded from
``cfg_wdata[8]`` or address 0x03, a counter write that sets ``PULSE``, or no
reset of ``pulse_flag`` each failed with its own line. 1.3's bench on 1.4's
RTL fails as finding L2 says; the first sign-off run of 1.4's partition,
before the bench patches, gave::

    fail run/test=backpressure: BENCH FAIL backpressure: register 0x82 (STATUS[0] after clearing LOST) reads 0x00000200, expected 0x00000000
    fail run/test=registers: BENCH FAIL registers: register 0x03 (reset value) reads 0x00000104, expected 0x00000103

The change on metal alone
-------------------------

Each level has three stages on 1.3's final database, run by
``make rel14-flow`` into ``build/pbl_stream_14`` and ``build/pbl_top_14``;
1.3's folders are only read.

1. Edit (``flow/pbl_stream_14/eco_edit.tcl``, ``flow/pbl_top_14/eco_edit.tcl``
   with ``flow/common/metal_eco.tcl``). The nets are named from 1.3's final
   netlist and each is checked against its driver; the spare group is the
   one nearest ``lost_flag``, and every spare it takes must be unused (inputs
   on tie cells, output driving nothing but its own chain). The stage stops
   on a missing or used net or cell. It reconnects pins only, and takes the
   wire off every net whose pins changed.
2. Route (``flow/common/metal_eco_route.tcl``). Every other net and every cell
   is held dont_touch, and the router routes the changed nets alone, without
   timing, so that no repeater is added, and with antennas cured by metal
   bridges only. ``check_wiring`` must find no fault.
3. Finish (``flow/pbl_stream_14/finish.tcl``, ``flow/pbl_top_14/finish.tcl``).
   No placement, tree, repair or fill step runs; 1.3's fill cells stay, since
   no cell moved. The routing and antenna checks, the final netlist, and the
   extraction of 1.3's flow for each level.

The partition's GDS, abstract and three timing views follow, each view in a
session of its own, and the top is finished on them and merged with the
partition's GDS. Every stage takes seconds (edit 1 s, route 1 s, finish 3 s
at each level).

Partition. Group ``spare_25`` is 81.6 um from ``lost_flag``. The next state
of ``PULSE`` is ``event OR (PULSE AND NOT (write AND 0x02 AND wdata[9]))``:

=======================  ========  ==============================================================
Spare                    Cell      Pins
=======================  ========  ==============================================================
``spare_25_nand2_a``     nand2_1   0x02 decode ``u_ctl/_2057_``, ``cfg_wdata_q[9]``
``spare_25_o21ai``       o21ai_1   the NAND above, the write strobe ``u_ctl/_0120_`` (low active),
                                   ``PULSE``
``spare_25_inv_a``       inv_1     ``pulse_event``
``spare_25_nand2_b``     nand2_1   the two above, into the flop's D
``spare_25_flop``        sdfrbpq_1 D as above, ``RESET_B`` to ``net4103``; clock, ``SCE`` and
                                   scan input as in 1.3
``spare_25_inv_b``       inv_2     ``PULSE``
``spare_25_mux2``        mux2_1    A0 the old read term ``u_ctl/_2141_``, A1 the inverter above,
                                   S the 0x02 decode; into A of ``u_ctl/_4960_``, the gate
                                   before ``cfg_rdata[9]``
=======================  ========  ==============================================================

The read term at offset 0x02 is 0 in 1.3, so the mux leaves every other
offset as it was. ``net4103`` is the reset net of the register block with
room under the fanout limit of 8 whose driver is nearest the flop (38.7 um).

16 nets change, which is the frozen goal's bound: the six new nets, the six
nets that gain or lose a pin (``cfg_wdata_q[9]``, ``net4103``,
``pulse_event``, ``spare_25_flop_scan_q``, ``u_ctl/_0120_``,
``u_ctl/_2057_``), ``u_ctl/_2141_``, which moves from the NOR to the mux, and
the group's three tie nets, which lose pins (``spare_25_tie_lo_b_net`` keeps
only its driver and no wire).

==============================  ====  ========  ========
Net                             Pins  1.3 (um)  1.4 (um)
==============================  ====  ========  ========
``cfg_wdata_q[9]``              4     80.8      312.7
``net4103``                     8     307.5     335.8
``pulse_event``                 5     170.1     271.5
``spare_25_flop_scan_q``        4     8.9       18.2
``u_ctl/_0120_``                8     65.7      220.0
``u_ctl/_2057_``                7     143.5     228.4
``u_ctl/_2141_``                2     11.1      160.3
``pulse_read_term``             2     new       172.9
``pulse_event_n``               2     new       23.4
``pulse_clear_n``, ``pulse_hold_n``,
``pulse_next``, ``pulse_read_n``  2   new       5.3 to 11.3
three tie nets                  1-6   69.8      36.2
==============================  ====  ========  ========

Top. ``REVISION`` bits 0 and 1 move their load from ``u_high`` to ``u_low``
and bit 2 from ``u_low`` to ``u_high``; the edit first checks that all 16
pairs read 0x0103. The six nets of the three pairs change: the three that
gain the load are routed (5.3 to 6.5 um), and the three that lose it keep
only their tie cell and no wire. The top takes no spare cell.

Written DEF against 1.3's, by net: the components, pins and special nets are
equal, and only the 16 and 6 nets above differ. The partition's abstract
equals 1.3's, pins and obstructions, and ``make eco14-lef-pins`` compares
every pin's shape and order (286 pins); its case, a moved pin and two pins
swapped, fails.

Paths of the change, one corner a session on the layout's extraction
(``make rel14-record``):

=================================  =============  ============
Path                               Setup, slow    Hold, fast
=================================  =============  ============
to ``spare_25_flop/D``             +3.742 ns      +0.256 ns
to ``spare_25_flop/RESET_B``       +2.483 ns      +0.282 ns
                                   (recovery)     (removal)
from ``spare_25_flop``             +4.472 ns      +0.167 ns
through ``pulse_read_term``        +2.608 ns      +0.364 ns
through ``u_ctl/_0120_``           +0.793 ns      +0.394 ns
through ``net4103``                +1.180 ns      +0.282 ns
through ``pulse_event``            +1.780 ns      +0.237 ns
=================================  =============  ============

The revision nets are constants and carry no timed path. The layout's own
summary of both levels equals 1.3's (partition setup +0.318 ns, hold
+0.088 ns; top +0.217 ns and +0.074 ns on the flow's extraction).

.. image:: images/25_eco_partition.png

The partition's changed wires over its cells, 120 to 342 um by 1,177 to
1,428 um: the group at the right, the register block's read logic at the
left.

.. image:: images/25_eco_top.png

The top's three routed revision nets beside their tie cells.

Equivalence reference
---------------------

The first sign-off run of the partition took 1.4's own synthesis as the
reference and left 17 registers undecided::

    error registers: 17 of 6233 registers' next states are undecided: u_fft.u_rotator_2.common_product[10], ...

A change in one module moved the gates of every module in the new synthesis,
and the engine's multipliers then differ in structure from the gates that
1.3's layout holds. The reference ``build/pbl_stream_14/1_reference.v`` is
1.4's synthesis with the engine's modules (``pbl_fft*``) taken from 1.3's,
after a check that their RTL is the same in both releases
(``scripts/splice_modules.py``, which stops on a module whose ports differ).
Equivalence then proved every register in 16 s. The sign-off's ``rtl`` check
compares the final netlist with 1.4's RTL directly. The top's reference is
1.4's own synthesis.

Open test findings
------------------

The draws of 1.4's RTL in CI's run of fc61218 leave 1.3's survivors and
none in the new logic: partition 2, 20, 23, 90, 97 and 99 (90% and 85%), top
28, 94, 109 and 110 (96.7% and 85%). The first version of the pulse run
caught 99 and 28 only because its repeats leaned on the datapath clock being
gated while idle; the final version releases ``rst_n`` at a fixed lane edge,
and both survive it again. No drawn mutant fell in the new logic, so 21
hand-made mutants of 1.4's ``pbl_ctl.sv`` and one of ``pbl_regs.sv`` were
run on the final bench, and each failed it on its own line.

===========  ===========================================  =================================================
Mutant       Change                                       Answer
===========  ===========================================  =================================================
stream 2     ``credits_used != 0`` left out of the        proved, ``make proof-drain_credits``: induction
             drain's ``busy``                             over 6 cycles on the drain with 16 invariants;
                                                          its inputs follow the scheduler's push rule and
                                                          the equalizer's write order, argued from the RTL
stream 20,   constant bit, ``entry_ended`` reset,         proved, ``make proofs``
23, 90       ``step_start`` term
stream 97    equalizer ``valid`` left out of ``busy``     open: PDR undecided after 600 s on a new model of
                                                          the reconstruction and engine with free inputs
                                                          (``make rel14-proofs-engine``); the clock gate
                                                          check passes with the term removed
stream 99,   gate enables held open                       the clock gate check on 1.4's RTL fails both
top 28                                                    (``make rel14-clock-gate-cases``); no port shows
                                                          them
top 94       equalizer ``valid`` pipeline not reset       proved for the equalizer,
                                                          ``make proof-equalize_valid_reset``; that a stale
                                                          write to address 0 is rewritten before a read is
                                                          argued, not proved
top 109      ``rx_end`` out of the blanker's ``busy``     proved, ``make proofs``
top 110      channel memory ``ren_q`` stuck at 1          proved at the read data the equalizer takes,
                                                          ``make proof-channel_read_enable``, with our own
                                                          model of the macro; that a set load never meets a
                                                          read is argued and asserted in every run
===========  ===========================================  =================================================

Every new proof fails its bad case. Of the two partition proofs that were
undecided after 600 s, the credits term is now decided by the induction
above, and the equalizer's term stays undecided. The proof of 23
(``ctl_entry_ended``) is taken on 1.0's ``pbl_ctl``; 1.4's adds ``PULSE``
beside it and was not proved again.

The sample on which a ``hang`` write acts: ``DETECT`` loads on the edge on
which ``cfg_ack`` rises, and the detector forms each sample's hang count from
``hang`` in the cycle before the sample's step leaves, so a write acts on the
first sample whose step leaves after the load edge. The unit testbench
``tb/unit/hang`` (a 1.4 patch, ``make rel14-unit-hang``) sweeps the write over
two sample periods in 14 steps in 28 windows and checks every sample against
the specification's formulas::

    hang: 28 windows, DETECT loaded on the edge before the first changed step in 5, on the edge of the last unchanged step in 3
    PASS tb_hang

Both of its cases fail, a write acting one sample late (all 28 windows) and
one cycle late (the four windows whose load falls on the edge before a
step).

Sign-off
--------

The first sign-off run of the partition, before the bench patches were in,
passed 25 checks and failed the bench (findings L1 and L2, above), with
coverage, mutants and gate-level simulation after it, and equivalence, which
the reference above mended. The top's first run passed equivalence, frozen
and the layout checks it reached; it was stopped in DRC, whose four processes
held 30 GB, to leave memory for the runs below.

``make signoff-checks-1.4`` on the outputs of those first runs, whose layouts
are the final ones byte for byte, passed every own check::

    FLAT TIMING PASS: func and shift at slow, typ and fast
      (func setup +0.352 ns slow, hold +0.077 ns fast; shift setup +0.544 ns)
    core_clk insertion 3.544 ns slow, 1.692 ns fast; skew 0.332 and 0.251 ns over 28,418 sinks
    IDLE POWER PASS: 14.89%, bound 14.89% to 14.89%
    CLOCK GATE PASS datapath, recon, fft (hang 40)
    SCAN PASS: 4 chains; SCAN PASS: 22 chains
    CHAIN LENGTHS PASS: 4 partition and 22 top chains as in release 1.3
    KNOWN PASS: every control output was 0 or 1 for 3296.4 ns after reset
    clock slew: worst 0.297 ns (partition) and 0.279 ns (top), 0 over 0.5 ns in 12 sessions
    lane capture: spread 0.099 to 0.106 ns slow, 0.042 to 0.044 ns fast
    TopMetal2: 0 of 154 shapes closer than 5 um
    REVISION PASS: 16 bits, 32 tie cells (0x0104); the check fails against 0x0103
    SPARE CELLS PASS: both levels; partition 7 in use (spare_25), 41 flops and 414 gates left
    LEF PINS PASS: 286 pins with the same shapes as 1.3's

The full run of ``pbl_stream_14`` in the working copy at fc61218 passed 30
checks and failed one, ``record``, because ``runs/signoff.csv`` held no row
for the new configuration. Its figures equal 1.3's: setup +0.352 ns, hold
+0.077 ns, 43.2 mW, IR drop 0.060%, coverage 97.0% and 92.9%, mutants 90%
and 85%, latency 1,025 and symbol 637 cycles; frozen: 0 cells added,
removed, resized and moved, 16 nets rerouted.

The release run, ``make signoff SIGNOFF_RELEASES=1.4 SIGNOFF_FLAGS=--release``
in a clean clone of fc61218, rebuilt 1.3's layouts, which matched their sums,
and 1.4's, which equal the working copy's byte for byte (final DEF and
netlists of both levels, the partition's reference netlist and abstract). It
was stopped in the partition's sign-off run, since its ``record`` check
would fail without the rows. The record runs followed in the same clone:

::

    signoff run signoff/pbl_stream_14.toml --record -j 12 --out build/signoff/pbl_stream_14
    pbl_stream_14: SIGNOFF PASS pbl_stream_14: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff run signoff/pbl_top_14.toml --record -j 12 --out build/signoff/pbl_top_14
    pbl_top_14: SIGNOFF PASS pbl_top_14: 30 passed; not applicable: lock, rebuilt, faults, record
    (both: 7,355 s)

=====================  ====================================  ====================================
Figure                 ``pbl_stream_14``                     ``pbl_top_14``
=====================  ====================================  ====================================
setup, hold            +0.352 ns slow, +0.077 ns fast        +0.449 ns, +0.115 ns
frozen                 0 added, removed, resized, moved;     0 added, removed, resized, moved;
                       16 nets rerouted                      6 nets rerouted
power, IR drop         43.2 mW, 0.060%                       210.2 mW, 0.165%
coverage, mutants      97.0% / 92.9%, 90% / 85%              97.6% / 94.3%, 96.7% / 85%
latency, symbol        1,025 and 637 cycles                  1,025 and 637 cycles
DRC, LVS               0 markers, clean                      0 markers, clean
=====================  ====================================  ====================================

Every figure equals 1.3's record but the synthesised cells (the 1.4
reference), four more timed endpoints and about 950 um more wire in the
partition, and about 10 um more at the top. Gate-level simulation ran every bench run,
the pulse run among them, on the reference and final netlists of both levels
from four start states. The worst slack of each level is 1.3's: the change's
paths are far from it. The rows of both configurations in
``runs/signoff.csv`` come from this clone.

A second clean clone of fc61218 ran ``make signoff-layouts`` for 1.0 to 1.3:
the 16 final DEF and netlists and the 16 constraint sets matched
``runs/release_layouts.sha1`` and ``runs/release_constraints.sha1`` (409 s).
Its release runs of 1.3 were stopped after some minutes, so that two tops'
DRC would not meet in memory. ``make signoff-checks-1.3`` in the working copy,
on 1.3's record runs, passed every own check with the changed spare check
(no spare in use at either level).

CI: ``.ci/run`` with an empty ``HOME`` in a third clean clone of fc61218
passed in 2,735 s, beside three sign-off runs on the same machine.

Release run
-----------

A clean clone of 8dd03f6, the commit that adds 1.4's rows to
``runs/signoff.csv``, ran ``make signoff SIGNOFF_RELEASES=1.4
SIGNOFF_FLAGS=--release`` on 15 cores, beside the layouts and sign-off runs of
release 1.5 on the same machine, from 09:19 to about 14:50. It built 1.3's
layouts, whose final DEF and netlists matched ``runs/release_layouts.sha1``,
and 1.4's on them. Both levels gave SIGNOFF PASS with the release bars, the
frozen goals and the record within 2%::

    pbl_stream_14: PASS  frozen       6 of 6 items passed, 219 s
    pbl_stream_14: PASS  record       20 of 20 items passed, 0 s
    pbl_stream_14: SIGNOFF PASS pbl_stream_14: 30 passed; not applicable: lock, rebuilt, levels, faults
    pbl_top_14: PASS  frozen       6 of 6 items passed, 263 s
    pbl_top_14: PASS  levels       1 of 1 items passed, 0 s
    pbl_top_14: PASS  record       21 of 21 items passed, 0 s
    pbl_top_14: SIGNOFF PASS pbl_top_14: 31 passed; not applicable: lock, rebuilt, faults

The figures equal the record runs': partition setup +0.352 ns, hold
+0.077 ns, 43.2 mW, IR 0.060%, coverage 97.0% and 92.9%, mutants 90% and
85%; top setup +0.449 ns, hold +0.115 ns, 210.2 mW, IR 0.165%, coverage
97.6% and 94.3%, mutants 96.7% and 85%; latency 1,025 and symbol 637 cycles.
Every own check of 1.4 passed in the same run::

    FLAT TIMING PASS: func and shift at slow, typ and fast
    IDLE POWER PASS: 14.89%, bound 14.89% to 14.89%
    CLOCK GATE PASS datapath, recon, fft
    SCAN PASS: 4 chains; SCAN PASS: 22 chains
    KNOWN PASS: every control output was 0 or 1 for 3296.4 ns after reset
    REVISION PASS: 16 bits, 32 tie cells, each bit read back as a signal
    SPARE CELLS PASS: build/pbl_stream_14/6_final.odb; SPARE CELLS PASS: build/pbl_top_14/6_final.odb
    LEF PINS PASS: 286 pins with the same shapes in build/pbl_stream_13/pbl_stream.lef and build/pbl_stream_14/pbl_stream.lef
    CHAIN LENGTHS PASS: 4 partition and 22 top chains as in release 1.3

In the same clone ``make handoff-1.4`` built the 34 files of
``build/handoff_1.4/`` in 168 s, and ``make handoff-readback-1.4`` read back
the top's slack within 0.1 ps of the release run in both modes at both
corners with sign-off's cell Liberty (``READBACK_CELL_LIBS`` set to the flow
platform's), and with the kit's up to 57.3 ps less setup and 24.3 ps less
hold, all positive.

Not run
-------

* One ``make signoff`` of all ten configurations (K4). 1.0 to 1.3 were
  rebuilt and compared byte for byte at fc61218, not signed off again there;
  their sign-off runs stand from 1751a09 and fae3ae7, on the same layouts and
  constraints.
* The proof of survivor 23 (``ctl_entry_ended``) on 1.4's ``pbl_ctl``, which
  adds ``PULSE`` beside the proved register; it is taken on 1.0's file.
* A CI run alone on the machine; the 2,735 s above were measured beside
  three sign-off runs.
