Testbench runs, faults found and mutants
========================================

The self-checking testbench ran on the full RTL as the sign-off command runs
it (``--only bench``), and then with mutants, coverage and random start
states. Each fault below failed a run, was traced to its cause and fixed in
the RTL; the run then passed. No test was changed to pass.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Failing run and report line
     - Cause
     - Fix
   * - ``lane_reset``: sample arrived at a full input buffer
     - After a held core clock the lane FIFO's backlog reached the partition one word a cycle; the detector steps every second cycle and had four entries
     - Eight entries, enough for a whole lane FIFO backlog
   * - ``lane_reset``: lane 0 lost 17 words but LANE_OVERFLOW[0] reads 1
     - Overflow events crossed as one-bit toggles, which collapse while the core clock is held
     - 8-bit Gray event counts per lane, added to the register counters
   * - ``resets`` from a random start: a blanked beat from nowhere, engine output errors
     - Clock gates closed during reset kept lane FIFO pointers and engine valid bits from their first edge
     - Every gate is open while its domain's reset is asserted
   * - four-state check: ``m_axis_blank_tlast`` unknown at 139 ns
     - The blanked output buffer's words have no reset
     - TLAST held low while no beat is offered
   * - ``lane_reset`` at seeds 4 and 7: both ports on address 43
     - Sample numbers restarted at each receive window, and so did the memory address
     - The write address runs on across windows, and readers add the window's base

Mutants
-------

The first draw over the committed testbench caught 26 of 30 over all
modules and 11 of 20 in control logic, under the bar of 14. The survivors
pointed at paths no run reached: soft resets near a burst's end, overflow
on lanes other than lane 0, counter saturation, stale positions out of
order, channel words without a header, a blanked hold-off long enough to
lose samples, and resets in each cycle of a lane word's crossing. Each got
its check in an existing run, and the draw then caught 29 of 30 and 16 of
20.

One survivor remains over all modules and four in control logic. Three of
them change only a clock gate's enable where another term already holds
the clock (the reconstruction's and the blanker's ``busy``), or a channel
memory read enable during channel writes, when no window reads it. One
removes the reset of the equalizer's valid pipeline, which the minimum
reset flushes through the open clock gate anyway. The last, ``scan_mode``
stuck at 0 in a reset synchronizer, shows only in shift mode, which no run
of the testbench enters. It stays listed as a weakness of the testbench.

Coverage was 97.7% of lines and 94.2% of branches over the ten runs,
without exclusions. The runs take about 3.9 s of simulation together.

Partition survivors
-------------------

The partition's own draw, on the bench of commit 2d622ab, caught 27 of 30
over all modules and 14 of 20 in control logic. Two checks were added in
commit ccf41a9: the channel run reads the loaded set's valid bit while a set
is written, after a whole set and after a set two words too long, and the
drops run queues stale positions of a later receive window behind a window
that waits for its set. The draw then caught 27 of 30 and 17 of 20
(``signoff run signoff/pbl_stream.toml --only mutants``), and the top's stayed
at 29 of 30 and 16 of 20. Mutants are planted only in ``u_stream0``, so the new
checks run on stream 0.

The six that survive were each traced by reasoning, not by a run, to a change
that no port shows:

* the drain's ``credits_used`` term and the equalizer's ``busy`` term in the
  reconstruction clock's enable, and ``read_pending`` held at 1, change when
  the clock stops only where another term already holds it, or only keep it
  running
* ``step_start`` in the blanker's present base, since seven flush steps
  always clear it before a start step
* a bit of stage 5's positive saturation constant on the sum output, which
  that stage's halving keeps from ever clamping
* ``entry_ended`` without reset, since it is read only with ``entry_valid``
  and every push clears it

They stay listed as weaknesses of the testbench, since none was shown by a
run to be equivalent.
