=============
Design review
=============

Before design work the plan was checked by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each of
the first nine rows of the table below is a case that broke the plan, with the
fix now in *Palawan-PBL specification* and the run that covers it. The last
four rows are cases that the plan as fixed already handles.

Names in the last column such as ``workload`` are runs of the top-level
testbench. The layout rows name the run records kept in runs/ and the sign-off
run.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **Sample memory port B booked twice.** In steady state a window's first
       FFT reads its samples on port B while the previous window's IFFT output
       is refilled, which also reads port B. About 50 cycles need two reads a
       cycle and the next free engine slot is 128 cycles later, so the last
       window of a burst took about 1,244 cycles and steady chains about 1,272,
       against 1,200.
     - high
     - The refill moves to the engine input. The IFFT output goes to the slot
       unrefilled, and raw samples and weights are read in natural order as
       the time samples re-enter the engine, so port B serves one frame at a
       time. A step grows from 156 to 160 cycles and the budget is 1,146.
     - ``latency`` and ``workload``, every symbol against the model and the
       latency figure. An assertion that port B never sees two requests in a
       cycle.
   * - **No wait between a window's frames.** The two-window interleave had no
       slack (560 = 3 x 156 + 92, and 92 + 64 = 156), so a frame start one
       cycle late cost a restart of about 127 cycles.
     - medium
     - The engine is granted frame by frame, oldest window first, and a window
       may wait between any two of its frames.
     - ``jitter`` (window spacing 79 to 81 samples, all four streams starting
       windows in the same cycle), ``workload``
   * - **Per-packet merge too slow for blanked samples.** A per-packet merge
       holds the port about 554 cycles for an 80-sample packet, so four streams
       need 2,216 cycles per 560. The port carries 0.14 words a cycle against
       0.57, and three quarters of the samples would be lost because the lanes
       cannot stop.
     - high
     - Both merges arbitrate beat by beat, with the stream in TID on every beat
       and TLAST per stream packet. The ports are loaded 320/560 (blanked) and
       256/560 (spectrum).
     - ``workload`` with both outputs always ready: no sample or subcarrier
       lost, drop counters at 0.
   * - **Finished spectrum had nowhere to wait.** The sectors of a TDD hub
       finish symbols together, and the merge holds partitions back by up to
       192 cycles. A 64-bit stored spectrum needed two writes a cycle,
       re-equalizing on release needed the busy channel memory, and a held
       slot counted as a full buffer and dropped a finished symbol.
     - medium
     - The spectrum memory has four 64-word slots. A window keeps its slot for
       its final spectrum in a 32-bit form, drained on port B in the cycles
       the engine input leaves free. A window starts only when a slot is free,
       so a busy slot delays a start and never drops a finished window.
     - ``workload`` with aligned windows, ``backpressure`` (every cleaned
       symbol arrives, in order per stream)
   * - **One channel copy for two windows in flight.** A set arriving in
       mid-burst was written at once, so the older window's last two
       equalizations used the new channel unflagged. Holding the newer window
       until the writes finished stalled it about 500 cycles, while its oldest
       samples are overwritten after about 450.
     - medium
     - Every position names the set it needs. A set is written only while no
       window is in flight, and one that arrives earlier is discarded and
       counted. The modem sends a set only after the older windows' packets
       have left. A window that waits too long is dropped with a drop packet.
     - ``channel``: an update in a gap (every symbol matches the model with
       the right channel) and an early set (``SET_DROPPED`` rises, nothing else
       corrupted)
   * - **Top scan chains crossing clock domains.** With four top chains over
       ``core_clk`` and four lane domains, four chains must cross a domain. In
       shift mode a lane-to-core link sees about 3 ns of skew and fails hold at
       the fast corner without a lockup latch, and a link between two lanes
       breaks the falling-edge-first order.
     - medium
     - 22 chains: four per partition, one per lane domain and two for the
       top's ``core_clk`` logic.
     - scan shift simulation through every chain, shift-mode hold at the fast
       corner in sign-off
   * - **Engine does not fit east of the memory stack.** The stacked sample and
       spectrum memories with their channel are 703 x 354 um, leaving
       292 x 354 um = 103,000 um² east of them. The engine's delay lines alone
       are 1,764 scan flops, 121,500 um² at ``FFT_WIDTH`` 14.
     - medium
     - The engine takes the middle of the partition above the stack, by the
       channel's east mouth. The front end sits in the north-west by the pins
       and the reconstruction in the north-east by the channel memory.
     - ``runs/02_stream_first_place.rst``, with its density and congestion
       maps and layout picture: placed setup +0.59 ns at the slow corner
   * - **North-south wiring at the top not budgeted.** With the channels kept
       for clock and power, each band's first-level streams (about 174 nets)
       climb about 1.2 mm in a 60 um east strip, 65% of its 268 vertical
       tracks. About 125 more nets need the west strip, which four lane
       receivers of about 320 scan flops each already filled to 72%.
     - medium
     - The lane receivers move to the west ends of the bands beside their pins,
       so the west strip carries only the north-south nets. The east strip
       widens to 80 um with the last merge level at mid-height. The die becomes
       about 2,200 x 3,300 um (2,605 x 3,909 um with the frozen partition outline).
     - ``runs/03_top_first_place.rst``: global route with no overflow, with
       its congestion map
   * - **SRAM inputs fail hold from registers at the macro.** The macros ask
       0.87 ns of address hold and 1.03 ns of data hold at the slow corner
       (0.35 and 0.40 ns at fast), against a flop's clock-to-output of about
       0.4 ns at slow and 0.14 ns at fast. About 245 inputs per partition each
       need one or two delay cells.
     - low
     - Each SRAM clock pin is tapped about 0.5 ns ahead of its port registers,
       which helps the 5.3 ns read path and the input hold. The remaining hold
       is padded with delay cells in the 80 um channel, budgeted there.
     - ``runs/04_stream_route.rst`` and the partition's sign-off run: hold at
       both corners on every SRAM pin, read path setup at the slow corner
   * - **A waiting channel set blocks the common control stream.** If a
       partition held a set's beats until its windows finished, the split's
       buffer would fill and ``s_axis_tready`` would fall for every stream.
     - high
     - Every partition takes each control beat at once. The modem sends a set
       only after the older windows' packets have left, and a set that arrives
       early is discarded and counted in ``SET_DROPPED``.
     - ``channel``
   * - **A window cannot tell that its channel set has not arrived.** With sets
       tied to arrival order only, a window whose set is still on its way would
       start with the older one.
     - medium
     - Every position carries the number of the set it needs and waits for it.
       Positions are sent in increasing order and sets only after the older
       windows' packets have left.
     - ``channel``
   * - **The modem misassigns data after a drop.** A dropped window or blanked
       sample that leaves no trace shifts every later packet or sample by one
       place at the modem.
     - high
     - Each dropped window sends a one-beat drop packet in its place. Each
       dropped blanked sample is replaced in order by a filler beat that keeps
       its TLAST. No beat presented with TVALID is withdrawn.
     - ``drops``, ``backpressure``
   * - **A lane soft reset in mid-window leaves the window open.** The FIFO is
       reset between a window start and its end, so the partition never closes
       the window, sends no TLAST on the blanked stream, and its positions wait
       for samples that never come.
     - medium
     - The FIFO's core side sends a window-end marker before any later sample.
       The partition flushes, sends TLAST and drops the positions whose
       samples never arrived.
     - ``lane_reset``


