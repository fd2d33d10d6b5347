Mutant survivors
================

The sign-off run of commit 90d3c26 left six mutants alive in the partition's
draw and five in the top's. We answered them with a testbench check where a
port can show the change, with an equivalence proof where it cannot, and with
a clock gate check on the RTL where only a gate enable changes. Seven are
answered, two are shown to leave their enable unchanged in the workload
without a proof, and two stay open. The RTL is unchanged.

Survivors and answers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Answer
   * - stream 2
     - ``credits_used != 3'd0`` stuck at 0 in the drain's ``busy``
     - Not caught by ``check-clock-gates``, and the enable is unchanged in
       every cycle of the workload (see below). Not equivalent at the drain
       alone (``busy`` differs in frame 49 with its inputs free). Undecided at
       ``pbl_recon`` and on the partition model (``proof-recon_credits``)
   * - stream 20
     - bit 0 of stage 5's positive saturation constant stuck at 0 (``top_re``)
     - Proved, ``proof-fft_stage_clamp``
   * - stream 23
     - ``entry_ended`` never reset in ``pbl_ctl``
     - Proved, ``proof-ctl_entry_ended``
   * - stream 90
     - ``step_start`` stuck at 0 in the blanker's ``present_base``
     - Proved, ``proof-blank_start_step``. Not equivalent at the blanker alone
       (frame 3, ``step_start`` is then a free input), and a miter of the
       detector and blanker was undecided after 600 s
   * - stream 97
     - ``busy |= valid[i]`` stuck at 0 in the equalizer
     - Not caught by ``check-clock-gates``, and the enable is unchanged in
       every cycle of the workload (see below). Not equivalent at
       ``pbl_recon`` (frame 1, engine output valid is then a free input).
       Undecided on the partition model (``proof-recon_equalize_busy``)
   * - stream 99
     - ``read_pending`` stuck at 1
     - Caught by ``check-clock-gates``. The reconstruction and datapath gates
       stay open in the idle part of every frame
   * - top 28
     - ``head_valid || sched_busy`` inverted in the reconstruction's ``busy``
     - Caught by ``check-clock-gates``. The inverted term opens the gate
       whenever the reconstruction is idle. The other half of the change,
       which could close the gate while the scheduler alone is busy, finds
       it open in every work cycle of the workload
   * - top 94
     - the equalizer's ``valid`` pipeline never reset
     - Open, not attempted. The specified reset of at least 8 core cycles
       flushes the eight stages through the open gate, but stale stages can
       write the spectrum memory during the reset, so a proof must follow the
       memory's contents
   * - top 99
     - ``scan_mode`` stuck at 0 in a reset synchronizer (lane 0's, see below)
     - Caught by the new ``scan`` run
   * - top 110
     - ``rx_end`` stuck at 0 in the blanker's ``busy``
     - Proved, ``proof-blank_rx_end``
   * - top 111
     - ``ren_q`` stuck at 1 in a channel memory wrapper
     - Open, not attempted. The macro then reads on every cycle. The
       equalizer takes the read data three edges after its own request, with
       the clock held on by ``read_pending``, so no run sees the extra reads.
       A proof needs the macro's model

Scan-mode run
-------------

The new run ``+test=scan`` holds ``scan_mode`` high with ``scan_en`` low,
resets the block for four ``scan_clk`` edges at 40 ns and releases ``rst_n``
halfway through a low phase. Through the bypass every domain must act on the
first edge after that, and the run checks two domains:

* the core domain, by counting edges until ``s_axis_tready`` rises (one, where
  a synchronizer would take three)
* lane 0, by a frame mark held across the first falling edge, which the
  receiver counts as an alignment error, so ``LANE_ALIGN_ERR[0]`` must read 1
  and the other lanes 0

It then reads ``ID`` and one ``DETECT`` register over the four-phase bus,
with every domain on ``scan_clk``. Port checks in reset start only after the
first ``scan_clk`` edges, because a synchronizer that starts low gives the
flops no reset edge until their clock runs.

The first version checked the core domain alone, and mutant 99 survived it
in the sign-off run. The mutant's text names ``u_core_rst_sync``, but in the
mutated netlist the changed multiplexer is the one of ``u_lane0_rst_sync``
and resets only lane 0's domain. The name comes from the ``scan_mode`` net,
which every synchronizer shares. The lane check was added for it.

``scan_clk`` is now toggled by a run, so ``design.json`` gives it the 40 ns
period that the sign-off command must see applied. The partition's bench
lists the same run.

To see the checks fail, we tied ``scan_mode`` of one synchronizer to 0 in a
scratch copy of ``pbl_top.sv`` and built the bench on it::

    u_core_rst_sync:  BENCH FAIL scan: s_axis_tready rose 3 scan_clk edges after rst_n in scan mode, expected 1 (at 282.0 ns)
    u_lane0_rst_sync: BENCH FAIL scan: register 0x08 (LANE_ALIGN_ERR[0] after a frame mark at the first falling edge
                      in scan mode) reads 0x00000000, expected 0x00000001 (at 1268.7 ns)

On the unchanged RTL the run passes from the zero start, from all ones and
from eight random starts (``+verilator+rand+reset+2``, seeds 1 to 8). On the
sign-off command's own mutated netlist it passes with no mutant on and fails
with mutant 99 on, from the zero start and from a random one::

    obj/bench +test=scan +signoff_mutant=99
    BENCH FAIL scan: register 0x08 (LANE_ALIGN_ERR[0] after a frame mark at the first falling edge
    in scan mode) reads 0x00000000, expected 0x00000001 (at 1268.7 ns)

Clock gate check
----------------

``make check-clock-gates`` runs the workload on the RTL through a wrapper
around the bench, which binds a monitor into every ``pbl_stream``. The bench
itself may not reach into the design, so the check is one of our own and
runs in ``make signoff`` with the others. At every ``core_clk`` edge out of
reset, each partition's three gate enables are judged twice:

* Closed in idle. A cycle is idle once no port of the top has carried a
  control beat, a register access, a lane frame mark, a spectrum beat or a
  blank beat for 2 us. The longest quiet spell inside a frame is 1.2 us,
  between two spectrum windows, and every gate closes before the ports go
  quiet. Every frame gets one idle span. The bench's own idle window of the
  last frame must lie in one, allowing the 2 us at its start.
* Open with work. The work is read from the units' state, not from the enable
  terms.

=========  ===========================================================
Gate       Work
=========  ===========================================================
fft        an input beat offered, a frame taken and not yet fully out
           (counted at the engine's own clock edges), an output beat
recon      queue head valid, a sample or channel memory read in flight,
           a scheduler slot or frame, the refill pipeline, an engine
           output beat, any valid equalizer stage, drain credits
           outstanding, a window record, forwarded word or spectrum beat
           in the drain
datapath   a sample, control beat or register access in the input
           registers, detector samples or window, blanker window, write or
           output beat, a window queue entry, a channel set loading, and
           all the work of the other two gates
=========  ===========================================================

On the unchanged RTL every gate passes. Cycles are summed over the four
partitions::

    idle 38250 to 52055 ns
    idle 89722 to 103521 ns
    idle 141180 to 155022 ns
    CLOCK GATE PASS datapath: closed in 23212 idle cycles, open in 59517 work cycles
    CLOCK GATE PASS recon: closed in 23212 idle cycles, open in 52376 work cycles
    CLOCK GATE PASS fft: closed in 23212 idle cycles, open in 45278 work cycles

It also passes from four random start states of ``pbl_top`` (seeds 1 to 4),
with the same counts. The run takes about 2 s.

``make check-clock-gates-cases`` patches a copy of the RTL under
``build/checks/clock_gates`` for each failing case in ``tests/cases`` and
takes about 11 s, so it runs in ``ci-bad-cases``. The patches change the whole module, so
the top's mutant 28 acts in all four partitions rather than in ``u_stream0``
alone.

===============  ==============================  ===========================================
Case             Change                          Result
===============  ==============================  ===========================================
read_pending     stream 99                       fail, ``u_stream0 recon gate open in the
                                                 idle part of a frame (at 38257.1 ns)``
recon_busy       top 28                          fail, same line
recon_credits    stream 2                        pass, enable unchanged
equalize_busy    stream 97                       pass, enable unchanged
fft_busy         ``fft_busy`` out of the         fail, ``u_stream0 fft gate closed while the
                 engine's enable                 engine holds a frame (at 7482.2 ns)``
drain_busy       ``drain_busy`` out of the       fail, ``u_stream0 recon gate closed while
                 reconstruction's ``busy``       the drain has credits outstanding
                                                 (at 35993.1 ns)``
detect_busy      ``detect_busy`` out of the      fail, ``u_stream0 datapath gate closed while
                 datapath enable                 the detector holds samples (at 2540.0 ns)``
===============  ==============================  ===========================================

For both mutants that are caught the bench passes, and the summary reads::

    CLOCK GATE FAIL datapath: open in 23204 of 23204 idle cycles, closed in 0 of 59525 work cycles
    CLOCK GATE FAIL recon: open in 23204 of 23204 idle cycles, closed in 0 of 52384 work cycles
    CLOCK GATE PASS fft: closed in 23204 idle cycles, open in 45280 work cycles

The last three cases also fail the bench. They are there to show the work
half of the check failing, which neither caught mutant does.

Mutants 2 and 97 remove a term that never holds the reconstruction enable on
its own in the workload. The drain has credits outstanding in 14,215
partition cycles, and its window record is pending in each of them, because
a record is released only when its last beat is in the output register. The
equalizer holds a valid stage in 34,524 cycles, and the scheduler holds a
slot in each of them. Neither term holds the enable alone in the latency run
either. So the enable, the gated clock and every port are unchanged in these
runs, and the check passes on both patches (``make
check-clock-gates-unchanged``, which is kept out of the cases). This is not a
proof, and the two partition proofs stay undecided.

Proofs
------

``make proofs`` applies each patch in ``proofs/`` to copies of the RTL files
it names under ``build/proofs``, joins the original and the copy in a miter
with shared inputs (Yosys ``miter -equiv``, or a wrapper of its own where the copy
has an extra input), turns clocks and asynchronous resets into sampled inputs
(``clk2fflogic``) so that any order of edges is covered, starts every
register at zero in both copies, and writes AIGER for ABC's ``dprove``. Only
``Networks are equivalent`` passes. An undecided or failed proof fails the
target. The proofs are bit-level, so no SMT solver is involved.

* ``fft_stage_clamp``: ``pbl_fft_stage`` with the parameters of stage 5
  (``FFT_WIDTH=12``, ``DELAY=2``, ``SCALE=1``, ``ROTATE=0``). With rounding and
  halving, the sum of two 12-bit samples stays inside the sample range, so
  ``top_re`` never saturates. The patch clears bit 0 of the positive constant
  for ``top_re`` alone. The difference outputs can saturate, so the proof is
  limited to the one output.
* ``ctl_entry_ended``: ``pbl_ctl`` against a copy whose ``entry_ended`` takes a
  free input value in reset instead of 0, which covers whatever the mutant's
  register holds after a reset. ``entry_ended`` is read only through
  ``entry_valid``, and every push clears it.
* ``blank_rx_end``: ``pbl_blank`` with ``rx_end`` left out of ``busy``. Another
  term of ``busy`` already holds whenever ``rx_end`` is high, so ``busy`` is
  unchanged in every reachable state and the gate sees no difference.
* ``blank_start_step``: the detector and blanker joined as in the partition
  (``proofs/detect_blank.sv``), with the SRAM's read data as a free input.
  Where a miter of two copies stayed undecided, one copy with a flag does it.
  The patch adds ``start_check``, high when a start step finds ``present``
  set, which is the only case where the mutant's ``present_base`` differs.
  The flag never rises, so the mutant follows the original in every cycle.

Each has a bad case in ``tests/cases`` that makes a real change and must fail
(``make proofs-cases``): saturation changed on ``bottom_re``, which can
saturate, a push that no longer clears ``entry_ended``, ``rx_open`` left out
of the blanker's ``busy``, and a flag on any valid step that finds
``present`` set.

The whole of ``make proofs`` takes about 30 s, and ``make proofs-cases``
about 10 s. The times below are ABC's.

=================  =======  ========================  ========================
Proof              Time     Result                    Bad case
=================  =======  ========================  ========================
fft_stage_clamp    0.01 s   equivalent                not equivalent, frame 9
ctl_entry_ended    22.6 s   equivalent (by PDR)       not equivalent, frame 3
blank_rx_end       2.3 s    equivalent                not equivalent, frame 21
blank_start_step   21.2 s   flag never rises          flag rises, frame 37
=================  =======  ========================  ========================

Scores
------

The draw comes from the RTL, which is unchanged, so both runs judge the same
mutants. The sign-off command counts a proved survivor as a survivor, because
it replaces only mutants that its own proof settles. Its mutant runs do not
include the clock gate check, so mutants 99 and 28 still count as survivors
here although the check catches them.

=====================  ======================  ======================
Draw                   before                  after
=====================  ======================  ======================
pbl_stream, all        27 of 30 (90%)          27 of 30 (90%)
pbl_stream, control    17 of 20 (85%)          17 of 20 (85%)
pbl_top, all           29 of 30 (96.7%)        29 of 30 (96.7%)
pbl_top, control       16 of 20 (80%)          17 of 20 (85%)
=====================  ======================  ======================

The partition's after run had the ``scan`` run with the core check alone.
The lane check was added later and changes nothing inside a partition, whose
mutants are planted in ``u_stream0``. Coverage stayed at 96.9% of lines and
92.7% of branches for the partition, and went from 94.03% to 94.21% of
branches for the top. In the top's after run mutant 99 fails in
``test=scan``::

    99,control,caught,test=scan,"rtl/pbl_rst_sync.sv:23: u_core_rst_sync.scan_mode stuck at 0 ..."

The runs are in ``build/signoff/stream_before``, ``stream_mut``,
``top_before``, ``top_mut`` (core check only) and ``top_mut2``.

Bench time
----------

The ``scan`` run simulates about 1 us in 2 ms of processor time, so the bench
stays where it was. The sign-off command's ``rtl_simulation_s`` (processor
time of all runs) moved with the load on the machine, not with the change.
The check times include building the bench with Verilator, which is most of
them. All runs used ``-j 3``, except the last top run at ``-j 4``.

==========================  ===========  ===========  ===========  ===========
Run                         rtl_sim. s   bench s      mutants s    whole run
==========================  ===========  ===========  ===========  ===========
pbl_stream before           6.1          857          1,066        17 min 47 s
pbl_stream after            7.0          908          1,165        19 min 26 s
pbl_top before              8.3          932          1,584        26 min 25 s
pbl_top, core check only    6.7          1,009        1,652        27 min 33 s
pbl_top after               7.2          587          1,374        22 min 55 s
==========================  ===========  ===========  ===========  ===========

Partition model
---------------

The two enable terms of the reconstruction clock need the engine and the
control queue around the reconstruction, so ``make proofs-partition`` flags
them on the whole partition. The SRAM macros are cut, so their read data is a
free input, and the kit's latch clock gate is replaced by a latch model, so
each gated domain sees only the edges its enable lets through. The patches
bring the term out of ``pbl_recon`` and raise a flag in ``pbl_stream`` when it
alone holds ``recon_enable``. Since the stage loop's mutants only remove
``valid`` bits from the equalizer's ``busy``, one flag on the whole term
covers every stage.

=====================  =========================  ==============================
Proof                  Registers, before/after    Result
                       reduction
=====================  =========================  ==============================
recon_equalize_busy    9,616 / 952                undecided, PDR timed out after
                                                  600 s in frame 23 (766 s)
recon_credits          9,616 / 954                undecided, PDR timed out after
                                                  600 s in frame 36 (740 s)
=====================  =========================  ==============================

Neither found a trace in which the flag rises, but neither is a proof. At the
smaller levels both are false: the drain alone lets ``busy`` differ in frame
49, and ``pbl_recon`` with the engine's output valid free raises the
equalizer's term in frame 1.

Not checked
-----------

* The ``scan`` run on the synthesized and final netlists (``--only gatesim``)
  was not run. It passed on the RTL and on the mutant netlist, from zero, all
  ones and random starts.

* The clock gate check runs on the RTL only. The mutant runs simulate a
  flattened netlist in which the units' hierarchy is gone, so the check is
  not part of them, and it was not run on the synthesized or final netlists.
  Idle power is judged by ``make check-idle-power`` on the final netlists,
  not per mutant.
* The check runs the workload only. Of the other bench runs, only the latency
  run was looked at, for mutants 2 and 97.
* The memory read held open (top 111) and the equalizer's valid reset
  (top 94) were not put to a proof. Each needs a model that keeps the SRAM
  contents and shows that the extra reads or the writes during reset change
  nothing, which the cut partition model cannot show.
