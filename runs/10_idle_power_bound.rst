Idle power and its bound
========================

The idle power check weighs standard-cell power at the typical corner in two
windows of the workload on the final netlists of both levels: the last
frame's receive half (load) and its idle half with every receive window
closed (idle). The specification (Clock gating and idle power) asks for an
idle power of at most 15% of full load. The signed-off run of 90d3c26 gave
13.41%, but its switching files held 7,816 (load) and 7,780 (idle) driver
pins that were unknown for part of the window. Every unknown second counted as
a second without toggles, so the figure had no stated margin.

Cause
-----

We traced every unknown net of the signed-off files to its driver in the
partition's final netlist, and from there back through unknown logic to the
registers or macro pins where it starts. No net of the top's own logic is
unknown. The four partitions show exactly the same counts, so the table gives
one partition:

================================================  ==========  ===========  ==========
Driver (unit)                                     Load        of which     Idle
                                                              whole window
================================================  ==========  ===========  ==========
queue data registers, entries 1 to 7 (``u_ctl``)  280         280          280
queue data registers, entry 0 (``u_ctl``)         40          0            40
queue flag registers (``u_ctl``)                  16          14           16
logic and buffers (``u_ctl``)                     1,553       1,086        1,548
logic (``u_recon``, ``u_recon/u_sched``)          14          0            10
buffers at the partition level                    19          0            19
port A read data (``u_spectrum_mem``)             32          32           32
total per partition                               1,954       1,412        1,945
four partitions                                   7,816       5,648        7,780
================================================  ==========  ===========  ==========

All but the 32 SRAM pins go back to the position queue of ``pbl_ctl``:

- The queue's data registers (``entry_p``, ``entry_tag``, ``entry_set`` and
  ``entry_address``, 40 bits for each of 8 entries) have no reset. The
  workload never holds more than one position per stream, so entries 1 to 7
  are never written and stay unknown for the whole run.
- Entry 0 is written by every push, but each pop shifts entry 1 into it. It
  is therefore unknown from every pop until the next push, 9.71 of the
  19.96 us of the load window, and all of the idle window.
- ``entry_stale`` and ``entry_full`` have a reset, but load the compare of
  ``n_written`` against the unknown ``entry_p`` every cycle.
- The rest is the compare and shift logic behind these registers, and the
  scheduler logic of ``u_recon`` that reads the head entry.

The 32 SRAM pins are the read data of the spectrum memory's port A, which the
design only writes. They stay unknown from power-up, and their nets reach no
standard cell, so they add nothing to either figure.

Fix
---

The RTL and the layout are frozen, so the fix is in the bench. With the
``+fill_position_queues`` option the workload run writes all 8 entries of
every stream's queue through the control stream after start-up, and then
applies a reset, which clears the valid and flag registers and leaves the
written data in place. The power check passes the option. Other runs of the
workload, those of the sign-off command among them, are unchanged. The step
moves the power windows 414 ns later, and the random lane fill words that
follow change with it, so the load figure moves a little.

Bound
-----

The check now prints a bound on the ratio from the unknown time that remains.
For the low end, every pin's unknown time has no toggles, which is how the
figure itself is annotated. For the high end, the unknown time of a pin
toggles at that pin's own rate over the known part of the load window. The low
end is the idle figure over the load figure at its high end, and the high end
the idle figure at its high end over the load figure. A pin that is unknown for
the whole load window has no own rate. If such a pin has a standard cell on its
net, as driver or load, the bound is not computed and the check fails. The
check also fails when the high end exceeds 15%.

On the signed-off files the new check fails::

    load  19962.0 ns   231.711 mW at most, 2168 unknown pins at their load rate, 5520 with no known rate
    idle  14776.0 ns    31.081 mW at most, 2132 unknown pins at their load rate, 5520 with no known rate
    idle standard-cell power is 13.41% of full load, limit 15%
    idle ratio bound: not computed, 5520 unknown pins have no known toggle rate under load
    IDLE POWER FAIL: the idle ratio bound cannot be computed

To see what those pins could hide, we gave each of them one toggle per
core_clk cycle, the most a zero-delay net of that clock can make, in a copy of
the script outside the repository. The bound on the signed-off files then ran
from 12.55% to 19.31%, across the limit.

With the queues filled, only the 128 SRAM pins remain unknown, so the bound
closes on the figure::

    load  19969.0 ns   230.676 mW at most, 0 unknown pins at their load rate, 0 with no known rate
    idle  14768.0 ns    31.075 mW at most, 0 unknown pins at their load rate, 0 with no known rate
    idle standard-cell power is 13.47% of full load, limit 15%
    idle ratio bound: low 13.47% high 13.47%
    IDLE POWER PASS: 13.47%, bound 13.47% to 13.47%

Results
-------

Both columns come from ``make check-idle-power`` pointed at the final
netlists and typical parasitics of the signed-off run of 90d3c26, before
without and after with the queue fill.

==========================  ========================  ========================
Figure                      Before                    After
==========================  ========================  ========================
unknown driver pins         7,816 load, 7,780 idle    128 load, 128 idle
load power                  231.709 mW                230.676 mW
idle power                  31.079 mW                 31.075 mW
idle ratio                  13.41%                    13.47%
idle ratio bound            not computed (12.55% to   13.47% to 13.47%
                            19.31% at one toggle per
                            cycle)
power windows (ns)          110,170 to 130,132 and    110,584 to 130,553 and
                            140,202 to 154,978        140,624 to 155,392
==========================  ========================  ========================

The bad case, an idle window inside the receive window, fails on both the
ratio (100.56%) and the high end of its bound.

Not checked
-----------

- The figure rests on one workload at one seed and the typical corner only.
- The sign-off command's own power figures still come from the workload
  without the queue fill, so their activity files keep the unknown queue
  entries.
- The unknown time is bounded at each pin's own load rate. Glitches are not
  counted, because the netlists run without delays.