Release 1.1
===========

Release 1.1 was reviewed the same way, with cases worked through the hang
rule and through the ECO on 1.0's layout. Each row below, E1 to E5, is a case
that broke the change as first planned, with the fix now in release 1.1 and
the run that covers it. Names such as ``erased`` are runs of the testbench as
patched for 1.1. The sign-off runs are those of the 1.1 configurations,
``signoff/pbl_stream_hang.toml`` and ``signoff/pbl_top_hang.toml``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **E1. An erased window leaves at full reliability.** A hang lets ``h``
       cover a whole window, for example a 42-sample pulse with a hang of 22
       or more at the reset thresholds. Every weight of the window is then 0,
       the rounds refill every sample with their own reconstruction, and the
       1.0 rule gives their decisions a high ``rel`` although no received
       sample is left.
     - high
     - A window whose 64 weights are all 0 in its first frame is flagged in
       its spectrum slot, and its final frame stores ``rel = 0`` on every
       bin. Windows with most but not all samples erased keep the 1.0 rule,
       and the specification states that limit.
     - ``erased`` (1.1 configurations): a pulse longer than two windows with
       a large hang, ``rel = 0`` on the erased windows and the 1.0 rule on
       the partly erased ones
   * - **E2. The new write-data port registers are not in 1.0's layout.** No
       register of 1.0 read ``cfg_wdata[23:16]``, so the layout has no
       ``cfg_wdata_q[23:16]`` behind those pins. The ECO adds eight port
       registers, and nothing from 1.0 shows that they meet the port budget
       or take their clock near the mean arrival.
     - medium
     - The eight registers are added beside their pins on the free
       ``core_clk``, as for every partition input, and the 1.1 configuration
       no longer lists ``cfg_wdata[23:16]`` as unread.
     - The 1.1 partition sign-off run, its port budgets and its ``clocks``
       check. ``registers`` (1.1 configurations): ``DETECT`` written and read
       back with ``hang``.
   * - **E3. Placement keep fails on the cells that the ECO replaces.** The
       1.1 partition run holds 1.0's placement with the frozen check. The
       cells that the ECO removes or replaces in the changed logic no longer
       stand where 1.0 placed them, so the check fails on them.
     - medium
     - A sweep of the ECO's layout against 1.0's finds those cells, and they
       are listed under the frozen check's ``except``. Every other cell keeps
       its 1.0 place.
     - The frozen check of the 1.1 partition sign-off run
   * - **E4. The top cannot be signed off on 1.0's design file.** That file
       reads the released RTL, and its build folder holds 1.0's partition
       views. A 1.1 top run on them would not match the ECO partition's run,
       which the levels check needs on the same GDS and RTL, and it would
       overwrite 1.0's top.
     - low
     - ``pbl_top_hang`` has its own design file on the patched copies, a
       macro entry on the ECO's partition views and its own build folder.
     - The levels check of the 1.1 top sign-off run, and the 1.0 runs of the
       same ``make signoff`` passing
   * - **E5. A write of hang in mid-window does not act on the next sample.**
       With a down counter loaded from ``hang`` at each passing sample, a new
       value took effect only at the next load, so a write of 0 did not end a
       running hang.
     - low
     - The detector counts the samples since the last pass (``since_pass``,
       saturating at 255) and compares the count with the current ``hang`` at
       every sample.
     - ``hang`` (1.1 configurations), a write of ``hang`` during a hang. The
       proof that 1.1 with ``hang`` at 0 equals 1.0 (``make proofs``).


