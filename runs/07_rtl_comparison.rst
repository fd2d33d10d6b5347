Partition RTL comparison and the top's configuration
====================================================

The partition's whole sign-off run of commit 68b8338 failed its RTL
comparison, while the equivalence checker proved the routed netlist equal to
the RTL. The top's whole run of the flow of commit 33c933d failed on crossings,
constrained and clocks for want of configuration.

Cause
-----

The comparison pairs registers by name. Synthesis named the bits of unpacked
arrays by element and bit, the sign-off reader by a count over the whole
array::

    only in the RTL: u_detect.recent[8]
    only in the final netlist: u_detect.recent[0][8]

Every array of words was left unpaired, and so were the clock gates
``u_datapath_gate`` and ``u_recon_gate``, whose enables read such registers.
Behind an unpaired gate no register pairs either, which is why ``u_ctl.count``
and ``u_ctl.set_state`` stood unpaired on both sides under the same names::

    registers | 2535 of 5962 registers' next states differ from the RTL
    note: 320 registers of the RTL have no partner
    note: 250 registers of the final netlist have no partner

Fix
---

Synthesis now names array bits as the reader does (see ``tools/README.rst``).
The netlist changed in names only: the floorplan's cell area stayed at
622,323 um², the cell count moved from 30,928 to 30,812, and the equivalence
checker proves the routed netlist equal to the RTL.

At the top, the run gained the list of asynchronous crossings, a clock offset
for the 32 lane capture flops, which hang on their own branch, and the
scan-out constraints in both modes. One offset name had to follow the new
naming, since the rising-edge frame flop ``rise_frame`` now carries the name
of its alias ``frame_mark``.

Results
-------

Each run after the fix was made with ``--only`` on layouts built from the
working tree as it stood for commits a15b94b to 787554f. The outline freeze
among them gives the partition the same floorplan as before.

=======================  ==========================================  ===============================
Check                    Before                                      After
=======================  ==========================================  ===============================
partition rtl            fail, 2,535 registers differ                pass, 410 of 19,637 points on
                                                                     20,000 random cycles
top crossings            fail, 1,068 crossings unlisted              pass
top constrained          fail, 22 scan_out without output delay      pass
top clocks               fail, capture flops 0.86 to 0.99 ns early   pass, 32 flops under the offset
top rtl                  pass                                        pass
top slack                setup +0.252 ns, hold +0.153 ns             setup +0.284 ns, hold +0.149 ns
=======================  ==========================================  ===============================

The top's slack after the fix is that of a new top layout on the current
partition views, with the die of 2,605.44 x 3,908.52 um that the frozen
partition outline yields. The whole runs of both levels from one commit are in
``08_signoff_one_commit.rst``.