Release 1.2, speed grade 160 MHz
================================

The 160 MHz grade was reviewed the same way, against the class-by-class timing
of 1.0's layouts and the specification's budgets, with cases worked at the
limits and at mode changes. Each row below, F1 to F4, is a case that broke the
grade as first planned, with the fix and the run that covers it. The sign-off
runs are those of ``signoff/pbl_stream_160.toml`` and
``signoff/pbl_top_160.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **F1. The top's scan outputs miss one core period.** The worst
       ``scan_out`` path of 1.0's layout takes 6.281 ns (3.272 ns inside
       ``u_stream2`` and about 3.0 ns of top wire to the north edge) against
       a bound of one period without uncertainty, -0.031 ns at 6.25 ns in
       both modes. The locked bound of 6.25 ns rules out a longer one in
       shift.
     - medium
     - The bound follows the period, and the grade's top is laid out anew
       at 6.25 ns, so repair works on the ``scan_out`` nets with the rest.
     - The 160 MHz top sign-off run in both modes, and the flat timing check
       in shift (run record *Speed grade 160 MHz, timing by class*)
   * - **F2. The grade's figures must come from runs at 160 MHz.** At
       7.142 ns the bench counts seven cycles a sample, so the symbol
       figure, the look-ahead in the latency and the idle ratio's activity
       are 140 MHz figures. At 6.25 ns the core clock is twice the nominal
       lane period, so the latency run sees one crossing phase only.
     - medium
     - The grade's design files give 6.25 ns, which the sign-off command
       passes to every bench run, and the idle power and clock gate checks
       take the grade's period. The latency budget has a 160 MHz column
       with one cycle for the worst crossing phase.
     - The 160 MHz sign-off runs with the goals ``bench_symbol_cycles`` at
       most 640 and ``bench_latency_cycles`` at most 1,200, the grade's idle
       power and clock gate checks, the specification's latency budget
   * - **F3. The grade's patches on 1.1's copy would change 1.1's
       rebuild.** A patch of the grade applied to the copy that 1.1's ECO
       synthesizes would bring new registers into 1.1's database, whose DEF
       and netlist would then no longer rebuild.
     - medium
     - The grade's sources are a copy of their own (``rtl/``, 1.1's patches,
       then the grade's), and 1.1's copy keeps 1.1's patches only. The
       timing by class called for no patch of the grade.
     - The byte comparison of 1.0's and 1.1's final DEF and netlists of both
       levels in ``make signoff`` (run record *Released layouts rebuilt*)
   * - **F4. The partition estimates come from 1.0's logic.** 1.1 adds a
       gate behind the detector's threshold compare, worth 0.1 to 0.2 ns at
       the slow corner, which could leave the detector under the flow's
       0.1 ns margin at 6.25 ns.
     - low
     - Release 1.1 was synthesized and laid out at 6.25 ns and timed by
       class before any change. A stage would go in only where that report
       showed the need, and it showed none (detector +0.661 ns).
     - The class-by-class timing run of the grade (run record *Speed grade
       160 MHz, timing by class*)


Release 1.3, the 160 MHz grade ready for metal-only changes
===========================================================

Release 1.2's sign-off left four findings, I1 to I4, which release 1.3
answers. Its plan was then reviewed against the requirements, the latency
budget, the register map, the grade's run records, the top's constraints and
the sign-off command's notes on spares and ECOs, with cases worked in ordinary
operation, at limits and at mode changes. Rows J1 to J5 are the cases that
broke the plan as first written. The sign-off runs are those of
``signoff/pbl_stream_13.toml`` and ``signoff/pbl_top_13.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **I1. The top's nets have no transition limit.** 1.2's data nets reach
       1.635 ns of slew at a ``u_stream2_slice`` input and 252 fF, and its
       read-back slice register, a ``sdfrbpq_1``, drives 0.137 pF at
       0.87 ns. Nothing in the constraints holds them.
     - medium
     - 1.3's constraints limit data nets to 1.0 ns and clock paths to 0.5 ns
       in both modes. The long nets of the read-back, slices, split, merge and
       ``scan_out`` get drivers sized for their wire. Constant nets get local
       tie cells, since the timer never repairs them.
     - Sign-off's electrical check at both levels, the own clock-slew check,
       run records *Long top nets* and *Clock trunks and clock-path slew*
   * - **I2. The grade's latency rests on one run.** The budget's bounds
       with the measured wait add up to 1,248 cycles, the lanes run at one
       crossing phase, a core clock 1.6% fast reads 1,201, and the figures by
       window came from a copy of the bench that was not kept.
     - high
     - The frame grants are traced by a committed bench addition. 1.3 reads a
       slot back from 50 cycles after its first write, and the budget's 1.3
       column holds 1,200 cycles by its bounds. The latency run repeats the
       back-to-back windows at eight lane phases and 100 ppm each way.
     - ``make rel13-grant-trace``, the latency budget, the goal on
       ``bench_latency_cycles`` in the 1.3 sign-off runs, run record *Frame
       grants at 160 MHz and the read-back reserve*
   * - **I3. Top mutant 93 survives at 6.25 ns.** A lane 3 FIFO entry's write
       select stuck at 1 shows only when that entry is read behind a later
       write, and only lane soft reset's clock stop makes such a backlog, once
       a lane, with a mismatch about half the time.
     - medium
     - 1.3's lane reset run ends with a burst on all lanes while ``core_clk``
       stops for 220 to 300 ns every 550 to 750 ns, so every FIFO holds a
       backlog when read.
     - The mutant's run by hand on the grade's netlist (14 beats differ at
       6.25 ns), mutants of the 1.3 sign-off runs
   * - **I4. Every release reads the same ID.** Software can tell the
       releases apart only by writing ``hang`` and reading it back.
     - low
     - ``REVISION`` at 0x03 from 16 kept tie cell pairs, 0x0103 in 1.3.
     - ``registers`` in the 1.3 sign-off runs, ``make check-revision``
   * - **J1. The register run fails on REVISION.** The locked run reads all
       256 addresses after reset and after ones are written and expects 0 at
       0x03.
     - high
     - 1.3's bench patch changes the model's expectation at 0x03 alone, and
       the interface drops 0x03 from the addresses that read 0.
     - ``registers`` on 1.3's RTL and netlists at both levels, and on 1.0 to
       1.2 unchanged
   * - **J2. Tied spare scan flops fail the scan checks.** The scan check
       fails a scan flop on no chain and the floorplan check a plain flop, and
       a spare flop with a tied clock could never be chained later.
     - high
     - Spares are placed before the chains are stitched, and each spare flop
       is on its domain's clock behind the root mux and on its region's chain
       with D tied.
     - The scan flush of every chain and the floorplan check on 1.3's
       layouts, ``make spare-cells``
   * - **J3. Nothing builds the scan_clk trunk.** The flow builds trees below
       the root muxes and times ``func`` alone, so the net from the
       ``scan_clk`` pin to the five muxes was repaired as data, and
       ``scan_clk`` reached the lane 2 and 3 registers 6.9 ns after its pin.
     - medium
     - The ``scan_clk`` trunk and the ``core_clk`` and lane pin-to-mux nets
       are built as clocks, with repeaters along the strips sized for 0.3 ns
       at the slow corner.
     - The own clock-slew check in both modes and at every corner,
       sign-off's electrical check
   * - **J4. Only the reserve meets 1,200 cycles by the bounds.** With
       64-cycle frames, 160-cycle steps and windows 640 cycles apart, a
       schedule change alone leaves up to a frame of wait, 1,219 cycles.
     - medium
     - The reserve is the change. The trace named a second wait, behind the
       younger window's first frame, so the budget bounds both from the
       scheduler's rule (1,199 cycles, 1,136 with the RTL's step).
     - The latency budget, the latency run at eight phases and 100 ppm, the
       1.3 goal on ``bench_latency_cycles``
   * - **J5. The spare grid needs more than 2% of the top's cells.** Keeping
       every row within 150 um of a group takes two rows of groups in each
       480 um band.
     - low
     - The count follows from the grid: 42 groups in a partition and 96 at
       the top.
     - ``make spare-cells`` on 1.3's final layouts (run record *Spare cells*)


Release 1.4, the first change on metal alone
============================================

Release 1.3's sign-off left four findings, K1 to K4. K3 is answered by the
figures it asks for, and K1, K2 and K4 stay listed. The plan of release 1.4
was then reviewed against the register map, 1.3's integration notes, the
testbench's expectations, the make rules of the earlier releases and the
frozen comparison, with cases worked at the counter's limits. Rows L1 to L5
are the cases that broke the plan as first written. The sign-off runs are
those of the configurations ``pbl_stream_14`` and ``pbl_top_14``, and names
such as ``backpressure`` are runs of the testbench as patched for 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **K1. The idle ratio is 14.89% against 15%.** The spare flops' clock
       pins ahead of the clock gates (0.89 mW) and the added clock cells
       (1.86 mW) took 1.18 of the 1.29 points that release 1.2 left at
       13.71%.
     - medium
     - A release on metal alone leaves the clock cells and the spare flops'
       clocks as they are, so the finding stays listed. Release 1.4 must
       keep the ratio at or below 15%.
     - The idle power check of 1.4 on the ``pbl_stream_14`` and
       ``pbl_top_14`` runs
   * - **K2. Lanes 1 and 2 have no spare flop.** The groups near their
       receivers took ``core_clk``, so no change in those lane domains can be
       made on metal alone.
     - low
     - Stays listed, and *Integration notes*, Changes on metal alone, says
       so.
     - None. Only a new layout can add them.
   * - **K3. Release 1.3 gave no lane capture figure.** The release 1.3
       table of *Palawan-PBL* said only that every lane met its window, with
       no figure for the window or the spread.
     - low
     - The figures are given from 1.3's release run: a spread of 0.099 to
       0.106 ns at the slow corner and 0.042 to 0.044 ns at the fast corner.
     - The lane capture check of ``make signoff-checks-1.3`` in the release
       run
   * - **K4. Releases 1.0 to 1.3 were signed off in two runs.** Their eight
       configurations passed in two clean clones, 1.0 to 1.2 in one of
       1751a09 and 1.3 in one of fae3ae7, and not in one ``make signoff``.
     - low
     - Stays listed. The two commits differ in documents and the idle power
       report only, and 1.4's ``make signoff`` compares the final layouts and
       constraints of 1.0 to 1.3 byte for byte.
     - The byte comparison of 1.0 to 1.3 in ``make signoff``
   * - **L1. The planned moves read 0x0106.** The plan moved ``REVISION``
       bit 0 to its tie-low cell and bit 2 to its tie-high cell, as the
       example in 1.3's integration notes has it. 0x0103 ends in binary 0011
       and 0x0104 in 0100, so bits 0, 1 and 2 change, and bit 1 left on its
       tie-high cell gives 0x0106.
     - high
     - Bits 0 and 1 move to their tie-low cells and bit 2 to its tie-high
       cell. The example in *Integration notes*, Changes on metal alone, is
       corrected.
     - The revision check of ``make signoff-checks-1.4`` at 0x0104 on 1.4's
       final top netlist, which fails at 0x0103,
       equivalence of the top, ``registers`` at both levels on 1.4's RTL and
       netlists
   * - **L2. The backpressure run fails once PULSE exists.** The run sends a
       burst with impulses and a radar train, so pulse events occur, then
       writes 0x100 to ``STATUS``, which clears ``LOST`` only, and expects 0.
       In 1.4 the read gives 0x200.
     - high
     - 1.4's bench patch changes existing expectations only where the new bit
       shows: the register model's ``STATUS[9]`` and ``REVISION``, and the
       reads of ``STATUS`` after runs with pulses, each listed with its
       reason. The backpressure read then expects 0x200, which also shows
       that clearing ``LOST`` leaves ``PULSE``.
     - ``backpressure`` and ``registers`` on 1.4's RTL and netlists at both
       levels
   * - **L3. Patches beside 1.1's reach 1.1 to 1.3.** The make rules of 1.1
       to 1.3 apply every patch in ``eco/rtl`` and ``eco/tb``, so 1.4's
       patches placed there would add ``PULSE`` to the earlier releases and
       change their layouts.
     - high
     - 1.4's patches stand in a folder of their own, ``eco/rel14``, with its
       own make include, and are applied only to 1.4's copy of 1.3's
       sources.
     - The byte comparison of 1.0 to 1.3's final layouts and constraints in
       ``make signoff``, and CI's function checks of 1.1 and 1.4, whose
       sources are 1.3's with 1.4's patches
   * - **L4. Renamed spares fail the frozen comparison.** The comparison with
       1.3 counts cells by instance name, so spares given the RTL's names
       read as cells removed and added. The clock tree item would see a
       changed sink, and the spare check, which finds a group's cells by
       name, would find the group short.
     - medium
     - The used spares keep their instance names, and equivalence pairs the
       RTL's new register with the spare flop that holds it.
     - The frozen figures of ``pbl_stream_14`` and ``pbl_top_14`` (cells
       added, removed, moved and resized all 0), ``make spare-cells`` on
       1.4's layouts in ``make signoff-checks-1.4``
   * - **L5. PULSE is not "the count has moved".** Defined so, the flag
       would stay clear on a pulse at a saturated count, since
       ``PULSE_COUNT`` stays at 0xFFFF, and a write to the counter, which
       moves it without a pulse, would need a rule of its own.
     - low
     - ``PULSE`` is set by every pulse event, also while the counter is
       saturated, and a write to the counter leaves it alone.
     - 1.4's bench cases of a pulse at a saturated count and of a counter
       write with ``PULSE`` clear


Release 1.5, three mends in both grades
=======================================

Three faults were found in every release with the failing cases of rows M1
to M3, worked at the ports of ``pbl_top`` in both grades. Release 1.5 mends
them in the 140 MHz grade (1.1's function) and the 160 MHz grade (1.4's), and
lays each grade out anew. The sign-off runs are those of
``pbl_stream_15_140``, ``pbl_top_15_140``, ``pbl_stream_15_160`` and
``pbl_top_15_160``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 28 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **M1. A second owed TLAST is lost.** Window A of 400 samples with the
       blanked output held for 230 to 245 samples from sample 155, then
       window B of 3 to 6 samples 10 lane cycles later: B's fillers carry no
       TLAST, and B joins the next window's packet. With A of 584 samples
       held for 394 to 444 sample periods from sample 200, A's last samples
       are lost and its packet ends without TLAST.
     - high
     - Each owed filler keeps its sample's TLAST in a ring of 256 bits. A
       lost sample's TLAST goes to the newest owed filler.
     - The bench cases of both failing cases, on RTL and netlists at both
       levels of both grades
   * - **M2. A position whose window has ended never turns stale.** With
       ``p`` = 416 on a set that never arrives, in a window of 504 samples,
       and later windows of 504 samples, ``n_written`` restarts at every
       window and never reaches 516, so the position blocks its stream until
       ``rst_n``.
     - high
     - Once its window has ended, a position turns stale at the write of
       sample ``p+99``, counted by the sample memory's write address, which
       runs on across windows.
     - The bench case of the blocked queue, and the drops run's cases of
       positions that wait across windows
   * - **M3. A malformed set in flight is not counted.** A header while a
       window is in flight sends the parser to its skip state, where no word
       is checked, so a short set, a header inside a set or a long set leave
       ``CTL_ERRORS`` unchanged.
     - medium
     - Every header clears the word count and counts as an error in any state
       but idle, and the skip state checks each word's TLAST against the 64th
       word.
     - The bench case of the three malformed sets in flight
